// Gate-level tile power cycle of the top netlist, with the tiles as RTL
`timescale 1ps/100fs

`define FORCE_TILE(tile) \
    force dut.tile.out_valid = 1'bx; \
    force dut.tile.out_data = {464{1'bx}}; \
    force dut.tile.out_poison = 2'bxx; \
    force dut.tile.out_fixed = 2'bxx; \
    force dut.tile.out_lane = {14{1'bx}}; \
    force dut.tile.scan_out = 2'bxx;

`define RELEASE_TILE(tile) \
    release dut.tile.out_valid; \
    release dut.tile.out_data; \
    release dut.tile.out_poison; \
    release dut.tile.out_fixed; \
    release dut.tile.out_lane; \
    release dut.tile.scan_out;

module power_cycle_tb;

    localparam int RECORDS = 300;
    localparam int LATENCY = 6;
    localparam int CORE_PERIOD_PS = 889;
    localparam int DEBOUNCE = 16;
    localparam int TILE_RESET = 8;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;

    // The regulator raises power-good 40 ns after the request and keeps it 40 ns after the request falls,
    // so a power-up asked for right after a park meets a stale power-good.
    localparam int RISE_PS = 40_000;
    localparam int FALL_PS = 40_000;
    // After a power-good fault the rail holds for four core cycles, the most that the synchroniser and the
    // clamp register may take.
    localparam int HOLD_UP_PS = 4 * CORE_PERIOD_PS;

    logic          core_clk = 1'b0;
    logic          axi_clk = 1'b0;
    logic          core_rst_n = 1'b0;
    logic          axi_rst_n = 1'b0;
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

    `include "flops.svh"

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0t ps, cycle %0d: %s", $time, cycle, message);
            $fflush();
        end
        if (errors == 200) begin
            $display("too many errors");
            $display("POWER_CYCLE FAIL");
            $finish;
        end
    endtask

    // Clocks
    // Both clocks rise in the same time step, and every flop of the netlist has a 20 ps clock-to-output
    // delay, so each domain samples the other's values from before the edge.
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

    // Regulator
    // A fall of pwr_fec_en starts an off cycle that always runs to its end: power-good stays high for
    // FALL_PS while the rail discharges, then falls, and only then does a request ramp the rail again.
    logic pwr_fec_en_seen = 1'b0;
    time  en_rise = 0;
    time  off_end = 0;
    time  good_since = 0;
    time  fault_since = 0;
    logic chatter = 1'b0;
    logic fault = 1'b0;
    logic rail_on = 1'b0;

    initial begin
        // The regulator steps half a picosecond off the grid of the clock edges, flop outputs and bus drives,
        // so it never shares a time step with the design and the order of their events cannot matter.
        #25.5;
        forever begin
            logic good;
            time  ramp_start;

            if ((pwr_fec_en === 1'b1) !== pwr_fec_en_seen) begin
                pwr_fec_en_seen = pwr_fec_en === 1'b1;
                if (pwr_fec_en_seen) begin
                    en_rise = $time;
                end else begin
                    off_end = $time + FALL_PS;
                end
            end
            ramp_start = (en_rise > off_end) ? en_rise : off_end;
            if ($time < off_end) begin
                good = pwr_fec_good;
            end else if (pwr_fec_en_seen) begin
                good = ($time - ramp_start >= RISE_PS) && !chatter && !fault;
            end else begin
                good = 1'b0;
            end
            if (good && !pwr_fec_good) begin
                good_since = $time;
            end
            pwr_fec_good = good;
            rail_on = pwr_fec_en_seen && $time >= off_end
                      && (good || (fault && ($time - fault_since < HOLD_UP_PS)));
            #50;
        end
    end

    // Tile outputs while the rail is off
    initial begin
        `FORCE_TILE(u_tile0)
        `FORCE_TILE(u_tile1)
        `FORCE_TILE(u_tile2)
        `FORCE_TILE(u_tile3)
        `FORCE_TILE(u_tile4)
        `FORCE_TILE(u_tile5)
        `FORCE_TILE(u_tile6)
        `FORCE_TILE(u_tile7)
        forever begin
            @(posedge rail_on);
            `RELEASE_TILE(u_tile0)
            `RELEASE_TILE(u_tile1)
            `RELEASE_TILE(u_tile2)
            `RELEASE_TILE(u_tile3)
            `RELEASE_TILE(u_tile4)
            `RELEASE_TILE(u_tile5)
            `RELEASE_TILE(u_tile6)
            `RELEASE_TILE(u_tile7)
            @(negedge rail_on);
            `FORCE_TILE(u_tile0)
            `FORCE_TILE(u_tile1)
            `FORCE_TILE(u_tile2)
            `FORCE_TILE(u_tile3)
            `FORCE_TILE(u_tile4)
            `FORCE_TILE(u_tile5)
            `FORCE_TILE(u_tile6)
            `FORCE_TILE(u_tile7)
        end
    end

    wire [7:0] tile_rst_n = {dut.u_tile7.rst_n, dut.u_tile6.rst_n, dut.u_tile5.rst_n, dut.u_tile4.rst_n,
                             dut.u_tile3.rst_n, dut.u_tile2.rst_n, dut.u_tile1.rst_n, dut.u_tile0.rst_n};

    // Codeword records
    logic [503:0] records [0:RECORDS-1];

    function automatic int record_of(input int beat, input int codeword);
        return (beat * 37 + codeword * 11) % RECORDS;
    endfunction

    function automatic logic [4095:0] beat_data(input int beat);
        logic [4095:0] data;
        data = '0;
        for (int c = 0; c < 16; c++) begin
            for (int p = 0; p < 32; p++) begin
                int m;
                int b;
                int l;
                m = p / 4;
                b = p % 4;
                l = (c + 4 * b) % 16;
                data[512 * m + 32 * l + 8 * b +: 8] = records[record_of(beat, c)][248 + 8 * p +: 8];
            end
        end
        return data;
    endfunction

    // Traffic, beats on 8 of 9 cycles
    logic traffic = 1'b0;
    logic steady = 1'b0;
    // Beats of the last 16 cycles, tagged with their cycle
    int   sent_cycle [16];
    int   sent_beat [16];
    logic sent_steady [16];
    int   beats_sent = 0;
    int   beats_checked = 0;
    int   beats_steady = 0;
    int   beat_count = 0;

    always @(negedge core_clk) begin
        if (traffic && (cycle % 9 != 8)) begin
            phy_valid <= 8'hFF;
            phy_data <= beat_data(beat_count);
            sent_cycle[cycle % 16] = cycle;
            sent_beat[cycle % 16] = beat_count;
            sent_steady[cycle % 16] = steady;
            beat_count++;
            beats_sent++;
        end else begin
            phy_valid <= 8'h00;
            phy_data <= '0;
        end
    end

    // Checks, in the middle of every core cycle
    logic checking = 1'b0;
    logic flops_checked = 1'b0;

    function automatic logic sent(input int at);
        return at >= 0 && sent_cycle[at % 16] == at;
    endfunction

    function automatic logic sent_while_on(input int at);
        return sent(at) && sent_steady[at % 16];
    endfunction

    // Unknown values are found with a reduction XOR rather than $isunknown. In Icarus 13, $isunknown of an
    // expression such as a concatenation also reads the padding bits above the expression's width, which hold
    // whatever an earlier system call left there, so it can report an unknown that is not there.
    always @(negedge core_clk) begin
        if (checking) begin
            if (^{rx_data, rx_poison, rx_valid} === 1'bx) fail("rx_* is unknown");
            if (^{axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                  axi_rresp} === 1'bx) fail("axi_* is unknown");
            if (^irq === 1'bx) fail("irq is unknown");
            if (^pwr_fec_en === 1'bx) fail("pwr_fec_en is unknown");
            if (scan_out !== 27'd0) fail($sformatf("scan_out reads %b outside scan mode", scan_out));
            if (!rail_on && tile_rst_n !== 8'h00) fail($sformatf("tile reset released while VDD_FEC is off (%b)",
                                                                  tile_rst_n));
            if (tile_rst_n !== 8'h00 && ($time - good_since) < (DEBOUNCE + TILE_RESET) * CORE_PERIOD_PS) begin
                fail("tile reset released before power-good was debounced");
            end
            if (flops_checked && ^flop_state === 1'bx) begin
                for (int i = 0; i < FLOP_COUNT; i++) begin
                    if (flop_state[i] === 1'bx || flop_state[i] === 1'bz) fail({"always-on flop unknown: ",
                                                                                  flop_name(i)});
                end
            end

            // Stream against the records
            if (rx_valid === 1'b1) begin
                if (!sent(cycle - LATENCY)) begin
                    fail("rx_valid without a beat sent six cycles before");
                end else begin
                    int beat;
                    beat = sent_beat[(cycle - LATENCY) % 16];
                    for (int c = 0; c < 16; c++) begin
                        logic [503:0] record;
                        record = records[record_of(beat, c)];
                        if (rx_data[232 * c +: 232] !== record[247:16]) begin
                            fail($sformatf("beat %0d codeword %0d: rx_data differs from the record", beat, c));
                        end
                        if (rx_poison[c] !== (record[15:12] != 4'd0)) begin
                            fail($sformatf("beat %0d codeword %0d: rx_poison is %b", beat, c, rx_poison[c]));
                        end
                    end
                    beats_checked++;
                end
            end else if (sent_while_on(cycle - LATENCY)) begin
                fail($sformatf("beat %0d sent while the tiles were on did not arrive",
                               sent_beat[(cycle - LATENCY) % 16]));
            end
            if (sent_while_on(cycle - LATENCY)) begin
                beats_steady++;
            end
        end
    end

    // AXI4-Lite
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
        end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 200);
        #100;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_bvalid !== 1'b1 && waited < 400);
        #100;
        axi_bready = 1'b0;
        if (waited >= 400) fail($sformatf("write to 0x%03h timed out", address));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_arready !== 1'b1 && waited < 200);
        #100;
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (axi_rvalid !== 1'b1 && waited < 400);
        data = axi_rdata;
        #100;
        axi_rready = 1'b0;
        if (waited >= 400) fail($sformatf("read of 0x%03h timed out", address));
    endtask

    task automatic wait_state(input logic [3:0] code, input string name);
        logic [31:0] status;
        for (int poll = 0; poll < 30; poll++) begin
            axi_read(STATUS, status);
            if (status[3:0] == code) return;
        end
        fail($sformatf("the sequencer did not reach %s (STATUS 0x%08h)", name, status));
    endtask

    task automatic run_traffic(input int cycles);
        traffic = 1'b1;
        steady = 1'b1;
        repeat (cycles) @(posedge core_clk);
        steady = 1'b0;
    endtask

    task automatic quiet(input int cycles);
        steady = 1'b0;
        traffic = 1'b0;
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic check_flops(input string when);
        int unknown;
        unknown = 0;
        for (int i = 0; i < FLOP_COUNT; i++) begin
            if (flop_state[i] === 1'bx || flop_state[i] === 1'bz) begin
                unknown++;
                if (unknown <= 20) fail({"always-on flop unknown ", when, ": ", flop_name(i)});
            end
        end
        $display("%0d always-on flops probed %s, %0d unknown", FLOP_COUNT, when, unknown);
    endtask

    // Scenario
    initial begin
        logic [31:0] value;
        string vectors;

        $timeformat(-12, 0, "", 0);
        if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/codewords.hex";
        $readmemh(vectors, records);
        if (^records[RECORDS - 1] === 1'bx) begin
            $display("ERROR cannot read %0d records from %s", RECORDS, vectors);
            $display("POWER_CYCLE FAIL");
            $finish;
        end
`ifdef SDF_FILE
        $sdf_annotate(`SDF_FILE, dut);
`endif

        // Reset and first power-up
        repeat (16) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        checking = 1'b1;
        axi_read(ID, value);
        if (value !== 32'h0FEC_0001) fail($sformatf("ID reads 0x%08h", value));
        axi_write(IRQ_ENABLE, 32'h0000_0009);
        axi_write(CTRL, 32'h0000_0001);
        wait_state(4'd4, "ON");
        run_traffic(60);
        quiet(10);
        check_flops("before the first power-down");
        flops_checked = 1'b1;

        // Park and power up again, with traffic running throughout
        $display("%0t ps: power-down request", $time);
        $fflush();
        traffic = 1'b1;
        axi_write(CTRL, 32'h0000_0000);
        wait_state(4'd0, "OFF");
        if (rail_on) fail("VDD_FEC still on in OFF");
        repeat (30) @(posedge core_clk);
        $display("%0t ps: power-up request", $time);
        $fflush();
        axi_write(IRQ_STATUS, 32'h0000_000F);
        axi_write(CTRL, 32'h0000_0001);
        wait_state(4'd4, "ON");
        run_traffic(60);

        // Power-good falls while on
        $display("%0t ps: power-good fault", $time);
        $fflush();
        axi_write(IRQ_STATUS, 32'h0000_000F);
        fault_since = $time;
        fault = 1'b1;
        wait_state(4'd0, "OFF");
        if (irq !== 1'b1) fail("irq not raised by the power-good fault");
        axi_read(IRQ_STATUS, value);
        if (value[0] !== 1'b1) fail($sformatf("IRQ_STATUS 0x%08h after the power-good fault", value));
        axi_read(CTRL, value);
        if (value[0] !== 1'b0) fail("CTRL.fec_on still set after the power-good fault");
        fault = 1'b0;
        axi_write(IRQ_STATUS, 32'h0000_000F);

        // Power-good glitch during the debounce
        $display("%0t ps: power-up with a power-good glitch", $time);
        $fflush();
        axi_write(CTRL, 32'h0000_0001);
        @(posedge pwr_fec_good);
        repeat (10) @(posedge core_clk);
        chatter = 1'b1;
        repeat (3) @(posedge core_clk);
        chatter = 1'b0;
        wait_state(4'd4, "ON");
        run_traffic(60);

        // Core reset while on, then a power-up request at once
        quiet(10);
        $display("%0t ps: core reset while on", $time);
        $fflush();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_write(CTRL, 32'h0000_0001);
        if (pwr_fec_good !== 1'b1) fail("the regulator dropped power-good before the power-up request");
        wait_state(4'd4, "ON");
        run_traffic(60);
        quiet(10);

        check_flops("at the end");
        $display("beats sent %0d, checked at the output %0d, of them sent while on %0d", beats_sent,
                 beats_checked, beats_steady);
        if (beats_steady < 150) fail("too few beats were checked after power-up");
        if (errors == 0) begin
            $display("POWER_CYCLE PASS");
        end else begin
            $display("%0d errors", errors);
            $display("POWER_CYCLE FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2_000_000;
        fail("watchdog");
        $display("POWER_CYCLE FAIL");
        $finish;
    end

endmodule
