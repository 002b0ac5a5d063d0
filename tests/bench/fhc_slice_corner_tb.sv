// Corner runs of fhc_slice: model cases replayed word by word, and the drop counters at 65535
module fhc_slice_corner_tb;

  // Timing of the interface specification, in quarter cycles unless named fast
  localparam longint EGRESS_DELAY = 576;
  localparam longint QUARTERS_PER_WORD = 9;
  localparam longint LONG_SYMBOL = 10008;
  localparam longint NORMAL_SYMBOL = 9864;
  localparam longint HALF_SUBFRAME = 138240;
  localparam longint FRAME = 2764800;
  localparam longint LONG_SAMPLES = 1112;
  localparam longint NORMAL_SAMPLES = 1096;
  localparam longint HALF_SUBFRAME_SAMPLES = 15360;
  localparam longint FRAME_SAMPLES = 307200;
  localparam int RESET_FAST_CYCLES = 128;
  localparam int RESET_APB_CYCLES = 4;
  localparam int QUIET_FAST_CYCLES = 16;
  localparam int STROBE_AFTER_RESET = 64;
  localparam int COUNTER_LIMIT = 65535;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DROP_MALFORMED = 12'h040;
  localparam logic [11:0] ADDR_DROP_EAXC = 12'h044;
  localparam logic [11:0] ADDR_DROP_EARLY = 12'h048;
  localparam logic [11:0] ADDR_DROP_LATE = 12'h04C;
  localparam logic [11:0] ADDR_TWIDDLE30 = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4648_4331;
  localparam logic [31:0] STATUS_ALIGNED = 32'h02;
  localparam logic [31:0] STATUS_SATURATED = 32'h20;

  // Case storage
  localparam int MAX_BEATS = 4096;
  localparam int MAX_APB = 2048;
  localparam int MAX_WORDS = 32768;

  string test_name = "replay";
  string case_name = "saturation";
  real period_ns = 0.904224;

  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;
  realtime fast_half = 0.452112ns;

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

  // Errors
  int errors = 0;
  string first_error = "";
  longint fast_edge = -1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR %s (fast edge %0d)", message, fast_edge);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // Clocks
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

  initial begin : apb_clock
    #(1.3ns);
    forever begin
      #(5ns);
      apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge clk_fast)
    fast_edge = fast_edge + 1;

  // Watchdog
  longint watchdog_edges = 100000;

  always @(negedge clk_fast)
    if (fast_edge > watchdog_edges || errors >= 100) begin
      if (fast_edge > watchdog_edges)
        fail($sformatf("watchdog at fast edge %0d", fast_edge));
      finish_run();
    end

  // Frame timing from our own count of fast edges: Q_m = E0 + 4 + 4m
  bit aligned = 1'b0;
  longint q0 = 0;
  longint quiet_from = -1;

  function automatic longint floor_div(longint value, longint divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic longint quarter_now();
    return floor_div(fast_edge - q0, 4);
  endfunction

  function automatic bit is_symbol_instant(longint q);
    longint rest;
    if (q < 0)
      return 1'b0;
    rest = (q % FRAME) % HALF_SUBFRAME;
    return rest == 0 || (rest >= LONG_SYMBOL && (rest - LONG_SYMBOL) % NORMAL_SYMBOL == 0);
  endfunction

  // Marks of word j, bits 63 to 60
  function automatic logic [3:0] marks_of(longint j);
    longint sample;
    longint rest;
    longint symbol;
    sample = j % FRAME_SAMPLES;
    rest = sample % HALF_SUBFRAME_SAMPLES;
    if (rest == 0)
      return (sample == 0) ? 4'b1111 : 4'b0111;
    if (rest < LONG_SAMPLES || (rest - LONG_SAMPLES) % NORMAL_SAMPLES != 0)
      return 4'b0000;
    symbol = 1 + (rest - LONG_SAMPLES) / NORMAL_SAMPLES;
    return (symbol % 2 == 0) ? 4'b0011 : 4'b0001;
  endfunction

  // Case files, in the formats of tests/cases
  logic [31:0] meta [0:15];
  logic [107:0] beat_file [0:MAX_BEATS-1];
  logic [79:0] apb_file [0:MAX_APB-1];
  logic [63:0] expect_file [0:MAX_WORDS-1];
  int beat_count = 0;
  int apb_count = 0;
  int expect_count = 0;

  // Egress state
  longint expected_words = 0;
  longint words_seen = 0;
  longint words_compared = 0;
  logic [63:0] held_word = '0;
  bit held_valid = 1'b0;

  // Ingress queue: a beat offered at Q_m can be taken at edge Q_m+1
  typedef struct {
    longint cycle;
    logic [63:0] data;
    logic [7:0] keep;
    bit last;
  } beat_t;

  beat_t beats [$];
  bit offering = 1'b0;
  bit ready_sampled = 1'b0;
  longint beats_taken = 0;
  longint first_taken_edge = -1;

  task automatic idle_ingress();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
  endtask

  // Port monitor and quarter-rate drivers, at every falling fast edge
  always @(negedge clk_fast) begin : port_monitor
    longint m;
    longint step;
    longint j;
    bit strobe_due;

    scan_in = 8'($urandom);
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %h while scan_mode is 0", scan_out));

    if (!aligned && quiet_from >= 0 && fast_edge >= quiet_from) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while the datapath waits for the frame strobe");
      if (egress_strobe !== 1'b0)
        fail("egress_strobe high while the datapath waits for the frame strobe");
    end

    if (aligned) begin
      m = floor_div(fast_edge - q0, 4);
      step = fast_edge - q0 - 4 * m;

      // egress cadence, marks and words
      strobe_due = m >= EGRESS_DELAY && (m - EGRESS_DELAY) % QUARTERS_PER_WORD == 0;
      if (egress_strobe !== strobe_due)
        fail($sformatf("egress_strobe %b in quarter cycle Q_%0d", egress_strobe, m));
      if (strobe_due && step == 0) begin
        j = (m - EGRESS_DELAY) / QUARTERS_PER_WORD;
        words_seen++;
        held_word = egress_data;
        held_valid = 1'b1;
        if (egress_data[63:60] !== marks_of(j))
          fail($sformatf("word %0d marks %b, expected %b", j, egress_data[63:60], marks_of(j)));
        if (j < expected_words) begin
          if (egress_data !== expect_file[j])
            fail($sformatf("word %0d is %h, expected %h", j, egress_data, expect_file[j]));
          words_compared++;
        end else if (expected_words == 0 && egress_data[59:0] !== 60'h0) begin
          fail($sformatf("word %0d is %h, expected zero samples", j, egress_data));
        end
      end else if (held_valid && egress_data !== held_word) begin
        fail($sformatf("egress_data changed between strobes in quarter cycle Q_%0d", m));
        held_word = egress_data;
      end

      // symbol strobe held in the quarter cycle before each T_k
      if (step == 0)
        symbol_strobe = is_symbol_instant(m + 1);

      // port opening: closed at edges up to Q_2, open at Q_3
      if (step == 3) begin
        ready_sampled = (s_axis_tready === 1'b1);
        if (m <= 1 && ready_sampled)
          fail($sformatf("s_axis_tready sampled 1 at edge Q_%0d", m + 1));
        if (m == 2 && !ready_sampled)
          fail("s_axis_tready sampled 0 at edge Q_3");
      end

      // ingress handshake at the quarter edge just passed
      if (step == 0) begin
        if (offering && ready_sampled) begin
          if (first_taken_edge < 0)
            first_taken_edge = m;
          beats_taken++;
          void'(beats.pop_front());
        end
        if (beats.size() > 0 && beats[0].cycle <= m) begin
          offering = 1'b1;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beats[0].data;
          s_axis_tkeep = beats[0].keep;
          s_axis_tlast = beats[0].last;
        end else begin
          offering = 1'b0;
          idle_ingress();
        end
      end
    end
  end

  // APB master: drives at the falling pclk edge
  bit apb_busy = 1'b0;
  int apb_hang_limit = 4000;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    while (apb_busy)
      @(negedge apb_pclk);
    apb_busy = 1'b1;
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
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no apb_pready on %s of %h", write ? "write" : "read", addr));
      finish_run();
    end
    rdata = apb_prdata;
    error = (apb_pslverr === 1'b1);
    @(negedge apb_pclk);
    apb_idle();
    apb_busy = 1'b0;
  endtask

  function automatic bit is_register(logic [11:0] addr);
    return addr < 12'h040 || (addr >= 12'h080 && addr < 12'h0C0);
  endfunction

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_transfer(1'b1, addr, data, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", data, addr));
    if (is_register(addr) && waits != 1)
      fail($sformatf("write to %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_transfer(1'b0, addr, 32'h0, rdata, error, waits);
    if (error)
      fail($sformatf("read of %h ended with pslverr", addr));
    else if (rdata !== expected)
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, expected));
    if (is_register(addr) && waits != 1)
      fail($sformatf("read of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr, int most_waits);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_transfer(write, addr, 32'h0, rdata, error, waits);
    if (!error)
      fail($sformatf("%s of %h ended without pslverr", write ? "write" : "read", addr));
    if (waits > most_waits)
      fail($sformatf("%s of %h took %0d wait states to fail", write ? "write" : "read", addr, waits));
  endtask

  task automatic expect_counters(logic [15:0] malformed, logic [15:0] eaxc, logic [15:0] early, logic [15:0] late);
    apb_expect(ADDR_DROP_MALFORMED, {16'h0, malformed});
    apb_expect(ADDR_DROP_EAXC, {16'h0, eaxc});
    apb_expect(ADDR_DROP_EARLY, {16'h0, early});
    apb_expect(ADDR_DROP_LATE, {16'h0, late});
  endtask

  task automatic wait_fast_domain();
    logic [31:0] status;
    bit error;
    int waits;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, waits);
      tries++;
    end while (status[0] !== 1'b0 && tries < 20);
    if (status[0] !== 1'b0)
      fail("STATUS.FAST_RESET still 1 after rst_n rose");
  endtask

  // Resets and alignment
  longint rst_rise_edge = 0;

  task automatic reset_fast(int cycles);
    @(negedge clk_fast);
    rst_n = 1'b0;
    aligned = 1'b0;
    held_valid = 1'b0;
    beats.delete();
    offering = 1'b0;
    quiet_from = fast_edge + 1 + QUIET_FAST_CYCLES;
    repeat (cycles) @(negedge clk_fast);
    rst_n = 1'b1;
    rst_rise_edge = fast_edge + 1;
  endtask

  task automatic reset_apb(int cycles);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_idle();
    repeat (cycles) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic reset_both();
    fork
      reset_fast(RESET_FAST_CYCLES);
      reset_apb(RESET_APB_CYCLES);
    join
  endtask

  // The next fast edge samples the strobe and becomes E0
  task automatic align();
    @(negedge clk_fast);
    while (fast_edge + 1 < rst_rise_edge + STROBE_AFTER_RESET)
      @(negedge clk_fast);
    frame_strobe = 1'b1;
    q0 = fast_edge + 1 + 4;
    first_taken_edge = -1;
    words_seen = 0;
    words_compared = 0;
    aligned = 1'b1;
    @(negedge clk_fast);
    frame_strobe = 1'b0;
  endtask

  task automatic wait_quarter(longint m);
    while (!aligned || fast_edge < q0 + 4 * m)
      @(negedge clk_fast);
  endtask

  task automatic wait_beats_taken();
    while (beats.size() > 0)
      @(negedge clk_fast);
  endtask

  // Case replay
  task automatic load_case(string name);
    string folder;
    int fd;
    folder = {"tests/cases/", name, "/"};
    fd = $fopen({folder, "meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("no case files under %s", folder));
      finish_run();
    end
    $fclose(fd);
    $readmemh({folder, "meta.hex"}, meta);
    beat_count = int'(meta[0]);
    apb_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    if (beat_count > MAX_BEATS || apb_count > MAX_APB || expect_count > MAX_WORDS || expect_count == 0) begin
      fail($sformatf("case %s does not fit the bench", name));
      finish_run();
    end
    $readmemh({folder, "beats.hex"}, beat_file, 0, beat_count - 1);
    $readmemh({folder, "apb.hex"}, apb_file, 0, apb_count - 1);
    $readmemh({folder, "expect.hex"}, expect_file, 0, expect_count - 1);
    $display("case %s: %0d beats, %0d APB operations, %0d words, HB1_TAPS %0d", name, beat_count, apb_count,
             expect_count, meta[7]);
  endtask

  task automatic replay_setup_operations();
    for (int i = 0; i < apb_count; i++) begin
      logic [31:0] cycle;
      logic [3:0] op;
      logic [11:0] addr;
      logic [31:0] data;
      {cycle, op, addr, data} = apb_file[i];
      if (cycle != 32'hFFFF_FFFF) begin
        fail($sformatf("APB operation %0d is timed, the bench replays setup operations only", i));
        continue;
      end
      case (op)
        4'd1: apb_write(addr, data);
        4'd2: apb_expect(addr, data);
        4'd3: apb_expect_error(1'b1, addr, apb_hang_limit);
        default: fail($sformatf("APB operation %0d has code %0d", i, op));
      endcase
    end
  endtask

  task automatic queue_case_beats();
    for (int i = 0; i < beat_count; i++) begin
      beat_t beat;
      beat.cycle = longint'(beat_file[i][107:76]);
      beat.last = beat_file[i][72];
      beat.keep = beat_file[i][71:64];
      beat.data = beat_file[i][63:0];
      beats.push_back(beat);
    end
  endtask

  task automatic queue_malformed(int count);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      beat.cycle = 2;
      beat.data = {$urandom, $urandom};
      beat.data[7:0] = 8'h00;
      beat.keep = 8'hFF;
      beat.last = 1'b1;
      beats.push_back(beat);
    end
  endtask

  task automatic expect_status(logic [31:0] expected);
    apb_expect(ADDR_STATUS, expected);
  endtask

  // A case from tests/cases: setup before the frame strobe, then every word and the counters
  task automatic run_replay();
    longint end_q;
    load_case(case_name);
    end_q = longint'(meta[8]);
    watchdog_edges = 4 * end_q + 200000;
    reset_both();
    wait_fast_domain();
    replay_setup_operations();
    queue_case_beats();
    expected_words = expect_count;
    align();
    wait_quarter(end_q);
    if (words_compared != expected_words)
      fail($sformatf("compared %0d words, expected %0d", words_compared, expected_words));
    if (beats.size() != 0)
      fail($sformatf("%0d beats never taken", beats.size()));
    expect_counters(meta[3][15:0], meta[4][15:0], meta[5][15:0], meta[6][15:0]);
    expect_status(STATUS_ALIGNED | ((meta[9] == 32'hFFFF_FFFF) ? 32'h0 : STATUS_SATURATED));
    $display("compared %0d words, %0d beats taken", words_compared, beats_taken);
  endtask

  // DROP_MALFORMED up to 65535 and held there, then cleared by rst_n
  task automatic run_counters();
    watchdog_edges = 4 * (COUNTER_LIMIT + 4000) + 40000;
    reset_both();
    wait_fast_domain();
    apb_expect_error(1'b0, ADDR_DROP_MALFORMED, 2);
    align();
    queue_malformed(COUNTER_LIMIT - 1);
    wait_beats_taken();
    if (first_taken_edge != 3)
      fail($sformatf("first beat taken at edge Q_%0d, expected Q_3", first_taken_edge));
    wait_fast(64);
    expect_counters(16'hFFFE, 16'h0, 16'h0, 16'h0);
    queue_malformed(1);
    wait_beats_taken();
    wait_fast(64);
    apb_expect(ADDR_DROP_MALFORMED, COUNTER_LIMIT);
    queue_malformed(3);
    wait_beats_taken();
    wait_fast(64);
    expect_counters(16'hFFFF, 16'h0, 16'h0, 16'h0);
    expect_status(STATUS_ALIGNED);
    $display("%0d malformed packets taken, %0d egress words checked", beats_taken, words_seen);

    reset_fast(RESET_FAST_CYCLES);
    wait_fast_domain();
    expect_status(32'h0);
    apb_expect_error(1'b0, ADDR_DROP_MALFORMED, 2);
    align();
    wait_quarter(8);
    expect_counters(16'h0, 16'h0, 16'h0, 16'h0);
    apb_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic wait_fast(int cycles);
    repeat (cycles) @(negedge clk_fast);
  endtask

  initial begin : run
    string name;
    name = "";
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("case=%s", name))
      case_name = name;
    apb_idle();
    idle_ingress();
    #(1ns);
    $display("test %s, fast period %0.6f ns", test_name, period_ns);
    case (test_name)
      "replay": run_replay();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
