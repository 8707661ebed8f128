// Listen detector: delayed autocorrelation over the short training field, plateau timing and coarse carrier offset.
module lrx_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] in_i,      // top 12 bits used
  input  logic [15:0] in_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] in_index,

  input  logic [7:0]  ratio,
  input  logic [7:0]  min_plateau,
  input  logic [15:0] min_energy,

  output logic        cordic_req,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  input  logic        cordic_done,
  input  logic [15:0] cordic_angle,

  output logic        found,
  output logic [15:0] stf_end_index,
  output logic [15:0] cfo_angle
);

  // The end of a plateau is confirmed by END_HOLD failing samples in a row. With the default ratio this puts the
  // confirming sample 32 samples after the last short-training sample of a clean frame, hence END_LAG: the fall
  // estimate of the L-STF end.
  localparam logic [4:0]  END_HOLD = 5'd16;
  localparam logic [15:0] END_LAG = 16'd32;
  localparam logic [9:0]  AVERAGE_LENGTH = 10'd512;

  // The fall estimate is late where the first samples of the L-LTF still correlate with the L-STF 64 samples before
  // them: frames from two transmit antennas with their cyclic shift, and echoes. The rise estimate does not depend on
  // what follows the L-STF. abs(C) rises from the plateau's start to its level over 64 samples, so the area under it
  // over the plateau's first RISE_WINDOW samples, divided by its mean over the last 64 of them, is RISE_WINDOW less
  // the middle of the rise, which lies RISE_LAG - RISE_WINDOW samples before the L-STF end. The rise estimate is
  // taken where it lies 1 to RISE_REACH samples before the fall estimate; a plateau that starts inside the L-STF
  // (listening began there, or a dip restarted it) gives a late rise estimate and keeps the fall estimate.
  localparam logic [7:0]  RISE_WINDOW = 8'd160;
  localparam logic [7:0]  RISE_LEVEL_FROM = 8'd96;     // RISE_WINDOW less the 64 samples of the level
  localparam logic [15:0] RISE_LAG = 16'd702;
  localparam logic [15:0] RISE_REACH = 16'd63;

  typedef enum logic [2:0] {
    SEARCH,
    PLATEAU,
    NORMALIZE,
    SOLVE,
    DONE
  } state_t;

  state_t state;
  logic   armed;
  logic   listening;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= enable;
    end
  end

  assign listening = armed & enable & ((state == SEARCH) | (state == PLATEAU));

  // INPUT
  // Each sample is kept as the top 12 bits of I and Q, in the delay memory and in the products alike.
  logic        accept;
  logic [11:0] in_a;
  logic [11:0] in_b;
  logic [15:0] in_sample_index;

  assign accept = listening & in_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_a <= in_i[15:4];
      in_b <= in_q[15:4];
      in_sample_index <= in_index;
    end
  end

  // DELAY MEMORY SEQUENCE
  // Word n holds {r(k), r(k-64)} for k = n mod 64: one read gives r(k-64) and r(k-128), one write replaces them.
  logic       read_cycle;
  logic       load_cycle;
  logic       write_cycle;
  logic [5:0] write_address;
  logic [6:0] fill;             // samples stored since arming, saturating at 127
  logic       history_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      load_cycle <= 1'b0;
      write_cycle <= 1'b0;
      write_address <= '0;
      fill <= '0;
    end else if (!armed) begin
      read_cycle <= 1'b0;
      load_cycle <= 1'b0;
      write_cycle <= 1'b0;
      write_address <= '0;
      fill <= '0;
    end else begin
      read_cycle <= accept;
      load_cycle <= read_cycle;
      write_cycle <= load_cycle;
      if (write_cycle) begin
        write_address <= write_address + 6'd1;
        if (fill != 7'd127) begin
          fill <= fill + 7'd1;
        end
      end
    end
  end

  assign history_valid = fill[6];

  logic        ram_ce;
  logic [63:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;        // 48 bits used
  /* verilator lint_on UNUSEDSIGNAL */

  // WORKING SET
  logic [11:0] work_a;
  logic [11:0] work_b;
  logic [11:0] work_c;
  logic [11:0] work_d;
  logic [11:0] work_e;
  logic [11:0] work_f;
  logic [15:0] work_index;
  logic        work_full;

  always_ff @(posedge clk) begin
    if (load_cycle) begin
      work_a <= in_a;
      work_b <= in_b;
      work_index <= in_sample_index;
      work_full <= (fill == 7'd127);
      if (history_valid) begin
        work_c <= ram_rdata[47:36];
        work_d <= ram_rdata[35:24];
        work_e <= ram_rdata[23:12];
        work_f <= ram_rdata[11:0];
      end else begin
        work_c <= '0;
        work_d <= '0;
        work_e <= '0;
        work_f <= '0;
      end
    end
  end

  assign ram_ce = read_cycle | write_cycle;
  assign ram_wdata = {16'd0, work_a, work_b, work_c, work_d};

  lrx_sram_128x64 u_delay_ram (
    .clk          (clk),
    .clock_enable (enable),
    .scan_en      (scan_en),
    .ce           (ram_ce),
    .we           (write_cycle),
    .addr         ({1'b0, write_address}),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata)
  );

  // PRODUCT SCHEDULE
  // Twelve products a sample through one multiplier: the power terms first, so that the ratio product can start early.
  //   slot 0..3   P += c c + d d - e e - f f
  //   slot 4..7   Re C += a c + b d - c e - d f
  //   slot 8..11  Im C += b c - a d - d e + c f
  localparam logic [1:0] TARGET_P = 2'd0;
  localparam logic [1:0] TARGET_R = 2'd1;
  localparam logic [1:0] TARGET_I = 2'd2;

  logic        issuing;
  logic [3:0]  slot;
  logic [11:0] pick_x;
  logic [11:0] pick_y;
  logic [1:0]  pick_target;
  logic        pick_subtract;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      slot <= '0;
    end else if (!armed) begin
      issuing <= 1'b0;
      slot <= '0;
    end else if (load_cycle) begin
      issuing <= 1'b1;
      slot <= '0;
    end else if (issuing) begin
      issuing <= (slot != 4'd11);
      slot <= slot + 4'd1;
    end
  end

  always_comb begin
    pick_x = work_c;
    pick_y = work_c;
    pick_target = TARGET_P;
    pick_subtract = 1'b0;
    case (slot)
      4'd0: begin
        pick_x = work_c;
        pick_y = work_c;
      end
      4'd1: begin
        pick_x = work_d;
        pick_y = work_d;
      end
      4'd2: begin
        pick_x = work_e;
        pick_y = work_e;
        pick_subtract = 1'b1;
      end
      4'd3: begin
        pick_x = work_f;
        pick_y = work_f;
        pick_subtract = 1'b1;
      end
      4'd4: begin
        pick_x = work_a;
        pick_y = work_c;
        pick_target = TARGET_R;
      end
      4'd5: begin
        pick_x = work_b;
        pick_y = work_d;
        pick_target = TARGET_R;
      end
      4'd6: begin
        pick_x = work_c;
        pick_y = work_e;
        pick_target = TARGET_R;
        pick_subtract = 1'b1;
      end
      4'd7: begin
        pick_x = work_d;
        pick_y = work_f;
        pick_target = TARGET_R;
        pick_subtract = 1'b1;
      end
      4'd8: begin
        pick_x = work_b;
        pick_y = work_c;
        pick_target = TARGET_I;
      end
      4'd9: begin
        pick_x = work_a;
        pick_y = work_d;
        pick_target = TARGET_I;
        pick_subtract = 1'b1;
      end
      4'd10: begin
        pick_x = work_d;
        pick_y = work_e;
        pick_target = TARGET_I;
        pick_subtract = 1'b1;
      end
      default: begin
        pick_x = work_c;
        pick_y = work_f;
        pick_target = TARGET_I;
      end
    endcase
  end

  // The decision needs the sample's index after the next sample has taken the working set.
  logic [15:0] decision_index;
  logic        decision_full;

  always_ff @(posedge clk) begin
    if (issuing && slot == 4'd11) begin
      decision_index <= work_index;
      decision_full <= work_full;
    end
  end

  // MULTIPLIER
  // Operand register, two partial products on the halves of y, their sum, then the accumulation.
  logic                operand_valid;
  logic [1:0]          operand_target;
  logic                operand_subtract;
  logic                operand_last;
  logic signed [11:0]  operand_x;
  logic signed [11:0]  operand_y;

  logic                partial_valid;
  logic [1:0]          partial_target;
  logic                partial_subtract;
  logic                partial_last;
  logic signed [17:0]  partial_low;
  logic signed [17:0]  partial_high;

  logic                product_valid;
  logic [1:0]          product_target;
  logic                product_subtract;
  logic                product_last;
  logic signed [23:0]  product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (!armed) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issuing;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_x <= pick_x;
    operand_y <= pick_y;
    operand_target <= pick_target;
    operand_subtract <= pick_subtract;
    operand_last <= (slot == 4'd3) | (slot == 4'd11);

    partial_low <= 18'(operand_x * $signed({1'b0, operand_y[5:0]}));
    partial_high <= 18'(operand_x * $signed(operand_y[11:6]));
    partial_target <= operand_target;
    partial_subtract <= operand_subtract;
    partial_last <= operand_last;

    product <= 24'(partial_high * 64) + 24'(partial_low);
    product_target <= partial_target;
    product_subtract <= partial_subtract;
    product_last <= partial_last;
  end

  // RUNNING SUMS
  // Exact integer sums: every term added is subtracted again 64 samples later, so they cannot drift.
  logic signed [30:0] sum_p;
  logic signed [30:0] sum_r;
  logic signed [30:0] sum_i;
  logic signed [30:0] term;
  logic               power_ready;
  logic               correlation_ready;

  assign term = product_subtract ? -31'(product) : 31'(product);

  always_ff @(posedge clk) begin
    if (!armed) begin
      sum_p <= '0;
      sum_r <= '0;
      sum_i <= '0;
    end else if (product_valid) begin
      case (product_target)
        TARGET_P: sum_p <= sum_p + term;
        TARGET_R: sum_r <= sum_r + term;
        default:  sum_i <= sum_i + term;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_ready <= 1'b0;
      correlation_ready <= 1'b0;
    end else if (!armed) begin
      power_ready <= 1'b0;
      correlation_ready <= 1'b0;
    end else begin
      power_ready <= product_valid & product_last & (product_target == TARGET_P);
      correlation_ready <= product_valid & product_last & (product_target == TARGET_I);
    end
  end

  // RATIO TIMES POWER
  // Bit-serial, most significant ratio bit first, while the correlation products are still running.
  logic [29:0] power;
  logic        energy_ok;
  logic [37:0] ratio_power;
  logic        serial_active;
  logic [2:0]  serial_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_bit <= '0;
    end else if (!armed) begin
      serial_active <= 1'b0;
      serial_bit <= '0;
    end else if (power_ready) begin
      serial_active <= 1'b1;
      serial_bit <= 3'd7;
    end else if (serial_active) begin
      serial_active <= (serial_bit != 3'd0);
      serial_bit <= serial_bit - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (power_ready) begin
      power <= sum_p[29:0];
      energy_ok <= ({1'b0, sum_p[29:12]} >= {3'd0, min_energy});
      ratio_power <= '0;
    end else if (serial_active) begin
      ratio_power <= {ratio_power[36:0], 1'b0} + (ratio[serial_bit] ? {8'd0, power} : 38'd0);
    end
  end

  // PLATEAU TEST
  // |C| by 15/16 max + 15/32 min, compared as 256 |C| >= ratio P.
  logic [3:0]         decide;
  logic [29:0]        abs_r;
  logic [29:0]        abs_i;
  logic signed [24:0] snap_r;   // C / 64, for the angle average
  logic signed [24:0] snap_i;
  logic [29:0]        larger;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0]        smaller;  // bit 0 falls out of both shifts
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0]        magnitude;
  logic               condition;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= '0;
    end else if (!armed) begin
      decide <= '0;
    end else begin
      decide <= {decide[2:0], correlation_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_ready) begin
      abs_r <= sum_r[30] ? 30'(-sum_r) : sum_r[29:0];
      abs_i <= sum_i[30] ? 30'(-sum_i) : sum_i[29:0];
      snap_r <= sum_r[30:6];
      snap_i <= sum_i[30:6];
    end
    if (decide[0]) begin
      larger <= (abs_r > abs_i) ? abs_r : abs_i;
      smaller <= (abs_r > abs_i) ? abs_i : abs_r;
    end
    if (decide[1]) begin
      magnitude <= {1'b0, larger} - {5'd0, larger[29:4]} + {2'd0, smaller[29:1]} - {6'd0, smaller[29:5]};
    end
    if (decide[2]) begin
      condition <= ({magnitude, 8'd0} >= {1'b0, ratio_power}) & energy_ok & decision_full;
    end
  end

  // RISE ESTIMATE
  // Every decided sample of the plateau from its first one adds abs(C) >> 8 to the area until RISE_WINDOW samples
  // are in, the last 64 of them to the level as well. A restoring division then forms 64 area / level in nine steps;
  // a quotient of 256 or more (or a zero level) gives no estimate. rise_after marks a sample decided after the
  // window, so that the estimate is ready at least one sample period before the plateau's end can take it.
  logic [7:0]  rise_count;
  logic [30:0] rise_area;
  logic [28:0] rise_level;
  logic [15:0] rise_start;
  logic [3:0]  rise_step;
  logic        rise_finish;
  logic [36:0] rise_remainder;
  logic [36:0] rise_divisor;
  logic [8:0]  rise_quotient;
  logic        rise_ready;
  logic        rise_after;
  logic [15:0] rise_index;
  logic [15:0] rise_gap;
  logic        rise_near;
  logic        rise_taken;
  logic [22:0] rise_term;
  logic [30:0] rise_area_next;
  logic [28:0] rise_level_next;
  logic        rise_open;

  assign rise_term = magnitude[30:8];
  assign rise_open = (state == PLATEAU) && decide[3] && (rise_count != RISE_WINDOW);
  assign rise_area_next = rise_area + 31'(rise_term);
  assign rise_level_next = (rise_count >= RISE_LEVEL_FROM) ? rise_level + 29'(rise_term) : rise_level;
  assign rise_taken = rise_after & rise_ready & rise_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_count <= '0;
      rise_step <= '0;
      rise_finish <= 1'b0;
      rise_ready <= 1'b0;
      rise_after <= 1'b0;
      rise_near <= 1'b0;
    end else if (!armed) begin
      rise_count <= '0;
      rise_step <= '0;
      rise_finish <= 1'b0;
      rise_ready <= 1'b0;
      rise_after <= 1'b0;
      rise_near <= 1'b0;
    end else begin
      rise_near <= (rise_gap != 16'd0) && (rise_gap <= RISE_REACH);
      if (state == SEARCH && decide[3] && condition) begin
        rise_count <= 8'd1;
        rise_step <= '0;
        rise_finish <= 1'b0;
        rise_ready <= 1'b0;
        rise_after <= 1'b0;
      end else begin
        rise_finish <= (rise_step == 4'd1);
        if (rise_open) begin
          rise_count <= rise_count + 8'd1;
          if (rise_count == RISE_WINDOW - 8'd1) begin
            rise_step <= 4'd9;
          end
        end else if (rise_step != 4'd0) begin
          rise_step <= rise_step - 4'd1;
        end
        if (state == PLATEAU && decide[3] && rise_count == RISE_WINDOW) begin
          rise_after <= 1'b1;
        end
        if (rise_finish) begin
          rise_ready <= ~rise_quotient[8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rise_gap <= decision_index - END_LAG - rise_index;
    if (state == SEARCH && decide[3] && condition) begin
      rise_start <= decision_index;
      rise_area <= 31'(rise_term);
      rise_level <= '0;
    end else if (rise_open) begin
      rise_area <= rise_area_next;
      rise_level <= rise_level_next;
      if (rise_count == RISE_WINDOW - 8'd1) begin
        rise_remainder <= {rise_area_next, 6'd0};
        rise_divisor <= {rise_level_next, 8'd0};
        rise_quotient <= '0;
      end
    end else if (rise_step != 4'd0) begin
      if (rise_remainder >= rise_divisor) begin
        rise_remainder <= rise_remainder - rise_divisor;
        rise_quotient <= {rise_quotient[7:0], 1'b1};
      end else begin
        rise_quotient <= {rise_quotient[7:0], 1'b0};
      end
      rise_divisor <= {1'b0, rise_divisor[36:1]};
    end
    if (rise_finish) begin
      rise_index <= rise_start + RISE_LAG - {8'd0, rise_quotient[7:0]};
    end
  end

  // PLATEAU TRACKING
  // Before a plateau reaches min_plateau samples one failing sample restarts it; afterwards short dips are bridged.
  logic [9:0]         plateau_length;
  logic [4:0]         fail_count;
  logic signed [34:0] sum_angle_r;
  logic signed [34:0] sum_angle_i;
  logic               fits_r;
  logic               fits_i;

  assign fits_r = (sum_angle_r[34:23] == {12{sum_angle_r[23]}});
  assign fits_i = (sum_angle_i[34:23] == {12{sum_angle_i[23]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      plateau_length <= '0;
      fail_count <= '0;
      cordic_req <= 1'b0;
      found <= 1'b0;
      stf_end_index <= '0;
      cfo_angle <= '0;
    end else if (!armed) begin
      state <= SEARCH;
      plateau_length <= '0;
      fail_count <= '0;
      cordic_req <= 1'b0;
      found <= 1'b0;
    end else begin
      cordic_req <= 1'b0;
      found <= 1'b0;
      case (state)
        SEARCH: begin
          if (decide[3] && condition) begin
            state <= PLATEAU;
            plateau_length <= 10'd1;
            fail_count <= '0;
          end
        end
        PLATEAU: begin
          if (decide[3]) begin
            if (condition) begin
              fail_count <= '0;
              if (plateau_length != 10'd1023) begin
                plateau_length <= plateau_length + 10'd1;
              end
            end else if (plateau_length < {2'd0, min_plateau}) begin
              state <= SEARCH;
              plateau_length <= '0;
            end else if (fail_count == END_HOLD - 5'd1) begin
              state <= NORMALIZE;
              stf_end_index <= rise_taken ? rise_index : decision_index - END_LAG;
            end else begin
              fail_count <= fail_count + 5'd1;
            end
          end
        end
        NORMALIZE: begin
          if (fits_r && fits_i) begin
            state <= SOLVE;
            cordic_req <= 1'b1;
          end
        end
        SOLVE: begin
          if (cordic_done) begin
            state <= DONE;
            found <= 1'b1;
            cfo_angle <= cordic_angle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ANGLE AVERAGE
  always_ff @(posedge clk) begin
    if (state == SEARCH && decide[3] && condition) begin
      sum_angle_r <= 35'(snap_r);
      sum_angle_i <= 35'(snap_i);
    end else if (state == PLATEAU && decide[3] && condition && plateau_length < AVERAGE_LENGTH) begin
      sum_angle_r <= sum_angle_r + 35'(snap_r);
      sum_angle_i <= sum_angle_i + 35'(snap_i);
    end else if (state == NORMALIZE && !(fits_r && fits_i)) begin
      sum_angle_r <= sum_angle_r >>> 1;
      sum_angle_i <= sum_angle_i >>> 1;
    end
  end

  assign cordic_x = sum_angle_r[23:0];
  assign cordic_y = sum_angle_i[23:0];

endmodule
