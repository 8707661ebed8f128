// Parallel-prefix (Sklansky) adder with carry in, so that wide sums do not map to a ripple chain.
module lrx_fft_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] carry;     // carry out of each bit
  /* verilator lint_on UNUSEDSIGNAL */

  assign half_sum = a ^ b;

  // PREFIX TREE
  always_comb begin
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] generate_next;
    logic [WIDTH-1:0] propagate_next;

    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int l = 0; l < LEVELS; l++) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> l) << l) - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[((i >> l) << l) - 1];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    carry = generate_bits;
  end

  // SUM
  if (WIDTH > 1) begin : wide
    assign sum = half_sum ^ {carry[WIDTH-2:0], carry_in};
  end else begin : narrow
    assign sum = half_sum ^ carry_in;
  end

endmodule
