// Four-product multiplier shared by the weight engine and the combiner's data passes.
module lrx_cmul (
  input  logic               clk,
  input  logic [63:0]        x,      // x3 x2 x1 x0, 16 bits each, signed
  input  logic [63:0]        y,      // y3 y2 y1 y0
  output logic signed [32:0] out_a,  // x0 y0 + x1 y1
  output logic signed [32:0] out_b,  // x2 y2 + x3 y3
  output logic signed [33:0] out_s   // all four products
);

  localparam int WIDTH = 34;
  localparam int ROWS = 34;          // two products of sixteen rows, the sign corrections, the constant

  // OPERAND REGISTERS
  logic [15:0] x_reg [4];
  logic [15:0] y_reg [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      x_reg[j] <= x[16*j +: 16];
      y_reg[j] <= y[16*j +: 16];
    end
  end

  // PARTIAL PRODUCTS
  // Row k of x y is y[k] x << k, the last row taken as y[15] (~x) plus y[15] because it carries negative weight.
  // Each row is a signed 16-bit value written as its top bit inverted minus 2^15, so all rows are unsigned and the
  // offsets of both products fold into one constant row, -(2^32 - 2^16) modulo 2^34.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(34'h3_0001_0000);

  function automatic logic [16*WIDTH-1:0] product_rows(logic [15:0] multiplicand, logic [15:0] multiplier);
    logic [16*WIDTH-1:0] result;
    logic [15:0]         row;
    result = '0;
    for (int k = 0; k < 16; k++) begin
      row = (k == 15) ? (~multiplicand & {16{multiplier[k]}}) : (multiplicand & {16{multiplier[k]}});
      row[15] = ~row[15];
      result[WIDTH*k +: WIDTH] = WIDTH'(row) << k;
    end
    return result;
  endfunction

  function automatic logic [2*WIDTH-1:0] correction_rows(logic first_sign, logic second_sign);
    logic [WIDTH-1:0] constant_row;
    logic [WIDTH-1:0] sign_row;
    constant_row = OFFSET | (WIDTH'(first_sign) << 15);
    sign_row = WIDTH'(second_sign) << 15;
    return {sign_row, constant_row};
  endfunction

  // PAIR SUMS IN CARRY-SAVE FORM
  logic [ROWS*WIDTH-1:0] pair_rows [2];
  logic [WIDTH-1:0]      pair_sum [2];
  logic [WIDTH-1:0]      pair_carry [2];
  logic [WIDTH-1:0]      sum_reg [2];
  logic [WIDTH-1:0]      carry_reg [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_rows[p] = {correction_rows(y_reg[2*p][15], y_reg[2*p + 1][15]),
                           product_rows(x_reg[2*p + 1], y_reg[2*p + 1]),
                           product_rows(x_reg[2*p], y_reg[2*p])};

    lrx_csa_tree #(
      .ROWS  (ROWS),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (pair_rows[p]),
      .sum   (pair_sum[p]),
      .carry (pair_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sum_reg[p] <= pair_sum[p];
      carry_reg[p] <= pair_carry[p];
    end
  end

  // SUMS
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;

  lrx_csa_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_total (
    .rows  ({carry_reg[1], sum_reg[1], carry_reg[0], sum_reg[0]}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    out_a <= 33'(sum_reg[0] + carry_reg[0]);
    out_b <= 33'(sum_reg[1] + carry_reg[1]);
    out_s <= total_sum + total_carry;
  end

endmodule
