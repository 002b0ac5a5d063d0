// NCO shift of the interpolated 15 kHz part, both antenna-carriers
//
// Every word tick from HB2 steps an 11-bit phase per antenna-carrier by its shift, or restarts it
// at -shift x p when nco_start has armed a new symbol (p = 144 or 160, so the phase is zero where
// the cyclic prefix ends). Four lookups of one quarter-wave table give cos and sin of both phases,
// and three cycles after the tick the shared serial multiplier mixes the word's four lanes with
// them. The shift is the one taken at the symbol's transform start, and for symbol 0 after the
// alignment, which has none, the one that the datapath loads at the alignment.
module nco_mixer (
  input  logic        clk,
  input  logic        rst,

  input  logic        xform_start,
  input  logic [21:0] cfg_nco_shift,
  input  logic        cfg_aligning,
  input  logic        nco_start,
  input  logic        nco_long,

  input  logic        tick,

  output logic        mix_start,
  output logic [63:0] mix_phasor
);

  // transform start snapshot
  logic        xform_seen;
  logic        xform_rise;
  logic        alignment_open;
  logic [21:0] shift_pending;

  assign xform_rise = xform_start && !xform_seen;

  // The datapath holds cfg_aligning until the set of the alignment is in place, and we follow the shift
  // until the first half edge that sees it low, as the rotator does for START.
  always_ff @(posedge clk) begin
    if (rst) begin
      xform_seen <= 1'b0;
      alignment_open <= 1'b1;
    end else begin
      xform_seen <= xform_start;
      if (xform_rise || !cfg_aligning)
        alignment_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (xform_rise || alignment_open)
      shift_pending <= cfg_nco_shift;
  end

  // symbol start
  logic nco_seen;
  logic armed;
  logic armed_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      nco_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      nco_seen <= nco_start;
      if (nco_start && !nco_seen)
        armed <= 1'b1;
      else if (tick)
        armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nco_start && !nco_seen)
      armed_long <= nco_long;
  end

  // phase accumulators
  logic [21:0] shift_active;
  logic [21:0] theta_restart;
  logic [21:0] theta;

  always_comb begin
    for (int ac = 0; ac < 2; ac++) begin
      if (armed_long)
        theta_restart[11 * ac +: 11] = -((shift_pending[11 * ac +: 11] << 7) + (shift_pending[11 * ac +: 11] << 5));
      else
        theta_restart[11 * ac +: 11] = -((shift_pending[11 * ac +: 11] << 7) + (shift_pending[11 * ac +: 11] << 4));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      shift_active <= 22'd0;
    else if (tick && armed)
      shift_active <= shift_pending;
  end

  always_ff @(posedge clk) begin
    if (rst)
      theta <= 22'd0;
    else if (tick) begin
      if (armed)
        theta <= theta_restart;
      else begin
        theta[10:0] <= theta[10:0] + shift_active[10:0];
        theta[21:11] <= theta[21:11] + shift_active[21:11];
      end
    end
  end

  // lookups: cos AC0, sin AC0, cos AC1, sin AC1
  logic       looking;
  logic [1:0] look;

  always_ff @(posedge clk) begin
    if (rst) begin
      looking <= 1'b0;
      look <= 2'd0;
    end else if (tick) begin
      looking <= 1'b1;
      look <= 2'd0;
    end else if (looking) begin
      look <= look + 2'd1;
      if (look == 2'd3)
        looking <= 1'b0;
    end
  end

  logic [10:0] angle;
  logic [9:0]  index;
  logic [14:0] rom_value;

  assign angle = theta[11 * look[1] +: 11] + (look[0] ? 11'd0 : 11'd512);
  assign index = angle[9] ? 10'd512 - 10'(angle[8:0]) : 10'(angle[8:0]);

  nco_sine_rom u_rom (
    .index (index),
    .value (rom_value)
  );

  logic        table_valid;
  logic [1:0]  table_slot;
  logic        table_negate;
  logic [14:0] table_value;

  always_ff @(posedge clk) begin
    if (rst)
      table_valid <= 1'b0;
    else
      table_valid <= looking;
  end

  always_ff @(posedge clk) begin
    table_slot <= look;
    table_negate <= angle[10];
    table_value <= rom_value;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (table_valid && table_slot == 2'(s))
        mix_phasor[16 * s +: 16] <= table_negate ? -{1'b0, table_value} : {1'b0, table_value};
    end
  end

  // mixing
  logic tick_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_delayed <= 1'b0;
      mix_start <= 1'b0;
    end else begin
      tick_delayed <= tick;
      mix_start <= tick_delayed;
    end
  end

endmodule
