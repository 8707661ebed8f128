// Soft-decision Viterbi decoder for L-SIG and HT-SIG or VHT-SIG-A, K = 7, rate 1/2.
module lrx_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        vit_valid,
  input  logic        vit_first,
  input  logic [4:0]  vit_soft0,
  input  logic [4:0]  vit_soft1,
  input  logic        vit_end,
  output logic        lsig_valid,
  output logic [23:0] lsig,
  output logic        lsig_parity_ok,
  output logic        sig_valid,
  output logic [47:0] sig,
  output logic        sig_crc_ok
);

  // The state holds the last six input bits, the newest in bit 5. A state's two
  // predecessors differ only in bit 0, which is the decision bit, and both
  // generators tap that oldest bit, so the two branches carry complementary code bits.
  localparam logic [6:0] GENERATOR0 = 7'o133;
  localparam logic [6:0] GENERATOR1 = 7'o171;
  localparam int METRIC_WIDTH = 9;              // spread <= 6 x 32, candidates differ by < 256

  function automatic logic [1:0] branch_bits(input int state, input int bit_in);
    logic [6:0] register_bits;
    register_bits = 7'((bit_in << 6) | state);
    return {^(register_bits & GENERATOR0), ^(register_bits & GENERATOR1)};
  endfunction

  // BRANCH METRICS
  // Cost of a code bit is the soft magnitude when the hard decision disagrees.
  logic [4:0] cost0_one;
  logic [4:0] cost0_zero;
  logic [4:0] cost1_one;
  logic [4:0] cost1_zero;
  logic [5:0] input_step;
  logic [5:0] step_address;

  assign cost0_zero = vit_soft0[4] ? 5'd0 : vit_soft0;
  assign cost0_one = vit_soft0[4] ? 5'(-vit_soft0) : 5'd0;
  assign cost1_zero = vit_soft1[4] ? 5'd0 : vit_soft1;
  assign cost1_one = vit_soft1[4] ? 5'(-vit_soft1) : 5'd0;
  assign step_address = vit_first ? 6'd0 : input_step;

  logic [METRIC_WIDTH-1:0] branch_metric [4];     // index {c0, c1}
  logic [METRIC_WIDTH-1:0] branch_delta [4];      // metric of the complement minus metric of the index
  logic                    step_valid;
  logic                    step_force;
  logic                    step_first;
  logic                    step_end;
  logic [5:0]              step_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      input_step <= '0;
    end else begin
      step_valid <= vit_valid;
      if (vit_valid) begin
        input_step <= step_address + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vit_valid) begin
      branch_metric[0] <= METRIC_WIDTH'(cost0_zero) + METRIC_WIDTH'(cost1_zero);
      branch_metric[1] <= METRIC_WIDTH'(cost0_zero) + METRIC_WIDTH'(cost1_one);
      branch_metric[2] <= METRIC_WIDTH'(cost0_one) + METRIC_WIDTH'(cost1_zero);
      branch_metric[3] <= METRIC_WIDTH'(cost0_one) + METRIC_WIDTH'(cost1_one);
      branch_delta[0] <= -METRIC_WIDTH'($signed(vit_soft0)) - METRIC_WIDTH'($signed(vit_soft1));
      branch_delta[1] <= METRIC_WIDTH'($signed(vit_soft1)) - METRIC_WIDTH'($signed(vit_soft0));
      branch_delta[2] <= METRIC_WIDTH'($signed(vit_soft0)) - METRIC_WIDTH'($signed(vit_soft1));
      branch_delta[3] <= METRIC_WIDTH'($signed(vit_soft0)) + METRIC_WIDTH'($signed(vit_soft1));
      step_first <= vit_first;
      step_end <= vit_end;
      step_index <= step_address;
      step_force <= step_address < 6'd6;
    end
  end

  // ADD-COMPARE-SELECT
  // The first six steps of a code word take the zero-bit predecessor, which roots
  // every survivor in state 0 without an initial penalty. Metrics wrap modulo 2^9.
  logic [METRIC_WIDTH-1:0] path_metric [64];
  logic [METRIC_WIDTH-1:0] path_metric_next [64];
  logic [METRIC_WIDTH-1:0] metric_state0;
  logic [63:0]             decision;

  assign metric_state0 = step_first ? '0 : path_metric[0];

  for (genvar state = 0; state < 64; state++) begin : g_acs
    localparam int PREDECESSOR0 = (state % 32) * 2;
    localparam int PREDECESSOR1 = PREDECESSOR0 + 1;
    localparam logic [1:0] CODE0 = branch_bits(PREDECESSOR0, state / 32);
    localparam logic [1:0] CODE1 = ~CODE0;

    logic [METRIC_WIDTH-1:0] metric0;
    logic [METRIC_WIDTH-1:0] candidate0;
    logic [METRIC_WIDTH-1:0] candidate1;
    logic [METRIC_WIDTH-1:0] difference;

    if (PREDECESSOR0 == 0) begin : g_root
      assign metric0 = metric_state0;
    end else begin : g_inner
      assign metric0 = path_metric[PREDECESSOR0];
    end

    assign candidate0 = metric0 + branch_metric[CODE0];
    assign candidate1 = path_metric[PREDECESSOR1] + branch_metric[CODE1];
    assign difference = path_metric[PREDECESSOR1] - metric0 + branch_delta[CODE0];
    assign decision[state] = difference[METRIC_WIDTH-1] & ~step_force;
    assign path_metric_next[state] = decision[state] ? candidate1 : candidate0;
  end

  // The metric registers take a gated clock rather than an enable, which keeps the
  // hold multiplexer out of the single-cycle loop.
  logic metric_clk;

  lrx_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    foreach (path_metric[state]) begin
      path_metric[state] <= path_metric_next[state];
    end
  end

  // DECISION STORE
  logic [63:0] decision_word;
  logic        decision_valid;
  logic        decision_end;
  logic [5:0]  decision_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_end <= 1'b0;
    end else begin
      decision_valid <= step_valid;
      decision_end <= step_valid & step_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      decision_word <= decision;
      decision_index <= step_index;
    end
  end

  logic        trace_read;
  logic [5:0]  trace_address;
  logic [63:0] trace_word;

  lrx_sram_2p_64x64 u_decision_ram (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .wen          (decision_valid),
    .waddr        (decision_index),
    .wdata        (decision_word),
    .ren          (trace_read),
    .raddr        (trace_address),
    .rdata        (trace_word)
  );

  // TRACEBACK
  // Words are read from the last step down, one a cycle; the bit of the word that
  // arrives is selected by the state while the next word is being read.
  logic        trace_select;
  logic        trace_final;
  logic        trace_long;
  logic [5:0]  trace_state;
  logic [47:0] trace_bits;
  logic        report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_read <= 1'b0;
      trace_select <= 1'b0;
      trace_final <= 1'b0;
      report <= 1'b0;
    end else begin
      if (decision_end) begin
        trace_read <= 1'b1;
      end else if (trace_address == 6'd0) begin
        trace_read <= 1'b0;
      end
      trace_select <= trace_read;
      trace_final <= trace_read & (trace_address == 6'd0);
      report <= trace_final;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_end) begin
      trace_address <= decision_index;
      trace_long <= decision_index > 6'd23;
    end else if (trace_read) begin
      trace_address <= trace_address - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_end) begin
      trace_state <= '0;
    end else if (trace_select) begin
      trace_state <= {trace_state[4:0], trace_word[trace_state]};
      trace_bits <= {trace_bits[46:0], trace_state[5]};
    end
  end

  // FIELD CHECKS
  // CRC-8 over SIG1 bits 0..23 and SIG2 bits 0..9, register preset to ones,
  // result complemented; c7 is compared with SIG2 bit 10.
  function automatic logic [7:0] signal_crc(input logic [33:0] message);
    logic [7:0] remainder;
    logic       feedback;
    remainder = 8'hFF;
    for (int index = 0; index < 34; index++) begin
      feedback = message[index] ^ remainder[7];
      remainder = {remainder[6:2], remainder[1] ^ feedback, remainder[0] ^ feedback, feedback};
    end
    return ~remainder;
  endfunction

  logic [7:0] crc_received;

  for (genvar index = 0; index < 8; index++) begin : g_crc_order
    assign crc_received[7 - index] = trace_bits[34 + index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsig_valid <= 1'b0;
      sig_valid <= 1'b0;
      lsig_parity_ok <= 1'b0;
      sig_crc_ok <= 1'b0;
    end else begin
      lsig_valid <= report & ~trace_long;
      sig_valid <= report & trace_long;
      if (report & ~trace_long) begin
        lsig_parity_ok <= ~(^trace_bits[17:0]) & (trace_bits[23:18] == 6'd0);
      end
      if (report & trace_long) begin
        sig_crc_ok <= signal_crc(trace_bits[33:0]) == crc_received;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report & ~trace_long) begin
      lsig <= trace_bits[23:0];
    end
  end

  // The traceback register is the SIG output; it holds until the next frame's L-SIG traceback.
  assign sig = trace_bits;

endmodule
