// Half-band interpolator by two for four real lanes (AC0 I, AC0 Q, AC1 I, AC1 Q)
//
// Each start inserts one sample of every lane into an interleaved delay line in four consecutive
// shifts, so that the taps of the lane just inserted always sit at every fourth position and one
// constant multiplier per unique coefficient serves all lanes in turn. The filtered output of each
// lane lands in the output register three cycles after its shift, and SPACING cycles after the
// last lane the register takes the centre taps of all lanes, which are the odd outputs.
// Taps older than the first input are masked to zero, so the line itself needs no reset.
module halfband
  import hb_coeffs_pkg::*;
#(
  parameter int TAPS = 31,
  parameter int SPACING = 36,
  parameter bit GATED_LINE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        line_clk,
  output logic        line_enable,

  input  logic        start,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam int K = (TAPS - 3) / 4;
  localparam int HISTORY = 2 * K + 2;
  localparam int LINE_LENGTH = 4 * HISTORY;
  localparam int SPACING_BITS = $clog2(SPACING);

  // burst control
  logic [1:0]         lane;
  logic [HISTORY-1:0] filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_enable <= 1'b0;
      lane <= 2'd0;
      filled <= '0;
    end else if (start) begin
      line_enable <= 1'b1;
      lane <= 2'd0;
      filled <= {filled[HISTORY-2:0], 1'b1};
    end else if (line_enable) begin
      lane <= lane + 2'd1;
      if (lane == 2'd3)
        line_enable <= 1'b0;
    end
  end

  // interleaved delay line
  logic [15:0] line [LINE_LENGTH];
  logic [15:0] line_in;

  assign line_in = in_data[16 * lane +: 16];

  // The gated line stores odd positions inverted. The kit's flip-flops have an inverting output,
  // so a chain that inverts at every stage needs no inverter between its flip-flops.
  if (GATED_LINE) begin : g_gated_line
    always_ff @(posedge line_clk) begin
      line[0] <= line_in;
      for (int position = 1; position < LINE_LENGTH; position++)
        line[position] <= ~line[position - 1];
    end
  end else begin : g_enabled_line
    always_ff @(posedge line_clk) begin
      if (line_enable) begin
        line[0] <= line_in;
        for (int position = 1; position < LINE_LENGTH; position++)
          line[position] <= line[position - 1];
      end
    end
  end

  function automatic logic [15:0] stored(input int position);
    return (GATED_LINE && position % 2 == 1) ? ~line[position] : line[position];
  endfunction

  // taps of the lane just inserted
  logic signed [15:0] tap [HISTORY];

  always_comb begin
    for (int t = 0; t < HISTORY; t++)
      tap[t] = filled[t] ? stored(4 * t) : 16'd0;
  end

  // pipeline tags
  logic       stage_pre;
  logic       stage_product;
  logic       stage_output;
  logic [1:0] lane_pre;
  logic [1:0] lane_product;
  logic [1:0] lane_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pre <= 1'b0;
      stage_product <= 1'b0;
      stage_output <= 1'b0;
    end else begin
      stage_pre <= line_enable;
      stage_product <= stage_pre;
      stage_output <= stage_product;
    end
  end

  always_ff @(posedge clk) begin
    lane_pre <= lane;
    lane_product <= lane_pre;
    lane_output <= lane_product;
  end

  // symmetric pre-add
  logic signed [16:0] pre [K + 1];

  always_ff @(posedge clk) begin
    for (int i = 0; i <= K; i++)
      pre[i] <= 17'(tap[i]) + 17'(tap[2 * K + 1 - i]);
  end

  // Signed digit of a constant in canonical signed-digit form, so that each constant multiplier
  // is the smallest sum of shifted pre-add values.
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if (rest[0]) begin
        digit = (rest[1:0] == 2'b01) ? 1 : -1;
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

  // one constant multiplier per coefficient
  // Each pre-add value enters the sum offset by 2^16, so that every term is a 17-bit unsigned
  // value and no sign extension reaches the adders. One constant added at the end takes the
  // offsets out again.
  localparam int DIGITS = 19;

  function automatic longint offset_correction();
    longint correction;
    int digit;
    correction = 0;
    for (int i = 0; i <= K; i++) begin
      for (int b = 0; b < DIGITS; b++) begin
        digit = signed_digit(hb_coeff(TAPS, i), b);
        if (digit > 0)
          correction = correction - (longint'(1) << (16 + b));
        else if (digit < 0)
          correction = correction + (longint'(1) << b) - (longint'(1) << (17 + b)) + (longint'(1) << (16 + b));
      end
    end
    return correction;
  endfunction

  localparam longint CORRECTION = offset_correction();

  logic [16:0] pre_offset [K + 1];
  logic [16:0] pre_inverted [K + 1];
  logic [39:0] term [K + 1][DIGITS];

  always_comb begin
    for (int i = 0; i <= K; i++) begin
      pre_offset[i] = {~pre[i][16], pre[i][15:0]};
      pre_inverted[i] = {pre[i][16], ~pre[i][15:0]};
    end
  end

  for (genvar i = 0; i <= K; i++) begin : g_coefficient
    for (genvar b = 0; b < DIGITS; b++) begin : g_digit
      localparam int DIGIT = signed_digit(hb_coeff(TAPS, i), b);
      if (DIGIT > 0) begin : g_add
        assign term[i][b] = 40'(pre_offset[i]) << b;
      end else if (DIGIT < 0) begin : g_subtract
        assign term[i][b] = 40'(pre_inverted[i]) << b;
      end else begin : g_zero
        assign term[i][b] = '0;
      end
    end
  end

  logic signed [39:0] total;
  logic signed [39:0] accumulated;

  always_comb begin
    total = 40'(CORRECTION);
    for (int i = 0; i <= K; i++)
      for (int b = 0; b < DIGITS; b++)
        total = total + term[i][b];
  end

  always_ff @(posedge clk) begin
    accumulated <= total;
  end

  // rounding and saturation
  logic signed [39:0] rounded;
  logic signed [22:0] shifted;
  logic [15:0]        filtered;

  assign rounded = accumulated + 40'sd65536;
  assign shifted = rounded[39:17];

  always_comb begin
    if (shifted > 23'sd32767)
      filtered = 16'h7FFF;
    else if (shifted < -23'sd32768)
      filtered = 16'h8000;
    else
      filtered = shifted[15:0];
  end

  // odd outputs after SPACING cycles
  logic                    odd_pending;
  logic [SPACING_BITS-1:0] odd_timer;
  logic                    odd_write;
  logic                    even_done;

  assign even_done = stage_output && (lane_output == 2'd3);
  assign odd_write = odd_pending && (odd_timer == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (even_done)
        odd_pending <= 1'b1;
      else if (odd_write)
        odd_pending <= 1'b0;
      out_valid <= even_done || odd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (even_done)
      odd_timer <= SPACING_BITS'(SPACING - 1);
    else if (odd_pending)
      odd_timer <= odd_timer - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (stage_output) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_output == 2'(l))
          out_data[16 * l +: 16] <= filtered;
      end
    end else if (odd_write) begin
      for (int l = 0; l < 4; l++)
        out_data[16 * l +: 16] <= filled[K] ? stored(4 * K + 3 - l) : 16'd0;
    end
  end

endmodule
