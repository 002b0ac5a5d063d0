// Scan shift of the gate-level netlist: one 8-bit word of scan_in a test clock, scan_out recorded
module scan_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        s_axis_tready;
  wire [63:0] egress_data;
  wire        egress_strobe;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Both test clocks run together at 100 MHz: chains 0 to 6 shift on clk_fast through the bypass muxes and
  // chain 7 on apb_pclk.
  always #5 clk = ~clk;

  fhc_slice dut (
    .clk_fast (clk), .rst_n (1'b1), .frame_strobe (1'b0), .symbol_strobe (1'b0),
    .s_axis_tdata (64'd0), .s_axis_tkeep (8'd0), .s_axis_tlast (1'b0), .s_axis_tvalid (1'b0),
    .s_axis_tready, .egress_data, .egress_strobe,
    .apb_pclk (clk), .apb_presetn (1'b1), .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
    .apb_paddr (12'd0), .apb_pwdata (32'd0), .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_mode (1'b1), .scan_enable (1'b1), .scan_in, .scan_out
  );

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // Each falling edge records scan_out as shifted by the rising edge before it, then sets the next scan_in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file))
      $fatal(1, "usage: +cycles=N +stimulus=FILE +response=FILE");
    if (cycles > MAX_CYCLES)
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
