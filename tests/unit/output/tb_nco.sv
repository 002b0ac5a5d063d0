// NCO table, phase rule, restart, shift snapshot and alignment set against the reference
module tb_nco;

  localparam int TICKS = 4600;
  localparam int FIRST = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        xform_start = 1'b0;
  logic [21:0] cfg_nco_shift = '0;
  logic        cfg_aligning = 1'b1;
  logic        nco_start = 1'b0;
  logic        nco_long = 1'b0;
  logic        tick = 1'b0;
  logic [63:0] sample = '0;
  logic [63:0] mix_data;
  logic        mix_start;
  logic [63:0] mix_phasor;

  nco_mixer dut (
    .clk           (clk),
    .rst           (rst),
    .xform_start   (xform_start),
    .cfg_nco_shift (cfg_nco_shift),
    .cfg_aligning      (cfg_aligning),
    .nco_start     (nco_start),
    .nco_long      (nco_long),
    .tick          (tick),
    .mix_start     (mix_start),
    .mix_phasor    (mix_phasor)
  );

  complex_mac u_serial_mac (
    .clk      (clk),
    .rst      (rst),
    .a_start  (1'b0),
    .a_sample (64'd0),
    .a_phasor (64'd0),
    .a_result (),
    .a_done   (),
    .b_start  (mix_start),
    .b_sample (sample),
    .b_phasor (mix_phasor),
    .b_result (mix_data)
  );

  logic [155:0] records [TICKS];
  int half = 0;
  int errors = 0;
  int checked = 0;

  // tick i at half edge FIRST + 18 i; setting, snapshot and symbol start in the period before it
  always @(posedge clk) begin
    int index;
    int offset;
    half <= half + 1;
    if (half == 4)
      rst <= 1'b0;
    index = (half - FIRST + 18) / 18;
    offset = (half - FIRST + 18) % 18;
    tick <= 1'b0;
    if (half >= FIRST && offset == 0 && index <= TICKS) begin
      tick <= 1'b1;
      sample <= records[index - 1][127:64];
    end
    if (half >= FIRST - 18 && index < TICKS) begin
      if (offset == 2) begin
        cfg_nco_shift <= records[index][149:128];
        if (records[index][155])
          cfg_aligning <= 1'b0;
      end
      xform_start <= (offset == 4 || offset == 5) && records[index][154];
      nco_start <= (offset == 8 || offset == 9) && records[index][152];
      nco_long <= (offset == 8 || offset == 9) && records[index][153];
    end
    if (half >= FIRST && (half - FIRST) % 18 == 16 && (half - FIRST) / 18 < TICKS) begin
      checked++;
      if (mix_data !== records[(half - FIRST) / 18][63:0]) begin
        errors++;
        if (errors < 10)
          $display("mismatch tick %0d: got %h expected %h", (half - FIRST) / 18, mix_data,
                   records[(half - FIRST) / 18][63:0]);
      end
    end
  end

  initial begin
    $readmemh("nco.hex", records);
    wait (checked == TICKS);
    if (errors != 0)
      $fatal(1, "FAIL: %0d of %0d mixed words wrong", errors, checked);
    $display("PASS: %0d mixed words", checked);
    $finish;
  end

endmodule
