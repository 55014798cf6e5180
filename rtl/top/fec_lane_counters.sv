// Per-lane corrected-symbol counters
//
// Stage A compares the lane number of each fixed codeword with every lane that it can reach, and registers a
// hit count of 0 to 4 per lane. Stage B adds each count into a 16-bit saturating counter a cycle later. A beat counts only when every clamped tile out_valid is set and its phy_valid bits agreed, and the
// registered counter_clear from the CSRs wins over a sum landing in the same cycle.
module fec_lane_counters (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_mode,
    input  logic [7:0]    tile_valid,
    input  logic [15:0]   tile_fixed,
    input  logic [111:0]  tile_lane,
    input  logic          mismatch,
    input  logic          counter_clear,
    output logic [2047:0] lane_counts
);

    logic beat_counts;

    assign beat_counts = (&tile_valid) && !mismatch;

    for (genvar n = 0; n < 128; n++) begin : lane
        logic [3:0]  match;
        logic [2:0]  hit_count;
        logic [2:0]  hits;
        logic [16:0] sum;
        logic        gate_enable;
        logic        gated_clk;
        logic [15:0] count;

        // Stage A
        // Codeword c reaches lane l only when c mod 4 = l mod 4, so four codewords are candidates for each lane.
        // The beat qualification is applied last, because the clamped out_valid bits arrive late.
        for (genvar j = 0; j < 4; j++) begin : candidate
            localparam int C = 4 * j + (n % 4);

            assign match[j] = tile_fixed[C] && (tile_lane[7*C +: 7] == 7'(n));
        end

        assign hit_count = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                hits <= 3'd0;
            end else if (beat_counts) begin
                hits <= hit_count;
            end else begin
                hits <= 3'd0;
            end
        end

        // Stage B, gated off while there is nothing to add
        assign sum = {1'b0, count} + {14'd0, hits};
        assign gate_enable = (hits != 3'd0) || counter_clear || !rst_n;

        fec_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!rst_n || counter_clear) begin
                count <= 16'd0;
            end else if (sum[16]) begin
                count <= 16'hFFFF;
            end else begin
                count <= sum[15:0];
            end
        end

        assign lane_counts[16*n +: 16] = count;
    end

endmodule
