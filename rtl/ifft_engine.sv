// In-place radix-2 DIF inverse transform of one grid macro, both antenna-carriers, bit-reversed output.
// The sequencer runs 8-cycle groups: read word A and word B, feed one butterfly per cycle (every second
// cycle at 512 points) and write A' and B' of the previous group in the last two cycles. Stages alternate
// antenna-carriers, so a stage's first read comes about 512 cycles after the last write to the same words.
// In the last stages the butterfly span is inside a word, and a group then holds two neighbouring words.
module ifft_engine #(
  parameter int POINTS = 1024
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  logic                       start,
  input  logic                       xform_start,
  input  logic [$clog2(POINTS)-1:0]  scale,
  output logic                       busy,
  output logic                       ce,
  output logic                       we,
  output logic [7:0]                 addr,
  output logic [POINTS/4-1:0]        wdata,
  input  logic [POINTS/4-1:0]        rdata,
  input  logic                       tw_req,
  input  logic                       tw_write,
  input  logic [7:0]                 tw_addr,
  input  logic [31:0]                tw_wdata,
  output logic                       tw_ack,
  output logic [31:0]                tw_rdata
);

  localparam int STAGES = $clog2(POINTS);
  localparam int LANES = POINTS / 128;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int WIDTH = 32 * LANES;
  localparam int WORD_STAGES = 7;
  localparam int PRODUCT_DELAY = (LANES == 8) ? 7 : 8;

  // count = {stage, antenna-carrier, group, step}; the group after the last stage only writes
  localparam logic [13:0] FINISH = {4'(STAGES), 1'b0, 6'd1, 3'd0};

  // start and clock enable
  logic start_previous;
  logic start_accept;
  logic start_pending;
  logic launch;
  logic finish;
  logic gate_enable;
  logic gclk;
  logic twiddle_grant;
  logic twiddle_active;

  logic [STAGES-1:0] scale_run;

  assign start_accept = start & !start_previous & !busy & !start_pending;
  assign launch = (start_accept | start_pending) & !twiddle_grant & !twiddle_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_previous <= 1'b0;
      start_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      start_previous <= start;
      start_pending <= (start_pending | start_accept) & !launch;
      busy <= launch | (busy & !finish);
    end
  end

  // We take the scaling at the second fast edge of the part's transform-start pulse, in the quarter cycle in
  // which the rotator and the mixer take their settings, and not at the start of the run. A commit that the
  // datapath copies between the pulse and the run, which comes later by a margin that may change, then
  // waits for the next symbol. The pulse is registered in this domain first, so the load's enable, and the
  // clock gate that synthesis makes of it, comes from fast registers alone; the settings change only at
  // quarter edges, so the second fast edge takes the set of the first.
  logic xform_now;
  logic xform_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      xform_now <= 1'b0;
      xform_seen <= 1'b0;
    end else begin
      xform_now <= xform_start;
      xform_seen <= xform_now;
    end
  end

  always_ff @(posedge clk) begin
    if (xform_now && !xform_seen)
      scale_run <= scale;
  end

  // The gate opens one cycle after busy falls so that the pins and the count return to idle, and for
  // one cycle after a twiddle grant so that the twiddle memory sees the access.
  always_ff @(posedge clk)
    gate_enable <= rst | launch | busy | twiddle_grant;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // sequence count
  logic [13:0] count;
  logic [3:0]  stage;
  logic        carrier;
  logic [5:0]  group;
  logic [2:0]  step;

  always_ff @(posedge gclk) begin
    if (rst || !busy)
      count <= '0;
    else
      count <= count + 14'd1;
  end

  assign {stage, carrier, group, step} = count;
  assign finish = (count == FINISH);

  // group words: the A word has a zero inserted into the group number at the span bit
  logic                 in_transform;
  logic                 word_level;
  logic [2:0]           span_bit;
  logic [6:0]           word_a;
  logic [6:0]           word_b;
  logic                 read_a;
  logic                 read_b;
  logic                 write_a;
  logic                 write_b;

  assign in_transform = busy && (stage < 4'(STAGES));
  assign word_level = (stage < 4'(WORD_STAGES));
  assign span_bit = word_level ? 3'(6 - stage) : 3'd0;
  assign word_a = ((7'(group) >> span_bit) << (span_bit + 3'd1)) | (7'(group) & ((7'd1 << span_bit) - 7'd1));
  assign word_b = word_a | (7'd1 << span_bit);
  assign read_a = in_transform && (step == 3'd0);
  assign read_b = in_transform && (step == 3'd1);
  assign write_a = busy && (count[13:3] != '0) && (step == 3'd6);
  assign write_b = busy && (count[13:3] != '0) && (step == 3'd7);

  // butterfly of this step: lanes of the top and bottom inputs, twiddle index
  logic                  butterfly_valid;
  logic [LANE_BITS-1:0]  index;
  logic                  upper_word;
  logic [LANE_BITS-1:0]  lane_shift;
  logic [LANE_BITS-1:0]  half_index;
  logic [LANE_BITS-1:0]  inner_top;
  logic [LANE_BITS-1:0]  inner_bottom;
  logic [LANE_BITS:0]    top_select;
  logic [LANE_BITS:0]    bottom_select;
  logic [6:0]            top_word;
  logic [LANE_BITS-1:0]  top_lane;
  logic [STAGES-1:0]     top_bin;
  logic [STAGES-1:0]     span_mask;
  logic [STAGES-2:0]     twiddle_index;

  if (LANES == 8) begin : g_every_cycle
    assign butterfly_valid = in_transform;
    assign index = step;
  end else begin : g_every_second_cycle
    assign butterfly_valid = in_transform && !step[0];
    assign index = step[2:1];
  end

  assign upper_word = step[2];
  assign lane_shift = LANE_BITS'(STAGES - 1 - stage);
  assign half_index = index & LANE_BITS'(LANES / 2 - 1);
  assign inner_top = ((half_index >> lane_shift) << (lane_shift + 1'b1)) | (half_index & ((LANE_BITS'(1) << lane_shift) - 1'b1));
  assign inner_bottom = inner_top | (LANE_BITS'(1) << lane_shift);
  assign top_select = word_level ? {1'b0, index} : {upper_word, inner_top};
  assign bottom_select = word_level ? {1'b1, index} : {upper_word, inner_bottom};
  assign top_word = (!word_level && upper_word) ? word_b : word_a;
  assign top_lane = word_level ? index : inner_top;
  assign top_bin = {top_word, top_lane};
  assign span_mask = STAGES'((POINTS >> (stage + 1)) - 1);
  assign twiddle_index = (STAGES-1)'((top_bin & span_mask) << stage);

  // control delay line, entry d is valid d cycles after the step
  typedef struct packed {
    logic                 read_a;
    logic                 read_b;
    logic                 valid;
    logic [LANE_BITS:0]   top_select;
    logic [LANE_BITS:0]   bottom_select;
    logic                 rotate;
    logic                 scale;
  } step_tag_t;

  step_tag_t step_tag;
  step_tag_t tag [1:PRODUCT_DELAY];

  assign step_tag.read_a = read_a;
  assign step_tag.read_b = read_b;
  assign step_tag.valid = butterfly_valid;
  assign step_tag.top_select = top_select;
  assign step_tag.bottom_select = bottom_select;
  assign step_tag.rotate = (POINTS == 1024) ? twiddle_index[STAGES-2] : 1'b0;
  assign step_tag.scale = scale_run[stage];

  always_ff @(posedge gclk) begin
    tag[1] <= step_tag;
    for (int d = 2; d <= PRODUCT_DELAY; d++)
      tag[d] <= tag[d-1];
  end

  // twiddle request
  logic       twiddle_read;
  logic [7:0] twiddle_addr;

  always_ff @(posedge gclk) begin
    if (rst)
      twiddle_read <= 1'b0;
    else
      twiddle_read <= butterfly_valid;
  end

  always_ff @(posedge gclk) begin
    if (butterfly_valid)
      twiddle_addr <= twiddle_index[7:0];
  end

  // memory pins; A' and B' of the previous group go out in steps 6 and 7
  logic [7:0]       last_a;
  logic [7:0]       last_b;
  logic [WIDTH-1:0] result_word [2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= read_a | read_b | write_a | write_b;
      we <= write_a | write_b;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_a)
      addr <= {carrier, word_a};
    else if (read_b)
      addr <= {carrier, word_b};
    else if (write_a)
      addr <= last_a;
    else if (write_b)
      addr <= last_b;
  end

  always_ff @(posedge gclk) begin
    if (write_a)
      wdata <= result_word[0];
    else if (write_b)
      wdata <= result_word[1];
  end

  always_ff @(posedge gclk) begin
    if (busy && step == 3'd7) begin
      last_a <= {carrier, word_a};
      last_b <= {carrier, word_b};
    end
  end

  // read capture, two edges after the read pins
  logic [WIDTH-1:0] read_word [2];
  logic [31:0]      lane_word [2*LANES];

  always_ff @(posedge gclk) begin
    if (tag[2].read_a)
      read_word[0] <= rdata;
    if (tag[2].read_b)
      read_word[1] <= rdata;
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_word[w*LANES+l] = read_word[w][32*l+31:32*l];
    end
  end

  // The top input is taken one cycle early, because word A is replaced while its last lane is still
  // waiting for the butterfly.
  logic [31:0] top_input;

  always_ff @(posedge gclk)
    top_input <= lane_word[tag[3].top_select];

  // In the 1024-point transform one bottom-select register drove all 256 first-level multiplexer cells of the
  // bottom word through a buffer tree, the path that bound clk_fast. Each byte of the word has a copy of the
  // select, kept because synthesis merges equal registers.
  logic [31:0] bottom_input;

  if (LANES == 8) begin : g_bottom_copies
    logic [LANE_BITS:0] select_byte0;
    logic [LANE_BITS:0] select_byte1;
    logic [LANE_BITS:0] select_byte2;
    logic [LANE_BITS:0] select_byte3;

    (* keep *) always_ff @(posedge gclk) select_byte0 <= tag[3].bottom_select;
    (* keep *) always_ff @(posedge gclk) select_byte1 <= tag[3].bottom_select;
    (* keep *) always_ff @(posedge gclk) select_byte2 <= tag[3].bottom_select;
    (* keep *) always_ff @(posedge gclk) select_byte3 <= tag[3].bottom_select;

    assign bottom_input = {lane_word[select_byte3][31:24], lane_word[select_byte2][23:16],
                           lane_word[select_byte1][15:8], lane_word[select_byte0][7:0]};
  end else begin : g_bottom_shared
    assign bottom_input = lane_word[tag[4].bottom_select];
  end

  // butterfly
  logic [31:0] twiddle_word;
  logic [31:0] sum_out;
  logic [31:0] product_out;

  butterfly #(
    .SHARED (LANES == 4)
  ) u_butterfly (
    .clk          (gclk),
    .valid        (tag[4].valid),
    .top          (top_input),
    .bottom       (bottom_input),
    .twiddle      (twiddle_word),
    .twiddle_load (tag[3].valid),
    .rotate       (tag[4].rotate),
    .scale        (tag[4].scale),
    .sum_out      (sum_out),
    .product_out  (product_out)
  );

  // results back into their lanes
  for (genvar w = 0; w < 2; w++) begin : g_result_word
    for (genvar l = 0; l < LANES; l++) begin : g_result_lane
      always_ff @(posedge gclk) begin
        if (tag[6].valid && tag[6].top_select == (LANE_BITS + 1)'(w * LANES + l))
          result_word[w][32*l+31:32*l] <= sum_out;
        else if (tag[PRODUCT_DELAY].valid && tag[PRODUCT_DELAY].bottom_select == (LANE_BITS + 1)'(w * LANES + l))
          result_word[w][32*l+31:32*l] <= product_out;
      end
    end
  end

  // twiddle memory and APB handshake
  twiddle_port #(
    .POINTS (POINTS)
  ) u_twiddle_port (
    .clk           (clk),
    .memory_clk    (gclk),
    .rst           (rst),
    .engine_hold   (busy | start_pending),
    .grant         (twiddle_grant),
    .access_active (twiddle_active),
    .engine_read   (twiddle_read),
    .engine_addr   (twiddle_addr),
    .engine_rdata  (twiddle_word),
    .tw_req        (tw_req),
    .tw_write      (tw_write),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata),
    .tw_ack        (tw_ack),
    .tw_rdata      (tw_rdata)
  );

endmodule
