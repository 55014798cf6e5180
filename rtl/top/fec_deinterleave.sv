// Deinterleave wiring from the module registers to the tile inputs
//
// Symbol p of codeword c is byte b = p mod 4 of lane (c + 4b) mod 16 of module p div 4, and tile t takes
// codewords 2t and 2t + 1. The module holds wires only, so the flow sees plain nets from the south band
// registers to the tile pins.
module fec_deinterleave (
    input  logic [4095:0] module_data,
    output logic [4095:0] tile_data
);

    for (genvar t = 0; t < 8; t++) begin : tile
        for (genvar k = 0; k < 2; k++) begin : codeword
            for (genvar p = 0; p < 32; p++) begin : symbol
                localparam int C = 2 * t + k;
                localparam int M = p / 4;
                localparam int B = p % 4;
                localparam int L = (C + 4 * B) % 16;

                assign tile_data[512*t + 256*k + 8*p +: 8] = module_data[512*M + 32*L + 8*B +: 8];
            end
        end
    end

endmodule
