// Symbol timer test: event cycles over a frame and the symbol strobe check
module timer_tb;

  parameter int HB1_TAPS = 31;

  localparam int L15 = fhc_pkg::drain15_lead(HB1_TAPS);
  localparam int NCO_LEAD = fhc_pkg::nco_lead(HB1_TAPS);

  localparam int SYMBOLS = 600;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       symbol_strobe = 1'b0;
  logic       symbol_err;
  logic       window30_close;
  logic       window15_close;
  logic       xform30_start;
  logic [8:0] xform30_symbol;
  logic       drain30_start;
  logic [8:0] drain30_symbol;
  logic       drain30_long;
  logic       xform15_start;
  logic [7:0] xform15_symbol;
  logic       drain15_start;
  logic [7:0] drain15_symbol;
  logic       drain15_long;
  logic       nco_start;
  logic       nco_long;
  logic       word_load;
  logic [3:0] word_marks;

  symbol_timer #(
    .HB1_TAPS (HB1_TAPS)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .symbol_strobe  (symbol_strobe),
    .symbol_err     (symbol_err),
    .window30_close (window30_close),
    .xform30_start  (xform30_start),
    .xform30_symbol (xform30_symbol),
    .drain30_start  (drain30_start),
    .drain30_symbol (drain30_symbol),
    .drain30_long   (drain30_long),
    .window15_close (window15_close),
    .xform15_start  (xform15_start),
    .xform15_symbol (xform15_symbol),
    .drain15_start  (drain15_start),
    .drain15_symbol (drain15_symbol),
    .drain15_long   (drain15_long),
    .nco_start      (nco_start),
    .nco_long       (nco_long),
    .word_load      (word_load),
    .word_marks     (word_marks)
  );

  always #2 clk = ~clk;

  // symbol instants T_k in quarter cycles from Q_0
  longint symbol_time [SYMBOLS + 1];

  initial begin
    symbol_time[0] = 0;
    for (int k = 0; k < SYMBOLS; k++)
      symbol_time[k + 1] = symbol_time[k] + ((k % 14 == 0) ? 10008 : 9864);
  end

  function automatic bit is_long(int k);
    return (k % 14) == 0;
  endfunction

  int errors = 0;
  int checked_events = 0;

  task automatic fail(string what, longint m);
    errors++;
    if (errors < 20)
      $display("FAIL %s at Q_%0d", what, m);
  endtask

  // One case: reset, align, then check every cycle from Q_2 up to Q_cycles.
  // The strobe is sent at every T_k except where the case moves, drops or adds one.
  // error_edge is the first quarter edge after which symbol_err must read 1 (-1 for never).
  task automatic run_case(string name, longint cycles, longint drop_at, longint extra_at, longint error_edge);
    longint m;
    int k_xform30;
    int k_drain30;
    int m_xform15;
    int m_drain15;
    int m_nco;
    int k_word;
    int k_strobe;
    longint next_word;
    longint expected_time;
    bit expected;
    int events_before;

    events_before = checked_events;
    rst = 1'b1;
    symbol_strobe = 1'b0;
    repeat (5) @(posedge clk);

    k_xform30 = 1;
    k_drain30 = 0;
    m_xform15 = 1;
    m_drain15 = 0;
    m_nco = 0;
    k_word = 0;
    k_strobe = 0;
    next_word = 575;

    // Quarter edge Q_m is the posedge after m; inputs change on the falling edge before it.
    for (m = -4; m <= cycles; m++) begin
      @(negedge clk);
      if (m == 2)
        rst = 1'b0;
      symbol_strobe = 1'b0;
      if (m == symbol_time[k_strobe]) begin
        symbol_strobe = 1'b1;
        k_strobe++;
      end
      if (m == drop_at)
        symbol_strobe = 1'b0;
      if (m == extra_at)
        symbol_strobe = 1'b1;
      @(posedge clk);
      #1;
      if (m < 2)
        continue;

      // transform and drain starts of the 30 kHz part
      expected_time = symbol_time[k_xform30] + 572 - 3000;
      if (window30_close !== (m == expected_time - 1))
        fail($sformatf("%s window30_close %0b", name, window30_close), m);
      expected = (m == expected_time);
      if (xform30_start !== expected)
        fail($sformatf("%s xform30_start %0b", name, xform30_start), m);
      if (expected) begin
        if (xform30_symbol !== 9'(k_xform30 % 280))
          fail($sformatf("%s xform30_symbol %0d", name, xform30_symbol), m);
        k_xform30++;
        checked_events++;
      end

      expected_time = symbol_time[k_drain30] + 572 - 1;
      expected = (m == expected_time);
      if (drain30_start !== expected)
        fail($sformatf("%s drain30_start %0b", name, drain30_start), m);
      if (expected) begin
        if (drain30_symbol !== 9'(k_drain30 % 280) || drain30_long !== is_long(k_drain30))
          fail($sformatf("%s drain30 fields %0d %0b", name, drain30_symbol, drain30_long), m);
        k_drain30++;
        checked_events++;
      end

      // transform and drain starts of the 15 kHz part
      expected_time = symbol_time[2 * m_xform15] + 576 - L15 - 3000;
      if (window15_close !== (m == expected_time - 1))
        fail($sformatf("%s window15_close %0b", name, window15_close), m);
      expected = (m == expected_time);
      if (xform15_start !== expected)
        fail($sformatf("%s xform15_start %0b", name, xform15_start), m);
      if (expected) begin
        if (xform15_symbol !== 8'(m_xform15 % 140))
          fail($sformatf("%s xform15_symbol %0d", name, xform15_symbol), m);
        m_xform15++;
        checked_events++;
      end

      expected_time = symbol_time[2 * m_drain15] + 576 - L15 - 1;
      expected = (m == expected_time);
      if (drain15_start !== expected)
        fail($sformatf("%s drain15_start %0b", name, drain15_start), m);
      if (expected) begin
        if (drain15_symbol !== 8'(m_drain15 % 140) || drain15_long !== (m_drain15 % 7 == 0))
          fail($sformatf("%s drain15 fields %0d %0b", name, drain15_symbol, drain15_long), m);
        m_drain15++;
        checked_events++;
      end

      expected_time = symbol_time[2 * m_nco] + 576 - NCO_LEAD;
      expected = (m == expected_time);
      if (nco_start !== expected)
        fail($sformatf("%s nco_start %0b", name, nco_start), m);
      if (expected) begin
        if (nco_long !== (m_nco % 7 == 0))
          fail($sformatf("%s nco_long %0b", name, nco_long), m);
        m_nco++;
        checked_events++;
      end

      // egress words and their marks
      expected = (m == next_word);
      if (word_load !== expected)
        fail($sformatf("%s word_load %0b", name, word_load), m);
      if (expected) begin
        logic [3:0] marks;
        marks = 4'b0000;
        if (next_word + 1 == symbol_time[k_word] + 576) begin
          marks = {k_word % 280 == 0, is_long(k_word), k_word % 2 == 0, 1'b1};
          k_word++;
        end
        if (word_marks !== marks)
          fail($sformatf("%s word_marks %b expected %b", name, word_marks, marks), m);
        next_word += 9;
        checked_events++;
      end

      // sticky strobe error
      expected = (error_edge >= 0) && (m >= error_edge);
      if (symbol_err !== expected)
        fail($sformatf("%s symbol_err %0b", name, symbol_err), m);
    end

    $display("case %s: %0d events checked up to Q_%0d", name, checked_events - events_before, cycles);
  endtask

  longint t3;

  initial begin
    t3 = 10008 + 2 * 9864;

    // full frame with correct strobes, into the next frame
    run_case("normal", symbol_time[283], -100, -100, -1);

    // missing strobe at T_3
    run_case("missing", symbol_time[5], t3, -100, t3 + 1);

    // extra strobe five cycles after T_3
    run_case("extra", symbol_time[5], -100, t3 + 5, t3 + 6);

    // strobe one cycle early
    run_case("early", symbol_time[5], t3, t3 - 1, t3);

    // a strobe at Q_1 is not compared, one at Q_2 is
    run_case("reset_window", symbol_time[3], 0, 1, -1);
    run_case("first_compare", symbol_time[3], -100, 2, 3);

    if (errors == 0 && checked_events > 0)
      $display("PASS timer_tb: %0d events checked with L15 %0d and NCO_LEAD %0d", checked_events, L15, NCO_LEAD);
    else
      $fatal(1, "timer_tb: %0d errors", errors);
    $finish;
  end

endmodule
