// Pipelined complex multiplier by a twiddle factor: Booth partial products in carry-save form, then a rounding adder.
module lrx_fft_cmul #(
  parameter int WIDTH_IN = 18,
  parameter int WIDTH_OUT = 19,
  parameter int SHIFT = 0,     // extra right shift beyond the factor's 13 fraction bits
  parameter int KEPT = 2,      // carry-save rows registered between the two stages
  parameter logic [6:0] DIGIT_USE = 7'h7F   // Booth digits that can be nonzero for this stage's factors
) (
  input  logic                        clk,
  input  logic signed [WIDTH_IN-1:0]  in_i,
  input  logic signed [WIDTH_IN-1:0]  in_q,
  input  logic signed [13:0]          coef_c,
  input  logic signed [13:0]          coef_s,
  output logic signed [WIDTH_OUT-1:0] out_i,
  output logic signed [WIDTH_OUT-1:0] out_q
);

  // The output is a truncation of the rounded sum, so the sum is only formed modulo 2^WIDTH.
  localparam int DROP = 13 + SHIFT;
  localparam int WIDTH = DROP + WIDTH_OUT;
  localparam int DIGITS = 7;
  localparam int ROW = WIDTH_IN + 1;

  // DIGIT SELECTION
  // A digit that is zero for every factor of the stage has no row; its neighbours' sign bits skip it.
  function automatic int used_below(input int digit);
    int count;
    count = 0;
    for (int j = 0; j < digit; j++) begin
      count += int'(DIGIT_USE[j]);
    end
    return count;
  endfunction

  function automatic int previous_used(input int digit);
    int found;
    found = -1;
    for (int j = 0; j < digit; j++) begin
      if (DIGIT_USE[j]) begin
        found = j;
      end
    end
    return found;
  endfunction

  localparam int USED = used_below(DIGITS);
  localparam int LAST = previous_used(DIGITS);
  localparam int ROWS = 2 * USED + 3;

  // ROW COUNTS
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int target);
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > target) begin
      count = count - count / 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_to(KEPT);
  localparam int REGISTERED = rows_at(LEVELS);

  // SIGN CORRECTION AND ROUNDING
  // Each partial product is stored with its sign bit inverted (offset by 2^(ROW-1)); one constant row removes the
  // offsets of all the rows and adds half an output LSB.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << (DROP - 1);
    for (int j = 0; j < DIGITS; j++) begin
      if (DIGIT_USE[j]) begin
        total = total - (WIDTH'(1) << (ROW + 2 * j));
      end
    end
    return total;
  endfunction

  // BOOTH PARTIAL PRODUCT
  // Radix-4 digit from three factor bits; invert negates the digit. A negative digit gives the inverted multiple,
  // and its +1 goes into the next row at the digit's position.
  function automatic logic [ROW-1:0] booth_row(input logic signed [WIDTH_IN-1:0] x, input logic [2:0] bits,
                                               input logic invert);
    logic             one;
    logic             two;
    logic             negative;
    logic [ROW-1:0]   multiple;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ invert;
    multiple = one ? ROW'(x) : (two ? ROW'(x) << 1 : '0);
    return (negative ? ~multiple : multiple) ^ (ROW'(1) << (ROW - 1));
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] c_bits;
  logic [14:0] s_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign c_bits = {coef_c, 1'b0};
  assign s_bits = {coef_s, 1'b0};

  // PARTIAL PRODUCT ROWS
  // Part 0 is the real sum in_i c - in_q s, part 1 the imaginary sum in_i s + in_q c.
  // Each element depends only on the level before it; the array is one variable to Verilator.
  /* verilator lint_off UNOPTFLAT */
  logic [WIDTH-1:0] tree [2][LEVELS+1][ROWS];
  /* verilator lint_on UNOPTFLAT */
  /* verilator lint_off UNUSEDSIGNAL */
  logic             negative [2][2][DIGITS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : part
    for (genvar j = 0; j < DIGITS; j++) begin : digit
      assign negative[p][0][j] = (p == 0) ? c_bits[2*j+2] : s_bits[2*j+2];
      assign negative[p][1][j] = (p == 0) ? ~s_bits[2*j+2] : c_bits[2*j+2];

      if (DIGIT_USE[j]) begin : used
        localparam int INDEX = 3 + used_below(j);
        localparam int PREVIOUS = previous_used(j);

        logic [2:0] first_bits;
        logic [2:0] second_bits;

        assign first_bits = (p == 0) ? c_bits[2*j+2:2*j] : s_bits[2*j+2:2*j];
        assign second_bits = (p == 0) ? s_bits[2*j+2:2*j] : c_bits[2*j+2:2*j];

        if (PREVIOUS < 0) begin : lowest
          assign tree[p][0][INDEX] = WIDTH'(booth_row(in_i, first_bits, 1'b0)) << (2 * j);
          assign tree[p][0][INDEX+USED] = WIDTH'(booth_row(in_q, second_bits, p == 0)) << (2 * j);
        end else begin : higher
          assign tree[p][0][INDEX] = (WIDTH'(booth_row(in_i, first_bits, 1'b0)) << (2 * j)) |
                                     (WIDTH'(negative[p][0][PREVIOUS]) << (2 * PREVIOUS));
          assign tree[p][0][INDEX+USED] = (WIDTH'(booth_row(in_q, second_bits, p == 0)) << (2 * j)) |
                                          (WIDTH'(negative[p][1][PREVIOUS]) << (2 * PREVIOUS));
        end
      end
    end

    assign tree[p][0][0] = WIDTH'(negative[p][0][LAST]) << (2 * LAST);
    assign tree[p][0][1] = WIDTH'(negative[p][1][LAST]) << (2 * LAST);
    assign tree[p][0][2] = correction();

    // CARRY-SAVE REDUCTION
    // Rows are taken three at a time into a sum and a carry row; the sparse rows come first so they meet each other.
    for (genvar l = 0; l < LEVELS; l++) begin : level
      localparam int COUNT = rows_at(l);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[p][l][3*g];
        assign y = tree[p][l][3*g+1];
        assign z = tree[p][l][3*g+2];
        assign tree[p][l+1][2*g] = x ^ y ^ z;
        assign tree[p][l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
        assign tree[p][l+1][r-GROUPS] = tree[p][l][r];
      end

      for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : unused
        assign tree[p][l+1][r] = '0;
      end
    end
  end

  // CARRY-SAVE REGISTER
  logic [WIDTH-1:0] kept [2][REGISTERED];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < REGISTERED; r++) begin
        kept[p][r] <= tree[p][LEVELS][r];
      end
    end
  end

  // FINAL ADDITION
  // The registered rows are brought down to two by the same reduction and added by a prefix adder.
  localparam int FINAL_LEVELS = REGISTERED - 2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNOPTFLAT */
  logic [WIDTH-1:0] rest [2][FINAL_LEVELS+1][REGISTERED];
  /* verilator lint_on UNOPTFLAT */

  for (genvar p = 0; p < 2; p++) begin : final_part
    for (genvar r = 0; r < REGISTERED; r++) begin : load
      assign rest[p][0][r] = kept[p][r];
    end

    for (genvar l = 0; l < FINAL_LEVELS; l++) begin : level
      localparam int COUNT = REGISTERED - l;

      assign rest[p][l+1][0] = rest[p][l][0] ^ rest[p][l][1] ^ rest[p][l][2];
      assign rest[p][l+1][1] = ((rest[p][l][0] & rest[p][l][1]) | (rest[p][l][0] & rest[p][l][2]) |
                                (rest[p][l][1] & rest[p][l][2])) << 1;

      for (genvar r = 3; r < COUNT; r++) begin : pass
        assign rest[p][l+1][r-1] = rest[p][l][r];
      end

      assign rest[p][l+1][COUNT-1] = '0;
    end
  end

  lrx_fft_adder #(.WIDTH(WIDTH)) u_real_adder (
    .a        (rest[0][FINAL_LEVELS][0]),
    .b        (rest[0][FINAL_LEVELS][1]),
    .carry_in (1'b0),
    .sum      (real_sum)
  );

  lrx_fft_adder #(.WIDTH(WIDTH)) u_imag_adder (
    .a        (rest[1][FINAL_LEVELS][0]),
    .b        (rest[1][FINAL_LEVELS][1]),
    .carry_in (1'b0),
    .sum      (imag_sum)
  );

  always_ff @(posedge clk) begin
    out_i <= real_sum[WIDTH-1:DROP];
    out_q <= imag_sum[WIDTH-1:DROP];
  end

endmodule
