// Signal-field demodulator: matched filter, weighted subchannel combining, deinterleaving and soft bits.
module lrx_sig_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_est_i,
  input  logic [15:0] in_est_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  in_tag,              // chain and kind used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_last,
  input  logic [7:0]  sub_weight0,
  input  logic [7:0]  sub_weight1,
  input  logic [7:0]  sub_weight2,
  input  logic [7:0]  sub_weight3,
  input  logic [31:0] signal_sub0,
  input  logic [31:0] signal_sub1,
  input  logic [31:0] signal_sub2,
  input  logic [31:0] signal_sub3,
  output logic        sym_done,
  output logic        sym_qbpsk,
  output logic        vit_valid,
  output logic        vit_first,
  output logic [4:0]  vit_soft0,
  output logic [4:0]  vit_soft1,
  output logic        vit_end
);

  localparam logic [3:0] KIND_LSIG = 4'd2;
  localparam logic [3:0] KIND_SIG1 = 4'd3;
  localparam logic [3:0] KIND_SIG2 = 4'd4;

  // Bin b lies in subchannel {~b[7], b[6]} at offset b[5:0] - 32 from its centre. The result is
  // {data, coded bit}: data subcarrier i (counted from offset -26, pilots and DC skipped)
  // carries coded bit k = 16 (i mod 3) + i / 3, the inverse of the BPSK interleaver.
  function automatic logic [6:0] coded_position(input logic [5:0] position);
    int offset;
    int subcarrier;
    logic [6:0] result;
    result = '0;
    subcarrier = 0;
    for (int index = 6; index <= 58; index++) begin
      offset = index - 32;
      if (offset != 0 && offset != 7 && offset != -7 && offset != 21 && offset != -21) begin
        if (position == 6'(index)) begin
          result = {1'b1, 6'(16 * (subcarrier % 3) + subcarrier / 3)};
        end
        subcarrier++;
      end
    end
    return result;
  endfunction

  // Round half up at 2^shift and saturate to 10 bits. Halving 2 value >> shift plus one rounds at any shift.
  function automatic logic signed [9:0] round_operand(input logic signed [15:0] value, input logic [2:0] shift);
    logic signed [16:0] scaled;
    logic signed [16:0] rounded;
    scaled = $signed({value, 1'b0}) >>> shift;
    rounded = (scaled + 17'sd1) >>> 1;
    if (rounded > 17'sd511) begin
      return 10'sd511;
    end else if (rounded < -17'sd511) begin
      return -10'sd511;
    end
    return rounded[9:0];
  endfunction

  // OPERAND SCALE
  // The operands are scaled to the frame's level, so that the 10-bit datapath keeps its precision from the weakest
  // frame that DETECT takes to full scale. signal_sub is about 1.6 B^2 for a bin RMS of B per part, and the shift is
  // chosen from its leading one m as (m - 11) / 2, between 0 and 6, which puts B at 35 to 71 operand steps with room
  // for channel peaks of 4 B below 511. The sums hold from the frame's second L-LTF symbol to the next frame's.
  function automatic logic [4:0] level_msb(input logic [30:0] value);
    logic [4:0] result;
    result = '0;
    for (int index = 0; index < 31; index++) begin
      if (value[index]) begin
        result = 5'(index);
      end
    end
    return result;
  endfunction

  logic [30:0] level;
  logic [4:0]  level_bit;
  logic [2:0]  operand_shift;

  assign level = signal_sub0[30:0] | signal_sub1[30:0] | signal_sub2[30:0] | signal_sub3[30:0];
  assign level_bit = level_msb(level);

  always_ff @(posedge clk) begin
    if (level_bit < 5'd13) begin
      operand_shift <= 3'd0;
    end else if (level_bit > 5'd23) begin
      operand_shift <= 3'd6;
    end else begin
      operand_shift <= 3'((level_bit - 5'd11) >> 1);
    end
  end

  // INPUT STAGE
  logic [3:0] in_kind;
  logic       in_take;
  logic [6:0] in_position;
  logic [7:0] in_weight;

  assign in_kind = in_tag[6:3];
  assign in_take = in_valid & ~in_tag[7] & ((in_kind == KIND_LSIG) | (in_kind == KIND_SIG1) | (in_kind == KIND_SIG2));
  assign in_position = coded_position(in_bin[5:0]);

  always_comb begin
    case ({~in_bin[7], in_bin[6]})
      2'd0: in_weight = sub_weight0;
      2'd1: in_weight = sub_weight1;
      2'd2: in_weight = sub_weight2;
      default: in_weight = sub_weight3;
    endcase
  end

  // Beats are registered whole ahead of the rounding, whose level shift adds three mux levels, so that the path
  // from the combiner ends at a register.
  logic                beat_take;
  logic                beat_last;
  logic [3:0]          beat_kind;
  logic [6:0]          beat_position;
  logic                beat_group_first;
  logic                beat_group_last;
  logic [7:0]          beat_weight;
  logic [15:0]         beat_i;
  logic [15:0]         beat_q;
  logic [15:0]         beat_est_i;
  logic [15:0]         beat_est_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_take <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_take <= in_take;
      beat_last <= in_take & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      beat_kind <= in_kind;
      beat_position <= in_position;
      beat_group_first <= in_bin[7:6] == 2'b00;
      beat_group_last <= in_bin[7:6] == 2'b11;
      beat_weight <= in_weight;
      beat_i <= in_i;
      beat_q <= in_q;
      beat_est_i <= in_est_i;
      beat_est_q <= in_est_q;
    end
  end

  // ROUNDING
  logic                stage0_valid;
  logic                stage0_last;
  logic [3:0]          stage0_kind;
  logic                stage0_data;
  logic [5:0]          stage0_coded;
  logic                stage0_group_first;
  logic                stage0_group_last;
  logic [7:0]          stage0_weight;
  logic signed [9:0]   sample_i;
  logic signed [9:0]   sample_q;
  logic signed [9:0]   estimate_i;
  logic signed [9:0]   estimate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_last <= 1'b0;
    end else begin
      stage0_valid <= beat_take;
      stage0_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      stage0_kind <= beat_kind;
      stage0_data <= beat_position[6];
      stage0_coded <= beat_position[5:0];
      stage0_group_first <= beat_group_first;
      stage0_group_last <= beat_group_last;
      stage0_weight <= beat_weight;
      sample_i <= round_operand(beat_i, operand_shift);
      sample_q <= round_operand(beat_q, operand_shift);
      estimate_i <= round_operand(beat_est_i, operand_shift);
      estimate_q <= round_operand(beat_est_q, operand_shift);
    end
  end

  // MATCHED FILTER, PARTIAL PRODUCTS
  // z = conj(h) y. Each 10 x 10 product is split at bit 5 of the sample so that
  // the tree fits one cycle; the halves are added in the next stage.
  logic signed [5:0]  sample_i_high;
  logic signed [5:0]  sample_q_high;
  logic signed [5:0]  sample_i_low;
  logic signed [5:0]  sample_q_low;

  assign sample_i_high = 6'($signed(sample_i[9:5]));
  assign sample_q_high = 6'($signed(sample_q[9:5]));
  assign sample_i_low = {1'b0, sample_i[4:0]};
  assign sample_q_low = {1'b0, sample_q[4:0]};

  logic                stage1_valid;
  logic                stage1_last;
  logic [3:0]          stage1_kind;
  logic                stage1_data;
  logic [5:0]          stage1_coded;
  logic                stage1_group_first;
  logic                stage1_group_last;
  logic [7:0]          stage1_weight;
  logic signed [14:0]  product_ii_high;
  logic signed [14:0]  product_ii_low;
  logic signed [14:0]  product_qq_high;
  logic signed [14:0]  product_qq_low;
  logic signed [14:0]  product_iq_high;
  logic signed [14:0]  product_iq_low;
  logic signed [14:0]  product_qi_high;
  logic signed [14:0]  product_qi_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_last <= stage0_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_kind <= stage0_kind;
      stage1_data <= stage0_data;
      stage1_coded <= stage0_coded;
      stage1_group_first <= stage0_group_first;
      stage1_group_last <= stage0_group_last;
      stage1_weight <= stage0_weight;
      product_ii_high <= 15'(estimate_i * sample_i_high);
      product_ii_low <= 15'(estimate_i * sample_i_low);
      product_qq_high <= 15'(estimate_q * sample_q_high);
      product_qq_low <= 15'(estimate_q * sample_q_low);
      product_iq_high <= 15'(estimate_i * sample_q_high);
      product_iq_low <= 15'(estimate_i * sample_q_low);
      product_qi_high <= 15'(estimate_q * sample_i_high);
      product_qi_low <= 15'(estimate_q * sample_i_low);
    end
  end

  // MATCHED FILTER, SUM AND ROUNDING
  // z is rounded at 2^6 into 14 bits; |z| <= 2 x 511^2 keeps it in range without saturation.
  logic signed [19:0] matched_re;
  logic signed [19:0] matched_im;

  assign matched_re = ((20'(product_ii_high) + 20'(product_qq_high)) <<< 5) + 20'(product_ii_low) + 20'(product_qq_low);
  assign matched_im = ((20'(product_iq_high) - 20'(product_qi_high)) <<< 5) + 20'(product_iq_low) - 20'(product_qi_low);

  logic                stage2_valid;
  logic                stage2_last;
  logic [3:0]          stage2_kind;
  logic                stage2_data;
  logic [5:0]          stage2_coded;
  logic                stage2_group_first;
  logic                stage2_group_last;
  logic [7:0]          stage2_weight;
  logic signed [13:0]  filtered_re;
  logic signed [13:0]  filtered_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_kind <= stage1_kind;
      stage2_data <= stage1_data;
      stage2_coded <= stage1_coded;
      stage2_group_first <= stage1_group_first;
      stage2_group_last <= stage1_group_last;
      stage2_weight <= stage1_weight;
      filtered_re <= 14'((matched_re + 20'sd32) >>> 6);
      filtered_im <= 14'((matched_im + 20'sd32) >>> 6);
    end
  end

  // SUBCHANNEL WEIGHT, PARTIAL PRODUCTS
  logic signed [4:0]   weight_high;
  logic signed [4:0]   weight_low;

  assign weight_high = {1'b0, stage2_weight[7:4]};
  assign weight_low = {1'b0, stage2_weight[3:0]};

  logic                stage3_valid;
  logic                stage3_last;
  logic [3:0]          stage3_kind;
  logic                stage3_data;
  logic [5:0]          stage3_coded;
  logic                stage3_group_first;
  logic                stage3_group_last;
  logic signed [17:0]  weighted_re_high;
  logic signed [17:0]  weighted_re_low;
  logic signed [17:0]  weighted_im_high;
  logic signed [17:0]  weighted_im_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_last <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_kind <= stage2_kind;
      stage3_data <= stage2_data;
      stage3_coded <= stage2_coded;
      stage3_group_first <= stage2_group_first;
      stage3_group_last <= stage2_group_last;
      weighted_re_high <= 18'(filtered_re * weight_high);
      weighted_re_low <= 18'(filtered_re * weight_low);
      weighted_im_high <= 18'(filtered_im * weight_high);
      weighted_im_low <= 18'(filtered_im * weight_low);
    end
  end

  // SUBCHANNEL COMBINING
  // The FFT emits bins in bit-reversed order, so the four subchannels of one offset
  // arrive as consecutive beats with b[7:6] = 00, 10, 01, 11. They are summed here
  // and the group is written once, after its fourth beat.
  logic signed [23:0] combine_re;
  logic signed [23:0] combine_im;
  logic signed [23:0] combine_next_re;
  logic signed [23:0] combine_next_im;

  assign combine_next_re = (stage3_group_first ? 24'sd0 : combine_re) + (24'(weighted_re_high) <<< 4) + 24'(weighted_re_low);
  assign combine_next_im = (stage3_group_first ? 24'sd0 : combine_im) + (24'(weighted_im_high) <<< 4) + 24'(weighted_im_low);

  logic                stage4_valid;
  logic                stage4_last;
  logic [3:0]          stage4_kind;
  logic [5:0]          stage4_coded;
  logic signed [23:0]  group_re;
  logic signed [23:0]  group_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_last <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & stage3_group_last & stage3_data;
      stage4_last <= stage3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      combine_re <= combine_next_re;
      combine_im <= combine_next_im;
      stage4_kind <= stage3_kind;
    end
    if (stage3_valid & stage3_group_last) begin
      stage4_coded <= stage3_coded;
      group_re <= combine_next_re;
      group_im <= combine_next_im;
    end
  end

  // MAGNITUDE
  logic [22:0] magnitude_re;
  logic [22:0] magnitude_im;

  assign magnitude_re = 23'(group_re[23] ? -group_re : group_re);
  assign magnitude_im = 23'(group_im[23] ? -group_im : group_im);

  logic         stage5_valid;
  logic         stage5_last;
  logic [3:0]   stage5_kind;
  logic [5:0]   stage5_coded;
  logic         stage5_sign_re;
  logic         stage5_sign_im;
  logic [22:0]  stage5_magnitude_re;
  logic [22:0]  stage5_magnitude_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_last) begin
      stage5_kind <= stage4_kind;
    end
    if (stage4_valid) begin
      stage5_coded <= stage4_coded;
      stage5_sign_re <= group_re[23];
      stage5_sign_im <= group_im[23];
      stage5_magnitude_re <= magnitude_re;
      stage5_magnitude_im <= magnitude_im;
    end
  end

  // FLOATING STORE
  // Each combined value is kept as sign, a 5-bit mantissa |v| >> e and the exponent e
  // (e = 0 below 32, else msb - 4). The output shift S is the smallest with
  // max |v| >> S <= 15, and |v| >> S = mantissa >> (S - e) exactly, so the store
  // loses nothing that the 5-bit soft values keep.
  function automatic logic [4:0] leading_one(input logic [22:0] value);
    logic [4:0] result;
    result = '0;
    for (int index = 0; index < 23; index++) begin
      if (value[index]) begin
        result = 5'(index);
      end
    end
    return result;
  endfunction

  logic [4:0]  msb_re;
  logic [4:0]  msb_im;
  logic [4:0]  exponent_re;
  logic [4:0]  exponent_im;
  logic [4:0]  scale_re;
  logic [4:0]  scale_im;
  logic [4:0]  mantissa_re;
  logic [4:0]  mantissa_im;

  assign msb_re = leading_one(stage5_magnitude_re);
  assign msb_im = leading_one(stage5_magnitude_im);
  assign exponent_re = (stage5_magnitude_re[22:5] == '0) ? 5'd0 : msb_re - 5'd4;
  assign exponent_im = (stage5_magnitude_im[22:5] == '0) ? 5'd0 : msb_im - 5'd4;
  assign scale_re = (stage5_magnitude_re[22:4] == '0) ? 5'd0 : msb_re - 5'd3;
  assign scale_im = (stage5_magnitude_im[22:4] == '0) ? 5'd0 : msb_im - 5'd3;
  assign mantissa_re = 5'(stage5_magnitude_re >> exponent_re);
  assign mantissa_im = 5'(stage5_magnitude_im >> exponent_im);

  logic [10:0] store_re [48];                   // {sign, mantissa, exponent}
  logic [10:0] store_im [48];
  logic [4:0]  shift_re;
  logic [4:0]  shift_im;
  logic [28:0] sum_re;
  logic [28:0] sum_im;
  logic        symbol_open;

  // A new symbol's first group clears the running maxima and sums.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
    end else if (stage5_last) begin
      symbol_open <= 1'b0;
    end else if (stage5_valid) begin
      symbol_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      store_re[stage5_coded] <= {stage5_sign_re, mantissa_re, exponent_re};
      store_im[stage5_coded] <= {stage5_sign_im, mantissa_im, exponent_im};
      if (!symbol_open) begin
        shift_re <= scale_re;
        shift_im <= scale_im;
        sum_re <= 29'(stage5_magnitude_re);
        sum_im <= 29'(stage5_magnitude_im);
      end else begin
        if (scale_re > shift_re) begin
          shift_re <= scale_re;
        end
        if (scale_im > shift_im) begin
          shift_im <= scale_im;
        end
        sum_re <= sum_re + 29'(stage5_magnitude_re);
        sum_im <= sum_im + 29'(stage5_magnitude_im);
      end
    end
  end

  // SYMBOL DECISION
  // L-SIG is BPSK by definition, so its soft bits always come from the real bank;
  // sym_qbpsk still reports the comparison for every symbol.
  logic        symbol_end;
  logic        qbpsk;
  logic        use_imaginary;
  logic [3:0]  stream_kind;
  logic [4:0]  stream_shift;
  logic        streaming;
  logic [4:0]  stream_pair;

  assign qbpsk = sum_im > sum_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_end <= 1'b0;
      sym_done <= 1'b0;
      sym_qbpsk <= 1'b0;
      streaming <= 1'b0;
    end else begin
      symbol_end <= stage5_last;
      sym_done <= symbol_end;
      if (symbol_end) begin
        sym_qbpsk <= qbpsk;
      end
      if (symbol_end) begin
        streaming <= 1'b1;
      end else if (streaming & (stream_pair == 5'd23)) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      use_imaginary <= qbpsk & (stage5_kind != KIND_LSIG);
      stream_kind <= stage5_kind;
      stream_pair <= '0;
    end else if (streaming) begin
      stream_pair <= stream_pair + 5'd1;
    end
    if (symbol_end) begin
      stream_shift <= (qbpsk & (stage5_kind != KIND_LSIG)) ? shift_im : shift_re;
    end
  end

  // SOFT BIT READOUT
  logic [10:0] entry_even;
  logic [10:0] entry_odd;

  assign entry_even = use_imaginary ? store_im[{stream_pair, 1'b0}] : store_re[{stream_pair, 1'b0}];
  assign entry_odd = use_imaginary ? store_im[{stream_pair, 1'b1}] : store_re[{stream_pair, 1'b1}];

  logic        read_valid;
  logic        read_first;
  logic        read_end;
  logic [10:0] read_even;
  logic [10:0] read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= streaming;
    end
  end

  always_ff @(posedge clk) begin
    if (streaming) begin
      read_first <= (stream_pair == 5'd0) & ((stream_kind == KIND_LSIG) | (stream_kind == KIND_SIG1));
      read_end <= (stream_pair == 5'd23) & ((stream_kind == KIND_LSIG) | (stream_kind == KIND_SIG2));
      read_even <= entry_even;
      read_odd <= entry_odd;
    end
  end

  function automatic logic [4:0] soft_value(input logic [10:0] entry, input logic [4:0] shift);
    logic [4:0] distance;
    logic [4:0] magnitude;
    distance = shift - entry[4:0];
    magnitude = (distance > 5'd4) ? 5'd0 : entry[9:5] >> distance;
    return entry[10] ? -magnitude : magnitude;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vit_valid <= 1'b0;
      vit_first <= 1'b0;
      vit_end <= 1'b0;
    end else begin
      vit_valid <= read_valid;
      vit_first <= read_valid & read_first;
      vit_end <= read_valid & read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      vit_soft0 <= soft_value(read_even, stream_shift);
      vit_soft1 <= soft_value(read_odd, stream_shift);
    end
  end

endmodule
