// Sample rings of both chains and the symbol replay stream into the FFT.
module lrx_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_chain,
  input  logic [15:0] in_index,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        b_enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [15:0] req_start,
  input  logic        req_both,
  input  logic        req_early,
  input  logic [7:0]  req_tag,

  output logic        fft_valid,
  input  logic        fft_ready,
  output logic        fft_first,
  output logic        fft_last,
  output logic [15:0] fft_i,
  output logic [15:0] fft_q,
  output logic [7:0]  fft_tag,

  output logic [15:0] write_index,
  output logic        overflow
);

  localparam int DEPTH = 4;                  // prefetch words
  localparam logic [15:0] EARLY_LEAD = 16'd241;
  localparam logic [15:0] WINDOW = 16'd256;
  localparam logic [14:0] OVERFLOW_DISTANCE = 15'd1000;

  // Macros are numbered {chain, word[0]}, so 0 is A0 and 3 is B1.
  logic [3:0]  ring_ce;
  logic [3:0]  ring_we;
  logic [3:0]  ring_clock_enable;
  logic [7:0]  ring_addr [4];
  logic [63:0] ring_wdata [2];
  logic [63:0] ring_rdata [4];

  logic        drop;                        // empties the read side
  logic        overflow_hit;

  // WRITE SIDE
  // The even sample of a word waits in the low half of the write data, the odd sample completes the word.
  logic [15:0] write_index_b;
  logic [15:0] avail_a;                     // samples below this are readable from the A macros
  logic [15:0] avail_b;
  logic [3:0]  ring_write;
  logic        b_current;                   // chain B has completed a word in this wake

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ring_write[k] = in_valid && (in_chain == k[1]) && in_index[0] && (in_index[1] == k[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_index[0]) begin
        ring_wdata[in_chain][63:32] <= {in_i, in_q};
      end else begin
        ring_wdata[in_chain][31:0] <= {in_i, in_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_index_b <= '0;
      avail_a <= '0;
      avail_b <= '0;
    end else if (in_valid) begin
      if (!in_chain) begin
        write_index <= in_index + 16'd1;
        if (in_index[0]) begin
          avail_a <= in_index + 16'd1;
        end
      end else begin
        write_index_b <= in_index + 16'd1;
        if (in_index[0]) begin
          avail_b <= in_index + 16'd1;
        end
      end
    end
  end

  // Chain B's indices keep the values of an earlier wake until its first word of this one is written, so nothing
  // compares them before that.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !b_enable) begin
      b_current <= 1'b0;
    end else if (in_valid && in_chain && in_index[0]) begin
      b_current <= 1'b1;
    end
  end

  // REQUESTS
  logic        pend_valid;
  logic [15:0] pend_start;
  logic [15:0] pend_need;                   // write index at which reading may begin
  logic        pend_both;
  logic        pend_early;
  logic [6:0]  pend_tag;

  assign req_ready = !pend_valid && !overflow_hit;

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      pend_start <= req_start;
      pend_need <= req_start + (req_early ? EARLY_LEAD : WINDOW);
      pend_both <= req_both;
      pend_early <= req_early;
      pend_tag <= req_tag[6:0];
    end
  end

  // The replay sets the chain bit of the tag itself.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && req_valid) begin
      assert (!req_tag[7])
        else $error("lrx_replay: request tag has the chain bit set");
    end
  end
`endif

  // FETCH
  logic        act_valid;
  logic        act_go;
  logic [15:0] act_start;
  logic [15:0] act_need;
  logic        act_both;
  logic        act_early;
  logic [6:0]  act_tag;
  logic        act_chain;
  logic [15:0] fetch_pos;                   // even index of the next word
  logic [7:0]  fetch_left;                  // words still to read in this window
  logic        fetch_first;
  logic        act_load;
  logic        go_a;
  logic        go_b;
  logic        go;
  logic [15:0] word_diff;
  logic        word_ready;
  logic [1:0]  target;
  logic [2:0]  fifo_count;
  logic        s1_valid;
  logic        s2_valid;
  logic        space;
  logic        issue;
  logic        fetch_last;
  logic [11:0] issue_meta;

  assign act_load = !act_valid && pend_valid && !drop;

  assign go_a = $signed(write_index - act_need) >= 0;
  assign go_b = b_current && ($signed(write_index_b - act_need) >= 0);
  assign go = go_a && (!act_both || act_early || go_b);

  assign word_diff = (act_chain ? avail_b : avail_a) - fetch_pos;
  assign word_ready = (word_diff != '0) && !word_diff[15] && (!act_chain || b_current);
  assign target = {act_chain, fetch_pos[1]};
  assign space = ({1'b0, fifo_count} + {3'b000, s1_valid} + {3'b000, s2_valid}) < 4'(DEPTH);
  assign issue = act_valid && act_go && word_ready && space && !ring_write[target] && !drop;
  assign fetch_last = (fetch_left == 8'd1);

  // Flags of a word are first, last, skip even half (odd start), skip odd half (even end), chain and tag.
  assign issue_meta = {fetch_first, fetch_last, fetch_first && act_start[0], fetch_last && act_start[0],
                       act_chain, act_tag};

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      pend_valid <= 1'b0;
      act_valid <= 1'b0;
      act_go <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        pend_valid <= 1'b1;
      end else if (act_load) begin
        pend_valid <= 1'b0;
      end

      if (act_load) begin
        act_valid <= 1'b1;
        act_go <= 1'b0;
      end else if (issue && fetch_last && (act_chain || !act_both)) begin
        act_valid <= 1'b0;
      end

      if (act_valid && !act_go && go) begin
        act_go <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act_load) begin
      act_start <= pend_start;
      act_need <= pend_need;
      act_both <= pend_both;
      act_early <= pend_early;
      act_tag <= pend_tag;
      act_chain <= 1'b0;
      fetch_pos <= {pend_start[15:1], 1'b0};
      fetch_left <= pend_start[0] ? 8'd129 : 8'd128;
      fetch_first <= 1'b1;
    end else if (issue) begin
      if (fetch_last) begin
        act_chain <= 1'b1;
        fetch_pos <= {act_start[15:1], 1'b0};
        fetch_left <= act_start[0] ? 8'd129 : 8'd128;
        fetch_first <= 1'b1;
      end else begin
        fetch_pos <= fetch_pos + 16'd2;
        fetch_left <= fetch_left - 8'd1;
        fetch_first <= 1'b0;
      end
    end
  end

  // MACROS
  // A write takes the macro first and a read of the same macro waits a cycle. Each macro is clocked only for an access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ce <= '0;
      ring_we <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ring_ce[k] <= ring_write[k] || (issue && (target == 2'(k)));
        ring_we[k] <= ring_write[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ring_write[k]) begin
        ring_addr[k] <= in_index[9:2];
      end else if (issue && (target == 2'(k))) begin
        ring_addr[k] <= fetch_pos[9:2];
      end
    end
  end

  assign ring_clock_enable[0] = ring_ce[0];
  assign ring_clock_enable[1] = ring_ce[1];
  assign ring_clock_enable[2] = ring_ce[2] && b_enable;
  assign ring_clock_enable[3] = ring_ce[3] && b_enable;

  lrx_sram_256x64 u_ring_a0 (
    .clk          (clk),
    .clock_enable (ring_clock_enable[0]),
    .scan_en      (scan_en),
    .ce           (ring_ce[0]),
    .we           (ring_we[0]),
    .addr         (ring_addr[0]),
    .wdata        (ring_wdata[0]),
    .rdata        (ring_rdata[0])
  );

  lrx_sram_256x64 u_ring_a1 (
    .clk          (clk),
    .clock_enable (ring_clock_enable[1]),
    .scan_en      (scan_en),
    .ce           (ring_ce[1]),
    .we           (ring_we[1]),
    .addr         (ring_addr[1]),
    .wdata        (ring_wdata[0]),
    .rdata        (ring_rdata[1])
  );

  lrx_sram_256x64 u_ring_b0 (
    .clk          (clk),
    .clock_enable (ring_clock_enable[2]),
    .scan_en      (scan_en),
    .ce           (ring_ce[2]),
    .we           (ring_we[2]),
    .addr         (ring_addr[2]),
    .wdata        (ring_wdata[1]),
    .rdata        (ring_rdata[2])
  );

  lrx_sram_256x64 u_ring_b1 (
    .clk          (clk),
    .clock_enable (ring_clock_enable[3]),
    .scan_en      (scan_en),
    .ce           (ring_ce[3]),
    .we           (ring_we[3]),
    .addr         (ring_addr[3]),
    .wdata        (ring_wdata[1]),
    .rdata        (ring_rdata[3])
  );

  // READS IN FLIGHT
  // Stage 1 holds the address in the macro's input flops, stage 2 has the word on the macro's output.
  logic [1:0]  s1_target;
  logic [1:0]  s2_target;
  logic [11:0] s1_meta;
  logic [11:0] s2_meta;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_target <= target;
    s1_meta <= issue_meta;
    s2_target <= s1_target;
    s2_meta <= s1_meta;
  end

  // PREFETCH BUFFER
  logic [63:0] entry_data [DEPTH];
  logic [11:0] entry_meta [DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic        fifo_pop;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      entry_data[fifo_tail] <= ring_rdata[s2_target];
      entry_meta[fifo_tail] <= s2_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (s2_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, s2_valid} - {2'b00, fifo_pop};
    end
  end

  // SERIALIZER
  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_skip_even;
  logic        head_skip_odd;
  logic [7:0]  head_tag;
  logic        ser_half;                    // odd half of the head word is next
  logic        half;
  logic        word_end;
  logic        src_valid;
  logic        src_fire;
  logic [41:0] src_beat;                    // {first, last, tag, i, q}
  logic        skid_valid;

  assign head_data = entry_data[fifo_head];
  assign {head_first, head_last, head_skip_even, head_skip_odd, head_tag} = entry_meta[fifo_head];
  assign half = ser_half || head_skip_even;
  assign word_end = (half == !head_skip_odd);
  assign src_valid = (fifo_count != '0);
  assign src_fire = src_valid && !skid_valid;
  assign fifo_pop = src_fire && word_end;
  assign src_beat = {head_first && !ser_half, head_last && word_end, head_tag,
                     half ? head_data[63:32] : head_data[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      ser_half <= 1'b0;
    end else if (src_fire) begin
      ser_half <= !word_end;
    end
  end

  // OUTPUT STAGE
  // A skid register keeps fft_ready away from the read side, which sees only the registered skid state.
  logic [41:0] skid_beat;
  logic [41:0] out_beat;
  logic        out_load;

  assign out_load = !fft_valid || fft_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fft_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      fft_valid <= skid_valid || src_fire;
      skid_valid <= 1'b0;
    end else if (src_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= skid_valid ? skid_beat : src_beat;
    end
    if (!out_load && src_fire) begin
      skid_beat <= src_beat;
    end
  end

  assign {fft_first, fft_last, fft_tag, fft_i, fft_q} = out_beat;

  // OVERFLOW
  // A window is lost once its chain is written 1,000 samples past its oldest unread sample.
  logic [15:0] distance_act_a;
  logic [15:0] distance_act_b;
  logic [15:0] distance_pend;
  logic        far_act_a;
  logic        far_act_b;
  logic        far_pend;

  assign distance_act_a = write_index - fetch_pos;
  assign distance_act_b = write_index_b - (act_chain ? fetch_pos : {act_start[15:1], 1'b0});
  assign distance_pend = write_index - pend_start;
  assign far_act_a = !distance_act_a[15] && (distance_act_a[14:0] >= OVERFLOW_DISTANCE);
  assign far_act_b = !distance_act_b[15] && (distance_act_b[14:0] >= OVERFLOW_DISTANCE);
  assign far_pend = !distance_pend[15] && (distance_pend[14:0] >= OVERFLOW_DISTANCE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      overflow_hit <= 1'b0;
    end else begin
      overflow_hit <= !overflow_hit && ((act_valid && !act_chain && far_act_a) ||
                                        (act_valid && act_both && b_current && far_act_b) ||
                                        (pend_valid && far_pend));
    end
  end

  assign overflow = overflow_hit;
  assign drop = clear || overflow_hit;

endmodule
