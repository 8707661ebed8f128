// Derotation of both chains by their carrier phase with one shared rotation CORDIC.
module lrx_nco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic [23:0] a_data,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic [23:0] b_data,
  output logic        b_pop,

  input  logic        clear,
  input  logic        coarse_valid,
  input  logic [15:0] coarse_angle,
  input  logic        fine_valid,
  input  logic [15:0] fine_angle,
  input  logic [15:0] fine_index,
  input  logic        b_open,

  output logic        out_valid,
  output logic        out_chain,
  output logic [15:0] out_index,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // The sample enters the rotation as in x 2^7: a factor 8 for the output scale and four guard bits.
  localparam int ITERATIONS = 12;
  localparam int DELAY = ITERATIONS + 2;  // rotation latency from the stage 0 registers
  localparam int WIDTH = 21;
  localparam int ANGLE_WIDTH = 18;        // turns x 2^18
  localparam int GUARD = 4;

  // ARBITRATION
  // Each chain brings at most one sample in 14 cycles, so chain B waits at most one cycle behind chain A.
  assign a_pop = a_valid;
  assign b_pop = b_valid & ~a_valid;

  // FINE CORRECTION REQUEST
  logic        fine_pending;
  logic [15:0] fine_start;       // chain A index from which the correction applies
  logic [23:0] fine_step;        // sign-extended angle, subtracted from the step
  logic [23:0] fine_jump;        // -(angle x 320): phase drift since the estimate's reference
  logic [23:0] fine_jump_step;   // fine_jump - angle, the jump plus the step change
  logic [15:0] index_a;          // index of the next chain A sample
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] fine_distance;    // only its sign is needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fine_due;
  logic        fine_apply;

  assign fine_distance = index_a - fine_start;
  assign fine_due = fine_pending & ~fine_distance[15];
  assign fine_apply = a_pop & fine_due & ~clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_pending <= 1'b0;
    end else if (clear) begin
      fine_pending <= 1'b0;
    end else if (fine_valid) begin
      fine_pending <= 1'b1;
    end else if (fine_apply) begin
      fine_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid) begin
      fine_start <= fine_index;
      fine_step <= {{8{fine_angle[15]}}, fine_angle};
      fine_jump <= 24'(-($signed(fine_angle) * 320));
      fine_jump_step <= 24'(-($signed(fine_angle) * 321));
    end
  end

  // PHASE ACCUMULATORS
  logic [23:0] step;
  logic [23:0] phase_a;
  logic [23:0] phase_b;
  logic [23:0] phase_a_next;
  logic [23:0] phase_a_fine;
  logic [23:0] phase_b_next;

  assign phase_a_next = phase_a + step;
  assign phase_a_fine = phase_a + step + fine_jump_step;
  assign phase_b_next = phase_b + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else if (coarse_valid) begin
      step <= -{{6{coarse_angle[15]}}, coarse_angle, 2'd0};
    end else if (fine_apply) begin
      step <= step - fine_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_a <= '0;
      phase_a <= '0;
    end else if (clear) begin
      index_a <= '0;
      phase_a <= '0;
    end else if (a_pop) begin
      index_a <= index_a + 16'd1;
      if (fine_due) begin
        phase_a <= phase_a_fine;
      end else begin
        phase_a <= phase_a_next;
      end
    end
  end

  // Chain B starts on chain A's phase, so equal indices carry equal phases.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_b <= '0;
    end else if (clear) begin
      phase_b <= '0;
    end else if (b_open && b_pop) begin
      phase_b <= phase_a + step;
    end else if (b_open) begin
      phase_b <= phase_a;
    end else if (b_pop) begin
      phase_b <= phase_b_next;
    end
  end

  // STAGE 0
  logic        s0_valid;
  logic        s0_chain;
  logic        s0_jump;
  logic [11:0] s0_i;
  logic [11:0] s0_q;
  logic [23:0] s0_phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] s0_phase_used;    // top 16 bits rotate
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_chain <= 1'b0;
    end else begin
      s0_valid <= (a_pop | b_pop) & ~clear;
      s0_chain <= ~a_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (a_pop) begin
      s0_i <= a_data[23:12];
      s0_q <= a_data[11:0];
      s0_phase <= phase_a;
      s0_jump <= fine_due;
    end else begin
      s0_i <= b_data[23:12];
      s0_q <= b_data[11:0];
      s0_phase <= b_open ? phase_a : phase_b;
      s0_jump <= 1'b0;
    end
  end

  assign s0_phase_used = s0_jump ? s0_phase + fine_jump : s0_phase;

  // ROTATION
  // Pipelined CORDIC: quadrant stage, ITERATIONS stages and a rounding stage.
  logic [15:0] rotate_phase;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  assign rotate_phase = s0_phase_used[23:8];

  // Arc tangent of 2^-i in turns x 2^18
  function automatic logic signed [ANGLE_WIDTH-1:0] arc(input int i);
    case (i)
      0:       arc = 18'sd32768;
      1:       arc = 18'sd19344;
      2:       arc = 18'sd10221;
      3:       arc = 18'sd5188;
      4:       arc = 18'sd2604;
      5:       arc = 18'sd1303;
      6:       arc = 18'sd652;
      7:       arc = 18'sd326;
      8:       arc = 18'sd163;
      9:       arc = 18'sd81;
      10:      arc = 18'sd41;
      11:      arc = 18'sd20;
      12:      arc = 18'sd10;
      13:      arc = 18'sd5;
      14:      arc = 18'sd3;
      default: arc = 18'sd1;
    endcase
  endfunction

  logic signed [WIDTH-1:0]       x [ITERATIONS+1];
  logic signed [WIDTH-1:0]       y [ITERATIONS+1];
  logic signed [ANGLE_WIDTH-1:0] z [ITERATIONS+1];

  // ROTATION QUADRANT
  // The nearest multiple of a quarter turn is taken exactly, so the iterations see at most an eighth of a turn.
  logic [1:0]              quadrant;
  logic signed [WIDTH-1:0] scaled_i;
  logic signed [WIDTH-1:0] scaled_q;

  assign quadrant = rotate_phase[15:14] + {1'b0, rotate_phase[13]};
  assign scaled_i = {{(WIDTH-19){s0_i[11]}}, s0_i, 7'd0};
  assign scaled_q = {{(WIDTH-19){s0_q[11]}}, s0_q, 7'd0};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        x[0] <= scaled_i;
        y[0] <= scaled_q;
      end
      2'd1: begin
        x[0] <= -scaled_q;
        y[0] <= scaled_i;
      end
      2'd2: begin
        x[0] <= -scaled_i;
        y[0] <= -scaled_q;
      end
      default: begin
        x[0] <= scaled_q;
        y[0] <= -scaled_i;
      end
    endcase
    z[0] <= {{(ANGLE_WIDTH-16){rotate_phase[13]}}, rotate_phase[13:0], 2'd0};
  end

  // ROTATION ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!z[i][ANGLE_WIDTH-1]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - arc(i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + arc(i);
      end
    end
  end

  // ROUND AND SATURATE
  logic signed [WIDTH-GUARD:0] rounded_i;
  logic signed [WIDTH-GUARD:0] rounded_q;

  assign rounded_i = (WIDTH-GUARD+1)'((x[ITERATIONS] + (WIDTH)'(1 << (GUARD-1))) >>> GUARD);
  assign rounded_q = (WIDTH-GUARD+1)'((y[ITERATIONS] + (WIDTH)'(1 << (GUARD-1))) >>> GUARD);

  always_ff @(posedge clk) begin
    if (rounded_i > 18'sd32767) begin
      rotated_i <= 16'h7FFF;
    end else if (rounded_i < -18'sd32768) begin
      rotated_i <= 16'h8000;
    end else begin
      rotated_i <= rounded_i[15:0];
    end
    if (rounded_q > 18'sd32767) begin
      rotated_q <= 16'h7FFF;
    end else if (rounded_q < -18'sd32768) begin
      rotated_q <= 16'h8000;
    end else begin
      rotated_q <= rounded_q[15:0];
    end
  end

  // SIDEBAND
  // Valid, chain and the chain B opening travel beside the rotation; clear drops every sample in flight.
  logic [DELAY-2:0] line_valid;
  logic [DELAY-2:0] line_chain;
  logic [DELAY-1:0] line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_chain <= '0;
      line_open <= '0;
    end else if (clear) begin
      line_valid <= '0;
      line_chain <= '0;
      line_open <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-3:0], s0_valid};
      line_chain <= {line_chain[DELAY-3:0], s0_chain};
      line_open <= {line_open[DELAY-2:0], b_open};
    end
  end

  // OUTPUT INDEX
  // Counting at the output reproduces the input counts one latency later, without carrying indices through the CORDIC.
  logic [15:0] count_a;
  logic [15:0] count_b;
  logic        last_valid;
  logic        last_chain;
  logic        last_open;
  logic [15:0] index_b_now;    // chain B index, the offset taken when the opening passes

  assign last_valid = line_valid[DELAY-2];
  assign last_chain = line_chain[DELAY-2];
  assign last_open = line_open[DELAY-1];
  assign index_b_now = last_open ? count_a : count_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_a <= '0;
      count_b <= '0;
      out_valid <= 1'b0;
      out_chain <= 1'b0;
      out_index <= '0;
    end else if (clear) begin
      count_a <= '0;
      count_b <= '0;
      out_valid <= 1'b0;
      out_chain <= 1'b0;
    end else begin
      out_valid <= last_valid;
      if (last_valid) begin
        out_chain <= last_chain;
      end
      if (last_valid && !last_chain) begin
        out_index <= count_a;
        count_a <= count_a + 16'd1;
      end
      if (last_valid && last_chain) begin
        out_index <= index_b_now;
        count_b <= index_b_now + 16'd1;
      end else if (last_open) begin
        count_b <= count_a;
      end
    end
  end

  assign out_i = rotated_i;
  assign out_q = rotated_q;

endmodule
