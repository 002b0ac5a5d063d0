// Grid buffers of one part with role rotation and macro pin muxes
//
// Three buffers rotate through the fill, transform and drain roles at the timer's transform and drain
// starts. At a transform start the buffer stays with the fill until the ingress owes it no PRB accepted
// before that start, and only then passes to the engine. Each macro takes its pins from the register set
// of the role it serves, so only the muxes sit at the macro, and its clock is gated by a fast register that
// is set while that role has an access pending. Read data is captured for the fill and the drain at the
// divided edge that ends the access, and the engine takes its read data straight from the mux.
module grid_bank #(
  parameter  int POINTS = 1024,
  localparam int WIDTH = POINTS / 4
) (
  input  logic             clk_fast,
  input  logic             clk_half,
  input  logic             clk_quarter,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             xform_start,
  input  logic             fill_backlog,
  input  logic             drain_start,
  input  logic [8:0]       drain_symbol,

  input  logic             fill_ce,
  input  logic             fill_we,
  input  logic [1:0]       fill_buffer,
  input  logic [7:0]       fill_addr,
  input  logic [WIDTH-1:0] fill_wdata,
  output logic [WIDTH-1:0] fill_rdata,
  output logic             open,
  output logic [1:0]       open_buffer,
  output logic [8:0]       open_symbol,
  output logic             close,
  output logic [1:0]       close_buffer,

  output logic             eng_start,
  output logic [WIDTH-1:0] eng_rdata,
  input  logic             eng_ce,
  input  logic             eng_we,
  input  logic [7:0]       eng_addr,
  input  logic [WIDTH-1:0] eng_wdata,
  input  logic             eng_busy,

  input  logic             drain_ce,
  input  logic [7:0]       drain_addr,
  input  logic             drain_request,
  output logic [WIDTH-1:0] drain_rdata,
  output logic             drain_valid
);

  localparam int SYMBOLS = (POINTS == 1024) ? fhc_pkg::SYM30_PER_FRAME : fhc_pkg::SYM15_PER_FRAME;

  // buffer roles, one-hot per buffer
  logic [2:0] role_fill;
  logic [2:0] role_xform;
  logic [2:0] role_drain;
  logic [2:0] next_buffer;
  logic       xform_valid;
  logic       started;
  logic       handoff_wait;
  logic       handoff;

  // The buffer after the drain buffer is always the next one to transform and then to drain.
  assign next_buffer = {role_drain[1:0], role_drain[2]};

  // The wait covers at most two buffered beats and the output register, at most 12 quarter cycles (Twiddle
  // access in interface.rst), while the transform ends about 430 quarter cycles before the drain start.
  assign handoff = (xform_start | handoff_wait) & ~fill_backlog;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      role_fill   <= 3'b010;
      role_xform  <= 3'b001;
      role_drain  <= 3'b100;
      xform_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else if (drain_start) begin
      role_fill   <= ~next_buffer;
      role_xform  <= 3'b000;
      role_drain  <= next_buffer;
      xform_valid <= 1'b0;
      drain_valid <= xform_valid;
    end else if (handoff) begin
      role_fill   <= ~(role_drain | next_buffer);
      role_xform  <= next_buffer;
      xform_valid <= 1'b1;
    end
  end

  // fill and engine events
  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      started      <= 1'b0;
      handoff_wait <= 1'b0;
      open         <= 1'b0;
      close        <= 1'b0;
      eng_start    <= 1'b0;
    end else begin
      started      <= 1'b1;
      handoff_wait <= (xform_start | handoff_wait) & fill_backlog;
      open         <= drain_start | ~started;
      close        <= handoff;
      eng_start    <= handoff;
    end
  end

  // Reset values announce buffer 1 for symbol 1 in the first cycle after reset.
  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      open_buffer <= 2'd1;
      open_symbol <= 9'd1;
    end else if (drain_start) begin
      open_buffer <= {role_drain[2], role_drain[1]};
      open_symbol <= (drain_symbol >= 9'(SYMBOLS - 2)) ? drain_symbol + 9'd2 - 9'(SYMBOLS) : drain_symbol + 9'd2;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (handoff)
      close_buffer <= {next_buffer[2], next_buffer[1]};
  end

  // pin selects
  logic [2:0] fill_select;
  logic [2:0] drain_target;
  logic       eng_armed;
  logic       eng_pending;
  logic [2:0] gate_enable;

  always_comb begin
    for (int i = 0; i < 3; i++)
      fill_select[i] = role_fill[i] & (fill_buffer == 2'(i));
  end

  // A drain start moves the drain to the next buffer at the same quarter edge as the drain's first read,
  // so the gate follows the next buffer while the start is pending.
  assign drain_target = drain_start ? next_buffer : role_drain;

  // The engine may raise busy a few fast cycles after the start pulse has ended.
  assign eng_pending = eng_start | eng_armed | eng_busy;

  // clock gate enables
  always_ff @(posedge clk_fast) begin
    if (rst) begin
      eng_armed   <= 1'b0;
      gate_enable <= 3'b000;
    end else begin
      eng_armed   <= ~eng_busy & (eng_armed | eng_start);
      gate_enable <= (fill_select & {3{fill_ce}}) | (role_xform & {3{eng_pending}}) | (drain_target & {3{drain_request}});
    end
  end

  // macro pins
  logic             ram_clock [3];
  logic             ram_ce    [3];
  logic             ram_we    [3];
  logic [7:0]       ram_addr  [3];
  logic [WIDTH-1:0] ram_wdata [3];
  logic [WIDTH-1:0] ram_rdata [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ram_ce[i]    = (fill_select[i] & fill_ce) | (role_xform[i] & eng_ce) | (role_drain[i] & drain_ce);
      ram_we[i]    = (fill_select[i] & fill_we) | (role_xform[i] & eng_we);
      ram_addr[i]  = ({8{fill_select[i]}} & fill_addr) | ({8{role_xform[i]}} & eng_addr) | ({8{role_drain[i]}} & drain_addr);
      ram_wdata[i] = role_fill[i] ? fill_wdata : eng_wdata;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : buffer_clock
    clock_gate u_gate (
      .clk         (clk_fast),
      .enable      (gate_enable[i]),
      .test_enable (test_enable),
      .gclk        (ram_clock[i])
    );
  end

  if (POINTS == 1024) begin : grid30
    sram_256x256 grid30_0 (
      .clk   (ram_clock[0]),
      .ce    (ram_ce[0]),
      .we    (ram_we[0]),
      .addr  (ram_addr[0]),
      .wdata (ram_wdata[0]),
      .rdata (ram_rdata[0])
    );

    sram_256x256 grid30_1 (
      .clk   (ram_clock[1]),
      .ce    (ram_ce[1]),
      .we    (ram_we[1]),
      .addr  (ram_addr[1]),
      .wdata (ram_wdata[1]),
      .rdata (ram_rdata[1])
    );

    sram_256x256 grid30_2 (
      .clk   (ram_clock[2]),
      .ce    (ram_ce[2]),
      .we    (ram_we[2]),
      .addr  (ram_addr[2]),
      .wdata (ram_wdata[2]),
      .rdata (ram_rdata[2])
    );
  end else begin : grid15
    sram_256x128 grid15_0 (
      .clk   (ram_clock[0]),
      .ce    (ram_ce[0]),
      .we    (ram_we[0]),
      .addr  (ram_addr[0]),
      .wdata (ram_wdata[0]),
      .rdata (ram_rdata[0])
    );

    sram_256x128 grid15_1 (
      .clk   (ram_clock[1]),
      .ce    (ram_ce[1]),
      .we    (ram_we[1]),
      .addr  (ram_addr[1]),
      .wdata (ram_wdata[1]),
      .rdata (ram_rdata[1])
    );

    sram_256x128 grid15_2 (
      .clk   (ram_clock[2]),
      .ce    (ram_ce[2]),
      .we    (ram_we[2]),
      .addr  (ram_addr[2]),
      .wdata (ram_wdata[2]),
      .rdata (ram_rdata[2])
    );
  end

  // read data
  // The engine's read mux has one fast cycle from the quarter edge that changes role_xform, and one register
  // driving all 3 x WIDTH gates of the mux missed it. Each quarter of the word has its own copy of the
  // select, kept because synthesis merges equal registers.
  localparam int SLICE = WIDTH / 4;

  logic [2:0] read_select0;
  logic [2:0] read_select1;
  logic [2:0] read_select2;
  logic [2:0] read_select3;
  logic [2:0] read_select_next;

  always_comb begin
    if (rst)
      read_select_next = 3'b001;
    else if (drain_start)
      read_select_next = 3'b000;
    else if (handoff)
      read_select_next = next_buffer;
    else
      read_select_next = role_xform;
  end

  (* keep *) always_ff @(posedge clk_quarter) read_select0 <= read_select_next;
  (* keep *) always_ff @(posedge clk_quarter) read_select1 <= read_select_next;
  (* keep *) always_ff @(posedge clk_quarter) read_select2 <= read_select_next;
  (* keep *) always_ff @(posedge clk_quarter) read_select3 <= read_select_next;

  logic [11:0] read_selects;

  assign read_selects = {read_select3, read_select2, read_select1, read_select0};

  for (genvar c = 0; c < 4; c++) begin : g_read_slices
    assign eng_rdata[c*SLICE +: SLICE] = ({SLICE{read_selects[3*c]}} & ram_rdata[0][c*SLICE +: SLICE]) |
                                         ({SLICE{read_selects[3*c+1]}} & ram_rdata[1][c*SLICE +: SLICE]) |
                                         ({SLICE{read_selects[3*c+2]}} & ram_rdata[2][c*SLICE +: SLICE]);
  end

  // The macros drive X while ce is low, so both captures load at the divided edge that ends the access.
  always_ff @(posedge clk_quarter) begin
    fill_rdata <= fill_buffer[1] ? ram_rdata[2] : (fill_buffer[0] ? ram_rdata[1] : ram_rdata[0]);
  end

  always_ff @(posedge clk_half) begin
    drain_rdata <= ({WIDTH{role_drain[0]}} & ram_rdata[0]) | ({WIDTH{role_drain[1]}} & ram_rdata[1]) | ({WIDTH{role_drain[2]}} & ram_rdata[2]);
  end

endmodule
