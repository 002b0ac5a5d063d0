// Rounded complex product of a butterfly difference and a Booth-encoded twiddle, two pipeline stages.
// Each output is a sum of two 17x16 products and the rounding constant. We reduce its 16 partial
// products with a carry-save tree in the first stage and add, shift and saturate in the second.
// With SHARED set, one tree serves I in one cycle and Q in the next, for an engine that starts a
// butterfly every second cycle; the digits then carry the I pair and the Q pair in turn.
module complex_multiplier #(
  parameter bit SHARED = 1'b0
) (
  input  logic                          clk,
  input  logic [16:0]                   diff_i,
  input  logic [16:0]                   diff_q,
  input  logic [(SHARED ? 1 : 3):0][23:0] digits,
  input  logic                          scale,
  output logic [15:0]                   product_i,
  output logic [15:0]                   product_q
);

  localparam int WIDTH = 33;
  localparam int ROWS = 18;
  localparam int OUTPUTS = SHARED ? 1 : 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  // Each partial product row keeps 18 bits with an inverted sign bit; the sign extensions of all
  // 16 rows then sum to this one constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 16; i++)
      total = total + (WIDTH'(1) << (17 + 2 * (i % 8)));
    return -total;
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
      return value[15:0];
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  localparam int LEVELS = tree_depth();
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic                   scale_s2;
  logic [OUTPUTS-1:0][15:0] product;

  always_ff @(posedge clk)
    scale_s2 <= scale;

  // digits 2p and 2p+1 multiply diff_i and diff_q for output p (0 = I, 1 = Q)
  for (genvar p = 0; p < OUTPUTS; p++) begin : g_output
    logic [WIDTH-1:0] tree [0:LEVELS][0:ROWS-1];
    logic             last_negate_0;
    logic             last_negate_1;
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic [WIDTH-1:0] total;
    logic [17:0]      shifted;

    // partial products
    for (genvar m = 0; m < 2; m++) begin : g_operand
      logic [16:0] operand;

      assign operand = (m == 0) ? diff_i : diff_q;

      for (genvar i = 0; i < 8; i++) begin : g_digit
        logic [2:0]  digit;
        logic [17:0] magnitude;
        logic [17:0] row;

        assign digit = digits[2*p+m][3*i+2:3*i];
        assign magnitude = ({18{digit[0]}} & {operand[16], operand}) | ({18{digit[1]}} & {operand, 1'b0});
        assign row = magnitude ^ {18{digit[2]}};

        // The +1 of a negative row i goes into the free low bits of row i+1.
        if (i == 0) begin : g_first
          assign tree[0][8*m] = WIDTH'({~row[17], row[16:0]});
        end else begin : g_next
          assign tree[0][8*m+i] = (WIDTH'({~row[17], row[16:0]}) << (2 * i)) | (WIDTH'(digits[2*p+m][3*i-1]) << (2 * i - 2));
        end
      end
    end

    // sign constant, rounding and the +1 of both last rows
    assign last_negate_0 = digits[2*p][23];
    assign last_negate_1 = digits[2*p+1][23];
    assign tree[0][16] = SIGN_CONSTANT | (WIDTH'(scale) << 15) | (WIDTH'(!scale) << 14);
    assign tree[0][17] = (WIDTH'(last_negate_0 & last_negate_1) << 15) | (WIDTH'(last_negate_0 ^ last_negate_1) << 14);

    // carry-save tree
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int N = rows_after(l);
      localparam int T = N / 3;

      for (genvar t = 0; t < T; t++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = tree[l][3*t];
        assign b = tree[l][3*t+1];
        assign c = tree[l][3*t+2];
        assign tree[l+1][2*t] = a ^ b ^ c;
        assign tree[l+1][2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * T; r < N; r++) begin : g_pass
        assign tree[l+1][r-T] = tree[l][r];
      end
    end

    always_ff @(posedge clk) begin
      sum_row <= tree[LEVELS][0];
      carry_row <= tree[LEVELS][1];
    end

    // final add, shift by 15 or 16, saturate
    prefix_adder #(
      .WIDTH (WIDTH)
    ) u_final_adder (
      .a        (sum_row),
      .b        (carry_row),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign shifted = scale_s2 ? {total[32], total[32:16]} : total[32:15];

    always_ff @(posedge clk)
      product[p] <= saturate(shifted);
  end

  if (SHARED) begin : g_shared_output
    logic [15:0] product_first;

    // I leaves the tree one cycle ahead of Q
    always_ff @(posedge clk)
      product_first <= product[0];

    assign product_i = product_first;
    assign product_q = product[0];
  end else begin : g_parallel_output
    assign product_i = product[0];
    assign product_q = product[1];
  end

endmodule
