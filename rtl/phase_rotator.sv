// Per-symbol phase rotation of one numerology part, both antenna-carriers
//
// At the part's transform start we take the symbol's rotation set, step each antenna-carrier's
// phase (START at the first symbol of a subframe, INC_LONG or INC_NORMAL otherwise) and ask the
// shared CORDIC for the two phasors, which wait as pending until the drain flags the symbol's first
// sample. Symbol 0 after the alignment has no transform start, so its phase is START of the set
// that the datapath loads at the alignment. The 30 kHz part rotates on four multipliers shared by
// AC0 and AC1 in two back-to-back cycles, to meet its four-cycle path to the port. The 15 kHz part
// has 72 cycles per sample, so it only captures the sample and hands it with its phasor to the
// serial multiplier it shares with the NCO.
module phase_rotator #(
  parameter int POINTS = 1024
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        xform_start,
  input  logic [8:0]  xform_symbol,
  input  logic [31:0] cfg_start,
  input  logic [31:0] cfg_inc_normal,
  input  logic [31:0] cfg_inc_long,
  input  logic        cfg_aligning,

  output logic        cordic_req,
  output logic [15:0] cordic_phase,
  input  logic        cordic_done,
  input  logic [15:0] cordic_cos,
  input  logic [15:0] cordic_sin,

  input  logic        d_valid,
  input  logic        d_first,
  input  logic [15:0] d_ac0_i,
  input  logic [15:0] d_ac0_q,
  input  logic [15:0] d_ac1_i,
  input  logic [15:0] d_ac1_q,

  output logic        rot_valid,
  output logic [((POINTS == 1024) ? 32 : 64) - 1:0] rot_data,
  output logic [63:0] rot_phasor
);

  localparam int SYMBOLS_PER_SUBFRAME = (POINTS == 1024) ? 28 : 14;
  localparam int SYMBOLS_PER_HALF = SYMBOLS_PER_SUBFRAME / 2;

  // transform start edge
  logic xform_seen;
  logic xform_rise;

  always_ff @(posedge clk) begin
    if (rst)
      xform_seen <= 1'b0;
    else
      xform_seen <= xform_start;
  end

  assign xform_rise = xform_start && !xform_seen;

  // phase accumulation
  logic        subframe_first;
  logic        symbol_long;
  logic [31:0] phase_step;

  assign subframe_first = (xform_symbol % 9'(SYMBOLS_PER_SUBFRAME)) == 9'd0;
  assign symbol_long = (xform_symbol % 9'(SYMBOLS_PER_HALF)) == 9'd0;

  always_comb begin
    for (int ac = 0; ac < 2; ac++)
      phase_step[16 * ac +: 16] = symbol_long ? cfg_inc_long[16 * ac +: 16] : cfg_inc_normal[16 * ac +: 16];
  end

  // The datapath holds cfg_aligning from its reset until one quarter edge after it, when the set of the
  // alignment is in place. We follow START until the first half edge that sees it low, so that symbol 0
  // keeps exactly that set and a commit copied later waits for symbol 1.
  logic alignment_open;

  always_ff @(posedge clk) begin
    if (rst)
      alignment_open <= 1'b1;
    else if (xform_rise || !cfg_aligning)
      alignment_open <= 1'b0;
  end

  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (xform_rise) begin
      for (int ac = 0; ac < 2; ac++) begin
        if (subframe_first)
          phase[16 * ac +: 16] <= cfg_start[16 * ac +: 16];
        else
          phase[16 * ac +: 16] <= phase[16 * ac +: 16] + phase_step[16 * ac +: 16];
      end
    end else if (alignment_open) begin
      phase <= cfg_start;
    end
  end

  // phasor requests
  logic        request_ac1;
  logic [63:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_req <= 1'b0;
      request_ac1 <= 1'b0;
    end else if (xform_rise) begin
      cordic_req <= 1'b1;
      request_ac1 <= 1'b0;
    end else if (cordic_done) begin
      request_ac1 <= 1'b1;
      if (request_ac1)
        cordic_req <= 1'b0;
    end
  end

  assign cordic_phase = request_ac1 ? phase[31:16] : phase[15:0];

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 64'd0;
    else if (cordic_done && request_ac1)
      pending[63:32] <= {cordic_sin, cordic_cos};
    else if (cordic_done)
      pending[31:0] <= {cordic_sin, cordic_cos};
  end

  // phasor in use
  logic        symbol_switch;
  logic [63:0] active;

  assign symbol_switch = d_valid && d_first;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 64'd0;
    else if (symbol_switch)
      active <= pending;
  end

  if (POINTS == 1024) begin : g_pipelined

    // AC0 in the valid cycle, AC1 in the next
    logic               second;
    logic [31:0]        held;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] phasor_cos;
    logic signed [15:0] phasor_sin;

    always_ff @(posedge clk) begin
      if (rst)
        second <= 1'b0;
      else
        second <= d_valid;
    end

    always_ff @(posedge clk) begin
      held <= {d_ac1_q, d_ac1_i};
    end

    always_comb begin
      if (second) begin
        sample_i = held[15:0];
        sample_q = held[31:16];
        phasor_cos = active[47:32];
        phasor_sin = active[63:48];
      end else begin
        sample_i = d_ac0_i;
        sample_q = d_ac0_q;
        phasor_cos = symbol_switch ? pending[15:0] : active[15:0];
        phasor_sin = symbol_switch ? pending[31:16] : active[31:16];
      end
    end

    // products and sums
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    always_ff @(posedge clk) begin
      sum_i <= sample_i * phasor_cos - sample_q * phasor_sin;
      sum_q <= sample_i * phasor_sin + sample_q * phasor_cos;
    end

    // rounding and saturation
    logic signed [32:0] rounded_i;
    logic signed [32:0] rounded_q;
    logic signed [17:0] shifted_i;
    logic signed [17:0] shifted_q;
    logic [15:0]        out_i;
    logic [15:0]        out_q;

    assign rounded_i = sum_i + 33'sd16384;
    assign rounded_q = sum_q + 33'sd16384;
    assign shifted_i = rounded_i[32:15];
    assign shifted_q = rounded_q[32:15];

    always_comb begin
      if (shifted_i > 18'sd32767)
        out_i = 16'h7FFF;
      else if (shifted_i < -18'sd32768)
        out_i = 16'h8000;
      else
        out_i = shifted_i[15:0];
      if (shifted_q > 18'sd32767)
        out_q = 16'h7FFF;
      else if (shifted_q < -18'sd32768)
        out_q = 16'h8000;
      else
        out_q = shifted_q[15:0];
    end

    always_ff @(posedge clk) begin
      if (rst)
        rot_valid <= 1'b0;
      else
        rot_valid <= second;
    end

    always_ff @(posedge clk) begin
      rot_data <= {out_q, out_i};
    end

    assign rot_phasor = 64'd0;

  end else begin : g_serial

    // The shared serial multiplier rotates the sample, starting at the edge that takes it here.
    always_ff @(posedge clk) begin
      if (d_valid)
        rot_data <= {d_ac1_q, d_ac1_i, d_ac0_q, d_ac0_i};
    end

    assign rot_valid = d_valid;
    assign rot_phasor = active;

  end

endmodule
