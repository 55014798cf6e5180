// Two-stage synchroniser
module fec_sync (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    logic first_n;

    // The kit flop has only QN, so the first stage stores the inverse and the second restores it.
    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (async_in),
        .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_n),
        .QN  (sync_out)
    );

endmodule
