// Pipelined vectoring CORDIC giving the angle and magnitude of a complex value.
module lrx_cordic_vec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  output logic        out_valid,
  output logic [15:0] out_angle,      // atan2(y, x), turns x 2^16
  output logic [23:0] out_magnitude   // |(x, y)| x 1.6468, unsigned, saturated
);

  localparam int ITERATIONS = 16;
  localparam int GUARD = 2;
  localparam int WIDTH = 24 + 2 + GUARD;  // one bit for the half-turn fold, one for the gain
  localparam int ANGLE_WIDTH = 22;        // turns x 2^20

  // Arc tangent of 2^-i in turns x 2^20
  function automatic logic signed [ANGLE_WIDTH-1:0] arc(input int i);
    case (i)
      0:       arc = 22'sd131072;
      1:       arc = 22'sd77376;
      2:       arc = 22'sd40884;
      3:       arc = 22'sd20753;
      4:       arc = 22'sd10417;
      5:       arc = 22'sd5213;
      6:       arc = 22'sd2607;
      7:       arc = 22'sd1304;
      8:       arc = 22'sd652;
      9:       arc = 22'sd326;
      10:      arc = 22'sd163;
      11:      arc = 22'sd81;
      12:      arc = 22'sd41;
      13:      arc = 22'sd20;
      14:      arc = 22'sd10;
      default: arc = 22'sd5;
    endcase
  endfunction

  logic                          valid [ITERATIONS+1];
  logic signed [WIDTH-1:0]       x [ITERATIONS+1];
  logic signed [WIDTH-1:0]       y [ITERATIONS+1];
  logic signed [ANGLE_WIDTH-1:0] z [ITERATIONS+1];

  // HALF-TURN FOLD
  // A value in the left half-plane is negated and starts from half a turn.
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;

  assign start_x = {{(WIDTH-24-GUARD){in_x[23]}}, in_x, {GUARD{1'b0}}};
  assign start_y = {{(WIDTH-24-GUARD){in_y[23]}}, in_y, {GUARD{1'b0}}};

  always_ff @(posedge clk) begin
    if (in_x[23]) begin
      x[0] <= -start_x;
      y[0] <= -start_y;
      z[0] <= 22'sd524288;
    end else begin
      x[0] <= start_x;
      y[0] <= start_y;
      z[0] <= '0;
    end
  end

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!y[i][WIDTH-1]) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + arc(i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - arc(i);
      end
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end
  end

  // ROUND AND SATURATE
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ANGLE_WIDTH-1:0] angle_rounded;
  logic [WIDTH-1:0]       magnitude_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign angle_rounded = z[ITERATIONS] + 22'sd8;
  assign magnitude_rounded = x[ITERATIONS] + WIDTH'(1 << (GUARD-1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[ITERATIONS];
    end
  end

  always_ff @(posedge clk) begin
    out_angle <= angle_rounded[19:4];
    if (magnitude_rounded[WIDTH-1:24+GUARD] != '0) begin
      out_magnitude <= '1;
    end else begin
      out_magnitude <= magnitude_rounded[24+GUARD-1:GUARD];
    end
  end

endmodule
