// AXI4-Lite slave, AXI side of the CSR handshake
//
// The slave takes one transfer at a time. In idle it looks at the valid inputs, raises the ready of a write
// (awready and wready together) or else of a read for one cycle, and on the handshake holds the address and data
// and raises the request level to the core domain. When the acknowledge arrives it drops the request and gives
// the response, and it raises no new ready until the acknowledge has fallen again.
module fec_axi_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         core_sync_n,
    input  logic         core_rst_n,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         request,
    output logic         request_write,
    output logic [11:2]  request_address,
    output logic [31:0]  request_wdata,
    output logic [3:0]   request_wstrb,
    input  logic         acknowledge,
    input  logic [31:0]  read_data,
    input  logic         irq_pending,
    output logic         irq
);

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPONSE
    } state_t;

    state_t state;
    logic   write_ready;
    logic   read_ready;
    logic   core_accepting;
    logic   accepting;
    logic   request_load;
    logic   write_accept;
    logic   read_accept;
    logic   take_read;
    logic   bvalid;
    logic   rvalid;
    logic   request_clk;
    logic   read_clk;
    logic   read_gate_enable;

    // Readies and responses
    // The registered readies are masked with the reset flags, so that no handshake can complete in the first
    // cycle of a reset, before the registers themselves have been cleared.
    assign accepting = rst_n && core_accepting;
    assign axi_awready = write_ready && accepting;
    assign axi_wready = write_ready && accepting;
    assign axi_arready = read_ready && accepting;
    assign axi_bvalid = bvalid && rst_n;
    assign axi_rvalid = rvalid && rst_n;
    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    assign write_accept = axi_awready && axi_awvalid && axi_wvalid;
    assign read_accept = axi_arready && axi_arvalid;
    assign take_read = (state == REQUEST) && acknowledge && !request_write;

    // Core reset flag
    // The flag falls with the core reset synchroniser but rises only after the delayed core reset, so no
    // handshake completes while a core register is in reset, whichever core edge the reset starts on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_accepting <= 1'b0;
        end else begin
            core_accepting <= core_sync_n && core_rst_n;
        end
    end

    // Transfer state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            request <= 1'b0;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_load) begin
                        state <= REQUEST;
                        request <= 1'b1;
                    end else if (!write_ready && !read_ready && !acknowledge && core_accepting) begin
                        if (axi_awvalid && axi_wvalid) begin
                            write_ready <= 1'b1;
                        end else if (axi_arvalid) begin
                            read_ready <= 1'b1;
                        end
                    end
                end
                REQUEST: begin
                    if (acknowledge) begin
                        state <= RESPONSE;
                        request <= 1'b0;
                        bvalid <= request_write;
                        rvalid <= !request_write;
                    end
                end
                RESPONSE: begin
                    if ((bvalid && axi_bready) || (rvalid && axi_rready)) begin
                        state <= IDLE;
                        bvalid <= 1'b0;
                        rvalid <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request fields, held while the request is high
    assign request_load = write_accept || read_accept;

    fec_clock_gate u_request_clock_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= write_accept;
        request_address <= write_accept ? axi_awaddr[11:2] : axi_araddr[11:2];
        request_wdata <= axi_wdata;
        request_wstrb <= axi_wstrb;
    end

    // Read data
    assign read_gate_enable = take_read || !rst_n;

    fec_clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            axi_rdata <= 32'd0;
        end else begin
            axi_rdata <= read_data;
        end
    end

    // Interrupt
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_pending;
        end
    end

endmodule
