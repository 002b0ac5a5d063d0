// Kogge-Stone adder with carry in, for the butterfly's carry-propagate sums
module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [0:LEVELS];
  logic [WIDTH-1:0] group_propagate [0:LEVELS];

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign group_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign group_propagate[0][0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign group_generate[0][i] = a[i] & b[i];
    assign group_propagate[0][i] = half_sum[i];
  end

  // prefix levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= (1 << l)) begin : g_merge
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
      end else begin : g_pass
        assign group_generate[l+1][i] = group_generate[l][i];
        assign group_propagate[l+1][i] = group_propagate[l][i];
      end
    end
  end

  // sum bits
  assign sum[0] = half_sum[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = half_sum[i] ^ group_generate[LEVELS][i-1];
  end

endmodule
