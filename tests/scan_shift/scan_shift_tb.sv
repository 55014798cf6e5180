// Scan shift through every chain of a gate-level netlist, fec_tile or fec_top (SCAN_TOP)
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF = 5.0;
    localparam real QUARTER = 2.5;

`ifdef SCAN_TOP
    localparam int PORTS = 27;

    logic          core_clk = 1'b0;
    logic          axi_clk = 1'b0;
    logic          core_rst_n;
    logic          axi_rst_n;
    logic [4095:0] phy_data;
    logic [7:0]    phy_valid;
    wire  [3711:0] rx_data;
    wire  [15:0]   rx_poison;
    wire           rx_valid;
    logic          axi_awvalid;
    wire           axi_awready;
    logic [11:0]   axi_awaddr;
    logic [2:0]    axi_awprot;
    logic          axi_wvalid;
    wire           axi_wready;
    logic [31:0]   axi_wdata;
    logic [3:0]    axi_wstrb;
    wire           axi_bvalid;
    logic          axi_bready;
    wire  [1:0]    axi_bresp;
    logic          axi_arvalid;
    wire           axi_arready;
    logic [11:0]   axi_araddr;
    logic [2:0]    axi_arprot;
    wire           axi_rvalid;
    logic          axi_rready;
    wire  [31:0]   axi_rdata;
    wire  [1:0]    axi_rresp;
    wire           irq;
    wire           pwr_fec_en;
    logic          pwr_fec_good;
    logic          scan_clk = 1'b0;
    logic          scan_mode = 1'b0;
    logic          scan_en = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;

    fec_top dut (.*);
`else
    localparam int PORTS = 2;

    logic          clk = 1'b0;
    logic          rst_n;
    logic [2:0]    tile_id;
    logic          in_valid;
    logic [511:0]  in_data;
    wire           out_valid;
    wire  [463:0]  out_data;
    wire  [1:0]    out_poison;
    wire  [1:0]    out_fixed;
    wire  [13:0]   out_lane;
    logic          scan_en = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;

    fec_tile dut (.*);
`endif

    `include "scan_chains.svh"

    int margin = 64;
    int seed = 1;
    int cycle = 0;
    int errors = 0;
    string phase = "start";

    // The ideal chains: each hop inverts, so a flop's QN is the inverse of its neighbour's QN one edge before.
    // A flop is judged once a known bit has reached it, since the cycles before the shift may load any value.
    logic [FLOPS-1:0] model_qn = 'x;
    logic [FLOPS-1:0] known = '0;

    // Stimulus
    task automatic randomize_inputs();
`ifdef SCAN_TOP
        core_rst_n = $urandom;
        axi_rst_n = $urandom;
        pwr_fec_good = $urandom;
        for (int word = 0; word < 128; word++) begin
            phy_data[32*word +: 32] = $urandom;
        end
        phy_valid = $urandom;
        {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = $urandom;
        axi_awaddr = $urandom;
        axi_awprot = $urandom;
        axi_wdata = $urandom;
        axi_wstrb = $urandom;
        axi_araddr = $urandom;
        axi_arprot = $urandom;
`else
        rst_n = $urandom;
        tile_id = $urandom;
        in_valid = $urandom;
        for (int word = 0; word < 16; word++) begin
            in_data[32*word +: 32] = $urandom;
        end
`endif
    endtask

    task automatic set_clock(input logic value);
`ifdef SCAN_TOP
        scan_clk = value;
`else
        clk = value;
`endif
    endtask

    task automatic fail(input string message);
        errors++;
        $display("SCAN_SHIFT FAIL: cycle %0d (%s) %s", cycle, phase, message);
        if (errors >= 20) begin
            $display("SCAN_SHIFT FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic string where(input int index);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (index >= chain_first(chain) && index < chain_first(chain) + chain_length(chain)) begin
                return $sformatf("chain scan_in[%0d] position %0d of %0d, %s", chain_port(chain),
                                 index - chain_first(chain) + 1, chain_length(chain), flop_name(index));
            end
        end
        return flop_name(index);
    endfunction

    // Checks
    task automatic check_flops();
        int reported = 0;
        if (((flop_qn ^ model_qn) & known) === '0) begin
            return;
        end
        for (int index = 0; index < FLOPS && reported < 5; index++) begin
            if (known[index] && flop_qn[index] !== model_qn[index]) begin
                fail($sformatf("%s: QN is %b, %b expected", where(index), flop_qn[index], model_qn[index]));
                reported++;
            end
        end
    endtask

    task automatic check_scan_out();
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected = model_qn[chain_first(chain) + chain_length(chain) - 1];
            if (expected !== 1'bx && scan_out[chain_port(chain)] !== expected) begin
                fail($sformatf("scan_out[%0d] reads %b, %b expected", chain_port(chain),
                               scan_out[chain_port(chain)], expected));
            end
        end
    endtask

    task automatic check_known(input string what);
        if (^flop_qn === 1'bx) begin
            for (int index = 0; index < FLOPS; index++) begin
                if (flop_qn[index] === 1'bx || flop_qn[index] === 1'bz) begin
                    fail($sformatf("%s: %s holds an unknown value", what, where(index)));
                    break;
                end
            end
        end
        if (^scan_out === 1'bx) begin
            fail($sformatf("%s: scan_out reads %b", what, scan_out));
        end
    endtask

`ifdef SCAN_TOP
    task automatic check_test_controls();
        if (pwr_fec_en !== 1'b1) begin
            fail($sformatf("pwr_fec_en reads %b in scan mode", pwr_fec_en));
        end
        if (clamp_pass !== {CLAMPS{1'b1}}) begin
            for (int index = 0; index < CLAMPS; index++) begin
                if (clamp_pass[index] !== 1'b1) begin
                    fail($sformatf("clamp %s pass reads %b in scan mode", clamp_name(index), clamp_pass[index]));
                    break;
                end
            end
        end
    endtask

    // Outside scan mode every scan_out port reads 0, whatever the flops hold
    task automatic functional_cycles(input string name, input int count);
        phase = name;
        scan_mode = 1'b0;
        for (int step = 0; step < count; step++) begin
            randomize_inputs();
            scan_en = $urandom;
            scan_in = {$urandom, $urandom};
            #(QUARTER);
            if (scan_out !== '0) fail($sformatf("scan_out reads %b outside scan mode", scan_out));
            #(QUARTER);
            core_clk = 1'b1;
            scan_clk = 1'b1;
            if (step % 2 == 0) axi_clk = 1'b1;
            #(QUARTER);
            if (scan_out !== '0) fail($sformatf("scan_out reads %b outside scan mode", scan_out));
            #(QUARTER);
            core_clk = 1'b0;
            scan_clk = 1'b0;
            if (step % 2 == 1) axi_clk = 1'b0;
        end
        axi_clk = 1'b0;
    endtask
`endif

    // One scan_clk cycle from the low phase: new inputs, the rising edge, then the checks a quarter later
    task automatic clock_cycle(input bit shift);
        logic [FLOPS-1:0] heads;
        randomize_inputs();
        if (shift) begin
            scan_in = {$urandom, $urandom};
        end
        #(QUARTER);
`ifdef SCAN_TOP
        check_test_controls();
`endif
        #(QUARTER);
        set_clock(1'b1);
        cycle++;
        if (shift) begin
            heads = '0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                heads[chain_first(chain)] = scan_in[chain_port(chain)];
            end
            model_qn = ~(((model_qn << 1) & ~HEAD_MASK) | heads);
            known = (known << 1) | HEAD_MASK;
        end
        #(QUARTER);
        if (shift) begin
            check_flops();
            check_scan_out();
        end
`ifdef SCAN_TOP
        check_test_controls();
`endif
        #(QUARTER);
        set_clock(1'b0);
    endtask

    // Shift-out after the capture: the smallest delay at which scan_out repeats scan_in is the length
    // that the netlist gives each chain
    logic [PORTS-1:0] in_history [0:8191];
    logic [PORTS-1:0] out_history [0:8191];

    task automatic measure_lengths(input int edges);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int port = chain_port(chain);
            int measured = -1;
            for (int delay = 1; delay <= edges - margin + 1 && measured < 0; delay++) begin
                bit fits = 1;
                for (int edge_index = delay; edge_index <= edges && fits; edge_index++) begin
                    if (out_history[edge_index][port] !== (in_history[edge_index - delay + 1][port] ^ delay[0])) begin
                        fits = 0;
                    end
                end
                if (fits) measured = delay;
            end
            if (measured != chain_length(chain)) begin
                fail($sformatf("scan_in[%0d] to scan_out[%0d] shifts through %0d flops, the chain file lists %0d",
                               port, port, measured, chain_length(chain)));
            end
        end
    endtask

    initial begin
        int fill;
        int changed;
        logic [FLOPS-1:0] loaded;
        void'($value$plusargs("margin=%d", margin));
        void'($value$plusargs("seed=%d", seed));
        $display("scan_shift: %0d chains, %0d flops, longest %0d, shifting %0d bits, seed %0d",
                 CHAINS, FLOPS, MAX_LENGTH, MAX_LENGTH + margin, seed);
        void'($urandom(seed));
        fill = MAX_LENGTH + margin;

        // A short margin lets a wrong length fit the last few bits by chance
        if (margin < 32) begin
            $display("SCAN_SHIFT FAIL: a margin of %0d bits is too short to measure the chain lengths", margin);
            $finish;
        end
        if (fill > 8191) begin
            $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the testbench's history", MAX_LENGTH);
            $finish;
        end
        randomize_inputs();

`ifdef SCAN_TOP
        functional_cycles("functional, before the shift", 8);
        scan_mode = 1'b1;
`endif
        scan_en = 1'b1;

        // Fill
        phase = "fill";
        for (int step = 0; step < fill; step++) begin
            clock_cycle(1);
        end
        check_known("after the fill");

        // Capture
        phase = "capture";
        loaded = flop_qn;
        scan_en = 1'b0;
        clock_cycle(0);
        check_known("after the capture");
        changed = $countones(loaded ^ flop_qn);
        model_qn = flop_qn;
        known = '1;
        scan_en = 1'b1;

        // Shift-out
        phase = "shift-out";
        for (int step = 1; step <= fill; step++) begin
            clock_cycle(1);
            in_history[step] = scan_in;
            out_history[step] = scan_out;
        end
        measure_lengths(fill);
        check_known("after the shift-out");

`ifdef SCAN_TOP
        scan_en = 1'b0;
        functional_cycles("functional, after the shift", 8);
`endif

        if (errors == 0) begin
            $display("scan_shift: the capture changed %0d flops; every chain length matches its file", changed);
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
