// Vectoring CORDIC giving the angle and magnitude of a complex value, one iteration a cycle.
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
  localparam int GUARD = 8;
  localparam int WIDTH = 24 + 2 + GUARD;  // growth of the fold and the gain, 2.33 at most
  localparam int ANGLE_WIDTH = 22;        // turns x 2^20

  // Arc tangent of 2^-i in turns x 2^20
  function automatic logic signed [ANGLE_WIDTH-1:0] arc(input logic [3:0] i);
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

  // SEQUENCE
  // One iteration a cycle on a single stage: the two users ask once a frame each, so a pipeline would idle.
  logic       busy;
  logic [3:0] iteration;
  logic       finish;
  logic       start;

  assign start = in_valid & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
      finish <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      finish <= busy & (iteration == 4'(ITERATIONS - 1));
      out_valid <= finish;
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy <= (iteration != 4'(ITERATIONS - 1));
        iteration <= iteration + 4'd1;
      end
    end
  end

  // A request while busy would be lost.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && busy))
        else $error("lrx_cordic_vec: request while busy");
    end
  end

  // HALF-TURN FOLD AND ITERATIONS
  // A value in the left half-plane is negated and starts from half a turn.
  logic signed [WIDTH-1:0]       x;
  logic signed [WIDTH-1:0]       y;
  logic signed [ANGLE_WIDTH-1:0] z;
  logic signed [WIDTH-1:0]       start_x;
  logic signed [WIDTH-1:0]       start_y;
  logic signed [WIDTH-1:0]       shifted_x;
  logic signed [WIDTH-1:0]       shifted_y;

  assign start_x = {{(WIDTH-24-GUARD){in_x[23]}}, in_x, {GUARD{1'b0}}};
  assign start_y = {{(WIDTH-24-GUARD){in_y[23]}}, in_y, {GUARD{1'b0}}};
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;

  always_ff @(posedge clk) begin
    if (start) begin
      if (in_x[23]) begin
        x <= -start_x;
        y <= -start_y;
        z <= 22'sd524288;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= '0;
      end
    end else if (busy) begin
      if (!y[WIDTH-1]) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + arc(iteration);
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - arc(iteration);
      end
    end
  end

  // ROUND AND SATURATE
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ANGLE_WIDTH-1:0] angle_rounded;
  logic [WIDTH-1:0]       magnitude_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign angle_rounded = z + 22'sd8;
  assign magnitude_rounded = x + WIDTH'(1 << (GUARD-1));

  always_ff @(posedge clk) begin
    if (finish) begin
      out_angle <= angle_rounded[19:4];
      if (magnitude_rounded[WIDTH-1:24+GUARD] != '0) begin
        out_magnitude <= '1;
      end else begin
        out_magnitude <= magnitude_rounded[24+GUARD-1:GUARD];
      end
    end
  end

endmodule
