// Pipelined rotation CORDIC that turns a 12-bit sample by a 16-bit phase, gain and a factor 8 kept in.
module lrx_cordic_rot #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [15:0] in_phase,  // turns x 2^16
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // The sample enters as in x 2^7: a factor 8 for the output scale and four guard bits.
  localparam int WIDTH = 21;
  localparam int ANGLE_WIDTH = 18;  // turns x 2^18
  localparam int GUARD = 4;

  // Arc tangent of 2^-i in turns x 2^18
  function automatic logic signed [ANGLE_WIDTH-1:0] arc(input int i);
    case (i)
      0:       arc = 18'sd32768;
      1:       arc = 18'sd19344;
      2:       arc = 18'sd10221;
      3:       arc = 18'sd5188;
      4:       arc = 18'sd2604;
      5:       arc = 18'sd1303;
      6:       arc = 18'sd652;
      7:       arc = 18'sd326;
      8:       arc = 18'sd163;
      9:       arc = 18'sd81;
      10:      arc = 18'sd41;
      11:      arc = 18'sd20;
      12:      arc = 18'sd10;
      13:      arc = 18'sd5;
      14:      arc = 18'sd3;
      default: arc = 18'sd1;
    endcase
  endfunction

  logic signed [WIDTH-1:0]       x [ITERATIONS+1];
  logic signed [WIDTH-1:0]       y [ITERATIONS+1];
  logic signed [ANGLE_WIDTH-1:0] z [ITERATIONS+1];

  // QUADRANT
  // The nearest multiple of a quarter turn is taken exactly, so the iterations see at most an eighth of a turn.
  logic [1:0]              quadrant;
  logic signed [WIDTH-1:0] scaled_i;
  logic signed [WIDTH-1:0] scaled_q;

  assign quadrant = in_phase[15:14] + {1'b0, in_phase[13]};
  assign scaled_i = {{(WIDTH-19){in_i[11]}}, in_i, 7'd0};
  assign scaled_q = {{(WIDTH-19){in_q[11]}}, in_q, 7'd0};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        x[0] <= scaled_i;
        y[0] <= scaled_q;
      end
      2'd1: begin
        x[0] <= -scaled_q;
        y[0] <= scaled_i;
      end
      2'd2: begin
        x[0] <= -scaled_i;
        y[0] <= -scaled_q;
      end
      default: begin
        x[0] <= scaled_q;
        y[0] <= -scaled_i;
      end
    endcase
    z[0] <= {{(ANGLE_WIDTH-16){in_phase[13]}}, in_phase[13:0], 2'd0};
  end

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!z[i][ANGLE_WIDTH-1]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - arc(i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + arc(i);
      end
    end
  end

  // ROUND AND SATURATE
  logic signed [WIDTH-GUARD:0] rounded_i;
  logic signed [WIDTH-GUARD:0] rounded_q;

  assign rounded_i = (WIDTH-GUARD+1)'((x[ITERATIONS] + (WIDTH)'(1 << (GUARD-1))) >>> GUARD);
  assign rounded_q = (WIDTH-GUARD+1)'((y[ITERATIONS] + (WIDTH)'(1 << (GUARD-1))) >>> GUARD);

  always_ff @(posedge clk) begin
    if (rounded_i > 18'sd32767) begin
      out_i <= 16'h7FFF;
    end else if (rounded_i < -18'sd32768) begin
      out_i <= 16'h8000;
    end else begin
      out_i <= rounded_i[15:0];
    end
    if (rounded_q > 18'sd32767) begin
      out_q <= 16'h7FFF;
    end else if (rounded_q < -18'sd32768) begin
      out_q <= 16'h8000;
    end else begin
      out_q <= rounded_q[15:0];
    end
  end

endmodule
