// Unit test of apb_regs and datapath_regs with clock_reset and stand-in twiddle responders
module tb_control;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FAST_PERIOD = 904;
  localparam int APB_PERIOD = 10000;
  localparam int RESET_CYCLES = 128;
  localparam int TIMEOUT_CYCLES = 20000;

  // clocks
  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;

  always #(FAST_PERIOD / 2) clk_fast = ~clk_fast;

  initial begin
    #3217;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // stimulus
  logic        rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        symbol_err = 1'b0;
  logic        saturated = 1'b0;
  logic        tw30_busy = 1'b0;
  logic        tw15_busy = 1'b0;
  logic [15:0] drop_malformed = 16'h1111;
  logic [15:0] drop_eaxc = 16'h2222;
  logic [15:0] drop_early = 16'h3333;
  logic [15:0] drop_late = 16'h4444;

  // design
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
    .drop_malformed     (drop_malformed),
    .drop_eaxc          (drop_eaxc),
    .drop_early         (drop_early),
    .drop_late          (drop_late)
  );

  twiddle_responder #(
    .ACK_HOLD (40)
  ) u_twiddle30 (
    .clk   (clk_fast),
    .rst   (rst_fast),
    .busy  (tw30_busy),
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
    .busy  (tw15_busy),
    .req   (tw15_req),
    .write (tw15_write),
    .addr  (tw15_addr),
    .wdata (tw15_wdata),
    .ack   (tw15_ack),
    .rdata (tw15_rdata)
  );

  // checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // The committed set must hold from the rise of cfg_req until cfg_ack is back to 0, and so must the
  // counter select from the rise of cnt_req until cnt_ack is back to 0.
  bit           commit_window = 1'b0;
  logic [300:0] committed_held;
  bit           counter_window = 1'b0;
  logic [1:0]   select_held;

  always @(posedge clk_quarter) begin
    if (!commit_window && cfg_req) begin
      commit_window = 1'b1;
      committed_held = cfg_committed;
    end else if (commit_window && !cfg_req && !u_datapath_regs.cfg_req_sync && !cfg_ack) begin
      commit_window = 1'b0;
    end
    if (commit_window && cfg_committed !== committed_held)
      check(1'b0, "committed set changed during a commit handshake");
    if (!counter_window && cnt_req) begin
      counter_window = 1'b1;
      select_held = cnt_select;
    end else if (counter_window && !cnt_req && !u_datapath_regs.cnt_req_sync && !cnt_ack) begin
      counter_window = 1'b0;
    end
    if (counter_window && cnt_select !== select_held)
      check(1'b0, "counter select changed during a counter read");
  end

  // APB master. A call that follows another at once starts its setup phase in the cycle after the
  // previous transfer ended, with no idle cycle between them.
  bit  apb_abort = 1'b0;
  time apb_last_end = -1;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int wait_states,
                            output bit aborted);
    if ($time != apb_last_end) begin
      @(posedge apb_pclk);
      #1000;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1000;
    apb_penable = 1'b1;
    wait_states = 0;
    aborted = 1'b0;
    forever begin
      @(negedge apb_pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      wait_states++;
      if (wait_states > TIMEOUT_CYCLES)
        $fatal(1, "APB access to %h does not end", addr);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_end = $time;
  endtask

  logic [31:0] read_data;
  bit          read_error;
  int          read_waits;
  bit          read_aborted;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                           input int expect_waits);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused, read_error, read_waits, read_aborted);
    check(read_error == expect_error, $sformatf("write %h: pslverr %0d", addr, read_error));
    if (expect_waits >= 0)
      check(read_waits == expect_waits, $sformatf("write %h: %0d wait states", addr, read_waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expect_data, input bit expect_error,
                          input int expect_waits);
    apb_access(1'b0, addr, '0, read_data, read_error, read_waits, read_aborted);
    check(read_data == expect_data, $sformatf("read %h: %h, expected %h", addr, read_data, expect_data));
    check(read_error == expect_error, $sformatf("read %h: pslverr %0d", addr, read_error));
    if (expect_waits >= 0)
      check(read_waits == expect_waits, $sformatf("read %h: %0d wait states", addr, read_waits));
  endtask

  // STATUS bits until a condition holds
  task automatic wait_status(input logic [5:0] mask, input logic [5:0] value, input string what);
    int polls = 0;
    do begin
      apb_access(1'b0, 12'h008, '0, read_data, read_error, read_waits, read_aborted);
      polls++;
      if (polls > 2000)
        $fatal(1, "STATUS never shows %s", what);
    end while ((read_data[5:0] & mask) != value);
  endtask

  // resets and frame strobe
  task automatic fast_cycles(input int n);
    repeat (n) @(posedge clk_fast);
  endtask

  task automatic pulse_rst_n();
    @(negedge clk_fast);
    rst_n = 1'b0;
    fast_cycles(RESET_CYCLES);
    @(negedge clk_fast);
    rst_n = 1'b1;
  endtask

  task automatic frame_strobe_after(input int n);
    fast_cycles(n);
    @(negedge clk_fast);
    frame_strobe = 1'b1;
    @(negedge clk_fast);
    frame_strobe = 1'b0;
  endtask

  task automatic pulse_presetn();
    @(posedge apb_pclk);
    #1000;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #1000;
    apb_presetn = 1'b1;
  endtask

  // register map
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t registers[$];

  initial begin
    registers.push_back('{12'h010, 32'h0, 32'h1_FFFF});
    registers.push_back('{12'h014, 32'h0, 32'h1_FFFF});
    registers.push_back('{12'h018, 32'h0, 32'h1_FFFF});
    registers.push_back('{12'h01C, 32'h0, 32'h1_FFFF});
    registers.push_back('{12'h020, 32'h3FF, 32'h3FF});
    registers.push_back('{12'h024, 32'h1FF, 32'h1FF});
    registers.push_back('{12'h030, 32'h0, 32'h7FF});
    registers.push_back('{12'h034, 32'h0, 32'h7FF});
    for (int r = 0; r < 4; r++)
      for (int f = 0; f < 3; f++)
        registers.push_back('{12'h080 + 12'(16 * r + 4 * f), 32'h0, 32'hFFFF});
  end

  // A distinct value for every field, in register order.
  function automatic logic [31:0] pattern(input int index, input int seed);
    return 32'(32'h9E37_79B9 * (index + 1) + 32'h7F4A_7C15 * seed);
  endfunction

  task automatic write_pattern(input int seed);
    foreach (registers[i])
      apb_write(registers[i].addr, pattern(i, seed), 1'b0, 1);
  endtask

  // the datapath outputs against the working values of a pattern
  task automatic check_datapath(input int seed, input string what);
    logic [31:0] value;
    foreach (registers[i]) begin
      value = pattern(i, seed) & registers[i].mask;
      if (i < 4) begin
        check(cfg_eaxc_id[16 * i +: 16] == value[15:0], {what, $sformatf(": eAxC id %0d", i)});
        check(cfg_eaxc_en[i] == value[16], {what, $sformatf(": eAxC enable %0d", i)});
      end else if (i == 4) begin
        check(cfg_scale30 == value[9:0], {what, ": SCALE30"});
      end else if (i == 5) begin
        check(cfg_scale15 == value[8:0], {what, ": SCALE15"});
      end else if (i < 8) begin
        check(cfg_nco_shift[11 * (i - 6) +: 11] == value[10:0], {what, $sformatf(": NCO_SHIFT%0d", i - 6)});
      end else begin
        int r = (i - 8) / 3;
        int f = (i - 8) % 3;
        logic [63:0] field;
        field = f == 0 ? cfg_rot_start : f == 1 ? cfg_rot_inc_normal : cfg_rot_inc_long;
        check(field[16 * r +: 16] == value[15:0], {what, $sformatf(": rotation set %0d field %0d", r, f)});
      end
    end
  endtask

  task automatic check_datapath_reset(input string what);
    check(cfg_eaxc_id == '0 && cfg_eaxc_en == '0 && cfg_scale30 == 10'h3FF && cfg_scale15 == 9'h1FF &&
          cfg_nco_shift == '0 && cfg_rot_start == '0 && cfg_rot_inc_normal == '0 && cfg_rot_inc_long == '0,
          {what, ": datapath configuration is not at reset values"});
  endtask

  int          accesses_before;
  logic [15:0] drop_values [4];
  logic [11:0] unmapped [$] = '{12'h00C, 12'h028, 12'h02C, 12'h038, 12'h050, 12'h07C, 12'h08C, 12'h0BC,
                                12'h0C0, 12'h3FC, 12'hC00, 12'hFFC};

  initial begin
    // APB out of reset, datapath in reset
    repeat (10) @(posedge apb_pclk);
    #1000;
    apb_presetn = 1'b1;
    fast_cycles(RESET_CYCLES);
    @(negedge clk_fast);
    rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);

    // register map: reset values, one wait state, masks, read-only and unmapped addresses
    apb_read(12'h000, 32'h4648_4331, 1'b0, 1);
    apb_read(12'h004, 32'h0, 1'b0, 1);
    apb_read(12'h008, 32'h0, 1'b0, 1);
    foreach (registers[i])
      apb_read(registers[i].addr, registers[i].reset_value, 1'b0, 1);
    foreach (registers[i]) begin
      apb_write(registers[i].addr, 32'hFFFF_FFFF, 1'b0, 1);
      apb_read(registers[i].addr, registers[i].mask, 1'b0, 1);
    end
    apb_write(12'h000, 32'h0, 1'b0, 1);
    apb_read(12'h000, 32'h4648_4331, 1'b0, 1);
    apb_write(12'h040, 32'h0, 1'b0, 1);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], 32'h0, 1'b1, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, 1);
    end
    foreach (registers[i])
      apb_read(registers[i].addr, registers[i].mask, 1'b0, 1);

    // counter read while the quarter domain waits for the frame strobe
    apb_read(12'h040, 32'h0, 1'b1, 1);

    // commit while the datapath is in reset, a refused second commit, then the load at alignment
    write_pattern(1);
    apb_write(12'h004, 32'h1, 1'b0, 1);
    apb_read(12'h004, 32'h1, 1'b0, 1);
    apb_read(12'h008, 32'h10, 1'b0, 1);
    write_pattern(2);
    apb_write(12'h004, 32'h1, 1'b1, 1);
    check(cfg_keep == 1'b1, "cfg_keep low after a commit");
    check_datapath_reset("before alignment");
    frame_strobe_after(20);
    wait_status(6'b010011, 6'b000010, "ALIGNED with no commit pending");
    check_datapath(1, "commit accepted in reset");

    // new commit while running
    apb_write(12'h004, 32'h1, 1'b0, 1);
    wait_status(6'b010000, 6'b000000, "the second commit loaded");
    check_datapath(2, "commit while running");

    // counters
    apb_read(12'h040, 32'h1111, 1'b0, -1);
    apb_read(12'h044, 32'h2222, 1'b0, -1);
    apb_read(12'h048, 32'h3333, 1'b0, -1);
    apb_read(12'h04C, 32'h4444, 1'b0, -1);
    check(read_waits > 1, "counter read without a handshake");
    $display("counter read: %0d wait states", read_waits);
    drop_early = 16'hBEEF;
    apb_read(12'h048, 32'hBEEF, 1'b0, -1);
    drop_values = '{drop_malformed, drop_eaxc, drop_early, drop_late};

    // back-to-back reads across the three handshakes, so that each request starts while the
    // acknowledge of the one before may still be high
    for (int i = 0; i < 4; i++) begin
      apb_read(12'h040 + 12'(4 * i), {16'h0, drop_values[i]}, 1'b0, -1);
      apb_read(12'h040 + 12'(4 * ((i + 1) % 4)), {16'h0, drop_values[(i + 1) % 4]}, 1'b0, -1);
      apb_write(12'h400 + 12'(4 * (20 + i)), 32'hC0DE_0000 + 32'(i), 1'b0, -1);
      apb_write(12'h800 + 12'(4 * (20 + i)), 32'hF00D_0000 + 32'(i), 1'b0, -1);
      apb_read(12'h040 + 12'(4 * i), {16'h0, drop_values[i]}, 1'b0, -1);
      apb_read(12'h400 + 12'(4 * (20 + i)), 32'hC0DE_0000 + 32'(i), 1'b0, -1);
    end
    for (int i = 0; i < 4; i++) begin
      check(u_twiddle30.memory[20 + i] == 32'hC0DE_0000 + 32'(i), "back-to-back twiddle30 write");
      check(u_twiddle15.memory[20 + i] == 32'hF00D_0000 + 32'(i), "back-to-back twiddle15 write");
    end

    // twiddle writes and reads on both engines
    apb_write(12'h400 + 12'(4 * 5), 32'hA5A5_0005, 1'b0, -1);
    apb_write(12'h7FC, 32'hA5A5_00FF, 1'b0, -1);
    apb_write(12'h800 + 12'(4 * 7), 32'h5A5A_0007, 1'b0, -1);
    apb_read(12'h400 + 12'(4 * 5), 32'hA5A5_0005, 1'b0, -1);
    apb_read(12'h7FC, 32'hA5A5_00FF, 1'b0, -1);
    apb_read(12'h800 + 12'(4 * 7), 32'h5A5A_0007, 1'b0, -1);
    $display("twiddle read with the engine idle: %0d wait states", read_waits);
    check(u_twiddle30.memory[5] == 32'hA5A5_0005 && u_twiddle30.memory[255] == 32'hA5A5_00FF,
          "twiddle30 memory contents");
    check(u_twiddle15.memory[7] == 32'h5A5A_0007, "twiddle15 memory contents");
    check(u_twiddle15.accesses == 6, "twiddle15 saw another engine's access");

    // a twiddle access waits while the engine runs
    tw30_busy = 1'b1;
    fork
      apb_read(12'h400 + 12'(4 * 5), 32'hA5A5_0005, 1'b0, -1);
      begin
        repeat (300) @(posedge apb_pclk);
        check(apb_pready == 1'b0 && apb_psel == 1'b1, "twiddle access ended while the engine runs");
        tw30_busy = 1'b0;
      end
    join
    check(read_waits > 300, "twiddle access did not wait for the engine");

    // status bits
    symbol_err = 1'b1;
    wait_status(6'b001000, 6'b001000, "SYMBOL_ERR");
    symbol_err = 1'b0;
    saturated = 1'b1;
    wait_status(6'b100000, 6'b100000, "SATURATED");
    saturated = 1'b0;
    wait_status(6'b100000, 6'b000000, "SATURATED cleared with its level");
    frame_strobe_after(100);
    wait_status(6'b000100, 6'b000100, "FRAME_ERR");

    // rst_n: accesses into the datapath end at once with pslverr
    @(negedge clk_fast);
    rst_n = 1'b0;
    wait_status(6'b000011, 6'b000001, "FAST_RESET and not ALIGNED");
    apb_read(12'h400, 32'h0, 1'b1, 1);
    apb_write(12'h800, 32'h1234_5678, 1'b1, 1);
    apb_read(12'h04C, 32'h0, 1'b1, 1);
    check(u_twiddle15.memory[0] !== 32'h1234_5678, "twiddle write done while the fast domain is in reset");
    fast_cycles(RESET_CYCLES);
    @(negedge clk_fast);
    rst_n = 1'b1;
    wait_status(6'b000101, 6'b000000, "fast domain out of reset, FRAME_ERR cleared");
    apb_read(12'h04C, 32'h0, 1'b1, 1);
    frame_strobe_after(20);
    wait_status(6'b000010, 6'b000010, "ALIGNED");
    check_datapath(2, "reload after rst_n");

    // rst_n during a waiting twiddle write
    tw15_busy = 1'b1;
    accesses_before = u_twiddle15.accesses;
    fork
      apb_write(12'h800 + 12'(4 * 9), 32'hDEAD_0009, 1'b1, -1);
      begin
        repeat (50) @(posedge apb_pclk);
        pulse_rst_n();
      end
    join
    tw15_busy = 1'b0;
    repeat (50) @(posedge apb_pclk);
    check(u_twiddle15.accesses == accesses_before, "twiddle write done after it ended with pslverr");
    check(tw15_req == 1'b0, "twiddle request left high after pslverr");
    frame_strobe_after(20);
    wait_status(6'b000010, 6'b000010, "ALIGNED");

    // commit +100, working -200, rst_n pulse: the datapath keeps +100
    apb_write(12'h080, 32'd100, 1'b0, 1);
    apb_write(12'h004, 32'h1, 1'b0, 1);
    wait_status(6'b010000, 6'b000000, "commit of +100 loaded");
    check(cfg_rot_start[15:0] == 16'd100, "START0 not loaded");
    apb_write(12'h080, 32'(-200), 1'b0, 1);
    apb_read(12'h080, 32'h0000_FF38, 1'b0, 1);
    pulse_rst_n();
    fast_cycles(20);
    check(cfg_req == 1'b0 && cfg_rot_start[15:0] == 16'd100, "datapath did not keep the committed set in rst_n");
    frame_strobe_after(20);
    wait_status(6'b010010, 6'b000010, "ALIGNED with no commit pending");
    check(cfg_rot_start[15:0] == 16'd100, $sformatf("START0 after rst_n is %0d, expected 100",
                                                    $signed(cfg_rot_start[15:0])));
    check(cfg_req == 1'b0, "commit request raised by rst_n");

    // apb_presetn alone: working registers reset, datapath keeps its copy
    pulse_presetn();
    repeat (4) @(posedge apb_pclk);
    apb_read(12'h080, 32'h0, 1'b0, 1);
    apb_read(12'h020, 32'h3FF, 1'b0, 1);
    check(cfg_rot_start[15:0] == 16'd100, "datapath lost its copy on apb_presetn");

    // no commit since apb_presetn: after rst_n the datapath keeps its reset values
    pulse_rst_n();
    frame_strobe_after(20);
    wait_status(6'b000010, 6'b000010, "ALIGNED");
    repeat (20) @(posedge apb_pclk);
    check_datapath_reset("no commit since apb_presetn");
    check(cfg_keep == 1'b0 && cfg_req == 1'b0, "configuration kept with no commit since apb_presetn");

    // apb_presetn while a twiddle write waits for its grant: dropped, and the payload never changes
    apb_write(12'h400 + 12'(4 * 9), 32'h0000_0009, 1'b0, -1);
    tw30_busy = 1'b1;
    accesses_before = u_twiddle30.accesses;
    fork
      begin
        apb_access(1'b1, 12'h400 + 12'(4 * 9), 32'hBAD0_0009, read_data, read_error, read_waits, read_aborted);
        check(read_aborted, "waiting twiddle write ended on its own");
      end
      begin
        repeat (30) @(posedge apb_pclk);
        check(tw30_req == 1'b1, "twiddle request not waiting");
        apb_abort = 1'b1;
        pulse_presetn();
        apb_abort = 1'b0;
      end
    join
    repeat (20) @(posedge apb_pclk);
    tw30_busy = 1'b0;
    repeat (50) @(posedge apb_pclk);
    check(u_twiddle30.accesses == accesses_before, "dropped twiddle write was done");
    apb_write(12'h400 + 12'(4 * 10), 32'h0000_000A, 1'b0, -1);
    apb_read(12'h400 + 12'(4 * 9), 32'h0000_0009, 1'b0, -1);
    apb_read(12'h400 + 12'(4 * 10), 32'h0000_000A, 1'b0, -1);

    // apb_presetn just after the grant: the write completes whole
    accesses_before = u_twiddle30.accesses;
    fork
      apb_access(1'b1, 12'h400 + 12'(4 * 11), 32'h600D_000B, read_data, read_error, read_waits, read_aborted);
      begin
        @(posedge tw30_ack);
        apb_abort = 1'b1;
        pulse_presetn();
        apb_abort = 1'b0;
      end
    join
    repeat (20) @(posedge apb_pclk);
    check(u_twiddle30.accesses == accesses_before + 1, "granted twiddle write not done once");
    apb_read(12'h400 + 12'(4 * 11), 32'h600D_000B, 1'b0, -1);

    repeat (20) @(posedge apb_pclk);
    check(u_twiddle30.payload_errors == 0 && u_twiddle15.payload_errors == 0, "twiddle payload changed");
    if (errors == 0)
      $display("PASS tb_control, %0d checks", checks);
    else
      $fatal(1, "tb_control: %0d checks failed", errors);
    $finish;
  end

endmodule
