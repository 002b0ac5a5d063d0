// Radix-2 butterfly with per-stage scaling, four register stages.
// The twiddle word is Booth-encoded as it is captured. S1 forms the sums and differences and picks the
// multiplier digits, S2 rounds the sum and reduces the partial products, S3 adds, rounds and saturates
// the product. For W(k) = j W(k - 256) we swap cos and sin and negate digits, which stays exact even
// for a table word of -32768. With SHARED set (a butterfly every second cycle) S1 holds its inputs for
// two cycles, and the product comes one cycle later with I and Q from one shared multiplier tree.
module butterfly #(
  parameter bit SHARED = 1'b0
) (
  input  logic        clk,
  input  logic        valid,
  input  logic [31:0] top,
  input  logic [31:0] bottom,
  input  logic [31:0] twiddle,
  input  logic        twiddle_load,
  input  logic        rotate,
  input  logic        scale,
  output logic [31:0] sum_out,
  output logic [31:0] product_out
);

  localparam logic [23:0] NEGATE = {8{3'b100}};

  // radix-4 digits {negate, two, one}, digit i at bits 3i+2 to 3i
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  triple;
    logic [23:0] digits;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      triple = extended[2*i+2 -: 3];
      digits[3*i] = triple[1] ^ triple[0];
      digits[3*i+1] = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
      digits[3*i+2] = triple[2];
    end
    return digits;
  endfunction

  function automatic logic [15:0] round_sum(input logic [16:0] value, input logic shift);
    if (shift)
      return value[16:1];
    if (value[16] == value[15])
      return value[15:0];
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // twiddle capture
  logic [23:0] cos_digits;
  logic [23:0] sin_digits;

  always_ff @(posedge clk) begin
    if (twiddle_load) begin
      cos_digits <= booth_digits(twiddle[15:0]);
      sin_digits <= booth_digits(twiddle[31:16]);
    end
  end

  // S1 sums and differences
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [16:0] diff_i;
  logic [16:0] diff_q;

  prefix_adder #(.WIDTH(17)) u_sum_i (
    .a        ({top[15], top[15:0]}),
    .b        ({bottom[15], bottom[15:0]}),
    .carry_in (scale),
    .sum      (sum_i)
  );

  prefix_adder #(.WIDTH(17)) u_sum_q (
    .a        ({top[31], top[31:16]}),
    .b        ({bottom[31], bottom[31:16]}),
    .carry_in (scale),
    .sum      (sum_q)
  );

  prefix_adder #(.WIDTH(17)) u_diff_i (
    .a        ({top[15], top[15:0]}),
    .b        (~{bottom[15], bottom[15:0]}),
    .carry_in (1'b1),
    .sum      (diff_i)
  );

  prefix_adder #(.WIDTH(17)) u_diff_q (
    .a        ({top[31], top[31:16]}),
    .b        (~{bottom[31], bottom[31:16]}),
    .carry_in (1'b1),
    .sum      (diff_q)
  );

  // I = dI c - dQ s and Q = dI s + dQ c; rotated: I = -dI s - dQ c and Q = dI c - dQ s
  logic [23:0] digits_i_by_i;
  logic [23:0] digits_q_by_i;
  logic [23:0] digits_i_by_q;
  logic [23:0] digits_q_by_q;

  assign digits_i_by_i = rotate ? sin_digits ^ NEGATE : cos_digits;
  assign digits_q_by_i = rotate ? cos_digits ^ NEGATE : sin_digits ^ NEGATE;
  assign digits_i_by_q = rotate ? cos_digits : sin_digits;
  assign digits_q_by_q = rotate ? sin_digits ^ NEGATE : cos_digits;

  logic [16:0] sum_i_s1;
  logic [16:0] sum_q_s1;
  logic [16:0] diff_i_s1;
  logic [16:0] diff_q_s1;
  logic        scale_s1;

  always_ff @(posedge clk) begin
    if (valid || !SHARED) begin
      sum_i_s1 <= sum_i;
      sum_q_s1 <= sum_q;
      diff_i_s1 <= diff_i;
      diff_q_s1 <= diff_q;
      scale_s1 <= scale;
    end
  end

  logic [(SHARED ? 1 : 3):0][23:0] digits_s1;

  if (SHARED) begin : g_shared_digits
    logic [23:0] digits_i_by_q_next;
    logic [23:0] digits_q_by_q_next;

    // the Q pair follows the I pair one cycle later
    always_ff @(posedge clk) begin
      digits_i_by_q_next <= digits_i_by_q;
      digits_q_by_q_next <= digits_q_by_q;
      digits_s1[0] <= valid ? digits_i_by_i : digits_i_by_q_next;
      digits_s1[1] <= valid ? digits_q_by_i : digits_q_by_q_next;
    end
  end else begin : g_parallel_digits
    always_ff @(posedge clk) begin
      digits_s1[0] <= digits_i_by_i;
      digits_s1[1] <= digits_q_by_i;
      digits_s1[2] <= digits_i_by_q;
      digits_s1[3] <= digits_q_by_q;
    end
  end

  // S2 sum path
  always_ff @(posedge clk)
    sum_out <= {round_sum(sum_q_s1, scale_s1), round_sum(sum_i_s1, scale_s1)};

  // S2 and S3 product path
  complex_multiplier #(
    .SHARED (SHARED)
  ) u_multiplier (
    .clk       (clk),
    .diff_i    (diff_i_s1),
    .diff_q    (diff_q_s1),
    .digits    (digits_s1),
    .scale     (scale_s1),
    .product_i (product_out[15:0]),
    .product_q (product_out[31:16])
  );

endmodule
