// Decision, lane number and correction of one codeword
module fec_correct (
    input  logic [231:0] data,
    input  logic [31:0]  match,
    input  logic         nonzero,
    input  logic [7:0]   error,
    input  logic [3:0]   codeword_index,
    output logic [231:0] corrected,
    output logic         poison,
    output logic         fixed,
    output logic [6:0]   lane
);

    logic       any_match;
    logic [4:0] position;
    logic [1:0] lane_high;

    // Decision
    assign any_match = |match;
    assign fixed = nonzero & any_match;
    assign poison = nonzero & ~any_match;

    // Matched position
    always_comb begin
        position = '0;
        for (int p = 0; p < 32; p++) begin
            if (match[p]) begin
                position = position | 5'(p);
            end
        end
    end

    // Lane number 16m + l
    assign lane_high = codeword_index[3:2] + position[1:0];
    assign lane = {7{fixed}} & {position[4:2], lane_high, codeword_index[1:0]};

    // Data bytes, positions 3..31
    // A clean codeword matches at every position, but its error value S0 is then zero, so the match
    // needs no qualification here.
    for (genvar j = 0; j < 29; j++) begin : g_byte
        assign corrected[8 * j +: 8] = data[8 * j +: 8] ^ ({8{match[j + 3]}} & error);
    end

endmodule
