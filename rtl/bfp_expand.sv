// Block floating-point expansion of one PRB to 16-bit I and Q
module bfp_expand (
  input  logic [3:0]   exponent,
  input  logic [215:0] mantissa,
  output logic [383:0] samples
);

  // Mantissa n is I (n even) or Q (n odd) of subcarrier n/2, packed from the most significant bit.
  for (genvar n = 0; n < 24; n++) begin : g_value
    logic signed [8:0]  value;
    logic signed [23:0] shifted;
    logic        [15:0] result;

    assign value = mantissa[215 - 9*n -: 9];
    assign shifted = 24'(value) <<< exponent;

    // saturation to 16 bits
    assign result = (shifted[23:15] == {9{shifted[23]}}) ? shifted[15:0]
                  : (shifted[23] ? 16'h8000 : 16'h7fff);

    assign samples[32*(n/2) + 16*(n%2) +: 16] = result;
  end

endmodule
