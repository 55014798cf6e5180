// Beat input registers and valid check
//
// A beat loads into the registers of each module whose phy_valid bit is set, through that module's own clock
// gate. Each module's phy_valid bit is registered at its pins every cycle, in eight identical flag copies, one
// for each tile's share of the module's bytes, and a copy masks the outputs of a silent module to zero, so that
// no stale or unknown byte reaches a decoder. The OR of the registered flags qualifies the beat at each tile in
// the deinterleave cycle, together with a registered copy of the sequencer's accept. Two flags record a dropped
// beat and a phy_valid disagreement, the latter also delayed to line up with the tile outputs.
module fec_beat_in #(
    parameter int MISMATCH_DELAY = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_mode,
    input  logic [4095:0] phy_data,
    input  logic [7:0]    phy_valid,
    input  logic          accept,
    output logic [4095:0] module_data,
    output logic [7:0]    tile_valid,
    output logic          mismatch,
    output logic          drop,
    output logic          mismatch_delayed
);

    logic [7:0] status_flag;
    logic       status_accept;
    logic       status_live;
    logic       any_valid;
    logic       all_valid;
    logic [MISMATCH_DELAY-1:0] mismatch_pipe;

    // Module registers
    // No logic stands between a phy_* pin and its register, since the pins leave no time for a wire along the
    // tile row. Each group of 64 registers has its own gate, on the module's own valid bit, because a gate for
    // all 512 sits so far ahead of them on the tree that its enable misses setup. The flags load every cycle.
    for (genvar m = 0; m < 8; m++) begin : module_slice
        logic [511:0] slice_data;
        logic [7:0]   slice_valid;

        for (genvar g = 0; g < 8; g++) begin : group
            logic gated_clk;

            fec_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (phy_valid[m]),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                slice_data[64*g +: 64] <= phy_data[512*m + 64*g +: 64];
            end
        end

        // Copy t masks the 64 bits of this module that tile t takes (see fec_deinterleave) and joins tile t's
        // valid OR. The copies are identical, so synthesis must be told to keep them.
        for (genvar t = 0; t < 8; t++) begin : flag_copy
            logic held;

            always_ff @(posedge clk) begin
                held <= phy_valid[m];
            end

            assign slice_valid[t] = held;
        end

        // Byte B of lane L belongs to codeword C = (L - 4B) mod 16, which tile C div 2 decodes
        for (genvar j = 0; j < 64; j++) begin : byte_mask
            localparam int L = j / 4;
            localparam int B = j % 4;
            localparam int T = ((L - 4 * B + 16) % 16) / 2;

            assign module_data[512*m + 8*j +: 8] = slice_data[8*j +: 8] & {8{slice_valid[T]}};
        end
    end

    // Tile valid
    // Each tile ORs its own copies of the eight flags, after edge 1, and a copy of accept beside the OR. The
    // copies are identical, so synthesis must be told to keep them.
    for (genvar t = 0; t < 8; t++) begin : accept_copy
        logic       held;
        logic [7:0] flags;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b0;
            end else begin
                held <= accept;
            end
        end

        for (genvar m = 0; m < 8; m++) begin : flag
            assign flags[m] = module_slice[m].flag_copy[t].held;
        end

        assign tile_valid[t] = held && (|flags);
    end

    // Beat flags
    // One more copy of each flag and of accept serves the beat flags, apart from the tiles' copies.
    for (genvar m = 0; m < 9; m++) begin : status_copy
        logic held;

        if (m < 8) begin : flag
            always_ff @(posedge clk) begin
                held <= phy_valid[m];
            end

            assign status_flag[m] = held;
        end else begin : accept_flag
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    held <= 1'b0;
                end else begin
                    held <= accept;
                end
            end

            assign status_accept = held;
        end
    end

    // The flags have no reset, so the beat flags wait for the first edge with rst_n high.
    always_ff @(posedge clk) begin
        status_live <= rst_n;
    end

    assign any_valid = |status_flag && status_live;
    assign all_valid = &status_flag;
    assign mismatch = any_valid && !all_valid;
    assign drop = any_valid && !status_accept;

    // Mismatch delay to the tile outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mismatch_pipe <= '0;
        end else begin
            mismatch_pipe[0] <= mismatch;
            for (int stage = 1; stage < MISMATCH_DELAY; stage++) begin
                mismatch_pipe[stage] <= mismatch_pipe[stage-1];
            end
        end
    end

    assign mismatch_delayed = mismatch_pipe[MISMATCH_DELAY-1];

endmodule
