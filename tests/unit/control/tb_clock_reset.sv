// Unit test of clock_reset: alignment, stretch, domain resets and frame strobe check

module tb_clock_reset;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 904;
  localparam int RESET_CYCLES = 128;
  localparam int FRAME = 11059200;

  logic clk_fast = 1'b0;
  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_half;
  logic clk_quarter;
  logic rst_fast;
  logic rst_half;
  logic rst_quarter;
  logic quarter_in_reset;
  logic frame_err;

  clock_reset dut (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .frame_strobe     (frame_strobe),
    .scan_mode        (scan_mode),
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_fast         (rst_fast),
    .rst_half         (rst_half),
    .rst_quarter      (rst_quarter),
    .quarter_in_reset (quarter_in_reset),
    .frame_err        (frame_err)
  );

  always #(PERIOD / 2) clk_fast = ~clk_fast;

  // Fast edge n is at time PERIOD/2 + n * PERIOD. Inputs change half a period before the edge.
  function automatic longint edge_now();
    return ($time - PERIOD / 2) / PERIOD;
  endfunction

  task automatic before_edge(input longint n);
    longint target;
    target = n * PERIOD;
    if (target < $time)
      $fatal(1, "stimulus for edge %0d is in the past", n);
    if (target > $time)
      #(target - $time);
  endtask

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_now(), message);
    end
  endtask

  // edge records while recording is on: edge index, domain reset as sampled by the domain's registers
  bit     record = 1'b1;
  longint quarter_rise[$];
  longint half_rise[$];
  bit     quarter_reset_at[longint];
  bit     half_reset_at[longint];
  bit     fast_reset_at[longint];
  int     phase_at[longint];

  // Reset levels and the divider phase are taken half a fast period before each edge, which is what the
  // domain's registers sample there. Phase 0 has both clocks low before the quarter rising edge.
  logic rst_fast_before;
  logic rst_half_before;
  logic rst_quarter_before;
  int   phase_before;

  always @(negedge clk_fast) begin
    if (record) begin
      rst_fast_before = rst_fast;
      rst_half_before = rst_half;
      rst_quarter_before = rst_quarter;
      phase_before = {dut.quarter_phase, dut.half_phase} == 2'b00 ? 0 :
                     {dut.quarter_phase, dut.half_phase} == 2'b11 ? 1 :
                     {dut.quarter_phase, dut.half_phase} == 2'b10 ? 2 : 3;
      phase_at[edge_now()] = phase_before;
      fast_reset_at[edge_now() + 1] = rst_fast_before;
    end
  end

  always @(posedge clk_quarter) begin
    if (record) begin
      quarter_rise.push_back(edge_now());
      quarter_reset_at[edge_now()] = rst_quarter_before;
    end
  end

  always @(posedge clk_half) begin
    if (record) begin
      half_rise.push_back(edge_now());
      half_reset_at[edge_now()] = rst_half_before;
    end
  end

  // Every divided period and phase after the divider load at reset release must be at least nominal,
  // and a stretch is at most three fast periods.
  longint divider_loaded = 0;
  longint quarter_last_rise = -1;
  longint half_last_rise = -1;
  int     stretched = 0;
  int     periods_checked = 0;

  always @(posedge clk_quarter) begin
    if (quarter_last_rise > divider_loaded) begin
      longint length;
      length = edge_now() - quarter_last_rise;
      if (length < 4 || length > 7)
        check(1'b0, $sformatf("quarter period of %0d fast cycles", length));
      if (length > 4)
        stretched++;
      periods_checked++;
    end
    quarter_last_rise = edge_now();
  end

  always @(negedge clk_quarter) begin
    if (quarter_last_rise > divider_loaded && edge_now() - quarter_last_rise != 2)
      check(1'b0, "quarter high phase is not 2 fast cycles");
  end

  always @(posedge clk_half) begin
    if (half_last_rise > divider_loaded) begin
      longint length;
      length = edge_now() - half_last_rise;
      if (length < 2 || length > 5)
        check(1'b0, $sformatf("half period of %0d fast cycles", length));
    end
    half_last_rise = edge_now();
  end

  always @(negedge clk_half) begin
    if (half_last_rise > divider_loaded && edge_now() - half_last_rise != 1)
      check(1'b0, "half high phase is not 1 fast cycle");
  end

  // quarter and half edges from E0 on, and the edge where each domain first leaves reset
  task automatic check_alignment(input longint e0, input longint to_edge);
    longint expected;
    expected = e0 + 4;
    foreach (quarter_rise[i]) begin
      if (quarter_rise[i] > e0 && quarter_rise[i] <= to_edge) begin
        check(quarter_rise[i] == expected,
              $sformatf("quarter edge at %0d, expected E0 + %0d", quarter_rise[i], expected - e0));
        expected = quarter_rise[i] + 4;
      end
    end
    check(expected > to_edge - 4, "quarter edges missing after E0");
    expected = e0 + 4;
    foreach (half_rise[i]) begin
      if (half_rise[i] > e0 + 3 && half_rise[i] <= to_edge) begin
        check(half_rise[i] == expected,
              $sformatf("half edge at %0d, expected E0 + %0d", half_rise[i], expected - e0));
        expected = half_rise[i] + 2;
      end
    end
    check(quarter_reset_at.exists(e0 + 8) && quarter_reset_at[e0 + 8] == 1'b1, "quarter reset released before Q_2");
    check(quarter_reset_at.exists(e0 + 12) && quarter_reset_at[e0 + 12] == 1'b0, "quarter reset not released at Q_2");
    check(half_reset_at.exists(e0 + 10) && half_reset_at[e0 + 10] == 1'b1, "half reset released before Q_2");
    check(half_reset_at.exists(e0 + 12) && half_reset_at[e0 + 12] == 1'b0, "half reset not released at Q_2");
    foreach (quarter_reset_at[n])
      if (n > e0 + 12 && n <= to_edge)
        check(quarter_reset_at[n] == 1'b0, $sformatf("quarter reset at %0d after alignment", n));
  endtask

  // rst_n low for RESET_CYCLES, first sampled high at the returned edge R
  task automatic pulse_reset(output longint release_edge);
    longint start;
    start = edge_now() + 2;
    before_edge(start);
    rst_n = 1'b0;
    release_edge = start + RESET_CYCLES;
    before_edge(release_edge);
    rst_n = 1'b1;
  endtask

  task automatic strobe_at(input longint n);
    before_edge(n);
    frame_strobe = 1'b1;
    before_edge(n + 1);
    frame_strobe = 1'b0;
  endtask

  bit     phase_seen[4];
  longint release_edge;
  longint e0;
  longint fall_edge;
  longint first_reset;

  initial begin
    // rst_n low from time 0
    before_edge(RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = RESET_CYCLES;
    divider_loaded = release_edge + 2;

    // fast domain leaves reset at R + 2
    before_edge(release_edge + 4);
    check(fast_reset_at[release_edge + 1] == 1'b1 && fast_reset_at[release_edge + 2] == 1'b0,
          "fast domain does not leave reset at R + 2");

    // a strobe 7 cycles after release is ignored
    strobe_at(release_edge + 7);
    before_edge(release_edge + 300);
    foreach (quarter_reset_at[n])
      if (n > release_edge)
        check(quarter_reset_at[n] == 1'b1, $sformatf("quarter domain left reset at %0d without alignment", n));
    stretched = 0;
    e0 = release_edge + 300;
    strobe_at(e0);
    before_edge(e0 + 400);
    phase_seen[phase_at[e0]] = 1'b1;
    check_alignment(e0, e0 + 400);
    check(stretched == (phase_at[e0] == 1 ? 0 : 1), $sformatf("%0d stretched quarter periods", stretched));
    check(frame_err == 1'b0, "frame error without a misplaced strobe");

    // all four divider phases at E0 = R + 8 + d
    for (int d = 0; d < 4; d++) begin
      pulse_reset(release_edge);
      divider_loaded = release_edge + 2;
      stretched = 0;
      e0 = release_edge + 8 + d;
      strobe_at(e0);
      before_edge(e0 + 400);
      $display("E0 = R + %0d: divider phase %0d at E0", 8 + d, phase_at[e0]);
      phase_seen[phase_at[e0]] = 1'b1;
      check_alignment(e0, e0 + 400);
      check(stretched == (phase_at[e0] == 1 ? 0 : 1), $sformatf("%0d stretched quarter periods", stretched));
    end
    foreach (phase_seen[p])
      check(phase_seen[p], $sformatf("divider phase %0d never seen at E0", p));

    // misplaced strobe sets the sticky error and moves nothing
    strobe_at(e0 + 5000);
    before_edge(e0 + 5002);
    check(frame_err == 1'b1, "misplaced strobe not flagged");
    before_edge(e0 + 9000);
    check(frame_err == 1'b1, "frame error not sticky");
    check_alignment(e0, e0 + 9000);

    // rst_n assertion: divided domains take reset at a quarter edge within 16 fast cycles
    stretched = 0;
    fall_edge = e0 + 9001;
    before_edge(fall_edge);
    rst_n = 1'b0;
    before_edge(fall_edge + 40);
    first_reset = -1;
    foreach (quarter_reset_at[n])
      if (n >= fall_edge && quarter_reset_at[n] == 1'b1 && first_reset < 0)
        first_reset = n;
    check(first_reset > 0 && first_reset <= fall_edge + 15,
          $sformatf("quarter registers take reset at %0d, rst_n sampled low at %0d", first_reset, fall_edge));
    first_reset = -1;
    foreach (half_reset_at[n])
      if (n >= fall_edge && half_reset_at[n] == 1'b1 && first_reset < 0)
        first_reset = n;
    check(first_reset > 0 && first_reset <= fall_edge + 15,
          $sformatf("half registers take reset at %0d, rst_n sampled low at %0d", first_reset, fall_edge));
    check(frame_err == 1'b0, "rst_n does not clear the frame error");
    check(stretched == 0, "divided clock stretched at rst_n assertion");

    // divider stopped with both clocks high, after both domains have taken their reset
    foreach (half_rise[i])
      if (half_rise[i] > fall_edge + 16)
        check(1'b0, $sformatf("half edge at %0d after the stop, rst_n sampled low at %0d", half_rise[i], fall_edge));
    foreach (quarter_rise[i])
      if (quarter_rise[i] > fall_edge + 18)
        check(1'b0, $sformatf("quarter edge at %0d after the stop, rst_n sampled low at %0d", quarter_rise[i],
                              fall_edge));
    check(clk_half === 1'b1 && clk_quarter === 1'b1, "divided clocks not stopped high in reset");
    check(rst_quarter === 1'b1 && rst_half === 1'b1 && quarter_in_reset === 1'b1,
          "divided resets not held while the divider is stopped");

    // after release the domains wait for the next strobe
    release_edge = fall_edge + RESET_CYCLES;
    before_edge(release_edge);
    rst_n = 1'b1;
    divider_loaded = release_edge + 2;
    stretched = 0;
    e0 = release_edge + 1000;
    strobe_at(e0);
    before_edge(e0 + 200);
    check_alignment(e0, e0 + 200);
    foreach (quarter_reset_at[n])
      if (n > release_edge && n < e0 + 12)
        check(quarter_reset_at[n] == 1'b1, $sformatf("quarter domain out of reset at %0d before Q_2", n));

    // correct strobe one frame later, recording off to keep the run short
    record = 1'b0;
    stretched = 0;
    periods_checked = 0;
    strobe_at(e0 + FRAME);
    before_edge(e0 + FRAME + 20);
    check(frame_err == 1'b0, "strobe at E0 + 11,059,200 flagged");
    check(stretched == 0, "divided clock stretched after alignment");
    check(periods_checked > FRAME / 4 - 100, "quarter periods not checked over the frame");

    // missing strobe at E0 + 2 x 11,059,200
    before_edge(e0 + 2 * FRAME);
    check(frame_err == 1'b0, "frame error before the missing strobe");
    before_edge(e0 + 2 * FRAME + 3);
    check(frame_err == 1'b1, "missing strobe not flagged");

    // scan bypass
    divider_loaded = 64'h7fff_ffff_ffff_ffff;
    scan_mode = 1'b1;
    #(PERIOD / 4);
    repeat (8) begin
      check(clk_half == clk_fast && clk_quarter == clk_fast, "scan_mode does not select clk_fast");
      #(PERIOD / 2);
    end
    scan_mode = 1'b0;

    if (errors == 0)
      $display("PASS tb_clock_reset, %0d checks", checks);
    else
      $fatal(1, "tb_clock_reset: %0d checks failed", errors);
    $finish;
  end

endmodule
