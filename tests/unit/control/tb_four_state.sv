// Four-state test of the control units: no control output is unknown after both resets
module tb_four_state;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FAST_PERIOD = 904;
  localparam int APB_PERIOD = 10000;

  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;

  always #(FAST_PERIOD / 2) clk_fast = ~clk_fast;

  initial begin
    #2741;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Both resets are low from time 0, so the reset synchronizers and the divider start unknown.
  logic        rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  logic         clk_half;
  logic         clk_quarter;
  logic         rst_fast;
  logic         rst_half;
  logic         rst_quarter;
  logic         quarter_in_reset;
  logic         frame_err;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_keep;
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
  logic [63:0]  cfg_eaxc_id;
  logic [3:0]   cfg_eaxc_en;
  logic [9:0]   cfg_scale30;
  logic [8:0]   cfg_scale15;
  logic [21:0]  cfg_nco_shift;
  logic [63:0]  cfg_rot_start;
  logic [63:0]  cfg_rot_inc_normal;
  logic [63:0]  cfg_rot_inc_long;

  clock_reset u_clock_reset (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .frame_strobe     (frame_strobe),
    .scan_mode        (1'b0),
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_fast         (rst_fast),
    .rst_half         (rst_half),
    .rst_quarter      (rst_quarter),
    .quarter_in_reset (quarter_in_reset),
    .frame_err        (frame_err)
  );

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
    .symbol_err       (1'b0),
    .saturated        (1'b0),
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

  datapath_regs u_datapath_regs (
    .clk                (clk_quarter),
    .rst                (rst_quarter),
    .cfg_req            (cfg_req),
    .cfg_committed      (cfg_committed),
    .cfg_ack            (cfg_ack),
    .cfg_keep           (cfg_keep),
    .cfg_aligning       (),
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
    .drop_malformed     (16'd1),
    .drop_eaxc          (16'd2),
    .drop_early         (16'd3),
    .drop_late          (16'd4)
  );

  twiddle_responder u_twiddle30 (
    .clk   (clk_fast),
    .rst   (rst_fast),
    .busy  (1'b0),
    .req   (tw30_req),
    .write (tw30_write),
    .addr  (tw30_addr),
    .wdata (tw30_wdata),
    .ack   (tw30_ack),
    .rdata (tw30_rdata)
  );

  twiddle_responder u_twiddle15 (
    .clk   (clk_fast),
    .rst   (rst_fast),
    .busy  (1'b0),
    .req   (tw15_req),
    .write (tw15_write),
    .addr  (tw15_addr),
    .wdata (tw15_wdata),
    .ack   (tw15_ack),
    .rdata (tw15_rdata)
  );

  int errors = 0;
  int checks = 0;

  task automatic known(input logic [511:0] value, input string name);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      $display("FAIL at %0t ps: %s is unknown", $time, name);
    end
  endtask

  task automatic check_fast_side(input string when);
    known(rst_fast, {when, ": rst_fast"});
    known(frame_err, {when, ": frame_err"});
    known(clk_half, {when, ": clk_half"});
    known(clk_quarter, {when, ": clk_quarter"});
    known(rst_half, {when, ": rst_half"});
    known(rst_quarter, {when, ": rst_quarter"});
    known(quarter_in_reset, {when, ": quarter_in_reset"});
  endtask

  task automatic check_apb_side(input string when);
    known(apb_pready, {when, ": apb_pready"});
    known(apb_pslverr, {when, ": apb_pslverr"});
    known(cfg_req, {when, ": cfg_req"});
    known(cfg_keep, {when, ": cfg_keep"});
    known(tw30_req, {when, ": tw30_req"});
    known(tw15_req, {when, ": tw15_req"});
    known(cnt_req, {when, ": cnt_req"});
  endtask

  task automatic check_quarter_side(input string when);
    known(cfg_ack, {when, ": cfg_ack"});
    known(cnt_ack, {when, ": cnt_ack"});
    known({cfg_eaxc_id, cfg_eaxc_en, cfg_scale30, cfg_scale15, cfg_nco_shift, cfg_rot_start,
           cfg_rot_inc_normal, cfg_rot_inc_long}, {when, ": datapath configuration"});
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] data, output logic error);
    @(posedge apb_pclk);
    #1000;
    apb_psel = 1'b1;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1000;
    apb_penable = 1'b1;
    do
      @(negedge apb_pclk);
    while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] data;
  logic        error;

  initial begin
    // both resets held for their minimum lengths
    repeat (4) @(posedge apb_pclk);
    #1000;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    check_apb_side("after apb_presetn");
    repeat (128) @(posedge clk_fast);
    @(negedge clk_fast);
    rst_n = 1'b1;

    // quarter domain in reset while it waits for the frame strobe
    repeat (40) @(posedge clk_fast);
    repeat (8) begin
      @(negedge clk_fast);
      check_fast_side("after rst_n");
    end
    check(rst_quarter === 1'b1 && rst_half === 1'b1, "divided domains out of reset before alignment");
    check_quarter_side("waiting for the frame strobe");
    apb_access(1'b0, 12'h008, 32'h0, data, error);
    known(data, "STATUS");
    check(data[1:0] == 2'b00 && error == 1'b0, "STATUS before alignment");
    apb_access(1'b1, 12'h40C, 32'h0102_0304, data, error);
    known({data, error}, "twiddle write");
    apb_access(1'b0, 12'h40C, 32'h0, data, error);
    known({data, error}, "twiddle read");
    check(data == 32'h0102_0304 && error == 1'b0, "twiddle read back");
    apb_access(1'b0, 12'h044, 32'h0, data, error);
    check(error === 1'b1, "counter read in reset");

    // aligned
    @(negedge clk_fast);
    frame_strobe = 1'b1;
    @(negedge clk_fast);
    frame_strobe = 1'b0;
    repeat (40) @(posedge clk_fast);
    check_fast_side("after alignment");
    check_quarter_side("after alignment");
    check(rst_quarter === 1'b0 && rst_half === 1'b0, "divided domains in reset after alignment");
    apb_access(1'b0, 12'h044, 32'h0, data, error);
    known({data, error}, "counter read");
    check(data == 32'd2 && error == 1'b0, "counter read after alignment");
    check_apb_side("after the accesses");

    if (errors == 0)
      $display("PASS tb_four_state, %0d checks", checks);
    else
      $fatal(1, "tb_four_state: %0d checks failed", errors);
    $finish;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

endmodule
