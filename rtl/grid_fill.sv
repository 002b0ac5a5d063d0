// Grid fill of one part
// We keep a table of the buffers that the bank has opened, clear each newly opened buffer with 256 zero
// writes, and route every PRB to the buffer open for its symbol. A 30 kHz PRB covers one whole word and
// one word shared with a neighbour, a 15 kHz PRB two of each, and each shared word is read, merged in its
// own lanes and written back. The ingress has judged every PRB against the receive window already, and the
// bank keeps a closing buffer in the fill role until its last PRB is written.
module grid_fill #(
  parameter  int POINTS = 1024,
  localparam int WIDTH = POINTS / 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             prb_valid,
  output logic             prb_ready,
  input  logic             prb_ac,
  input  logic [8:0]       prb_symbol,
  input  logic [5:0]       prb_index,
  input  logic [383:0]     prb_samples,

  input  logic             open_event,
  input  logic [1:0]       open_buffer,
  input  logic [8:0]       open_symbol,
  input  logic             close_event,
  input  logic [1:0]       close_buffer,

  output logic             fill_ce,
  output logic             fill_we,
  output logic [1:0]       fill_buffer,
  output logic [7:0]       fill_addr,
  output logic [WIDTH-1:0] fill_wdata,
  input  logic [WIDTH-1:0] fill_rdata
);

  localparam int LANES = POINTS / 128;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SUBCARRIERS = (POINTS == 1024) ? 456 : 300;
  localparam int STEPS = (POINTS == 1024) ? 3 : 6;

  // open buffer table
  logic [2:0] buffer_open;
  logic [2:0] buffer_cleared;
  logic [8:0] buffer_symbol [3];
  logic [1:0] hit_buffer;

  // buffer 0 unless 1 or 2 holds the symbol
  always_comb begin
    hit_buffer = 2'd0;
    for (int b = 1; b < 3; b++) begin
      if (buffer_open[b] && buffer_symbol[b] == prb_symbol) begin
        hit_buffer = 2'(b);
      end
    end
  end

  // port arbitration
  logic [2:0] step;
  logic       busy;
  logic       clearing;
  logic [1:0] clear_buffer;
  logic [7:0] clear_addr;
  logic [2:0] clear_wanted;
  logic       start_clear;
  logic [1:0] next_clear_buffer;
  logic       start_sequence;
  logic       finish;
  logic       access;

  assign busy = step != '0;
  assign clear_wanted = buffer_open & ~buffer_cleared;
  assign start_clear = !busy && !clearing && clear_wanted != '0;
  assign next_clear_buffer = clear_wanted[0] ? 2'd0 : (clear_wanted[1] ? 2'd1 : 2'd2);
  assign start_sequence = prb_valid && !busy && !clearing && clear_wanted == '0;
  assign finish = busy && step == 3'(STEPS - 1);
  assign access = start_sequence || busy;
  assign prb_ready = finish;

  // table and sequence state
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_open <= '0;
      buffer_cleared <= '0;
      step <= '0;
      clearing <= 1'b0;
    end else begin
      if (clearing && clear_addr == 8'hff) begin
        clearing <= 1'b0;
        buffer_cleared[clear_buffer] <= 1'b1;
      end else if (start_clear) begin
        clearing <= 1'b1;
      end

      if (close_event) begin
        buffer_open[close_buffer] <= 1'b0;
      end

      if (open_event) begin
        buffer_open[open_buffer] <= 1'b1;
        buffer_cleared[open_buffer] <= 1'b0;
      end

      if (finish) begin
        step <= '0;
      end else if (access) begin
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_event) begin
      buffer_symbol[open_buffer] <= open_symbol;
    end
    if (start_clear) begin
      clear_buffer <= next_clear_buffer;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // word addresses of the PRB
  logic [6:0]           base_word;
  logic [1:0]           word_offset;
  logic                 read_step;
  logic                 merge_step;
  logic [WIDTH-1:0]     new_data;
  logic [LANES-1:0]     new_lanes;

  assign base_word = 7'((prb_index * 12 - SUBCARRIERS / 2) >> LANE_BITS);

  // Each group of three accesses reads a shared word, writes a whole word while the read returns, and
  // then writes the shared word back merged. Lane l of word j holds subcarrier LANES j + l - offset.
  if (POINTS == 1024) begin : g_words30
    // odd PRBs start on a word boundary, even ones at lane 4
    assign read_step = step == 3'd0;
    assign merge_step = step == 3'd2;
    assign word_offset = {1'b0, (step == 3'd1) ^ prb_index[0]};

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        new_lanes[l] = step == 3'd1 || prb_index[0];
        new_lanes[l+4] = step == 3'd1 || !prb_index[0];
      end
      for (int l = 0; l < 8; l++) begin
        if (step == 3'd1) begin
          new_data[32*l +: 32] = prb_index[0] ? prb_samples[32*l +: 32] : prb_samples[32*(l+4) +: 32];
        end else if (l < 4) begin
          new_data[32*l +: 32] = prb_samples[32*(l+8) +: 32];
        end else begin
          new_data[32*l +: 32] = prb_samples[32*l-128 +: 32];
        end
      end
    end
  end else begin : g_words15
    // every PRB starts at lane 2 and spans four words
    assign read_step = step == 3'd0 || step == 3'd3;
    assign merge_step = step == 3'd2 || step == 3'd5;

    always_comb begin
      case (step)
        3'd0, 3'd2: word_offset = 2'd0;
        3'd1: word_offset = 2'd1;
        3'd4: word_offset = 2'd2;
        default: word_offset = 2'd3;
      endcase
      for (int l = 0; l < 2; l++) begin
        new_lanes[l] = step != 3'd2;
        new_lanes[l+2] = step != 3'd5;
      end
      for (int l = 0; l < 4; l++) begin
        if (step == 3'd1) begin
          new_data[32*l +: 32] = prb_samples[32*(l+2) +: 32];
        end else if (step == 3'd4) begin
          new_data[32*l +: 32] = prb_samples[32*(l+6) +: 32];
        end else if (l < 2) begin
          new_data[32*l +: 32] = prb_samples[32*(l+10) +: 32];
        end else begin
          new_data[32*l +: 32] = prb_samples[32*l-64 +: 32];
        end
      end
    end
  end

  // memory pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ce <= 1'b0;
    end else begin
      fill_ce <= clearing || access;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      fill_we <= 1'b1;
      fill_buffer <= clear_buffer;
      fill_addr <= clear_addr;
      fill_wdata <= '0;
    end else if (access) begin
      fill_we <= !read_step;
      fill_buffer <= hit_buffer;
      fill_addr <= {prb_ac, base_word + 7'(word_offset)};
      if (!read_step) begin
        for (int l = 0; l < LANES; l++) begin
          fill_wdata[32*l +: 32] <= (merge_step && !new_lanes[l]) ? fill_rdata[32*l +: 32] : new_data[32*l +: 32];
        end
      end
    end
  end

endmodule
