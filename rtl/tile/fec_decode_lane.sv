// One RS(32,29) decode lane, three cycles from the tile input register to the tile output register.
// The first stage registers the syndromes with the 29 data bytes, and the second the match vector,
// the non-zero flag and the error value S0 with the data again. The decision, lane number and
// corrected bytes leave without a register, because the tile output register takes them.
module fec_decode_lane (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         load_syndrome,
    input  logic         load_match,
    input  logic [3:0]   codeword_index,
    input  logic [255:0] received,
    output logic [231:0] corrected,
    output logic         poison,
    output logic         fixed,
    output logic [6:0]   lane
);

    logic         syndrome_clk;
    logic         match_clk;

    logic [7:0]   syndrome0;
    logic [7:0]   syndrome1;
    logic [7:0]   syndrome2;
    logic [7:0]   syndrome0_q;
    logic [7:0]   syndrome1_q;
    logic [7:0]   syndrome2_q;
    logic [231:0] syndrome_data_q;

    logic [31:0]  match;
    logic         nonzero;
    logic [31:0]  match_q;
    logic         nonzero_q;
    logic [7:0]   error_q;
    logic [231:0] match_data_q;

    // Syndrome stage
    fec_syndrome u_syndrome (
        .received  (received),
        .syndrome0 (syndrome0),
        .syndrome1 (syndrome1),
        .syndrome2 (syndrome2)
    );

    fec_clock_gate u_syndrome_clock_gate (
        .clk         (clk),
        .enable      (load_syndrome),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
        syndrome0_q <= syndrome0;
        syndrome1_q <= syndrome1;
        syndrome2_q <= syndrome2;
        syndrome_data_q <= received[255:24];
    end

    // Match stage
    fec_locate u_locate (
        .syndrome0 (syndrome0_q),
        .syndrome1 (syndrome1_q),
        .syndrome2 (syndrome2_q),
        .match     (match),
        .nonzero   (nonzero)
    );

    fec_clock_gate u_match_clock_gate (
        .clk         (clk),
        .enable      (load_match),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
        match_q <= match;
        nonzero_q <= nonzero;
        error_q <= syndrome0_q;
        match_data_q <= syndrome_data_q;
    end

    // Decision and correction
    fec_correct u_correct (
        .data           (match_data_q),
        .match          (match_q),
        .nonzero        (nonzero_q),
        .error          (error_q),
        .codeword_index (codeword_index),
        .corrected      (corrected),
        .poison         (poison),
        .fixed          (fixed),
        .lane           (lane)
    );

endmodule
