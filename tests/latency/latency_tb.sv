// 30 kHz drain-to-egress latency, measured by perturbing one grid sample in a second copy of the slice
//
// Two copies of fhc_slice run from the same inputs. At the drain start of a chosen symbol we change one
// bin of the perturbed copy's drain buffer. The read event is the fast edge that launches the read of that
// word onto the memory pins (ce_in high, we_in low, the word's address), and the port event is the fast edge
// that launches the first egress word in which the two copies differ. The latency is their distance.
`timescale 1ps / 1ps

module latency_tb;

  localparam int FAST_HALF = 452;
  localparam int POINTS = 1024;
  localparam int LIMIT_QUARTER = 4;
  localparam int SEARCH_FAST = 4 * 10100;

  logic clk_fast = 1'b0;
  logic apb_pclk = 1'b0;

  always #FAST_HALF clk_fast = ~clk_fast;
  always #5000 apb_pclk = ~apb_pclk;

  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        frame_strobe = 1'b0;

  logic        reference_tready;
  logic [63:0] reference_data;
  logic        reference_strobe;
  logic [31:0] reference_prdata;
  logic        reference_pready;
  logic        reference_pslverr;
  logic [7:0]  reference_scan_out;
  logic        perturbed_tready;
  logic [63:0] perturbed_data;
  logic        perturbed_strobe;
  logic [31:0] perturbed_prdata;
  logic        perturbed_pready;
  logic        perturbed_pslverr;
  logic [7:0]  perturbed_scan_out;

  fhc_slice reference (
    .clk_fast, .rst_n, .frame_strobe, .symbol_strobe (1'b0),
    .s_axis_tdata ('0), .s_axis_tkeep ('0), .s_axis_tlast (1'b0), .s_axis_tvalid (1'b0),
    .s_axis_tready (reference_tready), .egress_data (reference_data), .egress_strobe (reference_strobe),
    .apb_pclk, .apb_presetn, .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0),
    .apb_pwdata ('0), .apb_prdata (reference_prdata), .apb_pready (reference_pready),
    .apb_pslverr (reference_pslverr), .scan_mode (1'b0), .scan_enable (1'b0), .scan_in ('0),
    .scan_out (reference_scan_out)
  );

  fhc_slice perturbed (
    .clk_fast, .rst_n, .frame_strobe, .symbol_strobe (1'b0),
    .s_axis_tdata ('0), .s_axis_tkeep ('0), .s_axis_tlast (1'b0), .s_axis_tvalid (1'b0),
    .s_axis_tready (perturbed_tready), .egress_data (perturbed_data), .egress_strobe (perturbed_strobe),
    .apb_pclk, .apb_presetn, .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0),
    .apb_pwdata ('0), .apb_prdata (perturbed_prdata), .apb_pready (perturbed_pready),
    .apb_pslverr (perturbed_pslverr), .scan_mode (1'b0), .scan_enable (1'b0), .scan_in ('0),
    .scan_out (perturbed_scan_out)
  );

  // fast edge count; at a falling edge the count names the rising edge just before it
  longint fast_edge = 0;
  always @(posedge clk_fast)
    fast_edge <= fast_edge + 1;

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int b = 0; b < 10; b++)
      bit_reverse[b] = value[9 - b];
  endfunction

  // perturbed memory pins
  logic [2:0]   role;
  logic         ram_ce [3];
  logic         ram_we [3];
  logic [7:0]   ram_addr [3];

  assign ram_ce[0] = perturbed.u_grid_bank30.grid30.grid30_0.ce;
  assign ram_ce[1] = perturbed.u_grid_bank30.grid30.grid30_1.ce;
  assign ram_ce[2] = perturbed.u_grid_bank30.grid30.grid30_2.ce;
  assign ram_we[0] = perturbed.u_grid_bank30.grid30.grid30_0.we;
  assign ram_we[1] = perturbed.u_grid_bank30.grid30.grid30_1.we;
  assign ram_we[2] = perturbed.u_grid_bank30.grid30.grid30_2.we;
  assign ram_addr[0] = perturbed.u_grid_bank30.grid30.grid30_0.addr;
  assign ram_addr[1] = perturbed.u_grid_bank30.grid30.grid30_1.addr;
  assign ram_addr[2] = perturbed.u_grid_bank30.grid30.grid30_2.addr;

  // Flips bits of one 32-bit lane of a word in the given memory of the perturbed copy.
  task automatic flip_lane(input int buffer, input logic [7:0] address, input int lane);
    logic [255:0] mask;
    mask = 256'(32'h4000_4000) << (32 * lane);
    case (buffer)
      0: perturbed.u_grid_bank30.grid30.grid30_0.u_ram.mem[address] ^= mask;
      1: perturbed.u_grid_bank30.grid30.grid30_1.u_ram.mem[address] ^= mask;
      default: perturbed.u_grid_bank30.grid30.grid30_2.u_ram.mem[address] ^= mask;
    endcase
  endtask

  // measurements
  int     measured = 0;
  int     failures = 0;
  longint worst = -1;
  longint best = -1;

  // One perturbation: at the next 30 kHz drain start, change the bin that holds output sample `sample` of
  // antenna-carrier `carrier`, then find the read and the first differing egress word.
  task automatic measure(input int sample, input int carrier);
    int          prefix;
    int          buffer;
    int          time_index;
    logic [9:0]  bin;
    logic [7:0]  address;
    longint      read_edge;
    longint      port_edge;
    longint      start_edge;
    longint      symbol;
    logic        reading;

    @(negedge clk_fast);
    while (perturbed.u_grid_bank30.drain_start !== 1'b1)
      @(negedge clk_fast);
    start_edge = fast_edge;
    symbol = perturbed.u_grid_bank30.drain_symbol;
    prefix = perturbed.drain30_long ? 88 : 72;
    time_index = (sample - prefix + POINTS) % POINTS;
    bin = bit_reverse(10'(time_index));
    address = {carrier[0], bin[9:3]};
    buffer = perturbed.u_grid_bank30.drain_target[0] ? 0 : (perturbed.u_grid_bank30.drain_target[1] ? 1 : 2);
    if (reference_data !== perturbed_data) begin
      $display("LATENCY: copies differ before the change at symbol %0d", symbol);
      failures++;
    end
    flip_lane(buffer, address, int'(bin[2:0]));

    // The word holds eight time samples, and only the changed one can alter the output. The port event is
    // therefore the first differing word, and the read event the last read of the word launched before it.
    read_edge = -1;
    port_edge = -1;
    reading = 1'b0;
    while (port_edge < 0 && fast_edge < start_edge + SEARCH_FAST) begin
      @(negedge clk_fast);
      if (reference_data !== perturbed_data) begin
        port_edge = fast_edge;
      end else begin
        if (ram_ce[buffer] === 1'b1 && ram_we[buffer] === 1'b0 && ram_addr[buffer] === address) begin
          if (!reading)
            read_edge = fast_edge;
          reading = 1'b1;
        end else begin
          reading = 1'b0;
        end
      end
    end

    if (read_edge < 0 || port_edge < 0) begin
      $display("LATENCY: symbol %0d sample %0d AC%0d: %s not found", symbol, sample, carrier,
        port_edge < 0 ? "differing egress word" : "read");
      failures++;
    end else begin
      $display("symbol %0d sample %0d AC%0d (time %0d, memory %0d word %0d lane %0d): read launched at fast edge %0d, word launched at %0d, %0d fast cycles = %.2f quarter cycles",
        symbol, sample, carrier, time_index, buffer, address, bin[2:0], read_edge, port_edge,
        port_edge - read_edge, (port_edge - read_edge) / 4.0);
      measured++;
      if (worst < 0 || port_edge - read_edge > worst)
        worst = port_edge - read_edge;
      if (best < 0 || port_edge - read_edge < best)
        best = port_edge - read_edge;
    end

    // wait until both copies agree again before the next symbol
    while (reference_data !== perturbed_data)
      @(negedge clk_fast);
  endtask

  initial begin
    repeat (200) @(negedge clk_fast);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(negedge clk_fast);
    frame_strobe = 1'b1;
    @(negedge clk_fast);
    frame_strobe = 1'b0;

    // symbol 0 leaves as zeros whatever the buffer holds, so the measurement starts at symbol 1
    @(negedge clk_fast);
    while (perturbed.u_grid_bank30.drain_start !== 1'b1)
      @(negedge clk_fast);
    while (perturbed.u_grid_bank30.drain_start === 1'b1)
      @(negedge clk_fast);

    measure(0, 0);
    measure(300, 1);
    measure(1000, 0);
    measure(71, 1);

    if (failures == 0 && measured == 4 && worst <= 4 * LIMIT_QUARTER)
      $display("LATENCY PASS: 30 kHz memory read to egress word %.2f to %.2f quarter cycles over %0d samples (limit %0d)",
        best / 4.0, worst / 4.0, measured, LIMIT_QUARTER);
    else
      $display("LATENCY FAIL: 30 kHz memory read to egress word up to %.2f quarter cycles over %0d samples (limit %0d), %0d faults",
        worst / 4.0, measured, LIMIT_QUARTER, failures);
    $finish;
  end

endmodule
