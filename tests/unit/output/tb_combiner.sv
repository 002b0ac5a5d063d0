// Combiner rounding, saturation, packing and egress strobe timing
module tb_combiner;

  localparam int WORDS = 4000;

  logic clk_half = 1'b0;
  logic clk_quarter = 1'b0;

  initial begin
    forever begin
      #1 clk_half = 1'b1;
      clk_quarter = ~clk_quarter;
      #1 clk_half = 1'b0;
    end
  end

  logic        rst_quarter = 1'b1;
  logic        rot_valid = 1'b0;
  logic [31:0] rot_data = '0;
  logic [63:0] mix_data = '0;
  logic        word_load = 1'b0;
  logic [3:0]  word_marks = '0;
  logic [63:0] egress_data;
  logic        egress_strobe;

  combiner dut (
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_quarter   (rst_quarter),
    .rot_valid     (rot_valid),
    .rot_data      (rot_data),
    .mix_data      (mix_data),
    .word_load     (word_load),
    .word_marks    (word_marks),
    .egress_data   (egress_data),
    .egress_strobe (egress_strobe)
  );

  logic [131:0] stimulus [WORDS];
  logic [63:0]  expected [WORDS];
  int half = 0;
  int words = 0;
  int errors = 0;
  int strobes = 0;

  // word j loads at half edge 40 + 18 j, which is a quarter edge
  always @(posedge clk_half) begin
    int offset;
    int j;
    half <= half + 1;
    if (half == 4)
      rst_quarter <= 1'b0;
    offset = (half + 36 - 40) % 18;
    j = (half + 3 - 40) / 18;
    if (half >= 37 && j < WORDS) begin
      case (offset)
        15: begin
          rot_valid <= 1'b1;
          rot_data <= stimulus[j][95:64];
          mix_data <= stimulus[j][63:0];
        end
        16: begin
          rot_valid <= 1'b0;
          rot_data <= stimulus[j][127:96];
          word_load <= 1'b1;
          word_marks <= stimulus[j][131:128];
        end
        0: begin
          rot_valid <= 1'b0;
          rot_data <= 32'hDEAD_BEEF;
          word_load <= 1'b0;
          word_marks <= 4'h0;
        end
        default: begin
          rot_valid <= 1'b0;
          rot_data <= 32'hDEAD_BEEF;
        end
      endcase
    end
  end

  always @(posedge clk_quarter) begin
    if (egress_strobe) begin
      if ((half - 42) % 18 != 0)
        $fatal(1, "FAIL: strobe at half edge %0d", half);
      if (egress_data !== expected[strobes]) begin
        errors++;
        if (errors < 10)
          $display("mismatch word %0d: got %h expected %h", strobes, egress_data, expected[strobes]);
      end
      strobes++;
    end
  end

  initial begin
    $readmemh("comb_in.hex", stimulus);
    $readmemh("comb_out.hex", expected);
    wait (strobes == WORDS);
    repeat (40) @(posedge clk_half);
    if (errors != 0 || strobes != WORDS)
      $fatal(1, "FAIL: %0d of %0d words wrong", errors, strobes);
    $display("PASS: %0d egress words", strobes);
    $finish;
  end

endmodule
