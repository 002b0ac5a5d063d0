// CORDIC against the reference over every phase, both request ports
module tb_cordic;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        req30 = 1'b0;
  logic        req15 = 1'b0;
  logic [15:0] phase30 = '0;
  logic [15:0] phase15 = '0;
  logic        done30;
  logic        done15;
  logic [15:0] cos_out;
  logic [15:0] sin_out;

  cordic dut (
    .clk     (clk),
    .rst     (rst),
    .req30   (req30),
    .phase30 (phase30),
    .done30  (done30),
    .req15   (req15),
    .phase15 (phase15),
    .done15  (done15),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  logic [47:0] vectors [65536];
  int errors = 0;
  int checked = 0;

  task automatic wait_done(input bit port15, input logic [47:0] vector);
    int cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > 40)
        $fatal(1, "FAIL: no CORDIC result for phase %h", vector[47:32]);
      if ((port15 ? done30 : done15) == 1'b1)
        $fatal(1, "FAIL: result on the wrong port for phase %h", vector[47:32]);
    end while ((port15 ? done15 : done30) == 1'b0);
    checked++;
    if ({cos_out, sin_out} !== vector[31:0]) begin
      errors++;
      if (errors < 10)
        $display("mismatch phase %h: got cos %h sin %h, expected %h %h", vector[47:32], cos_out, sin_out,
                 vector[31:16], vector[15:0]);
    end
    if (port15)
      req15 <= 1'b0;
    else
      req30 <= 1'b0;
  endtask

  initial begin
    $readmemh("cordic.hex", vectors);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < 65536; i += 2) begin
      @(posedge clk);
      req30 <= 1'b1;
      phase30 <= vectors[i][47:32];
      req15 <= 1'b1;
      phase15 <= vectors[i + 1][47:32];
      wait_done(1'b0, vectors[i]);
      wait_done(1'b1, vectors[i + 1]);
    end
    if (errors != 0 || checked != 65536)
      $fatal(1, "FAIL: %0d of %0d CORDIC results wrong", errors, checked);
    $display("PASS: %0d CORDIC results", checked);
    $finish;
  end

endmodule
