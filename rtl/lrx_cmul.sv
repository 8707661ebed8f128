// Four-product multiplier shared by the weight engine and the combiner's data passes.
module lrx_cmul (
  input  logic               clk,
  input  logic [63:0]        x,      // x3 x2 x1 x0, 16 bits each, signed
  input  logic [63:0]        y,      // y3 y2 y1 y0
  output logic signed [32:0] out_a,  // x0 y0 + x1 y1
  output logic signed [32:0] out_b,  // x2 y2 + x3 y3
  output logic signed [33:0] out_s   // all four products
);

  // OPERAND REGISTERS
  logic signed [15:0] x_reg [4];
  logic signed [15:0] y_reg [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      x_reg[j] <= x[16*j +: 16];
      y_reg[j] <= y[16*j +: 16];
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split at the low byte of y so that one pipeline stage holds half of the array.
  logic signed [24:0] part_low [4];
  logic signed [23:0] part_high [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      part_low[j] <= x_reg[j] * $signed({1'b0, y_reg[j][7:0]});
      part_high[j] <= x_reg[j] * $signed(y_reg[j][15:8]);
    end
  end

  // SUMS
  logic signed [31:0] product [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product[j] = 32'(part_high[j]) * 32'sd256 + 32'(part_low[j]);
    end
  end

  always_ff @(posedge clk) begin
    out_a <= 33'(product[0]) + 33'(product[1]);
    out_b <= 33'(product[2]) + 33'(product[3]);
    out_s <= 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);
  end

endmodule
