// Syndromes S0, S1 and S2 of one received codeword
module fec_syndrome (
    input  logic [255:0] received,
    output logic [7:0]   syndrome0,
    output logic [7:0]   syndrome1,
    output logic [7:0]   syndrome2
);

    // Each syndrome bit is the parity of a fixed subset of the 256 received bits, so it maps to one
    // balanced XOR tree.
    for (genvar b = 0; b < 8; b++) begin : g_bit
        localparam logic [255:0] MASK0 = fec_gf_pkg::syndrome_mask(0, 3'(b));
        localparam logic [255:0] MASK1 = fec_gf_pkg::syndrome_mask(1, 3'(b));
        localparam logic [255:0] MASK2 = fec_gf_pkg::syndrome_mask(2, 3'(b));

        assign syndrome0[b] = ^(received & MASK0);
        assign syndrome1[b] = ^(received & MASK1);
        assign syndrome2[b] = ^(received & MASK2);
    end

endmodule
