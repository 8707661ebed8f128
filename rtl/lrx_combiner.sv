// Channel estimate, MMSE weights and the two-pass combiner of the data symbols.
module lrx_combiner #(
  parameter int COMB_CMULS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  mode,
  input  logic [1:0]  format,
  input  logic [1:0]  bandwidth,
  input  logic [31:0] lltf_noise,
  input  logic        weights_start,
  output logic        weights_done,
  output logic        est_done,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_pair_i,
  input  logic [15:0] in_pair_q,
  input  logic [7:0]  in_tag,
  input  logic        in_last,

  output logic        sig_valid,
  output logic [7:0]  sig_bin,
  output logic [15:0] sig_i,
  output logic [15:0] sig_q,
  output logic [15:0] sig_est_i,
  output logic [15:0] sig_est_q,
  output logic [7:0]  sig_tag,
  output logic        sig_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  // PIPELINE STAGES
  // Every estimate-macro access of a beat happens in EST_STAGE and every weight-macro access in stage 0, whatever
  // the kind, so that beats of different kinds can follow each other without two accesses in one cycle.
  localparam int SLOW = (COMB_CMULS == 1) ? 1 : 0;          // one multiplier: two cycles a bin
  localparam int EST_STAGE = 5 + SLOW;
  localparam int OUT_STAGE = EST_STAGE + 3;
  localparam int DEPTH = OUT_STAGE + 3;                       // output buffer, covers the beats in flight
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PASS_UNITS = 2 - SLOW;                      // multipliers used by the data pass

  localparam logic [3:0] KIND_LSIG = 4'd2;
  localparam logic [3:0] KIND_SIG2 = 4'd4;
  localparam logic [3:0] KIND_HLTF = 4'd5;
  localparam logic [3:0] KIND_DATA = 4'd6;

  // BEAT PIPELINE
  logic [OUT_STAGE:0] stage_valid;
  logic [7:0]         stage_bin [OUT_STAGE+1];
  logic [7:0]         stage_tag [OUT_STAGE+1];
  logic               stage_last [OUT_STAGE+1];
  logic [15:0]        stage_i [EST_STAGE+2];
  logic [15:0]        stage_q [EST_STAGE+2];
  logic [15:0]        stage_pair_i;
  logic [15:0]        stage_pair_q;
  logic               accept;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[OUT_STAGE-1:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_bin[0] <= in_bin;
    stage_tag[0] <= in_tag;
    stage_last[0] <= in_last;
    stage_i[0] <= in_i;
    stage_q[0] <= in_q;
    stage_pair_i <= in_pair_i;
    stage_pair_q <= in_pair_q;
    for (int s = 1; s <= OUT_STAGE; s++) begin
      stage_bin[s] <= stage_bin[s-1];
      stage_tag[s] <= stage_tag[s-1];
      stage_last[s] <= stage_last[s-1];
    end
    for (int s = 1; s <= EST_STAGE + 1; s++) begin
      stage_i[s] <= stage_i[s-1];
      stage_q[s] <= stage_q[s-1];
    end
  end

  function automatic logic is_data(logic [3:0] kind);
    return kind == KIND_DATA;
  endfunction

  function automatic logic is_signal(logic [3:0] kind);
    return kind >= KIND_LSIG && kind <= KIND_SIG2;
  endfunction

  logic two_chains;

  assign two_chains = mode[1];

  // A data beat leaves the combiner in the chain A pass of a one-chain frame and the chain B pass otherwise.
  function automatic logic leaves(logic [7:3] tag, logic both);
    return is_data(tag[6:3]) & (tag[7] == both);
  endfunction

  // SHARED MULTIPLIERS
  logic [COMB_CMULS*64-1:0] mmse_x;
  logic [COMB_CMULS*64-1:0] mmse_y;
  logic [COMB_CMULS*64-1:0] unit_x;
  logic [COMB_CMULS*64-1:0] unit_y;
  logic [COMB_CMULS*33-1:0] unit_a;
  logic [COMB_CMULS*33-1:0] unit_b;
  logic [COMB_CMULS*34-1:0] unit_s;
  logic [PASS_UNITS*64-1:0] data_x;                 // data pass: one complex product per unit
  logic [PASS_UNITS*64-1:0] data_y;
  logic [63:0]              power_x;
  logic [63:0]              power_y;

  for (genvar u = 0; u < COMB_CMULS; u++) begin : g_unit
    logic [63:0] pass_x;
    logic [63:0] pass_y;

    if (u < PASS_UNITS) begin : g_pass
      assign pass_x = data_x[64*u +: 64];
      assign pass_y = data_y[64*u +: 64];
    end else begin : g_idle
      assign pass_x = 64'd0;
      assign pass_y = 64'd0;
    end
    assign unit_x[64*u +: 64] = mmse_x[64*u +: 64] | pass_x | ((u == 0) ? power_x : 64'd0);
    assign unit_y[64*u +: 64] = mmse_y[64*u +: 64] | pass_y | ((u == 0) ? power_y : 64'd0);

    lrx_cmul u_cmul (
      .clk   (clk),
      .x     (unit_x[64*u +: 64]),
      .y     (unit_y[64*u +: 64]),
      .out_a (unit_a[33*u +: 33]),
      .out_b (unit_b[33*u +: 33]),
      .out_s (unit_s[34*u +: 34])
    );
  end

  // MACROS
  logic         est_ce;
  logic         est_we;
  logic [7:0]   est_addr;
  logic [127:0] est_wdata;
  logic [127:0] est_rdata;
  logic         weight_ce;
  logic         weight_we;
  logic [7:0]   weight_addr;
  logic [127:0] weight_wdata;
  logic [127:0] weight_rdata;
  logic         mmse_busy;
  logic         macro_active;

  // The macros are clocked while a beat that may reach them is in flight or the weights are computed.
  assign macro_active = (|stage_valid[EST_STAGE:0]) | mmse_busy;

  lrx_sram_256x128 u_est_ram (
    .clk          (clk),
    .clock_enable (macro_active),
    .scan_en      (scan_en),
    .ce           (est_ce),
    .we           (est_we),
    .addr         (est_addr),
    .wdata        (est_wdata),
    .rdata        (est_rdata)
  );

  lrx_sram_256x128 u_weight_ram (
    .clk          (clk),
    .clock_enable (macro_active),
    .scan_en      (scan_en),
    .ce           (weight_ce),
    .we           (weight_we),
    .addr         (weight_addr),
    .wdata        (weight_wdata),
    .rdata        (weight_rdata)
  );

  // CHANNEL ESTIMATE
  logic         chan_weight_ce;
  logic         chan_weight_we;
  logic [127:0] chan_weight_wdata;
  logic         chan_est_we;
  logic [7:0]   chan_est_addr;
  logic [127:0] chan_est_wdata;
  logic [35:0]  noise_a;
  logic [35:0]  noise_b;

  lrx_chanest #(
    .EST_STAGE (EST_STAGE)
  ) u_chanest (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .mode          (mode),
    .format        (format),
    .bandwidth     (bandwidth),
    .s0_valid      (stage_valid[0]),
    .s0_bin        (stage_bin[0]),
    .s0_i          (stage_i[0]),
    .s0_q          (stage_q[0]),
    .s0_pair_i     (stage_pair_i),
    .s0_pair_q     (stage_pair_q),
    .s0_kind       (stage_tag[0][6:3]),
    .s0_chain_b    (stage_tag[0][7]),
    .s0_aux        (stage_tag[0][1:0]),
    .s0_last       (stage_last[0]),
    .weight_ce     (chan_weight_ce),
    .weight_we     (chan_weight_we),
    .weight_wdata  (chan_weight_wdata),
    .parked        (weight_rdata[63:0]),
    .s2_valid      (stage_valid[2]),
    .s2_bin        (stage_bin[2]),
    .s2_i          (stage_i[2]),
    .s2_q          (stage_q[2]),
    .s2_kind       (stage_tag[2][6:3]),
    .s2_chain_b    (stage_tag[2][7]),
    .s2_second     (stage_tag[2][0]),
    .power_x       (power_x),
    .power_y       (power_y),
    .power_result  (unit_a[31:0]),
    .sc_i          (stage_i[EST_STAGE-2]),
    .sc_q          (stage_q[EST_STAGE-2]),
    .est_we        (chan_est_we),
    .est_addr      (chan_est_addr),
    .est_wdata     (chan_est_wdata),
    .noise_a       (noise_a),
    .noise_b       (noise_b),
    .est_done      (est_done)
  );

  // WEIGHTS
  logic         mmse_est_ce;
  logic [7:0]   mmse_est_addr;
  logic         mmse_weight_ce;
  logic         mmse_weight_we;
  logic [7:0]   mmse_weight_addr;
  logic [127:0] mmse_weight_wdata;

  lrx_mmse #(
    .CMULS (COMB_CMULS)
  ) u_mmse (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (weights_start),
    .mode         (mode),
    .lltf_noise   (lltf_noise),
    .noise_a      (noise_a),
    .noise_b      (noise_b),
    .busy         (mmse_busy),
    .done         (weights_done),
    .est_ce       (mmse_est_ce),
    .est_addr     (mmse_est_addr),
    .est_rdata    (est_rdata),
    .weight_ce    (mmse_weight_ce),
    .weight_we    (mmse_weight_we),
    .weight_addr  (mmse_weight_addr),
    .weight_wdata (mmse_weight_wdata),
    .weight_rdata (weight_rdata),
    .unit_x       (mmse_x),
    .unit_y       (mmse_y),
    .unit_a       (unit_a),
    .unit_b       (unit_b),
    .unit_s       (unit_s)
  );

  // DATA PASS: WEIGHTS OF THE BIN
  logic         data_weight_read;
  logic [108:0] weight_word;
  logic [15:0]  weight_gains;
  logic [15:0]  stage_gains [3:OUT_STAGE];
  logic [4:0]   stage_shift [3:OUT_STAGE];        // output shift of the bin's weights

  assign data_weight_read = stage_valid[0] & is_data(stage_tag[0][6:3]);

  always_ff @(posedge clk) begin
    if (stage_valid[1] & is_data(stage_tag[1][6:3])) begin
      weight_word <= weight_rdata[108:0];
      weight_gains <= weight_rdata[127:112];
    end
    stage_gains[3] <= weight_gains;
    stage_shift[3] <= weight_word[108:104];
    for (int s = 4; s <= OUT_STAGE; s++) begin
      stage_gains[s] <= stage_gains[s-1];
      stage_shift[s] <= stage_shift[s-1];
    end
  end

  function automatic logic [63:0] complex_operands_x(logic [25:0] w);
    logic signed [15:0] w_i;
    logic signed [15:0] w_q;
    w_i = 16'($signed(w[12:0]));
    w_q = 16'($signed(w[25:13]));
    return {w_q, w_i, -w_q, w_i};
  endfunction

  function automatic logic [63:0] complex_operands_y(logic [15:0] y_i, logic [15:0] y_q);
    return {y_i, y_q, y_q, y_i};
  endfunction

  // Chain A uses w00 and w10, chain B w01 and w11.
  logic [25:0] weight_stream0;
  logic [25:0] weight_stream1;

  // DATA PASS: PRODUCTS
  if (SLOW == 0) begin : g_fast
    logic chain_b;

    assign chain_b = stage_tag[2][7];
    assign weight_stream0 = chain_b ? weight_word[51:26] : weight_word[25:0];
    assign weight_stream1 = chain_b ? weight_word[103:78] : weight_word[77:52];

    always_comb begin
      data_x = '0;
      data_y = '0;
      if (stage_valid[2] & is_data(stage_tag[2][6:3])) begin
        data_x = {complex_operands_x(weight_stream1), complex_operands_x(weight_stream0)};
        data_y = {2{complex_operands_y(stage_i[2], stage_q[2])}};
      end
    end
  end else begin : g_slow
    // The second product of a bin uses the single multiplier one cycle after the first.
    assign weight_stream0 = (stage_tag[2][7]) ? weight_word[51:26] : weight_word[25:0];
    assign weight_stream1 = (stage_tag[3][7]) ? weight_word[103:78] : weight_word[77:52];

    always_comb begin
      data_x = '0;
      data_y = '0;
      if (stage_valid[2] & is_data(stage_tag[2][6:3])) begin
        data_x = complex_operands_x(weight_stream0);
        data_y = complex_operands_y(stage_i[2], stage_q[2]);
      end
      if (stage_valid[3] & is_data(stage_tag[3][6:3])) begin
        data_x = complex_operands_x(weight_stream1);
        data_y = complex_operands_y(stage_i[3], stage_q[3]);
      end
    end
  end

  // Products of the beat in EST_STAGE: stream 0 and stream 1, real and imaginary.
  logic signed [32:0] product [4];

  if (SLOW == 0) begin : g_fast_products
    always_comb begin
      product[0] = unit_a[32:0];
      product[1] = unit_b[32:0];
      product[2] = unit_a[65:33];
      product[3] = unit_b[65:33];
    end
  end else begin : g_slow_products
    logic signed [32:0] first_a;
    logic signed [32:0] first_b;

    always_ff @(posedge clk) begin
      first_a <= unit_a[32:0];
      first_b <= unit_b[32:0];
    end

    always_comb begin
      product[0] = first_a;
      product[1] = first_b;
      product[2] = unit_a[32:0];
      product[3] = unit_b[32:0];
    end
  end

  // DATA PASS: PARTIALS AND OUTPUT
  logic                est_stage_data;
  logic                data_park;
  logic                data_fetch;
  logic                signal_fetch;
  // |w| <= 4095 and |y| <= 32768 bound each product sum below 2^28, and the total with its rounding of at most
  // 2^29 below 2^30.
  logic signed [29:0]  product_hold [4];
  logic signed [30:0]  product_late [4];
  logic                fetch_hold;
  logic signed [29:0]  parked [4];
  logic signed [30:0]  total [4];
  logic signed [30:0]  output_round;

  assign est_stage_data = stage_valid[EST_STAGE] & is_data(stage_tag[EST_STAGE][6:3]);
  assign data_park = est_stage_data & two_chains & ~stage_tag[EST_STAGE][7];
  assign data_fetch = est_stage_data & two_chains & stage_tag[EST_STAGE][7];
  assign signal_fetch = stage_valid[EST_STAGE] & is_signal(stage_tag[EST_STAGE][6:3]);

  // The parked partials are registered straight from the macro and added one cycle later, since a macro read
  // leaves too little of the cycle for a 34-bit addition.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_hold[j] <= 30'(product[j]);
      parked[j] <= fetch_hold ? $signed(est_rdata[32*j +: 30]) : 30'sd0;
      total[j] <= 31'(product_late[j]) + 31'(parked[j]);
      product_late[j] <= 31'(product_hold[j]) + output_round;
    end
    fetch_hold <= data_fetch;
  end

  // Rounding is added to the partials before the sum, so that only the bin's shift and the saturation follow it.
  assign output_round = 31'sd1 <<< (stage_shift[OUT_STAGE-2] - 5'd1);

  function automatic logic [11:0] output_component(logic signed [30:0] value, logic [4:0] shift);
    logic signed [30:0] rounded;
    rounded = value >>> shift;
    if (rounded > 31'sd2047) return 12'sd2047;
    if (rounded < -31'sd2047) return -12'sd2047;
    return rounded[11:0];
  endfunction

  logic [63:0] result_word;
  logic        result_write;

  assign result_word = {stage_gains[OUT_STAGE][15:8], output_component(total[3], stage_shift[OUT_STAGE]),
                        output_component(total[2], stage_shift[OUT_STAGE]), stage_gains[OUT_STAGE][7:0],
                        output_component(total[1], stage_shift[OUT_STAGE]),
                        output_component(total[0], stage_shift[OUT_STAGE])};
  assign result_write = stage_valid[OUT_STAGE] & leaves(stage_tag[OUT_STAGE][7:3], two_chains);

  // MACRO REQUESTS
  always_comb begin
    est_ce = mmse_est_ce | chan_est_we | data_park | data_fetch | signal_fetch;
    est_we = chan_est_we | data_park;
    est_addr = mmse_est_ce ? mmse_est_addr : (chan_est_we ? chan_est_addr : stage_bin[EST_STAGE]);
    est_wdata = chan_est_we ? chan_est_wdata
                            : {32'(product[3]), 32'(product[2]), 32'(product[1]), 32'(product[0])};
    weight_ce = mmse_weight_ce | chan_weight_ce | data_weight_read;
    weight_we = mmse_weight_ce ? mmse_weight_we : (chan_weight_ce & chan_weight_we);
    weight_addr = mmse_weight_ce ? mmse_weight_addr : stage_bin[0];
    weight_wdata = mmse_weight_ce ? mmse_weight_wdata : chan_weight_wdata;
  end

  // One access per macro per cycle is what the schedule guarantees; the wrappers could not take two.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(mmse_est_ce) + 32'(chan_est_we) + 32'(data_park) + 32'(data_fetch) + 32'(signal_fetch) <= 1)
        else $error("lrx_combiner: two requests to the estimate macro in one cycle");
      assert (32'(mmse_weight_ce) + 32'(chan_weight_ce) + 32'(data_weight_read) <= 1)
        else $error("lrx_combiner: two requests to the weight macro in one cycle");
    end
  end
`endif

  // SIGNAL FIELDS
  logic signal_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      signal_hold <= 1'b0;
      sig_valid <= 1'b0;
    end else begin
      signal_hold <= signal_fetch;
      sig_valid <= signal_hold;
    end
  end

  always_ff @(posedge clk) begin
    sig_bin <= stage_bin[EST_STAGE+1];
    sig_i <= stage_i[EST_STAGE+1];
    sig_q <= stage_q[EST_STAGE+1];
    sig_est_i <= est_rdata[15:0];
    sig_est_q <= est_rdata[31:16];
    sig_tag <= stage_tag[EST_STAGE+1];
    sig_last <= stage_last[EST_STAGE+1];
  end

  // OUTPUT BUFFER
  logic [63:0]           buffer_data [DEPTH];
  logic                  buffer_last [DEPTH];
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] read_pointer;
  logic                  pop;

  assign out_valid = (buffer_count != '0);
  assign out_data = buffer_data[read_pointer];
  assign out_last = buffer_last[read_pointer];
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      buffer_count <= buffer_count + COUNT_BITS'(result_write) - COUNT_BITS'(pop);
      if (result_write) begin
        write_pointer <= (write_pointer == COUNT_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == COUNT_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      buffer_data[write_pointer] <= result_word;
      buffer_last[write_pointer] <= stage_last[OUT_STAGE];
    end
  end

  // INPUT CREDIT
  // Beats that will leave are counted from acceptance until the demapper stage takes them, so the buffer never
  // overflows and in_ready can come from a flop.
  logic [COUNT_BITS-1:0] credit_used;
  logic [COUNT_BITS-1:0] credit_next;
  logic                  multiplier_beat;

  // With one multiplier a beat that uses it takes two cycles, so only HLTF and data beats hold in_ready low for a
  // cycle, and the signal symbols pass at full rate.
  assign multiplier_beat = (SLOW == 1) & accept & ((in_tag[6:3] == KIND_HLTF) | is_data(in_tag[6:3]));

  assign credit_next = credit_used + COUNT_BITS'(accept & leaves(in_tag[7:3], two_chains)) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit_used <= '0;
      in_ready <= 1'b0;
    end else begin
      credit_used <= credit_next;
      in_ready <= (credit_next < COUNT_BITS'(DEPTH)) & ~mmse_busy & ~weights_start & ~multiplier_beat;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_write && buffer_count == COUNT_BITS'(DEPTH)))
        else $error("lrx_combiner: output buffer overflow");
    end
  end
`endif

endmodule
