// Sum of both parts per antenna-carrier and the egress word register
//
// The 30 kHz rotator delivers AC0 in the cycle flagged by rot_valid and AC1 in the next one, so one
// adder pair serves both antenna-carriers and the AC0 result waits a cycle beside AC1. Each sum is
// rounded by (s + 1) >> 1 and saturated to 15 bits, and the quarter-rate egress register takes the
// word with its marks at the edge that ends the word_load cycle. A flag beside each antenna-carrier's
// result marks a limited I or Q value, and a sticky bit records any flag of a word that was loaded.
module combiner (
  input  logic        clk_half,
  input  logic        clk_quarter,
  input  logic        rst_quarter,

  input  logic        rot_valid,
  input  logic [31:0] rot_data,
  input  logic [63:0] mix_data,

  input  logic        word_load,
  input  logic [3:0]  word_marks,

  output logic [63:0] egress_data,
  output logic        egress_strobe,
  output logic        saturated
);

  function automatic logic [14:0] combine(input logic signed [15:0] part30, input logic signed [15:0] part15);
    logic signed [16:0] sum;
    logic signed [16:0] halved;
    sum = 17'(part30) + 17'(part15) + 17'sd1;
    halved = sum >>> 1;
    if (halved > 17'sd16383)
      return 15'h3FFF;
    else if (halved < -17'sd16384)
      return 15'h4000;
    else
      return halved[14:0];
  endfunction

  function automatic logic limits(input logic signed [15:0] part30, input logic signed [15:0] part15);
    logic signed [16:0] sum;
    logic signed [16:0] halved;
    sum = 17'(part30) + 17'(part15) + 17'sd1;
    halved = sum >>> 1;
    return (halved > 17'sd16383) | (halved < -17'sd16384);
  endfunction

  // both parts of one antenna-carrier
  logic [31:0] part15;
  logic [29:0] combined;
  logic [29:0] combined_ac0;

  assign part15 = rot_valid ? mix_data[31:0] : mix_data[63:32];

  always_ff @(posedge clk_half) begin
    combined[14:0] <= combine(rot_data[15:0], part15[15:0]);
    combined[29:15] <= combine(rot_data[31:16], part15[31:16]);
    combined_ac0 <= combined;
  end

  // saturation flags beside both results
  logic sat_combined;
  logic sat_ac0;

  always_ff @(posedge clk_half) begin
    sat_combined <= limits(rot_data[15:0], part15[15:0]) | limits(rot_data[31:16], part15[31:16]);
    sat_ac0 <= sat_combined;
  end

  // egress register
  always_ff @(posedge clk_quarter) begin
    if (word_load)
      egress_data <= {word_marks, combined, combined_ac0};
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter)
      egress_strobe <= 1'b0;
    else
      egress_strobe <= word_load;
  end

  // The reset is a term of the D input, as the gates around a spare register without a reset pin build it.
  always_ff @(posedge clk_quarter) begin
    saturated <= ~rst_quarter & (saturated | (word_load & (sat_combined | sat_ac0)));
  end

endmodule
