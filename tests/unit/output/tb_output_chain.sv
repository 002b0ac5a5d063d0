// Output chain from the drain streams and timer events to the egress port, against the reference
module tb_output_chain #(
  parameter int HB1_TAPS = 31
);

  localparam int BASE = 40;
  localparam int MAX_WORDS = 40000;
  localparam int MAX_SAMPLES15 = 12000;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_CONFIGS = 32;
  localparam int L15 = fhc_pkg::drain15_lead(HB1_TAPS);
  localparam int NCO_LEAD = fhc_pkg::nco_lead(HB1_TAPS);

  // clocks: every quarter edge is a half edge, Q_m at half edge BASE + 2m
  logic clk_half = 1'b0;
  logic clk_quarter = 1'b0;

  initial begin
    forever begin
      #1 clk_half = 1'b1;
      clk_quarter = ~clk_quarter;
      #1 clk_half = 1'b0;
    end
  end

  logic rst_half = 1'b1;
  logic rst_quarter = 1'b1;
  logic scan_enable = 1'b0;

  // drain streams (B3)
  logic        d30_valid = 1'b0;
  logic        d30_first = 1'b0;
  logic [15:0] d30_ac0_i = '0;
  logic [15:0] d30_ac0_q = '0;
  logic [15:0] d30_ac1_i = '0;
  logic [15:0] d30_ac1_q = '0;
  logic        d15_valid = 1'b0;
  logic        d15_first = 1'b0;
  logic [15:0] d15_ac0_i = '0;
  logic [15:0] d15_ac0_q = '0;
  logic [15:0] d15_ac1_i = '0;
  logic [15:0] d15_ac1_q = '0;

  // timer events (B4) and configuration (B5)
  logic        xform30_start = 1'b0;
  logic [8:0]  xform30_symbol = '0;
  logic        xform15_start = 1'b0;
  logic [7:0]  xform15_symbol = '0;
  logic        nco_start = 1'b0;
  logic        nco_long = 1'b0;
  logic        word_load = 1'b0;
  logic [3:0]  word_marks = '0;
  logic [21:0] cfg_nco_shift = '0;
  logic        cfg_aligning = 1'b1;
  logic [63:0] cfg_rot_start = '0;
  logic [63:0] cfg_rot_inc_normal = '0;
  logic [63:0] cfg_rot_inc_long = '0;

  logic [63:0] egress_data;
  logic        egress_strobe;

  // rotation, interpolation, mixing and egress
  logic        cordic_req30;
  logic [15:0] cordic_phase30;
  logic        cordic_done30;
  logic        cordic_req15;
  logic [15:0] cordic_phase15;
  logic        cordic_done15;
  logic [15:0] cordic_cos;
  logic [15:0] cordic_sin;
  logic        rot30_valid;
  logic [31:0] rot30_data;
  logic        rot15_valid;
  logic [63:0] rot15_data;
  logic [63:0] rot15_phasor;
  logic        rot15_done;
  logic [63:0] rot15_rotated;
  logic        hb1_line_enable;
  logic        clk_hb1_line;
  logic        hb1_valid;
  logic [63:0] hb1_data;
  logic        hb2_valid;
  logic [63:0] hb2_data;
  logic        mix_start;
  logic [63:0] mix_phasor;
  logic [63:0] mix_data;

  cordic u_cordic (
    .clk     (clk_half),
    .rst     (rst_half),
    .req30   (cordic_req30),
    .phase30 (cordic_phase30),
    .done30  (cordic_done30),
    .req15   (cordic_req15),
    .phase15 (cordic_phase15),
    .done15  (cordic_done15),
    .cos_out (cordic_cos),
    .sin_out (cordic_sin)
  );

  phase_rotator #(
    .POINTS (1024)
  ) u_rotator30 (
    .clk            (clk_half),
    .rst            (rst_half),
    .xform_start    (xform30_start),
    .xform_symbol   (xform30_symbol),
    .cfg_start      (cfg_rot_start[31:0]),
    .cfg_inc_normal (cfg_rot_inc_normal[31:0]),
    .cfg_inc_long   (cfg_rot_inc_long[31:0]),
    .cfg_aligning       (cfg_aligning),
    .cordic_req     (cordic_req30),
    .cordic_phase   (cordic_phase30),
    .cordic_done    (cordic_done30),
    .cordic_cos     (cordic_cos),
    .cordic_sin     (cordic_sin),
    .d_valid        (d30_valid),
    .d_first        (d30_first),
    .d_ac0_i        (d30_ac0_i),
    .d_ac0_q        (d30_ac0_q),
    .d_ac1_i        (d30_ac1_i),
    .d_ac1_q        (d30_ac1_q),
    .rot_valid      (rot30_valid),
    .rot_data       (rot30_data),
    .rot_phasor     ()
  );

  phase_rotator #(
    .POINTS (512)
  ) u_rotator15 (
    .clk            (clk_half),
    .rst            (rst_half),
    .xform_start    (xform15_start),
    .xform_symbol   ({1'b0, xform15_symbol}),
    .cfg_start      (cfg_rot_start[63:32]),
    .cfg_inc_normal (cfg_rot_inc_normal[63:32]),
    .cfg_inc_long   (cfg_rot_inc_long[63:32]),
    .cfg_aligning       (cfg_aligning),
    .cordic_req     (cordic_req15),
    .cordic_phase   (cordic_phase15),
    .cordic_done    (cordic_done15),
    .cordic_cos     (cordic_cos),
    .cordic_sin     (cordic_sin),
    .d_valid        (d15_valid),
    .d_first        (d15_first),
    .d_ac0_i        (d15_ac0_i),
    .d_ac0_q        (d15_ac0_q),
    .d_ac1_i        (d15_ac1_i),
    .d_ac1_q        (d15_ac1_q),
    .rot_valid      (rot15_valid),
    .rot_data       (rot15_data),
    .rot_phasor     (rot15_phasor)
  );

  complex_mac u_serial_mac (
    .clk      (clk_half),
    .rst      (rst_half),
    .a_start  (rot15_valid),
    .a_sample (rot15_data),
    .a_phasor (rot15_phasor),
    .a_result (rot15_rotated),
    .a_done   (rot15_done),
    .b_start  (mix_start),
    .b_sample (hb2_data),
    .b_phasor (mix_phasor),
    .b_result (mix_data)
  );

  clock_gate u_hb1_line_gate (
    .clk         (clk_half),
    .enable      (hb1_line_enable),
    .test_enable (scan_enable),
    .gclk        (clk_hb1_line)
  );

  halfband #(
    .TAPS       (HB1_TAPS),
    .SPACING    (36),
    .GATED_LINE (1'b1)
  ) u_hb1 (
    .clk         (clk_half),
    .rst         (rst_half),
    .line_clk    (clk_hb1_line),
    .line_enable (hb1_line_enable),
    .start       (rot15_done),
    .in_data     (rot15_rotated),
    .out_valid   (hb1_valid),
    .out_data    (hb1_data)
  );

  halfband #(
    .TAPS       (11),
    .SPACING    (18),
    .GATED_LINE (1'b0)
  ) u_hb2 (
    .clk         (clk_half),
    .rst         (rst_half),
    .line_clk    (clk_half),
    .line_enable (),
    .start       (hb1_valid),
    .in_data     (hb1_data),
    .out_valid   (hb2_valid),
    .out_data    (hb2_data)
  );

  nco_mixer u_nco (
    .clk           (clk_half),
    .rst           (rst_half),
    .xform_start   (xform15_start),
    .cfg_nco_shift (cfg_nco_shift),
    .cfg_aligning      (cfg_aligning),
    .nco_start     (nco_start),
    .nco_long      (nco_long),
    .tick          (hb2_valid),
    .mix_start     (mix_start),
    .mix_phasor    (mix_phasor)
  );

  combiner u_combiner (
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_quarter   (rst_quarter),
    .rot_valid     (rot30_valid),
    .rot_data      (rot30_data),
    .mix_data      (mix_data),
    .word_load     (word_load),
    .word_marks    (word_marks),
    .egress_data   (egress_data),
    .egress_strobe (egress_strobe)
  );

  // vectors
  logic [31:0]  chain [7];
  logic [67:0]  samples30 [MAX_WORDS];
  logic [67:0]  samples15 [MAX_SAMPLES15];
  logic [55:0]  events [MAX_EVENTS];
  logic [247:0] configs [MAX_CONFIGS];
  logic [3:0]   marks [MAX_WORDS];
  logic [63:0]  expected [MAX_WORDS];

  int words;
  int count30;
  int count15;
  int event_count;
  int config_count;
  int alignment_load;
  int half = 0;
  int next_event = 0;
  int next_config = 1;
  int strobes = 0;
  int errors = 0;

  initial begin
    $readmemh("chain.hex", chain);
    words = chain[0];
    count30 = chain[1];
    count15 = chain[2];
    event_count = chain[3];
    config_count = chain[4];
    alignment_load = chain[6];
    if (chain[5] != L15)
      $fatal(1, "FAIL: vectors made for L15 %0d, package gives %0d", chain[5], L15);
    $readmemh("d30.hex", samples30, 0, count30 - 1);
    $readmemh("d15.hex", samples15, 0, count15 - 1);
    $readmemh("events.hex", events, 0, event_count - 1);
    $readmemh("config.hex", configs, 0, config_count - 1);
    $readmemh("marks.hex", marks, 0, words - 1);
    $readmemh("expect.hex", expected, 0, words - 1);
    cfg_nco_shift = configs[0][213:192];
    cfg_rot_start = configs[0][191:128];
    cfg_rot_inc_normal = configs[0][127:64];
    cfg_rot_inc_long = configs[0][63:0];
  end

  // stimulus at half edges; quarter-rate signals change only at quarter edges
  always @(posedge clk_half) begin
    int m;
    int j;
    int n;
    half <= half + 1;

    if (half == BASE + 2) begin
      rst_half <= 1'b0;
      rst_quarter <= 1'b0;
    end

    if (half >= BASE && (half - BASE) % 2 == 0) begin
      m = (half - BASE) / 2;
      word_load <= 1'b0;
      xform30_start <= 1'b0;
      xform15_start <= 1'b0;
      nco_start <= 1'b0;
      if (m >= 575 && (m - 575) % 9 == 0 && (m - 575) / 9 < words) begin
        word_load <= 1'b1;
        word_marks <= marks[(m - 575) / 9];
      end
      while (next_event < event_count && events[next_event][55:24] == m) begin
        if (events[next_event][20]) begin
          xform30_start <= 1'b1;
          xform30_symbol <= events[next_event][16:8];
        end
        if (events[next_event][21]) begin
          xform15_start <= 1'b1;
          xform15_symbol <= events[next_event][7:0];
        end
        if (events[next_event][22]) begin
          nco_start <= 1'b1;
          nco_long <= events[next_event][23];
        end
        next_event++;
      end
      if (m == alignment_load)
        cfg_aligning <= 1'b0;
      while (next_config < config_count && configs[next_config][247:216] == m) begin
        cfg_nco_shift <= configs[next_config][213:192];
        cfg_rot_start <= configs[next_config][191:128];
        cfg_rot_inc_normal <= configs[next_config][127:64];
        cfg_rot_inc_long <= configs[next_config][63:0];
        next_config++;
      end
    end

    // drain reads at Q_{572+9j} and Q_{576-L15+36n}, valid three half cycles later
    d30_valid <= 1'b0;
    d30_first <= 1'b0;
    {d30_ac1_q, d30_ac1_i, d30_ac0_q, d30_ac0_i} <= {$urandom, $urandom};
    if (half >= BASE + 2 * 572 + 3 && (half - BASE - 2 * 572 - 3) % 18 == 0) begin
      j = (half - BASE - 2 * 572 - 3) / 18;
      if (j < count30) begin
        d30_valid <= 1'b1;
        d30_first <= samples30[j][64];
        {d30_ac1_q, d30_ac1_i, d30_ac0_q, d30_ac0_i} <= samples30[j][63:0];
      end
    end
    d15_valid <= 1'b0;
    d15_first <= 1'b0;
    {d15_ac1_q, d15_ac1_i, d15_ac0_q, d15_ac0_i} <= {$urandom, $urandom};
    if (half >= BASE + 2 * (576 - L15) + 3 && (half - BASE - 2 * (576 - L15) - 3) % 72 == 0) begin
      n = (half - BASE - 2 * (576 - L15) - 3) / 72;
      if (n < count15) begin
        d15_valid <= 1'b1;
        d15_first <= samples15[n][64];
        {d15_ac1_q, d15_ac1_i, d15_ac0_q, d15_ac0_i} <= samples15[n][63:0];
      end
    end
  end

  // egress check: word j in the quarter cycle starting at Q_{576+9j}
  always @(posedge clk_quarter) begin
    int m;
    m = (half - BASE) / 2;
    if (egress_strobe === 1'b1) begin
      if (m - 1 != 576 + 9 * strobes)
        $fatal(1, "FAIL: strobe in the quarter cycle from Q_%0d, expected Q_%0d", m - 1, 576 + 9 * strobes);
      if (egress_data !== expected[strobes]) begin
        errors++;
        if (errors < 12)
          $display("mismatch word %0d: got %h expected %h", strobes, egress_data, expected[strobes]);
      end
      strobes++;
    end else if (half > BASE + 6 && egress_strobe !== 1'b0) begin
      $fatal(1, "FAIL: egress_strobe unknown at Q_%0d", m);
    end
  end

  initial begin
    wait (half > 10 && strobes == words);
    repeat (40) @(posedge clk_half);
    if (errors != 0)
      $fatal(1, "FAIL: HB1_TAPS %0d, %0d of %0d egress words wrong", HB1_TAPS, errors, strobes);
    $display("PASS: HB1_TAPS %0d, L15 %0d, NCO_LEAD %0d, %0d egress words", HB1_TAPS, L15, NCO_LEAD, strobes);
    $finish;
  end

endmodule
