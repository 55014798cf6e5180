// Receive FEC adapter top: always-on logic and eight decode tiles
//
// Beats from the eight PHY modules are registered at the south edge, deinterleaved by wiring into sixteen
// codewords and decoded two per tile. Every tile output passes a clamp before the stream registers and the lane
// counters. The sequencer switches the tiles' VDD_FEC rail, and the CSRs are reached over AXI4-Lite on the
// related axi_clk.
module fec_top (
    input  logic          core_clk,
    input  logic          axi_clk,
    input  logic          core_rst_n,
    input  logic          axi_rst_n,
    input  logic [4095:0] phy_data,
    input  logic [7:0]    phy_valid,
    output logic [3711:0] rx_data,
    output logic [15:0]   rx_poison,
    output logic          rx_valid,
    input  logic          axi_awvalid,
    output logic          axi_awready,
    input  logic [11:0]   axi_awaddr,
    input  logic [2:0]    axi_awprot,
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    input  logic [11:0]   axi_araddr,
    input  logic [2:0]    axi_arprot,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,
    output logic          irq,
    output logic          pwr_fec_en,
    input  logic          pwr_fec_good,
    input  logic          scan_clk,
    input  logic          scan_mode,
    input  logic          scan_en,
    input  logic [26:0]   scan_in,
    output logic [26:0]   scan_out
);

    // The hardened tile is built with its default of two decode lanes, which answer three cycles after the
    // tile input register. The mismatch flag waits as long. A tile built with one lane needs 5 here.
    localparam int MISMATCH_DELAY = 4;

    logic          core_tree_clk;
    logic          axi_tree_clk;
    logic [7:0]    tile_clk;

    logic          core_sync_n;
    logic          core_reset_first;
    logic [2:0]    core_reset_n;
    logic          axi_reset_n;

    logic          seq_pwr_fec_en;
    logic [7:0]    clamp;
    logic          tile_rst_n;
    logic [7:0]    tile_clk_en;
    logic          accept;
    logic [2:0]    seq_state;
    logic          power_good;
    logic          pg_fault;
    logic          power_done;

    logic [4095:0] module_data;
    logic [7:0]    tile_in_valid;
    logic [4095:0] tile_in_data;
    logic          beat_mismatch;
    logic          beat_drop;
    logic          mismatch_delayed;

    logic [7:0]    tile_out_valid;
    logic [3711:0] tile_out_data;
    logic [15:0]   tile_out_poison;
    logic [15:0]   tile_out_fixed;
    logic [111:0]  tile_out_lane;
    logic [15:0]   tile_scan_out;

    logic [7:0]    clamped_valid;
    logic [3711:0] clamped_data;
    logic [15:0]   clamped_poison;
    logic [15:0]   clamped_fixed;
    logic [111:0]  clamped_lane;

    logic [2047:0] lane_counts;
    logic          request;
    logic          request_write;
    logic [11:2]   request_address;
    logic [31:0]   request_wdata;
    logic [3:0]    request_wstrb;
    logic          acknowledge;
    logic [31:0]   read_data;
    logic          fec_on;
    logic          counter_clear;
    logic          irq_pending;

    // Clock roots
    fec_clock_mux u_core_clk_mux (
        .clk_func    (core_clk),
        .clk_test    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (core_tree_clk)
    );

    fec_clock_mux u_axi_clk_mux (
        .clk_func    (axi_clk),
        .clk_test    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (axi_tree_clk)
    );

    // Reset synchronisers
    fec_sync u_core_rst_sync (
        .clk      (core_tree_clk),
        .async_in (core_rst_n),
        .sync_out (core_sync_n)
    );

    fec_sync u_axi_rst_sync (
        .clk      (axi_tree_clk),
        .async_in (axi_rst_n),
        .sync_out (axi_reset_n)
    );

    // The core logic takes its reset two cycles after the synchroniser. The AXI slave sees the synchroniser
    // output directly, so it stops accepting at least one axi_clk edge before any core register is reset.
    always_ff @(posedge core_tree_clk) begin
        core_reset_first <= core_sync_n;
    end

    // Core reset copies: 0 for the control units, 1 for the lane counters, 2 for the stream registers. No single
    // register then drives all of the 6,400 or so reset loads. Synthesis must be told to keep the identical copies.
    for (genvar u = 0; u < 3; u++) begin : reset_copy
        logic held;

        always_ff @(posedge core_tree_clk) begin
            held <= core_reset_first;
        end

        assign core_reset_n[u] = held;
    end

    // Power sequencer
    fec_power_seq u_seq (
        .clk          (core_tree_clk),
        .rst_n        (core_reset_n[0]),
        .fec_on       (fec_on),
        .pwr_fec_good (pwr_fec_good),
        .pwr_fec_en   (seq_pwr_fec_en),
        .clamp        (clamp),
        .tile_rst_n   (tile_rst_n),
        .tile_clk_en  (tile_clk_en),
        .accept       (accept),
        .state        (seq_state),
        .power_good   (power_good),
        .pg_fault     (pg_fault),
        .power_done   (power_done)
    );

    assign pwr_fec_en = seq_pwr_fec_en || scan_mode;

    // Tile clock gates
    fec_clock_gate u_tile_clk_gate0 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[0]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[0])
    );

    fec_clock_gate u_tile_clk_gate1 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[1]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[1])
    );

    fec_clock_gate u_tile_clk_gate2 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[2]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[2])
    );

    fec_clock_gate u_tile_clk_gate3 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[3]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[3])
    );

    fec_clock_gate u_tile_clk_gate4 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[4]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[4])
    );

    fec_clock_gate u_tile_clk_gate5 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[5]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[5])
    );

    fec_clock_gate u_tile_clk_gate6 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[6]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[6])
    );

    fec_clock_gate u_tile_clk_gate7 (
        .clk         (core_tree_clk),
        .enable      (tile_clk_en[7]),
        .test_enable (scan_mode),
        .gated_clk   (tile_clk[7])
    );

    // Beat input and deinterleave
    fec_beat_in #(
        .MISMATCH_DELAY (MISMATCH_DELAY)
    ) u_beat_in (
        .clk              (core_tree_clk),
        .rst_n            (core_reset_n[0]),
        .scan_mode        (scan_mode),
        .phy_data         (phy_data),
        .phy_valid        (phy_valid),
        .accept           (accept),
        .module_data      (module_data),
        .tile_valid       (tile_in_valid),
        .mismatch         (beat_mismatch),
        .drop             (beat_drop),
        .mismatch_delayed (mismatch_delayed)
    );

    fec_deinterleave u_deinterleave (
        .module_data (module_data),
        .tile_data   (tile_in_data)
    );

    // Decode tiles
    fec_tile u_tile0 (
        .clk        (tile_clk[0]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd0),
        .in_valid   (tile_in_valid[0]),
        .in_data    (tile_in_data[0 +: 512]),
        .out_valid  (tile_out_valid[0]),
        .out_data   (tile_out_data[0 +: 464]),
        .out_poison (tile_out_poison[0 +: 2]),
        .out_fixed  (tile_out_fixed[0 +: 2]),
        .out_lane   (tile_out_lane[0 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[0 +: 2]),
        .scan_out   (tile_scan_out[0 +: 2])
    );

    fec_tile u_tile1 (
        .clk        (tile_clk[1]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd1),
        .in_valid   (tile_in_valid[1]),
        .in_data    (tile_in_data[512 +: 512]),
        .out_valid  (tile_out_valid[1]),
        .out_data   (tile_out_data[464 +: 464]),
        .out_poison (tile_out_poison[2 +: 2]),
        .out_fixed  (tile_out_fixed[2 +: 2]),
        .out_lane   (tile_out_lane[14 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[2 +: 2]),
        .scan_out   (tile_scan_out[2 +: 2])
    );

    fec_tile u_tile2 (
        .clk        (tile_clk[2]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd2),
        .in_valid   (tile_in_valid[2]),
        .in_data    (tile_in_data[1024 +: 512]),
        .out_valid  (tile_out_valid[2]),
        .out_data   (tile_out_data[928 +: 464]),
        .out_poison (tile_out_poison[4 +: 2]),
        .out_fixed  (tile_out_fixed[4 +: 2]),
        .out_lane   (tile_out_lane[28 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[4 +: 2]),
        .scan_out   (tile_scan_out[4 +: 2])
    );

    fec_tile u_tile3 (
        .clk        (tile_clk[3]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd3),
        .in_valid   (tile_in_valid[3]),
        .in_data    (tile_in_data[1536 +: 512]),
        .out_valid  (tile_out_valid[3]),
        .out_data   (tile_out_data[1392 +: 464]),
        .out_poison (tile_out_poison[6 +: 2]),
        .out_fixed  (tile_out_fixed[6 +: 2]),
        .out_lane   (tile_out_lane[42 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[6 +: 2]),
        .scan_out   (tile_scan_out[6 +: 2])
    );

    fec_tile u_tile4 (
        .clk        (tile_clk[4]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd4),
        .in_valid   (tile_in_valid[4]),
        .in_data    (tile_in_data[2048 +: 512]),
        .out_valid  (tile_out_valid[4]),
        .out_data   (tile_out_data[1856 +: 464]),
        .out_poison (tile_out_poison[8 +: 2]),
        .out_fixed  (tile_out_fixed[8 +: 2]),
        .out_lane   (tile_out_lane[56 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[8 +: 2]),
        .scan_out   (tile_scan_out[8 +: 2])
    );

    fec_tile u_tile5 (
        .clk        (tile_clk[5]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd5),
        .in_valid   (tile_in_valid[5]),
        .in_data    (tile_in_data[2560 +: 512]),
        .out_valid  (tile_out_valid[5]),
        .out_data   (tile_out_data[2320 +: 464]),
        .out_poison (tile_out_poison[10 +: 2]),
        .out_fixed  (tile_out_fixed[10 +: 2]),
        .out_lane   (tile_out_lane[70 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[10 +: 2]),
        .scan_out   (tile_scan_out[10 +: 2])
    );

    fec_tile u_tile6 (
        .clk        (tile_clk[6]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd6),
        .in_valid   (tile_in_valid[6]),
        .in_data    (tile_in_data[3072 +: 512]),
        .out_valid  (tile_out_valid[6]),
        .out_data   (tile_out_data[2784 +: 464]),
        .out_poison (tile_out_poison[12 +: 2]),
        .out_fixed  (tile_out_fixed[12 +: 2]),
        .out_lane   (tile_out_lane[84 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[12 +: 2]),
        .scan_out   (tile_scan_out[12 +: 2])
    );

    fec_tile u_tile7 (
        .clk        (tile_clk[7]),
        .rst_n      (tile_rst_n),
        .tile_id    (3'd7),
        .in_valid   (tile_in_valid[7]),
        .in_data    (tile_in_data[3584 +: 512]),
        .out_valid  (tile_out_valid[7]),
        .out_data   (tile_out_data[3248 +: 464]),
        .out_poison (tile_out_poison[14 +: 2]),
        .out_fixed  (tile_out_fixed[14 +: 2]),
        .out_lane   (tile_out_lane[98 +: 14]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[14 +: 2]),
        .scan_out   (tile_scan_out[14 +: 2])
    );

    // Clamps
    fec_clamp_bank u_clamps (
        .clamp         (clamp),
        .scan_mode     (scan_mode),
        .tile_valid    (tile_out_valid),
        .tile_data     (tile_out_data),
        .tile_poison   (tile_out_poison),
        .tile_fixed    (tile_out_fixed),
        .tile_lane     (tile_out_lane),
        .tile_scan_out (tile_scan_out),
        .valid         (clamped_valid),
        .data          (clamped_data),
        .poison        (clamped_poison),
        .fixed         (clamped_fixed),
        .lane          (clamped_lane),
        .scan_out      (scan_out[15:0])
    );

    // Stream output
    fec_stream_out u_stream (
        .clk         (core_tree_clk),
        .rst_n       (core_reset_n[2]),
        .scan_mode   (scan_mode),
        .tile_valid  (clamped_valid),
        .tile_data   (clamped_data),
        .tile_poison (clamped_poison),
        .mismatch    (mismatch_delayed),
        .rx_valid    (rx_valid),
        .rx_data     (rx_data),
        .rx_poison   (rx_poison)
    );

    // Lane counters
    fec_lane_counters u_counters (
        .clk           (core_tree_clk),
        .rst_n         (core_reset_n[1]),
        .scan_mode     (scan_mode),
        .tile_valid    (clamped_valid),
        .tile_fixed    (clamped_fixed),
        .tile_lane     (clamped_lane),
        .mismatch      (mismatch_delayed),
        .counter_clear (counter_clear),
        .lane_counts   (lane_counts)
    );

    // CSRs
    fec_csr u_csr (
        .clk             (core_tree_clk),
        .rst_n           (core_reset_n[0]),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .seq_state       (seq_state),
        .power_good      (power_good),
        .pwr_fec_en      (seq_pwr_fec_en),
        .pg_fault        (pg_fault),
        .power_done      (power_done),
        .drop            (beat_drop),
        .mismatch        (beat_mismatch),
        .lane_counts     (lane_counts),
        .fec_on          (fec_on),
        .counter_clear   (counter_clear),
        .irq_pending     (irq_pending)
    );

    // AXI4-Lite slave
    fec_axi_slave u_axi (
        .clk             (axi_tree_clk),
        .rst_n           (axi_reset_n),
        .scan_mode       (scan_mode),
        .core_sync_n     (core_sync_n),
        .core_rst_n      (core_reset_n[0]),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .irq_pending     (irq_pending),
        .irq             (irq)
    );

    // Top chain outputs
    // The chain tails are tied low here and reconnected by the scan stitch script.
    fec_clamp u_scan_out_gate16 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[16])
    );

    fec_clamp u_scan_out_gate17 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[17])
    );

    fec_clamp u_scan_out_gate18 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[18])
    );

    fec_clamp u_scan_out_gate19 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[19])
    );

    fec_clamp u_scan_out_gate20 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[20])
    );

    fec_clamp u_scan_out_gate21 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[21])
    );

    fec_clamp u_scan_out_gate22 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[22])
    );

    fec_clamp u_scan_out_gate23 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[23])
    );

    fec_clamp u_scan_out_gate24 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[24])
    );

    fec_clamp u_scan_out_gate25 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[25])
    );

    fec_clamp u_scan_out_gate26 (
        .data_in  (1'b0),
        .pass     (scan_mode),
        .data_out (scan_out[26])
    );

endmodule
