// Datapath copy of the configuration and drop counter read responder
//
// We load the committed set at each commit request and acknowledge it. The copy is held through rst_n
// while the APB side keeps a commit, so that the datapath leaves reset with the last committed set and no
// reload handshake is needed. After apb_presetn with no commit since, rst_n clears it to the reset values.
module datapath_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_req,
  input  logic [300:0] cfg_committed,
  output logic         cfg_ack,
  input  logic         cfg_keep,
  output logic         cfg_aligning,
  output logic [63:0]  cfg_eaxc_id,
  output logic [3:0]   cfg_eaxc_en,
  output logic [9:0]   cfg_scale30,
  output logic [8:0]   cfg_scale15,
  output logic [21:0]  cfg_nco_shift,
  output logic [63:0]  cfg_rot_start,
  output logic [63:0]  cfg_rot_inc_normal,
  output logic [63:0]  cfg_rot_inc_long,

  input  logic         cnt_req,
  input  logic [1:0]   cnt_select,
  output logic         cnt_ack,
  output logic [15:0]  cnt_data,
  input  logic [15:0]  drop_malformed,
  input  logic [15:0]  drop_eaxc,
  input  logic [15:0]  drop_early,
  input  logic [15:0]  drop_late
);

  // request synchronizers
  logic cfg_req_sync;
  logic cfg_keep_sync;
  logic cnt_req_sync;

  cdc_sync #(
    .WIDTH (3)
  ) u_request_sync (
    .clk (clk),
    .d   ({cnt_req, cfg_keep, cfg_req}),
    .q   ({cnt_req_sync, cfg_keep_sync, cfg_req_sync})
  );

  // configuration copy
  logic rst_late;
  logic cfg_clear;
  logic cfg_load;

  always_ff @(posedge clk) begin
    rst_late <= rst;
  end

  // The set in place one edge after the reset, which includes a commit loaded at the release, is the set of
  // symbol 0. The rotators and the mixer follow the copy until they see this level low.
  assign cfg_aligning = rst_late;

  // A request is loaded only out of reset, because the committed set may change while the acknowledge is
  // held at 0 in reset. The clear reaches one edge past the reset, because apb_presetn drops the request
  // and the keep level together, and a drop seen first at that edge must not leave the old copy in place.
  assign cfg_clear = (rst | rst_late) & ~cfg_keep_sync;
  assign cfg_load = cfg_req_sync & ~cfg_ack & ~rst;

  // The committed set is packed in the same order in apb_regs.
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      {cfg_rot_inc_long, cfg_rot_inc_normal, cfg_rot_start, cfg_nco_shift, cfg_scale15, cfg_scale30,
       cfg_eaxc_en, cfg_eaxc_id} <= cfg_committed;
    end else if (cfg_clear) begin
      cfg_eaxc_id <= '0;
      cfg_eaxc_en <= '0;
      cfg_scale30 <= '1;
      cfg_scale15 <= '1;
      cfg_nco_shift <= '0;
      cfg_rot_start <= '0;
      cfg_rot_inc_normal <= '0;
      cfg_rot_inc_long <= '0;
    end
  end

  // commit handshake
  always_ff @(posedge clk) begin
    if (rst)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req_sync;
  end

  // counter read
  logic cnt_sample;

  assign cnt_sample = cnt_req_sync & ~cnt_ack;

  always_ff @(posedge clk) begin
    if (cnt_sample) begin
      case (cnt_select)
        2'd0: cnt_data <= drop_malformed;
        2'd1: cnt_data <= drop_eaxc;
        2'd2: cnt_data <= drop_early;
        default: cnt_data <= drop_late;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cnt_ack <= 1'b0;
    else
      cnt_ack <= cnt_req_sync;
  end

endmodule
