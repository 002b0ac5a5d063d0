// Unit bench of the ingress: parser, expansion and both grid fills against bench grid memories
module tb_ingress;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1.808 clk = !clk;

  // stimulus
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] cfg_eaxc_id = {16'h2002, 16'h2001, 16'h1002, 16'h1001};
  logic [3:0]  cfg_eaxc_en = 4'hf;
  logic        window30_open = 1'b0;
  logic        window30_close = 1'b0;
  logic        window15_open = 1'b0;
  logic        window15_close = 1'b0;
  logic [1:0]  event_buffer = '0;
  logic [8:0]  event_symbol = '0;

  // units as wired in the top
  logic [15:0]  drop_malformed;
  logic [15:0]  drop_eaxc;
  logic [15:0]  drop_early;
  logic [15:0]  drop_late;
  logic         prb_valid30;
  logic         prb_valid15;
  logic         prb_ready30;
  logic         prb_ready15;
  logic         prb_ac;
  logic [8:0]   prb_symbol;
  logic [5:0]   prb_index;
  logic [3:0]   prb_exponent;
  logic [215:0] prb_mantissa;
  logic [383:0] prb_samples;
  logic         backlog30;
  logic         backlog15;
  logic         fill30_ce;
  logic         fill30_we;
  logic [1:0]   fill30_buffer;
  logic [7:0]   fill30_addr;
  logic [255:0] fill30_wdata;
  logic [255:0] fill30_rdata;
  logic         fill15_ce;
  logic         fill15_we;
  logic [1:0]   fill15_buffer;
  logic [7:0]   fill15_addr;
  logic [127:0] fill15_wdata;
  logic [127:0] fill15_rdata;

  // Bank stand-in: announces an open at the edge that ends the window's open pulse, as the bank does at a
  // drain start, and takes a closing buffer from the fill once the ingress owes it no PRB.
  logic        open30;
  logic [1:0]  open30_buffer;
  logic [8:0]  open30_symbol;
  logic        close30;
  logic [1:0]  close30_buffer;
  logic        open15;
  logic [1:0]  open15_buffer;
  logic [8:0]  open15_symbol;
  logic        close15;
  logic [1:0]  close15_buffer;
  logic        xform30;
  logic        xform15;
  logic        wait30;
  logic        wait15;
  logic        handoff30;
  logic        handoff15;
  logic        started;

  assign handoff30 = (xform30 || wait30) && !backlog30;
  assign handoff15 = (xform15 || wait15) && !backlog15;

  always @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      open30 <= 1'b0;
      open15 <= 1'b0;
      open30_buffer <= 2'd1;
      open30_symbol <= 9'd1;
      open15_buffer <= 2'd1;
      open15_symbol <= 9'd1;
      close30 <= 1'b0;
      close15 <= 1'b0;
      xform30 <= 1'b0;
      xform15 <= 1'b0;
      wait30 <= 1'b0;
      wait15 <= 1'b0;
    end else begin
      started <= 1'b1;
      open30 <= window30_open || !started;
      open15 <= window15_open || !started;
      if (window30_open) begin
        open30_buffer <= event_buffer;
        open30_symbol <= event_symbol;
      end
      if (window15_open) begin
        open15_buffer <= event_buffer;
        open15_symbol <= event_symbol;
      end
      if (window30_close) begin
        close30_buffer <= event_buffer;
      end
      if (window15_close) begin
        close15_buffer <= event_buffer;
      end
      xform30 <= window30_close;
      xform15 <= window15_close;
      wait30 <= (xform30 || wait30) && backlog30;
      wait15 <= (xform15 || wait15) && backlog15;
      close30 <= handoff30;
      close15 <= handoff15;
    end
  end

  ingress_parser u_ingress_parser (
    .clk             (clk),
    .rst             (rst),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .cfg_eaxc_en     (cfg_eaxc_en),
    .window30_open   (window30_open),
    .window30_close  (window30_close),
    .window30_newest (open30_symbol),
    .window15_open   (window15_open),
    .window15_close  (window15_close),
    .window15_newest (open15_symbol),
    .backlog30       (backlog30),
    .backlog15       (backlog15),
    .prb_valid30     (prb_valid30),
    .prb_valid15     (prb_valid15),
    .prb_ready30     (prb_ready30),
    .prb_ready15     (prb_ready15),
    .prb_ac          (prb_ac),
    .prb_symbol      (prb_symbol),
    .prb_index       (prb_index),
    .prb_exponent    (prb_exponent),
    .prb_mantissa    (prb_mantissa),
    .drop_malformed  (drop_malformed),
    .drop_eaxc       (drop_eaxc),
    .drop_early      (drop_early),
    .drop_late       (drop_late)
  );

  bfp_expand u_bfp_expand (
    .exponent (prb_exponent),
    .mantissa (prb_mantissa),
    .samples  (prb_samples)
  );

  grid_fill #(
    .POINTS (1024)
  ) u_grid_fill30 (
    .clk           (clk),
    .rst           (rst),
    .prb_valid     (prb_valid30),
    .prb_ready     (prb_ready30),
    .prb_ac        (prb_ac),
    .prb_symbol    (prb_symbol),
    .prb_index     (prb_index),
    .prb_samples   (prb_samples),
    .open_event    (open30),
    .open_buffer   (open30_buffer),
    .open_symbol   (open30_symbol),
    .close_event   (close30),
    .close_buffer  (close30_buffer),
    .fill_ce       (fill30_ce),
    .fill_we       (fill30_we),
    .fill_buffer   (fill30_buffer),
    .fill_addr     (fill30_addr),
    .fill_wdata    (fill30_wdata),
    .fill_rdata    (fill30_rdata)
  );

  grid_fill #(
    .POINTS (512)
  ) u_grid_fill15 (
    .clk           (clk),
    .rst           (rst),
    .prb_valid     (prb_valid15),
    .prb_ready     (prb_ready15),
    .prb_ac        (prb_ac),
    .prb_symbol    (prb_symbol),
    .prb_index     (prb_index),
    .prb_samples   (prb_samples),
    .open_event    (open15),
    .open_buffer   (open15_buffer),
    .open_symbol   (open15_symbol),
    .close_event   (close15),
    .close_buffer  (close15_buffer),
    .fill_ce       (fill15_ce),
    .fill_we       (fill15_we),
    .fill_buffer   (fill15_buffer),
    .fill_addr     (fill15_addr),
    .fill_wdata    (fill15_wdata),
    .fill_rdata    (fill15_rdata)
  );

  // Bench grid memories start all ones, so a missing clear shows up in the compare.
  logic [255:0] grid30 [3][256];
  logic [127:0] grid15 [3][256];
  logic [2:0]   role30 = '0;
  logic [2:0]   role15 = '0;
  int           errors = 0;

  initial begin
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 256; a++) begin
        grid30[b][a] = '1;
        grid15[b][a] = '1;
      end
    end
  end

  // Read data is X except in the cycle after a read, as from the bank's capture register.
  always @(posedge clk) begin
    fill30_rdata <= 'x;
    if (fill30_ce) begin
      if (!role30[fill30_buffer]) begin
        $display("ERROR: fill30 access to buffer %0d outside fill role", fill30_buffer);
        errors <= errors + 1;
      end
      if (fill30_we) begin
        grid30[fill30_buffer][fill30_addr] <= fill30_wdata;
      end else begin
        fill30_rdata <= grid30[fill30_buffer][fill30_addr];
      end
    end
    if (open30) begin
      role30[open30_buffer] <= 1'b1;
    end
    if (close30) begin
      role30[close30_buffer] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    fill15_rdata <= 'x;
    if (fill15_ce) begin
      if (!role15[fill15_buffer]) begin
        $display("ERROR: fill15 access to buffer %0d outside fill role", fill15_buffer);
        errors <= errors + 1;
      end
      if (fill15_we) begin
        grid15[fill15_buffer][fill15_addr] <= fill15_wdata;
      end else begin
        fill15_rdata <= grid15[fill15_buffer][fill15_addr];
      end
    end
    if (open15) begin
      role15[open15_buffer] <= 1'b1;
    end
    if (close15) begin
      role15[close15_buffer] <= 1'b0;
    end
  end

  // port monitors
  int accepted = 0;
  int stalls = 0;
  bit watching = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
    end
    if (watching && s_axis_tvalid && !s_axis_tready) begin
      stalls <= stalls + 1;
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic send_beat(logic [63:0] data, logic [7:0] keep, logic last, int gap);
    int previous;
    repeat (gap) begin
      next_cycle();
    end
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    previous = accepted;
    for (int cycles = 0; accepted == previous; cycles++) begin
      if (cycles == 10000) begin
        $fatal(1, "FAIL: beat not accepted within 10000 cycles");
      end
      next_cycle();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
  endtask

  task automatic wait_idle();
    int quiet = 0;
    int cycles = 0;
    while (quiet < 64) begin
      next_cycle();
      cycles++;
      if (fill30_ce || fill15_ce || !s_axis_tready) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycles > 200000) begin
        $fatal(1, "FAIL: ingress never went idle");
      end
    end
  endtask

  task automatic check_count(string name, logic [15:0] actual, int expected);
    if (actual !== 16'(expected)) begin
      $display("ERROR: %s is %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endtask

  initial begin
    #5ms;
    $fatal(1, "FAIL: bench time-out");
  end

  // command script from gen_packets.py
  initial begin
    string        path;
    string        command;
    int           fd;
    int           code;
    logic [63:0]  data;
    logic [7:0]   keep;
    int           last;
    int           gap;
    int           part;
    int           buffer;
    int           symbol;
    int           count[4];
    logic [255:0] word;
    int           mismatches;
    int           checks = 0;

    if (!$value$plusargs("script=%s", path)) begin
      $fatal(1, "FAIL: no +script= given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end

    // reset, then tready opens at the first edge out of reset
    repeat (6) begin
      next_cycle();
      if (s_axis_tready !== 1'b0) begin
        $display("ERROR: s_axis_tready is %b during reset", s_axis_tready);
        errors++;
      end
    end
    rst = 1'b0;
    next_cycle();
    if (s_axis_tready !== 1'b1) begin
      $display("ERROR: s_axis_tready is %b at the first edge out of reset", s_axis_tready);
      errors++;
    end

    forever begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) begin
        $fatal(1, "FAIL: script ends without X");
      end
      case (command)
        "B": begin
          code = $fscanf(fd, "%h %h %d %d", data, keep, last, gap);
          send_beat(data, keep, last[0], gap);
        end
        "O": begin
          code = $fscanf(fd, "%d %d %d", part, buffer, symbol);
          event_buffer = 2'(buffer);
          event_symbol = 9'(symbol);
          window30_open = part == 0;
          window15_open = part != 0;
          next_cycle();
          window30_open = 1'b0;
          window15_open = 1'b0;
        end
        "C": begin
          code = $fscanf(fd, "%d %d", part, buffer);
          event_buffer = 2'(buffer);
          window30_close = part == 0;
          window15_close = part != 0;
          next_cycle();
          window30_close = 1'b0;
          window15_close = 1'b0;
        end
        "K": begin
          code = $fscanf(fd, "%h %h", cfg_eaxc_id, cfg_eaxc_en);
        end
        "M": begin
          code = $fscanf(fd, "%d", gap);
          repeat (gap) begin
            send_beat(64'h0123_4567_89ab_cd00, 8'hff, 1'b1, 0);
          end
        end
        "N": begin
          code = $fscanf(fd, "%d", gap);
          if (gap == 1) begin
            stalls = 0;
            watching = 1;
          end else begin
            watching = 0;
            if (gap == 0 && stalls != 0) begin
              $display("ERROR: %0d stall cycles while only dropped sections arrived", stalls);
              errors++;
            end
            if (gap == 2 && stalls == 0) begin
              $display("ERROR: no backpressure while sections waited for a clear");
              errors++;
            end
            $display("stall cycles in window: %0d", stalls);
          end
        end
        "W": begin
          wait_idle();
        end
        "E": begin
          code = $fscanf(fd, "%d %d %d %d", count[0], count[1], count[2], count[3]);
          check_count("DROP_MALFORMED", drop_malformed, count[0]);
          check_count("DROP_EAXC", drop_eaxc, count[1]);
          check_count("DROP_EARLY", drop_early, count[2]);
          check_count("DROP_LATE", drop_late, count[3]);
          checks++;
        end
        "G": begin
          code = $fscanf(fd, "%d %d", part, buffer);
          mismatches = 0;
          for (int a = 0; a < 256; a++) begin
            code = $fscanf(fd, "%h", word);
            if (part == 0 ? grid30[buffer][a] !== word : grid15[buffer][a] !== word[127:0]) begin
              if (mismatches < 4) begin
                $display("ERROR: grid%0d buffer %0d word %0d is %h, expected %h", part == 0 ? 30 : 15,
                         buffer, a, part == 0 ? grid30[buffer][a] : 256'(grid15[buffer][a]), word);
              end
              mismatches++;
            end
          end
          errors += mismatches;
        end
        "X": begin
          if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors after %0d checkpoints", errors, checks);
          end
          if (checks == 0) begin
            $fatal(1, "FAIL: script has no checkpoints");
          end
          $display("PASS: %0d checkpoints, %0d beats accepted", checks, accepted);
          $finish;
        end
        default: begin
          $fatal(1, "FAIL: unknown command %s", command);
        end
      endcase
    end
  end

endmodule
