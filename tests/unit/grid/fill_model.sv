// Behavioural grid fill: writes a known pattern into each opened buffer, reads part of it back, and tries
// writes to buffers that are not in fill role
module fill_model #(
  parameter  int POINTS = 1024,
  parameter  int PART = 0,
  parameter  int L15 = 339,
  localparam int WIDTH = POINTS / 4
) (
  input  logic             clk,
  input  logic             rst,
  input  longint           quarter,

  input  logic             open,
  input  logic [1:0]       open_buffer,
  input  logic [8:0]       open_symbol,
  input  logic             close,
  input  logic [1:0]       close_buffer,
  input  logic             eng_start,

  output logic             fill_ce,
  output logic             fill_we,
  output logic [1:0]       fill_buffer,
  output logic [7:0]       fill_addr,
  output logic [WIDTH-1:0] fill_wdata,
  input  logic [WIDTH-1:0] fill_rdata,

  output int               errors,
  output int               opens,
  output int               closes
);

  import grid_test_pkg::*;

  localparam int LANES = POINTS / 128;

  // queued events: bit 16 open, bits 13:12 buffer, bits 8:0 symbol
  int     events [$];
  int     buffer_symbol [3];
  int     last_closed = 0;

  function automatic logic [WIDTH-1:0] word_value(int symbol, int word);
    logic [WIDTH-1:0] value;
    for (int l = 0; l < LANES; l++)
      value[32*l +: 32] = lane_value(PART, symbol, word, l);
    return value;
  endfunction

  // event monitor with timing and sequence checks, sampled just after each edge
  always @(posedge clk) begin
    #1;
    if (!rst) begin
      if (eng_start !== close) begin
        errors++;
        $display("FAIL part %0d: eng_start and close differ in cycle %0d", PART, quarter);
      end
      if (open) begin
        longint expected_cycle;
        expected_cycle = (opens == 0) ? 2 : drain_time(PART, opens - 1, L15);
        if (quarter != expected_cycle || open_symbol != 9'(opens + 1) || (opens == 0 && open_buffer != 2'd1)) begin
          errors++;
          $display("FAIL part %0d: open %0d buffer %0d symbol %0d in cycle %0d, expected symbol %0d in cycle %0d",
                   PART, opens, open_buffer, open_symbol, quarter, opens + 1, expected_cycle);
        end
        events.push_back((1 << 16) | (int'(open_buffer) << 12) | int'(open_symbol));
        opens++;
      end
      if (close) begin
        longint expected_cycle;
        expected_cycle = drain_time(PART, closes + 1, L15) - 3000 + 1;
        if (quarter != expected_cycle || buffer_symbol[close_buffer] != closes + 1) begin
          errors++;
          $display("FAIL part %0d: close buffer %0d (symbol %0d) in cycle %0d, expected symbol %0d in cycle %0d",
                   PART, close_buffer, buffer_symbol[close_buffer], quarter, closes + 1, expected_cycle);
        end
        events.push_back(int'(close_buffer) << 12);
        closes++;
      end
    end
  end

  // Pins change one time unit after each quarter edge, like register outputs.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic write_word(int buffer, int word, logic [WIDTH-1:0] value);
    fill_ce     = 1'b1;
    fill_we     = 1'b1;
    fill_buffer = 2'(buffer);
    fill_addr   = 8'(word);
    fill_wdata  = value;
    next_edge();
  endtask

  task automatic idle();
    fill_ce = 1'b0;
    fill_we = 1'b0;
    next_edge();
  endtask

  // A write to a buffer outside fill role must not land.
  task automatic blocked_writes(int buffer);
    for (int w = 0; w < 4; w++)
      write_word(buffer, 8'(w * 64), {(WIDTH / 16){16'hdead}});
    idle();
  endtask

  task automatic fill_buffer_with(int buffer, int symbol);
    for (int w = 0; w < 256; w++)
      write_word(buffer, w, word_value(symbol, w));
    idle();
  endtask

  // read issued at edge q, data checked in the cycle after
  task automatic read_back(int buffer, int symbol);
    for (int w = 5; w < 256; w += 25) begin
      fill_ce     = 1'b1;
      fill_we     = 1'b0;
      fill_buffer = 2'(buffer);
      fill_addr   = 8'(w);
      next_edge();
      fill_ce = 1'b0;
      if (fill_rdata !== word_value(symbol, w)) begin
        errors++;
        $display("FAIL part %0d: fill read buffer %0d word %0d", PART, buffer, w);
      end
      next_edge();
    end
  endtask

  initial begin
    errors = 0;
    opens = 0;
    closes = 0;
    fill_ce = 1'b0;
    fill_we = 1'b0;
    fill_buffer = 2'd0;
    fill_addr = 8'd0;
    fill_wdata = '0;
    forever begin
      next_edge();
      if (events.size() > 0) begin
        int current;
        int buffer;
        int symbol;
        current = events.pop_front();
        buffer = (current >> 12) & 3;
        symbol = current & 511;
        if (current & (1 << 16)) begin
          buffer_symbol[buffer] = symbol;
          blocked_writes(last_closed);
          fill_buffer_with(buffer, symbol);
          read_back(buffer, symbol);
        end else begin
          last_closed = buffer;
          buffer_symbol[buffer] = -1;
          blocked_writes(buffer);
        end
      end
    end
  end

endmodule
