`timescale 1ps/1ps

// Self-checking testbench of fec_top with its own reference model
module fec_top_tb;

  // Block figures
  localparam int MODULES = 8;
  localparam int CODEWORDS = 16;
  localparam int LANE_TOTAL = 128;
  localparam int STREAM_BITS = 3712;
  localparam int COUNT_MAX = 65535;
  localparam int LATENCY = 6;
  localparam int COUNT_DELAY = 7;

  // LANES = 2 takes a beat in every cycle
  localparam int BEAT_SPACING = 1;

  // Sequencer counts
  localparam int SETTLE = 4;
  localparam int DEBOUNCE = 16;
  localparam int TILE_RESET = 8;
  localparam int CLEAR = 8;
  localparam int DRAIN = 8;
  localparam int STOP = 2;

  // AXI and reset bounds, in axi_clk cycles or edges
  localparam int AXI_ACCEPT = 8;
  localparam int AXI_RESPONSE = 8;
  localparam int IRQ_DELAY = 2;
  localparam int RESET_ACCEPT = 4;
  localparam int RESET_RECOVER = 8;
  localparam int CORE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 4;

  // Scan capture
  localparam int SCAN_PERIOD_PS = 10000;
  localparam int CAPTURE_EDGES = 6;

  // Synchroniser depths, in core_clk edges from a pin sample to the edge that acts on it. Power-good
  // is used straight from its synchroniser. The core reset may be registered again behind its own, so
  // we accept any lag up to RESET_ACCEPT axi_clk cycles, after which the block counts as in reset at
  // its AXI port.
  localparam int SYNC_MIN = 2;
  localparam int SYNC_MAX = 3;
  localparam int CORE_RESET_LAG_MAX = 2 * RESET_ACCEPT;
  localparam int HISTORY = 16;

  // Sequencer state codes
  localparam int ST_OFF = 0;
  localparam int ST_UP_WAIT = 1;
  localparam int ST_UP_RESET = 2;
  localparam int ST_UP_CLEAR = 3;
  localparam int ST_ON = 4;
  localparam int ST_DOWN_DRAIN = 5;
  localparam int ST_DOWN_STOP = 6;
  localparam int ST_DOWN_WAIT = 7;

  // CSR map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LANE_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h0FEC_0001;

  // IRQ_STATUS bits of the beat causes
  localparam int IRQ_BEAT_DROPPED = 1;
  localparam int IRQ_VALID_MISMATCH = 2;

  // Traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_FRAMES = 2;
  localparam int TRAFFIC_RANDOM = 3;
  localparam int TRAFFIC_QUEUE = 4;

  // Design ports
  logic core_clk;
  logic axi_clk;
  logic scan_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [4095:0] phy_data;
  logic [7:0] phy_valid;
  logic [3711:0] rx_data;
  logic [15:0] rx_poison;
  logic rx_valid;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic pwr_fec_en;
  logic pwr_fec_good;
  logic scan_mode;
  logic scan_en;
  logic [26:0] scan_in;
  logic [26:0] scan_out;

  fec_top dut (.*);

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  int axi_offset_ps;
  longint cycle_limit;
  longint cycle;
  int error_count;
  int hypothesis_peak;
  bit run_finished;
  bit stream_unchecked;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1;
    $display("run %s: %0d cycles, at most %0d model hypotheses, synchroniser depths left %b (core_rst_n) %b (pwr_fec_good)",
             test_name, cycle, hypothesis_peak, hypotheses[0].core_depths, hypotheses[0].pg_depths);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Clocks

  function automatic longint edge_time(input longint index, input real fraction);
    return longint'((real'(index) + fraction) * period_ns * 1000.0);
  endfunction

  // The sample point sits a quarter period before each core_clk edge, after every
  // input has settled, so the model reads exactly what the next edge will take.
  task automatic run_clocks();
    for (longint index = 1; index <= cycle_limit; index++) begin
      #(edge_time(index, 0.0) - $time);
      core_clk = 1;
      cycle = index;
      #(axi_offset_ps);
      axi_clk = (index % 2 == 0);
      #(edge_time(index, 0.5) - $time);
      core_clk = 0;
      #(edge_time(index, 0.75) - $time);
      if (!run_finished) sample_point();
    end
    report("watchdog: the run did not finish within its cycle limit");
    finish_run();
  endtask

  // GF(2^8), the RS(32,29) code and the beat interleave. They live in a class so that each
  // helper is compiled once, rather than inlined and unrolled at every call.
  class Code;
    static logic [7:0] exp_table [0:511];
    static int log_table [0:255];
    static logic [7:0] check_solver [0:2][0:2];

    static function logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
      if (a == 0 || b == 0) return 8'h00;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function logic [7:0] alpha_power(input int exponent);
      return exp_table[exponent % 255];
    endfunction

    static function logic [7:0] inverse(input logic [7:0] a);
      return exp_table[(255 - log_table[a]) % 255];
    endfunction

    // Scalars carried across a rolled loop are avoided in class methods, because the lifetime
    // pass of the simulator release in use can drop their loop updates there.
    static function void build();
      logic [7:0] matrix [0:2][0:2];
      logic [7:0] scale [0:2];
      logic [7:0] factor [0:2][0:2];

      for (int i = 0; i < 255; i++) begin
        if (i == 0) exp_table[i] = 8'h01;
        else exp_table[i] = {exp_table[i-1][6:0], 1'b0} ^ (exp_table[i-1][7] ? 8'h1D : 8'h00);
        exp_table[i + 255] = exp_table[i];
        log_table[exp_table[i]] = i;
      end
      exp_table[510] = exp_table[0];
      exp_table[511] = exp_table[1];
      log_table[0] = 0;

      // Invert the check-symbol part of the parity matrix. Its leading minors are non-zero, so
      // Gauss-Jordan needs no pivoting.
      for (int j = 0; j < 3; j++) begin
        for (int p = 0; p < 3; p++) begin
          matrix[j][p] = alpha_power(j * p);
          check_solver[j][p] = (j == p) ? 8'h01 : 8'h00;
        end
      end
      for (int column = 0; column < 3; column++) begin
        scale[column] = inverse(matrix[column][column]);
        for (int p = 0; p < 3; p++) begin
          matrix[column][p] = multiply(matrix[column][p], scale[column]);
          check_solver[column][p] = multiply(check_solver[column][p], scale[column]);
        end
        for (int row = 0; row < 3; row++) begin
          factor[column][row] = matrix[row][column];
          if (row != column) begin
            for (int p = 0; p < 3; p++) begin
              matrix[row][p] = matrix[row][p] ^ multiply(factor[column][row], matrix[column][p]);
              check_solver[row][p] = check_solver[row][p] ^ multiply(factor[column][row], check_solver[column][p]);
            end
          end
        end
      end
    endfunction

    static function logic [255:0] encode(input logic [231:0] data);
      logic [255:0] word;
      logic [7:0] partial [0:2];
      logic [7:0] check [0:2];
      word = {data, 24'h000000};
      for (int j = 0; j < 3; j++) begin
        partial[j] = 8'h00;
        for (int p = 3; p < 32; p++) partial[j] = partial[j] ^ multiply(word[8*p +: 8], alpha_power(j * p));
      end
      for (int p = 0; p < 3; p++) begin
        check[p] = 8'h00;
        for (int j = 0; j < 3; j++) check[p] = check[p] ^ multiply(check_solver[p][j], partial[j]);
        word[8*p +: 8] = check[p];
      end
      return word;
    endfunction

    static function logic [23:0] syndromes_of(input logic [255:0] word);
      logic [23:0] syndromes;
      syndromes = 24'h0;
      for (int p = 0; p < 32; p++) begin
        syndromes[7:0] = syndromes[7:0] ^ word[8*p +: 8];
        syndromes[15:8] = syndromes[15:8] ^ multiply(word[8*p +: 8], alpha_power(p));
        syndromes[23:16] = syndromes[23:16] ^ multiply(word[8*p +: 8], alpha_power(2 * p));
      end
      return syndromes;
    endfunction

    static function void decode(input logic [255:0] word, output logic [231:0] data, output bit poison,
                                output bit fixed, output int position);
      logic [23:0] syndromes;
      logic [31:0] match;
      syndromes = syndromes_of(word);
      match = 32'h0;
      for (int i = 0; i < 32; i++) begin
        match[i] = (syndromes[15:8] == multiply(syndromes[7:0], alpha_power(i))) &&
                   (syndromes[23:16] == multiply(syndromes[15:8], alpha_power(i)));
      end
      data = word[255:24];
      poison = 0;
      fixed = 0;
      position = -1;
      if (syndromes != 24'h0) begin
        if ($countones(match) == 1) begin
          fixed = 1;
          position = $clog2(match);
          if (position >= 3) data[8*(position-3) +: 8] = data[8*(position-3) +: 8] ^ syndromes[7:0];
        end else begin
          poison = 1;
        end
      end
    endfunction

    static function int symbol_bit(input int codeword, input int position);
      int module_index = position / 4;
      int byte_index = position % 4;
      int lane = (codeword + 4 * byte_index) % 16;
      return 512 * module_index + 32 * lane + 8 * byte_index;
    endfunction

    static function int lane_number(input int codeword, input int position);
      return 16 * (position / 4) + (codeword + 4 * (position % 4)) % 16;
    endfunction

    static function logic [255:0] codeword_of(input logic [4095:0] beat, input int codeword);
      logic [255:0] word;
      for (int p = 0; p < 32; p++) word[8*p +: 8] = beat[symbol_bit(codeword, p) +: 8];
      return word;
    endfunction

    static function logic [4095:0] place(input logic [4095:0] beat, input int codeword, input logic [255:0] word);
      for (int p = 0; p < 32; p++) beat[symbol_bit(codeword, p) +: 8] = word[8*p +: 8];
      return beat;
    endfunction

    static function logic [231:0] random_data();
      logic [255:0] bits;
      for (int i = 0; i < 8; i++) bits[32*i +: 32] = $urandom;
      return bits[231:0];
    endfunction

    static function logic [4095:0] random_bits();
      logic [4095:0] bits;
      for (int i = 0; i < 128; i++) bits[32*i +: 32] = $urandom;
      return bits;
    endfunction

    static function logic [255:0] add_errors(input logic [255:0] word, input int count);
      logic [31:0] used;
      int position;
      used = 32'h0;
      for (int e = 0; e < count; e++) begin
        do position = $urandom_range(31, 0); while (used[position]);
        used[position] = 1'b1;
        word[8*position +: 8] = word[8*position +: 8] ^ 8'($urandom_range(255, 1));
      end
      return word;
    endfunction

    static function int error_mix();
      int pick = $urandom_range(99, 0);
      if (pick < 35) return 0;
      if (pick < 75) return 1;
      if (pick < 90) return 2;
      return 3;
    endfunction

    // Random payload with errors per codeword, or every error on lanes 0 to 3 of one module
    static function logic [4095:0] make_beat(input int errors, input int focus);
      logic [4095:0] beat;
      logic [255:0] word;
      int position;
      beat = '0;
      for (int c = 0; c < 16; c++) begin
        word = encode(random_data());
        if (focus >= 0) begin
          position = 4 * focus + (4 - c / 4) % 4;
          word[8*position +: 8] = word[8*position +: 8] ^ 8'($urandom_range(255, 1));
        end else begin
          word = add_errors(word, (errors < 0) ? error_mix() : errors);
        end
        beat = place(beat, c, word);
      end
      return beat;
    endfunction

    static function logic [7:0] disagreeing_valid();
      logic [7:0] bits;
      do bits = 8'($urandom); while (bits == 8'h00 || bits == 8'hFF);
      return bits;
    endfunction
  endclass

  // Decoded beats, shared by every hypothesis and indexed by the cycle they were presented in
  localparam int TABLE_SIZE = 64;

  class Beats;
    static logic [3711:0] data [TABLE_SIZE];
    static logic [15:0] poison [TABLE_SIZE];
    static logic [15:0] fixed [TABLE_SIZE];
    static logic [6:0] lane [TABLE_SIZE][16];
    static bit mismatch [TABLE_SIZE];
    static logic [4095:0] received [TABLE_SIZE];

    static function void record(input logic [4095:0] beat, input bit beat_mismatch, input longint beat_cycle);
      int slot = int'(beat_cycle % TABLE_SIZE);
      logic [231:0] word_data;
      bit word_poison;
      bit word_fixed;
      int position;
      for (int c = 0; c < 16; c++) begin
        Code::decode(Code::codeword_of(beat, c), word_data, word_poison, word_fixed, position);
        data[slot][232*c +: 232] = word_data;
        poison[slot][c] = word_poison;
        fixed[slot][c] = word_fixed;
        lane[slot][c] = word_fixed ? 7'(Code::lane_number(c, position)) : 7'd0;
      end
      mismatch[slot] = beat_mismatch;
      received[slot] = beat;
    endfunction
  endclass

  // One reading of the block, a complete cycle model that fixes each choice the specification
  // leaves open (the cycle in which a write is performed, and the synchroniser depths, kept as the
  // set of depths that agree so far). Where the specification gives only a bound, a value is kept
  // as a range from low to high. Drop and mismatch counts and causes land by COUNT_DELAY or earlier,
  // and the sequencer's causes on its own edge or the next.
  class Hypothesis;
    logic [CORE_RESET_LAG_MAX:1] core_depths;
    logic [CORE_RESET_LAG_MAX:1] pg_depths;

    int state;
    int count;
    bit fault_pulse;
    bit done_pulse;

    bit fec_on;
    logic [3:0] status_low;
    logic [3:0] status_high;
    logic [3:0] irq_enable;
    int drop_low;
    int drop_high;
    int mismatch_low;
    int mismatch_high;
    int lane_low [LANE_TOTAL];
    int lane_high [LANE_TOTAL];
    int drop_kept;
    int mismatch_kept;
    int lane_kept [LANE_TOTAL];

    bit tile_in_valid;
    longint edge1_beat;
    logic [6:0] drop_line;
    logic [6:0] mismatch_line;
    logic [6:0] drop_flag_line;
    logic [6:0] mismatch_flag_line;
    bit stage_valid [2:5];
    longint stage_beat [2:5];
    bit hits_valid;
    longint hits_beat;

    bit rx_valid;
    logic [3711:0] rx_data;
    logic [15:0] rx_poison;
    longint rx_beat;

    bit write_pending;
    bit write_performed;

    logic [15:0] irq_can_low;
    logic [15:0] irq_can_high;
    bit irq_allow_low;
    bit irq_allow_high;
    logic [31:0] read_low [$];
    logic [31:0] read_high [$];
    logic [31:0] read_free [$];

    // Sequencer outputs by state
    static function bit powered(input int code);
      return !(code == ST_OFF || code == ST_DOWN_WAIT);
    endfunction

    static function bit clamped(input int code);
      return !(code == ST_ON || code == ST_DOWN_DRAIN);
    endfunction

    static function bit tile_clock_on(input int code);
      return code == ST_UP_RESET || code == ST_UP_CLEAR || code == ST_ON || code == ST_DOWN_DRAIN ||
             code == ST_DOWN_STOP;
    endfunction

    static function bit tile_released(input int code);
      return code == ST_UP_CLEAR || code == ST_ON || code == ST_DOWN_DRAIN;
    endfunction

    static function int saturate(input int value);
      return (value > COUNT_MAX) ? COUNT_MAX : value;
    endfunction

    function void start(input logic [CORE_RESET_LAG_MAX:1] core_set, input logic [CORE_RESET_LAG_MAX:1] pg_set);
      core_depths = core_set;
      pg_depths = pg_set;
      state = ST_DOWN_WAIT;
      count = 0;
      fault_pulse = 0;
      done_pulse = 0;
      fec_on = 0;
      status_low = 4'h0;
      status_high = 4'h0;
      irq_enable = 4'h0;
      drop_low = 0;
      drop_high = 0;
      mismatch_low = 0;
      mismatch_high = 0;
      for (int n = 0; n < LANE_TOTAL; n++) begin
        lane_low[n] = 0;
        lane_high[n] = 0;
        lane_kept[n] = 0;
      end
      drop_kept = 0;
      mismatch_kept = 0;
      tile_in_valid = 0;
      edge1_beat = 0;
      drop_line = 7'h0;
      mismatch_line = 7'h0;
      drop_flag_line = 7'h0;
      mismatch_flag_line = 7'h0;
      for (int s = 2; s <= 5; s++) begin
        stage_valid[s] = 0;
        stage_beat[s] = 0;
      end
      hits_valid = 0;
      hits_beat = 0;
      rx_valid = 0;
      rx_data = '0;
      rx_poison = '0;
      rx_beat = 0;
      write_pending = 0;
      write_performed = 0;
      irq_can_low = 16'hFFFF;
      irq_can_high = 16'h0;
      irq_allow_low = 1;
      irq_allow_high = 0;
    endfunction

    function Hypothesis copy();
      Hypothesis other = new;
      other.core_depths = core_depths;
      other.pg_depths = pg_depths;
      other.state = state;
      other.count = count;
      other.fault_pulse = fault_pulse;
      other.done_pulse = done_pulse;
      other.fec_on = fec_on;
      other.status_low = status_low;
      other.status_high = status_high;
      other.irq_enable = irq_enable;
      other.drop_low = drop_low;
      other.drop_high = drop_high;
      other.mismatch_low = mismatch_low;
      other.mismatch_high = mismatch_high;
      other.lane_low = lane_low;
      other.lane_high = lane_high;
      other.drop_kept = drop_kept;
      other.mismatch_kept = mismatch_kept;
      other.lane_kept = lane_kept;
      other.tile_in_valid = tile_in_valid;
      other.edge1_beat = edge1_beat;
      other.drop_line = drop_line;
      other.mismatch_line = mismatch_line;
      other.drop_flag_line = drop_flag_line;
      other.mismatch_flag_line = mismatch_flag_line;
      other.stage_valid = stage_valid;
      other.stage_beat = stage_beat;
      other.hits_valid = hits_valid;
      other.hits_beat = hits_beat;
      other.rx_valid = rx_valid;
      other.rx_data = rx_data;
      other.rx_poison = rx_poison;
      other.rx_beat = rx_beat;
      other.write_pending = write_pending;
      other.write_performed = write_performed;
      other.irq_can_low = irq_can_low;
      other.irq_can_high = irq_can_high;
      other.irq_allow_low = irq_allow_low;
      other.irq_allow_high = irq_allow_high;
      other.read_low = read_low;
      other.read_high = read_high;
      other.read_free = read_free;
      return other;
    endfunction

    // Everything but counts, interrupt history and read windows, which merge
    function bit same_as(Hypothesis other);
      if (state != other.state || count != other.count) return 0;
      if (fault_pulse != other.fault_pulse || done_pulse != other.done_pulse) return 0;
      if (fec_on != other.fec_on || irq_enable != other.irq_enable) return 0;
      if (status_low != other.status_low || status_high != other.status_high) return 0;
      if (tile_in_valid != other.tile_in_valid || (tile_in_valid && edge1_beat != other.edge1_beat)) return 0;
      if (drop_line != other.drop_line || mismatch_line != other.mismatch_line) return 0;
      if (drop_flag_line != other.drop_flag_line || mismatch_flag_line != other.mismatch_flag_line) return 0;
      for (int s = 2; s <= 5; s++) begin
        if (stage_valid[s] != other.stage_valid[s]) return 0;
        if (stage_valid[s] && stage_beat[s] != other.stage_beat[s]) return 0;
      end
      if (hits_valid != other.hits_valid || (hits_valid && hits_beat != other.hits_beat)) return 0;
      if (rx_valid != other.rx_valid || rx_poison != other.rx_poison || rx_data != other.rx_data) return 0;
      if (write_pending != other.write_pending || write_performed != other.write_performed) return 0;
      return 1;
    endfunction

    function void absorb(Hypothesis other);
      core_depths = core_depths | other.core_depths;
      pg_depths = pg_depths | other.pg_depths;
      if (other.drop_low < drop_low) drop_low = other.drop_low;
      if (other.drop_high > drop_high) drop_high = other.drop_high;
      if (other.mismatch_low < mismatch_low) mismatch_low = other.mismatch_low;
      if (other.mismatch_high > mismatch_high) mismatch_high = other.mismatch_high;
      if (other.drop_kept > drop_kept) drop_kept = other.drop_kept;
      if (other.mismatch_kept > mismatch_kept) mismatch_kept = other.mismatch_kept;
      for (int n = 0; n < LANE_TOTAL; n++) begin
        if (other.lane_low[n] < lane_low[n]) lane_low[n] = other.lane_low[n];
        if (other.lane_high[n] > lane_high[n]) lane_high[n] = other.lane_high[n];
        if (other.lane_kept[n] > lane_kept[n]) lane_kept[n] = other.lane_kept[n];
      end
      irq_can_low = irq_can_low | other.irq_can_low;
      irq_can_high = irq_can_high | other.irq_can_high;
      irq_allow_low = irq_allow_low | other.irq_allow_low;
      irq_allow_high = irq_allow_high | other.irq_allow_high;
      foreach (other.read_low[i]) begin
        read_low.push_back(other.read_low[i]);
        read_high.push_back(other.read_high[i]);
        read_free.push_back(other.read_free[i]);
      end
    endfunction

    // A clear that may not have been performed after all: the counts may also have kept counting
    function void clear_maybe_lost();
      if (drop_kept > drop_high) drop_high = drop_kept;
      if (mismatch_kept > mismatch_high) mismatch_high = mismatch_kept;
      for (int n = 0; n < LANE_TOTAL; n++) if (lane_kept[n] > lane_high[n]) lane_high[n] = lane_kept[n];
    endfunction

    // A register read: the value lies in low..high once the free bits are masked off
    function void read(input logic [11:0] address, input logic [HISTORY-1:0] pg_history, output logic [31:0] low,
                       output logic [31:0] high, output logic [31:0] free);
      logic [11:0] word_address = address & 12'hFFC;
      bit good_high = 0;
      bit good_low = 0;
      for (int d = 1; d <= CORE_RESET_LAG_MAX; d++) begin
        if (pg_depths[d] && pg_history[d-1]) good_high = 1;
        if (pg_depths[d] && !pg_history[d-1]) good_low = 1;
      end
      low = 32'h0;
      free = 32'h0;
      if (word_address == ADDR_ID) begin
        low = ID_VALUE;
      end else if (word_address == ADDR_CTRL) begin
        low = {31'h0, fec_on};
      end else if (word_address == ADDR_STATUS) begin
        low = {25'h0, powered(state), good_high && !good_low, state == ST_ON, 4'(state)};
        free = {26'h0, good_high && good_low, 5'h0};
      end else if (word_address == ADDR_IRQ_STATUS) begin
        low = {28'h0, status_low};
        free = {28'h0, status_high & ~status_low};
      end else if (word_address == ADDR_IRQ_ENABLE) begin
        low = {28'h0, irq_enable};
      end else if (word_address == ADDR_DROP_COUNT) begin
        low = drop_low;
        high = drop_high;
        return;
      end else if (word_address == ADDR_MISMATCH_COUNT) begin
        low = mismatch_low;
        high = mismatch_high;
        return;
      end else if (word_address >= ADDR_LANE_COUNT && word_address < ADDR_LANE_COUNT + 4 * LANE_TOTAL) begin
        low = lane_low[(word_address - ADDR_LANE_COUNT) >> 2];
        high = lane_high[(word_address - ADDR_LANE_COUNT) >> 2];
        return;
      end
      high = low;
    endfunction

    // One core edge, from the pins as they stand just before it
    // clear_phase is 1 on the first edge on which an open counter_clear may act and 2 on the later
    // edges of its window. Counts on the way meanwhile may fall on either side of it.
    function void step(input longint beat_cycle, input logic [7:0] valid, input bit in_reset,
                       input bit power_good, input bit perform, input logic [11:0] write_address,
                       input logic [31:0] write_data, input logic [3:0] write_strobe, input int clear_phase);
      bit any_valid = |valid;
      bit all_valid = &valid;
      bit accept_seen = (state == ST_ON);
      bit clamp_seen = clamped(state);
      bit clock_seen = tile_clock_on(state);
      bit run_seen = tile_released(state);
      bit fec_on_seen = fec_on;
      bit stage5_valid = stage_valid[5];
      longint stage5_beat = stage_beat[5];
      bit new_drop = any_valid && !accept_seen;
      bit new_mismatch = any_valid && !all_valid;
      bit ctrl_write = 0;
      bit ctrl_value = 0;
      logic [3:0] status_clear = 4'h0;
      logic [3:0] set_low;
      logic [3:0] set_high;
      logic [3:0] pending;
      bit enable_write = 0;
      logic [3:0] enable_value = 4'h0;
      int next_state;
      int next_count;
      bit fault = 0;
      bit done;
      int slot;
      int hit_lane;

      // write performed on this edge
      if (perform && write_strobe[0]) begin
        case (write_address & 12'hFFC)
          ADDR_CTRL: begin
            ctrl_write = 1;
            ctrl_value = write_data[0];
          end
          ADDR_IRQ_STATUS: status_clear = write_data[3:0];
          ADDR_IRQ_ENABLE: begin
            enable_write = 1;
            enable_value = write_data[3:0];
          end
          default: ;
        endcase
      end

      // tile pipeline, edges 2 to 5, on the gated tile clock
      if (clock_seen) begin
        if (!run_seen) begin
          for (int s = 2; s <= 5; s++) stage_valid[s] = 0;
        end else begin
          for (int s = 5; s > 2; s--) begin
            stage_valid[s] = stage_valid[s-1];
            stage_beat[s] = stage_beat[s-1];
          end
          stage_valid[2] = tile_in_valid;
          stage_beat[2] = edge1_beat;
        end
      end

      if (in_reset) begin
        state = ST_DOWN_WAIT;
        count = 0;
        fault_pulse = 0;
        done_pulse = 0;
        fec_on = 0;
        status_low = 4'h0;
        status_high = 4'h0;
        irq_enable = 4'h0;
        drop_low = 0;
        drop_high = 0;
        mismatch_low = 0;
        mismatch_high = 0;
        for (int n = 0; n < LANE_TOTAL; n++) begin
          lane_low[n] = 0;
          lane_high[n] = 0;
          lane_kept[n] = 0;
        end
        drop_kept = 0;
        mismatch_kept = 0;
        tile_in_valid = 0;
        drop_line = 7'h0;
        mismatch_line = 7'h0;
        drop_flag_line = 7'h0;
        mismatch_flag_line = 7'h0;
        hits_valid = 0;
        rx_valid = 0;
        rx_data = '0;
        rx_poison = '0;
        return;
      end

      // lane counters, stage B then stage A, where a clear wins over a sum landing with it
      if (clear_phase == 1) begin
        for (int n = 0; n < LANE_TOTAL; n++) begin
          lane_kept[n] = lane_high[n];
          lane_low[n] = 0;
          lane_high[n] = 0;
        end
      end
      if (hits_valid) begin
        slot = int'(hits_beat % TABLE_SIZE);
        for (int c = 0; c < 16; c++) begin
          if (Beats::fixed[slot][c]) begin
            hit_lane = Beats::lane[slot][c];
            if (clear_phase == 0) lane_low[hit_lane] = saturate(lane_low[hit_lane] + 1);
            if (clear_phase != 1) lane_high[hit_lane] = saturate(lane_high[hit_lane] + 1);
            lane_kept[hit_lane] = saturate(lane_kept[hit_lane] + 1);
          end
        end
      end

      // stream registers and stage A see the stage-5 outputs through the clamps
      slot = int'(stage5_beat % TABLE_SIZE);
      hits_valid = stage5_valid && !clamp_seen && !Beats::mismatch[slot];
      hits_beat = stage5_beat;
      rx_valid = stage5_valid && !clamp_seen;
      if (rx_valid) begin
        rx_data = Beats::data[slot];
        rx_poison = Beats::poison[slot] | {16{Beats::mismatch[slot]}};
        rx_beat = stage5_beat;
      end

      // beat input, edge 1
      tile_in_valid = any_valid && accept_seen;
      edge1_beat = beat_cycle;

      // Drop and mismatch counts. Each beat is counted on some edge from n+1 to n+7, and only beats
      // that are certain to count after a clear enter the low bound.
      drop_kept = saturate(drop_kept + new_drop);
      mismatch_kept = saturate(mismatch_kept + new_mismatch);
      if (clear_phase == 1) begin
        drop_kept = saturate(drop_high + new_drop);
        mismatch_kept = saturate(mismatch_high + new_mismatch);
        drop_low = 0;
        drop_high = $countones(drop_line[4:0]) + new_drop;
        mismatch_low = 0;
        mismatch_high = $countones(mismatch_line[4:0]) + new_mismatch;
        drop_line = 7'h0;
        mismatch_line = 7'h0;
      end else begin
        drop_low = saturate(drop_low + drop_line[5]);
        drop_high = saturate(drop_high + new_drop);
        mismatch_low = saturate(mismatch_low + mismatch_line[5]);
        mismatch_high = saturate(mismatch_high + new_mismatch);
        drop_line = {drop_line[5:0], new_drop && clear_phase == 0};
        mismatch_line = {mismatch_line[5:0], new_mismatch && clear_phase == 0};
      end

      // CTRL, where a fault beats a write
      if (ctrl_write) fec_on = ctrl_value;
      if (fault_pulse) fec_on = 0;

      // sequencer
      next_state = state;
      next_count = count;
      case (state)
        ST_OFF: begin
          if (fec_on_seen) begin
            next_state = ST_UP_WAIT;
            next_count = 0;
          end
        end
        ST_UP_WAIT: begin
          if (!fec_on_seen) begin
            next_state = ST_DOWN_WAIT;
            next_count = 0;
          end else if (!power_good) begin
            next_count = 0;
          end else if (count == DEBOUNCE - 1) begin
            next_state = ST_UP_RESET;
            next_count = 0;
          end else begin
            next_count = count + 1;
          end
        end
        ST_UP_RESET: begin
          if (!power_good) begin
            fault = 1;
          end else if (!fec_on_seen) begin
            next_state = ST_DOWN_STOP;
            next_count = 0;
          end else if (count == TILE_RESET - 1) begin
            next_state = ST_UP_CLEAR;
            next_count = 0;
          end else begin
            next_count = count + 1;
          end
        end
        ST_UP_CLEAR: begin
          if (!power_good) begin
            fault = 1;
          end else if (!fec_on_seen) begin
            next_state = ST_DOWN_STOP;
            next_count = 0;
          end else if (count == CLEAR - 1) begin
            next_state = ST_ON;
            next_count = 0;
          end else begin
            next_count = count + 1;
          end
        end
        ST_ON: begin
          if (!power_good) begin
            fault = 1;
          end else if (!fec_on_seen) begin
            next_state = ST_DOWN_DRAIN;
            next_count = 0;
          end
        end
        ST_DOWN_DRAIN: begin
          if (!power_good) begin
            fault = 1;
          end else if (count == DRAIN - 1) begin
            next_state = ST_DOWN_STOP;
            next_count = 0;
          end else begin
            next_count = count + 1;
          end
        end
        ST_DOWN_STOP: begin
          if (count == STOP - 1) begin
            next_state = ST_DOWN_WAIT;
            next_count = 0;
          end else begin
            next_count = count + 1;
          end
        end
        default: begin
          if (count >= SETTLE - 1 && !power_good) begin
            next_state = ST_OFF;
            next_count = 0;
          end else if (count < SETTLE - 1) begin
            next_count = count + 1;
          end
        end
      endcase
      if (fault) begin
        next_state = ST_DOWN_STOP;
        next_count = 0;
      end
      done = (next_state != state) && (next_state == ST_ON || next_state == ST_OFF);

      // Interrupt causes are certain from the latest edge a cause may land on and possible from the
      // earliest. A set beats a clear, so a cause still on its way survives a clear as possible.
      set_low = {done_pulse, mismatch_flag_line[5], drop_flag_line[5], fault_pulse};
      set_high = {done, new_mismatch, new_drop, fault};
      pending = {done_pulse, |mismatch_flag_line[5:0], |drop_flag_line[5:0], fault_pulse} | set_high;
      status_low = (status_low & ~status_clear) | (set_low & ~status_clear);
      status_high = (status_high & ~status_clear) | set_high | (pending & status_clear);
      drop_flag_line = status_clear[IRQ_BEAT_DROPPED] ? 7'h0 : {drop_flag_line[5:0], new_drop};
      mismatch_flag_line = status_clear[IRQ_VALID_MISMATCH] ? 7'h0 : {mismatch_flag_line[5:0], new_mismatch};
      if (enable_write) irq_enable = enable_value;

      fault_pulse = fault;
      done_pulse = done;
      state = next_state;
      count = next_count;
    endfunction
  endclass

  Hypothesis hypotheses [$];

  // Pin samples taken by the model at each core edge, bit 0 the latest
  logic [HISTORY-1:0] core_pin_history;
  logic [HISTORY-1:0] pg_pin_history;
  bit core_known;

  // Transfer held by the slave, as seen on the pins
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint accept_edge;
    longint accept_axi;
    longint perform_until;
    bit response_seen;
    bit reset_hit;
  } access_t;

  bit access_open;
  access_t access;
  bit write_window;
  bit clear_window;
  bit clear_lost;

  // Monitor state
  longint axi_edge_index;
  bit axi_known;
  bit core_pin_seen;
  bit axi_pin_seen;
  longint core_fall_axi;
  longint core_rise_axi;
  longint axi_fall_axi;
  longint axi_rise_axi;
  bit held_bvalid;
  bit held_rvalid;
  logic [31:0] held_rdata;
  int write_wait;
  int write_wait_limit;
  int read_wait;
  int read_wait_limit;
  longint core_known_cycles;
  bit irq_reset_episode;
  bit irq_seen_low;
  bit irq_model_high;

  // Published to the AXI master after each AXI edge
  int write_accepts;
  int read_accepts;
  int write_responses;
  int read_responses;
  int dropped_responses;
  logic [31:0] last_read_data;

  // Sustained-run measurement
  bit measuring;
  longint first_output_cycle;
  longint last_output_cycle;
  longint first_taken_cycle;
  int matched_beats;
  longint last_beat_cycle;

  function automatic bit axi_reset_near();
    return !axi_rst_n || !axi_pin_seen || (axi_edge_index <= axi_rise_axi + RESET_RECOVER);
  endfunction

  function automatic string stream_problem(Hypothesis h);
    if (pwr_fec_en !== (Hypothesis::powered(h.state) | scan_mode))
      return $sformatf("pwr_fec_en %b, model %b (state %0d)", pwr_fec_en, Hypothesis::powered(h.state) | scan_mode,
                       h.state);
    if (rx_valid !== h.rx_valid)
      return $sformatf("rx_valid %b, model %b (state %0d)", rx_valid, h.rx_valid, h.state);
    if (rx_poison !== h.rx_poison) begin
      for (int c = 0; c < CODEWORDS; c++) begin
        if (rx_poison[c] !== h.rx_poison[c])
          return $sformatf("rx_poison %h, model %h (codeword %0d received as %h)", rx_poison, h.rx_poison, c,
                           Code::codeword_of(Beats::received[int'(h.rx_beat % TABLE_SIZE)], c));
      end
    end
    if (rx_data !== h.rx_data) begin
      for (int c = 0; c < CODEWORDS; c++) begin
        if (rx_data[232*c +: 232] !== h.rx_data[232*c +: 232])
          return $sformatf("rx_data codeword %0d is %h, model %h", c, rx_data[232*c +: 232], h.rx_data[232*c +: 232]);
      end
    end
    return "";
  endfunction

  // Keep the readings that agree with the design. When none does, all are kept and 0 is returned.
  function automatic bit prune(input bit keep [$]);
    Hypothesis kept [$];
    foreach (hypotheses[i]) if (keep[i]) kept.push_back(hypotheses[i]);
    if (kept.size() == 0) return 0;
    if (kept.size() != hypotheses.size()) hypotheses = kept;
    return 1;
  endfunction

  task automatic check_core_outputs();
    bit keep [$];
    string problem;
    string first_problem;
    bit matched;

    if (!scan_mode && scan_out !== 27'h0) report($sformatf("scan_out %h while scan_mode is 0", scan_out));
    if (!core_known || stream_unchecked) return;

    first_problem = "";
    foreach (hypotheses[i]) begin
      problem = stream_problem(hypotheses[i]);
      keep.push_back(problem == "");
      if (problem != "" && first_problem == "") first_problem = problem;
    end
    if (!prune(keep)) report(first_problem);

    if (measuring && rx_valid === 1'b1) begin
      matched = (stream_problem(hypotheses[0]) == "");
      if (first_output_cycle < 0) first_output_cycle = cycle;
      last_output_cycle = cycle;
      if (matched) matched_beats++;
    end
  endtask

  task automatic read_response_seen();
    bit keep [$];
    bit found;
    string expected;
    access.response_seen = 1;
    foreach (hypotheses[i]) begin
      found = 0;
      foreach (hypotheses[i].read_low[k]) begin
        if ((axi_rdata & ~hypotheses[i].read_free[k]) >= hypotheses[i].read_low[k] &&
            (axi_rdata & ~hypotheses[i].read_free[k]) <= hypotheses[i].read_high[k]) found = 1;
      end
      keep.push_back(found);
    end
    expected = "none";
    if (hypotheses[0].read_low.size() > 0) begin
      expected = $sformatf("%h..%h", hypotheses[0].read_low[0], hypotheses[0].read_high[0]);
      if (hypotheses[0].read_low.size() > 1)
        expected = {expected, $sformatf(" to %h..%h", hypotheses[0].read_low[$], hypotheses[0].read_high[$])};
    end
    if (!prune(keep)) report($sformatf("read of %h returned %h, model %s", access.address, axi_rdata, expected));
    foreach (hypotheses[i]) begin
      hypotheses[i].read_low.delete();
      hypotheses[i].read_high.delete();
      hypotheses[i].read_free.delete();
    end
  endtask

  task automatic write_response_seen();
    bit keep [$];
    access.response_seen = 1;
    foreach (hypotheses[i]) keep.push_back(hypotheses[i].write_performed);
    if (!prune(keep)) report($sformatf("write response for %h before the write could have been performed", access.address));
    foreach (hypotheses[i]) hypotheses[i].write_pending = 0;
    write_window = 0;
  endtask

  task automatic check_axi_outputs();
    bit keep [$];
    bit near;
    if (!axi_known) return;
    near = axi_reset_near();

    if (axi_bresp !== 2'b00) report($sformatf("bresp %b", axi_bresp));
    if (axi_rresp !== 2'b00) report($sformatf("rresp %b", axi_rresp));
    if (axi_awready !== axi_wready) report("awready and wready differ");

    if (!near) begin
      if (held_bvalid && axi_bvalid !== 1'b1) report("bvalid fell before the response was taken");
      if (held_rvalid && axi_rvalid !== 1'b1) report("rvalid fell before the response was taken");
      if (held_rvalid && axi_rvalid === 1'b1 && axi_rdata !== held_rdata) report("rdata changed while rvalid was high");
    end

    if (axi_bvalid === 1'b1) begin
      if (!access_open || !access.write) begin
        if (!near) report("bvalid with no write open");
      end else if (!access.response_seen) begin
        write_response_seen();
      end
    end
    if (axi_rvalid === 1'b1) begin
      if (!access_open || access.write) begin
        if (!near) report("rvalid with no read open");
      end else if (!access.response_seen) begin
        read_response_seen();
      end
    end
    held_bvalid = (axi_bvalid === 1'b1) && access_open;
    held_rvalid = (axi_rvalid === 1'b1) && access_open;
    held_rdata = axi_rdata;

    if (irq_reset_episode && irq === 1'b0) irq_seen_low = 1;

    // irq against the window of each reading
    if (core_known_cycles > 16) begin
      foreach (hypotheses[i]) keep.push_back(irq ? hypotheses[i].irq_allow_high : hypotheses[i].irq_allow_low);
      if (!prune(keep))
        report($sformatf("irq %b outside its window (IRQ_STATUS %h..%h, IRQ_ENABLE %h)", irq,
                         hypotheses[0].status_low, hypotheses[0].status_high, hypotheses[0].irq_enable));
    end
  endtask

  // AXI edge, first half: handshakes seen on the pins just before the edge
  task automatic monitor_handshakes();
    bit aw = (axi_awvalid && axi_awready) === 1'b1;
    bit w = (axi_wvalid && axi_wready) === 1'b1;
    bit ar = (axi_arvalid && axi_arready) === 1'b1;
    bit b = (axi_bvalid && axi_bready) === 1'b1;
    bit r = (axi_rvalid && axi_rready) === 1'b1;
    bit write_presented = axi_awvalid && axi_wvalid;
    bit free;
    longint reference;

    axi_edge_index++;
    if (!core_rst_n && core_pin_seen) core_fall_axi = axi_edge_index - 1;
    if (core_rst_n && !core_pin_seen) core_rise_axi = axi_edge_index - 1;
    if (!axi_rst_n && axi_pin_seen) begin
      axi_fall_axi = axi_edge_index - 1;
      if (access_open) access.reset_hit = 1;
      irq_reset_episode = 1;
      irq_seen_low = 0;
      irq_model_high = 1;
    end
    if (axi_rst_n && !axi_pin_seen) axi_rise_axi = axi_edge_index - 1;
    core_pin_seen = core_rst_n;
    axi_pin_seen = axi_rst_n;
    if (!axi_rst_n && axi_edge_index > axi_fall_axi + RESET_ACCEPT) axi_known = 1;

    write_accepts += (aw && w);
    read_accepts += ar;
    if (r) last_read_data = axi_rdata;
    if (!axi_known) return;

    // acceptance rules
    if (aw != w) report("write address and data accepted apart");
    if (!axi_reset_near() && core_rst_n) begin
      if (axi_awready && !write_presented) report("awready high with no write presented");
      if (axi_arready && !axi_arvalid) report("arready high with no read presented");
    end
    if (ar && write_presented) report("read accepted ahead of a presented write");
    if ((aw || ar) && !core_rst_n && axi_edge_index > core_fall_axi + RESET_ACCEPT)
      report("transfer accepted while core_rst_n is low");
    if ((aw || ar) && !axi_rst_n && axi_edge_index > axi_fall_axi + RESET_ACCEPT)
      report("transfer accepted while axi_rst_n is low");
    if ((aw || ar) && access_open) report("transfer accepted before the previous response was taken");

    // acceptance deadlines
    free = !access_open && core_rst_n && axi_rst_n;
    if (write_presented && !aw && free) begin
      if (write_wait == 0) begin
        write_wait_limit = AXI_ACCEPT;
        if (axi_edge_index - core_rise_axi <= 1 || axi_edge_index - axi_rise_axi <= 1) write_wait_limit = RESET_RECOVER;
      end
      write_wait++;
      if (write_wait == write_wait_limit + 1) report("write not accepted in time");
    end else if (!write_presented || aw || !free) begin
      write_wait = 0;
    end
    if (axi_arvalid && !ar && free && !write_presented) begin
      if (read_wait == 0) begin
        read_wait_limit = AXI_ACCEPT;
        if (axi_edge_index - core_rise_axi <= 1 || axi_edge_index - axi_rise_axi <= 1) read_wait_limit = RESET_RECOVER;
      end
      read_wait++;
      if (read_wait == read_wait_limit + 1) report("read not accepted in time");
    end else begin
      read_wait = 0;
    end

    // responses taken
    if (b) begin
      if (!access_open || !access.write) begin
        if (!axi_reset_near()) report("write response taken with no write open");
      end else begin
        write_responses++;
        access_open = 0;
        held_bvalid = 0;
      end
    end
    if (r) begin
      if (!access_open || access.write) begin
        if (!axi_reset_near()) report("read response taken with no read open");
      end else begin
        read_responses++;
        access_open = 0;
        held_rvalid = 0;
      end
    end

    // response deadline, counted again from the rise of core_rst_n
    if (access_open && !access.response_seen && !access.reset_hit && core_rst_n && axi_rst_n) begin
      reference = access.accept_axi;
      if (core_rise_axi > reference) reference = core_rise_axi;
      if (axi_edge_index - 1 > reference + AXI_RESPONSE) begin
        report($sformatf("no response to the %s of %h", access.write ? "write" : "read", access.address));
        access_open = 0;
        write_window = 0;
        clear_window = 0;
        foreach (hypotheses[i]) hypotheses[i].write_pending = 0;
      end
    end

    // an AXI reset drops the response, and the request to the core falls with it
    if (access_open && access.reset_hit && axi_edge_index > axi_fall_axi + RESET_ACCEPT) begin
      dropped_responses++;
      if (access.write && write_window) begin
        access.perform_until = 2 * axi_edge_index;
        clear_lost = 1;
      end
      access_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
      foreach (hypotheses[i]) begin
        hypotheses[i].read_low.delete();
        hypotheses[i].read_high.delete();
        hypotheses[i].read_free.delete();
      end
    end

    // new transfer
    if ((aw && w) || ar) begin
      access_open = 1;
      access.write = aw && w;
      access.address = access.write ? axi_awaddr : axi_araddr;
      access.data = axi_wdata;
      access.strobe = axi_wstrb;
      access.accept_edge = 2 * axi_edge_index;
      access.accept_axi = axi_edge_index;
      access.perform_until = 64'h7FFF_FFFF_FFFF_FFFF;
      access.response_seen = 0;
      access.reset_hit = !axi_rst_n || (axi_edge_index <= axi_fall_axi + RESET_ACCEPT);
      if (access.write) begin
        write_window = 1;
        clear_window = ((access.address & 12'hFFC) == ADDR_CTRL) && access.strobe[0] && access.data[1];
        clear_lost = 0;
        foreach (hypotheses[i]) begin
          hypotheses[i].write_pending = 1;
          hypotheses[i].write_performed = 0;
        end
      end
      foreach (hypotheses[i]) begin
        hypotheses[i].read_low.delete();
        hypotheses[i].read_high.delete();
        hypotheses[i].read_free.delete();
      end
    end
  endtask

  // AXI edge, second half: the irq register samples the core registers after the coincident core edge
  task automatic update_irq_windows();
    bit reset_held = !axi_rst_n && axi_edge_index > axi_fall_axi + RESET_ACCEPT;
    bit reset_near = axi_reset_near() || (axi_edge_index <= axi_rise_axi + RESET_RECOVER + IRQ_DELAY);

    // an AXI reset must clear irq at least once, which shows while the registers keep it high
    if (irq_reset_episode) begin
      foreach (hypotheses[i]) if (|hypotheses[i].irq_can_low[2*IRQ_DELAY + 1:0]) irq_model_high = 0;
      if (axi_rst_n && axi_edge_index > axi_rise_axi + RESET_RECOVER + IRQ_DELAY) begin
        irq_reset_episode = 0;
        if (axi_known && core_known_cycles > 16 && irq_model_high && !irq_seen_low)
          report("irq was not cleared by the AXI reset");
      end
    end
    foreach (hypotheses[i]) begin
      hypotheses[i].irq_allow_low = |hypotheses[i].irq_can_low[2*IRQ_DELAY + 1:0];
      hypotheses[i].irq_allow_high = |hypotheses[i].irq_can_high[2*IRQ_DELAY + 1:0];
      if (reset_held) hypotheses[i].irq_allow_high = 0;
      if (reset_held || reset_near) hypotheses[i].irq_allow_low = 1;
    end
  endtask

  // Core edge for every reading, branching where an open write may be performed
  task automatic model_edge();
    longint edge_index = cycle + 1;
    Hypothesis next [$];
    Hypothesis branch;
    logic [4095:0] beat;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] free;
    bit might_take;
    bit in_reset;
    bit mismatch;
    int clear_phase;

    // decode the beat on the pins once, if any reading may take it
    if (|phy_valid) begin
      might_take = 0;
      foreach (hypotheses[i]) if (hypotheses[i].state == ST_ON) might_take = 1;
      if (might_take) begin
        for (int m = 0; m < MODULES; m++) beat[512*m +: 512] = phy_valid[m] ? phy_data[512*m +: 512] : 512'h0;
        mismatch = !(&phy_valid);
        Beats::record(beat, mismatch, cycle);
      end
    end

    // read window: the registers as they stand at the start of this cycle
    if (access_open && !access.write && !access.response_seen && edge_index >= access.accept_edge) begin
      foreach (hypotheses[i]) begin
        hypotheses[i].read(access.address, pg_pin_history, low, high, free);
        hypotheses[i].read_low.push_back(low);
        hypotheses[i].read_high.push_back(high);
        hypotheses[i].read_free.push_back(free);
      end
    end

    clear_phase = 0;
    if (clear_window && write_window) clear_phase = (edge_index == access.accept_edge + 1) ? 1 : 2;

    foreach (hypotheses[i]) begin
      // split by the synchroniser depths that disagree on this edge
      for (int reset_value = 0; reset_value <= 1; reset_value++) begin
        for (int good_value = 0; good_value <= 1; good_value++) begin
          logic [CORE_RESET_LAG_MAX:1] core_part;
          logic [CORE_RESET_LAG_MAX:1] pg_part;
          Hypothesis part;
          core_part = '0;
          pg_part = '0;
          for (int d = 1; d <= CORE_RESET_LAG_MAX; d++) begin
            if (hypotheses[i].core_depths[d] && (!core_pin_history[d-1]) == reset_value) core_part[d] = 1'b1;
            if (hypotheses[i].pg_depths[d] && pg_pin_history[d-1] == good_value) pg_part[d] = 1'b1;
          end
          if (core_part != '0 && pg_part != '0) begin
            if (core_part == hypotheses[i].core_depths && pg_part == hypotheses[i].pg_depths) begin
              part = hypotheses[i];
            end else begin
              part = hypotheses[i].copy();
              part.core_depths = core_part;
              part.pg_depths = pg_part;
            end
            in_reset = reset_value;
            if (write_window && part.write_pending && !in_reset && edge_index > access.accept_edge &&
                edge_index <= access.perform_until) begin
              branch = part.copy();
              branch.step(cycle, phy_valid, in_reset, good_value, 1, access.address, access.data, access.strobe,
                          clear_phase);
              branch.write_pending = 0;
              branch.write_performed = 1;
              next.push_back(branch);
            end
            if (in_reset && write_window && access_open && part.write_performed) part.write_pending = 1;
            part.step(cycle, phy_valid, in_reset, good_value, 0, access.address, access.data, access.strobe,
                      clear_phase);
            next.push_back(part);
          end
        end
      end
    end
    hypotheses = next;

    if (write_window && edge_index >= access.perform_until) begin
      write_window = 0;
      foreach (hypotheses[i]) hypotheses[i].write_pending = 0;
    end
    if (clear_window && !write_window) begin
      clear_window = 0;
      if (clear_lost) foreach (hypotheses[i]) hypotheses[i].clear_maybe_lost();
    end

    // synchronisers and history of the interrupt line
    core_pin_history = {core_pin_history[HISTORY-2:0], core_rst_n};
    pg_pin_history = {pg_pin_history[HISTORY-2:0], pwr_fec_good};
    if (core_pin_history[CORE_RESET_LAG_MAX:0] == '0) core_known = 1;
    if (core_known) core_known_cycles++;
    foreach (hypotheses[i]) begin
      hypotheses[i].irq_can_low = {hypotheses[i].irq_can_low[14:0],
                                   (hypotheses[i].status_low & hypotheses[i].irq_enable) == 4'h0};
      hypotheses[i].irq_can_high = {hypotheses[i].irq_can_high[14:0],
                                    (hypotheses[i].status_high & hypotheses[i].irq_enable) != 4'h0};
    end
  endtask

  task automatic merge_hypotheses();
    Hypothesis merged [$];
    bit placed;
    if (hypotheses.size() < 2) return;
    foreach (hypotheses[i]) begin
      placed = 0;
      foreach (merged[k]) begin
        if (!placed && merged[k].same_as(hypotheses[i])) begin
          merged[k].absorb(hypotheses[i]);
          placed = 1;
        end
      end
      if (!placed) merged.push_back(hypotheses[i]);
    end
    hypotheses = merged;
    if (hypotheses.size() > hypothesis_peak) hypothesis_peak = hypotheses.size();
    if (hypotheses.size() > 48) begin
      report("model: too many open readings of the design");
      while (hypotheses.size() > 48) void'(hypotheses.pop_back());
    end
  endtask

  // Beats closer than the decode lanes allow
  task automatic check_beat_spacing();
    if (|phy_valid) begin
      assert (cycle - last_beat_cycle >= BEAT_SPACING)
        else begin
          report($sformatf("beats %0d cycles apart, the tiles need %0d", cycle - last_beat_cycle, BEAT_SPACING));
          $error("beat spacing");
        end
      last_beat_cycle = cycle;
    end
  endtask

  task automatic sample_point();
    check_core_outputs();
    check_axi_outputs();
    if (scan_mode) return;
    check_beat_spacing();
    if (measuring && first_taken_cycle < 0 && |phy_valid && hypotheses[0].state == ST_ON) first_taken_cycle = cycle;
    if ((cycle + 1) % 2 == 0) monitor_handshakes();
    model_edge();
    if ((cycle + 1) % 2 == 0) update_irq_windows();
    merge_hypotheses();
    if (error_count >= 200) finish_run();
  endtask


  // Traffic
  int traffic_mode;
  int traffic_errors;
  int traffic_density;
  int traffic_mismatch;
  int traffic_focus;
  bit traffic_noise;
  bit traffic_fixed_data;
  int frame_phase;
  logic [4095:0] queued_data [$];
  logic [7:0] queued_valid [$];

  task automatic drive_traffic();
    bit send;
    case (traffic_mode)
      TRAFFIC_FULL: send = 1;
      TRAFFIC_FRAMES: begin
        send = (frame_phase != 8);
        frame_phase = (frame_phase + 1) % 9;
      end
      TRAFFIC_RANDOM: send = ($urandom_range(99, 0) < traffic_density);
      TRAFFIC_QUEUE: send = (queued_data.size() > 0);
      default: send = 0;
    endcase
    if (send && traffic_mode == TRAFFIC_QUEUE) begin
      phy_data = queued_data.pop_front();
      phy_valid = queued_valid.pop_front();
    end else if (send) begin
      if (!traffic_fixed_data) phy_data = Code::make_beat(traffic_errors, traffic_focus);
      phy_valid = ($urandom_range(99, 0) < traffic_mismatch) ? Code::disagreeing_valid() : 8'hFF;
    end else begin
      phy_valid = 8'h00;
      if (traffic_noise) phy_data = Code::random_bits();
    end
  endtask

  // Regulator: power-good follows pwr_fec_en after a delay, with faults on command
  int regulator_rise;
  int regulator_fall;
  int regulator_count;
  bit regulator_level;
  int force_low_cycles;
  int force_high_cycles;
  bit force_low_hold;

  task automatic drive_regulator();
    bit request = (pwr_fec_en === 1'b1);
    bit good;
    if (regulator_level != request) begin
      regulator_count++;
      if (regulator_count >= (request ? regulator_rise : regulator_fall)) begin
        regulator_level = request;
        regulator_count = 0;
      end
    end else begin
      regulator_count = 0;
    end
    good = regulator_level;
    if (force_high_cycles > 0) begin
      good = 1;
      force_high_cycles--;
    end
    if (force_low_cycles > 0) begin
      good = 0;
      force_low_cycles--;
    end
    if (force_low_hold) good = 0;
    pwr_fec_good = good;
  endtask

  // AXI responder
  int ready_percent;

  task automatic drive_responder();
    axi_bready = ($urandom_range(99, 0) < ready_percent);
    axi_rready = ($urandom_range(99, 0) < ready_percent);
  endtask

  bit stimulus_on;

  always @(negedge core_clk) begin
    if (stimulus_on) begin
      drive_traffic();
      drive_regulator();
      scan_in = 27'($urandom);
      if (cycle % 2 == 0) drive_responder();
    end
  end

  // AXI master. Inputs change only after an AXI edge, at the core_clk fall that follows it.
  bit axi_hold_in_reset;

  task automatic axi_step();
    do @(negedge core_clk); while (cycle % 2 != 0);
  endtask

  task automatic core_step(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit master_abort();
    return !axi_rst_n && !axi_hold_in_reset;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int skew = 0);
    int accepts;
    int responses;
    int dropped;
    int address_wait = (skew < 0) ? -skew : 0;
    int data_wait = (skew > 0) ? skew : 0;
    int waited = 0;
    bit address_done = 0;
    bit data_done = 0;

    axi_step();
    if (master_abort()) return;
    accepts = write_accepts;
    forever begin
      if (!address_done && address_wait == 0) begin
        axi_awvalid = 1;
        axi_awaddr = address;
        axi_awprot = 3'($urandom);
      end
      if (!data_done && data_wait == 0) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      axi_step();
      if (master_abort()) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      if (write_accepts != accepts) break;
      waited++;
      if (waited > 400) begin
        report($sformatf("write of %h never accepted", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    axi_awvalid = 0;
    axi_awaddr = 12'($urandom);
    axi_wvalid = 0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);

    responses = write_responses;
    dropped = dropped_responses;
    waited = 0;
    while (write_responses == responses && dropped_responses == dropped) begin
      axi_step();
      waited++;
      if (waited > 400) begin
        report($sformatf("write of %h never answered", address));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int accepts;
    int responses;
    int dropped;
    int waited = 0;

    data = 32'h0;
    axi_step();
    if (master_abort()) return;
    accepts = read_accepts;
    axi_arvalid = 1;
    axi_araddr = address;
    axi_arprot = 3'($urandom);
    forever begin
      axi_step();
      if (master_abort()) begin
        axi_arvalid = 0;
        return;
      end
      if (read_accepts != accepts) break;
      waited++;
      if (waited > 400) begin
        report($sformatf("read of %h never accepted", address));
        axi_arvalid = 0;
        return;
      end
    end
    axi_arvalid = 0;
    axi_araddr = 12'($urandom);

    responses = read_responses;
    dropped = dropped_responses;
    waited = 0;
    while (read_responses == responses && dropped_responses == dropped) begin
      axi_step();
      waited++;
      if (waited > 400) begin
        report($sformatf("read of %h never answered", address));
        return;
      end
    end
    data = last_read_data;
  endtask

  // A read whose value the bench also knows on its own, beside the model's check
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) report($sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  task automatic read_quiet(input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_all_counts();
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);
    for (int n = 0; n < LANE_TOTAL; n++) read_quiet(ADDR_LANE_COUNT + 12'(4 * n));
  endtask

  // Helpers for the tests

  function automatic int model_state();
    return hypotheses[0].state;
  endfunction

  task automatic wait_state(input int state, input int limit = 3000);
    int waited = 0;
    while (model_state() != state) begin
      core_step();
      waited++;
      if (waited > limit) begin
        report($sformatf("sequencer never reached state %0d (model in %0d)", state, model_state()));
        return;
      end
    end
  endtask

  task automatic wait_debounce(input int count, input int limit = 3000);
    int waited = 0;
    while (model_state() != ST_UP_WAIT || hypotheses[0].count < count) begin
      core_step();
      waited++;
      if (waited > limit) begin
        report($sformatf("debounce count never reached %0d (model in state %0d)", count, model_state()));
        return;
      end
    end
  endtask

  task automatic core_reset(input int length = CORE_RESET_MIN);
    core_rst_n = 0;
    core_step(length);
    core_rst_n = 1;
  endtask

  task automatic axi_reset(input int length = AXI_RESET_MIN);
    axi_step();
    axi_rst_n = 0;
    if (!axi_hold_in_reset) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
    end
    repeat (length) axi_step();
    axi_rst_n = 1;
  endtask

  task automatic both_reset(input int core_length, input int axi_length, input int lag);
    fork
      begin
        core_step(lag);
        core_reset(core_length);
      end
      axi_reset(axi_length);
    join
  endtask

  task automatic power_up();
    axi_write(ADDR_CTRL, 32'h1);
    wait_state(ST_ON);
  endtask

  task automatic power_down();
    axi_write(ADDR_CTRL, 32'h0);
    wait_state(ST_OFF);
  endtask

  task automatic drain();
    traffic_mode = TRAFFIC_IDLE;
    core_step(LATENCY + COUNT_DELAY + 4);
  endtask

  task automatic start_run();
    core_rst_n = 0;
    axi_rst_n = 0;
    stimulus_on = 1;
    core_step(14);
    core_rst_n = 1;
    axi_step();
    axi_rst_n = 1;
    wait_state(ST_OFF, 200);
    core_step(6);
  endtask

  task automatic queue_beat(input logic [4095:0] data, input logic [7:0] valid = 8'hFF);
    queued_data.push_back(data);
    queued_valid.push_back(valid);
  endtask

  task automatic wait_queue();
    int waited = 0;
    while (queued_data.size() > 0) begin
      core_step();
      waited++;
      if (waited > 20000) begin
        report("beat queue never emptied");
        return;
      end
    end
  endtask

  // Directed codewords from the reference model, checked against the bench's own decoder
  localparam int VECTOR_LIMIT = 1024;
  logic [503:0] vectors [VECTOR_LIMIT];
  int vector_count;

  task automatic load_vectors();
    int file;
    logic [231:0] data;
    bit poison;
    bit fixed;
    int position;
    logic [7:0] position_code;
    file = $fopen("tests/cases/codewords.hex", "r");
    if (file == 0) begin
      report("tests/cases/codewords.hex cannot be read");
      vector_count = 0;
      return;
    end
    $fclose(file);
    for (int i = 0; i < VECTOR_LIMIT; i++) vectors[i] = {504{1'b1}};
    $readmemh("tests/cases/codewords.hex", vectors);
    vector_count = 0;
    while (vector_count < VECTOR_LIMIT && vectors[vector_count] !== {504{1'b1}}) vector_count++;
    if (vector_count < 100) report($sformatf("only %0d records in tests/cases/codewords.hex", vector_count));
    for (int i = 0; i < vector_count; i++) begin
      Code::decode(vectors[i][503:248], data, poison, fixed, position);
      position_code = fixed ? 8'(position) : 8'hFF;
      if (vectors[i][15:12] > 1 || vectors[i][11:8] > 1)
        report($sformatf("record %0d has a malformed flag field", i));
      if (data !== vectors[i][247:16] || poison !== vectors[i][12] || fixed !== vectors[i][8] ||
          position_code !== vectors[i][7:0])
        report($sformatf("record %0d: bench decoder gives poison %b fixed %b position %h", i, poison, fixed,
                         position_code));
    end
    $display("%0d directed codewords read", vector_count);
  endtask

  task automatic queue_vectors(input int shift);
    logic [4095:0] beat;
    int slot;
    beat = '0;
    for (int i = 0; i < vector_count; i++) begin
      slot = (i + shift) % CODEWORDS;
      beat = Code::place(beat, slot, vectors[i][503:248]);
      if (slot == (shift + CODEWORDS - 1) % CODEWORDS || i == vector_count - 1) begin
        queue_beat(beat);
        beat = '0;
      end
    end
  endtask

  // Lane n takes n + 1 corrections, so every lane number shows in its own count
  task automatic queue_lane_signature();
    int remaining [LANE_TOTAL];
    int total;
    int best;
    int best_position;
    int lane;
    logic [4095:0] beat;
    logic [255:0] word;
    total = 0;
    for (int n = 0; n < LANE_TOTAL; n++) begin
      remaining[n] = n + 1;
      total += n + 1;
    end
    while (total > 0) begin
      beat = '0;
      for (int c = 0; c < CODEWORDS; c++) begin
        word = Code::encode(Code::random_data());
        best = -1;
        best_position = -1;
        for (int p = 0; p < 32; p++) begin
          lane = Code::lane_number(c, p);
          if (remaining[lane] > 0 && (best < 0 || remaining[lane] > remaining[best])) begin
            best = lane;
            best_position = p;
          end
        end
        if (best >= 0) begin
          word[8*best_position +: 8] = word[8*best_position +: 8] ^ 8'($urandom_range(255, 1));
          remaining[best]--;
          total--;
        end
        beat = Code::place(beat, c, word);
      end
      queue_beat(beat);
    end
  endtask

  task automatic queue_random_beats(input int count, input int errors, input logic [7:0] valid = 8'hFF);
    for (int i = 0; i < count; i++) queue_beat(Code::make_beat(errors, -1), valid);
  endtask

  task automatic queue_gap(input int count);
    for (int i = 0; i < count; i++) queue_beat(Code::random_bits(), 8'h00);
  endtask

  // The bench's own code against the worked example of the specification and round trips
  task automatic self_test();
    logic [231:0] data;
    logic [231:0] decoded;
    logic [255:0] word;
    logic [255:0] received;
    bit poison;
    bit fixed;
    int position;
    int second;

    for (int j = 0; j < 29; j++) data[8*j +: 8] = 8'(j + 1);
    word = Code::encode(data);
    if (word[23:0] !== 24'hF9F70F) report($sformatf("self-test: check bytes %h", word[23:0]));
    if (Code::alpha_power(10) !== 8'h74) report("self-test: alpha^10");
    if (Code::symbol_bit(5, 10) != 1456 || Code::lane_number(5, 10) != 45) report("self-test: interleave");
    received = word;
    received[8*10 +: 8] = 8'h52;
    if (Code::syndromes_of(received) !== 24'h35305A) report("self-test: syndromes of the single error");
    Code::decode(received, decoded, poison, fixed, position);
    if (!fixed || poison || position != 10 || decoded !== data) report("self-test: single error not fixed");
    received = word;
    received[8*4 +: 8] = received[8*4 +: 8] ^ 8'h11;
    received[8*20 +: 8] = received[8*20 +: 8] ^ 8'h22;
    if (Code::syndromes_of(received) !== 24'hC57B33) report("self-test: syndromes of the double error");
    Code::decode(received, decoded, poison, fixed, position);
    if (!poison || fixed || decoded !== received[255:24]) report("self-test: double error not poisoned");

    for (int round = 0; round < 64; round++) begin
      data = Code::random_data();
      word = Code::encode(data);
      Code::decode(word, decoded, poison, fixed, position);
      if (poison || fixed || decoded !== data) report("self-test: clean word");
      position = round % 32;
      received = word;
      received[8*position +: 8] = received[8*position +: 8] ^ 8'($urandom_range(255, 1));
      Code::decode(received, decoded, poison, fixed, second);
      if (!fixed || second != position || decoded !== data) report("self-test: single error");
      received = Code::add_errors(word, 2);
      Code::decode(received, decoded, poison, fixed, second);
      if (!poison || fixed) report("self-test: double error");
    end
  endtask

  // Tests

  task automatic test_sustained();
    longint frames;
    real gbps;
    power_up();
    measuring = 1;
    first_output_cycle = -1;
    first_taken_cycle = -1;
    matched_beats = 0;
    traffic_errors = -1;
    frame_phase = 0;
    traffic_mode = TRAFFIC_FRAMES;
    core_step(9 * 200);
    traffic_mode = TRAFFIC_IDLE;
    core_step(LATENCY + 4);
    measuring = 0;
    if (first_output_cycle < 0 || first_taken_cycle < 0) begin
      report("no beat left the stream");
      frames = 1;
    end else begin
      frames = (last_output_cycle - first_output_cycle + 9) / 9;
    end
    gbps = real'(matched_beats) * real'(STREAM_BITS) / (9.0 * real'(frames) * period_ns);
    $display("FIGURE stream_gbps %.4f", gbps);
    $display("FIGURE latency_cycles %0d", first_output_cycle - first_taken_cycle);
    drain();
    read_all_counts();
    power_down();
  endtask

  task automatic test_workload();
    power_up();
    traffic_errors = 1;
    traffic_mode = TRAFFIC_FULL;
    core_step(3000);
    drain();
    read_all_counts();
    power_down();
  endtask

  task automatic test_errors();
    load_vectors();
    power_up();
    traffic_mode = TRAFFIC_QUEUE;

    // records of the reference model, twice in different codeword slots
    queue_vectors(0);
    queue_gap(3);
    queue_vectors(5);

    // clean beats
    queue_random_beats(4, 0);

    // one error at every position of every codeword, with several values
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 32; p++) begin
        logic [4095:0] beat;
        logic [255:0] word;
        int position;
        logic [7:0] value;
        beat = '0;
        for (int c = 0; c < CODEWORDS; c++) begin
          word = Code::encode(Code::random_data());
          position = (p + c) % 32;
          case (round)
            0: value = 8'h01;
            1: value = 8'h80;
            2: value = 8'hFF;
            default: value = 8'($urandom_range(254, 2));
          endcase
          word[8*position +: 8] = word[8*position +: 8] ^ value;
          beat = Code::place(beat, c, word);
        end
        queue_beat(beat);
      end
      queue_gap(round);
    end

    // doubles and triples
    queue_random_beats(32, 2);
    queue_gap(2);
    queue_random_beats(32, 3);
    queue_random_beats(16, -1);
    wait_queue();
    drain();
    read_all_counts();

    // every lane number
    axi_write(ADDR_CTRL, 32'h3);
    traffic_mode = TRAFFIC_QUEUE;
    queue_lane_signature();
    wait_queue();
    drain();
    read_all_counts();
    power_down();
  endtask

  task automatic queue_mismatch_patterns();
    for (int m = 0; m < MODULES; m++) begin
      queue_random_beats(1, 1, ~(8'h01 << m));
      queue_random_beats(1, 1);
      queue_random_beats(1, 1, 8'h01 << m);
      queue_random_beats(1, -1);
    end
    for (int i = 0; i < 24; i++) begin
      queue_random_beats(1, 1, Code::disagreeing_valid());
      if (i % 3 == 0) queue_random_beats(1, 1);
      if (i % 5 == 0) queue_gap(1);
    end
  endtask

  // Fill the module registers with ones, so that a later silent module shows if it is not loaded as zero
  task automatic queue_stale_ones();
    queue_beat({4096{1'b1}});
  endtask

  task automatic first_beat_after(input int kind);
    traffic_mode = TRAFFIC_QUEUE;
    if (model_state() != ST_ON) power_up();
    queue_stale_ones();
    wait_queue();
    drain();
    case (kind)
      0: core_reset();
      1: axi_reset();
      default: both_reset(CORE_RESET_MIN, AXI_RESET_MIN, 1);
    endcase
    if (kind != 1) begin
      core_step(12);
      power_up();
    end
    traffic_mode = TRAFFIC_QUEUE;
    queue_random_beats(1, 1, 8'hEF);
    queue_random_beats(1, 1);
    wait_queue();
    drain();
    read_quiet(ADDR_MISMATCH_COUNT);
    read_quiet(ADDR_DROP_COUNT);
  endtask

  task automatic test_mismatch();
    power_up();
    traffic_mode = TRAFFIC_QUEUE;
    queue_mismatch_patterns();
    wait_queue();
    drain();
    read_all_counts();

    // the first beat after each kind of reset, with stale ones in the module registers
    for (int kind = 0; kind < 3; kind++) first_beat_after(kind);

    // first beat after a core reset while the tiles are still off is dropped and counted twice
    traffic_mode = TRAFFIC_QUEUE;
    queue_stale_ones();
    wait_queue();
    drain();
    core_reset();
    traffic_mode = TRAFFIC_QUEUE;
    queue_random_beats(1, 1, 8'hFE);
    queue_random_beats(2, 1, 8'h80);
    wait_queue();
    drain();
    read_quiet(ADDR_MISMATCH_COUNT);
    read_quiet(ADDR_DROP_COUNT);

    // mismatched beats dropped while off, then a mix while on
    traffic_mode = TRAFFIC_RANDOM;
    traffic_density = 60;
    traffic_mismatch = 40;
    traffic_errors = -1;
    core_step(200);
    power_up();
    core_step(400);
    power_down();
    drain();
    traffic_mismatch = 0;
    read_all_counts();
  endtask

  task automatic test_csr();
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] unmapped [$];

    // reset values, with power_done set by the first OFF after the reset
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h8);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    read_all_counts();

    // IRQ_ENABLE under every strobe, and the ignored address bits
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(ADDR_IRQ_ENABLE, $urandom, 4'(strobe));
      read_quiet(ADDR_IRQ_ENABLE);
    end
    axi_write(ADDR_IRQ_ENABLE + 12'h2, 32'h5, 4'h1);
    expect_read(ADDR_IRQ_ENABLE + 12'h1, 32'h5);
    expect_read(ADDR_ID + 12'h3, ID_VALUE);
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0, 4'hE);
    expect_read(ADDR_IRQ_ENABLE, 32'h5);

    // read-only registers keep their values
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_MISMATCH_COUNT, 32'hFFFF_FFFF);
    for (int n = 0; n < LANE_TOTAL; n += 9) axi_write(ADDR_LANE_COUNT + 12'(4 * n), 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h0);
    read_all_counts();

    // addresses outside the map
    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h300, 12'h304, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 6; i++) unmapped.push_back(12'h01C + 12'(4 * $urandom_range(56, 0)));
    for (int i = 0; i < 6; i++) unmapped.push_back(12'h300 + 12'(4 * $urandom_range(831, 0)));
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom);
      expect_read(unmapped[i], 32'h0);
    end
    expect_read(ADDR_IRQ_ENABLE, 32'h5);

    // CTRL bit 1 reads 0, reserved bits read 0, strobe 0 changes nothing
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_read(ADDR_CTRL, 32'h0);
    core_step(20);
    expect_read(ADDR_STATUS, 32'h0);

    // write and read presented together, and the channels presented apart
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      fork
        axi_write(ADDR_IRQ_ENABLE, value);
        axi_read(ADDR_IRQ_ENABLE, value);
      join
    end
    axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'h1, 3);
    read_quiet(ADDR_IRQ_ENABLE);
    axi_write(ADDR_IRQ_ENABLE, 32'hC, 4'h1, -2);
    read_quiet(ADDR_IRQ_ENABLE);
    ready_percent = 40;
    for (int i = 0; i < 8; i++) begin
      axi_write(ADDR_IRQ_ENABLE, $urandom);
      read_quiet(ADDR_IRQ_ENABLE);
    end
    ready_percent = 100;

    // a cause set against its clear, with the dropped beat at every offset around the write
    axi_write(ADDR_IRQ_ENABLE, 32'hF);
    traffic_mode = TRAFFIC_QUEUE;
    for (int offset = 0; offset < 24; offset++) begin
      axi_write(ADDR_IRQ_STATUS, 32'hF);
      fork
        axi_write(ADDR_IRQ_STATUS, 32'h6);
        begin
          core_step(offset);
          queue_random_beats(1, 1, (offset % 2 == 0) ? 8'hFF : 8'h3C);
        end
      join
      core_step(COUNT_DELAY + 2);
      read_quiet(ADDR_IRQ_STATUS);
    end

    // counter clear against increments in every cycle
    traffic_fixed_data = 1;
    traffic_mismatch = 100;
    traffic_mode = TRAFFIC_FULL;
    core_step(30);
    axi_write(ADDR_CTRL, 32'h2);
    core_step(5);
    traffic_mode = TRAFFIC_IDLE;
    traffic_fixed_data = 0;
    traffic_mismatch = 0;
    core_step(COUNT_DELAY + 2);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);
    read_quiet(ADDR_IRQ_STATUS);

    power_up();
    traffic_focus = 2;
    traffic_mode = TRAFFIC_FULL;
    core_step(40);
    read_quiet(ADDR_LANE_COUNT + 12'(4 * 33));
    axi_write(ADDR_CTRL, 32'h3);
    core_step(3);
    traffic_mode = TRAFFIC_IDLE;
    traffic_focus = -1;
    drain();
    for (int n = 32; n < 36; n++) read_quiet(ADDR_LANE_COUNT + 12'(4 * n));

    // a counter read while it counts
    traffic_focus = 2;
    traffic_mode = TRAFFIC_FULL;
    for (int i = 0; i < 6; i++) read_quiet(ADDR_LANE_COUNT + 12'(4 * (32 + i % 4)));
    traffic_mode = TRAFFIC_IDLE;
    traffic_focus = -1;
    drain();

    // every cause with every enable
    for (int enable = 0; enable < 16; enable++) begin
      axi_write(ADDR_IRQ_ENABLE, enable);
      core_step(6);
      read_quiet(ADDR_IRQ_STATUS);
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      axi_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
      core_step(6);
      read_quiet(ADDR_IRQ_STATUS);
    end

    // STATUS read while the sequencer moves
    axi_write(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 12; i++) read_quiet(ADDR_STATUS);
    wait_state(ST_OFF);
    axi_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 40; i++) read_quiet(ADDR_STATUS);
    wait_state(ST_ON);
    read_quiet(ADDR_CTRL);
    power_down();
    expect_read(ADDR_STATUS, 32'h0);
  endtask

  task automatic test_saturate();
    // drop and mismatch counts, one beat in every cycle while off
    traffic_fixed_data = 1;
    phy_data = Code::make_beat(1, -1);
    traffic_mismatch = 100;
    traffic_mode = TRAFFIC_FULL;
    core_step(COUNT_MAX - 200);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);
    core_step(400);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);
    axi_write(ADDR_IRQ_STATUS, 32'hF);
    core_step(20);
    read_quiet(ADDR_IRQ_STATUS);
    traffic_mode = TRAFFIC_IDLE;
    core_step(COUNT_DELAY + 2);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);
    axi_write(ADDR_CTRL, 32'h2);
    read_quiet(ADDR_DROP_COUNT);
    traffic_mode = TRAFFIC_FULL;
    core_step(10);
    traffic_mode = TRAFFIC_IDLE;
    traffic_fixed_data = 0;
    traffic_mismatch = 0;
    core_step(COUNT_DELAY + 2);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_MISMATCH_COUNT);

    // lane counters 80 to 83 gain four a beat
    power_up();
    traffic_focus = 5;
    traffic_mode = TRAFFIC_FULL;
    core_step(COUNT_MAX / 4 - 100);
    read_quiet(ADDR_LANE_COUNT + 12'(4 * 81));
    core_step(200);
    traffic_mode = TRAFFIC_IDLE;
    traffic_focus = -1;
    drain();
    for (int n = 76; n < 88; n++) read_quiet(ADDR_LANE_COUNT + 12'(4 * n));
    traffic_mode = TRAFFIC_FULL;
    traffic_errors = 1;
    core_step(50);
    drain();
    read_all_counts();
    axi_write(ADDR_CTRL, 32'h3);
    traffic_focus = 5;
    traffic_mode = TRAFFIC_FULL;
    core_step(20);
    traffic_focus = -1;
    drain();
    for (int n = 78; n < 86; n++) read_quiet(ADDR_LANE_COUNT + 12'(4 * n));
    power_down();
  endtask

  task automatic test_power();
    axi_write(ADDR_IRQ_ENABLE, 32'h9);

    // beats while off are dropped and counted
    traffic_mode = TRAFFIC_RANDOM;
    traffic_density = 50;
    traffic_errors = -1;
    core_step(60);
    read_quiet(ADDR_DROP_COUNT);
    read_quiet(ADDR_IRQ_STATUS);

    // power-up under traffic, then a park mid-traffic
    traffic_mode = TRAFFIC_FULL;
    axi_write(ADDR_IRQ_STATUS, 32'hF);
    power_up();
    core_step(100);
    axi_write(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 6; i++) read_quiet(ADDR_STATUS);
    wait_state(ST_OFF);
    core_step(20);
    read_quiet(ADDR_DROP_COUNT);
    read_all_counts();

    // power-good glitches during the debounce
    axi_write(ADDR_CTRL, 32'h1);
    wait_state(ST_UP_WAIT);
    core_step(regulator_rise + 9);
    force_low_cycles = 1;
    core_step(12);
    force_low_cycles = 2;
    core_step(DEBOUNCE - 3);
    force_low_cycles = 1;
    wait_state(ST_ON);
    core_step(40);

    // power-good falls while on, with beats in flight
    force_low_hold = 1;
    wait_state(ST_DOWN_STOP);
    read_quiet(ADDR_CTRL);
    read_quiet(ADDR_IRQ_STATUS);
    wait_state(ST_OFF);
    force_low_hold = 0;
    core_step(60);
    read_quiet(ADDR_STATUS);
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    power_up();
    core_step(30);

    // park during power-up, in each up state
    for (int target = ST_UP_WAIT; target <= ST_UP_CLEAR; target++) begin
      power_down();
      axi_write(ADDR_CTRL, 32'h1);
      wait_state(target);
      if (target == ST_UP_WAIT) core_step(regulator_rise / 2);
      axi_write(ADDR_CTRL, 32'h0);
      wait_state(ST_OFF);
      read_quiet(ADDR_IRQ_STATUS);
    end

    // park timed from the debounce count, across the end of UP_WAIT and all of UP_RESET
    for (int offset = 0; offset < 13; offset++) begin
      axi_write(ADDR_CTRL, 32'h1);
      wait_debounce(DEBOUNCE - 4);
      core_step(offset);
      axi_write(ADDR_CTRL, 32'h0);
      wait_state(ST_OFF);
      read_quiet(ADDR_IRQ_STATUS);
    end

    // power-up request during power-down, at offsets through DOWN_DRAIN, DOWN_STOP and DOWN_WAIT
    for (int offset = 0; offset < 18; offset += 3) begin
      power_up();
      core_step(12);
      axi_write(ADDR_CTRL, 32'h0);
      core_step(offset);
      axi_write(ADDR_CTRL, 32'h1);
      read_quiet(ADDR_CTRL);
      wait_state(ST_ON);
    end

    // late fall of power-good, with a request held meanwhile
    regulator_fall = 90;
    axi_write(ADDR_CTRL, 32'h0);
    wait_state(ST_DOWN_WAIT);
    core_step(40);
    read_quiet(ADDR_STATUS);
    axi_write(ADDR_CTRL, 32'h1);
    wait_state(ST_ON);
    regulator_fall = 20;

    // power-good fall in UP_RESET and in UP_CLEAR
    for (int target = ST_UP_RESET; target <= ST_UP_CLEAR; target++) begin
      power_down();
      axi_write(ADDR_CTRL, 32'h1);
      wait_state(target);
      core_step(2);
      force_low_cycles = 2;
      wait_state(ST_OFF);
      read_quiet(ADDR_CTRL);
      read_quiet(ADDR_IRQ_STATUS);
      axi_write(ADDR_IRQ_STATUS, 32'h1);
    end

    // power-good changes in OFF and DOWN_STOP are ignored, a fall in DOWN_DRAIN is a fault
    force_low_cycles = 0;
    force_high_cycles = 3;
    core_step(10);
    power_up();
    axi_write(ADDR_CTRL, 32'h0);
    wait_state(ST_DOWN_STOP);
    force_low_cycles = 1;
    wait_state(ST_OFF);
    read_quiet(ADDR_IRQ_STATUS);
    for (int offset = 0; offset < 10; offset += 3) begin
      power_up();
      axi_write(ADDR_CTRL, 32'h0);
      core_step(offset);
      force_low_cycles = 2;
      wait_state(ST_OFF);
      read_quiet(ADDR_CTRL);
      read_quiet(ADDR_IRQ_STATUS);
      axi_write(ADDR_IRQ_STATUS, 32'h1);
    end

    // core reset while on with power-good still high, then a power-up request at once
    power_up();
    core_step(30);
    core_reset();
    axi_write(ADDR_CTRL, 32'h1);
    read_quiet(ADDR_STATUS);
    wait_state(ST_ON);
    core_step(30);

    // scan_mode holds pwr_fec_en high, and it is switched only while both clocks are low
    power_down();
    traffic_mode = TRAFFIC_IDLE;
    do core_step(); while (cycle % 2 != 1);
    scan_mode = 1;
    core_step(6);
    do core_step(); while (cycle % 2 != 1);
    scan_mode = 0;
    core_step(10);
    read_quiet(ADDR_STATUS);
    read_all_counts();
  endtask

  // A transfer in flight when a reset comes, at each offset from its start
  task automatic transfer_under_reset(input int kind, input int offset, input bit write);
    logic [31:0] value;
    fork
      if (write) axi_write(ADDR_IRQ_ENABLE, $urandom);
      else axi_read((offset % 3 == 0) ? ADDR_ID : ADDR_IRQ_ENABLE, value);
      begin
        core_step(offset);
        case (kind)
          0: core_reset();
          1: axi_reset();
          default: both_reset(CORE_RESET_MIN, AXI_RESET_MIN, offset % 3);
        endcase
      end
    join
    // an access in the first AXI cycle after the reset ends
    read_quiet(ADDR_IRQ_ENABLE);
    read_quiet(ADDR_STATUS);
  endtask

  task automatic reset_sweep(input int kind);
    for (int offset = 0; offset < 26; offset++) begin
      if (offset % 6 == 0 && kind != 1) begin
        power_up();
        traffic_mode = TRAFFIC_FULL;
        core_step(10);
      end
      transfer_under_reset(kind, offset, 1);
      transfer_under_reset(kind, offset, 0);
    end
  endtask

  task automatic test_reset_core();
    traffic_errors = -1;
    power_up();
    traffic_mode = TRAFFIC_FULL;
    core_step(50);

    // alone in mid-traffic, then traffic resumes after a power-up
    core_reset();
    read_quiet(ADDR_ID);
    read_all_counts();
    power_up();
    core_step(40);

    reset_sweep(0);

    // a CTRL write caught by the reset
    for (int offset = 0; offset < 12; offset += 2) begin
      fork
        axi_write(ADDR_CTRL, 32'h1);
        begin
          core_step(offset);
          core_reset();
        end
      join
      read_quiet(ADDR_CTRL);
      core_step(80);
      read_quiet(ADDR_STATUS);
      power_down();
    end
    drain();
    read_all_counts();
  endtask

  task automatic test_reset_axi();
    traffic_errors = -1;
    axi_write(ADDR_IRQ_ENABLE, 32'h8);
    power_up();
    traffic_mode = TRAFFIC_FULL;
    core_step(30);

    // irq is cleared by the reset and follows again after it
    axi_reset();
    read_quiet(ADDR_IRQ_STATUS);
    core_step(20);

    reset_sweep(1);

    // the master keeps presenting through the reset
    axi_hold_in_reset = 1;
    for (int offset = 0; offset < 16; offset += 3) transfer_under_reset(1, offset, offset % 2 == 0);
    axi_hold_in_reset = 0;

    // a CTRL write caught by the reset
    for (int offset = 0; offset < 10; offset += 2) begin
      fork
        axi_write(ADDR_CTRL, 32'h0);
        begin
          core_step(offset);
          axi_reset();
        end
      join
      read_quiet(ADDR_CTRL);
      if (model_state() != ST_OFF && hypotheses[0].fec_on == 0) wait_state(ST_OFF);
      power_up();
    end
    drain();
    read_all_counts();
    power_down();
  endtask

  task automatic random_start();
    traffic_errors = -1;
    traffic_mismatch = $urandom_range(10, 0);
    traffic_density = $urandom_range(100, 20);
    traffic_mode = TRAFFIC_RANDOM;
    case ($urandom_range(3, 0))
      0: ;
      1: begin
        axi_write(ADDR_CTRL, 32'h1);
        core_step($urandom_range(70, 0));
      end
      2: begin
        power_up();
        core_step($urandom_range(20, 0));
      end
      default: begin
        power_up();
        axi_write(ADDR_CTRL, 32'h0);
        core_step($urandom_range(12, 0));
      end
    endcase
  endtask

  task automatic test_reset_both();
    logic [31:0] value;

    // from random start states, with a transfer in flight
    for (int round = 0; round < 12; round++) begin
      random_start();
      fork
        if (round % 2 == 0) axi_write(ADDR_IRQ_ENABLE, $urandom);
        else axi_read(ADDR_DROP_COUNT, value);
        begin
          core_step($urandom_range(8, 0));
          both_reset(CORE_RESET_MIN + $urandom_range(2, 0), AXI_RESET_MIN + $urandom_range(1, 0),
                     $urandom_range(3, 0));
        end
      join
      read_quiet(ADDR_ID);
      read_quiet(ADDR_CTRL);
      read_quiet(ADDR_STATUS);
      read_quiet(ADDR_IRQ_STATUS);
      read_quiet(ADDR_IRQ_ENABLE);
      read_quiet(ADDR_DROP_COUNT);
      read_quiet(ADDR_MISMATCH_COUNT);
      read_quiet(ADDR_LANE_COUNT + 12'(4 * $urandom_range(127, 0)));
    end

    // at every offset of a transfer, from mid-traffic
    traffic_mode = TRAFFIC_FULL;
    traffic_mismatch = 0;
    reset_sweep(2);
    drain();
    read_all_counts();
  endtask

  task automatic test_random();
    logic [31:0] value;
    int pick;
    for (int step = 0; step < 160; step++) begin
      pick = $urandom_range(99, 0);
      if (pick < 15) begin
        traffic_mode = $urandom_range(TRAFFIC_RANDOM, TRAFFIC_IDLE);
        traffic_density = $urandom_range(100, 10);
        traffic_errors = $urandom_range(4, 0) - 1;
        traffic_mismatch = ($urandom_range(3, 0) == 0) ? $urandom_range(30, 1) : 0;
        traffic_noise = $urandom_range(1, 0);
        frame_phase = 0;
      end else if (pick < 25) begin
        axi_write(ADDR_CTRL, {30'h0, $urandom_range(3, 0) == 0, $urandom_range(1, 0) == 1});
      end else if (pick < 35) begin
        axi_write(ADDR_IRQ_ENABLE, $urandom, 4'($urandom));
      end else if (pick < 42) begin
        axi_write(ADDR_IRQ_STATUS, $urandom);
      end else if (pick < 70) begin
        case ($urandom_range(4, 0))
          0: axi_read(ADDR_LANE_COUNT + 12'(4 * $urandom_range(127, 0)), value);
          1: axi_read(12'($urandom) & 12'hFFC, value);
          default: axi_read(12'(4 * $urandom_range(6, 0)), value);
        endcase
      end else if (pick < 78) begin
        force_low_cycles = $urandom_range(3, 1);
        core_step($urandom_range(20, 1));
      end else if (pick < 81) begin
        regulator_rise = $urandom_range(40, 5);
        regulator_fall = $urandom_range(40, 5);
      end else if (pick < 84) begin
        core_reset(CORE_RESET_MIN + $urandom_range(3, 0));
      end else if (pick < 87) begin
        axi_reset(AXI_RESET_MIN + $urandom_range(2, 0));
      end else if (pick < 89) begin
        ready_percent = $urandom_range(100, 30);
      end else begin
        core_step($urandom_range(60, 1));
      end
    end
    traffic_mode = TRAFFIC_IDLE;
    force_low_cycles = 0;
    drain();
    read_all_counts();
  endtask

  // Scan capture with the tiles idle after a tile reset. The stream registers then load the tile outputs on every
  // scan_clk edge, and valid and poison must read 0. The model does not follow scan_clk, so the stream is left out
  // of its check, and the caller takes it back once the stream agrees with the model again. rx_data must hold from
  // the first edge, because no tile data register loads once the tile reset has cleared the valid bits. With
  // data_known, every beat that the tiles decoded has left, so it must also equal the stream's last beat.
  task automatic scan_capture(input string when, input bit data_known);
    logic [3711:0] held_data = rx_data;

    traffic_mode = TRAFFIC_IDLE;
    core_step(2);
    stream_unchecked = 1;

    // Hold the pins, so that the regulator does not answer the pwr_fec_en that scan_mode raises.
    stimulus_on = 0;
    do core_step(); while (cycle % 2 != 1);
    scan_mode = 1;

    for (int edge_count = 1; edge_count <= CAPTURE_EDGES; edge_count++) begin
      #(SCAN_PERIOD_PS / 2) scan_clk = 1;
      #(SCAN_PERIOD_PS / 2) scan_clk = 0;
      if (rx_valid !== 1'b0 || rx_poison !== 16'h0 || pwr_fec_en !== 1'b1)
        report($sformatf("scan capture %0d %s: rx_valid %b, rx_poison %h, pwr_fec_en %b", edge_count, when, rx_valid,
                         rx_poison, pwr_fec_en));
      if (edge_count == 1 && !data_known) held_data = rx_data;
      for (int c = 0; c < CODEWORDS; c++) begin
        if (rx_data[232*c +: 232] !== held_data[232*c +: 232]) begin
          report($sformatf("scan capture %0d %s: rx_data codeword %0d changed", edge_count, when, c));
          break;
        end
      end
    end

    do core_step(); while (cycle % 2 != 1);
    scan_mode = 0;
    stimulus_on = 1;
  endtask

  task automatic test_capture();
    // power-good fault with the pipeline full, so that the tile reset meets valid bits in flight
    power_up();
    traffic_errors = 0;
    traffic_mode = TRAFFIC_FULL;
    core_step(20);
    force_low_hold = 1;
    wait_state(ST_DOWN_STOP);
    traffic_mode = TRAFFIC_IDLE;
    wait_state(ST_OFF);
    force_low_hold = 0;
    core_step(40);

    // Every beat differs, so a tile whose valid bits outlived the reset loads new data on a capture edge. The
    // tiles decoded beats that never left, so the stream's last beat is not what they hold.
    scan_capture("after the fault", 0);

    // the stream follows the model again once a beat has left
    power_up();
    traffic_mode = TRAFFIC_QUEUE;
    queue_random_beats(2, 0);
    wait_queue();
    core_step(LATENCY + 2);
    stream_unchecked = 0;

    // poisoned beats, then a power cycle with the tile idle at its reset and at the release
    queue_random_beats(4, 2);
    queue_gap(3);
    wait_queue();
    drain();
    power_down();
    power_up();
    scan_capture("after the power cycle", 1);

    // the stream follows the model again once a beat has left
    traffic_mode = TRAFFIC_QUEUE;
    queue_random_beats(3, 1);
    wait_queue();
    core_step(LATENCY + 2);
    stream_unchecked = 0;
    drain();
    read_all_counts();
    power_down();
  endtask

  // Run

  function automatic int offset_for(input string name);
    case (name)
      "sustained": return 1;
      "workload": return 150;
      "errors": return 37;
      "mismatch": return 95;
      "csr": return 1;
      "saturate": return 75;
      "power": return 120;
      "reset_core": return 12;
      "reset_axi": return 140;
      "reset_both": return 60;
      "capture": return 45;
      default: return 1 + int'(seed % 150);
    endcase
  endfunction

  function automatic logic [CORE_RESET_LAG_MAX:1] depth_range(input int low, input int high);
    logic [CORE_RESET_LAG_MAX:1] depths = '0;
    for (int d = low; d <= high; d++) depths[d] = 1'b1;
    return depths;
  endfunction

  task automatic initialise();
    Hypothesis h;
    error_count = 0;
    hypothesis_peak = 1;
    run_finished = 0;
    stream_unchecked = 0;
    cycle = 0;
    core_clk = 0;
    axi_clk = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 27'($urandom);
    core_rst_n = 0;
    axi_rst_n = 0;
    phy_data = '0;
    phy_valid = 8'h00;
    axi_awvalid = 0;
    axi_awaddr = 12'h0;
    axi_awprot = 3'h0;
    axi_wvalid = 0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = 12'h0;
    axi_arprot = 3'h0;
    axi_rready = 1;
    pwr_fec_good = 0;

    traffic_mode = TRAFFIC_IDLE;
    traffic_errors = -1;
    traffic_density = 50;
    traffic_mismatch = 0;
    traffic_focus = -1;
    traffic_noise = 0;
    traffic_fixed_data = 0;
    frame_phase = 0;
    regulator_rise = 30;
    regulator_fall = 20;
    regulator_count = 0;
    regulator_level = 0;
    force_low_cycles = 0;
    force_high_cycles = 0;
    force_low_hold = 0;
    ready_percent = 100;
    stimulus_on = 0;
    axi_hold_in_reset = 0;

    access_open = 0;
    write_window = 0;
    clear_window = 0;
    clear_lost = 0;
    axi_edge_index = 0;
    axi_known = 0;
    core_pin_seen = 0;
    axi_pin_seen = 0;
    core_fall_axi = 0;
    core_rise_axi = -100;
    axi_fall_axi = 0;
    axi_rise_axi = -100;
    held_bvalid = 0;
    held_rvalid = 0;
    held_rdata = 32'h0;
    irq_reset_episode = 0;
    irq_seen_low = 0;
    irq_model_high = 0;
    write_wait = 0;
    write_wait_limit = AXI_ACCEPT;
    read_wait = 0;
    read_wait_limit = AXI_ACCEPT;
    write_accepts = 0;
    read_accepts = 0;
    write_responses = 0;
    read_responses = 0;
    dropped_responses = 0;
    last_read_data = 32'h0;
    measuring = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    first_taken_cycle = -1;
    matched_beats = 0;
    last_beat_cycle = -100;
    core_pin_history = '1;
    pg_pin_history = '0;
    core_known = 0;
    core_known_cycles = 0;
    for (int i = 0; i < TABLE_SIZE; i++) Beats::mismatch[i] = 0;

    hypotheses.delete();
    h = new;
    h.start(depth_range(SYNC_MIN, CORE_RESET_LAG_MAX), depth_range(SYNC_MIN, SYNC_MAX));
    hypotheses.push_back(h);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    if (!$value$plusargs("axi_offset_ps=%d", axi_offset_ps)) axi_offset_ps = offset_for(test_name);
    cycle_limit = (test_name == "saturate") ? 160000 : 60000;
    // At 0 ps both clocks would rise in one time step, where zero-delay simulation orders the two
    // domains by delta cycles rather than by the hold margin that the timing closes, so 1 ps is the
    // smallest offset used.
    if (axi_offset_ps < 1) axi_offset_ps = 1;
    if (axi_offset_ps > 150) axi_offset_ps = 150;
    void'($urandom(seed * 7919 + test_name.len()));
    Code::build();
    initialise();
    self_test();
    $display("run %s, seed %0d, core_clk %.6f ns, axi_clk %0d ps after the core edge", test_name, seed,
             period_ns, axi_offset_ps);

    fork
      run_clocks();
    join_none
    start_run();

    case (test_name)
      "sustained": test_sustained();
      "workload": test_workload();
      "errors": test_errors();
      "mismatch": test_mismatch();
      "csr": test_csr();
      "saturate": test_saturate();
      "power": test_power();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "random": test_random();
      "capture": test_capture();
      default: report($sformatf("unknown test %s", test_name));
    endcase

    traffic_mode = TRAFFIC_IDLE;
    core_step(LATENCY + COUNT_DELAY + 8);
    if (access_open) report("a transfer is still open at the end of the run");
    finish_run();
  end
endmodule
