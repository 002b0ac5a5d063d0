// Iterative CORDIC for the per-symbol phasors of both rotators
//
// We serve one 16-bit phase at a time, taking the 30 kHz rotator's request first when both wait.
// The phase is split into a quadrant and an angle in units of 2 pi / 2^18, sixteen rotations run
// one per half cycle from x = 19898, y = 0, and the quadrant then maps (x, y) onto (cos, sin),
// limited to -32767 to 32767. The result stays on the outputs until the next one is done.
module cordic (
  input  logic        clk,
  input  logic        rst,

  input  logic        req30,
  input  logic [15:0] phase30,
  output logic        done30,

  input  logic        req15,
  input  logic [15:0] phase15,
  output logic        done15,

  output logic [15:0] cos_out,
  output logic [15:0] sin_out
);

  localparam logic signed [17:0] X_START = 18'sd19898;

  typedef enum logic [1:0] {
    IDLE,
    ROTATE,
    MAP,
    DONE
  } state_t;

  state_t             state;
  logic               owner15;
  logic [3:0]         iteration;
  logic [1:0]         quadrant;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [18:0] z;

  // angle table
  function automatic logic signed [18:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    return 19'sd32768;
      4'd1:    return 19'sd19344;
      4'd2:    return 19'sd10221;
      4'd3:    return 19'sd5188;
      4'd4:    return 19'sd2604;
      4'd5:    return 19'sd1303;
      4'd6:    return 19'sd652;
      4'd7:    return 19'sd326;
      4'd8:    return 19'sd163;
      4'd9:    return 19'sd81;
      4'd10:   return 19'sd41;
      4'd11:   return 19'sd20;
      4'd12:   return 19'sd10;
      4'd13:   return 19'sd5;
      4'd14:   return 19'sd3;
      default: return 19'sd1;
    endcase
  endfunction

  function automatic logic [15:0] limit(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  // request selection
  logic        take;
  logic        take15;
  logic [15:0] phase;

  assign take = (state == IDLE) && (req30 || req15);
  assign take15 = !req30;
  assign phase = take15 ? phase15 : phase30;

  // one rotation per cycle
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done30 <= 1'b0;
      done15 <= 1'b0;
    end else begin
      done30 <= 1'b0;
      done15 <= 1'b0;
      case (state)
        IDLE: begin
          if (take)
            state <= ROTATE;
        end
        ROTATE: begin
          if (iteration == 4'd15)
            state <= MAP;
        end
        MAP: begin
          state <= DONE;
          done30 <= !owner15;
          done15 <= owner15;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      owner15 <= take15;
      quadrant <= phase[15:14];
      iteration <= 4'd0;
      x <= X_START;
      y <= 18'sd0;
      z <= {3'b000, phase[13:0], 2'b00};
    end else if (state == ROTATE) begin
      iteration <= iteration + 4'd1;
      if (!z[18]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle(iteration);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle(iteration);
      end
    end
  end

  // quadrant mapping
  always_ff @(posedge clk) begin
    if (state == MAP) begin
      case (quadrant)
        2'd0: begin
          cos_out <= limit(x);
          sin_out <= limit(y);
        end
        2'd1: begin
          cos_out <= limit(-y);
          sin_out <= limit(x);
        end
        2'd2: begin
          cos_out <= limit(-x);
          sin_out <= limit(-y);
        end
        default: begin
          cos_out <= limit(y);
          sin_out <= limit(-x);
        end
      endcase
    end
  end

endmodule
