// Serial complex multiplier on one 16x16 multiplier, shared by the 15 kHz rotation and the NCO
//
// A start pulse on either port runs eight multiply-accumulate steps, I and Q of AC0 and then of
// AC1, each output being a c - b s or a s + b c of its sample (a, b) and phasor (c, s). Each sum
// is rounded by 2^14, shifted by 15 and saturated to 16 bits into that port's result register, so
// results land two cycles apart. The ports take turns by schedule: the 15 kHz rotation starts one
// cycle after its drain sample and the NCO three cycles after each word tick, which never
// overlap, and the port travels with each step so that a run may start as the other one ends.
// Samples and phasors must stay stable for the eight steps after the start edge.
module complex_mac (
  input  logic        clk,
  input  logic        rst,

  input  logic        a_start,
  input  logic [63:0] a_sample,
  input  logic [63:0] a_phasor,
  output logic [63:0] a_result,
  output logic        a_done,

  input  logic        b_start,
  input  logic [63:0] b_sample,
  input  logic [63:0] b_phasor,
  output logic [63:0] b_result
);

  logic       busy;
  logic       port_b;
  logic [2:0] step;
  logic       write;
  logic       write_b;
  logic [1:0] write_lane;

  // step sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 3'd0;
      write <= 1'b0;
      a_done <= 1'b0;
    end else begin
      if (a_start || b_start) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd7)
          busy <= 1'b0;
      end
      write <= busy && step[0];
      a_done <= write && !write_b && (write_lane == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (a_start || b_start)
      port_b <= b_start;
  end

  always_ff @(posedge clk) begin
    write_lane <= step[2:1];
    write_b <= port_b;
  end

  // operand selection
  logic [63:0]        sample;
  logic [63:0]        phasor;
  logic signed [15:0] operand_sample;
  logic signed [15:0] operand_phasor;
  logic               accumulate;
  logic               subtract;

  always_comb begin
    sample = port_b ? b_sample : a_sample;
    phasor = port_b ? b_phasor : a_phasor;
    operand_sample = sample[32 * step[2] + 16 * step[0] +: 16];
    operand_phasor = phasor[32 * step[2] + 16 * 32'(step[0] ^ step[1]) +: 16];
    accumulate = step[0];
    subtract = step[0] && !step[1];
  end

  // multiply and accumulate
  logic signed [32:0] product;
  logic signed [32:0] sum;

  assign product = operand_sample * operand_phasor;

  always_ff @(posedge clk) begin
    if (!accumulate)
      sum <= product;
    else if (subtract)
      sum <= sum - product;
    else
      sum <= sum + product;
  end

  // rounding and saturation
  logic signed [32:0] rounded;
  logic signed [17:0] shifted;
  logic [15:0]        saturated;

  assign rounded = sum + 33'sd16384;
  assign shifted = rounded[32:15];

  always_comb begin
    if (shifted > 18'sd32767)
      saturated = 16'h7FFF;
    else if (shifted < -18'sd32768)
      saturated = 16'h8000;
    else
      saturated = shifted[15:0];
  end

  // Lane writes are decoded by constant lane, because Verilator misreads the signed shift that Yosys
  // makes of a part-select written at a variable offset.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (write && !write_b && write_lane == 2'(l))
        a_result[16 * l +: 16] <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (write && write_b && write_lane == 2'(l))
        b_result[16 * l +: 16] <= saturated;
    end
  end

  // The schedule keeps the two ports apart; a start during a run would corrupt both.
  property no_collision;
    @(posedge clk) disable iff (rst) (a_start || b_start) |-> !(a_start && b_start) && !(busy && step != 3'd7);
  endproperty

  assert property (no_collision);

endmodule
