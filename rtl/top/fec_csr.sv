// Control and status registers, core side of the AXI handshake
//
// The AXI slave holds a request level with its address and write data. The request passes two registers here,
// and the access is made in the one core cycle in which the delayed request is high and the acknowledge is still
// low. The acknowledge then follows the delayed request, which closes the four-phase handshake. The delay gives
// the lane counter select a register stage of its own, and read data is held in the core domain until the next
// read.
module fec_csr (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          request,
    input  logic          request_write,
    input  logic [11:2]   request_address,
    input  logic [31:0]   request_wdata,
    input  logic [3:0]    request_wstrb,
    output logic          acknowledge,
    output logic [31:0]   read_data,
    input  logic [2:0]    seq_state,
    input  logic          power_good,
    input  logic          pwr_fec_en,
    input  logic          pg_fault,
    input  logic          power_done,
    input  logic          drop,
    input  logic          mismatch,
    input  logic [2047:0] lane_counts,
    output logic          fec_on,
    output logic          counter_clear,
    output logic          irq_pending
);

    localparam logic [31:0] ID_VALUE = 32'h0FEC_0001;

    localparam logic [9:0] ID = 10'h000;
    localparam logic [9:0] CTRL = 10'h001;
    localparam logic [9:0] STATUS = 10'h002;
    localparam logic [9:0] IRQ_STATUS = 10'h003;
    localparam logic [9:0] IRQ_ENABLE = 10'h004;
    localparam logic [9:0] DROP_COUNT = 10'h005;
    localparam logic [9:0] MISMATCH_COUNT = 10'h006;

    localparam logic [2:0] SEQ_ON = 3'd4;

    logic [1:0]  request_delay;
    logic        write_seen;
    logic [9:0]  word;
    logic        access;
    logic        write;
    logic        read;
    logic        lane_hit;
    logic [6:0]  lane_index;
    logic [15:0] lane_count;
    logic [31:0] read_value;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [3:0]  irq_set;
    logic [3:0]  irq_clear;
    logic [15:0] drop_count;
    logic [15:0] mismatch_count;

    // Handshake
    // The address and the selected lane counter load in every cycle without an enable. The address is stable for
    // as long as the request is high, so both are settled by the time the delayed request arrives.
    always_ff @(posedge clk) begin
        word <= request_address;
        write_seen <= request_write;
        lane_count <= lane_counts[16*lane_index +: 16];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_delay <= 2'b00;
            acknowledge <= 1'b0;
        end else begin
            request_delay <= {request_delay[0], request};
            acknowledge <= request_delay[1];
        end
    end

    // Access decode
    // Byte address bits [1:0] are ignored, so an unaligned address reaches the word that holds it.
    assign access = request_delay[1] && !acknowledge;
    assign write = access && write_seen;
    assign read = access && !write_seen;

    // LANE_COUNT[n] sits at 0x100 + 4n, which is word 0x040 to 0x0BF.
    assign lane_hit = (word[9:8] == 2'b00) && (word[7] != word[6]);
    assign lane_index = {word[7], word[5:0]};

    // Read data
    always_comb begin
        read_value = 32'd0;
        if (lane_hit) begin
            read_value = {16'd0, lane_count};
        end else begin
            case (word)
                ID: read_value = ID_VALUE;
                CTRL: read_value = {31'd0, fec_on};
                STATUS: read_value = {25'd0, pwr_fec_en, power_good, seq_state == SEQ_ON, 1'b0, seq_state};
                IRQ_STATUS: read_value = {28'd0, irq_status};
                IRQ_ENABLE: read_value = {28'd0, irq_enable};
                DROP_COUNT: read_value = {16'd0, drop_count};
                MISMATCH_COUNT: read_value = {16'd0, mismatch_count};
                default: read_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else if (read) begin
            read_data <= read_value;
        end
    end

    // CTRL
    // A power-good fault clears fec_on even against a write in the same cycle, so software sees the fault.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fec_on <= 1'b0;
            counter_clear <= 1'b0;
        end else begin
            counter_clear <= write && (word == CTRL) && request_wstrb[0] && request_wdata[1];
            if (pg_fault) begin
                fec_on <= 1'b0;
            end else if (write && (word == CTRL) && request_wstrb[0]) begin
                fec_on <= request_wdata[0];
            end
        end
    end

    // IRQ_STATUS and IRQ_ENABLE
    assign irq_set = {power_done, mismatch, drop, pg_fault};
    assign irq_clear = (write && (word == IRQ_STATUS) && request_wstrb[0]) ? request_wdata[3:0] : 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (write && (word == IRQ_ENABLE) && request_wstrb[0]) begin
                irq_enable <= request_wdata[3:0];
            end
        end
    end

    assign irq_pending = |(irq_status & irq_enable);

    // DROP_COUNT and MISMATCH_COUNT
    always_ff @(posedge clk) begin
        if (!rst_n || counter_clear) begin
            drop_count <= 16'd0;
            mismatch_count <= 16'd0;
        end else begin
            if (drop && (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end
            if (mismatch && (mismatch_count != 16'hFFFF)) begin
                mismatch_count <= mismatch_count + 16'd1;
            end
        end
    end

endmodule
