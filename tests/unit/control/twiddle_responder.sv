// Stand-in for the fast side of a twiddle handshake, with a payload stability check
module twiddle_responder #(
  parameter int ACK_HOLD = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        busy,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata
);

  logic [31:0] memory [256];
  int          accesses = 0;
  int          payload_errors = 0;

  logic req_sync;

  cdc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ACK_HOLD keeps ack high for that many extra cycles after req has fallen.
  int hold_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (req_sync & ~ack & ~busy) begin
      ack <= 1'b1;
      hold_count <= ACK_HOLD;
      if (write)
        memory[addr] <= wdata;
      else
        rdata <= memory[addr];
      accesses <= accesses + 1;
    end else if (!req_sync) begin
      if (hold_count == 0)
        ack <= 1'b0;
      else
        hold_count <= hold_count - 1;
    end
  end

  // The payload must hold from the rise of req until ack is back to 0.
  bit          window = 1'b0;
  logic [40:0] payload_held;

  always @(posedge clk) begin
    if (!window && req) begin
      window = 1'b1;
      payload_held = {write, addr, wdata};
    end else if (window && !req && !req_sync && !ack) begin
      window = 1'b0;
    end
    if (window && {write, addr, wdata} !== payload_held) begin
      payload_errors++;
      $display("FAIL: twiddle payload changed from %h to %h during a request", payload_held,
               {write, addr, wdata});
    end
  end

endmodule
