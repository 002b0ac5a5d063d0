// APB register file with configuration commit and datapath handshakes
//
// Register accesses end after one wait state. A twiddle access or a counter read holds the transfer while
// a four-phase request runs into the fast or quarter domain, and ends with apb_pslverr when that domain
// is seen in reset. Writing COMMIT copies the working registers into a committed set, which is offered to
// the datapath by request and acknowledge. A keep level tells the datapath that its copy is the committed
// set, so that it holds that copy through rst_n and no reload is needed.
module apb_regs (
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         fast_in_reset,
  input  logic         quarter_in_reset,
  input  logic         frame_err,
  input  logic         symbol_err,
  input  logic         saturated,

  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic         cfg_keep,
  output logic [300:0] cfg_committed,

  output logic         tw30_req,
  output logic         tw30_write,
  output logic [7:0]   tw30_addr,
  output logic [31:0]  tw30_wdata,
  input  logic         tw30_ack,
  input  logic [31:0]  tw30_rdata,
  output logic         tw15_req,
  output logic         tw15_write,
  output logic [7:0]   tw15_addr,
  output logic [31:0]  tw15_wdata,
  input  logic         tw15_ack,
  input  logic [31:0]  tw15_rdata,

  output logic         cnt_req,
  output logic [1:0]   cnt_select,
  input  logic         cnt_ack,
  input  logic [15:0]  cnt_data
);

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] EAXC_WORD = 10'h004;
  localparam logic [9:0] SCALE30_WORD = 10'h008;
  localparam logic [9:0] SCALE15_WORD = 10'h009;
  localparam logic [9:0] NCO_SHIFT_WORD = 10'h00C;
  localparam logic [9:0] ROTATION_WORD = 10'h020;
  localparam logic [31:0] ID_VALUE = 32'h4648_4331;

  // APB reset
  logic rst;

  reset_sync u_reset_sync (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .rst      (rst)
  );

  // datapath state
  logic fast_reset_sync;
  logic quarter_reset_sync;
  logic frame_err_sync;
  logic symbol_err_sync;
  logic saturated_sync;

  cdc_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (apb_pclk),
    .d   ({saturated, symbol_err, frame_err, quarter_in_reset, fast_in_reset}),
    .q   ({saturated_sync, symbol_err_sync, frame_err_sync, quarter_reset_sync, fast_reset_sync})
  );

  // acknowledges
  logic cfg_ack_sync;
  logic tw30_ack_sync;
  logic tw15_ack_sync;
  logic cnt_ack_sync;

  cdc_sync #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk (apb_pclk),
    .d   ({cnt_ack, tw15_ack, tw30_ack, cfg_ack}),
    .q   ({cnt_ack_sync, tw15_ack_sync, tw30_ack_sync, cfg_ack_sync})
  );

  // access decode
  logic [9:0] word;
  logic       access;
  logic       twiddle30_access;
  logic       twiddle15_access;
  logic       counter_read;
  logic       handshake_access;
  logic       register_access;
  logic       register_write;

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & ~apb_pready & ~rst;
  assign twiddle30_access = apb_paddr[11:10] == 2'b01;
  assign twiddle15_access = apb_paddr[11:10] == 2'b10;
  assign counter_read = (word[9:2] == 8'h04) & ~apb_pwrite;
  assign handshake_access = twiddle30_access | twiddle15_access | counter_read;
  assign register_access = access & ~handshake_access;
  assign register_write = register_access & apb_pwrite;

  // working registers
  logic [63:0] eaxc_id;
  logic [3:0]  eaxc_en;
  logic [9:0]  scale30;
  logic [8:0]  scale15;
  logic [21:0] nco_shift;
  logic [63:0] rot_start;
  logic [63:0] rot_inc_normal;
  logic [63:0] rot_inc_long;

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      eaxc_id <= '0;
      eaxc_en <= '0;
      scale30 <= '1;
      scale15 <= '1;
      nco_shift <= '0;
      rot_start <= '0;
      rot_inc_normal <= '0;
      rot_inc_long <= '0;
    end else if (register_write) begin
      for (int e = 0; e < 4; e++) begin
        if (word == EAXC_WORD + 10'(e)) begin
          eaxc_id[16*e +: 16] <= apb_pwdata[15:0];
          eaxc_en[e] <= apb_pwdata[16];
        end
      end
      if (word == SCALE30_WORD)
        scale30 <= apb_pwdata[9:0];
      if (word == SCALE15_WORD)
        scale15 <= apb_pwdata[8:0];
      for (int a = 0; a < 2; a++) begin
        if (word == NCO_SHIFT_WORD + 10'(a))
          nco_shift[11*a +: 11] <= apb_pwdata[10:0];
      end
      for (int r = 0; r < 4; r++) begin
        if (word == ROTATION_WORD + 10'(4*r))
          rot_start[16*r +: 16] <= apb_pwdata[15:0];
        if (word == ROTATION_WORD + 10'(4*r + 1))
          rot_inc_normal[16*r +: 16] <= apb_pwdata[15:0];
        if (word == ROTATION_WORD + 10'(4*r + 2))
          rot_inc_long[16*r +: 16] <= apb_pwdata[15:0];
      end
    end
  end

  // commit
  logic commit_pending;
  logic commit_write;
  logic commit_accept;

  // The committed set changes only while the request is low and its acknowledge is back to 0, so the
  // datapath never copies it mid-change. It has no reset, so an APB reset cannot tear a copy either.
  assign commit_pending = cfg_req | cfg_ack_sync;
  assign commit_write = register_write & (word == CONTROL_WORD) & apb_pwdata[0];
  assign commit_accept = commit_write & ~commit_pending;

  always_ff @(posedge apb_pclk) begin
    if (commit_accept)
      cfg_committed <= {rot_inc_long, rot_inc_normal, rot_start, nco_shift, scale15, scale30, eaxc_en,
                        eaxc_id};
  end

  // Only apb_presetn clears the keep level, so that a later rst_n brings back the reset values.
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      cfg_req <= 1'b0;
      cfg_keep <= 1'b0;
    end else begin
      if (commit_accept) begin
        cfg_req <= 1'b1;
        cfg_keep <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // register read
  logic [31:0] register_value;
  logic        register_mapped;

  always_comb begin
    register_value = '0;
    register_mapped = 1'b1;
    case (word)
      ID_WORD:
        register_value = ID_VALUE;
      CONTROL_WORD:
        register_value[0] = commit_pending;
      STATUS_WORD:
        register_value[5:0] = {saturated_sync, commit_pending, symbol_err_sync, frame_err_sync,
                               ~quarter_reset_sync, fast_reset_sync};
      SCALE30_WORD:
        register_value[9:0] = scale30;
      SCALE15_WORD:
        register_value[8:0] = scale15;
      default: begin
        register_mapped = 1'b0;
        for (int e = 0; e < 4; e++) begin
          if (word == EAXC_WORD + 10'(e)) begin
            register_value[16:0] = {eaxc_en[e], eaxc_id[16*e +: 16]};
            register_mapped = 1'b1;
          end
        end
        for (int a = 0; a < 2; a++) begin
          if (word == NCO_SHIFT_WORD + 10'(a)) begin
            register_value[10:0] = nco_shift[11*a +: 11];
            register_mapped = 1'b1;
          end
        end
        for (int r = 0; r < 4; r++) begin
          if (word == ROTATION_WORD + 10'(4*r)) begin
            register_value[15:0] = rot_start[16*r +: 16];
            register_mapped = 1'b1;
          end
          if (word == ROTATION_WORD + 10'(4*r + 1)) begin
            register_value[15:0] = rot_inc_normal[16*r +: 16];
            register_mapped = 1'b1;
          end
          if (word == ROTATION_WORD + 10'(4*r + 2)) begin
            register_value[15:0] = rot_inc_long[16*r +: 16];
            register_mapped = 1'b1;
          end
        end
        // counter writes are ignored like other read-only writes
        if (word[9:2] == 8'h04)
          register_mapped = 1'b1;
      end
    endcase
  end

  // datapath requests
  logic target_req;
  logic target_ack;
  logic target_in_reset;
  logic acks_clear;
  logic request_issue;
  logic request_done;
  logic request_refused;

  assign target_req = (twiddle30_access & tw30_req) | (twiddle15_access & tw15_req)
                    | (counter_read & cnt_req);
  assign target_ack = (twiddle30_access & tw30_ack_sync) | (twiddle15_access & tw15_ack_sync)
                    | (counter_read & cnt_ack_sync);
  assign target_in_reset = ((twiddle30_access | twiddle15_access) & fast_reset_sync)
                         | (counter_read & quarter_reset_sync);
  assign acks_clear = ~tw30_ack_sync & ~tw15_ack_sync & ~cnt_ack_sync;

  assign request_refused = access & handshake_access & target_in_reset;
  assign request_issue = access & handshake_access & ~target_in_reset & ~target_req & acks_clear;
  assign request_done = access & handshake_access & ~target_in_reset & target_req & target_ack;

  // One payload serves all three requests. It is loaded only while every acknowledge is back to 0, so it
  // stays fixed from each request until the other side has let go of it.
  logic       request_write;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge apb_pclk) begin
    if (request_issue) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr[9:2];
      request_wdata <= apb_pwdata;
    end
  end

  assign tw30_write = request_write;
  assign tw30_addr = request_addr;
  assign tw30_wdata = request_wdata;
  assign tw15_write = request_write;
  assign tw15_addr = request_addr;
  assign tw15_wdata = request_wdata;
  assign cnt_select = request_addr[1:0];

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      tw30_req <= 1'b0;
      tw15_req <= 1'b0;
      cnt_req <= 1'b0;
    end else begin
      if (request_issue & twiddle30_access)
        tw30_req <= 1'b1;
      else if (request_done | request_refused)
        tw30_req <= 1'b0;
      if (request_issue & twiddle15_access)
        tw15_req <= 1'b1;
      else if (request_done | request_refused)
        tw15_req <= 1'b0;
      if (request_issue & counter_read)
        cnt_req <= 1'b1;
      else if (request_done | request_refused)
        cnt_req <= 1'b0;
    end
  end

  // transfer end
  logic [31:0] handshake_value;

  always_comb begin
    handshake_value = '0;
    if (twiddle30_access & ~apb_pwrite)
      handshake_value = tw30_rdata;
    if (twiddle15_access & ~apb_pwrite)
      handshake_value = tw15_rdata;
    if (counter_read)
      handshake_value[15:0] = cnt_data;
  end

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= register_access | request_done | request_refused;
      apb_pslverr <= (register_access & ~register_mapped) | (commit_write & commit_pending) | request_refused;
    end
  end

  // Read data is 0 outside the last cycle of a transfer.
  always_ff @(posedge apb_pclk) begin
    if (register_access & ~apb_pwrite & register_mapped)
      apb_prdata <= register_value;
    else if (request_done)
      apb_prdata <= handshake_value;
    else
      apb_prdata <= '0;
  end

endmodule
