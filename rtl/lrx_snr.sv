// Per-subchannel L-LTF signal and noise sums, signal-field weights and fine carrier offset.
module lrx_snr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_pair_i,
  input  logic [15:0] in_pair_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  in_tag,              // chain and kind used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_last,
  input  logic [15:0] threshold,
  output logic        cordic_req,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  input  logic        cordic_done,
  input  logic [15:0] cordic_angle,
  output logic        done,
  output logic [31:0] signal_sub0,
  output logic [31:0] signal_sub1,
  output logic [31:0] signal_sub2,
  output logic [31:0] signal_sub3,
  output logic [31:0] noise_sub0,
  output logic [31:0] noise_sub1,
  output logic [31:0] noise_sub2,
  output logic [31:0] noise_sub3,
  output logic [3:0]  sub_active,
  output logic [7:0]  sub_weight0,
  output logic [7:0]  sub_weight1,
  output logic [7:0]  sub_weight2,
  output logic [7:0]  sub_weight3,
  output logic        fine_valid,
  output logic [15:0] fine_angle
);

  localparam logic [3:0] KIND_LTF2 = 4'd1;

  // |x| rounded at 2^shift and saturated to 10 bits, with the negation folded into the rounding add.
  function automatic logic [9:0] magnitude_round(input logic signed [16:0] value, input int shift);
    logic [17:0] biased;
    logic [17:0] scaled;
    biased = {1'b0, value ^ {17{value[16]}}} + (18'd1 << (shift - 1)) + {17'd0, value[16]};
    scaled = biased >> shift;
    return (scaled > 18'd1023) ? 10'd1023 : scaled[9:0];
  endfunction

  // FINE CFO OPERANDS
  // The cross-product operands keep OPERAND_BITS of the 16-bit bins: each is rounded half up at 2^OPERAND_SHIFT and
  // saturated symmetrically. The products are then in units of 2^(2 OPERAND_SHIFT), and the cross sums are brought
  // to the correlation's units of 64 by CROSS_SHIFT (a left shift when positive, a rounded right shift otherwise).
  localparam int OPERAND_BITS = 15;
  localparam int OPERAND_SHIFT = 16 - OPERAND_BITS;
  localparam int PRODUCT_BITS = 2 * OPERAND_BITS - 1;
  localparam int CROSS_BITS = PRODUCT_BITS + 1;
  localparam int CROSS_SUM_BITS = CROSS_BITS + 6;
  localparam int CROSS_SHIFT = 2 * OPERAND_SHIFT - 6;
  localparam logic signed [OPERAND_BITS:0] OPERAND_LIMIT = (OPERAND_BITS + 1)'((1 << (OPERAND_BITS - 1)) - 1);

  function automatic logic signed [OPERAND_BITS-1:0] round_operand(input logic signed [15:0] value);
    logic signed [OPERAND_BITS:0] rounded;
    if (OPERAND_SHIFT == 0) begin
      rounded = (OPERAND_BITS + 1)'(value);
    end else begin
      rounded = (OPERAND_BITS + 1)'(($signed(17'(value)) + (17'sd1 <<< (OPERAND_SHIFT - 1))) >>> OPERAND_SHIFT);
    end
    if (rounded > OPERAND_LIMIT) begin
      return OPERAND_LIMIT[OPERAND_BITS-1:0];
    end else if (rounded < -OPERAND_LIMIT) begin
      return -OPERAND_LIMIT[OPERAND_BITS-1:0];
    end
    return rounded[OPERAND_BITS-1:0];
  endfunction

  // A cross sum in the correlation's units of 64
  function automatic logic signed [35:0] cross_scaled(input logic signed [CROSS_SUM_BITS-1:0] value);
    if (CROSS_SHIFT >= 0) begin
      return 36'(value) <<< CROSS_SHIFT;
    end
    return 36'((($signed((CROSS_SUM_BITS + 1)'(value)) + ((CROSS_SUM_BITS + 1)'(1) <<< (-CROSS_SHIFT - 1))) >>>
      (-CROSS_SHIFT)));
  endfunction

  // Half partial-product squarer.
  function automatic logic [19:0] square(input logic [9:0] value);
    logic [19:0] result;
    result = '0;
    for (int row = 0; row < 10; row++) begin
      logic [19:0] partial;
      partial = '0;
      partial[2 * row] = value[row];
      for (int column = row + 1; column < 10; column++) begin
        partial[row + column + 1] = value[row] & value[column];
      end
      result = result + partial;
    end
    return result;
  endfunction

  // INPUT STAGE
  // Y1 is the stored L-LTF1 bin (pair), Y2 the L-LTF2 bin. Occupied offsets -26..26
  // without 0 are bin[5:0] = 6..58 without 32 in every subchannel.
  logic        in_take;
  logic        in_occupied;

  assign in_take = in_valid & ~in_tag[7] & (in_tag[6:3] == KIND_LTF2);
  assign in_occupied = (in_bin[5:0] >= 6'd6) & (in_bin[5:0] <= 6'd58) & (in_bin[5:0] != 6'd32);

  logic               stage0_valid;
  logic               stage0_first;
  logic               stage0_last;
  logic [1:0]         stage0_sub;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [OPERAND_BITS-1:0] first_i;
  logic signed [OPERAND_BITS-1:0] first_q;
  logic signed [OPERAND_BITS-1:0] second_i;
  logic signed [OPERAND_BITS-1:0] second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_first <= 1'b0;
      stage0_last <= 1'b0;
    end else begin
      stage0_valid <= in_take & in_occupied;
      stage0_first <= in_take & (in_bin == 8'd0);
      stage0_last <= in_take & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take & in_occupied) begin
      stage0_sub <= {~in_bin[7], in_bin[6]};
      sum_i <= $signed(in_pair_i) + $signed(in_i);
      sum_q <= $signed(in_pair_q) + $signed(in_q);
      difference_i <= $signed(in_pair_i) - $signed(in_i);
      difference_q <= $signed(in_pair_q) - $signed(in_q);
      first_i <= round_operand(in_pair_i);
      first_q <= round_operand(in_pair_q);
      second_i <= round_operand(in_i);
      second_q <= round_operand(in_q);
    end
  end

  // MAGNITUDES AND CROSS PRODUCTS
  // |Y1+Y2| is kept at 2^6 and |Y1-Y2| at 2^4, 10 bits each, so the squares stay small
  // while the noise keeps its resolution at high SNR.
  logic               stage1_valid;
  logic               stage1_first;
  logic               stage1_last;
  logic [1:0]         stage1_sub;
  logic [9:0]         signal_i;
  logic [9:0]         signal_q;
  logic [9:0]         noise_i;
  logic [9:0]         noise_q;
  logic signed [PRODUCT_BITS-1:0] cross_iq;
  logic signed [PRODUCT_BITS-1:0] cross_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_first <= stage0_first;
      stage1_last <= stage0_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_sub <= stage0_sub;
      signal_i <= magnitude_round(sum_i, 6);
      signal_q <= magnitude_round(sum_q, 6);
      noise_i <= magnitude_round(difference_i, 4);
      noise_q <= magnitude_round(difference_q, 4);
      cross_iq <= PRODUCT_BITS'(first_i * second_q);
      cross_qi <= PRODUCT_BITS'(first_q * second_i);
    end
  end

  // SQUARES
  logic               stage2_valid;
  logic               stage2_first;
  logic               stage2_last;
  logic [1:0]         stage2_sub;
  logic [19:0]        signal_square_i;
  logic [19:0]        signal_square_q;
  logic [19:0]        noise_square_i;
  logic [19:0]        noise_square_q;
  logic signed [CROSS_BITS-1:0] cross_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_sub <= stage1_sub;
      signal_square_i <= square(signal_i);
      signal_square_q <= square(signal_q);
      noise_square_i <= square(noise_i);
      noise_square_q <= square(noise_q);
      cross_term <= CROSS_BITS'(cross_iq) - CROSS_BITS'(cross_qi);
    end
  end

  // SUBCHANNEL SUMS
  // signal_sub = 16 x sum |a|^2 with a = |Y1+Y2| / 64, noise_sub = 2 x sum |d|^2 with
  // d = |Y1-Y2| / 16: both are the exact sums of the specification shifted right by 6.
  logic [26:0]        signal_sum [4];
  logic [26:0]        noise_sum [4];
  logic signed [CROSS_SUM_BITS-1:0] cross_sum [4];

  always_ff @(posedge clk) begin
    if (stage2_first) begin
      for (int sub = 0; sub < 4; sub++) begin
        signal_sum[sub] <= '0;
        noise_sum[sub] <= '0;
        cross_sum[sub] <= '0;
      end
    end else if (stage2_valid) begin
      signal_sum[stage2_sub] <= signal_sum[stage2_sub] + 27'(signal_square_i) + 27'(signal_square_q);
      noise_sum[stage2_sub] <= noise_sum[stage2_sub] + 27'(noise_square_i) + 27'(noise_square_q);
      cross_sum[stage2_sub] <= cross_sum[stage2_sub] + CROSS_SUM_BITS'(cross_term);
    end
  end

  assign signal_sub0 = {1'b0, signal_sum[0], 4'd0};
  assign signal_sub1 = {1'b0, signal_sum[1], 4'd0};
  assign signal_sub2 = {1'b0, signal_sum[2], 4'd0};
  assign signal_sub3 = {1'b0, signal_sum[3], 4'd0};
  assign noise_sub0 = {4'd0, noise_sum[0], 1'b0};
  assign noise_sub1 = {4'd0, noise_sum[1], 1'b0};
  assign noise_sub2 = {4'd0, noise_sum[2], 1'b0};
  assign noise_sub3 = {4'd0, noise_sum[3], 1'b0};

  logic stage3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_last <= 1'b0;
    end else begin
      stage3_last <= stage2_last;
    end
  end

  // ACTIVE SUBCHANNELS
  // 16 signal_sub >= threshold x noise_sub is 128 signal_sum >= threshold x noise_sum. The
  // product is formed MSB first from the threshold's leading one, one bit a cycle.
  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_COMPARE,
    CHECK_COMBINE
  } check_state_t;

  check_state_t check_state;
  logic [1:0]   check_sub;
  logic [3:0]   check_bit;
  logic [34:0]  product;
  logic         product_over;
  logic [3:0]   active;
  logic [3:0]   threshold_msb;
  logic [35:0]  product_next;
  logic         product_over_next;
  logic         combine_start;

  always_comb begin
    threshold_msb = '0;
    for (int index = 0; index < 16; index++) begin
      if (threshold[index]) begin
        threshold_msb = 4'(index);
      end
    end
  end

  assign product_next = {product, 1'b0} + (threshold[check_bit] ? 36'(noise_sum[check_sub]) : 36'd0);
  assign product_over_next = product_over | (product_next[35:34] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state <= CHECK_IDLE;
      combine_start <= 1'b0;
    end else begin
      combine_start <= 1'b0;
      if (stage2_first) begin
        check_state <= CHECK_IDLE;
      end else begin
        case (check_state)
          CHECK_IDLE: begin
            if (stage3_last) begin
              check_state <= CHECK_COMPARE;
            end
          end
          CHECK_COMPARE: begin
            if ((check_bit == 4'd0) & (check_sub == 2'd3)) begin
              check_state <= CHECK_COMBINE;
            end
          end
          default: begin
            if (check_sub == 2'd3) begin
              check_state <= CHECK_IDLE;
              combine_start <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    case (check_state)
      CHECK_IDLE: begin
        check_sub <= '0;
        check_bit <= threshold_msb;
        product <= '0;
        product_over <= 1'b0;
      end
      CHECK_COMPARE: begin
        if (check_bit == 4'd0) begin
          active[check_sub] <= ~product_over_next & ({2'b0, signal_sum[check_sub], 7'd0} >= product_next);
          check_sub <= check_sub + 2'd1;
          check_bit <= threshold_msb;
          product <= '0;
          product_over <= 1'b0;
        end else begin
          check_bit <= check_bit - 4'd1;
          product <= product_next[34:0];
          product_over <= product_over_next;
        end
      end
      default: begin
        check_sub <= check_sub + 2'd1;
      end
    endcase
  end

  // CORRELATION AND SMALLEST NOISE OVER THE ACTIVE SUBCHANNELS
  // Re conj(Y1) Y2 = (|Y1+Y2|^2 - |Y1-Y2|^2) / 4 = 64 (16 signal_sum - noise_sum), and
  // Im = 2^(2 OPERAND_SHIFT) cross_sum, so both are kept in units of 64 (cross_scaled).
  logic signed [35:0] correlation_re;
  logic signed [35:0] correlation_im;
  logic [26:0]        noise_min;
  logic               noise_found;

  always_ff @(posedge clk) begin
    if (check_state == CHECK_IDLE) begin
      correlation_re <= '0;
      correlation_im <= '0;
      noise_found <= 1'b0;
    end else if ((check_state == CHECK_COMBINE) & active[check_sub]) begin
      correlation_re <= correlation_re + 36'({signal_sum[check_sub], 4'd0}) - 36'(noise_sum[check_sub]);
      correlation_im <= correlation_im + cross_scaled(cross_sum[check_sub]);
      noise_found <= 1'b1;
      if (!noise_found | (noise_sum[check_sub] < noise_min)) begin
        noise_min <= noise_sum[check_sub];
      end
    end
  end

  // FINE CARRIER OFFSET
  // The correlation is shifted right until both parts fit 24 bits (by 8 while they
  // are that far out), then its angle comes from the shared vectoring CORDIC. With no
  // active subchannel the angle is 0 and the CORDIC is not asked.
  typedef enum logic [1:0] {
    FINE_IDLE,
    FINE_SCALE,
    FINE_WAIT
  } fine_state_t;

  fine_state_t        fine_state;
  logic signed [35:0] vector_x;
  logic signed [35:0] vector_y;
  logic               fits;
  logic               fits_coarse;

  // A value fits 24 bits when bits 35:23 equal the sign, and fits after a shift by 8 when bits 35:31 do.
  assign fits = (vector_x[35:23] == {13{vector_x[35]}}) & (vector_y[35:23] == {13{vector_y[35]}});
  assign fits_coarse = (vector_x[35:31] == {5{vector_x[35]}}) & (vector_y[35:31] == {5{vector_y[35]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_state <= FINE_IDLE;
      cordic_req <= 1'b0;
      fine_valid <= 1'b0;
    end else begin
      cordic_req <= 1'b0;
      fine_valid <= 1'b0;
      if (stage2_first) begin
        fine_state <= FINE_IDLE;
      end else begin
        case (fine_state)
          FINE_IDLE: begin
            if (combine_start & noise_found) begin
              fine_state <= FINE_SCALE;
            end
            if (combine_start & ~noise_found) begin
              fine_valid <= 1'b1;
            end
          end
          FINE_SCALE: begin
            if (fits) begin
              fine_state <= FINE_WAIT;
              cordic_req <= 1'b1;
            end
          end
          default: begin
            if (cordic_done) begin
              fine_state <= FINE_IDLE;
              fine_valid <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine_start) begin
      vector_x <= correlation_re;
      vector_y <= correlation_im;
    end else if ((fine_state == FINE_SCALE) & ~fits) begin
      vector_x <= fits_coarse ? vector_x >>> 1 : vector_x >>> 8;
      vector_y <= fits_coarse ? vector_y >>> 1 : vector_y >>> 8;
    end
    if ((fine_state == FINE_SCALE) & fits) begin
      cordic_x <= vector_x[23:0];
      cordic_y <= vector_y[23:0];
    end
    if ((fine_state == FINE_WAIT) & cordic_done) begin
      fine_angle <= cordic_angle;
    end else if (combine_start & ~noise_found) begin
      fine_angle <= '0;
    end
  end

  // SUBCHANNEL WEIGHTS
  // weight = min(255, floor(256 reference / noise_sum)) for active subchannels by a
  // restoring division of nine steps; inactive subchannels get 0.
  // The reference is noise_min held to at least 64. Each of a subchannel's 104 rounded noise terms adds about 1/12
  // to its sum, and below 64 that bias of about 9 exceeds the sum's own scatter of sqrt(2/104), so smaller sums are
  // taken as equal rather than as ratios of rounding remainders.
  localparam logic [26:0] NOISE_FLOOR = 27'd64;

  logic [26:0]   noise_reference;

  assign noise_reference = (noise_min < NOISE_FLOOR) ? NOISE_FLOOR : noise_min;
  typedef enum logic [1:0] {
    WEIGHT_IDLE,
    WEIGHT_SELECT,
    WEIGHT_DIVIDE
  } weight_state_t;

  weight_state_t weight_state;
  logic [1:0]    weight_sub;
  logic [3:0]    divide_step;
  logic [27:0]   remainder;
  logic [8:0]    quotient;
  logic          remainder_fits;
  logic [26:0]   remainder_less;
  logic [7:0]    weight_value;

  assign remainder_fits = remainder >= 28'(noise_sum[weight_sub]);
  assign remainder_less = 27'(remainder_fits ? remainder - 28'(noise_sum[weight_sub]) : remainder);
  assign weight_value = quotient[8] ? 8'd255 : quotient[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_state <= WEIGHT_IDLE;
      done <= 1'b0;
      sub_active <= '0;
      sub_weight0 <= '0;
      sub_weight1 <= '0;
      sub_weight2 <= '0;
      sub_weight3 <= '0;
    end else begin
      done <= 1'b0;
      if (stage2_first) begin
        weight_state <= WEIGHT_IDLE;
      end else begin
        case (weight_state)
          WEIGHT_IDLE: begin
            if (combine_start) begin
              weight_state <= WEIGHT_SELECT;
            end
          end
          WEIGHT_SELECT: begin
            if (active[weight_sub]) begin
              weight_state <= WEIGHT_DIVIDE;
            end else begin
              case (weight_sub)
                2'd0: sub_weight0 <= '0;
                2'd1: sub_weight1 <= '0;
                2'd2: sub_weight2 <= '0;
                default: sub_weight3 <= '0;
              endcase
              if (weight_sub == 2'd3) begin
                weight_state <= WEIGHT_IDLE;
                done <= 1'b1;
                sub_active <= active;
              end
            end
          end
          default: begin
            if (divide_step == 4'd9) begin
              case (weight_sub)
                2'd0: sub_weight0 <= weight_value;
                2'd1: sub_weight1 <= weight_value;
                2'd2: sub_weight2 <= weight_value;
                default: sub_weight3 <= weight_value;
              endcase
              if (weight_sub == 2'd3) begin
                weight_state <= WEIGHT_IDLE;
                done <= 1'b1;
                sub_active <= active;
              end else begin
                weight_state <= WEIGHT_SELECT;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    case (weight_state)
      WEIGHT_IDLE: begin
        weight_sub <= '0;
      end
      WEIGHT_SELECT: begin
        divide_step <= '0;
        remainder <= 28'(noise_reference);
        quotient <= '0;
        if (!active[weight_sub]) begin
          weight_sub <= weight_sub + 2'd1;
        end
      end
      default: begin
        if (divide_step == 4'd9) begin
          weight_sub <= weight_sub + 2'd1;
        end else begin
          divide_step <= divide_step + 4'd1;
          quotient <= {quotient[7:0], remainder_fits};
          remainder <= {remainder_less, 1'b0};
        end
      end
    endcase
  end

endmodule
