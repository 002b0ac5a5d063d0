// Self-checking top-level testbench of fhc_slice, one scenario per +test run
module fhc_slice_tb;

  // Timing figures of the interface specification
  localparam longint EGRESS_DELAY = 576;
  localparam longint QUARTERS_PER_WORD = 9;
  localparam longint FIRST_STROBE_FAST = 2308;
  localparam longint SYMBOL_LONG_QUARTERS = 10008;
  localparam longint SYMBOL_NORMAL_QUARTERS = 9864;
  localparam longint QUARTERS_PER_HALF_SUBFRAME = 138240;
  localparam longint QUARTERS_PER_FRAME = 2764800;
  localparam longint SAMPLES_LONG = 1112;
  localparam longint SAMPLES_NORMAL = 1096;
  localparam longint SAMPLES_PER_HALF_SUBFRAME = 15360;
  localparam longint SAMPLES_PER_FRAME = 307200;
  localparam longint FAST_PER_FRAME = 11059200;
  localparam longint DRAIN30_START = 572;
  localparam int RST_MIN_FAST = 128;
  localparam int PRESET_MIN_PCLK = 4;
  localparam longint QUIET_WITHIN_FAST = 16;
  localparam longint FRAME_STROBE_GAP = 8;
  localparam longint TWIDDLE_WAIT_QUARTERS = 2600;

  // SATURATED reads 1 from the fourth rising apb_pclk edge after the quarter edge that sets it
  localparam int SATURATED_LAG_PCLK = 4;

  localparam realtime APB_PERIOD = 10ns;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EAXC0 = 12'h010;
  localparam logic [11:0] ADDR_SCALE30 = 12'h020;
  localparam logic [11:0] ADDR_SCALE15 = 12'h024;
  localparam logic [11:0] ADDR_NCO0 = 12'h030;
  localparam logic [11:0] ADDR_DROP_MALFORMED = 12'h040;
  localparam logic [11:0] ADDR_ROTATION = 12'h080;
  localparam logic [11:0] ADDR_TWIDDLE30 = 12'h400;
  localparam logic [11:0] ADDR_TWIDDLE15 = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4648_4331;

  localparam int STATUS_FAST_RESET = 0;
  localparam int STATUS_ALIGNED = 1;
  localparam int STATUS_FRAME_ERR = 2;
  localparam int STATUS_SYMBOL_ERR = 3;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam int STATUS_SATURATED = 5;

  localparam int CLASS_REGISTER = 0;
  localparam int CLASS_COUNTER = 1;
  localparam int CLASS_TWIDDLE = 2;
  localparam int CLASS_UNMAPPED = 3;

  // Vector store sizes
  localparam int MAX_BEATS = 65536;
  localparam int MAX_APB = 16384;
  localparam int MAX_WORDS = 65536;

  // Run selection
  string test_name = "workload";
  string case_name = "";
  string fault = "";
  real period_ns = 0.904224;
  int phase = 0;
  int word_limit = 0;
  int gaps = 0;
  int fault_symbol = 1;
  int commit_lead = -1;
  int strobe_delay = -1;

  // Clocks
  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;
  realtime fast_half = 0.452112ns;

  // DUT ports
  logic rst_n = 1'b1;
  logic frame_strobe = 1'b0;
  logic symbol_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] egress_data;
  logic egress_strobe;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  fhc_slice dut (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .frame_strobe(frame_strobe),
    .symbol_strobe(symbol_strobe),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .egress_data(egress_data),
    .egress_strobe(egress_strobe),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error log
  int errors = 0;
  string first_error = "";
  longint fast_edge = -1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 30)
      $display("ERROR %s (fast edge %0d)", message, fast_edge);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // Fast clock from +period_ns and an asynchronous APB clock
  initial begin : fast_clock
    real requested;
    requested = 0.0;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    fast_half = period_ns * 0.5ns;
    // verilator lint_off ZERODLY
    forever begin
      #(fast_half);
      clk_fast = ~clk_fast;
    end
    // verilator lint_on ZERODLY
  end

  // The APB clock starts at an offset that is no multiple of the fast period, so its edges walk
  // through every phase of the fast clock during a run.
  // A task may lengthen one low phase by apb_low_stretch to place the next rising edge. It is read half a
  // period after the falling edge, so a task woken by that edge sets it in time.
  realtime apb_low_stretch = 0;

  initial begin : apb_clock
    #(3.217ns);
    forever begin
      #(APB_PERIOD / 2);
      if (apb_low_stretch > 0) begin
        // verilator lint_off ZERODLY
        #(apb_low_stretch);
        // verilator lint_on ZERODLY
        apb_low_stretch = 0;
      end
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2);
      apb_pclk = 1'b0;
    end
  end

  always @(posedge clk_fast) begin
    fast_edge = fast_edge + 1;
    fast_period_seen = $realtime - fast_rise_time;
    fast_rise_time = $realtime;
    if (aligned && limited_from >= 0 && !limited_strobe_seen &&
        fast_edge == q0 + 4 * (EGRESS_DELAY + QUARTERS_PER_WORD * limited_from)) begin
      limited_strobe_seen = 1'b1;
      limited_strobe_time = $realtime;
      rises_at_limited_strobe = apb_rises;
    end
  end

  // Last rising pclk edge that sampled a setup phase
  realtime setup_rise_time = 0;

  always @(posedge apb_pclk)
    if (apb_psel === 1'b1 && apb_penable === 1'b0)
      setup_rise_time = $realtime;

  // An APB edge at the same instant as the strobe does not count as after it.
  always @(posedge apb_pclk) begin
    apb_rises++;
    apb_rise_time = $realtime;
    if (limited_strobe_seen && $realtime > limited_strobe_time)
      rises_after_limited_strobe++;
  end

  // Watchdog
  longint watchdog_edges = 400000;

  always @(negedge clk_fast) begin
    if (fast_edge > watchdog_edges) begin
      fail($sformatf("watchdog: run still going at fast edge %0d", fast_edge));
      finish_run();
    end
    if (errors >= 200)
      finish_run();
  end

  // Alignment state kept from our own count of fast edges
  bit aligned = 1'b0;
  longint e0 = 0;
  longint q0 = 0;
  int alignments = 0;
  longint rst_fall_edge = -1;
  longint rst_rise_edge = -1;
  longint quiet_from = -1;
  bit random_idle = 1'b0;

  // First word of this alignment with a limited value, -1 for none; rst_n clears SATURATED
  longint limited_from = -1;

  // The strobe of that word and the rising apb_pclk edges after it, from the bench's own clocks
  bit limited_strobe_seen = 1'b0;
  realtime limited_strobe_time = 0;
  longint rises_at_limited_strobe = 0;
  longint rises_after_limited_strobe = 0;
  longint apb_rises = 0;
  realtime apb_rise_time = 0;
  realtime fast_rise_time = 0;
  realtime fast_period_seen = 0;

  function automatic void expect_limited_word(longint j);
    limited_from = j;
    limited_strobe_seen = 1'b0;
    rises_after_limited_strobe = 0;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic longint floor_mod(longint value, longint divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  // Quarter cycle that holds the last fast edge
  function automatic longint quarter_now();
    return floor_div(fast_edge - q0, 4);
  endfunction

  // Symbol k of the frame whose instant is quarter q, else -1
  function automatic int symbol_at(longint q);
    longint offset;
    longint half;
    longint rest;
    if (q < 0)
      return -1;
    offset = q % QUARTERS_PER_FRAME;
    half = offset / QUARTERS_PER_HALF_SUBFRAME;
    rest = offset % QUARTERS_PER_HALF_SUBFRAME;
    if (rest == 0)
      return int'(14 * half);
    if (rest < SYMBOL_LONG_QUARTERS)
      return -1;
    if ((rest - SYMBOL_LONG_QUARTERS) % SYMBOL_NORMAL_QUARTERS != 0)
      return -1;
    return int'(14 * half + 1 + (rest - SYMBOL_LONG_QUARTERS) / SYMBOL_NORMAL_QUARTERS);
  endfunction

  function automatic longint symbol_instant(int k);
    longint q;
    q = longint'(k) / 14 * QUARTERS_PER_HALF_SUBFRAME;
    if (k % 14 != 0)
      q = q + SYMBOL_LONG_QUARTERS + (longint'(k) % 14 - 1) * SYMBOL_NORMAL_QUARTERS;
    return q;
  endfunction

  // Marks of egress word j: bit 3 frame, bit 2 half-subframe, bit 1 15 kHz symbol, bit 0 30 kHz symbol
  function automatic logic [3:0] word_marks(longint j);
    longint offset;
    longint rest;
    longint k;
    offset = j % SAMPLES_PER_FRAME;
    rest = offset % SAMPLES_PER_HALF_SUBFRAME;
    if (rest == 0)
      return (offset == 0) ? 4'b1111 : 4'b0111;
    if (rest < SAMPLES_LONG || (rest - SAMPLES_LONG) % SAMPLES_NORMAL != 0)
      return 4'b0000;
    k = 1 + (rest - SAMPLES_LONG) / SAMPLES_NORMAL;
    return (k % 2 == 0) ? 4'b0011 : 4'b0001;
  endfunction

  // Symbol strobe plan: high in the quarter cycle before T_k, so that the edge T_k samples it
  function automatic bit symbol_strobe_planned(longint q);
    int k;
    k = symbol_at(q);
    if (fault == "missing" && k == fault_symbol)
      return 1'b0;
    if (fault == "early") begin
      if (k == fault_symbol)
        return 1'b0;
      if (symbol_at(q + 1) == fault_symbol)
        return 1'b1;
    end
    if (fault == "late") begin
      if (k == fault_symbol)
        return 1'b0;
      if (symbol_at(q - 1) == fault_symbol)
        return 1'b1;
    end
    return k >= 0;
  endfunction

  // Case vectors
  logic [31:0] meta [0:15];
  logic [107:0] beat_file [0:MAX_BEATS-1];
  logic [79:0] apb_file [0:MAX_APB-1];
  logic [63:0] expect_file [0:MAX_WORDS-1];

  // Words if every commit against a transform start comes after it, and per word the block of each
  // antenna-carrier (AC1 in bits 7 to 4, AC0 in 3 to 0) whose symbol may take either configuration
  logic [63:0] alternative_file [0:MAX_WORDS-1];
  logic [7:0] block_file [0:MAX_WORDS-1];
  bit alternatives = 1'b0;
  int beat_count = 0;
  int apb_count = 0;
  int expect_count = 0;
  bit case_loaded = 1'b0;

  // First and last word of the case that the combiner limits, -1 for none, as the model predicts them
  longint case_first_limited = -1;
  longint case_last_limited = -1;

  // Egress checking per alignment
  bit compare_case = 1'b0;
  longint compare_from = 0;
  longint compare_words = 0;
  longint words_seen = 0;
  longint words_compared = 0;
  longint words_zero_checked = 0;
  logic [63:0] held_word = '0;
  bit held_valid = 1'b0;
  logic status_mask_errors = 1'b0;

  // A block passes if all its fields match the new configuration or all match the old one
  localparam int MAX_BLOCKS = 16;
  real commit_leads [0:MAX_BLOCKS-1];
  int commits_at_start = 0;
  longint block_fields [0:MAX_BLOCKS-1];
  string block_new_difference [0:MAX_BLOCKS-1];
  string block_old_difference [0:MAX_BLOCKS-1];

  function automatic void clear_blocks();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_fields[b] = 0;
      block_new_difference[b] = "";
      block_old_difference[b] = "";
    end
  endfunction

  function automatic void compare_with_alternatives(longint j, logic [63:0] word);
    logic [63:0] wanted;
    logic [63:0] other;
    logic [29:0] field;
    int b;
    wanted = expect_file[j[15:0]];
    other = alternative_file[j[15:0]];
    if (word[63:60] !== wanted[63:60])
      fail($sformatf("word %0d is %h, expected marks %h", j, word, wanted[63:60]));
    for (int antenna = 0; antenna < 2; antenna++) begin
      field = word[30*antenna +: 30];
      b = int'(block_file[j[15:0]][4*antenna +: 4]);
      if (b == 0) begin
        if (field !== wanted[30*antenna +: 30])
          fail($sformatf("word %0d is %h, expected %h", j, word, wanted));
      end else begin
        block_fields[b]++;
        if (field !== wanted[30*antenna +: 30] && block_new_difference[b] == "")
          block_new_difference[b] = $sformatf("word %0d AC%0d is %h, new %h", j, antenna, field,
                                              wanted[30*antenna +: 30]);
        if (field !== other[30*antenna +: 30] && block_old_difference[b] == "")
          block_old_difference[b] = $sformatf("word %0d AC%0d is %h, old %h", j, antenna, field,
                                              other[30*antenna +: 30]);
      end
    end
  endfunction

  // Each block belongs to the commit of the same number against a transform start
  task automatic judge_blocks();
    int blocks;
    blocks = 0;
    for (int b = 1; b < MAX_BLOCKS; b++) begin
      if (block_fields[b] == 0)
        continue;
      blocks++;
      if (block_new_difference[b] == "")
        $display("block %0d, setup %0.1f fast cycles ahead: %0d fields, new configuration whole", b,
                 commit_leads[b], block_fields[b]);
      else if (block_old_difference[b] == "")
        $display("block %0d, setup %0.1f fast cycles ahead: %0d fields, old configuration whole", b,
                 commit_leads[b], block_fields[b]);
      else
        fail($sformatf("block %0d, setup %0.1f fast cycles ahead, matches neither configuration whole: %s; %s", b,
                       commit_leads[b], block_new_difference[b], block_old_difference[b]));
    end
    if (blocks != commits_at_start)
      fail($sformatf("%0d blocks compared for %0d commits against a transform start", blocks, commits_at_start));
  endtask

  // Egress samples kept for comparisons between symbols
  localparam int RECORD_WORDS = 4400;
  bit record_words = 1'b0;
  logic [59:0] recorded [0:RECORD_WORDS-1];

  // Strobe spacing over the run
  longint strobe_count = 0;
  longint strobe_first_q = 0;
  longint strobe_last_q = 0;
  longint strobe_prev_edge = -1;
  longint spacing_min = 0;
  longint spacing_max = 0;
  longint first_strobe_edge = -1;
  bit strobe_prev = 1'b0;

  // Ingress beats
  typedef struct {
    longint cycle;
    bit last;
    logic [7:0] keep;
    logic [63:0] data;
    int index;
    int length;
    bit timed;
  } beat_t;

  beat_t beat_queue [$];
  bit drive_valid = 1'b0;
  bit ready_at_edge = 1'b0;
  int gap_left = 0;
  longint beats_accepted = 0;
  longint first_accept_q = -1;
  longint last_accept_q = -1;
  longint timed_beats = 0;
  int driven_index = 0;
  int driven_length = 0;
  logic tready_quarter = 1'b0;

  task automatic drive_idle_ingress();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
  endtask

  task automatic drive_random_ingress();
    s_axis_tvalid = 1'($urandom);
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
  endtask

  // Monitors and quarter-rate drivers, all at the falling fast edge
  always @(negedge clk_fast) begin : fast_monitor
    longint rel;
    longint m;
    longint step;
    longint j;
    logic [63:0] wanted;
    bit strobe_expected;
    int k;

    scan_in = 8'($urandom);

    if (rst_fall_edge >= 0 && fast_edge >= rst_fall_edge + QUIET_WITHIN_FAST && scan_out !== 8'h00)
      fail($sformatf("scan_out %h with scan_mode low", scan_out));

    // Quiet ports while in reset
    if (!aligned && quiet_from >= 0 && fast_edge >= quiet_from) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while the datapath is in reset");
      if (egress_strobe !== 1'b0)
        fail("egress_strobe high while the datapath is in reset");
    end

    if (aligned) begin
      rel = fast_edge - q0;
      m = floor_div(rel, 4);
      step = floor_mod(rel, 4);

      // Port opening: tready sampled 0 up to edge Q_2 and 1 at edge Q_3
      if (m <= 1 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready sampled high at edge Q_%0d", m + 1));
      if (m == 2 && s_axis_tready !== 1'b1)
        fail("s_axis_tready sampled low at edge Q_3");
      if (step == 0)
        tready_quarter = s_axis_tready;
      else if (m >= 0 && s_axis_tready !== tready_quarter)
        fail($sformatf("s_axis_tready changed inside quarter cycle Q_%0d", m));

      // Egress cadence, marks and words
      strobe_expected = (m >= EGRESS_DELAY) && ((m - EGRESS_DELAY) % QUARTERS_PER_WORD == 0);
      if (egress_strobe !== strobe_expected)
        fail($sformatf("egress_strobe %b in quarter cycle Q_%0d, expected %b", egress_strobe, m, strobe_expected));
      if (egress_strobe === 1'b1 && !strobe_prev) begin
        if (first_strobe_edge < 0)
          first_strobe_edge = fast_edge - e0;
        if (strobe_prev_edge >= 0) begin
          if (strobe_count == 1 || fast_edge - strobe_prev_edge < spacing_min)
            spacing_min = fast_edge - strobe_prev_edge;
          if (strobe_count == 1 || fast_edge - strobe_prev_edge > spacing_max)
            spacing_max = fast_edge - strobe_prev_edge;
        end
        if (strobe_count == 0)
          strobe_first_q = m;
        strobe_last_q = m;
        strobe_count++;
        strobe_prev_edge = fast_edge;
      end
      strobe_prev = (egress_strobe === 1'b1);
      if (strobe_expected && step == 0) begin
        j = (m - EGRESS_DELAY) / QUARTERS_PER_WORD;
        words_seen++;
        held_word = egress_data;
        held_valid = 1'b1;
        if (record_words && j < RECORD_WORDS)
          recorded[j] = egress_data[59:0];
        if (egress_data[63:60] !== word_marks(j))
          fail($sformatf("word %0d marks %b, expected %b", j, egress_data[63:60], word_marks(j)));
        if (compare_case && j >= compare_from && j < compare_words) begin
          wanted = expect_file[j[15:0]];
          if (alternatives && block_file[j[15:0]] != 8'h00)
            compare_with_alternatives(j, egress_data);
          else if (egress_data !== wanted)
            fail($sformatf("word %0d is %h, expected %h", j, egress_data, wanted));
          words_compared++;
        end else if (j < SAMPLES_LONG) begin
          // Symbol 0 of both parts leaves as zero samples, so every word before symbol 1 is marks only
          if (egress_data[59:0] !== 60'h0)
            fail($sformatf("word %0d is %h, expected zero samples", j, egress_data));
          words_zero_checked++;
        end
      end else if (held_valid && egress_data !== held_word) begin
        fail($sformatf("egress_data changed between strobes in quarter cycle Q_%0d", m));
        held_word = egress_data;
      end

      // Symbol strobe at every T_k
      if (step == 3) begin
        k = symbol_at(m + 1);
        if (k >= 0)
          $display("symbol %0d T_%0d = Q_%0d symbol_strobe %b", k, k, m + 1, symbol_strobe);
      end
      if (step == 0)
        symbol_strobe = symbol_strobe_planned(m + 1);

      // Ingress handshake: the edge that starts Q_m samples the values held in quarter cycle m-1
      if (step == 3)
        ready_at_edge = (s_axis_tready === 1'b1);
      if (step == 0) begin
        if (drive_valid && ready_at_edge) begin
          beats_accepted++;
          if (first_accept_q < 0)
            first_accept_q = m - 1;
          last_accept_q = m - 1;

          // A beat next to a window edge must be taken at the edge that the case was computed for
          if (beat_queue[0].timed) begin
            timed_beats++;
            if (m != beat_queue[0].cycle + 1)
              fail($sformatf("timed beat offered from Q_%0d taken at edge Q_%0d, the case needs Q_%0d",
                             beat_queue[0].cycle, m, beat_queue[0].cycle + 1));
          end

          // Gaps go inside packets only, and not while the beats run late, so that no section leaves its window
          if (gaps != 0 && !beat_queue[0].last && (beats_accepted % 5) < 2 && beat_queue.size() > 1 &&
              m - beat_queue[1].cycle < 64)
            gap_left = 1 + int'(beats_accepted % 2);
          void'(beat_queue.pop_front());
        end
        if (gap_left > 0) begin
          gap_left--;
          drive_valid = 1'b0;
          drive_idle_ingress();
        end else if (beat_queue.size() > 0 && beat_queue[0].cycle <= m) begin
          drive_valid = 1'b1;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beat_queue[0].data;
          s_axis_tkeep = beat_queue[0].keep;
          s_axis_tlast = beat_queue[0].last;
          driven_index = beat_queue[0].index;
          driven_length = beat_queue[0].length;
        end else begin
          drive_valid = 1'b0;
          drive_idle_ingress();
        end
      end
    end else begin
      drive_valid = 1'b0;
      strobe_prev = 1'b0;
      if (random_idle) begin
        drive_random_ingress();
        symbol_strobe = 1'($urandom);
        if (!rst_n || rst_fall_edge < 0)
          frame_strobe = 1'($urandom);
      end else begin
        drive_idle_ingress();
        symbol_strobe = 1'b0;
      end
    end
  end

  // APB master: drives at the falling pclk edge, reads what the next rising edge samples
  bit apb_lock = 1'b0;
  realtime apb_free_at = -1.0;
  int apb_hang_limit = 4000;
  int apb_in_reset_limit = 2;

  function automatic int addr_class(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= ADDR_TWIDDLE30)
      return CLASS_TWIDDLE;
    if (word >= ADDR_DROP_MALFORMED && word <= 12'h04C)
      return CLASS_COUNTER;
    if (word <= ADDR_STATUS)
      return CLASS_REGISTER;
    if (word >= ADDR_EAXC0 && word <= ADDR_SCALE15)
      return CLASS_REGISTER;
    if (word == ADDR_NCO0 || word == 12'h034)
      return CLASS_REGISTER;
    if (word >= ADDR_ROTATION && word <= 12'h0BC && word[3:2] != 2'b11)
      return CLASS_REGISTER;
    return CLASS_UNMAPPED;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= ADDR_EAXC0 && word <= 12'h01C)
      return 32'h0001_FFFF;
    if (word == ADDR_SCALE30)
      return 32'h0000_03FF;
    if (word == ADDR_SCALE15)
      return 32'h0000_01FF;
    if (word == ADDR_NCO0 || word == 12'h034)
      return 32'h0000_07FF;
    if (word >= ADDR_ROTATION && word <= 12'h0BC && word[3:2] != 2'b11)
      return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_ID)
      return ID_VALUE;
    if (word == ADDR_SCALE30)
      return 32'h0000_03FF;
    if (word == ADDR_SCALE15)
      return 32'h0000_01FF;
    return 32'h0;
  endfunction

  task automatic apb_idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output int waits);
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    if ($realtime != apb_free_at)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < apb_hang_limit) begin
      waits++;
      @(negedge apb_pclk);
    end
    rdata = apb_prdata;
    err = (apb_pslverr === 1'b1);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready hang on %s of %h", write ? "write" : "read", addr));
      finish_run();
    end
    @(negedge apb_pclk);
    apb_idle_bus();
    apb_free_at = $realtime;
    apb_lock = 1'b0;
  endtask

  // Checked accesses: registers have exactly one wait state
  task automatic apb_check_waits(logic [11:0] addr, int waits);
    if (addr_class(addr) == CLASS_REGISTER && waits != 1)
      fail($sformatf("register access %h took %0d wait states, expected 1", addr, waits));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int waits;
    apb_xfer(1'b1, addr, data, rdata, err, waits);
    apb_check_waits(addr, waits);
    if (err)
      fail($sformatf("write %h to %h completed with pslverr", data, addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    int waits;
    apb_xfer(1'b0, addr, 32'h0, data, err, waits);
    apb_check_waits(addr, waits);
    if (err)
      fail($sformatf("read of %h completed with pslverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr, logic [31:0] wdata, int max_waits);
    logic [31:0] rdata;
    bit err;
    int waits;
    apb_xfer(write, addr, wdata, rdata, err, waits);
    if (!err)
      fail($sformatf("%s of %h completed without pslverr", write ? "write" : "read", addr));
    if (waits > max_waits)
      fail($sformatf("%s of %h took %0d wait states to fail, at most %0d allowed", write ? "write" : "read",
                     addr, waits, max_waits));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status_bit(int bit_index, bit value, string name);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS.%s is %b, expected %b (STATUS %h)", name, status[bit_index], value, status));
  endtask

  // Poll STATUS until a bit takes a value
  task automatic wait_status_bit(int bit_index, bit value, string name, int tries);
    logic [31:0] status;
    int count;
    count = 0;
    status = '0;
    do begin
      read_status(status);
      count++;
    end while (status[bit_index] !== value && count < tries);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS.%s still %b after %0d reads", name, status[bit_index], count));
  endtask

  // Resets
  task automatic reset_fast(int low_cycles);
    @(negedge clk_fast);
    rst_n = 1'b0;
    rst_fall_edge = fast_edge + 1;
    expect_limited_word(-1);
    quiet_from = rst_fall_edge + QUIET_WITHIN_FAST;
    aligned = 1'b0;
    held_valid = 1'b0;
    compare_case = 1'b0;
    compare_from = 0;
    beat_queue.delete();
    gap_left = 0;
    repeat (low_cycles) @(negedge clk_fast);
    rst_n = 1'b1;
    frame_strobe = 1'b0;
    rst_rise_edge = fast_edge + 1;
  endtask

  task automatic reset_apb(int low_cycles);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_idle_bus();
    repeat (low_cycles) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // The first access after each APB reset starts in the first cycle after the release edge
  task automatic reset_apb_then_read_id(int low_cycles);
    while (apb_lock)
      @(negedge apb_pclk);
    reset_apb(low_cycles);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic reset_both(int fast_cycles, int apb_cycles);
    fork
      reset_fast(fast_cycles);
      reset_apb_then_read_id(apb_cycles);
    join
  endtask

  // Frame strobe sampled at the next fast edge; the first after a reset defines E0
  task automatic send_frame_strobe(bit align);
    @(negedge clk_fast);
    if (align && rst_rise_edge >= 0 && fast_edge + 1 < rst_rise_edge + FRAME_STROBE_GAP)
      fail("bench sent the alignment strobe too soon after rst_n");
    frame_strobe = 1'b1;
    if (align) begin
      e0 = fast_edge + 1;
      q0 = e0 + 4;
      aligned = 1'b1;
      alignments++;
      held_valid = 1'b0;
      first_accept_q = -1;
      strobe_prev = 1'b0;
      strobe_prev_edge = -1;
      first_strobe_edge = -1;
      words_seen = 0;
    end
    @(negedge clk_fast);
    frame_strobe = 1'b0;
  endtask

  task automatic wait_fast(int cycles);
    repeat (cycles) @(negedge clk_fast);
  endtask

  // Wait for the falling fast edge after edge Q_m
  task automatic wait_quarter(longint m);
    while (!aligned || fast_edge < q0 + 4 * m)
      @(negedge clk_fast);
  endtask

  // Case files
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s has no vector files under %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "meta.hex"}, meta);
    beat_count = int'(meta[0]);
    apb_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    if (beat_count > MAX_BEATS || apb_count > MAX_APB || expect_count > MAX_WORDS) begin
      fail($sformatf("case %s is larger than the bench stores", name));
      finish_run();
    end
    if (beat_count > 0) begin
      if (!file_exists({folder, "beats.hex"})) begin
        fail($sformatf("case %s has no beats.hex", name));
        finish_run();
      end
      $readmemh({folder, "beats.hex"}, beat_file, 0, beat_count - 1);
    end
    if (apb_count > 0) begin
      if (!file_exists({folder, "apb.hex"})) begin
        fail($sformatf("case %s has no apb.hex", name));
        finish_run();
      end
      $readmemh({folder, "apb.hex"}, apb_file, 0, apb_count - 1);
    end
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expect_file, 0, expect_count - 1);
    alternatives = file_exists({folder, "alternative.hex"});
    if (alternatives) begin
      if (!file_exists({folder, "blocks.hex"})) begin
        fail($sformatf("case %s has alternative.hex without blocks.hex", name));
        finish_run();
      end
      $readmemh({folder, "alternative.hex"}, alternative_file, 0, expect_count - 1);
      $readmemh({folder, "blocks.hex"}, block_file, 0, expect_count - 1);
    end
    clear_blocks();
    commits_at_start = 0;

    // Word 0 always carries zero samples, so a 0 here is a meta.hex written without the prediction.
    if (meta[9] == 32'h0 || meta[10] == 32'h0) begin
      fail($sformatf("case %s has no prediction of STATUS.SATURATED in meta.hex", name));
      finish_run();
    end
    case_first_limited = (meta[9] == 32'hFFFF_FFFF) ? -1 : longint'(meta[9]);
    case_last_limited = (meta[10] == 32'hFFFF_FFFF) ? -1 : longint'(meta[10]);
    case_loaded = 1'b1;
    $display("case %s: %0d beats, %0d APB operations, %0d words, HB1_TAPS %0d, end at Q_%0d", name, beat_count,
             apb_count, expect_count, meta[7], meta[8]);
  endtask

  task automatic queue_case_beats();
    int start;
    start = 0;
    for (int i = 0; i < beat_count; i++) begin
      beat_t beat;
      beat.cycle = longint'(beat_file[i][107:76]);
      beat.last = beat_file[i][72];
      beat.keep = beat_file[i][71:64];
      beat.data = beat_file[i][63:0];
      beat.index = i - start;
      beat.length = 0;
      beat.timed = beat_file[i][73];
      beat_queue.push_back(beat);
      if (beat.last)
        start = i + 1;
    end
  endtask

  localparam int PREOPS_ALL = 0;
  localparam int PREOPS_TWIDDLE = 1;
  localparam int PREOPS_CONFIG = 2;

  task automatic case_apb_op(int i);
    logic [31:0] cycle;
    logic [3:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    {cycle, op, addr, data} = apb_file[i];
    mask = 32'hFFFF_FFFF;
    if (status_mask_errors && {addr[11:2], 2'b00} == ADDR_STATUS)
      mask = ~(32'h1 << STATUS_FRAME_ERR | 32'h1 << STATUS_SYMBOL_ERR);
    case (op)
      4'd1: apb_write(addr, data);
      4'd2: apb_expect(addr, data, mask);
      4'd3: apb_expect_error(1'b1, addr, data, apb_hang_limit);
      4'd4: commit_at_start(longint'(cycle), (commit_lead >= 0) ? commit_lead : int'(data));
      default: fail($sformatf("APB operation %0d has unknown code %0d", i, op));
    endcase
  endtask

  task automatic case_preops(int which);
    for (int i = 0; i < apb_count; i++) begin
      logic [31:0] cycle;
      logic [11:0] addr;
      bit twiddle;
      cycle = apb_file[i][79:48];
      addr = apb_file[i][43:32];
      twiddle = addr >= ADDR_TWIDDLE30;
      if (cycle == 32'hFFFF_FFFF && (which == PREOPS_ALL || (which == PREOPS_TWIDDLE) == twiddle))
        case_apb_op(i);
    end
  endtask

  // Timed APB operations start at or after their quarter edge. A commit against a transform start
  // starts early enough for its own placement.
  task automatic case_timed_ops(longint last_q);
    for (int i = 0; i < apb_count; i++) begin
      longint cycle;
      cycle = longint'(apb_file[i][79:48]);
      if (apb_file[i][47:44] == 4'd4)
        cycle = cycle - 40;
      if (apb_file[i][79:48] != 32'hFFFF_FFFF && cycle <= last_q) begin
        while (quarter_now() < cycle)
          @(negedge apb_pclk);
        case_apb_op(i);
      end
    end
  endtask

  // Part and symbol whose transform starts at Q_start, from the drain offsets of each part
  function automatic string transform_symbol(longint start);
    longint l15;
    int k;
    k = symbol_at(start + 3000 - DRAIN30_START);
    if (k >= 0)
      return $sformatf("30 kHz symbol %0d", k);
    l15 = 9 * longint'(meta[7]) + 60;
    k = symbol_at(start + 3000 + l15 - EGRESS_DELAY);
    if (k >= 0 && k % 2 == 0)
      return $sformatf("15 kHz symbol %0d", k / 2);
    return "no symbol";
  endfunction

  // COMMIT with its setup phase sampled by the last rising pclk edge that comes at least `lead` fast
  // cycles before the transform start edge Q_start.
  // With +lead we stretch the pclk low phase before that edge, so that it comes lead + 0.5 fast cycles
  // ahead. The free-running edges alone give one lead in every 11 fast cycles, and the half cycle keeps
  // the edge apart from every fast edge.
  task automatic commit_at_start(longint start, int lead);
    realtime start_time;
    realtime setup_time;
    real wanted;
    real ahead;
    int index;
    logic [31:0] rdata;
    bit err;
    int waits;
    wanted = (commit_lead >= 0) ? real'(lead) + 0.5 : real'(lead);
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    forever begin
      @(negedge apb_pclk);
      start_time = fast_rise_time + (q0 + 4 * start - fast_edge) * fast_period_seen;
      setup_time = $realtime + APB_PERIOD / 2;
      ahead = (start_time - setup_time) / fast_period_seen;
      if (ahead < wanted) begin
        fail($sformatf("commit for the transform start at Q_%0d came %0.1f fast cycles ahead, %0d wanted", start,
                       ahead, lead));
        break;
      end
      if (ahead - APB_PERIOD / fast_period_seen < wanted) begin
        if (commit_lead >= 0)
          apb_low_stretch = (ahead - wanted) * fast_period_seen;
        break;
      end
    end
    commits_at_start++;
    index = commits_at_start;

    apb_free_at = $realtime;
    apb_lock = 1'b0;
    apb_xfer(1'b1, ADDR_CONTROL, 32'h1, rdata, err, waits);
    apb_check_waits(ADDR_CONTROL, waits);

    // setup from the pclk edge that sampled it
    ahead = (start_time - setup_rise_time) / fast_period_seen;
    if (index < MAX_BLOCKS)
      commit_leads[index] = ahead;
    $display("commit %0d: setup %0.2f fast cycles before the transform start at Q_%0d (%s)", index, ahead, start,
             transform_symbol(start));
    if (err)
      fail($sformatf("commit %0d against the transform start at Q_%0d completed with pslverr", index, start));
  endtask

  // Twiddle word the case loads before the frame strobe
  function automatic logic [31:0] case_twiddle(logic [11:0] addr);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < apb_count; i++)
      if (apb_file[i][79:48] == 32'hFFFF_FFFF && apb_file[i][47:44] == 4'd1 &&
          apb_file[i][43:34] == addr[11:2])
        value = apb_file[i][31:0];
    return value;
  endfunction

  function automatic logic [31:0] case_register(logic [11:0] addr, logic [31:0] default_value);
    logic [31:0] value;
    value = default_value;
    for (int i = 0; i < apb_count; i++)
      if (apb_file[i][79:48] == 32'hFFFF_FFFF && apb_file[i][47:44] == 4'd1 &&
          apb_file[i][43:34] == addr[11:2])
        value = apb_file[i][31:0];
    return value;
  endfunction

  task automatic expect_counters(logic [15:0] malformed, logic [15:0] eaxc, logic [15:0] early, logic [15:0] late);
    apb_expect(12'h040, {16'h0, malformed}, 32'hFFFF_FFFF);
    apb_expect(12'h044, {16'h0, eaxc}, 32'hFFFF_FFFF);
    apb_expect(12'h048, {16'h0, early}, 32'hFFFF_FFFF);
    apb_expect(12'h04C, {16'h0, late}, 32'hFFFF_FFFF);
  endtask

  // Common start: random inputs, then both resets together at their minimum lengths
  task automatic power_up(bit random_start, int fast_cycles);
    random_idle = random_start;
    if (random_start) begin
      repeat (64) begin
        @(negedge apb_pclk);
        apb_psel = 1'($urandom);
        apb_penable = 1'($urandom);
        apb_pwrite = 1'($urandom);
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
      end
      apb_idle_bus();
    end
    reset_both(fast_cycles, PRESET_MIN_PCLK);
  endtask

  // Case flow: load, reset, configure, align, apply, compare
  longint case_end_q = 0;

  task automatic case_setup(bit random_start);
    load_case(case_name);
    compare_words = (word_limit > 0 && word_limit < expect_count) ? longint'(word_limit) : longint'(expect_count);
    case_end_q = (word_limit > 0 && word_limit < expect_count) ? EGRESS_DELAY + QUARTERS_PER_WORD * word_limit + 8 :
                 longint'(meta[8]);
    if (case_end_q < EGRESS_DELAY + QUARTERS_PER_WORD * compare_words)
      case_end_q = EGRESS_DELAY + QUARTERS_PER_WORD * compare_words + 8;
    watchdog_edges = fast_edge + 4 * case_end_q + 600000;
    power_up(random_start, RST_MIN_FAST);
    random_idle = 1'b0;
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    expect_status_bit(STATUS_ALIGNED, 1'b0, "ALIGNED");
    apb_expect_error(1'b0, ADDR_DROP_MALFORMED, 32'h0, apb_in_reset_limit);
  endtask

  // meta.hex line 12, where a case has it, delays the frame strobe by that many fast cycles, which moves
  // its transform starts against the APB clock
  task automatic case_start();
    beat_queue.delete();
    queue_case_beats();
    compare_case = 1'b1;
    expect_limited_word(case_first_limited);
    words_compared = 0;
    wait_fast((strobe_delay >= 0) ? strobe_delay : int'(meta[11]));
    send_frame_strobe(1'b1);
    fork
      case_timed_ops(case_end_q);
    join_none
  endtask

  task automatic case_finish(bit check_counters);
    wait_quarter(case_end_q);
    while (apb_lock)
      @(negedge apb_pclk);
    if (words_compared != compare_words)
      fail($sformatf("compared %0d words, expected %0d", words_compared, compare_words));
    if (beat_queue.size() != 0 && check_counters)
      fail($sformatf("%0d beats were never accepted", beat_queue.size()));
    if (check_counters)
      expect_counters(meta[3][15:0], meta[4][15:0], meta[5][15:0], meta[6][15:0]);
    if (alternatives && words_compared == compare_words && compare_words == longint'(expect_count))
      judge_blocks();
    $display("compared %0d egress words, %0d beats accepted, %0d timed beats", words_compared, beats_accepted,
             timed_beats);
  endtask

  task automatic print_cadence();
    if (strobe_count < 2) begin
      fail("fewer than two egress strobes, no cadence to measure");
      return;
    end
    if ((strobe_last_q - strobe_first_q) % (strobe_count - 1) == 0)
      $display("FIGURE quarter_cycles_per_word %0d", (strobe_last_q - strobe_first_q) / (strobe_count - 1));
    else
      $display("FIGURE quarter_cycles_per_word %0.4f",
               real'(strobe_last_q - strobe_first_q) / real'(strobe_count - 1));
    if (spacing_min != 4 * QUARTERS_PER_WORD || spacing_max != 4 * QUARTERS_PER_WORD)
      fail($sformatf("egress strobe spacing %0d to %0d fast cycles, expected 36", spacing_min, spacing_max));
  endtask

  // SATURATED for a read whose last rising pclk edge has just passed: 0 if that edge came before the
  // strobe of the first limited word, 1 from the fourth edge after it, and -1 where either value is right
  function automatic int saturated_wanted();
    if (!aligned || limited_from < 0 || !limited_strobe_seen)
      return 0;
    if (rises_after_limited_strobe == 0)
      return (apb_rise_time < limited_strobe_time) ? 0 : -1;
    if (rises_after_limited_strobe >= SATURATED_LAG_PCLK)
      return 1;
    return -1;
  endfunction

  task automatic expect_status_clean();
    logic [31:0] status;
    int saturated;
    read_status(status);
    saturated = saturated_wanted();
    if (status[4:0] !== 5'b00010)
      fail($sformatf("STATUS %h at the end, expected 00010 in bits 4 to 0", status));
    if (saturated >= 0 && status[STATUS_SATURATED] !== 1'(saturated))
      fail($sformatf("STATUS %h at the end, expected SATURATED %0d", status, saturated));
  endtask

  // Run 1: sustained workload
  task automatic run_workload();
    if (case_name == "")
      case_name = "workload";
    case_setup(1'b0);
    case_preops(PREOPS_ALL);
    case_start();
    case_finish(word_limit == 0);
    expect_status_clean();
    print_cadence();
  endtask

  // Runs 2 to 5: reset release at four fast-clock phases
  task automatic run_reset_phase();
    longint release_edge;
    int words;
    words = (word_limit > 0) ? word_limit : 1120;
    watchdog_edges = 4000 + FIRST_STROBE_FAST + 36 * longint'(words) + 20000;
    power_up(1'b1, RST_MIN_FAST + 13 + phase);
    random_idle = 1'b0;
    release_edge = rst_rise_edge;
    while (fast_edge + 1 < release_edge + 200)
      @(negedge clk_fast);
    send_frame_strobe(1'b1);
    $display("rst_n released at fast edge %0d, E0 at fast edge %0d (release + %0d), phase %0d", release_edge, e0,
             e0 - release_edge, phase);
    wait_quarter(EGRESS_DELAY + QUARTERS_PER_WORD * words + 2);
    $display("first egress_strobe at E0 + %0d fast cycles", first_strobe_edge);
    if (first_strobe_edge != FIRST_STROBE_FAST)
      fail($sformatf("first egress_strobe at E0 + %0d, expected E0 + %0d", first_strobe_edge, FIRST_STROBE_FAST));
    $display("FIGURE first_strobe_fast_cycles %0d", first_strobe_edge);
    if (words_seen < longint'(words))
      fail($sformatf("saw %0d egress words, expected %0d", words_seen, words));
    expect_status_clean();
    print_cadence();
  endtask

  // Own packets for the reset scenarios
  logic [15:0] own_eaxc = 16'h0;
  logic [15:0] other_eaxc = 16'h0;
  int own_sequence = 0;

  // Beats of one packet from its bytes, the last beat keeping only the bytes it holds
  task automatic queue_bytes(byte unsigned bytes [$], longint cycle);
    int beats;
    beats = (bytes.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.cycle = cycle;
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < 8; i++)
        if (8 * b + i < bytes.size()) begin
          beat.data[8*i +: 8] = bytes[8 * b + i];
          beat.keep[i] = 1'b1;
        end
      beat.last = (b == beats - 1);
      beat.index = b;
      beat.length = beats;
      beat.timed = 1'b0;
      beat_queue.push_back(beat);
    end
  endtask

  // eCPRI and O-RAN headers of a packet of the given total length
  task automatic push_headers(ref byte unsigned bytes [$], input logic [15:0] eaxc, input int symbol,
                              input int total, input bit bad_header);
    int symbol_id;
    symbol_id = (symbol / 28) * 4096 + ((symbol % 28) / 14) * 64 + symbol % 14;
    bytes.push_back(bad_header ? 8'h00 : 8'h10);
    bytes.push_back(8'h00);
    bytes.push_back(8'((total - 4) >> 8));
    bytes.push_back(8'(total - 4));
    bytes.push_back(eaxc[15:8]);
    bytes.push_back(eaxc[7:0]);
    bytes.push_back(8'(own_sequence >> 8));
    bytes.push_back(8'(own_sequence));
    bytes.push_back(8'h90);
    bytes.push_back(8'h00);
    bytes.push_back(8'(symbol_id >> 8));
    bytes.push_back(8'(symbol_id));
    own_sequence++;
  endtask

  task automatic push_section(ref byte unsigned bytes [$], input int start_prb, input int prbs);
    logic [31:0] section;
    section = {12'(own_sequence), 1'b0, 1'b0, 10'(start_prb), 8'(prbs)};
    for (int i = 3; i >= 0; i--)
      bytes.push_back(section[8*i +: 8]);
  endtask

  task automatic push_random_prbs(ref byte unsigned bytes [$], input int prbs);
    for (int p = 0; p < prbs; p++) begin
      bytes.push_back(8'($urandom_range(0, 7)));
      for (int i = 0; i < 27; i++)
        bytes.push_back(8'($urandom));
    end
  endtask

  // One section of random PRBs. With present below prbs the payload ends inside the section.
  task automatic queue_packet(logic [15:0] eaxc, int symbol, int start_prb, int prbs, bit bad_header,
                              longint cycle, int present = -1);
    byte unsigned bytes [$];
    int held;
    held = (present < 0) ? prbs : present;
    push_headers(bytes, eaxc, symbol, 16 + 28 * held, bad_header);
    push_section(bytes, start_prb, prbs);
    push_random_prbs(bytes, held);
    queue_bytes(bytes, cycle);
  endtask

  // One section whose 24 mantissas per PRB all hold one value
  task automatic queue_constant_packet(logic [15:0] eaxc, int symbol, int start_prb, int prbs, int exponent,
                                       int mantissa, longint cycle);
    byte unsigned bytes [$];
    logic [215:0] packed_values;
    for (int n = 0; n < 24; n++)
      packed_values[215 - 9 * n -: 9] = 9'(mantissa);
    push_headers(bytes, eaxc, symbol, 16 + 28 * prbs, 1'b0);
    push_section(bytes, start_prb, prbs);
    for (int p = 0; p < prbs; p++) begin
      bytes.push_back(8'(exponent));
      for (int i = 0; i < 27; i++)
        bytes.push_back(packed_values[215 - 8 * i -: 8]);
    end
    queue_bytes(bytes, cycle);
  endtask

  // Many one-PRB sections for one symbol in one packet
  task automatic queue_section_train(logic [15:0] eaxc, int symbol, int sections, longint cycle);
    byte unsigned bytes [$];
    push_headers(bytes, eaxc, symbol, 12 + 32 * sections, 1'b0);
    for (int i = 0; i < sections; i++) begin
      push_section(bytes, i % 38, 1);
      push_random_prbs(bytes, 1);
    end
    queue_bytes(bytes, cycle);
  endtask

  // Both headers and nothing more: the payload size says so, but a packet must hold a section
  task automatic queue_header_only(logic [15:0] eaxc, longint cycle);
    byte unsigned bytes [$];
    push_headers(bytes, eaxc, 0, 8, 1'b0);
    repeat (4) void'(bytes.pop_back());
    queue_bytes(bytes, cycle);
  endtask

  // One beat with a bad eCPRI revision, offered from Q_2 so that edge Q_3 can take it
  task automatic queue_junk_beat(longint cycle);
    beat_t beat;
    beat.cycle = cycle;
    beat.data = {$urandom, $urandom};
    beat.data[7:0] = 8'h00;
    beat.keep = 8'hFF;
    beat.last = 1'b1;
    beat.index = 0;
    beat.length = 1;
    beat.timed = 1'b0;
    beat_queue.push_back(beat);
  endtask

  // Counted traffic between Q_3 and Q_572, while symbol 1 alone is open at 30 kHz
  task automatic queue_counted_traffic();
    queue_junk_beat(2);
    queue_packet(own_eaxc, 1, 0, 4, 1'b0, 4);
    queue_packet(own_eaxc, 2, 0, 4, 1'b0, 4);
    queue_packet(own_eaxc, 1, 4, 4, 1'b0, 4);
    queue_packet(own_eaxc, 141, 0, 4, 1'b0, 4);
    queue_packet(own_eaxc, 142, 0, 4, 1'b0, 4);
    queue_packet(other_eaxc, 1, 0, 4, 1'b0, 4);
    queue_packet(own_eaxc, 0, 8, 4, 1'b0, 4);
    queue_packet(own_eaxc, 1, 36, 4, 1'b0, 4);
    queue_packet(own_eaxc, 1, 8, 4, 1'b0, 4);
    queue_header_only(own_eaxc, 4);
    queue_packet(own_eaxc, 1, 12, 4, 1'b0, 4, 3);
  endtask

  // After the alignment the junk beat must be taken at edge Q_3, then the counters are checked
  task automatic counted_segment(bit configured);
    queue_counted_traffic();
    wait_quarter(EGRESS_DELAY - 96);
    if (first_accept_q != 2)
      fail($sformatf("first beat taken at edge Q_%0d, expected Q_3", first_accept_q + 1));
    if (beat_queue.size() != 0)
      fail($sformatf("%0d counted beats still waiting at Q_%0d", beat_queue.size(), quarter_now()));
    if (last_accept_q >= DRAIN30_START - 40)
      fail($sformatf("counted traffic ended at Q_%0d, too late for exact counts", last_accept_q));
    if (configured)
      expect_counters(16'd4, 16'd1, 16'd2, 16'd2);
    else
      expect_counters(16'd1, 16'd11, 16'd0, 16'd0);
    expect_status_bit(STATUS_ALIGNED, 1'b1, "ALIGNED");
  endtask

  // Keep packets for symbol 1 flowing and assert rst_n mid-packet, sampled at the given fast phase
  task automatic reset_mid_packet(int fast_phase, int low_cycles, bit with_apb);
    int tries;
    int index;
    bit found;
    tries = 0;
    found = 1'b0;
    while (!found && tries < 4000) begin
      if (beat_queue.size() < 20)
        queue_packet(own_eaxc, 1, 0, 8, 1'b0, 0);
      @(negedge clk_fast);
      tries++;
      if (aligned && floor_mod(fast_edge - q0, 4) == 1 && drive_valid && s_axis_tready === 1'b1 &&
          driven_index >= 1 && driven_index + 3 <= driven_length)
        found = 1'b1;
    end
    if (!found) begin
      fail("no mid-packet transfer found for the reset");
      return;
    end
    index = driven_index;
    repeat (fast_phase) @(negedge clk_fast);
    if (with_apb)
      fork
        reset_fast(low_cycles);
        apb_during_fast_reset();
      join
    else
      reset_fast(low_cycles);
    $display("rst_n low for %0d fast cycles from fast edge %0d, phase %0d of quarter cycle Q_%0d, beat %0d of %0d",
             low_cycles, rst_fall_edge, floor_mod(rst_fall_edge - q0, 4), floor_div(rst_fall_edge - q0, 4), index,
             driven_length);
  endtask

  // Accesses that need the datapath complete at once with pslverr while rst_n holds it
  task automatic apb_during_fast_reset();
    logic [31:0] status;
    repeat (24) @(negedge apb_pclk);
    read_status(status);
    if (status[STATUS_FAST_RESET] !== 1'b1 || status[STATUS_ALIGNED] !== 1'b0)
      fail($sformatf("STATUS %h during rst_n, expected FAST_RESET and not ALIGNED", status));
    apb_expect_error(1'b0, ADDR_TWIDDLE30 + 12'h010, 32'h0, apb_in_reset_limit);
    apb_expect_error(1'b1, ADDR_TWIDDLE30 + 12'h010, 32'h1234_5678, apb_in_reset_limit);
    apb_expect_error(1'b0, ADDR_TWIDDLE15 + 12'h3FC, 32'h0, apb_in_reset_limit);
    apb_expect_error(1'b0, 12'h044, 32'h0, apb_in_reset_limit);
    apb_expect_error(1'b0, 12'h04C, 32'h0, apb_in_reset_limit);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic align_after_reset();
    while (fast_edge + 1 < rst_rise_edge + 64)
      @(negedge clk_fast);
    random_idle = 1'b0;
    send_frame_strobe(1'b1);
  endtask

  // A twiddle write cut by apb_presetn after a given number of access cycles
  logic [31:0] twiddle_shadow [0:511];

  task automatic twiddle_write_cut_by_apb_reset(logic [11:0] addr, logic [31:0] value, int cut_after);
    string outcome;
    logic [31:0] rdata;
    bit done;
    int cycles;
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = value;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    cycles = 0;
    while (cycles < cut_after && !done) begin
      if (apb_pready === 1'b1)
        done = 1'b1;
      @(negedge apb_pclk);
      cycles++;
    end
    if (done)
      apb_idle_bus();
    apb_presetn = 1'b0;
    apb_idle_bus();
    repeat (PRESET_MIN_PCLK) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_lock = 1'b0;
    apb_read(addr, rdata);
    if (done && rdata !== value)
      fail($sformatf("twiddle %h completed before apb_presetn but reads %h, expected %h", addr, rdata, value));
    if (rdata !== value && rdata !== twiddle_shadow[twiddle_index(addr)])
      fail($sformatf("twiddle %h reads %h after apb_presetn, expected %h or %h", addr, rdata,
                     twiddle_shadow[twiddle_index(addr)], value));
    outcome = (rdata === value) ? "completed" : "dropped";
    $display("twiddle write cut after %0d access cycles by apb_presetn: %s", cut_after, outcome);
    apb_write(addr, twiddle_shadow[twiddle_index(addr)]);
  endtask

  function automatic int twiddle_index(logic [11:0] addr);
    return addr[11] ? 256 + int'(addr[9:2]) : int'(addr[9:2]);
  endfunction

  // A twiddle write cut by rst_n: it completes, and the word is old or new
  task automatic twiddle_write_cut_by_fast_reset(logic [11:0] addr, logic [31:0] value, int cut_after_fast);
    logic [31:0] rdata;
    bit err;
    int waits;
    fork
      apb_xfer(1'b1, addr, value, rdata, err, waits);
      begin
        wait (apb_psel === 1'b1);
        wait_fast(cut_after_fast);
        reset_fast(RST_MIN_FAST);
      end
    join
    $display("twiddle write with rst_n after %0d fast cycles: %0d wait states, pslverr %b", cut_after_fast, waits,
             err);
    if (waits > 40)
      fail($sformatf("twiddle write across rst_n took %0d wait states", waits));
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    apb_read(addr, rdata);
    if (rdata !== value && rdata !== twiddle_shadow[twiddle_index(addr)])
      fail($sformatf("twiddle %h reads %h after rst_n, expected %h or %h", addr, rdata,
                     twiddle_shadow[twiddle_index(addr)], value));
    apb_write(addr, twiddle_shadow[twiddle_index(addr)]);
  endtask

  task automatic check_twiddles(int first, int count);
    for (int i = first; i < first + count; i++) begin
      logic [11:0] addr;
      addr = (i < 256) ? ADDR_TWIDDLE30 + 12'(4 * i) : ADDR_TWIDDLE15 + 12'(4 * (i - 256));
      apb_expect(addr, twiddle_shadow[i], 32'hFFFF_FFFF);
    end
  endtask

  // A register read cut by apb_presetn in its access phase; the next access starts right after the release
  task automatic register_read_cut_by_apb_reset(logic [11:0] addr);
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_idle_bus();
    repeat (PRESET_MIN_PCLK) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_lock = 1'b0;
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // 1,000 fast cycles after rst_n alone, while the datapath waits for the frame strobe
  task automatic quiet_commit_after_rst_n();
    while (fast_edge + 1 < rst_rise_edge + 1000)
      @(negedge clk_fast);
    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Timed operations of the case after apb_presetn alone. Working registers read their reset values. A commit
  // would change the words, so a case that holds one here can't be used.
  task automatic case_ops_after_apb_reset(longint after_q, longint last_q);
    for (int i = 0; i < apb_count; i++) begin
      longint cycle;
      logic [3:0] op;
      logic [11:0] word;
      cycle = longint'(apb_file[i][79:48]);
      op = apb_file[i][47:44];
      word = {apb_file[i][43:34], 2'b00};
      if (op == 4'd4)
        cycle = cycle - 40;
      if (apb_file[i][79:48] == 32'hFFFF_FFFF || cycle <= after_q || cycle > last_q)
        continue;
      if (op == 4'd4 || (op == 4'd1 && word == ADDR_CONTROL)) begin
        fail($sformatf("case %s commits at Q_%0d, after apb_presetn", case_name, cycle));
        continue;
      end
      while (quarter_now() < cycle)
        @(negedge apb_pclk);
      if (op == 4'd2 && word >= ADDR_EAXC0 && word <= 12'h0BC)
        apb_expect(word, register_reset(word), 32'hFFFF_FFFF);
      else
        case_apb_op(i);
    end
  endtask

  // apb_presetn alone inside a packet of the case. The datapath goes on with the set committed before it, so
  // every word after the release and the counters at the end are the case's.
  task automatic case_through_apb_reset(longint ops_after_q);
    longint end_q;
    longint first_word;

    // Reset inside a packet
    end_q = longint'(meta[8]);
    while (!(drive_valid && s_axis_tready === 1'b1 && driven_index >= 1) && quarter_now() < end_q)
      @(negedge clk_fast);
    if (quarter_now() >= end_q) begin
      fail("no beat of the case left for apb_presetn");
      return;
    end
    reset_apb_then_read_id(PRESET_MIN_PCLK);

    // Words from the next strobe to the end of the case
    first_word = floor_div(quarter_now() - EGRESS_DELAY, QUARTERS_PER_WORD) + 1;
    if (first_word >= longint'(expect_count)) begin
      fail($sformatf("apb_presetn at Q_%0d leaves no word of the case to compare", quarter_now()));
      return;
    end
    compare_from = first_word;
    compare_words = longint'(expect_count);
    words_compared = 0;
    $display("apb_presetn released by Q_%0d, words %0d to %0d compared on the committed configuration",
             quarter_now(), first_word, expect_count - 1);

    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_EAXC0, 32'h0, 32'hFFFF_FFFF);
    case_ops_after_apb_reset(ops_after_q, end_q);
    wait_quarter(end_q);
    while (apb_lock)
      @(negedge apb_pclk);
    if (words_compared != longint'(expect_count) - first_word)
      fail($sformatf("compared %0d words after apb_presetn, expected %0d", words_compared,
                     longint'(expect_count) - first_word));
    if (beat_queue.size() != 0)
      fail($sformatf("%0d beats were never accepted", beat_queue.size()));
    expect_counters(meta[3][15:0], meta[4][15:0], meta[5][15:0], meta[6][15:0]);
    expect_status_clean();
    check_twiddles(256, 2);
    $display("%0d words and the drop counters compared after apb_presetn", words_compared);
  endtask

  // Run 6: each reset alone and both together, in traffic, at their minimum lengths
  task automatic run_resets();
    logic [31:0] entry;
    if (case_name == "")
      case_name = "workload";
    load_case(case_name);
    word_limit = (word_limit > 0) ? word_limit : 1200;
    compare_words = (word_limit < expect_count) ? longint'(word_limit) : longint'(expect_count);
    case_end_q = EGRESS_DELAY + QUARTERS_PER_WORD * compare_words + 8;
    watchdog_edges = 4 * case_end_q + 900000;
    for (int i = 0; i < 512; i++)
      twiddle_shadow[i] = case_twiddle((i < 256) ? ADDR_TWIDDLE30 + 12'(4 * i) : ADDR_TWIDDLE15 + 12'(4 * (i - 256)));
    entry = case_register(ADDR_EAXC0, 32'h0);
    own_eaxc = entry[15:0];
    if (entry[16] !== 1'b1) begin
      fail("case leaves EAXC0 disabled, no traffic for the reset scenarios");
      finish_run();
    end
    other_eaxc = own_eaxc ^ 16'h5A5A;
    for (int i = 0; i < 4; i++) begin
      entry = case_register(ADDR_EAXC0 + 12'(4 * i), 32'h0);
      if (entry[15:0] == other_eaxc)
        other_eaxc = other_eaxc ^ 16'h0101;
    end

    // Both resets from a random start
    power_up(1'b1, RST_MIN_FAST);
    apb_expect_error(1'b0, 12'h040, 32'h0, apb_hang_limit);
    wait (rst_n === 1'b1);
    random_idle = 1'b0;
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    case_preops(PREOPS_TWIDDLE);

    // Twiddle writes cut by each reset at each cycle of the handshake
    for (int cut = 0; cut < 6; cut++)
      twiddle_write_cut_by_apb_reset(ADDR_TWIDDLE30 + 12'(4 * (17 + 29 * cut)), ~twiddle_shadow[17 + 29 * cut], cut);
    for (int cut = 0; cut < 12; cut++)
      twiddle_write_cut_by_fast_reset(ADDR_TWIDDLE15 + 12'(4 * (3 + 19 * cut)), ~twiddle_shadow[256 + 3 + 19 * cut],
                                      4 * cut);
    check_twiddles(0, 4);
    check_twiddles(256, 4);

    // Commit while the datapath waits for the frame strobe
    case_preops(PREOPS_CONFIG);
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1);
    expect_status_bit(STATUS_COMMIT_PENDING, 1'b1, "COMMIT_PENDING");
    apb_expect_error(1'b0, 12'h048, 32'h0, apb_in_reset_limit);

    // Segment A: configured, then rst_n alone
    align_after_reset();
    counted_segment(1'b1);
    apb_expect(ADDR_CONTROL, 32'h0, 32'h1);
    expect_status_bit(STATUS_COMMIT_PENDING, 1'b0, "COMMIT_PENDING");
    reset_mid_packet(0, RST_MIN_FAST, 1'b0);

    // Segment B: the committed configuration comes back after rst_n without showing in COMMIT
    quiet_commit_after_rst_n();
    align_after_reset();
    counted_segment(1'b1);
    reset_mid_packet(1, RST_MIN_FAST, 1'b0);

    // Segment B2: a commit while the datapath waits for the frame strobe, every eAxC entry disabled
    quiet_commit_after_rst_n();
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_EAXC0 + 12'(4 * i), 32'h0);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
    expect_status_bit(STATUS_COMMIT_PENDING, 1'b1, "COMMIT_PENDING");
    align_after_reset();
    counted_segment(1'b0);
    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    reset_mid_packet(2, RST_MIN_FAST, 1'b0);
    quiet_commit_after_rst_n();
    case_preops(PREOPS_CONFIG);
    apb_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);

    // Segment C: apb_presetn alone in traffic, during a register read
    align_after_reset();
    counted_segment(1'b1);
    queue_packet(own_eaxc, 1, 0, 8, 1'b0, 0);
    queue_packet(own_eaxc, 1, 8, 8, 1'b0, 0);
    register_read_cut_by_apb_reset(ADDR_SCALE30);
    expect_counters(16'd4, 16'd1, 16'd2, 16'd2);
    apb_expect(ADDR_EAXC0, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_SCALE30, 32'h3FF, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    expect_status_bit(STATUS_ALIGNED, 1'b1, "ALIGNED");
    wait_quarter(EGRESS_DELAY + 40);
    reset_mid_packet(2, RST_MIN_FAST, 1'b0);

    // Segment D: no commit since apb_presetn, so the datapath keeps its reset values
    align_after_reset();
    counted_segment(1'b0);
    fork
      reset_mid_packet(3, 160 * RST_MIN_FAST, 1'b1);
      begin
        wait (rst_n === 1'b0);
        repeat (60) @(negedge apb_pclk);
        case_preops(PREOPS_CONFIG);
        if (rst_n !== 1'b0)
          fail("configuration for the commit in reset finished after rst_n rose");
      end
    join
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1);
    check_twiddles(4, 1);

    // Segment E: commit made during rst_n, then both resets together in traffic
    align_after_reset();
    counted_segment(1'b1);
    random_idle = 1'b1;
    fork
      reset_mid_packet(0, RST_MIN_FAST, 1'b0);
      begin
        wait (rst_n === 1'b0);
        reset_apb_then_read_id(PRESET_MIN_PCLK);
      end
    join
    random_idle = 1'b0;
    case_preops(PREOPS_CONFIG);

    // Segment F: then rst_n alone, and the case from its start on the reloaded configuration
    align_after_reset();
    counted_segment(1'b1);
    reset_mid_packet(1, RST_MIN_FAST, 1'b0);
    while (fast_edge + 1 < rst_rise_edge + 64)
      @(negedge clk_fast);
    case_start();
    wait_quarter(case_end_q);
    while (apb_lock)
      @(negedge apb_pclk);
    if (words_compared != compare_words)
      fail($sformatf("compared %0d words after the resets, expected %0d", words_compared, compare_words));
    check_twiddles(0, 2);
    check_twiddles(256, 2);
    $display("%0d alignments, %0d words compared after the last reset", alignments, words_compared);

    // Segment G: apb_presetn alone in the same traffic, and the rest of the case on the committed set
    case_through_apb_reset(case_end_q);
  endtask

  // Runs 7 and 8: missing or misplaced symbol strobe, and a misplaced frame strobe
  task automatic run_strobes();
    longint fault_q;
    if (case_name == "")
      case_name = "workload";
    if (fault == "")
      fault = "missing";
    if (word_limit == 0)
      word_limit = 1400;
    status_mask_errors = 1'b1;
    case_setup(1'b0);
    case_preops(PREOPS_ALL);
    case_start();
    fault_q = symbol_instant(fault_symbol);
    wait_quarter(fault_q - 2000);
    expect_status_bit(STATUS_SYMBOL_ERR, 1'b0, "SYMBOL_ERR");
    expect_status_bit(STATUS_FRAME_ERR, 1'b0, "FRAME_ERR");
    wait_quarter(fault_q + 200);
    expect_status_bit(STATUS_SYMBOL_ERR, 1'b1, "SYMBOL_ERR");
    expect_status_bit(STATUS_FRAME_ERR, 1'b0, "FRAME_ERR");
    if (fault == "missing") begin
      wait_quarter(fault_q + 300);
      send_frame_strobe(1'b0);
      wait_quarter(fault_q + 400);
      expect_status_bit(STATUS_FRAME_ERR, 1'b1, "FRAME_ERR");
    end
    case_finish(1'b0);
    expect_status_bit(STATUS_ALIGNED, 1'b1, "ALIGNED");
    expect_status_bit(STATUS_SYMBOL_ERR, 1'b1, "SYMBOL_ERR");
    expect_status_bit(STATUS_FRAME_ERR, fault == "missing", "FRAME_ERR");
    print_cadence();
  endtask

  // Wait until every queued beat has been taken, then long enough for the counters to follow
  task automatic drain_beats(string what);
    longint limit;
    limit = quarter_now() + 2 * longint'(beat_queue.size()) + 2000;
    while (beat_queue.size() != 0 && quarter_now() < limit)
      wait_fast(64);
    if (beat_queue.size() != 0)
      fail($sformatf("%0d beats of the %s still waiting at Q_%0d", beat_queue.size(), what, quarter_now()));
    wait_fast(200);
  endtask

  task automatic wait_commit_done();
    logic [31:0] control;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_CONTROL, control);
      tries++;
    end while (control[0] !== 1'b0 && tries < 200);
    if (control[0] !== 1'b0)
      fail("COMMIT still pending after 200 reads");
  endtask

  // Saturating samples and counters on a fresh alignment with zero rotation: a PRB of -256 x 2^8 for
  // symbol 2 must leave exactly as the same PRB given as -256 x 2^7 for symbol 3, and the counters
  // count past 8191 and stop at 65535.
  localparam int LATE_SYMBOL = 250;
  localparam int LATE_SECTIONS = 9000;
  localparam int SECTIONS_PER_TRAIN = 1000;

  task automatic ingress_limits();
    logic [31:0] entry;
    longint symbol2_word;
    longint symbol3_word;
    int nonzero;
    int mismatches;
    entry = case_register(ADDR_EAXC0, 32'h0);
    own_eaxc = entry[15:0];
    reset_fast(RST_MIN_FAST);
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    apb_write(ADDR_EAXC0, {15'h0, 1'b1, own_eaxc});
    apb_write(ADDR_ROTATION, 32'h0);
    apb_write(ADDR_ROTATION + 12'h004, 32'h0);
    apb_write(ADDR_ROTATION + 12'h008, 32'h0);
    watchdog_edges = fast_edge + 4 * (12000 + 4 * longint'(LATE_SECTIONS) + 65536 + 8000) + 200000;
    for (int i = 0; i < RECORD_WORDS; i++)
      recorded[i] = '1;
    record_words = 1'b1;
    align_after_reset();

    // The datapath reloads the old commit as it leaves reset, and only then takes ours, well before the
    // first packet and the transform of symbol 1.
    wait_commit_done();
    apb_write(ADDR_CONTROL, 32'h1);
    wait_commit_done();
    if (quarter_now() > 600)
      fail($sformatf("commit loaded at Q_%0d, too late for the first packet", quarter_now()));

    // same grid for symbols 2 and 3, saturated in one
    queue_constant_packet(own_eaxc, 2, 5, 2, 8, -256, 700);
    queue_constant_packet(own_eaxc, 3, 5, 2, 7, -256, 10700);
    for (int t = 0; t < LATE_SECTIONS / SECTIONS_PER_TRAIN; t++)
      queue_section_train(own_eaxc, LATE_SYMBOL, SECTIONS_PER_TRAIN, 11000);
    for (int i = 0; i < 65534; i++)
      queue_junk_beat(11000);
    drain_beats("late sections and malformed beats");
    expect_counters(16'd65534, 16'd0, 16'd0, 16'(LATE_SECTIONS));
    for (int i = 0; i < 3; i++)
      queue_junk_beat(0);
    drain_beats("last malformed beats");
    expect_counters(16'd65535, 16'd0, 16'd0, 16'(LATE_SECTIONS));

    wait_quarter(EGRESS_DELAY + QUARTERS_PER_WORD * RECORD_WORDS + 2);
    record_words = 1'b0;
    symbol2_word = SAMPLES_LONG + SAMPLES_NORMAL;
    symbol3_word = symbol2_word + SAMPLES_NORMAL;
    nonzero = 0;
    mismatches = 0;
    for (longint j = SAMPLES_LONG; j < symbol2_word; j++)
      if (recorded[j] !== 60'h0)
        fail($sformatf("word %0d of symbol 1 is %h, expected zero samples", j, recorded[j]));
    for (longint i = 0; i < SAMPLES_NORMAL; i++) begin
      if (recorded[symbol2_word + i][59:30] !== 30'h0)
        fail($sformatf("word %0d carries AC1 samples %h", symbol2_word + i, recorded[symbol2_word + i][59:30]));
      if (recorded[symbol2_word + i] !== 60'h0)
        nonzero++;
      if (recorded[symbol2_word + i] !== recorded[symbol3_word + i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("sample %0d of symbol 2 is %h and of symbol 3 %h", i, recorded[symbol2_word + i],
                         recorded[symbol3_word + i]));
      end
    end
    if (nonzero < SAMPLES_NORMAL / 2)
      fail($sformatf("only %0d nonzero samples in symbol 2", nonzero));
    $display("saturated symbol: %0d of %0d samples nonzero, %0d differ from the exact one", nonzero,
             SAMPLES_NORMAL, mismatches);

    // 24 bins of -32768 through ten scaled stages stay below 800, far from the combiner's limits
    expect_status_clean();
  endtask

  // Run 9: malformed, unknown, early and late traffic with tvalid gaps
  task automatic run_ingress();
    if (case_name == "")
      case_name = "errors";
    case_setup(1'b0);
    case_preops(PREOPS_ALL);
    case_start();
    case_finish(word_limit == 0);
    expect_status_clean();
    print_cadence();
    if (word_limit == 0)
      ingress_limits();
  endtask

  // Run 12: sections on the edges of the receive windows, each decisive beat taken at its planned edge
  task automatic run_windows();
    if (case_name == "")
      case_name = "window_edges";
    case_setup(1'b0);
    case_preops(PREOPS_ALL);
    case_start();
    case_finish(word_limit == 0);
    if (word_limit == 0 && timed_beats == 0)
      fail("no timed beat was checked");
    expect_status_clean();
    print_cadence();
  endtask

  // Run 10: register file, twiddle windows, commit handshake
  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] registers [$];
    logic [11:0] unmapped [$];
    if (case_name == "")
      case_name = "commit";
    load_case(case_name);
    compare_words = (word_limit > 0 && word_limit < expect_count) ? longint'(word_limit) : longint'(expect_count);
    case_end_q = (word_limit > 0 && word_limit < expect_count) ? EGRESS_DELAY + QUARTERS_PER_WORD * word_limit + 8 :
                 longint'(meta[8]);
    if (case_end_q < EGRESS_DELAY + QUARTERS_PER_WORD * compare_words)
      case_end_q = EGRESS_DELAY + QUARTERS_PER_WORD * compare_words + 8;
    watchdog_edges = 4 * case_end_q + 900000;

    // rst_n held low while APB comes out of reset
    fork
      reset_fast(60 * RST_MIN_FAST);
      begin
        reset_apb_then_read_id(PRESET_MIN_PCLK);
        repeat (8) @(negedge apb_pclk);
        read_status(data);
        if (data[5:0] !== 6'b000001)
          fail($sformatf("STATUS %h during rst_n, expected FAST_RESET alone", data));
        apb_expect_error(1'b0, ADDR_TWIDDLE30, 32'h0, apb_in_reset_limit);
        apb_expect_error(1'b1, ADDR_TWIDDLE15 + 12'h004, 32'h0, apb_in_reset_limit);
        apb_expect_error(1'b0, 12'h040, 32'h0, apb_in_reset_limit);
        if (rst_n !== 1'b0)
          fail("accesses meant for rst_n low ran past its release");
      end
    join
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    read_status(data);
    if (data[5:0] !== 6'b000000)
      fail($sformatf("STATUS %h before the frame strobe, expected 0", data));

    // Reset values, read-back and decoding
    for (logic [11:0] a = 12'h000; a < 12'h0C0; a += 12'h004) begin
      if (addr_class(a) == CLASS_REGISTER)
        registers.push_back(a);
      else if (addr_class(a) == CLASS_UNMAPPED)
        unmapped.push_back(a);
    end
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h3FC);
    foreach (registers[i])
      if (registers[i] != ADDR_STATUS)
        apb_expect(registers[i], register_reset(registers[i]), 32'hFFFF_FFFF);
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_write(registers[i], 32'hFFFF_FFFF);
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_expect(registers[i], register_mask(registers[i]), 32'hFFFF_FFFF);
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_write(registers[i] | 12'h003, 32'h9E37_79B9 * (i + 1));
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_expect(registers[i] | 12'h001, 32'h9E37_79B9 * (i + 1) & register_mask(registers[i]), 32'hFFFF_FFFF);
    begin
      logic [31:0] rdata;
      bit err;
      int waits;
      apb_xfer(1'b1, ADDR_ID, 32'h0, rdata, err, waits);
      apb_xfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, rdata, err, waits);
    end
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      logic [31:0] rdata;
      bit err;
      int waits;
      apb_xfer(1'b0, unmapped[i], 32'h0, rdata, err, waits);
      if (!err || rdata !== 32'h0)
        fail($sformatf("unmapped read of %h gave %h, pslverr %b", unmapped[i], rdata, err));
      apb_xfer(1'b1, unmapped[i], 32'hFFFF_FFFF, rdata, err, waits);
      if (!err)
        fail($sformatf("unmapped write of %h completed without pslverr", unmapped[i]));
    end
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_expect(registers[i], 32'h9E37_79B9 * (i + 1) & register_mask(registers[i]), 32'hFFFF_FFFF);
    foreach (registers[i])
      if (register_mask(registers[i]) != 0)
        apb_write(registers[i], register_reset(registers[i]));

    // Twiddle load and read-back through both windows
    for (int i = 0; i < 512; i++)
      twiddle_shadow[i] = case_twiddle((i < 256) ? ADDR_TWIDDLE30 + 12'(4 * i) : ADDR_TWIDDLE15 + 12'(4 * (i - 256)));
    case_preops(PREOPS_TWIDDLE);
    check_twiddles(0, 512);
    apb_expect(ADDR_TWIDDLE30 + 12'h007, twiddle_shadow[1], 32'hFFFF_FFFF);
    apb_expect(ADDR_TWIDDLE15 + 12'h3FE, twiddle_shadow[511], 32'hFFFF_FFFF);

    // Commit while the datapath waits for the frame strobe, then refused commits
    case_preops(PREOPS_CONFIG);
    apb_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
    expect_status_bit(STATUS_COMMIT_PENDING, 1'b1, "COMMIT_PENDING");
    apb_expect_error(1'b1, ADDR_CONTROL, 32'h1, 8);
    data = case_register(ADDR_SCALE30, 32'h3FF);
    apb_write(ADDR_SCALE30, ~data);
    apb_expect_error(1'b1, ADDR_CONTROL, 32'h1, 8);
    apb_write(ADDR_SCALE30, data);
    apb_expect(ADDR_SCALE30, data, 32'h3FF);
    apb_expect_error(1'b0, 12'h04C, 32'h0, apb_hang_limit);

    // The case on the first commit
    beat_queue.delete();
    queue_case_beats();
    compare_case = 1'b1;
    expect_limited_word(case_first_limited);
    words_compared = 0;
    send_frame_strobe(1'b1);
    wait_status_bit(STATUS_ALIGNED, 1'b1, "ALIGNED", 20);
    wait_status_bit(STATUS_COMMIT_PENDING, 1'b0, "COMMIT_PENDING", 20);
    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    fork
      case_timed_ops(case_end_q);
    join_none

    // A twiddle read while the 1024-point transform of symbol 1 runs waits for its end
    if (case_end_q > symbol_instant(1) + DRAIN30_START - 3000 + 200) begin
      logic [31:0] rdata;
      bit err;
      int waits;
      longint started;
      wait_quarter(symbol_instant(1) + DRAIN30_START - 3000 + 20);
      started = quarter_now();
      apb_xfer(1'b0, ADDR_TWIDDLE30 + 12'h100, 32'h0, rdata, err, waits);
      $display("twiddle read during the transform took %0d wait states (%0d quarter cycles)", waits,
               quarter_now() - started);
      if (err || rdata !== twiddle_shadow[64])
        fail($sformatf("twiddle read during the transform gave %h, pslverr %b", rdata, err));
      if (quarter_now() - started > TWIDDLE_WAIT_QUARTERS + 100)
        fail("twiddle read waited longer than one transform");
    end
    case_finish(word_limit == 0);
    expect_status_clean();

    // Commits against transform starts, and one before the first sample of symbol 0, from both resets
    if (word_limit == 0) begin
      case_name = "commit_edges";
      case_setup(1'b0);
      case_preops(PREOPS_ALL);
      case_start();
      case_finish(1'b1);
      expect_status_clean();
    end
  endtask

  // Run 11: STATUS.SATURATED, polled through three cases, each after rst_n
  longint saturated_zero_reads = 0;
  longint saturated_one_reads = 0;
  longint saturated_clean_reads = 0;
  int saturated_events = 0;

  // STATUS reads ending at the last rising pclk edge before the strobe (0) and at edges 1 to 4 after it
  longint window_reads [0:SATURATED_LAG_PCLK];
  longint run_window_reads [0:SATURATED_LAG_PCLK];
  longint last_before_rise = -1;
  bit edge0_judged = 1'b0;

  function automatic longint word_quarter(longint j);
    return EGRESS_DELAY + QUARTERS_PER_WORD * j;
  endfunction

  // Back-to-back reads end on every third rising pclk edge. Before each read we idle the bus for up to two
  // cycles, so that one read of the event ends on edge `landing` around the strobe that the bench expects
  // (0 for the last edge before it). Landings 0 and 1 put reads on both sides of both bounds.
  task automatic place_status_read(int landing);
    realtime strobe_due;
    longint target;
    if (apb_lock || limited_strobe_seen || limited_from < 0 || !aligned || fast_period_seen <= 0)
      return;
    if ($realtime != apb_free_at) begin
      @(negedge apb_pclk);
      apb_free_at = $realtime;
    end
    repeat (2) begin
      strobe_due = fast_rise_time +
                   (q0 + 4 * (EGRESS_DELAY + QUARTERS_PER_WORD * limited_from) - fast_edge) * fast_period_seen;
      target = longint'($floor((strobe_due - apb_rise_time) / APB_PERIOD)) + landing;
      if (target < 3 || (target - 3) % 3 == 0)
        return;
      @(negedge apb_pclk);
      apb_free_at = $realtime;
    end
  endtask

  // Reads of 0 count only in the symbol before the first limited word, where the stimulus is closest to it.
  task automatic poll_saturated(longint until_q, int landing);
    logic [31:0] status;
    int wanted;
    while (quarter_now() < until_q) begin
      place_status_read(landing);
      read_status(status);
      wanted = saturated_wanted();
      if (wanted == 0 && status[STATUS_SATURATED] !== 1'b0)
        fail($sformatf("STATUS.SATURATED is %b in Q_%0d, before the strobe of word %0d", status[STATUS_SATURATED],
                       quarter_now(), limited_from));
      if (wanted == 1 && status[STATUS_SATURATED] !== 1'b1)
        fail($sformatf("STATUS.SATURATED is %b on pclk edge %0d after the strobe of word %0d, expected 1",
                       status[STATUS_SATURATED], rises_after_limited_strobe, limited_from));
      if (wanted == 0 && quarter_now() >= word_quarter(limited_from) - SYMBOL_NORMAL_QUARTERS)
        saturated_zero_reads++;
      if (wanted == 1)
        saturated_one_reads++;
      if (wanted == 1 && quarter_now() >= word_quarter(case_last_limited + 2))
        saturated_clean_reads++;

      // edges around the bounds
      if (!limited_strobe_seen || (rises_after_limited_strobe == 0 && apb_rise_time < limited_strobe_time))
        last_before_rise = apb_rises;
      if (limited_strobe_seen && rises_after_limited_strobe > 0 && !edge0_judged) begin
        edge0_judged = 1'b1;
        if (last_before_rise == rises_at_limited_strobe)
          window_reads[0]++;
      end
      if (limited_strobe_seen && rises_after_limited_strobe >= 1 && rises_after_limited_strobe <= SATURATED_LAG_PCLK)
        window_reads[rises_after_limited_strobe]++;
    end
  endtask

  task automatic saturated_case_start(string name);
    case_name = name;
    load_case(name);
    if (case_first_limited < 0) begin
      fail($sformatf("case %s limits no value, so SATURATED would never be set", name));
      finish_run();
    end
    compare_words = longint'(expect_count);
    case_end_q = longint'(meta[8]);
    watchdog_edges = fast_edge + 4 * case_end_q + 200000;
    saturated_zero_reads = 0;
    saturated_one_reads = 0;
    saturated_clean_reads = 0;
    foreach (window_reads[i])
      window_reads[i] = 0;
    last_before_rise = -1;
    edge0_judged = 1'b0;
    case_preops(PREOPS_ALL);
    case_start();
  endtask

  task automatic saturated_case_finish();
    poll_saturated(case_end_q, saturated_events % 3);
    case_finish(1'b1);
    expect_status_bit(STATUS_SATURATED, 1'b1, "SATURATED");
    $display("case %s: SATURATED read 0 %0d times in the symbol before word %0d, then 1 %0d times",
             case_name, saturated_zero_reads, case_first_limited, saturated_one_reads);
    $display("case %s: %0d of those reads after the clean words from word %0d", case_name, saturated_clean_reads,
             case_last_limited + 1);
    $display("case %s: %0d reads at the last pclk edge before the strobe of word %0d, %0d %0d %0d %0d at edges 1 to 4",
             case_name, window_reads[0], case_first_limited, window_reads[1], window_reads[2], window_reads[3],
             window_reads[4]);
    if (saturated_zero_reads == 0 || saturated_one_reads == 0)
      fail($sformatf("case %s: SATURATED was not read on both sides of word %0d", case_name, case_first_limited));
    foreach (window_reads[i])
      run_window_reads[i] += window_reads[i];
    saturated_events++;
  endtask

  // The datapath loads the last commit again as it leaves reset, without showing it in COMMIT
  task automatic cleared_by_rst_n();
    reset_fast(RST_MIN_FAST);
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_saturated();
    logic [31:0] rdata;
    bit err;
    int waits;

    // Both resets from random inputs
    power_up(1'b1, RST_MIN_FAST);
    random_idle = 1'b0;
    wait_status_bit(STATUS_FAST_RESET, 1'b0, "FAST_RESET", 20);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    foreach (run_window_reads[i])
      run_window_reads[i] = 0;

    // Each lane at both limits exactly, then I alone one step past them
    saturated_case_start("exact_limits");
    saturated_case_finish();
    cleared_by_rst_n();

    // apb_presetn drops the committed set
    reset_apb_then_read_id(PRESET_MIN_PCLK);

    // Limited sums across instants and antenna-carriers between words, then AC1 Q alone
    saturated_case_start("limited_lane");
    poll_saturated(word_quarter(case_last_limited + 40), saturated_events % 3);
    if (saturated_clean_reads == 0)
      fail("SATURATED was not read after the clean words of limited_lane");

    // Neither a write nor apb_presetn clears it
    apb_xfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, rdata, err, waits);
    expect_status_bit(STATUS_SATURATED, 1'b1, "SATURATED");
    reset_apb_then_read_id(PRESET_MIN_PCLK);

    // STATUS may lag apb_presetn as it lags the datapath
    repeat (SATURATED_LAG_PCLK) @(negedge apb_pclk);
    saturated_case_finish();

    // rst_n alone clears it
    cleared_by_rst_n();

    // Large gains, so that every stage clips
    saturated_case_start("saturation");
    saturated_case_finish();
    cleared_by_rst_n();

    // Reads on both sides of the strobe and of edge 4, or the window was never probed where it matters
    $display("SATURATED reads: %0d at the last pclk edge before the strobe, %0d %0d %0d %0d at edges 1 to 4",
             run_window_reads[0], run_window_reads[1], run_window_reads[2], run_window_reads[3], run_window_reads[4]);
    if (run_window_reads[0] == 0 || run_window_reads[1] == 0 || run_window_reads[3] == 0 || run_window_reads[4] == 0)
      fail("SATURATED was not read on both sides of the strobe and of the fourth pclk edge after it");
  endtask

  // Run selection
  initial begin : run
    string name;
    int value;
    name = "";
    value = 0;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("case=%s", name))
      case_name = name;
    if ($value$plusargs("fault=%s", name))
      fault = name;
    if ($value$plusargs("phase=%d", value))
      phase = value;
    if ($value$plusargs("words=%d", value))
      word_limit = value;
    if ($value$plusargs("gaps=%d", value))
      gaps = value;
    if ($value$plusargs("symbol=%d", value))
      fault_symbol = value;
    if ($value$plusargs("lead=%d", value))
      commit_lead = value;
    if ($value$plusargs("strobe_delay=%d", value))
      strobe_delay = value;
    apb_idle_bus();
    #(1ns);
    $display("test %s, fast period %0.6f ns", test_name, period_ns);
    if (period_ns < 0.1 || period_ns > 100.0)
      fail($sformatf("fast period %f ns out of range", period_ns));
    case (test_name)
      "workload": run_workload();
      "reset_phase": run_reset_phase();
      "resets": run_resets();
      "strobes": run_strobes();
      "ingress": run_ingress();
      "apb": run_apb();
      "saturated": run_saturated();
      "windows": run_windows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", fast_edge);
    finish_run();
  end

endmodule
