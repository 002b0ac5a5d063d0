// 16-bit event counter that stops at 65535
module saturating_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (increment && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
