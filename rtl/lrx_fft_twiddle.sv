// Twiddle factor ROM for one radix-2^2 stage pair, two register stages deep.
module lrx_fft_twiddle #(
  parameter int LOG_SPAN = 6   // log2 of the stage pair's second delay: 6, 4 or 2
) (
  input  logic               clk,
  input  logic [7:0]         position,   // position of the sample that meets the factor two advances later
  output logic signed [13:0] coef_c,     // real part, 1.0 = 8192
  output logic signed [13:0] coef_s      // imaginary part
);

  // EXPONENT
  // The factor is W256 to the power (h1 + 2 h2) k, scaled to this pair's transform length.
  localparam int SCALE = 6 - LOG_SPAN;

  logic                h1;
  logic                h2;
  logic [LOG_SPAN-1:0] k;
  logic [7:0]          product;
  logic [7:0]          exponent;

  assign h1 = position[LOG_SPAN+1];
  assign h2 = position[LOG_SPAN];
  assign k = position[LOG_SPAN-1:0];
  assign product = (h1 ? 8'(k) : 8'd0) + (h2 ? 8'(k) << 1 : 8'd0);

  always_ff @(posedge clk) begin
    exponent <= product << SCALE;
  end

  // QUARTER-WAVE TABLE
  // Entries are round(8192 cos(2 pi r / 256)) for r = 0..64, with r = 0 capped at 8191 to fit 14 signed bits.
  function automatic logic [12:0] cosine(input logic [6:0] index);
    case (index)
      7'd0: cosine = 13'd8191;
      7'd1: cosine = 13'd8190;
      7'd2: cosine = 13'd8182;
      7'd3: cosine = 13'd8170;
      7'd4: cosine = 13'd8153;
      7'd5: cosine = 13'd8130;
      7'd6: cosine = 13'd8103;
      7'd7: cosine = 13'd8071;
      7'd8: cosine = 13'd8035;
      7'd9: cosine = 13'd7993;
      7'd10: cosine = 13'd7946;
      7'd11: cosine = 13'd7895;
      7'd12: cosine = 13'd7839;
      7'd13: cosine = 13'd7779;
      7'd14: cosine = 13'd7713;
      7'd15: cosine = 13'd7643;
      7'd16: cosine = 13'd7568;
      7'd17: cosine = 13'd7489;
      7'd18: cosine = 13'd7405;
      7'd19: cosine = 13'd7317;
      7'd20: cosine = 13'd7225;
      7'd21: cosine = 13'd7128;
      7'd22: cosine = 13'd7027;
      7'd23: cosine = 13'd6921;
      7'd24: cosine = 13'd6811;
      7'd25: cosine = 13'd6698;
      7'd26: cosine = 13'd6580;
      7'd27: cosine = 13'd6458;
      7'd28: cosine = 13'd6333;
      7'd29: cosine = 13'd6203;
      7'd30: cosine = 13'd6070;
      7'd31: cosine = 13'd5933;
      7'd32: cosine = 13'd5793;
      7'd33: cosine = 13'd5649;
      7'd34: cosine = 13'd5501;
      7'd35: cosine = 13'd5351;
      7'd36: cosine = 13'd5197;
      7'd37: cosine = 13'd5040;
      7'd38: cosine = 13'd4880;
      7'd39: cosine = 13'd4717;
      7'd40: cosine = 13'd4551;
      7'd41: cosine = 13'd4383;
      7'd42: cosine = 13'd4212;
      7'd43: cosine = 13'd4038;
      7'd44: cosine = 13'd3862;
      7'd45: cosine = 13'd3683;
      7'd46: cosine = 13'd3503;
      7'd47: cosine = 13'd3320;
      7'd48: cosine = 13'd3135;
      7'd49: cosine = 13'd2948;
      7'd50: cosine = 13'd2760;
      7'd51: cosine = 13'd2570;
      7'd52: cosine = 13'd2378;
      7'd53: cosine = 13'd2185;
      7'd54: cosine = 13'd1990;
      7'd55: cosine = 13'd1795;
      7'd56: cosine = 13'd1598;
      7'd57: cosine = 13'd1401;
      7'd58: cosine = 13'd1202;
      7'd59: cosine = 13'd1003;
      7'd60: cosine = 13'd803;
      7'd61: cosine = 13'd603;
      7'd62: cosine = 13'd402;
      7'd63: cosine = 13'd201;
      7'd64: cosine = 13'd0;
      default: cosine = 13'd0;
    endcase
  endfunction

  // QUADRANT
  logic [5:0]         angle;
  logic signed [13:0] cos_part;
  logic signed [13:0] sin_part;

  assign angle = exponent[5:0];
  assign cos_part = 14'(cosine({1'b0, angle}));
  assign sin_part = 14'(cosine(7'd64 - 7'(angle)));

  always_ff @(posedge clk) begin
    case (exponent[7:6])
      2'd0: begin
        coef_c <= cos_part;
        coef_s <= -sin_part;
      end
      2'd1: begin
        coef_c <= -sin_part;
        coef_s <= -cos_part;
      end
      2'd2: begin
        coef_c <= -cos_part;
        coef_s <= sin_part;
      end
      default: begin
        coef_c <= sin_part;
        coef_s <= cos_part;
      end
    endcase
  end

endmodule
