// Grid bank and drain test for both parts: role rotation, fill and engine access, drained samples and
// their timing
module bank_tb;

  import grid_test_pkg::*;

  parameter int HB1_TAPS = 31;

  localparam int L15 = fhc_pkg::drain15_lead(HB1_TAPS);

  localparam longint ALIGN_FAST = 40;
  localparam int LAST_SYMBOL30 = 16;

  // clocks: every quarter edge is a half and a fast edge
  logic   clk_fast = 1'b0;
  logic   clk_half = 1'b0;
  logic   clk_quarter = 1'b0;
  longint fast_edge = -1;
  longint quarter;
  longint half;

  initial begin
    forever begin
      #2;
      fast_edge++;
      clk_fast = 1'b1;
      clk_half = (fast_edge % 2 == 0);
      if (fast_edge % 4 == 0)
        clk_quarter = 1'b1;
      else if (fast_edge % 4 == 2)
        clk_quarter = 1'b0;
      #2;
      clk_fast = 1'b0;
    end
  end

  assign quarter = (fast_edge - ALIGN_FAST) / 4;
  assign half = (fast_edge - ALIGN_FAST) / 2;

  // Both divided resets are sampled 0 first at Q_2.
  logic rst_quarter = 1'b1;
  logic rst_half = 1'b1;

  initial begin
    wait (fast_edge == ALIGN_FAST + 6);
    #1;
    rst_quarter = 1'b0;
    rst_half = 1'b0;
  end

  // timer
  logic       symbol_err;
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
  ) u_timer (
    .clk            (clk_quarter),
    .rst            (rst_quarter),
    .symbol_strobe  (1'b0),
    .symbol_err     (symbol_err),
    .xform30_start  (xform30_start),
    .xform30_symbol (xform30_symbol),
    .drain30_start  (drain30_start),
    .drain30_symbol (drain30_symbol),
    .drain30_long   (drain30_long),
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

  int errors = 0;

  // one part: bank, drain, fill and engine stand-ins, output checker
  for (genvar p = 0; p < 2; p++) begin : part
    localparam int POINTS = (p == 0) ? 1024 : 512;
    localparam int WIDTH = POINTS / 4;
    localparam int LANES = POINTS / 128;
    localparam int STEP = (p == 0) ? 9 : 36;
    localparam int CP_NORMAL = (p == 0) ? 72 : 36;
    localparam int CP_LONG = (p == 0) ? 88 : 40;
    localparam int LAST_SYMBOL = (p == 0) ? LAST_SYMBOL30 : LAST_SYMBOL30 / 2;

    logic             xform_start;
    logic             drain_start;
    logic [8:0]       drain_symbol;
    logic             drain_long;
    logic             fill_ce;
    logic             fill_we;
    logic [1:0]       fill_buffer;
    logic [7:0]       fill_addr;
    logic [WIDTH-1:0] fill_wdata;
    logic [WIDTH-1:0] fill_rdata;
    logic             open;
    logic [1:0]       open_buffer;
    logic [8:0]       open_symbol;
    logic             close;
    logic [1:0]       close_buffer;
    logic             eng_start;
    logic [WIDTH-1:0] eng_rdata;
    logic             eng_ce;
    logic             eng_we;
    logic [7:0]       eng_addr;
    logic [WIDTH-1:0] eng_wdata;
    logic             eng_busy;
    logic             drain_ce;
    logic [7:0]       drain_addr;
    logic             drain_request;
    logic [WIDTH-1:0] drain_rdata;
    logic             drain_valid;
    logic             sample_valid;
    logic             sample_first;
    logic [15:0]      ac0_i;
    logic [15:0]      ac0_q;
    logic [15:0]      ac1_i;
    logic [15:0]      ac1_q;
    int               fill_errors;
    int               opens;
    int               closes;
    int               transforms;

    if (p == 0) begin : events30
      assign xform_start = xform30_start;
      assign drain_start = drain30_start;
      assign drain_symbol = drain30_symbol;
      assign drain_long = drain30_long;
    end else begin : events15
      assign xform_start = xform15_start;
      assign drain_start = drain15_start;
      assign drain_symbol = {1'b0, drain15_symbol};
      assign drain_long = drain15_long;
    end

    grid_bank #(
      .POINTS (POINTS)
    ) u_bank (
      .clk_fast      (clk_fast),
      .clk_half      (clk_half),
      .clk_quarter   (clk_quarter),
      .rst           (rst_quarter),
      .test_enable   (1'b0),
      .xform_start   (xform_start),
      .fill_backlog  (1'b0),
      .drain_start   (drain_start),
      .drain_symbol  (drain_symbol),
      .fill_ce       (fill_ce),
      .fill_we       (fill_we),
      .fill_buffer   (fill_buffer),
      .fill_addr     (fill_addr),
      .fill_wdata    (fill_wdata),
      .fill_rdata    (fill_rdata),
      .open          (open),
      .open_buffer   (open_buffer),
      .open_symbol   (open_symbol),
      .close         (close),
      .close_buffer  (close_buffer),
      .eng_start     (eng_start),
      .eng_rdata     (eng_rdata),
      .eng_ce        (eng_ce),
      .eng_we        (eng_we),
      .eng_addr      (eng_addr),
      .eng_wdata     (eng_wdata),
      .eng_busy      (eng_busy),
      .drain_ce      (drain_ce),
      .drain_addr    (drain_addr),
      .drain_request (drain_request),
      .drain_rdata   (drain_rdata),
      .drain_valid   (drain_valid)
    );

    drain #(
      .POINTS (POINTS)
    ) u_drain (
      .clk          (clk_half),
      .rst          (rst_half),
      .start        (drain_start),
      .long_symbol  (drain_long),
      .read_ce      (drain_ce),
      .read_addr    (drain_addr),
      .read_request (drain_request),
      .read_data    (drain_rdata),
      .buffer_valid (drain_valid),
      .sample_valid (sample_valid),
      .sample_first (sample_first),
      .ac0_i        (ac0_i),
      .ac0_q        (ac0_q),
      .ac1_i        (ac1_i),
      .ac1_q        (ac1_q)
    );

    fill_model #(
      .POINTS (POINTS),
      .PART   (p),
      .L15    (L15)
    ) u_fill (
      .clk          (clk_quarter),
      .rst          (rst_quarter),
      .quarter      (quarter),
      .open         (open),
      .open_buffer  (open_buffer),
      .open_symbol  (open_symbol),
      .close        (close),
      .close_buffer (close_buffer),
      .eng_start    (eng_start),
      .fill_ce      (fill_ce),
      .fill_we      (fill_we),
      .fill_buffer  (fill_buffer),
      .fill_addr    (fill_addr),
      .fill_wdata   (fill_wdata),
      .fill_rdata   (fill_rdata),
      .errors       (fill_errors),
      .opens        (opens),
      .closes       (closes)
    );

    engine_model #(
      .POINTS (POINTS)
    ) u_engine (
      .clk        (clk_fast),
      .rst        (rst_quarter),
      .eng_start  (eng_start),
      .eng_rdata  (eng_rdata),
      .eng_ce     (eng_ce),
      .eng_we     (eng_we),
      .eng_addr   (eng_addr),
      .eng_wdata  (eng_wdata),
      .eng_busy   (eng_busy),
      .transforms (transforms)
    );

    // gated clock edges of each macro
    longint gate_edges [3];

    for (genvar i = 0; i < 3; i++) begin : gate_count
      initial gate_edges[i] = 0;
      always @(posedge u_bank.ram_clock[i])
        gate_edges[i]++;
    end

    // expected stream: sample u of symbol k has its AC0 read at quarter edge H0, AC1 one half cycle later,
    // and is valid three half cycles after H0
    int      symbol = 0;
    int      sample = 0;
    int      samples_checked = 0;
    int      zero_samples = 0;
    longint  first_read;

    function automatic int bit_reverse(int value);
      int result;
      result = 0;
      for (int b = 0; b < ((POINTS == 1024) ? 10 : 9); b++)
        if (value & (1 << b))
          result |= 1 << (((POINTS == 1024) ? 9 : 8) - b);
      return result;
    endfunction

    always @(posedge clk_half) begin
      #1;
      if (half >= 4 && symbol <= LAST_SYMBOL) begin
        int cp;
        int bin;
        int word;
        int lane;
        logic [31:0] expected0;
        logic [31:0] expected1;

        cp = ((p == 0) ? (symbol % 14 == 0) : (symbol % 7 == 0)) ? CP_LONG : CP_NORMAL;
        first_read = drain_time(p, symbol, L15) + STEP * sample;
        bin = bit_reverse((sample - cp + POINTS) % POINTS);
        word = bin / LANES;
        lane = bin % LANES;

        // read pins
        if (half == 2 * first_read || half == 2 * first_read + 1) begin
          logic [7:0] address;
          address = {half == 2 * first_read + 1, 7'(word)};
          if (drain_ce !== 1'b1 || drain_addr !== address) begin
            errors++;
            $display("FAIL part %0d symbol %0d sample %0d: read ce %0b address %0h, expected %0h at half %0d",
                     p, symbol, sample, drain_ce, drain_addr, address, half);
          end
        end else if (drain_ce !== 1'b0) begin
          errors++;
          $display("FAIL part %0d: read ce at half %0d", p, half);
        end

        // output sample
        if (half == 2 * first_read + 3) begin
          if (symbol == 0) begin
            expected0 = 32'd0;
            expected1 = 32'd0;
          end else begin
            expected0 = ~lane_value(p, symbol, word, lane);
            expected1 = ~lane_value(p, symbol, 128 + word, lane);
          end
          if (sample_valid !== 1'b1 || sample_first !== (sample == 0) ||
              {ac0_q, ac0_i} !== expected0 || {ac1_q, ac1_i} !== expected1) begin
            errors++;
            if (errors < 20)
              $display("FAIL part %0d symbol %0d sample %0d: valid %0b first %0b ac0 %h ac1 %h, expected %h %h",
                       p, symbol, sample, sample_valid, sample_first, {ac0_q, ac0_i}, {ac1_q, ac1_i},
                       expected0, expected1);
          end
          samples_checked++;
          if (symbol == 0)
            zero_samples++;
          sample++;
          if (sample == cp + POINTS) begin
            sample = 0;
            symbol++;
          end
        end else if (sample_valid !== 1'b0) begin
          errors++;
          $display("FAIL part %0d: valid at half %0d", p, half);
        end
      end
    end
  end

  // end of run and summary
  initial begin
    longint end_cycle;
    longint total;
    end_cycle = drain_time(0, LAST_SYMBOL30 + 1, L15) + 40;
    wait (quarter == end_cycle);
    total = errors + part[0].fill_errors + part[1].fill_errors;
    for (int p = 0; p < 2; p++) begin
      longint edges;
      int samples;
      int zeros;
      int transforms;
      edges = (p == 0) ? part[0].gate_edges[0] + part[0].gate_edges[1] + part[0].gate_edges[2]
                       : part[1].gate_edges[0] + part[1].gate_edges[1] + part[1].gate_edges[2];
      samples = (p == 0) ? part[0].samples_checked : part[1].samples_checked;
      zeros = (p == 0) ? part[0].zero_samples : part[1].zero_samples;
      transforms = (p == 0) ? part[0].transforms : part[1].transforms;
      $display("part %0d: %0d samples checked (%0d zero), %0d transforms, gated edges %0d of %0d fast cycles x 3",
               p, samples, zeros, transforms, edges, fast_edge - ALIGN_FAST);
      if (samples < ((p == 0) ? 17 * 1096 : 8 * 2 * 1096 / 4)) begin
        total++;
        $display("FAIL part %0d: too few samples checked", p);
      end
      if (zeros == 0 || transforms < ((p == 0) ? LAST_SYMBOL30 : LAST_SYMBOL30 / 2)) begin
        total++;
        $display("FAIL part %0d: invalid symbol or transforms missing", p);
      end
      if (edges * 4 > 3 * (fast_edge - ALIGN_FAST)) begin
        total++;
        $display("FAIL part %0d: macro clocks not gated", p);
      end
    end
    if (total == 0)
      $display("PASS bank_tb");
    else
      $fatal(1, "bank_tb: %0d errors", total);
    $finish;
  end

endmodule
