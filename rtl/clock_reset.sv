// Clock divider, frame alignment and domain resets
//
// Two flip-flops on clk_fast divide it by two and four and drive only the bypass multiplexers, while
// copies of them feed the logic that follows the divided edges. The first frame strobe sampled at least 8
// fast cycles after rst_n rises (edge E0) holds both divided clocks low for up to three fast cycles, so
// that quarter-rate rising edges fall at E0 + 4 + 4m, and releases the half and quarter resets so that
// their registers first leave reset at E0 + 12. A frame counter started at E0 then compares every later
// strobe with E0 + 11,059,200 j. In a reset of more than 16 fast cycles the divider stops with both clocks
// high once the divided domains have taken their reset, and it starts again at the release.
module clock_reset (
  input  logic clk_fast,
  input  logic rst_n,
  input  logic frame_strobe,
  input  logic scan_mode,
  output logic clk_half,
  output logic clk_quarter,
  output logic rst_fast,
  output logic rst_half,
  output logic rst_quarter,
  output logic quarter_in_reset,
  output logic frame_err
);

  import fhc_pkg::*;

  // 11,059,200 = 675 x 2^14, so the low part of the frame counter wraps by itself
  localparam int FRAME_LOW_BITS = 14;
  localparam int FRAME_HIGH_COUNT = FAST_PER_FRAME >> FRAME_LOW_BITS;

  // fast cycles of rst_fast before the quarter divider stops
  localparam int STOP_AGE = 16;

  // fast reset
  reset_sync u_reset_sync (
    .clk      (clk_fast),
    .rst_n_in (rst_n),
    .rst      (rst_fast)
  );

  logic rst_fast_last;

  always_ff @(posedge clk_fast) begin
    rst_fast_last <= rst_fast;
  end

  // reset age
  // The half divider stops two cycles before the quarter divider. The quarter clock then never gets a
  // shortened cycle, and a four-state simulation from power-up sees a half edge that sets divider_stopped
  // before the one quarter edge that closes the ports.
  logic [STOP_AGE-1:0] reset_age;
  logic                half_stop;
  logic                quarter_stop;

  always_ff @(posedge clk_fast) begin
    reset_age <= {reset_age[STOP_AGE-2:0], rst_fast};
  end

  assign half_stop = &reset_age[STOP_AGE-3:0];
  assign quarter_stop = &reset_age;

  // settling time after release
  logic [2:0] settle_count;
  logic       armed;

  assign armed = &settle_count;

  always_ff @(posedge clk_fast) begin
    if (rst_fast)
      settle_count <= '0;
    else if (!armed)
      settle_count <= settle_count + 3'd1;
  end

  // frame strobe sample
  logic strobe_sampled;

  always_ff @(posedge clk_fast) begin
    strobe_sampled <= frame_strobe;
  end

  // divider state
  // The copies are kept inverted, so that synthesis can't merge them with the registers that drive the
  // clock multiplexers and each of those keeps a short net to its multiplexer.
  logic half_phase;
  logic quarter_phase;
  logic half_low;
  logic quarter_low;
  logic half_next;
  logic quarter_next;
  logic quarter_edge_next;

  assign quarter_edge_next = half_low & quarter_low;

  // alignment
  logic       accept;
  logic       aligned;
  logic [3:0] align_step;
  logic       divided_release;

  assign accept = strobe_sampled & armed & ~aligned;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      aligned <= 1'b0;
      align_step <= '0;
    end else begin
      if (accept)
        aligned <= 1'b1;
      align_step <= {align_step[2:0], accept};
    end
  end

  // The quarter reset register samples this flag, so the flag changes only between quarter edges.
  // Zero-delay simulation would take a change at a quarter edge one fast cycle early, because the divided
  // clock rises a delta after the divider register. The flag is cleared through aligned rather than
  // rst_fast, so that it is known even after a reset that started before the divider was.
  always_ff @(posedge clk_fast) begin
    if (!quarter_edge_next)
      divided_release <= aligned & (divided_release | align_step[3]);
  end

  // divider
  logic divider_clear;
  logic divider_hold;

  // We load the divider at the release of rst_fast, so that the divided clocks start from the same state
  // in every reset. The half and quarter registers are still held in reset there, so a shortened divided
  // cycle does no harm.
  assign divider_clear = rst_fast_last & ~rst_fast;

  // The hold stretches the low phase of both clocks, and the state after it is the quarter rising edge.
  assign divider_hold = (accept | align_step[0] | align_step[1]) & quarter_edge_next;

  // The stop comes after both divided domains have taken their reset. It is also the only way in which a
  // four-state simulation can give the divider a known state while rst_n is low from power-up.
  always_comb begin
    if (divider_clear | divider_hold) begin
      half_next = 1'b0;
      quarter_next = 1'b0;
    end else begin
      half_next = half_stop | half_low;
      quarter_next = quarter_stop | ~(quarter_low ^ half_low);
    end
  end

  always_ff @(posedge clk_fast) begin
    half_phase <= half_next;
    quarter_phase <= quarter_next;
  end

  always_ff @(posedge clk_fast) begin
    half_low <= ~half_next;
    quarter_low <= ~quarter_next;
  end

  // scan bypass
  clock_mux u_half_mux (
    .clk0    (half_phase),
    .clk1    (clk_fast),
    .select  (scan_mode),
    .clk_out (clk_half)
  );

  clock_mux u_quarter_mux (
    .clk0    (quarter_phase),
    .clk1    (clk_fast),
    .select  (scan_mode),
    .clk_out (clk_quarter)
  );

  // divided domain resets
  logic divider_stopped;

  always_ff @(posedge clk_quarter) begin
    quarter_in_reset <= ~divided_release;
  end

  // Set at the half edge of the stop and cleared at the first half edge after the release, so it covers
  // only quarter edges at which quarter_in_reset is already 1. It gives the port registers a known reset at
  // the quarter edge of the stop when the divider was unknown before it.
  always_ff @(posedge clk_half) begin
    divider_stopped <= half_stop;
  end

  assign rst_quarter = quarter_in_reset | divider_stopped;

  // One half cycle behind the quarter reset, so that both domains first leave reset at Q_2.
  always_ff @(posedge clk_half) begin
    rst_half <= quarter_in_reset;
  end

  // frame counter
  logic [FRAME_LOW_BITS-1:0] frame_low;
  logic [9:0]                frame_high;
  logic                      frame_start;

  always_ff @(posedge clk_fast) begin
    if (accept) begin
      frame_low <= FRAME_LOW_BITS'(1);
      frame_high <= '0;
    end else begin
      frame_low <= frame_low + FRAME_LOW_BITS'(1);
      if (&frame_low) begin
        if (frame_high == 10'(FRAME_HIGH_COUNT - 1))
          frame_high <= '0;
        else
          frame_high <= frame_high + 10'd1;
      end
    end
  end

  assign frame_start = (frame_low == '0) & (frame_high == '0);

  // strobe check
  always_ff @(posedge clk_fast) begin
    if (rst_fast)
      frame_err <= 1'b0;
    else if (aligned & (strobe_sampled != frame_start))
      frame_err <= 1'b1;
  end

endmodule
