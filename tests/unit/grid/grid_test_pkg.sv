// Shared test data and symbol timing for the grid unit tests
package grid_test_pkg;

  function automatic longint symbol_time(int k);
    longint t;
    t = 0;
    for (int j = 0; j < k; j++)
      t += ((j % 14) == 0) ? 10008 : 9864;
    return t;
  endfunction

  // quarter edge of the first drain read of symbol s (part 0 at 30 kHz, part 1 at 15 kHz)
  function automatic longint drain_time(int part, int s, int l15);
    return (part == 0) ? symbol_time(s) + 572 : symbol_time(2 * s) + 576 - l15;
  endfunction

  // lane contents that the fill writes for a symbol, unique per word and lane
  function automatic logic [31:0] lane_value(int part, int symbol, int word, int lane);
    logic [15:0] value_i;
    logic [15:0] value_q;
    value_i = {symbol[7:0], word[7:0]};
    value_q = {lane[3:0], part[0], 3'b101, 8'(symbol * 3 + word)};
    return {value_q, value_i};
  endfunction

endpackage
