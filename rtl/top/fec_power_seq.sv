// Tile power sequencer
//
// The sequencer walks the VDD_FEC rail up and down on the CTRL.fec_on request, one state at a time with a
// shared cycle counter. Every output is a register decoded from the next state, so the clamps, tile reset,
// tile clock enable and regulator request never glitch. From the end of the debounce onward a low power-good
// closes the clamps on the next edge, flags pg_fault and powers the tiles down, and only a new full power-up
// from OFF opens them again.
module fec_power_seq (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       fec_on,
    input  logic       pwr_fec_good,
    output logic       pwr_fec_en,
    output logic [7:0] clamp,
    output logic       tile_rst_n,
    output logic [7:0] tile_clk_en,
    output logic       accept,
    output logic [2:0] state,
    output logic       power_good,
    output logic       pg_fault,
    output logic       power_done
);

    localparam int SETTLE = 4;
    localparam int DEBOUNCE = 16;
    localparam int TILE_RESET = 8;
    localparam int CLEAR = 8;
    localparam int DRAIN = 8;
    localparam int STOP = 2;

    localparam logic [2:0] OFF = 3'd0;
    localparam logic [2:0] UP_WAIT = 3'd1;
    localparam logic [2:0] UP_RESET = 3'd2;
    localparam logic [2:0] UP_CLEAR = 3'd3;
    localparam logic [2:0] ON = 3'd4;
    localparam logic [2:0] DOWN_DRAIN = 3'd5;
    localparam logic [2:0] DOWN_STOP = 3'd6;
    localparam logic [2:0] DOWN_WAIT = 3'd7;

    // The longest wait is DEBOUNCE = 16, so four bits hold every count from 0 to 15.
    localparam logic [3:0] SETTLE_LAST = 4'(SETTLE - 1);
    localparam logic [3:0] DEBOUNCE_LAST = 4'(DEBOUNCE - 1);
    localparam logic [3:0] TILE_RESET_LAST = 4'(TILE_RESET - 1);
    localparam logic [3:0] CLEAR_LAST = 4'(CLEAR - 1);
    localparam logic [3:0] DRAIN_LAST = 4'(DRAIN - 1);
    localparam logic [3:0] STOP_LAST = 4'(STOP - 1);

    logic [3:0] count;
    logic [2:0] next_state;
    logic [3:0] next_count;
    logic       fault;

    // Power-good synchroniser
    fec_sync u_good_sync (
        .clk      (clk),
        .async_in (pwr_fec_good),
        .sync_out (power_good)
    );

    // Next state
    always_comb begin
        next_state = state;
        next_count = count + 4'd1;
        fault = 1'b0;
        case (state)
            OFF: begin
                next_count = 4'd0;
                if (fec_on) begin
                    next_state = UP_WAIT;
                end
            end
            UP_WAIT: begin
                if (!fec_on) begin
                    next_state = DOWN_WAIT;
                    next_count = 4'd0;
                end else if (!power_good) begin
                    next_count = 4'd0;
                end else if (count == DEBOUNCE_LAST) begin
                    next_state = UP_RESET;
                    next_count = 4'd0;
                end
            end
            UP_RESET: begin
                if (!power_good) begin
                    fault = 1'b1;
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end else if (!fec_on) begin
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end else if (count == TILE_RESET_LAST) begin
                    next_state = UP_CLEAR;
                    next_count = 4'd0;
                end
            end
            UP_CLEAR: begin
                if (!power_good) begin
                    fault = 1'b1;
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end else if (!fec_on) begin
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end else if (count == CLEAR_LAST) begin
                    next_state = ON;
                    next_count = 4'd0;
                end
            end
            ON: begin
                next_count = 4'd0;
                if (!power_good) begin
                    fault = 1'b1;
                    next_state = DOWN_STOP;
                end else if (!fec_on) begin
                    next_state = DOWN_DRAIN;
                end
            end
            DOWN_DRAIN: begin
                // The clamps are still open while the pipeline drains, so a fall here is a fault too.
                if (!power_good) begin
                    fault = 1'b1;
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end else if (count == DRAIN_LAST) begin
                    next_state = DOWN_STOP;
                    next_count = 4'd0;
                end
            end
            DOWN_STOP: begin
                if (count == STOP_LAST) begin
                    next_state = DOWN_WAIT;
                    next_count = 4'd0;
                end
            end
            default: begin
                // The count stops at SETTLE - 1 and then only a low power-good lets the state go.
                if (count == SETTLE_LAST) begin
                    next_count = count;
                    if (!power_good) begin
                        next_state = OFF;
                        next_count = 4'd0;
                    end
                end
            end
        endcase
    end

    // State and outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= DOWN_WAIT;
            count <= 4'd0;
            pwr_fec_en <= 1'b0;
            tile_rst_n <= 1'b0;
            accept <= 1'b0;
            pg_fault <= 1'b0;
            power_done <= 1'b0;
        end else begin
            state <= next_state;
            count <= next_count;
            pwr_fec_en <= (next_state != OFF) && (next_state != DOWN_WAIT);
            tile_rst_n <= (next_state == UP_CLEAR) || (next_state == ON) || (next_state == DOWN_DRAIN);
            accept <= next_state == ON;
            pg_fault <= fault;
            power_done <= (next_state != state) && ((next_state == ON) || (next_state == OFF));
        end
    end

    // Clamp registers
    // The clamp register is copied once per tile, so that each copy sits with the 485 clamps of its tile and the
    // clamps close within the cycle. Synthesis merges identical flops, so the top's synthesis script marks these
    // copies keep.
    for (genvar t = 0; t < 8; t++) begin : clamp_copy
        logic held;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b1;
            end else begin
                held <= (next_state != ON) && (next_state != DOWN_DRAIN);
            end
        end

        assign clamp[t] = held;
    end

    // Tile clock enable
    // The enable reaches each tile clock gate through two registers of its own, both placed beside the gate. The
    // first is clocked by the main tree and takes the long wire from the sequencer. The second is clocked from the
    // gate's own early branch, which runs ahead of the main tree by the tile's insertion delay. The decode leaves
    // out DOWN_STOP, so the two-cycle delay still closes the gates exactly as DOWN_WAIT begins. On power-up the
    // tile clock starts on the third cycle of UP_RESET.
    logic       clock_on;
    logic [7:0] clock_relay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clock_on <= 1'b0;
        end else begin
            clock_on <= (next_state == UP_RESET) || (next_state == UP_CLEAR) || (next_state == ON) ||
                        (next_state == DOWN_DRAIN);
        end
    end

    for (genvar t = 0; t < 8; t++) begin : clock_relay_copy
        logic held;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b0;
            end else begin
                held <= clock_on;
            end
        end

        assign clock_relay[t] = held;
    end

    for (genvar t = 0; t < 8; t++) begin : clock_enable_copy
        logic held;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held <= 1'b0;
            end else begin
                held <= clock_relay[t];
            end
        end

        assign tile_clk_en[t] = held;
    end

endmodule
