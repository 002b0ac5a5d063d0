// Half-band interpolator against model/hb_coeffs.py interpolate() on four lanes
module tb_halfband #(
  parameter int TAPS = 31,
  parameter int SPACING = 36,
  parameter bit GATED_LINE = 1'b1
);

  localparam int INPUTS = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        line_clk;
  logic        line_enable;
  logic        start = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic [63:0] out_data;

  if (GATED_LINE) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (1'b0),
      .gclk        (line_clk)
    );
  end else begin : g_free
    assign line_clk = clk;
  end

  halfband #(
    .TAPS       (TAPS),
    .SPACING    (SPACING),
    .GATED_LINE (GATED_LINE)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .line_clk    (line_clk),
    .line_enable (line_enable),
    .start       (start),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  logic [63:0] stimulus [INPUTS];
  logic [63:0] expected [2 * INPUTS];
  int outputs = 0;
  int errors = 0;

  // the line holds old samples after reset, which the masks must hide
  initial begin
    $readmemh("hb_in.hex", stimulus);
    $readmemh("hb_out.hex", expected);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    for (int n = 0; n < INPUTS; n++) begin
      start <= 1'b1;
      in_data <= stimulus[n];
      @(posedge clk);
      start <= 1'b0;
      repeat (71) @(posedge clk);
    end
    repeat (80) @(posedge clk);
    if (errors != 0 || outputs != 2 * INPUTS)
      $fatal(1, "FAIL: TAPS %0d, %0d of %0d outputs wrong", TAPS, errors, outputs);
    $display("PASS: TAPS %0d, %0d outputs on four lanes", TAPS, outputs);
    $finish;
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if (outputs >= 2 * INPUTS)
        $fatal(1, "FAIL: extra output");
      if (out_data !== expected[outputs]) begin
        errors++;
        if (errors < 10)
          $display("mismatch output %0d: got %h expected %h", outputs, out_data, expected[outputs]);
      end
      outputs++;
    end
  end

endmodule
