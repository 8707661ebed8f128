// 256-point radix-2^2 single-path delay feedback FFT shared by both chains, output DFT/32 in bit-reversed order.
module lrx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [7:0]  in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_bin,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [7:0]  out_tag,
  output logic        out_last
);

  // PIPELINE TIMING
  // The pipeline advances in every cycle with run high. A sample loaded into the input register at position
  // count leaves for the output buffer 270 advances later, so output position = count - 14.
  localparam logic [9:0] SYMBOL_SPAN = 10'd525;    // advances from a symbol's first load to its last bin
  localparam logic [7:0] LAST_OUT_COUNT = 8'd13;   // count at which the last bin of an output frame leaves

  // Idle values of the per-stage position counters (position = count minus the stage's latency)
  localparam logic [7:0] START_STAGE1 = 8'd255;
  localparam logic [7:0] START_STAGE2 = 8'd126;
  localparam logic [7:0] START_STAGE3 = 8'd59;
  localparam logic [7:0] START_STAGE4 = 8'd26;
  localparam logic [7:0] START_STAGE5 = 8'd7;
  localparam logic [7:0] START_STAGE6 = 8'd254;
  localparam logic [7:0] START_STAGE7 = 8'd247;
  localparam logic [7:0] START_STAGE8 = 8'd244;
  localparam logic [7:0] START_TWIDDLE1 = 8'd63;
  localparam logic [7:0] START_TWIDDLE2 = 8'd11;
  localparam logic [7:0] START_TWIDDLE3 = 8'd251;
  localparam logic [7:0] START_OUTPUT = 8'd242;

  logic        run;
  logic        run_next;
  logic        datapath_clk;

  // INPUT BUFFER
  // Two entries let the run decision be registered one cycle ahead of the advance it controls.
  logic [31:0] buffer_data [2];
  logic [7:0]  buffer_tag [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        in_open;
  logic        in_accept;
  logic        in_push;
  logic        in_pop;

  assign in_ready = buffer_count != 2'd2;
  assign in_accept = in_valid & in_ready;
  assign in_push = in_accept & (in_open | in_first);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_open <= 1'b0;
    end else if (in_accept) begin
      in_open <= (in_open | in_first) & ~in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      buffer_data[buffer_write] <= {in_i, in_q};
      buffer_tag[buffer_write] <= in_tag;
    end
  end

  assign buffer_count_next = buffer_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (in_push) begin
        buffer_write <= ~buffer_write;
      end
      if (in_pop) begin
        buffer_read <= ~buffer_read;
      end
    end
  end

  // SYMBOL FRAMES
  // Each 256-advance frame is either a symbol or zero fill; frame_valid and frame_tag follow the frame being
  // loaded, previous_* the one before it, and output_* the frame whose bins are leaving.
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic [9:0]  pending;
  logic [9:0]  pending_next;
  logic        frame_valid;
  logic        frame_valid_next;
  logic [7:0]  frame_tag;
  logic        previous_valid;
  logic [7:0]  previous_tag;
  logic        output_valid;
  logic [7:0]  output_tag;
  logic        frame_start;
  logic        consume;
  logic        finish;

  assign frame_start = run & (count == 8'd0);
  assign consume = (count == 8'd0) ? buffer_count != 2'd0 : frame_valid;
  assign finish = run & (pending == 10'd1);

  // LATE START
  // A first beat that arrives in the first half of a zero-fill frame takes that frame over, so that a flush stalled by
  // the output costs no extra frame. The pipeline holds while the samples of the positions already passed go into the
  // stage 1 delay at their addresses (the last into the input register); stage 1 only stores in its first half.
  localparam logic [7:0] LATE_LIMIT = 8'd128;    // last count whose passed positions are all in the first half

  logic       late_next;
  logic       late_adopt;
  logic [7:0] late_left;                         // samples still to place
  logic [6:0] late_address;
  logic       late_pop;
  logic       late_write;
  logic       late_load;

  assign late_adopt = ~run & ~frame_valid & (count != 8'd0) & (count <= LATE_LIMIT) & (buffer_count != 2'd0) &
                      (late_left == 8'd0);
  assign late_pop = (late_left != 8'd0) & (buffer_count != 2'd0);
  assign late_write = late_pop & (late_left != 8'd1);
  assign late_load = late_pop & (late_left == 8'd1);
  assign in_pop = (run & consume) | late_pop;

  always_comb begin
    count_next = count;
    pending_next = pending;
    frame_valid_next = frame_valid;
    if (run) begin
      count_next = finish ? 8'd0 : count + 8'd1;
      pending_next = pending - 10'd1;
      if (frame_start) begin
        frame_valid_next = buffer_count != 2'd0;
        if (buffer_count != 2'd0) begin
          pending_next = SYMBOL_SPAN;
        end
      end
      if (finish) begin
        frame_valid_next = 1'b0;
      end
    end
    if (late_adopt) begin
      frame_valid_next = 1'b1;
      pending_next = SYMBOL_SPAN + 10'd1 - {2'b00, count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 8'd0;
      pending <= 10'd0;
      frame_valid <= 1'b0;
      previous_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      count <= count_next;
      pending <= pending_next;
      frame_valid <= frame_valid_next;
      if (finish) begin
        previous_valid <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        if (frame_start) begin
          previous_valid <= frame_valid;
        end
        if (run && count == LAST_OUT_COUNT) begin
          output_valid <= previous_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_tag <= buffer_tag[buffer_read];
      previous_tag <= frame_tag;
    end
    if (late_adopt) begin
      frame_tag <= buffer_tag[buffer_read];
    end
    if (run && count == LAST_OUT_COUNT) begin
      output_tag <= previous_tag;
    end
  end

  // RUN DECISION
  // run is a flop so that the advance, which gates every datapath register and the macros, leaves a flop.
  logic [1:0] outbuf_count;
  logic [1:0] outbuf_count_next;
  logic       out_push;
  logic       out_pop;
  logic       want;

  assign out_push = run & output_valid;
  assign out_pop = out_valid & out_ready;
  assign outbuf_count_next = outbuf_count + 2'(out_push) - 2'(out_pop);

  always_comb begin
    if (count_next == 8'd0) begin
      want = buffer_count_next != 2'd0 || pending_next != 10'd0;
    end else if (frame_valid_next) begin
      want = buffer_count_next != 2'd0;
    end else begin
      want = 1'b1;
    end
  end

  // A first beat waiting in a zero-fill frame's first half holds the pipeline for the late start.
  assign late_next = ~frame_valid_next & (count_next != 8'd0) & (count_next <= LATE_LIMIT) & (buffer_count_next != 2'd0);

  assign run_next = want & (outbuf_count_next != 2'd2) & ~clear & ~late_next & ~late_adopt & (late_left == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  lrx_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // POSITION COUNTERS
  // One counter per consumer, each offset by that point's latency and reset to its idle value between bursts.
  localparam int POSITIONS = 12;

  function automatic logic [7:0] position_start(input int index);
    case (index)
      0: position_start = START_STAGE1;
      1: position_start = START_STAGE2;
      2: position_start = START_STAGE3;
      3: position_start = START_STAGE4;
      4: position_start = START_STAGE5;
      5: position_start = START_STAGE6;
      6: position_start = START_STAGE7;
      7: position_start = START_STAGE8;
      8: position_start = START_TWIDDLE1;
      9: position_start = START_TWIDDLE2;
      10: position_start = START_TWIDDLE3;
      default: position_start = START_OUTPUT;
    endcase
  endfunction

  logic [7:0] position [POSITIONS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS; k++) begin
      if (!rst_n || clear || finish) begin
        position[k] <= position_start(k);
      end else if (run) begin
        position[k] <= position[k] + 8'd1;
      end
    end
  end

  // INPUT REGISTER
  logic signed [15:0] x0_i;
  logic signed [15:0] x0_q;

  always_ff @(posedge clk) begin
    if (run) begin
      x0_i <= consume ? buffer_data[buffer_read][31:16] : 16'sd0;
      x0_q <= consume ? buffer_data[buffer_read][15:0] : 16'sd0;
    end else if (late_load) begin
      x0_i <= buffer_data[buffer_read][31:16];
      x0_q <= buffer_data[buffer_read][15:0];
    end
  end

  // STAGE 1, DELAY 128 IN A REGISTER FILE
  // Each register file is read in the cycle before an advance at the address that the advance after it will
  // overwrite, and the word is registered by that advance. The butterfly then starts from a flop, since the read
  // port's clock-to-output leaves too little of the cycle for an adder before the write port's setup.
  logic [6:0]         delay128_pointer;
  logic [63:0]        delay128_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        delay128_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]        delay128_word;
  logic signed [16:0] s1_feed_i;
  logic signed [16:0] s1_feed_q;
  logic signed [16:0] s1_out_i;
  logic signed [16:0] s1_out_q;

  lrx_fft_butterfly #(.WIDTH(16)) u_stage1 (
    .clk       (datapath_clk),
    .phase     (position[0][7]),
    .rotate    (1'b0),
    .in_i      (x0_i),
    .in_q      (x0_q),
    .delayed_i (delay128_word[33:17]),
    .delayed_q (delay128_word[16:0]),
    .feed_i    (s1_feed_i),
    .feed_q    (s1_feed_q),
    .out_i     (s1_out_i),
    .out_q     (s1_out_q)
  );

  logic [15:0] late_i;
  logic [15:0] late_q;

  assign late_i = buffer_data[buffer_read][31:16];
  assign late_q = buffer_data[buffer_read][15:0];
  assign delay128_write = late_write ? {30'd0, late_i[15], late_i, late_q[15], late_q} : {30'd0, s1_feed_i, s1_feed_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delay128_pointer <= 7'd0;
    end else if (run) begin
      delay128_pointer <= delay128_pointer + 7'd1;
    end
  end

  // Late start writes go behind the pointer, at least a cycle before the read that precedes the restart.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      late_left <= 8'd0;
    end else if (late_adopt) begin
      late_left <= count;
    end else if (late_pop) begin
      late_left <= late_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (late_adopt) begin
      late_address <= delay128_pointer - 7'(count) + 7'd1;
    end else if (late_write) begin
      late_address <= late_address + 7'd1;
    end
  end

  lrx_sram_2p_128x64 u_delay128 (
    .clk          (clk),
    .clock_enable (run | run_next | late_write),
    .scan_en      (scan_en),
    .wen          (run | late_write),
    .waddr        (late_write ? late_address : delay128_pointer),
    .wdata        (delay128_write),
    .ren          (run_next),
    .raddr        (delay128_pointer + 7'(run) + 7'd1),
    .rdata        (delay128_read)
  );

  always_ff @(posedge datapath_clk) begin
    delay128_word <= delay128_read[33:0];
  end

  // STAGE 2, DELAY 64 IN A REGISTER FILE
  logic [5:0]         delay64_pointer;
  logic [63:0]        delay64_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        delay64_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0]        delay64_word;
  logic signed [17:0] s2_feed_i;
  logic signed [17:0] s2_feed_q;
  logic signed [17:0] s2_out_i;
  logic signed [17:0] s2_out_q;

  lrx_fft_butterfly #(.WIDTH(17)) u_stage2 (
    .clk       (datapath_clk),
    .phase     (position[1][6]),
    .rotate    (position[1][7] & position[1][6]),
    .in_i      (s1_out_i),
    .in_q      (s1_out_q),
    .delayed_i (delay64_word[35:18]),
    .delayed_q (delay64_word[17:0]),
    .feed_i    (s2_feed_i),
    .feed_q    (s2_feed_q),
    .out_i     (s2_out_i),
    .out_q     (s2_out_q)
  );

  assign delay64_write = {28'd0, s2_feed_i, s2_feed_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delay64_pointer <= 6'd0;
    end else if (run) begin
      delay64_pointer <= delay64_pointer + 6'd1;
    end
  end

  lrx_sram_2p_64x64 u_delay64 (
    .clk          (clk),
    .clock_enable (run | run_next),
    .scan_en      (scan_en),
    .wen          (run),
    .waddr        (delay64_pointer),
    .wdata        (delay64_write),
    .ren          (run_next),
    .raddr        (delay64_pointer + 6'(run) + 6'd1),
    .rdata        (delay64_read)
  );

  always_ff @(posedge datapath_clk) begin
    delay64_word <= delay64_read[35:0];
  end

  // TWIDDLE 1, W256
  logic signed [13:0] t1_c;
  logic signed [13:0] t1_s;
  logic signed [18:0] t1_out_i;
  logic signed [18:0] t1_out_q;

  lrx_fft_twiddle #(.LOG_SPAN(6)) u_twiddle1 (
    .clk      (datapath_clk),
    .position (position[8]),
    .coef_c   (t1_c),
    .coef_s   (t1_s)
  );

  lrx_fft_cmul #(.WIDTH_IN(18), .WIDTH_OUT(19), .SHIFT(0)) u_cmul1 (
    .clk    (datapath_clk),
    .in_i   (s2_out_i),
    .in_q   (s2_out_q),
    .coef_c (t1_c),
    .coef_s (t1_s),
    .out_i  (t1_out_i),
    .out_q  (t1_out_q)
  );

  // STAGE 3, DELAY 32 IN A REGISTER FILE
  logic [4:0]         delay32_pointer;
  logic [45:0]        delay32_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]        delay32_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0]        delay32_word;
  logic signed [19:0] s3_feed_i;
  logic signed [19:0] s3_feed_q;
  logic signed [19:0] s3_out_i;
  logic signed [19:0] s3_out_q;

  lrx_fft_butterfly #(.WIDTH(19)) u_stage3 (
    .clk       (datapath_clk),
    .phase     (position[2][5]),
    .rotate    (1'b0),
    .in_i      (t1_out_i),
    .in_q      (t1_out_q),
    .delayed_i (delay32_word[39:20]),
    .delayed_q (delay32_word[19:0]),
    .feed_i    (s3_feed_i),
    .feed_q    (s3_feed_q),
    .out_i     (s3_out_i),
    .out_q     (s3_out_q)
  );

  assign delay32_write = {6'd0, s3_feed_i, s3_feed_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delay32_pointer <= 5'd0;
    end else if (run) begin
      delay32_pointer <= delay32_pointer + 5'd1;
    end
  end

  lrx_sram_2p_32x46 u_delay32 (
    .clk          (clk),
    .clock_enable (run | run_next),
    .scan_en      (scan_en),
    .wen          (run),
    .waddr        (delay32_pointer),
    .wdata        (delay32_write),
    .ren          (run_next),
    .raddr        (delay32_pointer + 5'(run) + 5'd1),
    .rdata        (delay32_read)
  );

  always_ff @(posedge datapath_clk) begin
    delay32_word <= delay32_read[39:0];
  end

  // STAGE 4, DELAY 16 IN FLOPS
  logic signed [20:0] s4_feed_i;
  logic signed [20:0] s4_feed_q;
  logic [41:0]        s4_delayed;
  logic signed [20:0] s4_out_i;
  logic signed [20:0] s4_out_q;

  lrx_fft_butterfly #(.WIDTH(20)) u_stage4 (
    .clk       (datapath_clk),
    .phase     (position[3][4]),
    .rotate    (position[3][5] & position[3][4]),
    .in_i      (s3_out_i),
    .in_q      (s3_out_q),
    .delayed_i (s4_delayed[41:21]),
    .delayed_q (s4_delayed[20:0]),
    .feed_i    (s4_feed_i),
    .feed_q    (s4_feed_q),
    .out_i     (s4_out_i),
    .out_q     (s4_out_q)
  );

  lrx_fft_delay #(.DEPTH(16), .WIDTH(42)) u_delay16 (
    .clk      (datapath_clk),
    .in_data  ({s4_feed_i, s4_feed_q}),
    .out_data (s4_delayed)
  );

  // TWIDDLE 2, W64
  logic signed [13:0] t2_c;
  logic signed [13:0] t2_s;
  logic signed [18:0] t2_out_i;
  logic signed [18:0] t2_out_q;

  lrx_fft_twiddle #(.LOG_SPAN(4)) u_twiddle2 (
    .clk      (datapath_clk),
    .position (position[9]),
    .coef_c   (t2_c),
    .coef_s   (t2_s)
  );

  lrx_fft_cmul #(.WIDTH_IN(21), .WIDTH_OUT(19), .SHIFT(2)) u_cmul2 (
    .clk    (datapath_clk),
    .in_i   (s4_out_i),
    .in_q   (s4_out_q),
    .coef_c (t2_c),
    .coef_s (t2_s),
    .out_i  (t2_out_i),
    .out_q  (t2_out_q)
  );

  // STAGE 5, DELAY 8 IN FLOPS
  logic signed [19:0] s5_feed_i;
  logic signed [19:0] s5_feed_q;
  logic [39:0]        s5_delayed;
  logic signed [19:0] s5_out_i;
  logic signed [19:0] s5_out_q;

  lrx_fft_butterfly #(.WIDTH(19)) u_stage5 (
    .clk       (datapath_clk),
    .phase     (position[4][3]),
    .rotate    (1'b0),
    .in_i      (t2_out_i),
    .in_q      (t2_out_q),
    .delayed_i (s5_delayed[39:20]),
    .delayed_q (s5_delayed[19:0]),
    .feed_i    (s5_feed_i),
    .feed_q    (s5_feed_q),
    .out_i     (s5_out_i),
    .out_q     (s5_out_q)
  );

  lrx_fft_delay #(.DEPTH(8), .WIDTH(40)) u_delay8 (
    .clk      (datapath_clk),
    .in_data  ({s5_feed_i, s5_feed_q}),
    .out_data (s5_delayed)
  );

  // STAGE 6, DELAY 4 IN FLOPS
  logic signed [20:0] s6_feed_i;
  logic signed [20:0] s6_feed_q;
  logic [41:0]        s6_delayed;
  logic signed [20:0] s6_out_i;
  logic signed [20:0] s6_out_q;

  lrx_fft_butterfly #(.WIDTH(20)) u_stage6 (
    .clk       (datapath_clk),
    .phase     (position[5][2]),
    .rotate    (position[5][3] & position[5][2]),
    .in_i      (s5_out_i),
    .in_q      (s5_out_q),
    .delayed_i (s6_delayed[41:21]),
    .delayed_q (s6_delayed[20:0]),
    .feed_i    (s6_feed_i),
    .feed_q    (s6_feed_q),
    .out_i     (s6_out_i),
    .out_q     (s6_out_q)
  );

  lrx_fft_delay #(.DEPTH(4), .WIDTH(42)) u_delay4 (
    .clk      (datapath_clk),
    .in_data  ({s6_feed_i, s6_feed_q}),
    .out_data (s6_delayed)
  );

  // TWIDDLE 3, W16
  logic signed [13:0] t3_c;
  logic signed [13:0] t3_s;
  logic signed [19:0] t3_out_i;
  logic signed [19:0] t3_out_q;

  lrx_fft_twiddle #(.LOG_SPAN(2)) u_twiddle3 (
    .clk      (datapath_clk),
    .position (position[10]),
    .coef_c   (t3_c),
    .coef_s   (t3_s)
  );

  // Booth digit 1 is zero for every W16 factor.
  lrx_fft_cmul #(.WIDTH_IN(21), .WIDTH_OUT(20), .SHIFT(1), .DIGIT_USE(7'b1111101)) u_cmul3 (
    .clk    (datapath_clk),
    .in_i   (s6_out_i),
    .in_q   (s6_out_q),
    .coef_c (t3_c),
    .coef_s (t3_s),
    .out_i  (t3_out_i),
    .out_q  (t3_out_q)
  );

  // STAGE 7, DELAY 2 IN FLOPS
  logic signed [20:0] s7_feed_i;
  logic signed [20:0] s7_feed_q;
  logic [41:0]        s7_delayed;
  logic signed [20:0] s7_out_i;
  logic signed [20:0] s7_out_q;

  lrx_fft_butterfly #(.WIDTH(20)) u_stage7 (
    .clk       (datapath_clk),
    .phase     (position[6][1]),
    .rotate    (1'b0),
    .in_i      (t3_out_i),
    .in_q      (t3_out_q),
    .delayed_i (s7_delayed[41:21]),
    .delayed_q (s7_delayed[20:0]),
    .feed_i    (s7_feed_i),
    .feed_q    (s7_feed_q),
    .out_i     (s7_out_i),
    .out_q     (s7_out_q)
  );

  lrx_fft_delay #(.DEPTH(2), .WIDTH(42)) u_delay2 (
    .clk      (datapath_clk),
    .in_data  ({s7_feed_i, s7_feed_q}),
    .out_data (s7_delayed)
  );

  // STAGE 8, DELAY 1 IN FLOPS
  logic signed [21:0] s8_feed_i;
  logic signed [21:0] s8_feed_q;
  logic [43:0]        s8_delayed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] s8_out_i;
  logic signed [21:0] s8_out_q;
  /* verilator lint_on UNUSEDSIGNAL */

  lrx_fft_butterfly #(.WIDTH(21)) u_stage8 (
    .clk       (datapath_clk),
    .phase     (position[7][0]),
    .rotate    (position[7][1] & position[7][0]),
    .in_i      (s7_out_i),
    .in_q      (s7_out_q),
    .delayed_i (s8_delayed[43:22]),
    .delayed_q (s8_delayed[21:0]),
    .feed_i    (s8_feed_i),
    .feed_q    (s8_feed_q),
    .out_i     (s8_out_i),
    .out_q     (s8_out_q)
  );

  lrx_fft_delay #(.DEPTH(1), .WIDTH(44)) u_delay1 (
    .clk      (datapath_clk),
    .in_data  ({s8_feed_i, s8_feed_q}),
    .out_data (s8_delayed)
  );

  // OUTPUT SCALING
  // The last stage holds DFT/8; round two bits off and saturate to 16 bits.
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic [15:0]        bin_i;
  logic [15:0]        bin_q;

  lrx_fft_adder #(.WIDTH(20)) u_round_i (
    .a        (s8_out_i[21:2]),
    .b        (20'd0),
    .carry_in (s8_out_i[1]),
    .sum      (scaled_i)
  );

  lrx_fft_adder #(.WIDTH(20)) u_round_q (
    .a        (s8_out_q[21:2]),
    .b        (20'd0),
    .carry_in (s8_out_q[1]),
    .sum      (scaled_q)
  );

  always_comb begin
    if (scaled_i[19:15] == {5{scaled_i[19]}}) begin
      bin_i = scaled_i[15:0];
    end else begin
      bin_i = scaled_i[19] ? 16'h8000 : 16'h7FFF;
    end
    if (scaled_q[19:15] == {5{scaled_q[19]}}) begin
      bin_q = scaled_q[15:0];
    end else begin
      bin_q = scaled_q[19] ? 16'h8000 : 16'h7FFF;
    end
  end

  // OUTPUT BUFFER
  // Two entries absorb the cycle between out_ready falling and the registered run decision.
  logic [48:0] outbuf_data [2];
  logic        outbuf_write;
  logic        outbuf_read;
  logic [7:0]  output_position;
  logic [7:0]  output_bin;

  assign output_position = position[11];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      output_bin[b] = output_position[7-b];
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      outbuf_data[outbuf_write] <= {output_position == 8'd255, output_tag, output_bin, bin_i, bin_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outbuf_count <= 2'd0;
      outbuf_write <= 1'b0;
      outbuf_read <= 1'b0;
    end else begin
      outbuf_count <= outbuf_count_next;
      if (out_push) begin
        outbuf_write <= ~outbuf_write;
      end
      if (out_pop) begin
        outbuf_read <= ~outbuf_read;
      end
    end
  end

  assign out_valid = outbuf_count != 2'd0;
  assign out_last = outbuf_data[outbuf_read][48];
  assign out_tag = outbuf_data[outbuf_read][47:40];
  assign out_bin = outbuf_data[outbuf_read][39:32];
  assign out_i = outbuf_data[outbuf_read][31:16];
  assign out_q = outbuf_data[outbuf_read][15:0];

endmodule
