// Radix-2 single-path delay feedback butterfly with optional -j rotation of the new sample.
module lrx_fft_butterfly #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    phase,      // 0 fills the delay, 1 combines
  input  logic                    rotate,     // new sample times -j
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic signed [WIDTH:0]   delayed_i,
  input  logic signed [WIDTH:0]   delayed_q,
  output logic signed [WIDTH:0]   feed_i,
  output logic signed [WIDTH:0]   feed_q,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  // OPERANDS
  // The -j rotation swaps the new sample's parts and exchanges sum and difference on Q, so no negation can overflow.
  logic signed [WIDTH:0] wide_i;
  logic signed [WIDTH:0] wide_q;
  logic signed [WIDTH:0] operand_i;
  logic signed [WIDTH:0] operand_q;
  logic signed [WIDTH:0] sum_i;
  logic signed [WIDTH:0] sum_q;
  logic signed [WIDTH:0] difference_i;
  logic signed [WIDTH:0] difference_q;

  assign wide_i = (WIDTH+1)'(in_i);
  assign wide_q = (WIDTH+1)'(in_q);
  assign operand_i = rotate ? wide_q : wide_i;
  assign operand_q = rotate ? wide_i : wide_q;

  // ADDERS
  // The delayed operand comes from a register file on the first stages, so the sums use prefix adders.
  logic signed [WIDTH:0] plus_q;
  logic signed [WIDTH:0] minus_q;

  lrx_fft_adder #(.WIDTH(WIDTH+1)) u_sum_i (
    .a        (delayed_i),
    .b        (operand_i),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  lrx_fft_adder #(.WIDTH(WIDTH+1)) u_difference_i (
    .a        (delayed_i),
    .b        (~operand_i),
    .carry_in (1'b1),
    .sum      (difference_i)
  );

  lrx_fft_adder #(.WIDTH(WIDTH+1)) u_plus_q (
    .a        (delayed_q),
    .b        (operand_q),
    .carry_in (1'b0),
    .sum      (plus_q)
  );

  lrx_fft_adder #(.WIDTH(WIDTH+1)) u_minus_q (
    .a        (delayed_q),
    .b        (~operand_q),
    .carry_in (1'b1),
    .sum      (minus_q)
  );

  assign sum_q = rotate ? minus_q : plus_q;
  assign difference_q = rotate ? plus_q : minus_q;

  // DELAY FEED
  assign feed_i = phase ? difference_i : wide_i;
  assign feed_q = phase ? difference_q : wide_q;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_i <= phase ? sum_i : delayed_i;
    out_q <= phase ? sum_q : delayed_q;
  end

endmodule
