// Drain of one part in bit-reversed order with the cyclic prefix first
//
// From each drain start we read one sample instant every 18 (1024 points) or 72 (512 points) half cycles,
// the AC0 word in the first half cycle and the AC1 word in the second, at the word that holds time sample
// (u - c) mod N. The bank captures each word at the end of its half cycle, we take the sample's lane from
// it, and both antenna-carriers leave together three half cycles after the first read.
module drain #(
  parameter  int POINTS = 1024,
  localparam int WIDTH = POINTS / 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             long_symbol,

  output logic             read_ce,
  output logic [7:0]       read_addr,
  output logic             read_request,
  input  logic [WIDTH-1:0] read_data,
  input  logic             buffer_valid,

  output logic             sample_valid,
  output logic             sample_first,
  output logic [15:0]      ac0_i,
  output logic [15:0]      ac0_q,
  output logic [15:0]      ac1_i,
  output logic [15:0]      ac1_q
);

  localparam int BITS = (POINTS == 1024) ? 10 : 9;
  localparam int LANE_BITS = BITS - 7;
  localparam int PERIOD = (POINTS == 1024) ? 18 : 72;
  localparam int PHASE_BITS = (POINTS == 1024) ? 5 : 7;
  localparam int CP_NORMAL = (POINTS == 1024) ? fhc_pkg::CP30_NORMAL : fhc_pkg::CP15_NORMAL;
  localparam int CP_LONG = (POINTS == 1024) ? fhc_pkg::CP30_LONG : fhc_pkg::CP15_LONG;

  function automatic logic [BITS-1:0] bit_reverse(input logic [BITS-1:0] value);
    for (int b = 0; b < BITS; b++)
      bit_reverse[b] = value[BITS-1-b];
  endfunction

  // start detection
  // The quarter-rate start pulse is seen at two half edges. The first one raises the gate request and
  // the second one, which is the quarter edge of the first read, starts the symbol.
  logic start_delayed;
  logic start_first;
  logic start_now;

  assign start_first = start & ~start_delayed;
  assign start_now = start & start_delayed;

  // sample sequence
  logic            active;
  logic [PHASE_BITS-1:0] phase;
  logic            next_sample;
  logic [BITS-1:0] time_index;
  logic [BITS-1:0] next_time;
  logic            first;

  assign next_sample = start_now | (active & (phase == PHASE_BITS'(PERIOD - 1)));
  assign next_time = start_now ? (long_symbol ? BITS'(POINTS - CP_LONG) : BITS'(POINTS - CP_NORMAL)) : time_index + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delayed <= 1'b0;
      active        <= 1'b0;
      phase         <= '0;
      read_ce       <= 1'b0;
      read_request  <= 1'b0;
      sample_valid  <= 1'b0;
      sample_first  <= 1'b0;
    end else begin
      start_delayed <= start;
      if (start_now)
        active <= 1'b1;
      if (next_sample)
        phase <= '0;
      else if (active)
        phase <= phase + 1'b1;
      read_ce      <= next_sample | (active & (phase == '0));
      read_request <= start_first | next_sample | (active & (phase == PHASE_BITS'(PERIOD - 2)));
      sample_valid <= active & (phase == PHASE_BITS'(2));
      sample_first <= active & (phase == PHASE_BITS'(2)) & first;
    end
  end

  // AC0 word first, then the same word of AC1
  logic            read_ac1;
  logic [BITS-1:0] bin;

  always_ff @(posedge clk) begin
    if (next_sample) begin
      time_index <= next_time;
      first      <= start_now;
    end
    read_ac1 <= ~next_sample;
  end

  assign bin = bit_reverse(time_index);
  assign read_addr = {read_ac1, bin[BITS-1 -: 7]};

  // lane select
  logic [31:0] lane_word;

  assign lane_word = buffer_valid ? read_data[32*bin[LANE_BITS-1:0] +: 32] : 32'd0;

  // The capture holds AC0 in the half cycle after the first read and AC1 in the next one. The AC1
  // register takes every lane and passes it on to the AC0 register, so both hold the sample only in
  // the cycle where sample_valid is 1.
  always_ff @(posedge clk) begin
    ac1_i <= lane_word[15:0];
    ac1_q <= lane_word[31:16];
    ac0_i <= ac1_i;
    ac0_q <= ac1_q;
  end

endmodule
