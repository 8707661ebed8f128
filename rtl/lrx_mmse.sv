// MMSE weight engine: W = (H^H D H + s^2 I)^-1 H^H D per bin on the combiner's shared multipliers.
module lrx_mmse #(
  parameter int CMULS = 2,
  parameter int CLAIM_AHEAD = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    start,
  input  logic [1:0]              mode,
  input  logic [31:0]             lltf_noise,
  input  logic [35:0]             noise_a,
  input  logic [35:0]             noise_b,
  output logic                    busy,
  output logic                    hold_beats,
  output logic                    done,

  output logic                    est_ce,
  output logic [7:0]              est_addr,
  input  logic [127:0]            est_rdata,

  output logic                    weight_ce,
  output logic                    weight_we,
  output logic [7:0]              weight_addr,
  output logic [127:0]            weight_wdata,
  input  logic [127:0]            weight_rdata,

  output logic [CMULS*64-1:0]     unit_x,
  output logic [CMULS*64-1:0]     unit_y,
  input  logic [CMULS*33-1:0]     unit_a,
  input  logic [CMULS*33-1:0]     unit_b,
  input  logic [CMULS*34-1:0]     unit_s
);

  // SCHEDULE
  // Every bin passes five levels, one round each; in a round each level issues its own products for a
  // different bin. Product i goes to unit i % CMULS in round cycle i / CMULS and is taken three cycles later.
  // With e = det H, rho = rho_A rho_B and H' = D H:
  //   det G = rho |e|^2 + s^2 tr(H^H D H) + s^4
  //   W     = (rho conj(e) adj(H) + s^2 H^H D) / det G, which has no cancellation for a badly conditioned H
  //   g_k   = 1 - s^2 G_kk^-1
  localparam int OPS = 20;
  localparam int ISSUE = (OPS + CMULS - 1) / CMULS;
  localparam int ROUND = (ISSUE + 5 > 11) ? ISSUE + 5 : 11;   // the reciprocal takes ten cycles
  localparam int ROUNDS = 262;                     // 256 bins plus the level depth

  // Products whose results pass the longest chains before the boundary are issued first.
  localparam int OP_DET = 0;                       // level 3: rho |e|^2 and s^2 T
  localparam int OP_ER = 1;                        // level 1: det H
  localparam int OP_EI = 2;
  localparam int OP_G00 = 3;                       // level 2: diagonal of G and |e|^2
  localparam int OP_G11 = 4;
  localparam int OP_E2 = 5;
  localparam int OP_C = 6;                         // level 3: rho conj(e)
  localparam int OP_CINV = 7;                      // level 4: rho conj(e) / det, s^2 / det, s^2 rho / det
  localparam int OP_SINV = 8;
  localparam int OP_W = 9;                         // level 5: eight W components, then the gains
  localparam int OP_GAIN = 17;
  localparam int OP_RS0 = 18;                      // level 1: weak row scaling
  localparam int OP_RS1 = 19;

  function automatic int take_cycle(int op);
    return op / CMULS + 3;
  endfunction

  function automatic int unit_of(int op);
    return op % CMULS;
  endfunction

  // NOISE SCALING
  localparam int LLTF_SHIFT = 6;                   // right shift that lrx_snr applies to noise_sub, undone here
  localparam int LLTF_BINS = 52;
  localparam int NULL_BINS = 12;
  localparam int NOISE_FLOOR = 1;
  localparam int NOISE_LIMIT = (1 << 30) - 1;

  // W is stored per bin as 13-bit mantissas with the data pass shift of the bin, so that its precision does not
  // depend on the input level or the noise. The shift is limited to 1..30.
  localparam int MANTISSA_BITS = 12;
  localparam int GUARD_BITS = 2;                   // taken back when the bound was loose
  localparam int SHIFT_MIN = 1;
  localparam int SHIFT_MAX = 30;
  localparam int OUTPUT_SCALE = 9;                 // output = W y x 2^9

  // HELPERS
  function automatic int bit_length36(logic [35:0] value);
    int length;
    length = 0;
    for (int b = 0; b < 36; b++) begin
      if (value[b]) length = b + 1;
    end
    return length;
  endfunction

  function automatic logic signed [15:0] limit16(logic signed [35:0] value);
    if (value < -36'sd32767) return -16'sd32767;
    return value[15:0];
  endfunction

  // Normalized value: mantissa within +-32767, exponent of its weight.
  typedef struct packed {
    logic signed [9:0]  exponent;
    logic signed [15:0] mantissa;
  } real_t;

  typedef struct packed {
    logic signed [9:0]  exponent;
    logic signed [15:0] im;
    logic signed [15:0] re;
  } complex_t;

  // Normalization over two cycles: the shift is found in the first and applied in the second.
  typedef struct packed {
    logic signed [9:0]  exponent;
    logic [4:0]         shift;
    logic signed [35:0] value;
  } real_shift_t;

  typedef struct packed {
    logic signed [9:0]  exponent;
    logic [4:0]         shift;
    logic signed [35:0] im;
    logic signed [35:0] re;
  } complex_shift_t;

  function automatic logic [4:0] norm_shift(logic [35:0] magnitude);
    int shift;
    shift = bit_length36(magnitude) - 15;
    if (shift < 0) shift = 0;
    return 5'(shift);
  endfunction

  function automatic real_shift_t find_real(logic signed [35:0] value, logic signed [9:0] exponent);
    real_shift_t result;
    result.value = value;
    result.exponent = exponent;
    result.shift = norm_shift(value ^ {36{value[35]}});
    return result;
  endfunction

  function automatic complex_shift_t find_complex(logic signed [35:0] re, logic signed [35:0] im,
                                                  logic signed [9:0] exponent);
    complex_shift_t result;
    result.re = re;
    result.im = im;
    result.exponent = exponent;
    result.shift = norm_shift((re ^ {36{re[35]}}) | (im ^ {36{im[35]}}));
    return result;
  endfunction

  function automatic real_t apply_real(real_shift_t found);
    real_t result;
    result.mantissa = limit16(found.value >>> found.shift);
    result.exponent = found.exponent + 10'(found.shift);
    return result;
  endfunction

  function automatic complex_t apply_complex(complex_shift_t found);
    complex_t result;
    result.re = limit16(found.re >>> found.shift);
    result.im = limit16(found.im >>> found.shift);
    result.exponent = found.exponent + 10'(found.shift);
    return result;
  endfunction

  function automatic logic signed [15:0] align(logic signed [15:0] value, logic signed [9:0] distance);
    if (distance > 10'sd15) return value >>> 15;
    return value >>> distance;
  endfunction

  // W component: value x 2^-shift at one fraction bit, then limited to 16 bits.
  function automatic logic signed [34:0] weight_scaled(logic signed [33:0] value, logic signed [9:0] shift);
    if (shift > 10'sd40) return 35'sd0;
    if (shift == 10'sd0) return {value, 1'b0};
    if (shift < 10'sd0) return (value == 34'sd0) ? 35'sd0 : (value[33] ? -35'sh1_0000_0000 : 35'sh1_0000_0000);
    return 35'(value >>> (shift - 10'sd1));
  endfunction

  function automatic logic [15:0] wide_component(logic signed [34:0] scaled);
    if (scaled > 35'sd32767) return 16'sd32767;
    if (scaled < -35'sd32767) return -16'sd32767;
    return scaled[15:0];
  endfunction

  // Mantissa round(value x 2^-(shift + 1)), saturated to 13 bits.
  function automatic logic [12:0] weight_component(logic signed [15:0] wide, logic [1:0] shift);
    logic signed [17:0] rounded;
    rounded = (18'(wide) + (18'sd1 <<< shift)) >>> (shift + 2'd1);
    if (rounded > 18'sd4095) return 13'sd4095;
    if (rounded < -18'sd4095) return -13'sd4095;
    return rounded[12:0];
  endfunction

  function automatic logic [16:0] magnitude17(logic signed [15:0] value);
    return value[15] ? 17'(-17'(value)) : 17'(value);
  endfunction

  // x = value x 2^exponent at 16 fraction bits, limited to 1.0
  function automatic logic [16:0] gain_fraction(logic [32:0] value, logic signed [9:0] exponent);
    logic [47:0] fixed;
    int shift;
    shift = int'(exponent) + 16;
    if (shift >= 16) begin
      fixed = (value == 33'd0) ? 48'd0 : 48'h1_0000;
    end else if (shift >= 0) begin
      fixed = 48'(value) << shift;
    end else if (shift > -40) begin
      fixed = 48'(value) >> (-shift);
    end else begin
      fixed = 48'd0;
    end
    if (fixed > 48'h1_0000) fixed = 48'h1_0000;
    return fixed[16:0];
  endfunction

  // Gain code round(255 (1 - x)) from the remainder 1 - x.
  function automatic logic [7:0] gain_code(logic [16:0] remainder);
    return 8'(((24'(remainder) << 8) - 24'(remainder) + 24'h8000) >> 16);
  endfunction

  // Reciprocal table: 2^29 / d on 32 segments of [2^14, 2^15), linear between the segment ends and lowered by
  // half the chord error so that the error is centred.
  function automatic int recip_node(int i);
    return ((1 << 30) / (16384 + 512 * i) + 1) / 2;
  endfunction

  function automatic int recip_bias(int i);
    int cube;
    cube = (32 + i) * (32 + i) * (32 + i);
    return (131072 + cube / 2) / cube;
  endfunction

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    DIVIDE_A,
    DIVIDE_B,
    DIVIDE_RATIO,
    SCALE,
    RUN
  } state_t;

  state_t      state;
  logic [1:0]  frame_mode;
  logic [5:0]  divide_count;
  logic [47:0] dividend;
  logic [30:0] divisor;
  logic [30:0] remainder;                          // below the divisor
  logic [46:0] quotient;
  logic        divide_last;
  logic [30:0] sigma_a;
  logic [30:0] sigma_b;
  logic [30:0] s2_int;
  logic [15:0] rho;
  logic        weak_a;                           // chain A has the larger noise and gets the weight rho
  logic [15:0] s2_mantissa;
  logic signed [9:0] s2_exponent;
  real_t       s2_rho;                           // s^2 rho, from the multiplier during SCALE
  logic signed [32:0] s2_rho_product;
  real_shift_t        s2_rho_found;
  logic [3:0]  s2_half;                            // ceil(bit length of s^2 / 2)
  logic [2:0]  scale_step;
  logic [4:0]  cycle;
  logic [8:0]  round;
  logic        running;
  logic        boundary;

  assign running = (state == RUN);
  assign boundary = running && (cycle == 5'(ROUND - 1));
  assign busy = (state != IDLE);

  // BEATS DURING THE L-LTF WEIGHTS
  // Mode 0 weights are computed while the signal fields pass, whose beats read the estimate macro too. A beat is held
  // off only when it would reach the macro in a round's cycle 0, and in_ready falls CLAIM_AHEAD cycles ahead of that.
  // The first round's read comes at most that long after the division's last cycle and SCALE.
  logic est_claim;

  assign est_claim = (state == SCALE) || (state != IDLE && divide_last)
                  || (running && cycle == 5'(ROUND - CLAIM_AHEAD) && round < 9'd255);
  assign hold_beats = (frame_mode == 2'd0) ? est_claim : busy;
  assign divide_last = (divide_count == 6'd49);

  function automatic logic [30:0] clamp_noise(logic [47:0] value);
    if (value > 48'(NOISE_LIMIT)) return 31'(NOISE_LIMIT);
    if (value < 48'(NOISE_FLOOR)) return 31'(NOISE_FLOOR);
    return value[30:0];
  endfunction

  // Restoring divider, one quotient bit a cycle for 48 cycles. The clamped quotient is registered in the next
  // cycle and used in the one after, which keeps the clamp and the comparisons out of the step's cycle.
  logic [30:0] quotient_noise;
  logic [46:0] quotient_next;
  logic [31:0] remainder_shifted;
  logic        remainder_fits;
  logic        divide_step;

  assign remainder_shifted = {remainder, dividend[47]};
  assign remainder_fits = (remainder_shifted >= {1'b0, divisor});
  assign quotient_next = {quotient[45:0], remainder_fits};
  assign divide_step = (divide_count < 6'd48);

  always_ff @(posedge clk) begin
    quotient_noise <= clamp_noise({1'b0, quotient});
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || divide_last) begin
      divide_count <= 6'd0;
    end else begin
      divide_count <= divide_count + 6'd1;
    end
    if (divide_step) begin
      remainder <= remainder_fits ? 31'(remainder_shifted - {1'b0, divisor}) : remainder_shifted[30:0];
      quotient <= quotient_next;
      dividend <= {dividend[46:0], 1'b0};
    end
    if (state == IDLE) begin
      remainder <= '0;
      quotient <= '0;
      frame_mode <= mode;
      if (mode == 2'd0) begin
        dividend <= 48'(lltf_noise) << LLTF_SHIFT;
        divisor <= 31'(LLTF_BINS);
      end else begin
        dividend <= 48'(noise_a);
        divisor <= 31'(NULL_BINS);
      end
    end else if (divide_last) begin
      remainder <= '0;
      quotient <= '0;
      if (state == DIVIDE_A) begin
        dividend <= 48'(noise_b);
        divisor <= 31'(NULL_BINS);
      end else begin
        dividend <= (sigma_a > quotient_noise) ? (48'(quotient_noise) << 15) : (48'(sigma_a) << 15);
        divisor <= (sigma_a > quotient_noise) ? sigma_a : quotient_noise;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) state <= DIVIDE_A;
        end
        DIVIDE_A: begin
          if (divide_last) state <= state_t'(frame_mode[1] ? DIVIDE_B : SCALE);
        end
        DIVIDE_B: begin
          if (divide_last) state <= DIVIDE_RATIO;
        end
        DIVIDE_RATIO: begin
          if (divide_last) state <= SCALE;
        end
        SCALE: begin
          if (scale_step == 3'd6) state <= RUN;
        end
        default: begin
          if (boundary && round == 9'(ROUNDS - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // UNIT RESULTS
  logic signed [32:0] result_a [CMULS];
  logic signed [32:0] result_b [CMULS];
  logic signed [33:0] result_s [CMULS];

  always_comb begin
    for (int u = 0; u < CMULS; u++) begin
      result_a[u] = unit_a[33*u +: 33];
      result_b[u] = unit_b[33*u +: 33];
      result_s[u] = unit_s[34*u +: 34];
    end
  end

  // FRAME CONSTANTS
  int s2_length;

  assign s2_length = bit_length36(36'(s2_int));

  always_ff @(posedge clk) begin
    if (state == DIVIDE_A && divide_last) begin
      sigma_a <= quotient_noise;
      s2_int <= quotient_noise;
      rho <= 16'd0;
      weak_a <= 1'b0;
    end
    if (state == DIVIDE_B && divide_last) begin
      sigma_b <= quotient_noise;
    end
    if (state == DIVIDE_RATIO && divide_last) begin
      rho <= (quotient > 47'd32767) ? 16'd32767 : quotient[15:0];
      weak_a <= (sigma_a > sigma_b);
      s2_int <= (sigma_a > sigma_b) ? sigma_b : sigma_a;
    end
    scale_step <= (state == SCALE) ? scale_step + 3'd1 : 3'd0;
    if (state == SCALE && scale_step == 3'd0) begin
      s2_mantissa <= (s2_length > 15) ? 16'(s2_int >> (s2_length - 15)) : 16'(s2_int << (15 - s2_length));
      s2_exponent <= 10'(s2_length - 15);
      s2_half <= 4'((s2_length + 1) / 2);
    end
    if (state == SCALE && scale_step == 3'd4) begin
      s2_rho_product <= result_a[0];
    end
    if (state == SCALE && scale_step == 3'd5) begin
      s2_rho_found <= find_real(36'(s2_rho_product), s2_exponent - 10'sd15);
    end
    if (state == SCALE && scale_step == 3'd6) begin
      s2_rho <= apply_real(s2_rho_found);
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      cycle <= 5'd0;
      round <= 9'd0;
    end else if (boundary) begin
      cycle <= 5'd0;
      round <= round + 9'd1;
    end else begin
      cycle <= cycle + 5'd1;
    end
  end

  // LEVEL 0: ESTIMATE READ AND BLOCK NORMALIZATION
  logic [127:0]       load_word;
  logic [3:0]         load_shift;
  logic [14:0]        load_magnitude;
  logic [14:0]        load_bound;
  int                 load_length;

  assign est_ce = running && cycle == 5'd0 && round < 9'd256;
  assign est_addr = round[7:0];

  always_comb begin
    load_magnitude = '0;
    for (int j = 0; j < 8; j++) begin
      load_magnitude = load_magnitude | (load_word[16*j + 15] ? 15'(-load_word[16*j +: 16]) : load_word[16*j +: 15]);
    end
    load_length = bit_length36(36'(load_bound));
    if (int'(s2_half) > load_length) load_length = int'(s2_half);
  end

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) load_word <= est_rdata;
    if (cycle == 5'd2) load_bound <= load_magnitude;
    if (cycle == 5'd3) load_shift <= 4'(15 - load_length);
  end

  // LEVEL 1: WEAK ROW x rho, det H
  logic signed [15:0] l1_h [8];                   // A0 i q, A1 i q, B0 i q, B1 i q
  logic [3:0]         l1_k;
  logic signed [15:0] l1_weak [4];
  logic signed [15:0] res_row [4];
  logic signed [33:0] res_det_re;
  logic signed [33:0] res_det_im;

  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int j = 0; j < 8; j++) begin
        l1_h[j] <= load_word[16*j +: 16] << load_shift;
      end
      l1_k <= load_shift;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      l1_weak[j] = weak_a ? l1_h[j] : l1_h[4 + j];
    end
  end

  function automatic logic signed [15:0] round15(logic signed [32:0] value);
    return 16'((value + 33'sd16384) >>> 15);
  endfunction

  // LEVEL 2: DIAGONAL OF G AND |det H|^2
  logic signed [15:0] l2_h [8];
  logic signed [15:0] l2_row [4];
  logic signed [15:0] l2_hp [8];                  // H' = D H (weak row scaled)
  complex_t           l2_det;
  complex_t           det_norm;
  complex_shift_t     det_found;
  logic [3:0]         l2_k;
  logic [30:0]        l2_s2;                      // s^2 in the block's units
  logic signed [35:0] res_g00;
  logic signed [35:0] res_g11;
  logic signed [35:0] res_e2;
  logic signed [9:0]  res_e2_exponent;
  logic signed [35:0] trace_sum;
  logic signed [35:0] diagonal_sum;
  logic signed [35:0] g00_sum;
  logic signed [35:0] g11_sum;
  real_t              g00_norm;
  real_t              g11_norm;
  real_t              trace_norm;
  real_t              e2_norm;
  real_shift_t        g00_found;
  real_shift_t        g11_found;
  real_shift_t        trace_found;
  real_shift_t        e2_found;

  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int j = 0; j < 8; j++) begin
        l2_h[j] <= l1_h[j];
      end
      for (int j = 0; j < 4; j++) begin
        l2_row[j] <= res_row[j];
      end
      l2_det <= det_norm;
      l2_k <= l1_k;
      l2_s2 <= s2_int << (2 * l1_k);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      l2_hp[j] = weak_a ? l2_row[j] : l2_h[j];
      l2_hp[4 + j] = weak_a ? l2_h[4 + j] : l2_row[j];
    end
  end

  // The products are taken raw and s^2 is added in the following cycles: G_kk = product + s^2,
  // T = G00 + G11 - s^2.
  always_ff @(posedge clk) begin
    det_found <= find_complex(36'(res_det_re), 36'(res_det_im), 10'sd0);
    det_norm <= apply_complex(det_found);
    g00_sum <= res_g00 + 36'(l2_s2);
    g11_sum <= res_g11 + 36'(l2_s2);
    diagonal_sum <= res_g00 + res_g11;
    trace_sum <= diagonal_sum + 36'(l2_s2);
    g00_found <= find_real(g00_sum, 10'sd0);
    g11_found <= find_real(g11_sum, 10'sd0);
    trace_found <= find_real(trace_sum, 10'sd0);
    e2_found <= find_real(res_e2, res_e2_exponent);
    g00_norm <= apply_real(g00_found);
    g11_norm <= apply_real(g11_found);
    trace_norm <= apply_real(trace_found);
    e2_norm <= apply_real(e2_found);
  end

  // LEVEL 3: DETERMINANT, RECIPROCAL AND rho conj(e)
  real_t              l3_g00;
  real_t              l3_g11;
  real_t              l3_trace;
  real_t              l3_e2;
  complex_t           l3_det;
  logic [3:0]         l3_k;
  logic [30:0]        det_term1;
  logic [30:0]        det_term2;
  logic signed [9:0]  det_exponent1;
  logic signed [9:0]  det_exponent2;
  logic [31:0]        det_sum;
  logic signed [9:0]  det_sum_exponent;
  logic [13:0]        det_fraction;               // mantissa in [2^14, 2^15) without its leading one
  logic signed [9:0]  det_exponent;
  logic [16:0]        recip_base;
  logic [9:0]         recip_slope;
  logic [8:0]         recip_fraction;
  logic signed [9:0]  recip_exponent;
  real_t              res_inv;
  complex_t           res_c;

  always_ff @(posedge clk) begin
    if (boundary) begin
      l3_g00 <= g00_norm;
      l3_g11 <= g11_norm;
      l3_trace <= trace_norm;
      l3_e2 <= e2_norm;
      l3_det <= l2_det;
      l3_k <= l2_k;
    end
  end

  // det G = rho |e|^2 + s^2 T: both terms are positive, so a two-term alignment suffices.
  logic signed [9:0] det_distance;
  int                det_length;
  logic [19:0]       recip_step;
  logic [16:0]       recip_start;
  logic signed [9:0] recip_exponent_late;
  logic [16:0]       recip_value;

  assign det_length = bit_length36(36'(det_sum));
  assign recip_value = recip_start - 17'(recip_step >> 9);

  // Interpolation product slope x fraction, reduced in carry-save form.
  logic [9*19-1:0] step_rows;
  logic [18:0]     step_sum;
  logic [18:0]     step_carry;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      step_rows[19*k +: 19] = recip_fraction[k] ? (19'(recip_slope) << k) : 19'd0;
    end
  end

  lrx_csa_tree #(
    .ROWS  (9),
    .WIDTH (19)
  ) u_step_tree (
    .rows  (step_rows),
    .sum   (step_sum),
    .carry (step_carry)
  );

  // The smaller term is aligned in one cycle and added in the next.
  logic [31:0]       det_larger;
  logic [31:0]       det_aligned;
  logic signed [9:0] det_aligned_exponent;

  always_ff @(posedge clk) begin
    if (det_distance >= 0) begin
      det_larger <= 32'(det_term1);
      det_aligned <= (det_distance > 10'sd31) ? 32'd0 : (32'(det_term2) >> det_distance);
      det_aligned_exponent <= det_exponent1;
    end else begin
      det_larger <= 32'(det_term2);
      det_aligned <= (det_distance < -10'sd31) ? 32'd0 : (32'(det_term1) >> (-det_distance));
      det_aligned_exponent <= det_exponent2;
    end
    det_sum <= det_larger + det_aligned;
    det_sum_exponent <= det_aligned_exponent;
    det_fraction <= 14'(det_sum >> (det_length - 15));
    det_exponent <= det_sum_exponent + 10'(det_length - 15);
    recip_fraction <= det_fraction[8:0];
    recip_exponent <= -10'sd29 - det_exponent;
    recip_step <= 20'(step_sum + step_carry);
    recip_start <= recip_base;
    recip_exponent_late <= recip_exponent;
    recip_base <= '0;
    recip_slope <= '0;
    for (int i = 0; i < 32; i++) begin
      if (det_fraction[13:9] == 5'(i)) begin
        recip_base <= 17'(recip_node(i) - recip_bias(i));
        recip_slope <= 10'(recip_node(i) - recip_node(i + 1));
      end
    end
    if (cycle == 5'(take_cycle(OP_DET) + 6)) begin
      res_inv.mantissa <= (recip_value > 17'd32767) ? 16'sd32767 : 16'(recip_value);
      res_inv.exponent <= recip_exponent_late;
    end
  end

  // LEVEL 4: SCALING BY 1 / det G
  real_t              l4_inv;
  real_t              l4_g00;
  real_t              l4_g11;
  complex_t           l4_c;
  logic [3:0]         l4_k;
  complex_t           res_cinv;
  real_t              res_sinv;
  real_t              res_srinv;

  always_ff @(posedge clk) begin
    if (boundary) begin
      l4_inv <= res_inv;
      l4_g00 <= l3_g00;
      l4_g11 <= l3_g11;
      l4_c <= res_c;
      l4_k <= l3_k;
    end
  end

  // NORMALIZED PRODUCTS
  logic signed [32:0] product_c_re;
  logic signed [32:0] product_c_im;
  logic signed [32:0] product_cinv_re;
  logic signed [32:0] product_cinv_im;
  logic signed [32:0] product_sinv;
  logic signed [32:0] product_srinv;

  complex_shift_t     c_found;
  complex_shift_t     cinv_found;
  real_shift_t        sinv_found;
  real_shift_t        srinv_found;

  always_ff @(posedge clk) begin
    c_found <= find_complex(36'(product_c_re), 36'(product_c_im), l3_det.exponent - 10'sd15);
    cinv_found <= find_complex(36'(product_cinv_re), 36'(product_cinv_im), l4_c.exponent + l4_inv.exponent);
    sinv_found <= find_real(36'(product_sinv), s2_exponent + 10'(2 * l4_k) + l4_inv.exponent);
    srinv_found <= find_real(36'(product_srinv), s2_rho.exponent + 10'(2 * l4_k) + l4_inv.exponent);
    res_c <= apply_complex(c_found);
    res_cinv <= apply_complex(cinv_found);
    res_sinv <= apply_real(sinv_found);
    res_srinv <= apply_real(srinv_found);
  end

  // LEVEL 5: W AND THE GAINS
  logic signed [15:0] l5_c_re;                    // rho conj(e) / det, aligned to l5_exponent
  logic signed [15:0] l5_c_im;
  logic signed [15:0] l5_s_a;                     // s^2 rho_A / det
  logic signed [15:0] l5_s_b;                     // s^2 rho_B / det
  logic signed [9:0]  l5_exponent;
  real_t              l5_sinv;
  real_t              l5_g00;
  real_t              l5_g11;
  logic signed [15:0] l5_h [8];
  logic [3:0]         l5_k;
  logic signed [9:0]  common_exponent;
  logic signed [15:0] aligned_c_re;
  logic signed [15:0] aligned_c_im;
  logic signed [15:0] aligned_s;
  logic signed [15:0] aligned_sr;
  logic signed [9:0]  aligned_exponent;
  logic signed [15:0] res_wide [8];               // W at one fraction bit, up to GUARD_BITS too wide
  logic [15:0]        wide_magnitude;
  logic [1:0]         fine_shift;
  logic [12:0]        res_w [8];
  logic [4:0]         res_shift;                  // data pass shift of the bin
  logic [16:0]        res_gain0;                  // s^2 G_kk^-1 at 16 fraction bits
  logic [16:0]        res_gain1;

  // Common exponent in one cycle, the aligned values in the next, both ahead of the boundary.
  always_ff @(posedge clk) begin
    common_exponent <= res_cinv.exponent;
    if (res_sinv.exponent > res_cinv.exponent && res_sinv.exponent >= res_srinv.exponent) begin
      common_exponent <= res_sinv.exponent;
    end
    if (res_srinv.exponent > res_cinv.exponent && res_srinv.exponent > res_sinv.exponent) begin
      common_exponent <= res_srinv.exponent;
    end
    aligned_c_re <= align(res_cinv.re, common_exponent - res_cinv.exponent);
    aligned_c_im <= align(res_cinv.im, common_exponent - res_cinv.exponent);
    aligned_s <= align(res_sinv.mantissa, common_exponent - res_sinv.exponent);
    aligned_sr <= align(res_srinv.mantissa, common_exponent - res_srinv.exponent);
    aligned_exponent <= common_exponent;
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      l5_c_re <= aligned_c_re;
      l5_c_im <= aligned_c_im;
      l5_s_a <= weak_a ? aligned_sr : aligned_s;
      l5_s_b <= weak_a ? aligned_s : aligned_sr;
      l5_exponent <= aligned_exponent;
      l5_sinv <= res_sinv;
      l5_g00 <= l4_g00;
      l5_g11 <= l4_g11;
      for (int j = 0; j < 8; j++) begin
        l5_h[j] <= weight_rdata[16*j +: 16];
      end
      l5_k <= l4_k;
    end
  end

  // WRITE-BACK WORD
  logic [127:0] write_word;
  logic         one_stream;
  logic [7:0]   gain_code0;
  logic [7:0]   gain_code1;

  logic [16:0]  gain_remainder0;
  logic [16:0]  gain_remainder1;

  always_ff @(posedge clk) begin
    gain_remainder0 <= 17'h1_0000 - res_gain0;
    gain_remainder1 <= 17'h1_0000 - res_gain1;
    gain_code0 <= gain_code(gain_remainder0);
    gain_code1 <= gain_code(gain_remainder1);
  end

  assign one_stream = (frame_mode != 2'd3);

  // The results of a bin hold until the next bin's are taken, later than cycle 0 of the next round.
  always_comb begin
    write_word[51:0] = {res_w[3], res_w[2], res_w[1], res_w[0]};
    write_word[103:52] = one_stream ? 52'd0 : {res_w[7], res_w[6], res_w[5], res_w[4]};
    write_word[108:104] = res_shift;
    write_word[111:109] = 3'd0;
    write_word[119:112] = gain_code0;
    write_word[127:120] = one_stream ? 8'd0 : gain_code1;
  end

  // WEIGHT MACRO
  // Cycle 0 writes W of the bin that left level 5, cycle 1 parks H of the bin in level 2, the cycle before the
  // boundary reads it back for the bin that enters level 5.
  always_comb begin
    weight_ce = 1'b0;
    weight_we = 1'b0;
    weight_addr = 8'(round - 9'd6);
    weight_wdata = write_word;
    if (running) begin
      if (cycle == 5'd0 && round >= 9'd6) begin
        weight_ce = 1'b1;
        weight_we = 1'b1;
      end
      if (cycle == 5'd1 && round >= 9'd2 && round < 9'd258) begin
        weight_ce = 1'b1;
        weight_we = 1'b1;
        weight_addr = 8'(round - 9'd2);
        for (int j = 0; j < 8; j++) begin
          weight_wdata[16*j +: 16] = l2_h[j];
        end
      end
      if (cycle == 5'(ROUND - 2) && round >= 9'd4 && round < 9'd260) begin
        weight_ce = 1'b1;
        weight_addr = 8'(round - 9'd4);
      end
    end
  end

  // OPERANDS
  logic [63:0] op_x [OPS];
  logic [63:0] op_y [OPS];

  function automatic logic [63:0] pack4(logic signed [15:0] v0, logic signed [15:0] v1, logic signed [15:0] v2,
                                        logic signed [15:0] v3);
    return {v3, v2, v1, v0};
  endfunction

  // adj(H) entries for stream k and chain r: (0,A) hB1, (0,B) -hA1, (1,A) -hB0, (1,B) hA0
  logic signed [15:0] adjoint [2][2][2];          // [stream][chain][re, im]
  logic signed [15:0] scale_of_chain [2];

  always_comb begin
    adjoint[0][0][0] = l5_h[6];
    adjoint[0][0][1] = l5_h[7];
    adjoint[0][1][0] = -l5_h[2];
    adjoint[0][1][1] = -l5_h[3];
    adjoint[1][0][0] = -l5_h[4];
    adjoint[1][0][1] = -l5_h[5];
    adjoint[1][1][0] = l5_h[0];
    adjoint[1][1][1] = l5_h[1];
    scale_of_chain[0] = l5_s_a;
    scale_of_chain[1] = l5_s_b;
  end

  always_comb begin
    // level 1
    op_x[OP_RS0] = pack4(rho, 16'sd0, rho, 16'sd0);
    op_y[OP_RS0] = pack4(l1_weak[0], 16'sd0, l1_weak[1], 16'sd0);
    op_x[OP_RS1] = pack4(rho, 16'sd0, rho, 16'sd0);
    op_y[OP_RS1] = pack4(l1_weak[2], 16'sd0, l1_weak[3], 16'sd0);
    op_x[OP_ER] = pack4(l1_h[0], -l1_h[1], -l1_h[2], l1_h[3]);
    op_y[OP_ER] = pack4(l1_h[6], l1_h[7], l1_h[4], l1_h[5]);
    op_x[OP_EI] = pack4(l1_h[0], l1_h[1], -l1_h[2], -l1_h[3]);
    op_y[OP_EI] = pack4(l1_h[7], l1_h[6], l1_h[5], l1_h[4]);

    // level 2
    op_x[OP_G00] = pack4(l2_h[0], l2_h[1], l2_h[4], l2_h[5]);
    op_y[OP_G00] = pack4(l2_hp[0], l2_hp[1], l2_hp[4], l2_hp[5]);
    op_x[OP_G11] = pack4(l2_h[2], l2_h[3], l2_h[6], l2_h[7]);
    op_y[OP_G11] = pack4(l2_hp[2], l2_hp[3], l2_hp[6], l2_hp[7]);
    op_x[OP_E2] = pack4(l2_det.re, l2_det.im, 16'sd0, 16'sd0);
    op_y[OP_E2] = pack4(l2_det.re, l2_det.im, 16'sd0, 16'sd0);

    // level 3
    op_x[OP_DET] = pack4(rho, 16'sd0, s2_mantissa, 16'sd0);
    op_y[OP_DET] = pack4(l3_e2.mantissa, 16'sd0, l3_trace.mantissa, 16'sd0);
    op_x[OP_C] = pack4(rho, 16'sd0, rho, 16'sd0);
    op_y[OP_C] = pack4(l3_det.re, 16'sd0, -l3_det.im, 16'sd0);

    // level 4
    op_x[OP_CINV] = pack4(l4_c.re, 16'sd0, l4_c.im, 16'sd0);
    op_y[OP_CINV] = pack4(l4_inv.mantissa, 16'sd0, l4_inv.mantissa, 16'sd0);
    op_x[OP_SINV] = pack4(s2_mantissa, 16'sd0, s2_rho.mantissa, 16'sd0);
    op_y[OP_SINV] = pack4(l4_inv.mantissa, 16'sd0, l4_inv.mantissa, 16'sd0);

    // level 5: W[k][r] = c adj(H)[k][r] + s_r conj(h_rk), stream k, chain r
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < 2; r++) begin
        op_x[OP_W + 4*k + 2*r] = pack4(l5_c_re, -l5_c_im, scale_of_chain[r], 16'sd0);
        op_y[OP_W + 4*k + 2*r] = pack4(adjoint[k][r][0], adjoint[k][r][1], l5_h[4*r + 2*k], 16'sd0);
        op_x[OP_W + 4*k + 2*r + 1] = pack4(l5_c_re, l5_c_im, -scale_of_chain[r], 16'sd0);
        op_y[OP_W + 4*k + 2*r + 1] = pack4(adjoint[k][r][1], adjoint[k][r][0], l5_h[4*r + 2*k + 1], 16'sd0);
      end
    end
    op_x[OP_GAIN] = pack4(l5_sinv.mantissa, 16'sd0, l5_sinv.mantissa, 16'sd0);
    op_y[OP_GAIN] = pack4(l5_g11.mantissa, 16'sd0, l5_g00.mantissa, 16'sd0);
  end

  // Issue slots, one-hot and registered from the next state and cycle, so that the operand selects leave a register
  // of their own. Decoded from state and cycle in the same cycle (run r07), the select took a 43-load buffer of 163 ps
  // on the worst setup path at SS, from u_mmse.state into the multipliers' input registers.
  logic [ISSUE-1:0] issue_slot;                    // issue_slot[c] == running && cycle == c
  logic             scale_issue;                   // scale_issue == (state == SCALE && scale_step == 1)
  logic             running_next;
  logic [4:0]       cycle_next;

  assign running_next = (state == SCALE && scale_step == 3'd6) || (running && !(boundary && round == 9'(ROUNDS - 1)));
  assign cycle_next = (!running || boundary) ? 5'd0 : cycle + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_slot <= '0;
      scale_issue <= 1'b0;
    end else begin
      for (int c = 0; c < ISSUE; c++) begin
        issue_slot[c] <= running_next && cycle_next == 5'(c);
      end
      scale_issue <= (state == SCALE && scale_step == 3'd0);
    end
  end

  always_comb begin
    unit_x = '0;
    unit_y = '0;
    for (int i = 0; i < OPS; i++) begin
      if (issue_slot[i / CMULS]) begin
        unit_x[64*unit_of(i) +: 64] = unit_x[64*unit_of(i) +: 64] | op_x[i];
        unit_y[64*unit_of(i) +: 64] = unit_y[64*unit_of(i) +: 64] | op_y[i];
      end
    end
    if (scale_issue) begin
      unit_x[63:0] = pack4(s2_mantissa, 16'sd0, 16'sd0, 16'sd0);
      unit_y[63:0] = pack4(rho, 16'sd0, 16'sd0, 16'sd0);
    end
  end

  // RESULTS
  // A W component of chain r is c adj(H) + s_r conj(h_r), and adj(H) holds the other chain's entries, so the
  // bit lengths of the operands bound it per chain. The bin's mantissas are scaled by that bound, then the shift
  // is limited to the output's range, which saturates a W too large for any input and flushes one too small.
  logic [16:0]        operand_c;
  logic [16:0]        operand_h [2];
  logic [4:0]         length_c;
  logic [4:0]         length_s [2];
  logic [4:0]         length_h [2];
  logic [5:0]         bound_term [4];
  logic [5:0]         bound_max;
  logic signed [9:0]  bound_length;
  logic signed [9:0]  bin_exponent;               // W = result x 2^bin_exponent
  logic signed [9:0]  shift_low;
  logic signed [9:0]  shift_high;
  logic signed [9:0]  weight_shift;
  logic signed [34:0] scaled_w [CMULS];

  logic signed [9:0]  gain_exponent0;
  logic signed [9:0]  gain_exponent1;

  always_comb begin
    wide_magnitude = '0;
    for (int j = 0; j < 8; j++) begin
      wide_magnitude = wide_magnitude | (res_wide[j][15] ? 16'(-res_wide[j]) : res_wide[j]);
    end
  end

  always_comb begin
    operand_c = magnitude17(l5_c_re) | magnitude17(l5_c_im);
    for (int r = 0; r < 2; r++) begin
      operand_h[r] = magnitude17(l5_h[4*r]) | magnitude17(l5_h[4*r + 1]) | magnitude17(l5_h[4*r + 2])
                     | magnitude17(l5_h[4*r + 3]);
    end
  end

  // Bit lengths in one cycle, the bound in the next.
  always_ff @(posedge clk) begin
    length_c <= 5'(bit_length36(36'(operand_c)));
    length_s[0] <= 5'(bit_length36(36'(magnitude17(l5_s_a))));
    length_s[1] <= 5'(bit_length36(36'(magnitude17(l5_s_b))));
    length_h[0] <= 5'(bit_length36(36'(operand_h[0])));
    length_h[1] <= 5'(bit_length36(36'(operand_h[1])));
  end

  always_comb begin
    bound_term[0] = 6'(length_c) + 6'(length_h[1]) + 6'd1;
    bound_term[1] = 6'(length_s[0]) + 6'(length_h[0]);
    bound_term[2] = 6'(length_c) + 6'(length_h[0]) + 6'd1;
    bound_term[3] = 6'(length_s[1]) + 6'(length_h[1]);
    bound_max = bound_term[0];
    for (int t = 1; t < 4; t++) begin
      if (bound_term[t] > bound_max) bound_max = bound_term[t];
    end
  end

  always_ff @(posedge clk) begin
    bound_length <= 10'(bound_max) + 10'sd1 - 10'(MANTISSA_BITS + GUARD_BITS);
    bin_exponent <= l5_exponent + 10'(l5_k);
    shift_low <= -(l5_exponent + 10'(l5_k) + 10'(OUTPUT_SCALE + SHIFT_MAX));
    shift_high <= -(l5_exponent + 10'(l5_k) + 10'(OUTPUT_SCALE + SHIFT_MIN + GUARD_BITS));
    weight_shift <= bound_length;
    if (bound_length < shift_low) weight_shift <= shift_low;
    if (bound_length > shift_high) weight_shift <= shift_high;
    gain_exponent0 <= l5_sinv.exponent + l5_g11.exponent;
    gain_exponent1 <= l5_sinv.exponent + l5_g00.exponent;
    for (int u = 0; u < CMULS; u++) begin
      scaled_w[u] <= weight_scaled(result_s[u], weight_shift);
    end
  end

  always_ff @(posedge clk) begin
    // level 1
    if (cycle == 5'(take_cycle(OP_RS0))) begin
      res_row[0] <= round15(result_a[unit_of(OP_RS0)]);
      res_row[1] <= round15(result_b[unit_of(OP_RS0)]);
    end
    if (cycle == 5'(take_cycle(OP_RS1))) begin
      res_row[2] <= round15(result_a[unit_of(OP_RS1)]);
      res_row[3] <= round15(result_b[unit_of(OP_RS1)]);
    end
    if (cycle == 5'(take_cycle(OP_ER))) res_det_re <= result_s[unit_of(OP_ER)];
    if (cycle == 5'(take_cycle(OP_EI))) res_det_im <= result_s[unit_of(OP_EI)];

    // level 2
    if (cycle == 5'(take_cycle(OP_G00))) res_g00 <= 36'(result_s[unit_of(OP_G00)]);
    if (cycle == 5'(take_cycle(OP_G11))) res_g11 <= 36'(result_s[unit_of(OP_G11)]);
    if (cycle == 5'(take_cycle(OP_E2))) begin
      res_e2 <= 36'(result_a[unit_of(OP_E2)]);
      res_e2_exponent <= 10'(2 * l2_det.exponent);
    end

    // level 3
    if (cycle == 5'(take_cycle(OP_DET))) begin
      det_term1 <= result_a[unit_of(OP_DET)][30:0];
      det_term2 <= result_b[unit_of(OP_DET)][30:0];
      det_exponent1 <= l3_e2.exponent - 10'sd15;
      det_exponent2 <= s2_exponent + 10'(2 * l3_k) + l3_trace.exponent;
      det_distance <= (l3_e2.exponent - 10'sd15) - (s2_exponent + 10'(2 * l3_k) + l3_trace.exponent);
    end
    if (cycle == 5'(take_cycle(OP_C))) begin
      product_c_re <= result_a[unit_of(OP_C)];
      product_c_im <= result_b[unit_of(OP_C)];
    end

    // level 4
    if (cycle == 5'(take_cycle(OP_CINV))) begin
      product_cinv_re <= result_a[unit_of(OP_CINV)];
      product_cinv_im <= result_b[unit_of(OP_CINV)];
    end
    if (cycle == 5'(take_cycle(OP_SINV))) begin
      product_sinv <= result_a[unit_of(OP_SINV)];
      product_srinv <= result_b[unit_of(OP_SINV)];
    end

    // level 5
    for (int j = 0; j < 8; j++) begin
      if (cycle == 5'(take_cycle(OP_W + j) + 1)) begin
        res_wide[j] <= wide_component(scaled_w[unit_of(OP_W + j)]);
      end
    end

    // The guard bits that the largest component does not need are dropped in the last two cycles.
    if (cycle == 5'(take_cycle(OP_W + 7) + 2)) begin
      fine_shift <= 2'd0;
      if (wide_magnitude[14:13] != 2'd0) fine_shift <= 2'd1;
      if (wide_magnitude[14]) fine_shift <= 2'd2;
    end
    if (cycle == 5'(take_cycle(OP_W + 7) + 3)) begin
      for (int j = 0; j < 8; j++) begin
        res_w[j] <= weight_component(res_wide[j], fine_shift);
      end
      res_shift <= 5'(-(weight_shift + 10'(fine_shift) + bin_exponent + 10'(OUTPUT_SCALE)));
    end
    if (cycle == 5'(take_cycle(OP_GAIN))) begin
      res_gain0 <= gain_fraction(result_a[unit_of(OP_GAIN)], gain_exponent0);
      res_gain1 <= gain_fraction(result_b[unit_of(OP_GAIN)], gain_exponent1);
    end
  end

endmodule
