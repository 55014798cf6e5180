// Single-error test at all 32 positions
module fec_locate (
    input  logic [7:0]  syndrome0,
    input  logic [7:0]  syndrome1,
    input  logic [7:0]  syndrome2,
    output logic [31:0] match,
    output logic        nonzero
);

    // Position i matches when S1 = S0 * alpha^i and S2 = S1 * alpha^i.
    for (genvar position = 0; position < 32; position++) begin : g_position
        logic [7:0] scaled0;
        logic [7:0] scaled1;

        for (genvar b = 0; b < 8; b++) begin : g_bit
            localparam logic [7:0] ROW = fec_gf_pkg::product_row(fec_gf_pkg::alpha_power(position), 3'(b));

            assign scaled0[b] = ^(syndrome0 & ROW);
            assign scaled1[b] = ^(syndrome1 & ROW);
        end

        assign match[position] = (scaled0 == syndrome1) && (scaled1 == syndrome2);
    end

    assign nonzero = |{syndrome0, syndrome1, syndrome2};

endmodule
