// Four-state reset check: no control output unknown after each reset at its minimum length
`timescale 1ps/1ps

module reset_x_tb;

    localparam int CORE_RESET_CYCLES = 4;
    localparam int AXI_RESET_CYCLES = 4;

    // A reset pin reaches the logic through its synchroniser, and the core logic two cycles later still,
    // so the outputs are judged from the end of the internal reset on.
    localparam int CORE_RESET_LATENCY = 4;
    localparam int AXI_RESET_LATENCY = 2;

    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;

    logic          core_clk = 1'b0;
    logic          axi_clk = 1'b0;
    logic          core_rst_n = 1'b1;
    logic          axi_rst_n = 1'b1;
    logic [4095:0] phy_data = '0;
    logic [7:0]    phy_valid = '0;
    wire  [3711:0] rx_data;
    wire  [15:0]   rx_poison;
    wire           rx_valid;
    logic          axi_awvalid = 1'b0;
    wire           axi_awready;
    logic [11:0]   axi_awaddr = '0;
    logic [2:0]    axi_awprot = '0;
    logic          axi_wvalid = 1'b0;
    wire           axi_wready;
    logic [31:0]   axi_wdata = '0;
    logic [3:0]    axi_wstrb = '0;
    wire           axi_bvalid;
    logic          axi_bready = 1'b0;
    wire  [1:0]    axi_bresp;
    logic          axi_arvalid = 1'b0;
    wire           axi_arready;
    logic [11:0]   axi_araddr = '0;
    logic [2:0]    axi_arprot = '0;
    wire           axi_rvalid;
    logic          axi_rready = 1'b0;
    wire  [31:0]   axi_rdata;
    wire  [1:0]    axi_rresp;
    wire           irq;
    wire           pwr_fec_en;
    logic          pwr_fec_good = 1'b0;
    logic          scan_clk = 1'b0;
    logic          scan_mode = 1'b0;
    logic          scan_en = 1'b0;
    logic [26:0]   scan_in = '0;
    wire  [26:0]   scan_out;

    fec_top dut (.*);

    int errors = 0;
    int cycle = 0;

    // Clocks
    // Both clocks rise in the same time step, so neither domain sees the other's new values on that edge.
    initial begin
        forever begin
            #445;
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #444;
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Regulator: power-good follows pwr_fec_en after 20 core cycles
    always @(posedge core_clk) begin
        if (pwr_fec_en !== 1'b1) begin
            pwr_fec_good <= 1'b0;
        end else begin
            repeat (20) @(posedge core_clk);
            pwr_fec_good <= pwr_fec_en === 1'b1;
        end
    end

    // Control outputs
    logic check_core = 1'b0;
    logic check_axi = 1'b0;
    logic check_irq = 1'b0;

    task automatic expect_known(input logic enabled, input logic [63:0] value, input string name);
        if (enabled && $isunknown(value)) begin
            errors++;
            if (errors <= 30) $display("ERROR %0t ps, cycle %0d: %s is unknown", $time, cycle, name);
        end
    endtask

    always @(negedge core_clk) begin
        expect_known(check_core, rx_valid, "rx_valid");
        expect_known(check_core, rx_poison, "rx_poison");
        expect_known(check_core, pwr_fec_en, "pwr_fec_en");
        expect_known(check_core, scan_out, "scan_out");
        expect_known(check_axi, axi_awready, "axi_awready");
        expect_known(check_axi, axi_wready, "axi_wready");
        expect_known(check_axi, axi_bvalid, "axi_bvalid");
        expect_known(check_axi, axi_arready, "axi_arready");
        expect_known(check_axi, axi_rvalid, "axi_rvalid");
        expect_known(check_irq, irq, "irq");
    end

    // Resets at their minimum length, from a core_clk falling edge
    task automatic core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (CORE_RESET_LATENCY) @(negedge core_clk);
    endtask

    task automatic axi_reset();
        @(negedge core_clk);
        while (axi_clk !== 1'b1) @(negedge core_clk);
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(negedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
        repeat (AXI_RESET_LATENCY) @(negedge axi_clk);
    endtask

    task automatic both_resets();
        fork
            core_reset();
            axi_reset();
        join
    endtask

    // AXI4-Lite, with a limit so that an unknown ready cannot hang the run
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 100);
        #100;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_bvalid !== 1'b1 && waited < 200);
        #100;
        axi_bready = 1'b0;
        if (waited >= 200) begin
            errors++;
            $display("ERROR %0t ps: write to 0x%03h timed out", $time, address);
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_arready !== 1'b1 && waited < 100);
        #100;
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_rvalid !== 1'b1 && waited < 200);
        data = axi_rdata;
        #100;
        axi_rready = 1'b0;
        if (waited >= 200) begin
            errors++;
            $display("ERROR %0t ps: read of 0x%03h timed out", $time, address);
        end
    endtask

    // Beats on every cycle while traffic is set, random payload
    logic traffic = 1'b0;

    always @(negedge core_clk) begin
        if (traffic) begin
            phy_valid <= 8'hFF;
            for (int word = 0; word < 128; word++) begin
                phy_data[32 * word +: 32] <= $urandom;
            end
        end else begin
            phy_valid <= 8'h00;
        end
    end

    task automatic power_up();
        logic [31:0] status;
        axi_write(CTRL, 32'h0000_0001);
        for (int poll = 0; poll < 40; poll++) begin
            axi_read(STATUS, status);
            if (status[4] === 1'b1) return;
        end
        errors++;
        $display("ERROR %0t ps: the tiles did not power up (STATUS 0x%08h)", $time, status);
    endtask

    // Scenario
    initial begin
        string test;
        logic [31:0] value;

        if (!$value$plusargs("test=%s", test)) test = "both";
`ifdef SDF_FILE
        $sdf_annotate(`SDF_FILE, dut);
`endif
        repeat (3) @(posedge core_clk);

        if (test == "both") begin
            // Both resets together from every flop unknown
            both_resets();
            check_core = 1'b1;
            check_axi = 1'b1;
            check_irq = 1'b1;
        end else if (test == "axi_then_core") begin
            // The AXI reset alone, then the core reset alone
            axi_reset();
            check_axi = 1'b1;
            repeat (20) @(posedge core_clk);
            core_reset();
            check_core = 1'b1;
            check_irq = 1'b1;
        end else begin
            errors++;
            $display("ERROR unknown test %s", test);
        end
        $display("%0t ps: %s resets done", $time, test);

        // Traffic and registers, then each reset alone in the middle of it
        repeat (10) @(posedge core_clk);
        axi_write(IRQ_ENABLE, 32'h0000_000F);
        traffic = 1'b1;
        power_up();
        repeat (30) @(posedge core_clk);
        core_reset();
        axi_read(STATUS, value);
        repeat (20) @(posedge core_clk);
        power_up();
        repeat (20) @(posedge core_clk);
        axi_reset();
        axi_write(IRQ_ENABLE, 32'h0000_0003);
        repeat (20) @(posedge core_clk);
        axi_read(STATUS, value);
        traffic = 1'b0;
        repeat (20) @(posedge core_clk);

        if (errors == 0) begin
            $display("RESET_X PASS %s", test);
        end else begin
            $display("%0d errors", errors);
            $display("RESET_X FAIL %s", test);
        end
        $finish;
    end

    initial begin
        #3_000_000;
        $display("ERROR watchdog");
        $display("RESET_X FAIL");
        $finish;
    end

endmodule
