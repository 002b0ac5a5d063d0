// Receive window test of the ingress, both fills and both banks, with packets timed to the quarter edge
// around each window's opening and closing and every buffer compared whole when the engine takes it
module window_tb;

  import grid_test_pkg::*;

  parameter int HB1_TAPS = 23;

  localparam int L15 = fhc_pkg::drain15_lead(HB1_TAPS);
  localparam longint ALIGN_FAST = 40;
  // the engine starts at most 12 quarter cycles after the transform start (Twiddle access, interface.rst)
  localparam int HANDOFF_LIMIT = 12;

  // clocks: every quarter edge is a half and a fast edge
  logic   clk_fast = 1'b0;
  logic   clk_half = 1'b0;
  logic   clk_quarter = 1'b0;
  longint fast_edge = -1;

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

  function automatic longint edge_now();
    return (fast_edge - ALIGN_FAST) / 4;
  endfunction

  // Registers leave reset at Q_2.
  logic rst = 1'b1;

  initial begin
    wait (fast_edge == ALIGN_FAST + 6);
    #1;
    rst = 1'b0;
  end

  // window edges of symbol s of a part
  function automatic longint open_edge(int part, int s);
    return (s == 1) ? 2 : drain_time(part, s - 2, L15);
  endfunction

  function automatic longint close_edge(int part, int s);
    return drain_time(part, s, L15) - 3000;
  endfunction

  // ingress port
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] drop_malformed;
  logic [15:0] drop_eaxc;
  logic [15:0] drop_early;
  logic [15:0] drop_late;

  // design under test, wired as in the top
  logic         window30_close;
  logic         xform30_start;
  logic [8:0]   xform30_symbol;
  logic         drain30_start;
  logic [8:0]   drain30_symbol;
  logic         drain30_long;
  logic         window15_close;
  logic         xform15_start;
  logic [7:0]   xform15_symbol;
  logic         drain15_start;
  logic [7:0]   drain15_symbol;
  logic         drain15_long;
  logic         prb_valid30;
  logic         prb_valid15;
  logic         prb_ready30;
  logic         prb_ready15;
  logic         prb_ac;
  logic [8:0]   prb_symbol;
  logic [5:0]   prb_index;
  logic [3:0]   prb_exponent;
  logic [215:0] prb_mantissa;
  logic [383:0] prb_samples;
  logic         backlog30;
  logic         backlog15;
  logic         fill30_ce;
  logic         fill30_we;
  logic [1:0]   fill30_buffer;
  logic [7:0]   fill30_addr;
  logic [255:0] fill30_wdata;
  logic [255:0] fill30_rdata;
  logic         open30;
  logic [1:0]   open30_buffer;
  logic [8:0]   open30_symbol;
  logic         close30;
  logic [1:0]   close30_buffer;
  logic         fill15_ce;
  logic         fill15_we;
  logic [1:0]   fill15_buffer;
  logic [7:0]   fill15_addr;
  logic [127:0] fill15_wdata;
  logic [127:0] fill15_rdata;
  logic         open15;
  logic [1:0]   open15_buffer;
  logic [8:0]   open15_symbol;
  logic         close15;
  logic [1:0]   close15_buffer;
  logic         eng30_start;
  logic [255:0] eng30_rdata;
  logic         eng30_ce;
  logic         eng30_we;
  logic [7:0]   eng30_addr;
  logic [255:0] eng30_wdata;
  logic         eng30_busy;
  logic         eng15_start;
  logic [127:0] eng15_rdata;
  logic         eng15_ce;
  logic         eng15_we;
  logic [7:0]   eng15_addr;
  logic [127:0] eng15_wdata;
  logic         eng15_busy;
  logic         symbol_err;
  logic         nco_start;
  logic         nco_long;
  logic         word_load;
  logic [3:0]   word_marks;
  logic [255:0] drain30_rdata;
  logic         drain30_valid;
  logic [127:0] drain15_rdata;
  logic         drain15_valid;
  int           transforms30;
  int           transforms15;

  symbol_timer #(
    .HB1_TAPS (HB1_TAPS)
  ) u_timer (
    .clk            (clk_quarter),
    .rst            (rst),
    .symbol_strobe  (1'b0),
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

  ingress_parser u_parser (
    .clk             (clk_quarter),
    .rst             (rst),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_eaxc_id     ({16'h2002, 16'h2001, 16'h1002, 16'h1001}),
    .cfg_eaxc_en     (4'hf),
    .window30_open   (drain30_start),
    .window30_close  (window30_close),
    .window30_newest (open30_symbol),
    .window15_open   (drain15_start),
    .window15_close  (window15_close),
    .window15_newest (open15_symbol),
    .backlog30       (backlog30),
    .backlog15       (backlog15),
    .prb_valid30     (prb_valid30),
    .prb_valid15     (prb_valid15),
    .prb_ready30     (prb_ready30),
    .prb_ready15     (prb_ready15),
    .prb_ac          (prb_ac),
    .prb_symbol      (prb_symbol),
    .prb_index       (prb_index),
    .prb_exponent    (prb_exponent),
    .prb_mantissa    (prb_mantissa),
    .drop_malformed  (drop_malformed),
    .drop_eaxc       (drop_eaxc),
    .drop_early      (drop_early),
    .drop_late       (drop_late)
  );

  bfp_expand u_expand (
    .exponent (prb_exponent),
    .mantissa (prb_mantissa),
    .samples  (prb_samples)
  );

  grid_fill #(
    .POINTS (1024)
  ) u_fill30 (
    .clk          (clk_quarter),
    .rst          (rst),
    .prb_valid    (prb_valid30),
    .prb_ready    (prb_ready30),
    .prb_ac       (prb_ac),
    .prb_symbol   (prb_symbol),
    .prb_index    (prb_index),
    .prb_samples  (prb_samples),
    .open_event   (open30),
    .open_buffer  (open30_buffer),
    .open_symbol  (open30_symbol),
    .close_event  (close30),
    .close_buffer (close30_buffer),
    .fill_ce      (fill30_ce),
    .fill_we      (fill30_we),
    .fill_buffer  (fill30_buffer),
    .fill_addr    (fill30_addr),
    .fill_wdata   (fill30_wdata),
    .fill_rdata   (fill30_rdata)
  );

  grid_fill #(
    .POINTS (512)
  ) u_fill15 (
    .clk          (clk_quarter),
    .rst          (rst),
    .prb_valid    (prb_valid15),
    .prb_ready    (prb_ready15),
    .prb_ac       (prb_ac),
    .prb_symbol   (prb_symbol),
    .prb_index    (prb_index),
    .prb_samples  (prb_samples),
    .open_event   (open15),
    .open_buffer  (open15_buffer),
    .open_symbol  (open15_symbol),
    .close_event  (close15),
    .close_buffer (close15_buffer),
    .fill_ce      (fill15_ce),
    .fill_we      (fill15_we),
    .fill_buffer  (fill15_buffer),
    .fill_addr    (fill15_addr),
    .fill_wdata   (fill15_wdata),
    .fill_rdata   (fill15_rdata)
  );

  grid_bank #(
    .POINTS (1024)
  ) u_bank30 (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst           (rst),
    .test_enable   (1'b0),
    .xform_start   (xform30_start),
    .fill_backlog  (backlog30),
    .drain_start   (drain30_start),
    .drain_symbol  (drain30_symbol),
    .fill_ce       (fill30_ce),
    .fill_we       (fill30_we),
    .fill_buffer   (fill30_buffer),
    .fill_addr     (fill30_addr),
    .fill_wdata    (fill30_wdata),
    .fill_rdata    (fill30_rdata),
    .open          (open30),
    .open_buffer   (open30_buffer),
    .open_symbol   (open30_symbol),
    .close         (close30),
    .close_buffer  (close30_buffer),
    .eng_start     (eng30_start),
    .eng_rdata     (eng30_rdata),
    .eng_ce        (eng30_ce),
    .eng_we        (eng30_we),
    .eng_addr      (eng30_addr),
    .eng_wdata     (eng30_wdata),
    .eng_busy      (eng30_busy),
    .drain_ce      (1'b0),
    .drain_addr    (8'd0),
    .drain_request (1'b0),
    .drain_rdata   (drain30_rdata),
    .drain_valid   (drain30_valid)
  );

  grid_bank #(
    .POINTS (512)
  ) u_bank15 (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst           (rst),
    .test_enable   (1'b0),
    .xform_start   (xform15_start),
    .fill_backlog  (backlog15),
    .drain_start   (drain15_start),
    .drain_symbol  ({1'b0, drain15_symbol}),
    .fill_ce       (fill15_ce),
    .fill_we       (fill15_we),
    .fill_buffer   (fill15_buffer),
    .fill_addr     (fill15_addr),
    .fill_wdata    (fill15_wdata),
    .fill_rdata    (fill15_rdata),
    .open          (open15),
    .open_buffer   (open15_buffer),
    .open_symbol   (open15_symbol),
    .close         (close15),
    .close_buffer  (close15_buffer),
    .eng_start     (eng15_start),
    .eng_rdata     (eng15_rdata),
    .eng_ce        (eng15_ce),
    .eng_we        (eng15_we),
    .eng_addr      (eng15_addr),
    .eng_wdata     (eng15_wdata),
    .eng_busy      (eng15_busy),
    .drain_ce      (1'b0),
    .drain_addr    (8'd0),
    .drain_request (1'b0),
    .drain_rdata   (drain15_rdata),
    .drain_valid   (drain15_valid)
  );

  engine_model #(
    .POINTS (1024)
  ) u_engine30 (
    .clk        (clk_fast),
    .rst        (rst),
    .eng_start  (eng30_start),
    .eng_rdata  (eng30_rdata),
    .eng_ce     (eng30_ce),
    .eng_we     (eng30_we),
    .eng_addr   (eng30_addr),
    .eng_wdata  (eng30_wdata),
    .eng_busy   (eng30_busy),
    .transforms (transforms30)
  );

  engine_model #(
    .POINTS (512)
  ) u_engine15 (
    .clk        (clk_fast),
    .rst        (rst),
    .eng_start  (eng15_start),
    .eng_rdata  (eng15_rdata),
    .eng_ce     (eng15_ce),
    .eng_we     (eng15_we),
    .eng_addr   (eng15_addr),
    .eng_wdata  (eng15_wdata),
    .eng_busy   (eng15_busy),
    .transforms (transforms15)
  );

  // expected buffer contents per part and symbol, and drop counts
  localparam int MAX_SYMBOL = 24;

  logic [255:0] image [2][MAX_SYMBOL][256];
  int           expected_early = 0;
  int           expected_late = 0;
  int           errors = 0;

  initial begin
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < MAX_SYMBOL; s++)
        for (int a = 0; a < 256; a++)
          image[p][s][a] = '0;
  end

  function automatic int mantissa_i(int symbol, int prb, int i);
    return ((symbol * 7 + prb * 12 + i) % 250) + 1;
  endfunction

  function automatic int mantissa_q(int symbol, int prb, int i);
    return -(((symbol + prb + 3 * i) % 200) + 1);
  endfunction

  function automatic void expect_prb(int part, int ac, int symbol, int prb);
    int points;
    int lanes;
    int bin;
    logic [15:0] value_i;
    logic [15:0] value_q;
    points = (part == 0) ? 1024 : 512;
    lanes = points / 128;
    for (int i = 0; i < 12; i++) begin
      bin = (12 * prb + i - ((part == 0) ? 228 : 150) + points) % points;
      value_i = 16'(mantissa_i(symbol, prb, i));
      value_q = 16'(mantissa_q(symbol, prb, i));
      image[part][symbol][ac * 128 + bin / lanes][32 * (bin % lanes) +: 32] = {value_q, value_i};
    end
  endfunction

  // packet bytes of one part and symbol with consecutive sections
  typedef byte unsigned bytes_t [$];

  function automatic bytes_t packet_bytes(int part, int ac, int symbol, int starts [$], int counts [$]);
    bytes_t message;
    int     length;
    int     fields;
    length = 12;
    foreach (counts[n])
      length += 4 + 28 * counts[n];
    if (part == 0)
      fields = ((symbol / 28) << 12) | (((symbol % 28) / 14) << 6) | (symbol % 14);
    else
      fields = ((symbol / 14) << 12) | (symbol % 14);
    message = '{8'h10, 8'h00, 8'((length - 4) >> 8), 8'(length - 4), 8'(part ? 8'h20 : 8'h10), 8'(ac + 1),
                8'h00, 8'h00, 8'h90, 8'h00, 8'(fields >> 8), 8'(fields)};
    foreach (counts[n]) begin
      message.push_back(8'h00);
      message.push_back(8'h00);
      message.push_back(8'(starts[n]));
      message.push_back(8'(counts[n]));
      for (int j = 0; j < counts[n]; j++) begin
        logic [215:0] packed_prb;
        for (int i = 0; i < 12; i++) begin
          packed_prb[215 - 18 * i -: 9] = 9'(mantissa_i(symbol, starts[n] + j, i));
          packed_prb[206 - 18 * i -: 9] = 9'(mantissa_q(symbol, starts[n] + j, i));
        end
        message.push_back(8'h00);
        for (int k = 26; k >= 0; k--)
          message.push_back(packed_prb[8 * k +: 8]);
      end
    end
    return message;
  endfunction

  // beat acceptance
  longint accept_edges [$];

  always @(posedge clk_quarter) begin
    if (s_axis_tvalid && s_axis_tready)
      accept_edges.push_back(edge_now());
  end

  // Sends one packet whose beat anchor_beat is offered at edge anchor_edge, then judges its sections and
  // PRBs from the edges that accepted their last bytes.
  task automatic send_case(string name, int part, int ac, int symbol, int starts [$], int counts [$],
                           int anchor_beat, longint anchor_edge);
    bytes_t message;
    int     beats;
    longint first_edge;
    int     position;
    longint header_edge;
    longint prb_edge;
    bit     written;
    int     section;
    int     prb;
    int     prbs_written;
    string  headers;
    int     early_before;
    int     late_before;

    message = packet_bytes(part, ac, symbol, starts, counts);
    beats = (message.size() + 7) / 8;
    first_edge = anchor_edge - anchor_beat;
    if (edge_now() >= first_edge - 2)
      $fatal(1, "FAIL %s: schedule reaches Q_%0d late, now Q_%0d", name, first_edge, edge_now());
    while (edge_now() < first_edge - 2)
      @(posedge clk_quarter);
    accept_edges.delete();

    early_before = expected_early;
    late_before = expected_late;
    section = 0;
    prb = -1;
    prbs_written = 0;
    headers = "";
    position = 12;
    written = 0;

    @(posedge clk_quarter);
    #1;
    for (int b = 0; b < beats; b++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (b == beats - 1);
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int k = 0; k < 8 && 8 * b + k < message.size(); k++) begin
        s_axis_tkeep[k] = 1'b1;
        s_axis_tdata[8 * k +: 8] = message[8 * b + k];
      end
      do begin
        @(posedge clk_quarter);
        #1;
      end while (accept_edges.size() <= b);

      // The expected image follows each beat as it is accepted, ahead of the engine taking the buffer.
      while (section < counts.size() && (position + ((prb < 0) ? 3 : 27)) / 8 <= b) begin
        if (prb < 0) begin
          header_edge = accept_edges[(position + 3) / 8];
          written = header_edge >= open_edge(part, symbol) && header_edge < close_edge(part, symbol);
          if (header_edge < open_edge(part, symbol))
            expected_early++;
          else if (!written)
            expected_late++;
          headers = {headers, $sformatf(" Q_%0d", header_edge)};
          position += 4;
        end else begin
          prb_edge = accept_edges[(position + 27) / 8];
          if (written && prb_edge >= close_edge(part, symbol)) begin
            written = 0;
            expected_late++;
          end
          if (written) begin
            expect_prb(part, ac, symbol, starts[section] + prb);
            prbs_written++;
          end
          position += 28;
        end
        prb++;
        if (prb == counts[section]) begin
          section++;
          prb = -1;
        end
      end
    end
    s_axis_tvalid = 1'b0;

    if (accept_edges[anchor_beat] != anchor_edge) begin
      errors++;
      $display("FAIL %s: beat %0d accepted at Q_%0d, planned Q_%0d", name, anchor_beat,
               accept_edges[anchor_beat], anchor_edge);
    end

    $display("%s: part %0d symbol %0d, headers at%s, window Q_%0d to Q_%0d, %0d PRBs written, early +%0d late +%0d",
             name, part, symbol, headers, open_edge(part, symbol), close_edge(part, symbol), prbs_written,
             expected_early - early_before, expected_late - late_before);

    // counts settle within a few cycles of the last beat
    repeat (8)
      @(posedge clk_quarter);
    if (drop_early !== 16'(expected_early) || drop_late !== 16'(expected_late)) begin
      errors++;
      $display("FAIL %s: DROP_EARLY %0d DROP_LATE %0d, expected %0d %0d (malformed %0d, eAxC %0d)", name, drop_early, drop_late,
               expected_early, expected_late, drop_malformed, drop_eaxc);
    end
  endtask

  // A fill access to a buffer outside the fill role would be masked at the macro and lost.
  always @(posedge clk_quarter) begin
    if (!rst && fill30_ce && !u_bank30.role_fill[fill30_buffer]) begin
      errors++;
      $display("FAIL: 30 kHz fill access to buffer %0d outside the fill role at Q_%0d", fill30_buffer, edge_now());
    end
    if (!rst && fill15_ce && !u_bank15.role_fill[fill15_buffer]) begin
      errors++;
      $display("FAIL: 15 kHz fill access to buffer %0d outside the fill role at Q_%0d", fill15_buffer, edge_now());
    end
  end

  // buffer contents when the engine takes a buffer
  function automatic logic [255:0] memory_word(int part, int buffer, int address);
    case ({part[0], buffer[1:0]})
      3'b000: return u_bank30.grid30.grid30_0.u_ram.mem[address];
      3'b001: return u_bank30.grid30.grid30_1.u_ram.mem[address];
      3'b010: return u_bank30.grid30.grid30_2.u_ram.mem[address];
      3'b100: return 256'(u_bank15.grid15.grid15_0.u_ram.mem[address]);
      3'b101: return 256'(u_bank15.grid15.grid15_1.u_ram.mem[address]);
      default: return 256'(u_bank15.grid15.grid15_2.u_ram.mem[address]);
    endcase
  endfunction

  int     handoffs [2] = '{0, 0};
  longint start_edge [2];
  int     longest_wait [2] = '{0, 0};

  task automatic check_handoff(int part, logic [2:0] role_xform);
    int symbol;
    int buffer;
    int mismatches;
    symbol = ++handoffs[part];
    buffer = role_xform[2] ? 2 : (role_xform[1] ? 1 : 0);
    mismatches = 0;
    for (int a = 0; a < 256; a++) begin
      logic [255:0] actual;
      logic [255:0] expected;
      actual = memory_word(part, buffer, a);
      expected = image[part][symbol][a];
      if (part == 1)
        expected[255:128] = '0;
      if (actual !== expected) begin
        if (mismatches < 4)
          $display("FAIL part %0d symbol %0d word %0d: %h, expected %h", part, symbol, a, actual, expected);
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  always @(posedge clk_quarter) begin
    #1;
    if (!rst) begin
      if (xform30_start)
        start_edge[0] = edge_now();
      if (xform15_start)
        start_edge[1] = edge_now();
      if (eng30_start) begin
        longest_wait[0] = (edge_now() - start_edge[0] > longest_wait[0]) ? int'(edge_now() - start_edge[0]) : longest_wait[0];
        check_handoff(0, u_bank30.role_xform);
      end
      if (eng15_start) begin
        longest_wait[1] = (edge_now() - start_edge[1] > longest_wait[1]) ? int'(edge_now() - start_edge[1]) : longest_wait[1];
        check_handoff(1, u_bank15.role_xform);
      end
    end
  end

  // cases in time order
  initial begin
    longint finish_edge;

    // A one-PRB section whose last beat comes one edge before the transform start is written, one whose
    // last beat comes at the transform start is not and counts late, as does a header at that edge.
    send_case("last byte before 30 kHz close", 0, 0, 1, '{7}, '{1}, 5, close_edge(0, 1) - 1);
    send_case("last byte before 15 kHz close", 1, 1, 1, '{7}, '{1}, 5, close_edge(1, 1) - 1);
    send_case("last byte at 30 kHz close", 0, 1, 2, '{7}, '{1}, 5, close_edge(0, 2));

    // A header one edge before the opening drain start is early, one at that edge is written.
    send_case("header before 15 kHz open", 1, 0, 3, '{3}, '{2}, 1, open_edge(1, 3) - 1);
    send_case("header before 30 kHz open", 0, 0, 4, '{2}, '{2}, 1, open_edge(0, 4) - 1);
    send_case("header at 30 kHz close", 0, 1, 3, '{9}, '{1}, 1, close_edge(0, 3));
    send_case("header at 30 kHz open", 0, 0, 5, '{30}, '{2}, 1, open_edge(0, 5));
    send_case("last byte at 15 kHz close", 1, 0, 2, '{7}, '{1}, 5, close_edge(1, 2));
    send_case("header at 15 kHz open", 1, 1, 4, '{20}, '{2}, 1, open_edge(1, 4));

    // Sections that span the transform start, which falls on each beat of a two-PRB period at 30 kHz
    // and among PRBs held back by the 15 kHz fill, whose second header waits behind them. The 15 kHz
    // close of symbol m comes between the 30 kHz closes of symbols 2m - 1 and 2m + 1.
    for (int phase = 0; phase < 7; phase++) begin
      int symbol15;
      symbol15 = 5 + phase;
      send_case($sformatf("15 kHz span, phase %0d", phase), 1, phase % 2, symbol15, '{0, 10}, '{10, 15}, 1,
                close_edge(1, symbol15) - 58 - phase);
      send_case($sformatf("30 kHz span, phase %0d", phase), 0, phase % 2, 2 * symbol15 + 1, '{0, 20}, '{20, 18},
                1, close_edge(0, 2 * symbol15 + 1) - 49 - phase);
    end

    finish_edge = close_edge(0, 23) + 100;
    while (edge_now() < finish_edge)
      @(posedge clk_quarter);

    $display("handoffs checked: %0d at 30 kHz, %0d at 15 kHz; longest wait after the transform start: %0d and %0d quarter cycles",
             handoffs[0], handoffs[1], longest_wait[0], longest_wait[1]);
    if (handoffs[0] < 23 || handoffs[1] < 11) begin
      errors++;
      $display("FAIL: too few handoffs");
    end
    if (longest_wait[0] > HANDOFF_LIMIT || longest_wait[1] > HANDOFF_LIMIT) begin
      errors++;
      $display("FAIL: handoff waited longer than %0d quarter cycles", HANDOFF_LIMIT);
    end
    if (expected_early == 0 || expected_late == 0) begin
      errors++;
      $display("FAIL: no early or late section in the cases");
    end
    if (errors == 0)
      $display("PASS window_tb");
    else
      $fatal(1, "window_tb: %0d errors", errors);
    $finish;
  end

endmodule
