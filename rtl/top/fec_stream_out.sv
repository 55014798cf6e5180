// Stream output registers
//
// The stream registers take a beat when every clamped tile out_valid is set, and the delayed phy_valid mismatch
// poisons all sixteen codewords of that beat. Data and poison sit behind one clock gate per tile so that each
// group can be placed above its tile. Every stream register resets to 0, so the gates also open during reset.
// Each gate opens on its own tile's valid. The eight valid bits are always equal, since every tile takes each
// beat in the same cycle through identical copies of the valid and clamp registers, so this loads exactly when
// rx_valid is set, and the gate enable no longer waits for the AND across the whole tile row.
module fec_stream_out (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_mode,
    input  logic [7:0]    tile_valid,
    input  logic [3711:0] tile_data,
    input  logic [15:0]   tile_poison,
    input  logic          mismatch,
    output logic          rx_valid,
    output logic [3711:0] rx_data,
    output logic [15:0]   rx_poison
);

    logic load;

    assign load = &tile_valid;

    // Valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= load;
        end
    end

    // Data and poison, one gate per tile
    for (genvar t = 0; t < 8; t++) begin : tile
        logic         gate_enable;
        logic         gated_clk;
        logic [463:0] data;
        logic [1:0]   poison;

        assign gate_enable = tile_valid[t] || !rst_n;

        fec_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!rst_n) begin
                data <= '0;
                poison <= 2'b00;
            end else begin
                data <= tile_data[464*t +: 464];
                poison <= tile_poison[2*t +: 2] | {2{mismatch}};
            end
        end

        assign rx_data[464*t +: 464] = data;
        assign rx_poison[2*t +: 2] = poison;
    end

endmodule
