// Channel estimates from the legacy and HT/VHT training fields, and the chain noise on the null bins.
module lrx_chanest #(
  parameter int EST_STAGE = 5                // pipeline stage of every estimate-macro access
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [1:0]   mode,
  input  logic [1:0]   format,
  input  logic [1:0]   bandwidth,

  // beat in the combiner's input register
  input  logic         s0_valid,
  input  logic [7:0]   s0_bin,
  input  logic [15:0]  s0_i,
  input  logic [15:0]  s0_q,
  input  logic [15:0]  s0_pair_i,
  input  logic [15:0]  s0_pair_q,
  input  logic [3:0]   s0_kind,
  input  logic         s0_chain_b,
  input  logic [1:0]   s0_aux,                // [0] LTF number, [1] last LTF of the frame
  input  logic         s0_last,

  // weight macro: {A1, B1} parking in the two-stream case
  output logic         weight_ce,
  output logic         weight_we,
  output logic [127:0] weight_wdata,
  input  logic [63:0]  parked,

  // beat two stages on, for the noise power
  input  logic         s2_valid,
  input  logic [7:0]   s2_bin,
  input  logic [15:0]  s2_i,
  input  logic [15:0]  s2_q,
  input  logic [3:0]   s2_kind,
  input  logic         s2_chain_b,
  input  logic         s2_second,
  output logic [63:0]  power_x,
  output logic [63:0]  power_y,
  input  logic [31:0]  power_result,         // three cycles after the request

  // beat two stages ahead of the estimate write
  input  logic [15:0]  sc_i,
  input  logic [15:0]  sc_q,

  output logic         est_we,
  output logic [7:0]   est_addr,
  output logic [127:0] est_wdata,
  output logic [35:0]  noise_a,
  output logic [35:0]  noise_b,
  output logic         est_done
);

  localparam int SUMS = EST_STAGE - 2;          // stage of the sums, then the signs one stage later
  localparam int COMPUTE = EST_STAGE - 1;

  // TRAINING SEQUENCES
  // IEEE Std 802.11-2016: L-LTF in 17.3.3, HT-LTF in 19.3.9.4.6, VHT-LTF in 21.3.8.3.5.
  // Bit i of each table is set where tone i of the sequence is -1.
  localparam logic [25:0] LTF_LEFT_NEGATIVE = 26'b00001010011000000101001100;
  localparam logic [25:0] LTF_RIGHT_NEGATIVE = 26'b00001010110011111010100110;
  localparam logic [3:0] GAP_40_LOW_NEGATIVE = 4'b0111;
  localparam logic [3:0] GAP_40_HIGH_NEGATIVE = 4'b1001;
  localparam logic [10:0] GAP_80_EDGE_NEGATIVE = 11'b10010100111;
  localparam logic [3:0] GAP_80_LOW_NEGATIVE = 4'b1010;
  localparam logic [3:0] GAP_80_HIGH_NEGATIVE = 4'b0110;

  function automatic int sequence_sign(logic negative);
    return negative ? -1 : 1;
  endfunction

  function automatic int lltf_tone(int k);
    if (k >= -26 && k <= -1) return sequence_sign(LTF_LEFT_NEGATIVE[k + 26]);
    if (k >= 1 && k <= 26) return sequence_sign(LTF_RIGHT_NEGATIVE[k - 1]);
    return 0;
  endfunction

  function automatic int ltf20_tone(int k);
    if (k == -28 || k == -27) return 1;
    if (k == 27 || k == 28) return -1;
    return lltf_tone(k);
  endfunction

  function automatic int ltf40_tone(int k);
    if (k >= -58 && k <= -33) return sequence_sign(LTF_LEFT_NEGATIVE[k + 58]);
    if (k == -32) return 1;
    if (k >= -31 && k <= -6) return sequence_sign(LTF_RIGHT_NEGATIVE[k + 31]);
    if (k >= -5 && k <= -2) return sequence_sign(GAP_40_LOW_NEGATIVE[k + 5]);
    if (k >= 2 && k <= 5) return sequence_sign(GAP_40_HIGH_NEGATIVE[k - 2]);
    if (k >= 6 && k <= 31) return sequence_sign(LTF_LEFT_NEGATIVE[k - 6]);
    if (k == 32) return 1;
    if (k >= 33 && k <= 58) return sequence_sign(LTF_RIGHT_NEGATIVE[k - 33]);
    return 0;
  endfunction

  function automatic int ltf80_tone(int k);
    if (k >= -122 && k <= -97) return sequence_sign(LTF_LEFT_NEGATIVE[k + 122]);
    if (k == -96) return 1;
    if (k >= -95 && k <= -70) return sequence_sign(LTF_RIGHT_NEGATIVE[k + 95]);
    if (k >= -69 && k <= -59) return sequence_sign(GAP_80_EDGE_NEGATIVE[k + 69]);
    if (k >= -58 && k <= -33) return sequence_sign(LTF_LEFT_NEGATIVE[k + 58]);
    if (k == -32) return 1;
    if (k >= -31 && k <= -6) return sequence_sign(LTF_RIGHT_NEGATIVE[k + 31]);
    if (k >= -5 && k <= -2) return sequence_sign(GAP_80_LOW_NEGATIVE[k + 5]);
    if (k >= 2 && k <= 5) return sequence_sign(GAP_80_HIGH_NEGATIVE[k - 2]);
    if (k >= 6 && k <= 31) return sequence_sign(LTF_LEFT_NEGATIVE[k - 6]);
    if (k == 32) return 1;
    if (k >= 33 && k <= 58) return sequence_sign(LTF_RIGHT_NEGATIVE[k - 33]);
    if (k >= 59 && k <= 69) return sequence_sign(GAP_80_EDGE_NEGATIVE[k - 59]);
    if (k >= 70 && k <= 95) return sequence_sign(LTF_LEFT_NEGATIVE[k - 70]);
    if (k == 96) return 1;
    if (k >= 97 && k <= 122) return sequence_sign(LTF_RIGHT_NEGATIVE[k - 97]);
    return 0;
  endfunction

  // Per-bin tables, two bits a bin: bit 0 a tone, bit 1 a negative tone.
  // The legacy pattern repeats in every 20 MHz subchannel (centres -96, -32, 32, 96), a 20 MHz frame sits in the
  // lowest subchannel, a 40 MHz frame in the lowest two.
  function automatic logic [511:0] sign_table(int pattern);
    logic [511:0] table_bits;
    int frequency;
    int tone;
    table_bits = '0;
    for (int b = 0; b < 256; b++) begin
      frequency = (b < 128) ? b : b - 256;
      case (pattern)
        0: tone = lltf_tone((b % 64) - 32);
        1: tone = ltf20_tone(frequency + 96);
        2: tone = ltf40_tone(frequency + 64);
        default: tone = ltf80_tone(frequency);
      endcase
      table_bits[2*b] = (tone != 0);
      table_bits[2*b + 1] = (tone < 0);
    end
    return table_bits;
  endfunction

  localparam logic [511:0] LEGACY_SIGNS = sign_table(0);
  localparam logic [511:0] LTF20_SIGNS = sign_table(1);
  localparam logic [511:0] LTF40_SIGNS = sign_table(2);
  localparam logic [511:0] LTF80_SIGNS = sign_table(3);

  // TAG FIELDS
  localparam logic [3:0] KIND_LTF2 = 4'd1;
  localparam logic [3:0] KIND_HLTF = 4'd5;

  function automatic logic is_null_bin(logic [7:0] bin);
    return (bin == 8'd0) || (bin == 8'd1) || (bin == 8'd255) || (bin >= 8'd123 && bin <= 8'd131);
  endfunction

  function automatic logic signed [15:0] clamp16(logic signed [17:0] value);
    if (value > 18'sd32767) return 16'sd32767;
    if (value < -18'sd32767) return -16'sd32767;
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] half_sum(logic signed [15:0] a, logic signed [15:0] b, logic subtract);
    logic signed [17:0] sum;
    sum = subtract ? (18'(a) - 18'(b)) : (18'(a) + 18'(b));
    return clamp16((sum + 18'sd1) >>> 1);
  endfunction

  function automatic logic [31:0] signed_tone(logic [1:0] sign, logic signed [15:0] re, logic signed [15:0] im);
    logic signed [15:0] out_re;
    logic signed [15:0] out_im;
    out_re = sign[1] ? clamp16(-18'(re)) : clamp16(18'(re));
    out_im = sign[1] ? clamp16(-18'(im)) : clamp16(18'(im));
    return sign[0] ? {out_im, out_re} : 32'd0;
  endfunction

  // INPUT DECODE
  logic       s0_second;
  logic       s0_final;
  logic       s0_estimate;

  assign s0_second = s0_aux[0];

  // The pass that completes the estimate; in a one-chain mode a second HLTF is ignored but may still close it.
  assign s0_final = (s0_kind == KIND_HLTF) & s0_aux[1] & (mode[1] ? s0_chain_b : ~s0_chain_b);

  always_comb begin
    s0_estimate = 1'b0;
    if (s0_kind == KIND_LTF2) begin
      s0_estimate = ~s0_chain_b;
    end else if (s0_kind == KIND_HLTF) begin
      case (mode)
        2'd1: s0_estimate = ~s0_chain_b & ~s0_second;
        2'd2: s0_estimate = s0_chain_b & ~s0_second;
        2'd3: s0_estimate = s0_chain_b & s0_second;
        default: s0_estimate = 1'b0;
      endcase
    end
  end

  // WEIGHT MACRO: A1 AND B1 PARKED BY THE B1 PASS, READ BACK BY THE B2 PASS
  logic two_stream_b;

  assign two_stream_b = s0_valid & (s0_kind == KIND_HLTF) & s0_chain_b & (mode == 2'd3);
  assign weight_ce = two_stream_b;
  assign weight_we = ~s0_second;
  assign weight_wdata = {64'd0, s0_q, s0_i, s0_pair_q, s0_pair_i};

  // ESTIMATE PIPELINE
  logic [COMPUTE:1] stage_valid;
  logic [COMPUTE:1] stage_final;
  logic [COMPUTE:1] stage_write;          // the beat writes an estimate
  logic [1:0]       stage_kind [COMPUTE:1];   // 0 legacy, 1 one LTF, 2 two chains, 3 two streams
  logic [7:0]       stage_bin [COMPUTE:1];
  logic [31:0]      stage_pair [SUMS:1];
  logic [63:0]      parked_stage [SUMS:2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else begin
      for (int s = 2; s <= COMPUTE; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      stage_valid[1] <= s0_valid & (s0_estimate | s0_final);
    end
  end

  always_ff @(posedge clk) begin
    stage_final[1] <= s0_final & s0_last;
    stage_write[1] <= s0_estimate;
    stage_kind[1] <= (s0_kind == KIND_LTF2) ? 2'd0 : ((mode == 2'd1) ? 2'd1 : ((mode == 2'd2) ? 2'd2 : 2'd3));
    stage_bin[1] <= s0_bin;
    stage_pair[1] <= {s0_pair_q, s0_pair_i};
    parked_stage[2] <= parked;
    for (int s = 2; s <= COMPUTE; s++) begin
      stage_final[s] <= stage_final[s-1];
      stage_write[s] <= stage_write[s-1];
      stage_kind[s] <= stage_kind[s-1];
      stage_bin[s] <= stage_bin[s-1];
    end
    for (int s = 2; s <= SUMS; s++) begin
      stage_pair[s] <= stage_pair[s-1];
    end
    for (int s = 3; s <= SUMS; s++) begin
      parked_stage[s] <= parked_stage[s-1];
    end
  end

  // ESTIMATE ARITHMETIC
  // Sums in stage SUMS, training signs in stage COMPUTE. Word layout: {hB1, hB0, hA1, hA0}, each {Q, I};
  // h_rs is chain r, stream s.
  logic signed [15:0]  y_i;
  logic signed [15:0]  y_q;
  logic signed [15:0]  pair_i;
  logic signed [15:0]  pair_q;
  logic signed [15:0]  a1_i;
  logic signed [15:0]  a1_q;
  logic signed [15:0]  b1_i;
  logic signed [15:0]  b1_q;
  logic [127:0]        sums;
  logic [127:0]        sums_reg;
  logic [1:0]          legacy_sign;
  logic [1:0]          frame_sign;
  logic [1:0]          tone_sign;
  logic [127:0]        estimate;

  assign y_i = sc_i;
  assign y_q = sc_q;
  assign pair_i = stage_pair[SUMS][15:0];
  assign pair_q = stage_pair[SUMS][31:16];
  assign a1_i = parked_stage[SUMS][15:0];
  assign a1_q = parked_stage[SUMS][31:16];
  assign b1_i = parked_stage[SUMS][47:32];
  assign b1_q = parked_stage[SUMS][63:48];

  always_comb begin
    case (stage_kind[SUMS])
      2'd0: sums = {96'd0, half_sum(y_q, pair_q, 1'b0), half_sum(y_i, pair_i, 1'b0)};
      2'd1: sums = {96'd0, y_q, y_i};
      2'd2: sums = {32'd0, y_q, y_i, 32'd0, pair_q, pair_i};
      default: sums = {half_sum(b1_q, y_q, 1'b0), half_sum(b1_i, y_i, 1'b0),
                       half_sum(b1_q, y_q, 1'b1), half_sum(b1_i, y_i, 1'b1),
                       half_sum(a1_q, pair_q, 1'b0), half_sum(a1_i, pair_i, 1'b0),
                       half_sum(a1_q, pair_q, 1'b1), half_sum(a1_i, pair_i, 1'b1)};
    endcase
  end

  always_ff @(posedge clk) begin
    sums_reg <= sums;
  end

  // Training signs looked up one stage ahead, beside the sums.
  assign legacy_sign = LEGACY_SIGNS[2*stage_bin[SUMS] +: 2];

  always_comb begin
    if (format == 2'd2 && bandwidth == 2'd2) begin
      frame_sign = LTF80_SIGNS[2*stage_bin[SUMS] +: 2];
    end else if (bandwidth != 2'd0) begin
      frame_sign = LTF40_SIGNS[2*stage_bin[SUMS] +: 2];
    end else begin
      frame_sign = LTF20_SIGNS[2*stage_bin[SUMS] +: 2];
    end
  end

  always_ff @(posedge clk) begin
    tone_sign <= (stage_kind[SUMS] == 2'd0) ? legacy_sign : frame_sign;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      estimate[32*j +: 32] = signed_tone(tone_sign, sums_reg[32*j +: 16], sums_reg[32*j + 16 +: 16]);
    end
  end

  // ESTIMATE WRITE
  logic est_final;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      est_we <= 1'b0;
      est_final <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_we <= stage_valid[COMPUTE] & stage_write[COMPUTE];
      est_final <= stage_valid[COMPUTE] & stage_final[COMPUTE];
      est_done <= est_final;
    end
  end

  always_ff @(posedge clk) begin
    est_addr <= stage_bin[COMPUTE];
    est_wdata <= estimate;
  end

  // NULL-BIN NOISE
  // The first HLTF symbol of each chain is squared on the shared multiplier, three cycles of latency, and the
  // square is registered once more before it is accumulated.
  logic        power_request;
  logic [4:1]  power_valid;
  logic [4:1]  power_chain_b;
  logic [31:0] power_hold;

  assign power_request = s2_valid & (s2_kind == KIND_HLTF) & ~s2_second & is_null_bin(s2_bin);
  assign power_x = power_request ? {32'd0, s2_q, s2_i} : 64'd0;
  assign power_y = power_x;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      power_valid <= '0;
    end else begin
      power_valid <= {power_valid[3:1], power_request};
    end
  end

  always_ff @(posedge clk) begin
    power_chain_b <= {power_chain_b[3:1], s2_chain_b};
    power_hold <= power_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      noise_a <= '0;
      noise_b <= '0;
    end else if (s0_valid && s0_kind == KIND_LTF2) begin
      noise_a <= '0;
      noise_b <= '0;
    end else if (power_valid[4]) begin
      if (power_chain_b[4]) begin
        noise_b <= noise_b + 36'(power_hold);
      end else begin
        noise_a <= noise_a + 36'(power_hold);
      end
    end
  end

endmodule
