// Unit test of the configuration commit around rst_n and apb_presetn
module tb_commit_reset;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FAST_PERIOD = 904;
  localparam int APB_PERIOD = 10000;
  localparam int RESET_CYCLES = 128;
  localparam int TIMEOUT_CYCLES = 2000;

  // clocks
  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;

  always #(FAST_PERIOD / 2) clk_fast = ~clk_fast;

  initial begin
    #4411;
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
  logic         cfg_aligning;
  logic [300:0] cfg_committed;
  logic         tw30_req;
  logic         tw30_write;
  logic [7:0]   tw30_addr;
  logic [31:0]  tw30_wdata;
  logic         tw15_req;
  logic         tw15_write;
  logic [7:0]   tw15_addr;
  logic [31:0]  tw15_wdata;
  logic         cnt_req;
  logic [1:0]   cnt_select;
  logic         cnt_ack;
  logic [15:0]  cnt_data;
  logic [300:0] datapath_set;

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
    .tw30_ack         (1'b0),
    .tw30_rdata       (32'h0),
    .tw15_req         (tw15_req),
    .tw15_write       (tw15_write),
    .tw15_addr        (tw15_addr),
    .tw15_wdata       (tw15_wdata),
    .tw15_ack         (1'b0),
    .tw15_rdata       (32'h0),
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
    .cfg_aligning       (cfg_aligning),
    .cfg_eaxc_id        (datapath_set[63:0]),
    .cfg_eaxc_en        (datapath_set[67:64]),
    .cfg_scale30        (datapath_set[77:68]),
    .cfg_scale15        (datapath_set[86:78]),
    .cfg_nco_shift      (datapath_set[108:87]),
    .cfg_rot_start      (datapath_set[172:109]),
    .cfg_rot_inc_normal (datapath_set[236:173]),
    .cfg_rot_inc_long   (datapath_set[300:237]),
    .cnt_req            (cnt_req),
    .cnt_select         (cnt_select),
    .cnt_ack            (cnt_ack),
    .cnt_data           (cnt_data),
    .drop_malformed     (16'h0),
    .drop_eaxc          (16'h0),
    .drop_early         (16'h0),
    .drop_late          (16'h0)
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

  // The committed set must hold from the rise of cfg_req until cfg_ack is back to 0.
  bit           commit_window = 1'b0;
  logic [300:0] committed_held;

  always @(posedge clk_quarter) begin
    if (!commit_window && cfg_req) begin
      commit_window = 1'b1;
      committed_held = cfg_committed;
    end else if (commit_window && !cfg_req && !u_datapath_regs.cfg_req_sync && !cfg_ack) begin
      commit_window = 1'b0;
    end
    if (commit_window && cfg_committed !== committed_held)
      check(1'b0, "committed set changed during a commit handshake");
  end

  // Once the datapath is out of reset its set may only change to the latest accepted commit.
  logic [300:0] expected_set;
  bit           expect_stable = 1'b0;

  always @(posedge clk_quarter) begin
    #1;
    if (expect_stable && !rst_quarter && datapath_set !== expected_set) begin
      check(1'b0, "datapath set changed away from the expected set");
      expect_stable = 1'b0;
    end
  end

  // The set in place at the edge where cfg_aligning falls is the one that symbol 0 uses.
  logic [300:0] alignment_set;
  logic         aligning_seen = 1'b0;

  always @(posedge clk_quarter) begin
    #1;
    if (aligning_seen && !cfg_aligning)
      alignment_set = datapath_set;
    aligning_seen = cfg_aligning;
  end

  // where each accepted commit fell
  int commits_in_rst_n = 0;
  int commits_waiting = 0;
  int commits_running = 0;

  always @(posedge apb_pclk) begin
    if (u_apb_regs.commit_accept) begin
      if (!rst_n)
        commits_in_rst_n++;
      else if (rst_quarter)
        commits_waiting++;
      else
        commits_running++;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int wait_states);
    @(posedge apb_pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1000;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(negedge apb_pclk);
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
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit          error;
    int          waits;
    apb_access(1'b1, addr, data, unused, error, waits);
    check(!error, $sformatf("%s: write %h ended with pslverr", what, addr));
    check(waits == 1, $sformatf("%s: write %h took %0d wait states", what, addr, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expect_data, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_access(1'b0, addr, '0, data, error, waits);
    check(!error, $sformatf("%s: read %h ended with pslverr", what, addr));
    check(data == expect_data, $sformatf("%s: read %h gave %h, expected %h", what, addr, data, expect_data));
  endtask

  // COMMIT until 0
  task automatic wait_commit_loaded(input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    int          polls = 0;
    do begin
      apb_access(1'b0, 12'h004, '0, data, error, waits);
      polls++;
    end while (data[0] && polls < 100);
    check(!data[0], {what, ": COMMIT still 1 after 100 reads"});
  endtask

  // configuration sets
  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
  } register_t;

  register_t registers[$];

  initial begin
    for (int e = 0; e < 4; e++)
      registers.push_back('{12'h010 + 12'(4 * e), 32'h1_FFFF});
    registers.push_back('{12'h020, 32'h3FF});
    registers.push_back('{12'h024, 32'h1FF});
    registers.push_back('{12'h030, 32'h7FF});
    registers.push_back('{12'h034, 32'h7FF});
    for (int r = 0; r < 4; r++)
      for (int f = 0; f < 3; f++)
        registers.push_back('{12'h080 + 12'(16 * r + 4 * f), 32'hFFFF});
  end

  function automatic logic [31:0] pattern(input int index, input int seed);
    return 32'(32'h9E37_79B9 * (index + 1) + 32'h7F4A_7C15 * seed);
  endfunction

  // the set as the datapath holds it, packed as its outputs
  function automatic logic [300:0] set_of(input int seed);
    logic [63:0] eaxc_id;
    logic [3:0]  eaxc_en;
    logic [9:0]  scale30;
    logic [8:0]  scale15;
    logic [21:0] nco_shift;
    logic [63:0] fields[3];
    logic [31:0] value;
    foreach (registers[i]) begin
      value = pattern(i, seed) & registers[i].mask;
      if (i < 4) begin
        eaxc_id[16 * i +: 16] = value[15:0];
        eaxc_en[i] = value[16];
      end else if (i == 4) begin
        scale30 = value[9:0];
      end else if (i == 5) begin
        scale15 = value[8:0];
      end else if (i < 8) begin
        nco_shift[11 * (i - 6) +: 11] = value[10:0];
      end else begin
        fields[(i - 8) % 3][16 * ((i - 8) / 3) +: 16] = value[15:0];
      end
    end
    return {fields[2], fields[1], fields[0], nco_shift, scale15, scale30, eaxc_en, eaxc_id};
  endfunction

  localparam logic [300:0] RESET_SET = {192'h0, 22'h0, 9'h1FF, 10'h3FF, 4'h0, 64'h0};

  task automatic write_set(input int seed);
    foreach (registers[i])
      apb_write(registers[i].addr, pattern(i, seed), "working registers");
  endtask

  // resets and frame strobe
  longint fast_edge = 0;

  always @(posedge clk_fast)
    fast_edge++;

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

  task automatic send_frame_strobe();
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

  task automatic wait_aligned();
    wait (rst_quarter === 1'b0);
    repeat (4) @(posedge apb_pclk);
  endtask

  // the datapath holds a set and keeps it
  task automatic check_holds(input logic [300:0] set, input string what);
    check(datapath_set === set, {what, ": datapath does not hold the expected set"});
    expected_set = set;
    expect_stable = 1'b1;
  endtask

  // One commit written at an offset from the fall of rst_n, with the frame strobe soon after the
  // release, so that the write lands before, in and after both parts of the datapath's reset.
  task automatic commit_across_rst_n(input int offset, input int seed);
    bit          error;
    int          waits;
    logic [31:0] unused;
    write_set(seed);
    expect_stable = 1'b0;
    fork
      begin
        fast_cycles(60);
        pulse_rst_n();
        fast_cycles(12);
        send_frame_strobe();
      end
      begin
        fast_cycles(60 + offset);
        apb_access(1'b1, 12'h004, 32'h1, unused, error, waits);
        check(!error, $sformatf("commit %0d fast cycles after rst_n fell ended with pslverr", offset));
      end
    join
    wait_aligned();
    wait_commit_loaded($sformatf("commit at offset %0d", offset));
    check_holds(set_of(seed), $sformatf("commit at offset %0d", offset));
  endtask

  // A commit in the datapath's reset, then apb_presetn at an offset from the rise of rst_n. Near the
  // release either order is allowed, so the datapath holds the commit or the reset values. The set it held
  // before rst_n can come back only if metastability lets it see the request fall an edge before the keep
  // level, which a zero-delay simulation never shows.
  task automatic presetn_across_release(input int offset, input int seed);
    logic [300:0] old_set;
    logic [300:0] outcome;
    old_set = datapath_set;
    write_set(seed);
    expect_stable = 1'b0;
    fork
      begin
        pulse_rst_n();
        fast_cycles(12);
        send_frame_strobe();
      end
      begin
        longint rise_edge;
        rise_edge = fast_edge + 1 + RESET_CYCLES;
        fast_cycles(4);
        apb_write(12'h004, 32'h1, "commit before apb_presetn");
        while (fast_edge < rise_edge + offset)
          @(posedge clk_fast);
        pulse_presetn();
      end
    join
    wait_aligned();
    repeat (10) @(posedge apb_pclk);
    apb_read(12'h004, 32'h0, $sformatf("apb_presetn at offset %0d", offset));
    outcome = datapath_set;
    if (offset <= -50)
      check(outcome === RESET_SET, $sformatf("apb_presetn at offset %0d: no reset values", offset));
    else if (offset >= 40)
      check(outcome === set_of(seed), $sformatf("apb_presetn at offset %0d: commit not loaded", offset));
    else
      check(outcome === RESET_SET || outcome === set_of(seed),
            $sformatf("apb_presetn at offset %0d: datapath holds neither the commit nor the reset values",
                      offset));
    $display("apb_presetn at offset %0d: %s", offset,
             outcome === RESET_SET ? "reset values" : outcome === old_set ? "old set" : "commit");
    check_holds(outcome, $sformatf("apb_presetn at offset %0d", offset));
    expect_stable = 1'b0;
    write_set(seed + 1000);
    apb_write(12'h004, 32'h1, "commit after apb_presetn");
    wait_commit_loaded("commit after apb_presetn");
    check_holds(set_of(seed + 1000), $sformatf("commit after apb_presetn at offset %0d", offset));
  endtask

  int seed = 10;

  initial begin
    #500us;
    $fatal(1, "tb_commit_reset does not end");
  end

  initial begin
    repeat (6) @(posedge apb_pclk);
    #1000;
    apb_presetn = 1'b1;
    fast_cycles(RESET_CYCLES);
    @(negedge clk_fast);
    rst_n = 1'b1;

    // configured, committed and aligned
    write_set(1);
    apb_write(12'h004, 32'h1, "first commit");
    fast_cycles(200);
    send_frame_strobe();
    wait_aligned();
    wait_commit_loaded("first commit");
    check_holds(set_of(1), "first commit");
    repeat (50) @(posedge apb_pclk);

    // rst_n, then a commit while the datapath waits for the frame strobe
    expect_stable = 1'b0;
    pulse_rst_n();
    fast_cycles(1000);
    apb_read(12'h004, 32'h0, "after rst_n");
    apb_read(12'h008, 32'h0, "after rst_n");
    write_set(2);
    apb_write(12'h004, 32'h1, "commit in reset");
    apb_read(12'h004, 32'h1, "commit in reset");
    apb_read(12'h008, 32'h10, "commit in reset");
    send_frame_strobe();
    wait_aligned();
    wait_commit_loaded("commit in reset");
    check_holds(set_of(2), "commit in reset");
    check(alignment_set === set_of(2), "commit in reset: not in the set of symbol 0");
    repeat (100) @(posedge apb_pclk);
    check_holds(set_of(2), "commit in reset, later");

    // rst_n without a commit: the committed set comes back and COMMIT stays 0
    write_set(3);
    fork
      pulse_rst_n();
      repeat (3) apb_read(12'h004, 32'h0, "rst_n without a commit");
    join
    fast_cycles(300);
    apb_read(12'h008, 32'h0, "rst_n without a commit");
    send_frame_strobe();
    fork
      repeat (8) apb_read(12'h004, 32'h0, "alignment without a commit");
      begin
        wait_aligned();
        check_holds(set_of(2), "alignment without a commit");
        check(alignment_set === set_of(2), "alignment without a commit: not in the set of symbol 0");
      end
    join
    expect_stable = 1'b0;
    apb_write(12'h004, 32'h1, "commit after the alignment");
    wait_commit_loaded("commit after the alignment");
    check_holds(set_of(3), "commit after the alignment");

    // the commit written at every point of the reset, a few fast cycles apart
    for (int offset = -40; offset <= 200; offset += 7) begin
      seed++;
      commit_across_rst_n(offset, seed);
    end

    check(commits_in_rst_n > 5 && commits_waiting > 1 && commits_running > 5,
          $sformatf("commits in rst_n, waiting and running: %0d, %0d, %0d", commits_in_rst_n, commits_waiting,
                    commits_running));
    $display("commits in rst_n, waiting and running: %0d, %0d, %0d", commits_in_rst_n, commits_waiting,
             commits_running);

    // apb_presetn at every point around the release
    for (int offset = -80; offset <= 80; offset += 3) begin
      seed++;
      presetn_across_release(offset, seed);
    end

    // apb_presetn in the datapath's reset after a commit: the reset values come back
    expect_stable = 1'b0;
    seed++;
    write_set(seed);
    pulse_rst_n();
    apb_write(12'h004, 32'h1, "commit before apb_presetn");
    pulse_presetn();
    apb_read(12'h004, 32'h0, "after apb_presetn");
    send_frame_strobe();
    wait_aligned();
    repeat (10) @(posedge apb_pclk);
    check_holds(RESET_SET, "apb_presetn after the commit in reset");

    // apb_presetn in the datapath's reset before a commit: the commit is loaded
    expect_stable = 1'b0;
    pulse_rst_n();
    pulse_presetn();
    seed++;
    write_set(seed);
    apb_write(12'h004, 32'h1, "commit after apb_presetn");
    apb_read(12'h004, 32'h1, "commit after apb_presetn");
    send_frame_strobe();
    wait_aligned();
    wait_commit_loaded("commit after apb_presetn");
    check_holds(set_of(seed), "commit after apb_presetn");

    // apb_presetn alone keeps the datapath's set, and a later rst_n clears it
    pulse_presetn();
    repeat (10) @(posedge apb_pclk);
    check_holds(set_of(seed), "apb_presetn alone");
    expect_stable = 1'b0;
    pulse_rst_n();
    fast_cycles(20);
    send_frame_strobe();
    wait_aligned();
    repeat (10) @(posedge apb_pclk);
    check_holds(RESET_SET, "rst_n with no commit since apb_presetn");

    repeat (20) @(posedge apb_pclk);
    if (errors == 0)
      $display("PASS tb_commit_reset, %0d checks", checks);
    else
      $fatal(1, "tb_commit_reset: %0d checks failed", errors);
    $finish;
  end

endmodule
