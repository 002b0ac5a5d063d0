// Shared constants of the slice
package fhc_pkg;

  // clock ratios
  localparam int FAST_PER_QUARTER = 4;
  localparam int QUARTER_PER_SAMPLE = 9;

  // frame alignment: first aligned quarter edge after the frame strobe sample
  localparam int ALIGN_FAST_CYCLES = 4;
  localparam int FAST_PER_FRAME = 11059200;

  // symbol lengths in quarter cycles at 30.72 Msps
  localparam int SYM30_NORMAL = 9864;
  localparam int SYM30_LONG = 10008;
  localparam int SYM30_PER_HALF_SUBFRAME = 14;
  localparam int SYM30_PER_SUBFRAME = 28;
  localparam int SYM30_PER_FRAME = 280;
  localparam int SYM15_PER_HALF_SUBFRAME = 7;
  localparam int SYM15_PER_SUBFRAME = 14;
  localparam int SYM15_PER_FRAME = 140;

  // cyclic prefix lengths at each part's own rate
  localparam int CP30_NORMAL = 72;
  localparam int CP30_LONG = 88;
  localparam int CP15_NORMAL = 36;
  localparam int CP15_LONG = 40;

  // egress timing in quarter cycles from the symbol instant
  localparam int EGRESS_DELAY = 576;
  localparam int DRAIN30_LEAD = 4;
  localparam int XFORM_LEAD = 3000;
  localparam int CLEAR_CYCLES = 256;

  // grid
  localparam int PRB30 = 38;
  localparam int PRB15 = 25;
  localparam int SUBCARRIERS30 = 456;
  localparam int SUBCARRIERS15 = 300;
  localparam int POINTS30 = 1024;
  localparam int POINTS15 = 512;

  // 15 kHz drain lead L15, quarter cycles
  function automatic int drain15_lead(input int hb1_taps);
    return 9 * hb1_taps + 60;
  endfunction

  // NCO lead NCO_LEAD, quarter cycles
  function automatic int nco_lead(input int hb1_taps);
    return 14;
  endfunction

endpackage
