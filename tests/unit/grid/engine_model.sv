// Behavioural transform engine: inverts every word of the transform buffer in place
module engine_model #(
  parameter  int POINTS = 1024,
  localparam int WIDTH = POINTS / 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             eng_start,
  input  logic [WIDTH-1:0] eng_rdata,
  output logic             eng_ce,
  output logic             eng_we,
  output logic [7:0]       eng_addr,
  output logic [WIDTH-1:0] eng_wdata,
  output logic             eng_busy,
  output int               transforms
);

  typedef enum logic [1:0] {IDLE, DELAY, RUN} state_t;

  state_t     state;
  logic [2:0] count;
  logic [1:0] step;

  // Busy rises six fast cycles after the start pulse is seen, after the pulse has ended, together with
  // the first read pins. Each word is read at edge t, captured at t + 2 and written back inverted.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      eng_ce     <= 1'b0;
      eng_we     <= 1'b0;
      eng_busy   <= 1'b0;
      transforms <= 0;
    end else begin
      case (state)
        IDLE: begin
          if (eng_start) begin
            state <= DELAY;
            count <= 3'd5;
          end
        end
        DELAY: begin
          if (count == 3'd0) begin
            state    <= RUN;
            step     <= 2'd0;
            eng_busy <= 1'b1;
            eng_ce   <= 1'b1;
            eng_we   <= 1'b0;
            eng_addr <= 8'd0;
          end else begin
            count <= count - 3'd1;
          end
        end
        default: begin
          case (step)
            2'd0: begin
              eng_ce <= 1'b0;
              step   <= 2'd1;
            end
            2'd1: begin
              eng_ce    <= 1'b1;
              eng_we    <= 1'b1;
              eng_wdata <= ~eng_rdata;
              step      <= 2'd2;
            end
            default: begin
              eng_we <= 1'b0;
              step   <= 2'd0;
              if (eng_addr == 8'd255) begin
                eng_ce     <= 1'b0;
                eng_busy   <= 1'b0;
                state      <= IDLE;
                transforms <= transforms + 1;
              end else begin
                eng_ce   <= 1'b1;
                eng_addr <= eng_addr + 8'd1;
              end
            end
          endcase
        end
      endcase
    end
  end

endmodule
