// Twiddle memory of one transform engine, shared by the engine's reads and the APB handshake
module twiddle_port #(
  parameter int POINTS = 1024
) (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        rst,
  input  logic        engine_hold,
  output logic        grant,
  output logic        access_active,
  input  logic        engine_read,
  input  logic [7:0]  engine_addr,
  output logic [31:0] engine_rdata,
  input  logic        tw_req,
  input  logic        tw_write,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata,
  output logic        tw_ack,
  output logic [31:0] tw_rdata
);

  // request synchronizer
  logic request;

  cdc_sync u_request_sync (
    .clk (clk),
    .d   (tw_req),
    .q   (request)
  );

  // An access is granted only while the engine neither runs nor waits to start. A start that arrives in
  // the grant cycle waits for the access, which takes three cycles.
  logic access_issue;
  logic access_return;

  assign access_active = access_issue | access_return;
  assign grant = request & !tw_ack & !access_active & !engine_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_issue <= 1'b0;
      access_return <= 1'b0;
    end else begin
      access_issue <= grant;
      access_return <= access_issue;
    end
  end

  // memory pins
  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [31:0] memory_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= grant | engine_read;
      memory_we <= grant & tw_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      memory_addr <= tw_addr;
      memory_wdata <= tw_wdata;
    end else if (engine_read) begin
      memory_addr <= engine_addr;
    end
  end

  if (POINTS == 1024) begin : g_memory
    sram_256x32 twiddle30 (
      .clk   (memory_clk),
      .ce    (memory_ce),
      .we    (memory_we),
      .addr  (memory_addr),
      .wdata (memory_wdata),
      .rdata (engine_rdata)
    );
  end else begin : g_memory
    sram_256x32 twiddle15 (
      .clk   (memory_clk),
      .ce    (memory_ce),
      .we    (memory_we),
      .addr  (memory_addr),
      .wdata (memory_wdata),
      .rdata (engine_rdata)
    );
  end

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (rst)
      tw_ack <= 1'b0;
    else if (access_return)
      tw_ack <= 1'b1;
    else if (!request)
      tw_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_return)
      tw_rdata <= engine_rdata;
  end

endmodule
