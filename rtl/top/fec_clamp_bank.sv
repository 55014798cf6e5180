// Isolation clamps on every tile output
//
// Each tile output bit passes one fec_clamp, which drives 0 while the sequencer holds the clamps set. The
// instances are grouped by tile so that the flow can place each group directly north of its tile. The tile
// scan_out clamps open on scan_mode alone, so they stay closed in every functional mode.
module fec_clamp_bank (
    input  logic [7:0]    clamp,
    input  logic          scan_mode,
    input  logic [7:0]    tile_valid,
    input  logic [3711:0] tile_data,
    input  logic [15:0]   tile_poison,
    input  logic [15:0]   tile_fixed,
    input  logic [111:0]  tile_lane,
    input  logic [15:0]   tile_scan_out,
    output logic [7:0]    valid,
    output logic [3711:0] data,
    output logic [15:0]   poison,
    output logic [15:0]   fixed,
    output logic [111:0]  lane,
    output logic [15:0]   scan_out
);

    for (genvar t = 0; t < 8; t++) begin : tile
        logic pass;

        assign pass = !clamp[t] || scan_mode;

        fec_clamp u_valid_clamp (
            .data_in  (tile_valid[t]),
            .pass     (pass),
            .data_out (valid[t])
        );

        for (genvar i = 0; i < 464; i++) begin : data_bit
            fec_clamp u_clamp (
                .data_in  (tile_data[464*t + i]),
                .pass     (pass),
                .data_out (data[464*t + i])
            );
        end

        for (genvar k = 0; k < 2; k++) begin : codeword
            fec_clamp u_poison_clamp (
                .data_in  (tile_poison[2*t + k]),
                .pass     (pass),
                .data_out (poison[2*t + k])
            );

            fec_clamp u_fixed_clamp (
                .data_in  (tile_fixed[2*t + k]),
                .pass     (pass),
                .data_out (fixed[2*t + k])
            );
        end

        for (genvar j = 0; j < 2; j++) begin : chain
            fec_clamp u_scan_out_clamp (
                .data_in  (tile_scan_out[2*t + j]),
                .pass     (scan_mode),
                .data_out (scan_out[2*t + j])
            );
        end

        for (genvar i = 0; i < 14; i++) begin : lane_bit
            fec_clamp u_clamp (
                .data_in  (tile_lane[14*t + i]),
                .pass     (pass),
                .data_out (lane[14*t + i])
            );
        end
    end

endmodule
