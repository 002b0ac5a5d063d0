// U-plane ingress parser
// Beats enter a two-entry buffer behind the registered tready, and the parser takes one beat per cycle as
// two 4-byte words. Every field of the packet starts on a multiple of 4 bytes, so a word is the unit of
// realignment: six words of a PRB wait in an assembly register and the seventh sends the whole PRB to the
// output register with its antenna-carrier, part, symbol and index. A fault drops the packet up to its
// tlast and is counted once. We judge sections and PRBs against the receive window as it stood at the edge
// that accepted their beat, so a beat that waits in the buffer is judged as if it had been parsed at once.
module ingress_parser (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic [63:0]  cfg_eaxc_id,
  input  logic [3:0]   cfg_eaxc_en,

  input  logic         window30_open,
  input  logic         window30_close,
  input  logic [8:0]   window30_newest,
  input  logic         window15_open,
  input  logic         window15_close,
  input  logic [8:0]   window15_newest,
  output logic         backlog30,
  output logic         backlog15,

  output logic         prb_valid30,
  output logic         prb_valid15,
  input  logic         prb_ready30,
  input  logic         prb_ready15,
  output logic         prb_ac,
  output logic [8:0]   prb_symbol,
  output logic [5:0]   prb_index,
  output logic [3:0]   prb_exponent,
  output logic [215:0] prb_mantissa,

  output logic [15:0]  drop_malformed,
  output logic [15:0]  drop_eaxc,
  output logic [15:0]  drop_early,
  output logic [15:0]  drop_late
);

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    HEADER2,
    SECTION,
    PRB
  } role_t;

  typedef struct packed {
    role_t       role;
    logic [2:0]  prb_word;
    logic [13:0] words_left;
    logic [1:0]  size_low;
    logic [5:0]  prbs_left;
    logic [5:0]  index;
    logic        written;
    logic        part;
    logic        ac;
    logic [8:0]  symbol;
  } parse_state_t;

  typedef struct packed {
    parse_state_t state;
    logic         malformed;
    logic         eaxc;
    logic         prb_end;
    logic         emit;
    logic         early;
    logic         late;
  } word_result_t;

  // Each part's window holds its newest symbol alone, or also the one before it from a drain start to the
  // next transform start. The two kinds of event alternate and lie at least 3000 cycles apart, and a beat
  // waits in the buffer far less, so the pair bit stored with a beat tells how the window has moved since.
  logic window30_pair;
  logic window15_pair;
  logic window30_pair_next;
  logic window15_pair_next;

  assign window30_pair_next = window30_open || (window30_pair && !window30_close);
  assign window15_pair_next = window15_open || (window15_pair && !window15_close);

  always_ff @(posedge clk) begin
    if (rst) begin
      window30_pair <= 1'b0;
      window15_pair <= 1'b0;
    end else begin
      window30_pair <= window30_pair_next;
      window15_pair <= window15_pair_next;
    end
  end

  // input buffer
  logic [74:0] beat_store [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        push;
  logic        pop;

  assign push = s_axis_tvalid && s_axis_tready;
  assign beat_count_next = beat_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      s_axis_tready <= beat_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beat_store[write_slot] <= {window15_pair_next, window30_pair_next, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
    end
  end

  // head beat as big-endian words
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_pair30;
  logic        beat_pair15;
  logic [31:0] word_a;
  logic [31:0] word_b;

  assign {beat_pair15, beat_pair30, beat_last, beat_keep, beat_data} = beat_store[read_slot];
  assign word_a = {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24]};
  assign word_b = {beat_data[39:32], beat_data[47:40], beat_data[55:48], beat_data[63:56]};

  // eAxC lookup, lowest entry first
  logic       eaxc_match;
  logic [1:0] eaxc_entry;

  always_comb begin
    eaxc_match = 1'b0;
    eaxc_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (cfg_eaxc_en[e] && cfg_eaxc_id[16*e +: 16] == word_b[31:16]) begin
        eaxc_match = 1'b1;
        eaxc_entry = 2'(e);
      end
    end
  end

  function automatic logic [8:0] symbol_of(logic [31:0] word, logic part);
    if (part) begin
      return 9'(word[15:12]) * 9'd14 + 9'(word[5:0]);
    end
    return 9'(word[15:12]) * 9'd28 + 9'(word[6]) * 9'd14 + 9'(word[5:0]);
  endfunction

  // verdict of the receive window for the head beat
  logic in_window;
  logic ahead;

  // One word of the packet. Byte 4 and 5 may arrive without byte 6 and 7 in a short last beat, so the
  // second header word is checked in two halves to find where the packet breaks.
  function automatic word_result_t parse_word(parse_state_t state, logic [31:0] word, logic whole);
    word_result_t result;
    logic         beyond;
    logic [7:0]   count;
    logic [6:0]   limit;
    logic [10:0]  span;

    result.state = state;
    result.malformed = 1'b0;
    result.eaxc = 1'b0;
    result.prb_end = 1'b0;
    result.emit = 1'b0;
    result.early = 1'b0;
    result.late = 1'b0;
    result.state.words_left = state.words_left - 14'd1;
    beyond = state.words_left == '0;
    limit = state.part ? 7'd25 : 7'd38;
    count = (word[7:0] == '0) ? 8'(limit) : word[7:0];
    span = {1'b0, word[17:8]} + {3'b0, count};

    case (state.role)
      HEADER0: begin
        result.malformed = word[31:24] != 8'h10 || word[23:16] != 8'h00;
        result.state.words_left = word[15:2];
        result.state.size_low = word[1:0];
        result.state.role = HEADER1;
      end

      HEADER1: begin
        if (beyond && !state.size_low[1]) begin
          result.malformed = 1'b1;
        end else if (!eaxc_match) begin
          result.eaxc = 1'b1;
        end else begin
          result.malformed = beyond || !whole;
        end
        result.state.part = eaxc_entry[1];
        result.state.ac = eaxc_entry[0];
        result.state.role = HEADER2;
      end

      HEADER2: begin
        result.malformed = state.words_left < 14'd2
                        || word[31:24] != 8'h90
                        || word[15:12] > 4'd9
                        || word[11:6] > (state.part ? 6'd0 : 6'd1)
                        || word[5:0] > 6'd13;
        result.state.symbol = symbol_of(word, state.part);
        result.state.role = SECTION;
      end

      SECTION: begin
        result.malformed = beyond || word[19] || word[18] || span > 11'(limit);
        result.state.index = word[13:8];
        result.state.prbs_left = count[5:0];
        result.state.written = in_window;
        result.early = !in_window && ahead;
        result.late = !in_window && !ahead;
        result.state.prb_word = '0;
        result.state.role = PRB;
      end

      default: begin
        result.malformed = beyond;
        result.state.prb_word = state.prb_word + 3'd1;
        if (state.prb_word == 3'd6) begin
          // A PRB accepted after its buffer closed ends the section, which is counted late once.
          result.prb_end = 1'b1;
          result.emit = state.written && in_window;
          result.late = state.written && !in_window;
          result.state.written = state.written && in_window;
          result.state.prb_word = '0;
          result.state.prbs_left = state.prbs_left - 6'd1;
          result.state.index = state.index + 6'd1;
          if (state.prbs_left == 6'd1) begin
            result.state.role = SECTION;
          end
        end
      end
    endcase
    return result;
  endfunction

  // beat step
  parse_state_t state;
  parse_state_t state_next;
  logic         dropping;
  word_result_t result_a;
  word_result_t result_b;
  logic         keep_legal;
  logic         partial_end;
  logic         live;
  logic         use_a;
  logic         use_b;
  logic         fault_a;
  logic         fault_b;
  logic         complete;
  logic         end_fault;
  logic         malformed_pulse;
  logic         eaxc_pulse;
  logic         early_pulse;
  logic         late_a;
  logic         late_b;
  logic         late_carry;
  logic         prb_end_a;
  logic         prb_end_b;
  logic         emit_a;
  logic         emit_b;
  logic         out_valid;
  logic         out_part;
  logic         out_pair;
  logic         out_taken;
  logic         out_free;
  logic         emit;

  // receive window at the head beat's accept edge
  logic       beat_pair;
  logic       opened_since;
  logic [8:0] judge_symbol;
  logic [8:0] newest;
  logic [9:0] symbol_step;
  logic [8:0] distance;
  logic [8:0] last_distance;
  logic [8:0] half_frame;

  assign beat_pair = state.part ? beat_pair15 : beat_pair30;
  assign opened_since = !beat_pair && (state.part ? window15_pair : window30_pair);
  assign judge_symbol = (state.role == HEADER2) ? symbol_of(word_a, state.part) : state.symbol;
  assign newest = state.part ? window15_newest : window30_newest;
  assign symbol_step = {1'b0, judge_symbol} - {1'b0, newest};
  assign distance = symbol_step[9] ? 9'(symbol_step + (state.part ? 10'd140 : 10'd280)) : symbol_step[8:0];
  assign last_distance = state.part ? 9'd139 : 9'd279;
  assign half_frame = state.part ? 9'd70 : 9'd140;

  // After a drain start since the accept edge the window then held only the symbol before the newest.
  assign in_window = opened_since ? distance == last_distance
                                  : distance == '0 || (beat_pair && distance == last_distance);
  assign ahead = opened_since ? distance < half_frame : distance <= half_frame;

  always_comb begin
    case (beat_keep)
      8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff: keep_legal = beat_last || beat_keep == 8'hff;
      default: keep_legal = 1'b0;
    endcase
  end

  assign partial_end = beat_last && beat_keep != 8'h0f && beat_keep != 8'hff;

  assign result_a = parse_word(state, word_a, 1'b1);
  assign result_b = parse_word(result_a.state, word_b, beat_keep[7]);

  assign live = beat_count != '0 && !dropping;
  assign use_a = live && keep_legal && beat_keep[3];
  assign fault_a = use_a && (result_a.malformed || result_a.eaxc);
  assign use_b = use_a && !fault_a && (beat_keep[7] || (beat_keep[5] && result_a.state.role == HEADER1));
  assign fault_b = use_b && (result_b.malformed || result_b.eaxc);

  always_comb begin
    state_next = state;
    if (use_b) begin
      state_next = result_b.state;
    end else if (use_a) begin
      state_next = result_a.state;
    end
  end

  // A packet ends well only between sections, on the declared length, with a whole last word.
  assign complete = state_next.role == SECTION && state_next.words_left == '0 && state_next.size_low == '0
                 && !partial_end;
  assign end_fault = live && beat_last && !fault_a && !fault_b && !complete;

  assign malformed_pulse = pop && ((live && !keep_legal)
                                || (fault_a && result_a.malformed)
                                || (fault_b && result_b.malformed)
                                || end_fault);
  assign eaxc_pulse = pop && ((fault_a && result_a.eaxc && !result_a.malformed)
                           || (fault_b && result_b.eaxc && !result_b.malformed));

  assign early_pulse = pop && ((use_a && !fault_a && result_a.early) || (use_b && !fault_b && result_b.early));
  assign late_a = pop && use_a && !fault_a && result_a.late;
  assign late_b = pop && use_b && !fault_b && result_b.late;

  assign prb_end_a = use_a && result_a.prb_end && !result_a.malformed;
  assign prb_end_b = use_b && result_b.prb_end && !result_b.malformed;
  assign emit_a = prb_end_a && result_a.emit;
  assign emit_b = prb_end_b && result_b.emit;

  assign out_taken = out_valid && (out_part ? prb_ready15 : prb_ready30);
  assign out_free = !out_valid || out_taken;
  // A beat that completes no PRB moves on while the output register waits.
  assign pop = beat_count != '0 && (out_free || !(prb_end_a || prb_end_b));
  assign emit = pop && (emit_a || emit_b);

  always_ff @(posedge clk) begin
    if (rst) begin
      state.role <= HEADER0;
      dropping <= 1'b0;
    end else if (pop) begin
      if (beat_last) begin
        state.role <= HEADER0;
        dropping <= 1'b0;
      end else if (malformed_pulse || eaxc_pulse) begin
        dropping <= 1'b1;
      end else begin
        state <= state_next;
      end
    end
  end

  // PRB assembly
  logic [31:0] assembly [6];
  logic [31:0] gathered [6];
  logic [31:0] prb_words [6];
  logic [31:0] last_word;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      gathered[k] = assembly[k];
      if (use_a && state.role == PRB && state.prb_word == 3'(k)) begin
        gathered[k] = word_a;
      end
      if (use_b && result_a.state.role == PRB && result_a.state.prb_word == 3'(k)) begin
        gathered[k] = word_b;
      end
    end
  end

  // A seventh word in the first half may be followed by the next PRB's first word in the second half.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      prb_words[k] = emit_a ? assembly[k] : gathered[k];
    end
  end

  assign last_word = emit_a ? word_a : word_b;

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 0; k < 6; k++) begin
        assembly[k] <= gathered[k];
      end
    end
  end

  // output register
  parse_state_t emit_state;

  assign emit_state = emit_a ? state : result_a.state;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_part <= emit_state.part;
      prb_ac <= emit_state.ac;
      prb_symbol <= emit_state.symbol;
      prb_index <= emit_state.index;
      out_pair <= beat_pair;
      prb_exponent <= prb_words[0][27:24];
      prb_mantissa <= {prb_words[0][23:0], prb_words[1], prb_words[2], prb_words[3], prb_words[4],
                       prb_words[5], last_word};
    end
  end

  assign prb_valid30 = out_valid && !out_part;
  assign prb_valid15 = out_valid && out_part;

  // PRBs accepted while a part's window held a pair, which after a transform start are those still owed
  logic other_pair30;
  logic other_pair15;

  assign {other_pair15, other_pair30} = beat_store[!read_slot][74:73];
  assign backlog30 = (beat_count != '0 && beat_pair30) || (beat_count == 2'd2 && other_pair30)
                  || (prb_valid30 && out_pair);
  assign backlog15 = (beat_count != '0 && beat_pair15) || (beat_count == 2'd2 && other_pair15)
                  || (prb_valid15 && out_pair);

  // drop counters
  saturating_counter u_malformed (
    .clk       (clk),
    .rst       (rst),
    .increment (malformed_pulse),
    .count     (drop_malformed)
  );

  saturating_counter u_eaxc (
    .clk       (clk),
    .rst       (rst),
    .increment (eaxc_pulse),
    .count     (drop_eaxc)
  );

  saturating_counter u_early (
    .clk       (clk),
    .rst       (rst),
    .increment (early_pulse),
    .count     (drop_early)
  );

  // A beat can end a PRB that closes one section late and hold the header of the next, also late. The
  // second count waits a cycle, in which that beat's successor can only hold PRB words.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_carry <= 1'b0;
    end else begin
      late_carry <= late_a && late_b;
    end
  end

  saturating_counter u_late (
    .clk       (clk),
    .rst       (rst),
    .increment (late_a || late_b || late_carry),
    .count     (drop_late)
  );

endmodule
