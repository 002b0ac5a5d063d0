// Symbol timer: symbol instants and the events of both parts from the known symbol lengths
//
// We count quarter cycles from the alignment in a position within the current 30 kHz symbol and a symbol
// number, so that the quarter edge index of the current cycle is the symbol's instant plus the position.
// Every event is a register loaded from a compare one position ahead. A window close is high in the cycle
// that ends at a transform start edge, as a drain start is for its own edge, and the transform start pulse
// follows it by one cycle. The symbol strobe is only compared with the count, and a mismatch sets the
// sticky error.
module symbol_timer #(
  parameter int HB1_TAPS = 31
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       symbol_strobe,
  output logic       symbol_err,

  output logic       window30_close,
  output logic       xform30_start,
  output logic [8:0] xform30_symbol,
  output logic       drain30_start,
  output logic [8:0] drain30_symbol,
  output logic       drain30_long,
  output logic       window15_close,
  output logic       xform15_start,
  output logic [7:0] xform15_symbol,
  output logic       drain15_start,
  output logic [7:0] drain15_symbol,
  output logic       drain15_long,
  output logic       nco_start,
  output logic       nco_long,
  output logic       word_load,
  output logic [3:0] word_marks
);

  import fhc_pkg::*;

  localparam int L15 = drain15_lead(HB1_TAPS);
  localparam int NCO_LEAD = nco_lead(HB1_TAPS);

  // compare positions, one before each pulse
  localparam int DRAIN30_AT = EGRESS_DELAY - DRAIN30_LEAD - 2;
  localparam int CLOSE30_NORMAL_AT = SYM30_NORMAL + EGRESS_DELAY - DRAIN30_LEAD - XFORM_LEAD - 2;
  localparam int CLOSE30_LONG_AT = SYM30_LONG + EGRESS_DELAY - DRAIN30_LEAD - XFORM_LEAD - 2;
  localparam int DRAIN15_AT = EGRESS_DELAY - L15 - 2;
  localparam int CLOSE15_AT = SYM30_NORMAL + EGRESS_DELAY - L15 - XFORM_LEAD - 2;
  localparam int NCO_AT = EGRESS_DELAY - NCO_LEAD - 1;
  localparam int MARK_AT = EGRESS_DELAY - 2;

  logic [13:0] position;
  logic [8:0]  symbol;
  logic [3:0]  half_subframe_symbol;
  logic [3:0]  word_phase;
  logic        words_started;
  logic        strobe_sample;
  logic        long_symbol;
  logic        last_position;
  logic        mark_point;

  assign long_symbol = (half_subframe_symbol == 4'd0);
  assign last_position = (position == (long_symbol ? 14'(SYM30_LONG - 1) : 14'(SYM30_NORMAL - 1)));
  assign mark_point = (position == 14'(MARK_AT));

  // Registers leave reset at Q2, so position 1 is the reset value and the count reaches 2 at that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      position             <= 14'd1;
      symbol               <= 9'd0;
      half_subframe_symbol <= 4'd0;
      word_phase           <= 4'd1;
    end else begin
      if (last_position) begin
        position             <= 14'd0;
        symbol               <= (symbol == 9'(SYM30_PER_FRAME - 1)) ? 9'd0 : symbol + 9'd1;
        half_subframe_symbol <= (half_subframe_symbol == 4'(SYM30_PER_HALF_SUBFRAME - 1)) ? 4'd0 : half_subframe_symbol + 4'd1;
      end else begin
        position <= position + 14'd1;
      end
      word_phase <= (word_phase == 4'(QUARTER_PER_SAMPLE - 1)) ? 4'd0 : word_phase + 4'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      window30_close <= 1'b0;
      xform30_start <= 1'b0;
      drain30_start <= 1'b0;
      window15_close <= 1'b0;
      xform15_start <= 1'b0;
      drain15_start <= 1'b0;
      nco_start     <= 1'b0;
      word_load     <= 1'b0;
      words_started <= 1'b0;
    end else begin
      window30_close <= (position == (long_symbol ? 14'(CLOSE30_LONG_AT) : 14'(CLOSE30_NORMAL_AT)));
      xform30_start <= window30_close;
      drain30_start <= (position == 14'(DRAIN30_AT));
      window15_close <= symbol[0] & (position == 14'(CLOSE15_AT));
      xform15_start <= window15_close;
      drain15_start <= ~symbol[0] & (position == 14'(DRAIN15_AT));
      nco_start     <= ~symbol[0] & (position == 14'(NCO_AT));
      word_load     <= (word_phase == 4'(QUARTER_PER_SAMPLE - 2)) & (words_started | mark_point);
      words_started <= words_started | mark_point;
    end
  end

  // Event fields are read only with their pulses.
  always_ff @(posedge clk) begin
    xform30_symbol <= (symbol == 9'(SYM30_PER_FRAME - 1)) ? 9'd0 : symbol + 9'd1;
    drain30_symbol <= symbol;
    drain30_long   <= long_symbol;
    xform15_symbol <= (symbol == 9'(SYM30_PER_FRAME - 1)) ? 8'd0 : symbol[8:1] + 8'd1;
    drain15_symbol <= symbol[8:1];
    drain15_long   <= long_symbol;
    nco_long       <= long_symbol;
    word_marks     <= {4{mark_point}} & {symbol == 9'd0, long_symbol, ~symbol[0], 1'b1};
  end

  // symbol strobe check
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_sample <= 1'b0;
      symbol_err    <= 1'b0;
    end else begin
      strobe_sample <= symbol_strobe;
      if (strobe_sample != (position == 14'd0))
        symbol_err <= 1'b1;
    end
  end

endmodule
