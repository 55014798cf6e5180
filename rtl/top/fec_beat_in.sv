// Beat input registers and valid check
//
// A beat loads into the registers of each module whose phy_valid bit is set, through that module's own clock
// gate. A valid flag per module, loaded on every beat, masks the outputs of a silent module to zero, so that no
// stale or unknown byte reaches a decoder. Each module's flag is held in eight identical copies, one for each
// tile's share of the module's bytes, so that each copy can sit beside its own tile. The beat is passed to the tiles only while the sequencer accepts, and
// two flags record a dropped beat and a phy_valid disagreement, the latter also delayed to line up with the tile
// outputs.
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

    logic any_valid;
    logic all_valid;
    logic [MISMATCH_DELAY-1:0] mismatch_pipe;

    assign any_valid = |phy_valid;
    assign all_valid = &phy_valid;

    // Module registers
    // The gate opens on the module's own valid bit, whose pin sits beside it. A gate enabled by the OR of all
    // eight bits would wait for a wire across the tile row, and the gate runs ahead of its registers on the tree.
    for (genvar m = 0; m < 8; m++) begin : module_slice
        logic         gated_clk;
        logic [511:0] slice_data;
        logic [7:0]   slice_valid;

        fec_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (phy_valid[m]),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            slice_data <= phy_data[512*m +: 512];
        end

        // Flag copies, one per tile. Copy t masks the 64 bits of this module that tile t takes (see
        // fec_deinterleave). The copies are identical, so synthesis must be told to keep them.
        for (genvar t = 0; t < 8; t++) begin : flag_copy
            logic held;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    held <= 1'b0;
                end else if (any_valid) begin
                    held <= phy_valid[m];
                end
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
    // One in_valid register per tile, so that each can sit under its own tile and meet the in_valid budget. The
    // copies are identical, so synthesis must be told to keep them.
    for (genvar t = 0; t < 8; t++) begin : valid_copy
        logic held;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b0;
            end else begin
                held <= any_valid && accept;
            end
        end

        assign tile_valid[t] = held;
    end

    // Beat flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
            drop <= 1'b0;
        end else begin
            mismatch <= any_valid && !all_valid;
            drop <= any_valid && !accept;
        end
    end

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
