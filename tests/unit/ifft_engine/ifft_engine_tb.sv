// Unit test of ifft_engine: bit-exact results, cycle count, scaling taken at the transform start and the twiddle handshake
`timescale 1ps/1ps

module ifft_engine_tb;

  parameter int POINTS = 1024;
  parameter string CASE_DIR = "cases";

  localparam int STAGES = $clog2(POINTS);
  localparam int WIDTH = POINTS / 4;
  localparam int GROUPS = STAGES * 128;
  localparam int RUN_CYCLES = 8 * GROUPS + 10;
  localparam int LIMIT_CYCLES = 10400;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #452 clk = ~clk;
  always #5000 apb_clk = ~apb_clk;

  int start_cycle = 0;

  // engine
  logic              rst = 1'b1;
  logic              start = 1'b0;
  logic              xform_start = 1'b0;
  logic [STAGES-1:0] scale = '0;
  logic              busy;
  logic              ce;
  logic              we;
  logic [7:0]        addr;
  logic [WIDTH-1:0]  wdata;
  logic [WIDTH-1:0]  rdata;
  logic              tw_req = 1'b0;
  logic              tw_write = 1'b0;
  logic [7:0]        tw_addr = '0;
  logic [31:0]       tw_wdata = '0;
  logic              tw_ack;
  logic [31:0]       tw_rdata;

  ifft_engine #(
    .POINTS (POINTS)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (start),
    .xform_start (xform_start),
    .scale       (scale),
    .busy        (busy),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .tw_req      (tw_req),
    .tw_write    (tw_write),
    .tw_addr     (tw_addr),
    .tw_wdata    (tw_wdata),
    .tw_ack      (tw_ack),
    .tw_rdata    (tw_rdata)
  );

  // grid macro on the free-running clock
  if (POINTS == 1024) begin : g_grid
    fakeram7_256x256 u_grid (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_grid
    fakeram_256x128 u_grid (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

  // APB side of the twiddle handshake
  logic ack_synced;

  cdc_sync u_ack_sync (
    .clk (apb_clk),
    .d   (tw_ack),
    .q   (ack_synced)
  );

  task automatic twiddle_access(input logic write, input logic [7:0] a, input logic [31:0] d,
                                output logic [31:0] q);
    @(posedge apb_clk);
    while (ack_synced)
      @(posedge apb_clk);
    tw_write <= write;
    tw_addr <= a;
    tw_wdata <= d;
    tw_req <= 1'b1;
    do @(posedge apb_clk); while (!ack_synced);
    q = tw_rdata;
    tw_req <= 1'b0;
    do @(posedge apb_clk); while (ack_synced);
  endtask

  // Stimulus changes 100 ps after a fast edge, as a quarter register output would.
  task automatic pulse_start();
    #100;
    start = 1'b1;
    start_cycle = cycle;
    repeat (4) @(posedge clk);
    #100;
    start = 1'b0;
  endtask

  // The part's transform-start pulse lasts one quarter cycle. The datapath may copy a new scaling at the
  // quarter edge that ends it, before the run starts.
  task automatic announce(input logic [STAGES-1:0] late_scale);
    #100;
    xform_start = 1'b1;
    repeat (4) @(posedge clk);
    #100;
    xform_start = 1'b0;
    scale = late_scale;
  endtask

  // monitors
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int busy_rise_cycle = 0;
  int busy_fall_cycle = 0;
  int last_write_cycle = 0;
  int ack_rise_cycle = 0;
  int meetings = 0;
  logic busy_previous = 1'b0;
  logic ack_previous = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_previous <= busy;
    ack_previous <= tw_ack;
    if (!rst && ce && !busy) begin
      $display("ERROR cycle %0d: memory access while idle", cycle);
      errors++;
    end
    if (ce && !we)
      reads++;
    if (ce && we) begin
      writes++;
      last_write_cycle <= cycle;
    end
    if (busy && !busy_previous)
      busy_rise_cycle <= cycle;
    if (!busy && busy_previous)
      busy_fall_cycle <= cycle;
    if (tw_ack && !ack_previous)
      ack_rise_cycle <= cycle;
    if (u_dut.twiddle_grant && u_dut.start_accept)
      meetings++;
  end

  initial begin : watchdog
    #(64'd400_000_000);
    $fatal(1, "FAIL time-out: busy %b, tw_req %b, tw_ack %b, ack_synced %b", busy, tw_req, tw_ack, ack_synced);
  end

  // cases
  logic [WIDTH-1:0] expected [256];
  logic [31:0]      table_words [256];

  initial begin : run
    int manifest;
    int case_count;
    int scale_value;
    int reload;
    int busy_read;
    int meeting;
    int meeting_addr;
    int meeting_data;
    int late_scale;
    int delay;
    int mismatches;
    logic [31:0] read_value;
    logic [31:0] busy_read_value;

    manifest = $fopen({CASE_DIR, "/cases.txt"}, "r");
    if (manifest == 0)
      $fatal(1, "FAIL cannot open %s/cases.txt", CASE_DIR);
    void'($fscanf(manifest, "%d", case_count));
    if (case_count < 1)
      $fatal(1, "FAIL no cases");

    repeat (8) @(posedge clk);
    #100;
    rst = 1'b0;
    repeat (4) @(posedge clk);

    for (int number = 0; number < case_count; number++) begin
      if ($fscanf(manifest, "%h %d %d %d %h %h %h %d", scale_value, reload, busy_read, meeting, meeting_addr,
                  meeting_data, late_scale, delay) != 8)
        $fatal(1, "FAIL bad manifest line %0d", number);

      // twiddle table over the handshake, then read back
      if (reload != 0) begin
        $readmemh($sformatf("%s/case%0d_twiddle.hex", CASE_DIR, number), table_words);
        for (int k = 0; k < 256; k++)
          twiddle_access(1'b1, 8'(k), table_words[k], read_value);
        for (int k = 0; k < 256; k++) begin
          twiddle_access(1'b0, 8'(k), 32'd0, read_value);
          if (read_value !== table_words[k]) begin
            $display("ERROR case %0d: twiddle %0d reads %h, wrote %h", number, k, read_value, table_words[k]);
            errors++;
          end
        end
      end

      $display("case %0d: twiddle table ready at %0t", number, $time);
      $readmemh($sformatf("%s/case%0d_grid.hex", CASE_DIR, number), g_grid.u_grid.mem);
      $readmemh($sformatf("%s/case%0d_expected.hex", CASE_DIR, number), expected);
      scale = STAGES'(scale_value);
      reads = 0;
      writes = 0;
      meetings = 0;
      @(posedge clk);

      // transform-start pulse, then the run alone or in the cycle of a twiddle write grant
      announce(STAGES'(late_scale));
      repeat (4 * delay) @(posedge clk);
      if (meeting != 0) begin
        fork
          twiddle_access(1'b1, 8'(meeting_addr), meeting_data, read_value);
          begin
            // the grant comes one cycle after the first synchronizer stage takes the request
            do begin
              @(posedge clk);
              #100;
            end while (!u_dut.u_twiddle_port.u_request_sync.sync_stage1);
            @(posedge clk);
            pulse_start();
          end
        join
      end else if (busy_read != 0) begin
        fork
          pulse_start();
          begin
            repeat (100) @(posedge clk);
            twiddle_access(1'b0, 8'd7, 32'd0, busy_read_value);
          end
        join
      end else begin
        pulse_start();
      end

      wait (busy_fall_cycle > start_cycle);
      repeat (20) @(posedge clk);

      // results, cycle count, access count
      mismatches = 0;
      for (int w = 0; w < 256; w++) begin
        if (g_grid.u_grid.mem[w] !== expected[w]) begin
          if (mismatches < 4)
            $display("ERROR case %0d: word %0d is %h, expected %h", number, w, g_grid.u_grid.mem[w], expected[w]);
          mismatches++;
        end
      end
      errors += mismatches;

      if (meeting != 0) begin
        if (meetings != 1) begin
          $display("ERROR case %0d: start and twiddle grant did not meet (%0d)", number, meetings);
          errors++;
        end
        if (busy_rise_cycle - start_cycle < 2 || busy_rise_cycle - start_cycle > 8) begin
          $display("ERROR case %0d: start delayed by %0d cycles", number, busy_rise_cycle - start_cycle - 1);
          errors++;
        end
      end else if (busy_rise_cycle - start_cycle != 1) begin
        $display("ERROR case %0d: busy rose %0d cycles after start", number, busy_rise_cycle - start_cycle);
        errors++;
      end

      if (busy_fall_cycle - busy_rise_cycle != RUN_CYCLES - 1) begin
        $display("ERROR case %0d: run took %0d cycles, expected %0d", number, busy_fall_cycle - busy_rise_cycle + 1,
                 RUN_CYCLES);
        errors++;
      end
      if (busy_fall_cycle - start_cycle > LIMIT_CYCLES) begin
        $display("ERROR case %0d: %0d cycles from start to end", number, busy_fall_cycle - start_cycle);
        errors++;
      end
      if (last_write_cycle != busy_fall_cycle - 1) begin
        $display("ERROR case %0d: last write pins in cycle %0d, busy fell at %0d", number, last_write_cycle,
                 busy_fall_cycle);
        errors++;
      end
      if (reads != 2 * GROUPS || writes != 2 * GROUPS) begin
        $display("ERROR case %0d: %0d reads and %0d writes, expected %0d each", number, reads, writes, 2 * GROUPS);
        errors++;
      end

      // a twiddle read issued during the run waits for its end
      if (busy_read != 0) begin
        if (ack_rise_cycle <= busy_fall_cycle || ack_rise_cycle > busy_fall_cycle + 6) begin
          $display("ERROR case %0d: twiddle ack at cycle %0d, busy fell at %0d", number, ack_rise_cycle,
                   busy_fall_cycle);
          errors++;
        end
        if (busy_read_value !== table_words[7]) begin
          $display("ERROR case %0d: twiddle read during run gave %h, expected %h", number, busy_read_value,
                   table_words[7]);
          errors++;
        end
      end

      $display("case %0d: scale %h (then %h after %0d quarter cycles), %0d cycles from start, %0d word mismatches",
               number, scale_value, late_scale, delay, busy_fall_cycle - start_cycle, mismatches);
    end

    if (errors != 0)
      $fatal(1, "FAIL %0d errors", errors);
    $display("PASS POINTS=%0d, %0d cases", POINTS, case_count);
    $finish;
  end

endmodule
