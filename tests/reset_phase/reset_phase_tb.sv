// First egress strobe after an rst_n release at a chosen phase of the divided clocks, from the ports alone
`timescale 1ns/1fs
module reset_phase_tb;

  // Timing figures of the interface specification
  localparam longint FIRST_STROBE_FAST = 2308;
  localparam longint FAST_PER_WORD = 36;
  localparam longint STROBE_FAST = 4;
  localparam int RST_MIN_FAST = 128;
  localparam int PRESET_MIN_PCLK = 4;
  localparam longint QUIET_WITHIN_FAST = 16;

  localparam int FRAME_STROBE_GAP = 64;
  localparam int WORDS_CHECKED = 4;

  // The release phase p is counted in fast cycles after a quarter edge. The frame strobe follows the
  // release by 64 + s fast cycles, so that both the release-to-strobe distance and the distance from the
  // old quarter edges to the strobe take a different value modulo 4 in each run.
  int phase = 0;
  int strobe_shift [0:3] = '{0, 2, 3, 1};

  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;
  realtime fast_half = 0.452112ns;

  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic symbol_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] egress_data;
  wire egress_strobe;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  fhc_slice dut (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .frame_strobe(frame_strobe),
    .symbol_strobe(symbol_strobe),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .egress_data(egress_data),
    .egress_strobe(egress_strobe),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  always #(fast_half) clk_fast = ~clk_fast;

  initial begin
    #(3.217ns);
    forever #(5ns) apb_pclk = ~apb_pclk;
  end

  longint fast_edge = -1;

  always @(posedge clk_fast)
    fast_edge = fast_edge + 1;

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s (fast edge %0d)", message, fast_edge);
  endfunction

  // Strobe monitor at the falling edge. A strobe sampled there was launched by the rising edge before it.
  longint e0 = -1;
  longint quiet_from = 0;
  bit watching = 1'b0;
  bit aligned = 1'b0;
  longint first_strobe = -1;
  longint strobe_rise = -1;
  longint strobes = 0;
  longint high_samples = 0;
  bit strobe_last = 1'b0;

  always @(negedge clk_fast) begin
    if (watching && fast_edge >= quiet_from) begin
      if (egress_strobe !== 1'b0 && egress_strobe !== 1'b1)
        fail($sformatf("egress_strobe is %b", egress_strobe));
      if (!aligned && egress_strobe !== 1'b0)
        fail("egress_strobe high while the datapath is in reset");
      if (egress_strobe === 1'b1 && !strobe_last) begin
        if (first_strobe < 0)
          first_strobe = fast_edge - e0;
        else if (fast_edge - strobe_rise != FAST_PER_WORD)
          fail($sformatf("egress strobe %0d fast cycles after the one before, expected %0d",
                         fast_edge - strobe_rise, FAST_PER_WORD));
        strobe_rise = fast_edge;
        strobes++;
        high_samples = 0;
      end
      if (egress_strobe === 1'b1)
        high_samples++;
      if (egress_strobe !== 1'b1 && strobe_last && high_samples != STROBE_FAST)
        fail($sformatf("egress strobe high for %0d fast cycles, expected %0d", high_samples, STROBE_FAST));
      strobe_last = (egress_strobe === 1'b1);
    end
  end

  task automatic wait_edge(longint target);
    while (fast_edge + 1 < target)
      @(negedge clk_fast);
  endtask

  // The frame strobe is sampled by the next rising edge, which becomes E0. The symbol strobe for
  // T_0 = E0 + 4 is held in the quarter cycle before it.
  task automatic align(longint target);
    wait_edge(target);
    frame_strobe = 1'b1;
    e0 = fast_edge + 1;
    aligned = 1'b1;
    first_strobe = -1;
    strobes = 0;
    @(negedge clk_fast);
    frame_strobe = 1'b0;
    symbol_strobe = 1'b1;
    repeat (4) @(negedge clk_fast);
    symbol_strobe = 1'b0;
  endtask

  // Waits for the first words after an alignment and returns the fast edge of the first strobe from E0
  task automatic first_words(string name, output longint figure);
    longint limit;
    limit = e0 + FIRST_STROBE_FAST + FAST_PER_WORD * WORDS_CHECKED + 8;
    while (fast_edge < limit)
      @(negedge clk_fast);
    figure = first_strobe;
    if (first_strobe < 0) begin
      fail($sformatf("%s: no egress strobe within %0d fast cycles of E0 at fast edge %0d", name, limit - e0, e0));
      return;
    end
    if (strobes < WORDS_CHECKED)
      fail($sformatf("%s: %0d egress strobes, expected %0d", name, strobes, WORDS_CHECKED));
    $display("%s: E0 at fast edge %0d, first egress strobe at E0 + %0d", name, e0, first_strobe);
  endtask

  initial begin : run
    longint release_edge;
    longint quarter_edge;
    longint fall_edge;
    longint power_up_figure;
    longint figure;
    int value;

    if ($value$plusargs("phase=%d", value))
      phase = value;
    if (phase < 0 || phase > 3) begin
      $display("RESET PHASE FAIL: phase %0d, expected 0 to 3", phase);
      $finish;
    end

    // Power-up: both resets low from time 0 for their minimum length
    fork
      begin
        repeat (PRESET_MIN_PCLK) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (RST_MIN_FAST) @(negedge clk_fast);
        rst_n = 1'b1;
        release_edge = fast_edge + 1;
      end
    join

    // First alignment, which shows the quarter edges at the ports
    align(release_edge + FRAME_STROBE_GAP);
    quiet_from = e0;
    watching = 1'b1;
    first_words("power-up", power_up_figure);
    if (power_up_figure < 0) begin
      $display("RESET PHASE FAIL phase %0d, no egress strobe after power-up", phase);
      $finish;
    end
    quarter_edge = e0 + power_up_figure;

    // rst_n low for its minimum length, released p fast cycles after a quarter edge
    fall_edge = fast_edge + 16;
    release_edge = fall_edge + RST_MIN_FAST;
    release_edge = release_edge + ((quarter_edge - release_edge) % 4 + 4) % 4 + phase;
    fall_edge = release_edge - RST_MIN_FAST;
    wait_edge(fall_edge);
    rst_n = 1'b0;
    quiet_from = fall_edge + QUIET_WITHIN_FAST;
    aligned = 1'b0;
    strobe_last = 1'b0;
    wait_edge(release_edge);
    rst_n = 1'b1;
    $display("rst_n low from fast edge %0d, released at %0d, %0d fast cycles after the quarter edge %0d",
             fall_edge, release_edge, phase, release_edge - phase);

    align(release_edge + FRAME_STROBE_GAP + strobe_shift[phase]);
    $display("E0 is %0d fast cycles after the release, and %0d after a quarter edge of the first alignment",
             e0 - release_edge, (e0 - quarter_edge) % 4);
    first_words("release", figure);
    if (figure >= 0 && figure != FIRST_STROBE_FAST)
      fail($sformatf("first egress strobe at E0 + %0d, expected E0 + %0d", figure, FIRST_STROBE_FAST));
    if (power_up_figure != FIRST_STROBE_FAST)
      fail($sformatf("first egress strobe after power-up at E0 + %0d, expected E0 + %0d", power_up_figure,
                     FIRST_STROBE_FAST));

    if (figure >= 0)
      $display("FIGURE first_strobe_fast_cycles %0d", figure);
    if (errors == 0)
      $display("RESET PHASE PASS phase %0d", phase);
    else
      $display("RESET PHASE FAIL phase %0d, %0d errors", phase, errors);
    $finish;
  end

endmodule
