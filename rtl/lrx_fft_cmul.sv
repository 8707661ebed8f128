// Pipelined complex multiplier by a twiddle factor, with rounding, two register stages.
module lrx_fft_cmul #(
  parameter int WIDTH_IN = 18,
  parameter int WIDTH_OUT = 19,
  parameter int SHIFT = 0      // extra right shift beyond the factor's 13 fraction bits
) (
  input  logic                        clk,
  input  logic signed [WIDTH_IN-1:0]  in_i,
  input  logic signed [WIDTH_IN-1:0]  in_q,
  input  logic signed [13:0]          coef_c,
  input  logic signed [13:0]          coef_s,
  output logic signed [WIDTH_OUT-1:0] out_i,
  output logic signed [WIDTH_OUT-1:0] out_q
);

  localparam int PRODUCT = WIDTH_IN + 7;
  localparam int SUM = WIDTH_IN + 16;
  localparam int DROP = 13 + SHIFT;

  // FACTOR HALVES
  // Each factor splits into a signed upper and an unsigned lower 7-bit half, so every product is a short one.
  logic signed [6:0] c_high;
  logic signed [7:0] c_low;
  logic signed [6:0] s_high;
  logic signed [7:0] s_low;

  assign c_high = coef_c[13:7];
  assign c_low = {1'b0, coef_c[6:0]};
  assign s_high = coef_s[13:7];
  assign s_low = {1'b0, coef_s[6:0]};

  // PARTIAL PRODUCTS
  logic signed [PRODUCT-1:0] ic_high;
  logic signed [PRODUCT-1:0] ic_low;
  logic signed [PRODUCT-1:0] qs_high;
  logic signed [PRODUCT-1:0] qs_low;
  logic signed [PRODUCT-1:0] is_high;
  logic signed [PRODUCT-1:0] is_low;
  logic signed [PRODUCT-1:0] qc_high;
  logic signed [PRODUCT-1:0] qc_low;

  always_ff @(posedge clk) begin
    ic_high <= in_i * c_high;
    ic_low <= in_i * c_low;
    qs_high <= in_q * s_high;
    qs_low <= in_q * s_low;
    is_high <= in_i * s_high;
    is_low <= in_i * s_low;
    qc_high <= in_q * c_high;
    qc_low <= in_q * c_low;
  end

  // SUMS AND ROUNDING
  localparam logic signed [SUM-1:0] HALF = SUM'(1) <<< (DROP - 1);

  logic signed [SUM-1:0] real_sum;
  logic signed [SUM-1:0] imag_sum;

  assign real_sum = ((SUM'(ic_high) - SUM'(qs_high)) <<< 7) + SUM'(ic_low) - SUM'(qs_low) + HALF;
  assign imag_sum = ((SUM'(is_high) + SUM'(qc_high)) <<< 7) + SUM'(is_low) + SUM'(qc_low) + HALF;

  always_ff @(posedge clk) begin
    out_i <= WIDTH_OUT'(real_sum >>> DROP);
    out_q <= WIDTH_OUT'(imag_sum >>> DROP);
  end

endmodule
