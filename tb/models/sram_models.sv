// fakeram7_256x256: write replaces the word, read data is X while ce_in is low
module fakeram7_256x256 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [256-1:0] wd_in,
  output logic [256-1:0] rd_out
);
  logic [256-1:0] mem [0:255];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

// fakeram_256x128: write replaces the word, read data is X while ce_in is low
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [128-1:0] wd_in,
  output logic [128-1:0] rd_out
);
  logic [128-1:0] mem [0:255];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

// fakeram7_256x32: write replaces the word, read data is X while ce_in is low
module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [32-1:0] wd_in,
  output logic [32-1:0] rd_out
);
  logic [32-1:0] mem [0:255];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

