// Split-7.2 to CPRI numerology converter slice, two antenna-carriers
module fhc_slice #(
  parameter int HB1_TAPS = 23
) (
  input  logic        clk_fast,
  input  logic        rst_n,
  input  logic        frame_strobe,
  input  logic        symbol_strobe,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] egress_data,
  output logic        egress_strobe,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_half;
  logic clk_quarter;
  logic rst_fast;
  logic rst_half;
  logic rst_quarter;
  logic quarter_in_reset;
  logic frame_err;

  clock_reset u_clock_reset (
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

  // APB crossings
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_keep;
  logic         cfg_aligning;
  logic [300:0] cfg_committed;
  logic         tw30_req;
  logic         tw30_write;
  logic [7:0]   tw30_addr;
  logic [31:0]  tw30_wdata;
  logic         tw30_ack;
  logic [31:0]  tw30_rdata;
  logic         tw15_req;
  logic         tw15_write;
  logic [7:0]   tw15_addr;
  logic [31:0]  tw15_wdata;
  logic         tw15_ack;
  logic [31:0]  tw15_rdata;
  logic         cnt_req;
  logic [1:0]   cnt_select;
  logic         cnt_ack;
  logic [15:0]  cnt_data;
  logic         symbol_err;
  logic         saturated;

  apb_regs u_apb_regs (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .fast_in_reset    (rst_fast),
    .quarter_in_reset (quarter_in_reset),
    .frame_err        (frame_err),
    .symbol_err       (symbol_err),
    .saturated        (saturated),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_keep         (cfg_keep),
    .cfg_committed    (cfg_committed),
    .tw30_req         (tw30_req),
    .tw30_write       (tw30_write),
    .tw30_addr        (tw30_addr),
    .tw30_wdata       (tw30_wdata),
    .tw30_ack         (tw30_ack),
    .tw30_rdata       (tw30_rdata),
    .tw15_req         (tw15_req),
    .tw15_write       (tw15_write),
    .tw15_addr        (tw15_addr),
    .tw15_wdata       (tw15_wdata),
    .tw15_ack         (tw15_ack),
    .tw15_rdata       (tw15_rdata),
    .cnt_req          (cnt_req),
    .cnt_select       (cnt_select),
    .cnt_ack          (cnt_ack),
    .cnt_data         (cnt_data)
  );

  // datapath copy of the configuration
  logic [63:0] cfg_eaxc_id;
  logic [3:0]  cfg_eaxc_en;
  logic [9:0]  cfg_scale30;
  logic [8:0]  cfg_scale15;
  logic [21:0] cfg_nco_shift;
  logic [63:0] cfg_rot_start;
  logic [63:0] cfg_rot_inc_normal;
  logic [63:0] cfg_rot_inc_long;
  logic [15:0] drop_malformed;
  logic [15:0] drop_eaxc;
  logic [15:0] drop_early;
  logic [15:0] drop_late;

  datapath_regs u_datapath_regs (
    .clk                (clk_quarter),
    .rst                (rst_quarter),
    .cfg_req            (cfg_req),
    .cfg_committed      (cfg_committed),
    .cfg_ack            (cfg_ack),
    .cfg_keep           (cfg_keep),
    .cfg_aligning       (cfg_aligning),
    .cfg_eaxc_id        (cfg_eaxc_id),
    .cfg_eaxc_en        (cfg_eaxc_en),
    .cfg_scale30        (cfg_scale30),
    .cfg_scale15        (cfg_scale15),
    .cfg_nco_shift      (cfg_nco_shift),
    .cfg_rot_start      (cfg_rot_start),
    .cfg_rot_inc_normal (cfg_rot_inc_normal),
    .cfg_rot_inc_long   (cfg_rot_inc_long),
    .cnt_req            (cnt_req),
    .cnt_select         (cnt_select),
    .cnt_ack            (cnt_ack),
    .cnt_data           (cnt_data),
    .drop_malformed     (drop_malformed),
    .drop_eaxc          (drop_eaxc),
    .drop_early         (drop_early),
    .drop_late          (drop_late)
  );

  // symbol timing
  logic       window30_close;
  logic       window15_close;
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
  ) u_symbol_timer (
    .clk            (clk_quarter),
    .rst            (rst_quarter),
    .symbol_strobe  (symbol_strobe),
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

  // grid bank, engine and drain nets
  logic [255:0] fill30_rdata;
  logic         open30;
  logic [1:0]   open30_buffer;
  logic [8:0]   open30_symbol;
  logic         close30;
  logic [1:0]   close30_buffer;
  logic         eng30_start;
  logic [255:0] eng30_rdata;
  logic         eng30_ce;
  logic         eng30_we;
  logic [7:0]   eng30_addr;
  logic [255:0] eng30_wdata;
  logic         eng30_busy;
  logic         drain30_read_ce;
  logic [7:0]   drain30_read_addr;
  logic         drain30_read_request;
  logic [255:0] drain30_read_data;
  logic         drain30_buffer_valid;
  logic         d30_valid;
  logic         d30_first;
  logic [15:0]  d30_ac0_i;
  logic [15:0]  d30_ac0_q;
  logic [15:0]  d30_ac1_i;
  logic [15:0]  d30_ac1_q;

  logic [127:0] fill15_rdata;
  logic         open15;
  logic [1:0]   open15_buffer;
  logic [8:0]   open15_symbol;
  logic         close15;
  logic [1:0]   close15_buffer;
  logic         eng15_start;
  logic [127:0] eng15_rdata;
  logic         eng15_ce;
  logic         eng15_we;
  logic [7:0]   eng15_addr;
  logic [127:0] eng15_wdata;
  logic         eng15_busy;
  logic         drain15_read_ce;
  logic [7:0]   drain15_read_addr;
  logic         drain15_read_request;
  logic [127:0] drain15_read_data;
  logic         drain15_buffer_valid;
  logic         d15_valid;
  logic         d15_first;
  logic [15:0]  d15_ac0_i;
  logic [15:0]  d15_ac0_q;
  logic [15:0]  d15_ac1_i;
  logic [15:0]  d15_ac1_q;

  // ingress, expansion and grid fill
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
  logic         fill15_ce;
  logic         fill15_we;
  logic [1:0]   fill15_buffer;
  logic [7:0]   fill15_addr;
  logic [127:0] fill15_wdata;

  ingress_parser u_ingress_parser (
    .clk             (clk_quarter),
    .rst             (rst_quarter),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .cfg_eaxc_en     (cfg_eaxc_en),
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

  bfp_expand u_bfp_expand (
    .exponent (prb_exponent),
    .mantissa (prb_mantissa),
    .samples  (prb_samples)
  );

  grid_fill #(
    .POINTS (1024)
  ) u_grid_fill30 (
    .clk           (clk_quarter),
    .rst           (rst_quarter),
    .prb_valid     (prb_valid30),
    .prb_ready     (prb_ready30),
    .prb_ac        (prb_ac),
    .prb_symbol    (prb_symbol),
    .prb_index     (prb_index),
    .prb_samples   (prb_samples),
    .open_event    (open30),
    .open_buffer   (open30_buffer),
    .open_symbol   (open30_symbol),
    .close_event   (close30),
    .close_buffer  (close30_buffer),
    .fill_ce       (fill30_ce),
    .fill_we       (fill30_we),
    .fill_buffer   (fill30_buffer),
    .fill_addr     (fill30_addr),
    .fill_wdata    (fill30_wdata),
    .fill_rdata    (fill30_rdata)
  );

  grid_fill #(
    .POINTS (512)
  ) u_grid_fill15 (
    .clk           (clk_quarter),
    .rst           (rst_quarter),
    .prb_valid     (prb_valid15),
    .prb_ready     (prb_ready15),
    .prb_ac        (prb_ac),
    .prb_symbol    (prb_symbol),
    .prb_index     (prb_index),
    .prb_samples   (prb_samples),
    .open_event    (open15),
    .open_buffer   (open15_buffer),
    .open_symbol   (open15_symbol),
    .close_event   (close15),
    .close_buffer  (close15_buffer),
    .fill_ce       (fill15_ce),
    .fill_we       (fill15_we),
    .fill_buffer   (fill15_buffer),
    .fill_addr     (fill15_addr),
    .fill_wdata    (fill15_wdata),
    .fill_rdata    (fill15_rdata)
  );

  // grid banks, transforms and drains
  grid_bank #(
    .POINTS (1024)
  ) u_grid_bank30 (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst           (rst_quarter),
    .test_enable   (scan_enable),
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
    .drain_ce      (drain30_read_ce),
    .drain_addr    (drain30_read_addr),
    .drain_request (drain30_read_request),
    .drain_rdata   (drain30_read_data),
    .drain_valid   (drain30_buffer_valid)
  );

  ifft_engine #(
    .POINTS (1024)
  ) u_ifft30 (
    .clk         (clk_fast),
    .rst         (rst_fast),
    .test_enable (scan_enable),
    .start       (eng30_start),
    .xform_start (xform30_start),
    .scale       (cfg_scale30),
    .busy        (eng30_busy),
    .ce          (eng30_ce),
    .we          (eng30_we),
    .addr        (eng30_addr),
    .wdata       (eng30_wdata),
    .rdata       (eng30_rdata),
    .tw_req      (tw30_req),
    .tw_write    (tw30_write),
    .tw_addr     (tw30_addr),
    .tw_wdata    (tw30_wdata),
    .tw_ack      (tw30_ack),
    .tw_rdata    (tw30_rdata)
  );

  drain #(
    .POINTS (1024)
  ) u_drain30 (
    .clk          (clk_half),
    .rst          (rst_half),
    .start        (drain30_start),
    .long_symbol  (drain30_long),
    .read_ce      (drain30_read_ce),
    .read_addr    (drain30_read_addr),
    .read_request (drain30_read_request),
    .read_data    (drain30_read_data),
    .buffer_valid (drain30_buffer_valid),
    .sample_valid (d30_valid),
    .sample_first (d30_first),
    .ac0_i        (d30_ac0_i),
    .ac0_q        (d30_ac0_q),
    .ac1_i        (d30_ac1_i),
    .ac1_q        (d30_ac1_q)
  );

  grid_bank #(
    .POINTS (512)
  ) u_grid_bank15 (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst           (rst_quarter),
    .test_enable   (scan_enable),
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
    .drain_ce      (drain15_read_ce),
    .drain_addr    (drain15_read_addr),
    .drain_request (drain15_read_request),
    .drain_rdata   (drain15_read_data),
    .drain_valid   (drain15_buffer_valid)
  );

  ifft_engine #(
    .POINTS (512)
  ) u_ifft15 (
    .clk         (clk_fast),
    .rst         (rst_fast),
    .test_enable (scan_enable),
    .start       (eng15_start),
    .xform_start (xform15_start),
    .scale       (cfg_scale15),
    .busy        (eng15_busy),
    .ce          (eng15_ce),
    .we          (eng15_we),
    .addr        (eng15_addr),
    .wdata       (eng15_wdata),
    .rdata       (eng15_rdata),
    .tw_req      (tw15_req),
    .tw_write    (tw15_write),
    .tw_addr     (tw15_addr),
    .tw_wdata    (tw15_wdata),
    .tw_ack      (tw15_ack),
    .tw_rdata    (tw15_rdata)
  );

  drain #(
    .POINTS (512)
  ) u_drain15 (
    .clk          (clk_half),
    .rst          (rst_half),
    .start        (drain15_start),
    .long_symbol  (drain15_long),
    .read_ce      (drain15_read_ce),
    .read_addr    (drain15_read_addr),
    .read_request (drain15_read_request),
    .read_data    (drain15_read_data),
    .buffer_valid (drain15_buffer_valid),
    .sample_valid (d15_valid),
    .sample_first (d15_first),
    .ac0_i        (d15_ac0_i),
    .ac0_q        (d15_ac0_q),
    .ac1_i        (d15_ac1_i),
    .ac1_q        (d15_ac1_q)
  );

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
    .egress_strobe (egress_strobe),
    .saturated     (saturated)
  );

  // Scan chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = 8'b0;

endmodule
