// Decode tile for codewords 2 * tile_id and 2 * tile_id + 1 of every beat.
// A beat is registered at the input pins, passes the syndrome and match stages of a decode lane, and
// is registered corrected at the output pins three cycles after the input register. With LANES = 2
// each codeword has its own lane. With LANES = 1 the lane takes codeword 0 and then codeword 1 on the
// next cycle, so beats must be at least two cycles apart and out_valid comes one cycle later.
module fec_tile #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   tile_id,
    input  logic         in_valid,
    input  logic [511:0] in_data,
    output logic         out_valid,
    output logic [463:0] out_data,
    output logic [1:0]   out_poison,
    output logic [1:0]   out_fixed,
    output logic [13:0]  out_lane,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    localparam int DEPTH = (LANES == 2) ? 3 : 4;

    logic [511:0]      received_q;
    logic [DEPTH:0]    stage_valid;

    logic [1:0][231:0] slot_corrected;
    logic [1:0]        slot_poison;
    logic [1:0]        slot_fixed;
    logic [1:0][6:0]   slot_lane;
    logic [1:0]        data_clk;
    logic [1:0]        flag_clk;

    // Input registers
    // in_valid comes late in the cycle, so each group of 64 input registers has its own clock gate beside it.
    // A gate with fewer registers sits later on the tree, which gives its enable more time.
    for (genvar g = 0; g < 8; g++) begin : input_group
        logic gated_clk;

        fec_clock_gate u_input_clock_gate (
            .clk         (clk),
            .enable      (in_valid),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            received_q[64*g +: 64] <= in_data[64*g +: 64];
        end
    end

    // Valid pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:0], in_valid};
        end
    end

    assign out_valid = stage_valid[DEPTH];

    // Decode lanes
    if (LANES == 2) begin : g_two_lanes
        logic data_gated_clk;
        logic flag_gated_clk;

        for (genvar k = 0; k < 2; k++) begin : g_lane
            fec_decode_lane u_lane (
                .clk            (clk),
                .scan_en        (scan_en),
                .load_syndrome  (stage_valid[0]),
                .load_match     (stage_valid[1]),
                .codeword_index ({tile_id, 1'(k)}),
                .received       (received_q[256 * k +: 256]),
                .corrected      (slot_corrected[k]),
                .poison         (slot_poison[k]),
                .fixed          (slot_fixed[k]),
                .lane           (slot_lane[k])
            );
        end

        fec_clock_gate u_data_clock_gate (
            .clk         (clk),
            .enable      (stage_valid[2]),
            .test_enable (scan_en),
            .gated_clk   (data_gated_clk)
        );

        // The flag registers are reset, so their clock also runs while rst_n is low.
        fec_clock_gate u_flag_clock_gate (
            .clk         (clk),
            .enable      (stage_valid[2] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (flag_gated_clk)
        );

        assign data_clk = {2{data_gated_clk}};
        assign flag_clk = {2{flag_gated_clk}};
    end else begin : g_one_lane
        logic [255:0] received;
        logic [231:0] corrected;
        logic         poison;
        logic         fixed;
        logic [6:0]   lane;

        // Codeword 1 enters the lane one cycle after codeword 0, while the input registers still hold
        // the beat.
        assign received = stage_valid[1] ? received_q[511:256] : received_q[255:0];

        fec_decode_lane u_lane (
            .clk            (clk),
            .scan_en        (scan_en),
            .load_syndrome  (stage_valid[0] | stage_valid[1]),
            .load_match     (stage_valid[1] | stage_valid[2]),
            .codeword_index ({tile_id, stage_valid[3]}),
            .received       (received),
            .corrected      (corrected),
            .poison         (poison),
            .fixed          (fixed),
            .lane           (lane)
        );

        assign slot_corrected = {2{corrected}};
        assign slot_poison = {2{poison}};
        assign slot_fixed = {2{fixed}};
        assign slot_lane = {2{lane}};

        // Codeword 0 is registered one cycle ahead of codeword 1 and held until out_valid, which rises
        // with codeword 1.
        for (genvar k = 0; k < 2; k++) begin : g_slot
            fec_clock_gate u_data_clock_gate (
                .clk         (clk),
                .enable      (stage_valid[2 + k]),
                .test_enable (scan_en),
                .gated_clk   (data_clk[k])
            );

            fec_clock_gate u_flag_clock_gate (
                .clk         (clk),
                .enable      (stage_valid[2 + k] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (flag_clk[k])
            );
        end
    end

    // Output registers
    for (genvar k = 0; k < 2; k++) begin : g_output
        logic [231:0] data_q;
        logic         poison_q;
        logic         fixed_q;
        logic [6:0]   lane_q;

        always_ff @(posedge data_clk[k]) begin
            data_q <= slot_corrected[k];
        end

        always_ff @(posedge flag_clk[k]) begin
            if (!rst_n) begin
                poison_q <= 1'b0;
                fixed_q <= 1'b0;
                lane_q <= '0;
            end else begin
                poison_q <= slot_poison[k];
                fixed_q <= slot_fixed[k];
                lane_q <= slot_lane[k];
            end
        end

        assign out_data[232 * k +: 232] = data_q;
        assign out_poison[k] = poison_q;
        assign out_fixed[k] = fixed_q;
        assign out_lane[7 * k +: 7] = lane_q;
    end

    // The scan stitch connects the chains after synthesis.
    assign scan_out = '0;

endmodule
