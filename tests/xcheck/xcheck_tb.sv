// Four-state check of the top: no control output is unknown once both resets have been applied
`timescale 1ps / 1fs

module xcheck_tb;

  localparam real FAST_PERIOD = 904.224;
  localparam real APB_PERIOD = 10000.0;
  localparam int RST_CYCLES = 128;
  localparam int PRESET_CYCLES = 4;
  localparam int STROBE_AFTER_RELEASE = 20;
  localparam int FIRST_WORD = 2308;
  localparam int WORDS = 12;

  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;

  always #(FAST_PERIOD / 2) clk_fast = ~clk_fast;

  // The APB clock starts at an offset that is no multiple of the fast period.
  initial begin
    #3301;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Every input is known from time 0, and both resets are low from power-up, so the design starts from
  // unknown register values.
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        symbol_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         s_axis_tready;
  wire  [63:0] egress_data;
  wire         egress_strobe;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  fhc_slice dut (.*);

  // fast edge count
  longint fast_edge = 0;
  always @(posedge clk_fast)
    fast_edge <= fast_edge + 1;

  // checks
  // Control outputs are sampled at every falling fast edge from the release of both resets on. egress_data
  // has no reset value, so it is judged only from the first egress strobe, after which the specification
  // gives every word.
  localparam int SIGNALS = 6;

  function automatic string signal_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "egress_strobe";
      2: return "apb_pready";
      3: return "apb_pslverr";
      4: return "scan_out";
      default: return "egress_data";
    endcase
  endfunction

  logic   checking = 1'b0;
  logic   words_started = 1'b0;
  int     errors = 0;
  int     samples = 0;
  int     strobes = 0;
  longint window_start = 0;
  longint data_unknown_before = 0;
  int     unknown_count [SIGNALS];
  longint first_unknown [SIGNALS];
  longint last_unknown [SIGNALS];
  logic   unknown [SIGNALS];

  task automatic clear_counts();
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
      last_unknown[i] = -1;
    end
  endtask

  // Prints the unknown samples of one window relative to its start, and adds them to the errors.
  task automatic close_window(input string window);
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("XCHECK: %s: %s unknown in %0d samples, fast edges %0d to %0d after the release", window,
          signal_name(i), unknown_count[i], first_unknown[i] - window_start, last_unknown[i] - window_start);
        errors += unknown_count[i];
      end
    end
    clear_counts();
  endtask

  always @(negedge clk_fast) begin
    if (checking) begin
      samples++;
      if (egress_strobe === 1'b1)
        words_started = 1'b1;
      unknown[0] = $isunknown(s_axis_tready);
      unknown[1] = $isunknown(egress_strobe);
      unknown[2] = $isunknown(apb_pready);
      unknown[3] = $isunknown(apb_pslverr);
      unknown[4] = $isunknown(scan_out);
      unknown[5] = words_started && $isunknown(egress_data);
      if (!words_started && $isunknown(egress_data))
        data_unknown_before++;
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown[i]) begin
          unknown_count[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = fast_edge;
          last_unknown[i] = fast_edge;
        end
      end
    end
  end

  always @(posedge clk_fast)
    if (checking && egress_strobe === 1'b1)
      strobes++;

  // APB access with a time-out, so that an unknown or stuck apb_pready ends in a report
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 2000);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("XCHECK: APB read of 0x%03h did not end", address);
      errors++;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] read_data;
  logic        read_error;

  // Both resets at their minimum length, each released at its own clock.
  task automatic apply_resets();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk_fast);
        @(negedge clk_fast);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
  endtask

  // Register accesses in the first cycles after the resets (ID, STATUS, a counter while the quarter domain
  // waits for the alignment, an unmapped address), then the frame strobe and the first words.
  task automatic operate();
    longint strobe_edge;
    apb_read(12'h000, read_data, read_error);
    $display("ID 0x%08h pslverr %b", read_data, read_error);
    apb_read(12'h008, read_data, read_error);
    $display("STATUS 0x%08h pslverr %b", read_data, read_error);
    apb_read(12'h040, read_data, read_error);
    $display("DROP_MALFORMED 0x%08h pslverr %b", read_data, read_error);
    apb_read(12'hFF0, read_data, read_error);
    $display("unmapped 0x%08h pslverr %b", read_data, read_error);

    do
      @(negedge clk_fast);
    while (fast_edge < window_start + STROBE_AFTER_RELEASE);
    frame_strobe = 1'b1;
    @(negedge clk_fast);
    frame_strobe = 1'b0;
    strobe_edge = fast_edge;
    while (fast_edge < strobe_edge + FIRST_WORD + 36 * WORDS)
      @(negedge clk_fast);
    apb_read(12'h008, read_data, read_error);
    $display("STATUS 0x%08h pslverr %b", read_data, read_error);
  endtask

  int strobes_before;

  initial begin
    clear_counts();

    // from power-up, every register unknown
    apply_resets();
    window_start = fast_edge;
    checking = 1'b1;
    operate();
    $display("power-up: %0d egress strobes, egress_data unknown in %0d cycles before the first strobe (not judged)",
      strobes, data_unknown_before);
    if (strobes < WORDS / 2) begin
      $display("XCHECK: only %0d egress strobes after power-up, so egress_data was not checked", strobes);
      errors++;
    end
    close_window("power-up");

    // both resets again in operation, checked throughout
    strobes_before = strobes;
    @(negedge clk_fast);
    apply_resets();
    window_start = fast_edge;
    operate();
    $display("second reset: %0d egress strobes", strobes - strobes_before);
    if (strobes - strobes_before < WORDS / 2) begin
      $display("XCHECK: only %0d egress strobes after the second reset", strobes - strobes_before);
      errors++;
    end
    close_window("second reset");

    if (errors == 0)
      $display("XCHECK PASS: control outputs known in all %0d sampled fast cycles after both resets", samples);
    else
      $display("XCHECK FAIL: %0d unknown samples or faults in %0d sampled fast cycles", errors, samples);
    $finish;
  end

endmodule
