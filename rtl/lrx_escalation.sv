// Frame state machine: symbol requests, signal-field checks, chain B wake decision and handshake.
module lrx_escalation (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         listen_enable,
  input  logic         escalate_enable,
  input  logic         force_wake,
  input  logic [15:0]  settle_cycles,
  input  logic [23:0]  watchdog_limit,
  input  logic [159:0] mcs_thresholds,
  input  logic         fifo_a_reset,
  input  logic         fifo_b_reset,

  output logic         det_enable,
  input  logic         det_found,
  input  logic [15:0]  det_stf_end_index,
  output logic         nco_clear,
  output logic [15:0]  fine_index,
  output logic         chain_b_open,
  output logic         fifo_a_hold,
  output logic         fifo_b_hold,
  output logic         chain_b_on,
  output logic         chain_b_live,
  output logic         pipe_clear,

  input  logic [15:0]  write_index,
  input  logic         overflow,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_start,
  output logic         req_both,
  output logic         req_early,
  output logic [7:0]   req_tag,

  output logic         pair_clock_enable,
  output logic         vit_clock_enable,

  input  logic         snr_done,
  input  logic [31:0]  signal_sub0,
  input  logic [31:0]  signal_sub1,
  input  logic [31:0]  signal_sub2,
  input  logic [31:0]  signal_sub3,
  input  logic [31:0]  noise_sub0,
  input  logic [31:0]  noise_sub1,
  input  logic [31:0]  noise_sub2,
  input  logic [31:0]  noise_sub3,

  input  logic         sym_done,
  input  logic         sym_qbpsk,
  input  logic         lsig_valid,
  input  logic [23:0]  lsig,
  input  logic         lsig_parity_ok,
  input  logic         sig_valid,
  input  logic [47:0]  sig,
  input  logic         sig_crc_ok,

  output logic [1:0]   mode,
  output logic [1:0]   format,
  output logic [1:0]   bandwidth,
  output logic         weights_start,
  input  logic         weights_done,
  input  logic         est_done,
  input  logic         symbol_out,

  output logic         rf_wake_req,
  input  logic         rf_wake_ack,

  output logic         report_valid,
  output logic [1:0]   report_format,
  output logic         report_ok,
  output logic         report_escalated,
  output logic [23:0]  report_lsig,
  output logic [47:0]  report_siga,

  output logic [3:0]   frame_state,
  output logic [3:0]   status_set,
  output logic         frame_event,
  output logic         escalate_event,
  output logic         abort_event,
  output logic [31:0]  last_signal,
  output logic [31:0]  last_noise
);

  // FRAME STATES
  localparam logic [3:0] STATE_LISTEN   = 4'd0;
  localparam logic [3:0] STATE_PREAMBLE = 4'd1;
  localparam logic [3:0] STATE_SIGNAL   = 4'd2;
  localparam logic [3:0] STATE_DECIDE   = 4'd3;
  localparam logic [3:0] STATE_LTF_WAIT = 4'd4;
  localparam logic [3:0] STATE_LTF      = 4'd5;
  localparam logic [3:0] STATE_WEIGHTS  = 4'd6;
  localparam logic [3:0] STATE_DATA     = 4'd7;
  localparam logic [3:0] STATE_RESTART  = 4'd8;
  localparam logic [3:0] STATE_AIR_WAIT = 4'd9;

  // DIVIDER JOBS
  localparam logic [3:0] CALC_IDLE      = 4'd0;
  localparam logic [3:0] CALC_SUM       = 4'd1;
  localparam logic [3:0] CALC_SNR_RUN   = 4'd2;
  localparam logic [3:0] CALC_LAST      = 4'd3;
  localparam logic [3:0] CALC_LEN1_LOAD = 4'd4;
  localparam logic [3:0] CALC_LEN1_RUN  = 4'd5;
  localparam logic [3:0] CALC_LEN2_LOAD = 4'd6;
  localparam logic [3:0] CALC_LEN2_RUN  = 4'd7;
  localparam logic [3:0] CALC_LEN3_LOAD = 4'd8;
  localparam logic [3:0] CALC_LEN3_RUN  = 4'd9;
  localparam logic [3:0] CALC_LDPC      = 4'd10;

  // SYMBOL KINDS
  localparam logic [3:0] KIND_HLTF = 4'd5;
  localparam logic [3:0] KIND_DATA = 4'd6;

  // WINDOW OFFSETS FROM W1 (samples)
  localparam logic [15:0] OFFSET_LTF2       = 16'd256;
  localparam logic [15:0] SYMBOL_SPACING    = 16'd320;
  localparam logic [15:0] SHORT_SPACING     = 16'd288;
  localparam logic [15:0] OFFSET_HLTF       = 16'd1856;
  localparam logic [15:0] OFFSET_HLTF_SHORT = 16'd1872;
  localparam logic [15:0] OFFSET_LEGACY_DATA = 16'd896;
  localparam logic [15:0] OFFSET_AIR_DATA   = 16'd864;

  logic [3:0]  state;
  logic        in_frame;
  logic        rf_wake_ack_q;                // pin register

  // FRAME CONTEXT
  logic [15:0] window_first;                 // w1, the L-LTF 1 window start
  logic        frame_escalate_enable;
  logic        frame_force_wake;
  logic [1:0]  symbol_count;
  logic        sig1_qbpsk;
  logic        sig2_qbpsk;
  logic [23:0] lsig_field;
  logic [47:0] siga_field;
  logic        rate_6mbps;

  // DECODED SIGNAL FIELDS
  logic        decoded_ht;
  logic        decoded_vht;
  logic        decoded_crc_ok;
  logic        decoded_unsupported;
  logic [1:0]  decoded_bandwidth;
  logic        decoded_two_streams;
  logic        decoded_stbc;
  logic        decoded_short_gi;
  logic        decoded_disambiguation;
  logic [15:0] decoded_threshold;
  logic [16:0] decoded_quotient;

  // WAKE HANDSHAKE
  logic        wake_pending;
  logic        settled;
  logic [15:0] settle_count;

  // REQUESTS
  logic [15:0] window;
  logic [2:0]  listen_issued;
  logic [1:0]  ltf_total;
  logic [1:0]  ltf_issued;
  logic        est_seen;
  logic [15:0] data_start;
  logic        data_short_gi;
  logic [15:0] data_left;
  logic [15:0] symbols_left;
  logic        length_ready;
  logic        ltf_reached;
  logic        weights_ready;

  // WATCHDOG
  logic [5:0]  watchdog_prescale;
  logic        watchdog_tick;
  logic [11:0] watchdog_units_low;
  logic [11:0] watchdog_units_high;
  logic        watchdog_carry;
  logic        watchdog_expired;

  // L-SIG AIR TIME
  logic        air_busy;
  logic [16:0] air_bits;                     // L-SIG data bits not yet covered, less one
  logic [15:0] air_boundary;                 // chain A index of the next symbol boundary
  logic        air_start;
  logic        air_passed;
  logic        air_hold;
  logic        air_wait_exit;

  // SNR QUOTIENTS, floor(16 S / N) saturated to 17 bits per frame bandwidth
  logic [16:0] quotient_20;
  logic [16:0] quotient_40;
  logic [16:0] quotient_80;

  // SEQUENTIAL DIVIDER
  logic [3:0]  calc_state;
  logic [1:0]  snr_bandwidth;
  logic        sum_for_snr;
  logic [3:0]  sum_select;                   // one-hot subchannel being added
  logic        divider_busy;
  logic        divider_done;
  logic [5:0]  divider_count;
  logic [37:0] divider_numerator;            // shifts out the dividend, shifts in the quotient
  logic [34:0] divider_remainder;            // signed partial remainder
  logic        divider_load;
  logic        divider_start;
  logic        sum_step;
  logic        adder_high;                   // second cycle of a two-cycle addition
  logic        adder_carry;
  logic        sum_noise_carry;
  logic [17:0] remainder_low;
  logic [37:0] load_numerator;
  logic [33:0] load_denominator;
  logic [33:0] divider_denominator;
  logic [16:0] length_remaining;             // signed symbols left after the LTFs
  logic        length_requested;
  logic        length_loaded;
  logic [15:0] length_symbols;
  logic        write_index_before_window;

  // INPUT DECODE AT SIG_VALID
  logic        sig_is_ht;
  logic        sig_is_vht;
  logic [3:0]  sig_mcs;
  logic [1:0]  sig_bandwidth;
  logic [15:0] sig_threshold;
  logic [16:0] sig_quotient;
  logic        sig_unsupported;

  assign sig_is_ht = sig1_qbpsk & rate_6mbps;
  assign sig_is_vht = ~sig1_qbpsk & sig2_qbpsk & rate_6mbps;
  assign sig_mcs = sig_is_vht ? sig[31:28] : {1'b0, sig[2:0]};

  always_comb begin
    if (sig_is_vht) begin
      sig_bandwidth = sig[1:0];
    end else if (sig_is_ht) begin
      sig_bandwidth = {1'b0, sig[7]};
    end else begin
      sig_bandwidth = 2'd0;
    end
  end

  always_comb begin
    sig_threshold = 16'd0;
    for (int mcs = 0; mcs < 10; mcs++) begin
      if (sig_mcs == 4'(mcs)) begin
        sig_threshold = mcs_thresholds[16*mcs +: 16];
      end
    end
  end

  always_comb begin
    case (sig_bandwidth)
      2'd0: sig_quotient = quotient_20;
      2'd1: sig_quotient = quotient_40;
      default: sig_quotient = quotient_80;
    endcase
  end

  // Unsupported: more than two space-time streams, HT extension streams or MCS above 15, VHT MCS above 9 or 160 MHz.
  // An HT frame has N_SS + STBC space-time streams.
  always_comb begin
    if (sig_is_vht) begin
      sig_unsupported = (sig[12:11] != 2'd0) | (sig[31:28] > 4'd9) | (sig[1:0] == 2'd3);
    end else begin
      sig_unsupported = (sig[6:4] != 3'd0) | (sig[33:32] != 2'd0) | sig[29] | (sig[3] & sig[28]);
    end
  end

  // DECISION
  // floor(16 S / N) < T is the same test as 16 S < T N for integer T, so only a 17-bit compare is left here.
  logic        decide_supported;
  logic        decide_below_threshold;
  logic        decide_wake;
  logic        decide_continue;
  logic [1:0]  decide_format;
  logic        decided_legacy;

  assign decided_legacy = ~decoded_ht & ~decoded_vht;
  assign decide_supported = ~decided_legacy & decoded_crc_ok & ~decoded_unsupported;
  assign decide_below_threshold = decoded_quotient < {1'b0, decoded_threshold};
  assign decide_wake = decide_supported & frame_escalate_enable
                     & (decoded_two_streams | decoded_stbc | frame_force_wake | decide_below_threshold);
  assign decide_continue = decided_legacy | decide_supported;

  always_comb begin
    if (decided_legacy) begin
      decide_format = 2'd0;
    end else if (decoded_crc_ok & decoded_unsupported) begin
      decide_format = 2'd3;
    end else if (decoded_ht) begin
      decide_format = 2'd1;
    end else begin
      decide_format = 2'd2;
    end
  end

  // SUBCHANNEL SUMS
  // The SNR unit holds its sums from snr_done until the next frame's L-LTF, so they are read here directly and
  // added one subchannel at a time into the divider registers.
  logic [1:0]  sum_bandwidth;
  logic        sum_last;
  logic [31:0] signal_term;
  logic [31:0] noise_term;

  assign sum_bandwidth = sum_for_snr ? snr_bandwidth : decoded_bandwidth;
  assign sum_last = sum_bandwidth[1] ? sum_select[3] : (sum_bandwidth[0] ? sum_select[1] : sum_select[0]);

  always_comb begin
    signal_term = ({32{sum_select[0]}} & signal_sub0)
                | ({32{sum_select[1]}} & signal_sub1)
                | ({32{sum_select[2]}} & signal_sub2)
                | ({32{sum_select[3]}} & signal_sub3);
    noise_term = ({32{sum_select[0]}} & noise_sub0)
               | ({32{sum_select[1]}} & noise_sub1)
               | ({32{sum_select[2]}} & noise_sub2)
               | ({32{sum_select[3]}} & noise_sub3);
  end

  // FRAME END CONDITIONS
  logic abort_overflow;
  logic abort_fifo_reset;
  logic abort_watchdog;
  logic abort_any;
  logic lsig_failed;
  logic data_finished;
  logic frame_end;

  assign abort_overflow = in_frame & overflow;
  assign abort_fifo_reset = in_frame & (fifo_a_reset | (fifo_b_reset & chain_b_live));
  assign abort_watchdog = in_frame & watchdog_expired;
  assign abort_any = abort_overflow | abort_fifo_reset | abort_watchdog;
  assign lsig_failed = (state == STATE_PREAMBLE) & lsig_valid & ~(lsig_parity_ok & lsig[3]);
  assign data_finished = (state == STATE_DATA)
                       & ((symbol_out & (symbols_left == 16'd1)) | (length_ready & (symbols_left == 16'd0)));
  assign frame_end = abort_any
                   | lsig_failed
                   | ((state == STATE_DECIDE) & ~decide_continue)
                   | data_finished;

  // REQUEST SOURCE
  logic        request_pending;
  logic [3:0]  request_kind;
  logic [2:0]  request_aux;
  logic        request_both;
  logic        request_early;
  logic [15:0] request_step;
  logic        request_issue;
  logic        request_accept;
  logic        listen_phase;

  assign listen_phase = (state == STATE_PREAMBLE) | (state == STATE_SIGNAL);

  always_comb begin
    request_pending = 1'b0;
    request_kind = {1'b0, listen_issued};
    request_aux = 3'd0;
    request_both = 1'b0;
    request_early = 1'b1;
    request_step = (listen_issued == 3'd0) ? OFFSET_LTF2 : SYMBOL_SPACING;
    if (listen_phase) begin
      request_pending = listen_issued != 3'd5;
    end else if (state == STATE_LTF) begin
      request_pending = ltf_issued != ltf_total;
      request_kind = KIND_HLTF;
      request_aux = {1'b0, ltf_issued == (ltf_total - 2'd1), ltf_issued[0]};
      request_both = chain_b_live;
      request_early = 1'b0;
      request_step = SYMBOL_SPACING;
    end else if (state == STATE_DATA) begin
      request_pending = length_ready & (data_left != 16'd0);
      request_kind = KIND_DATA;
      request_aux = {2'b00, data_left == 16'd1};
      request_both = chain_b_live;
      request_early = 1'b0;
      request_step = data_short_gi ? SHORT_SPACING : SYMBOL_SPACING;
    end
  end

  assign request_issue = request_pending & ~req_valid & ~abort_any;
  assign request_accept = req_valid & req_ready & ~frame_end;

  // FRAME STATE MACHINE
  logic frame_start;
  logic ltf_check;
  logic ltf_live;

  assign frame_start = (state == STATE_LISTEN) & det_found & det_enable;
  assign ltf_check = (state == STATE_LTF_WAIT) & ltf_reached;
  assign ltf_live = wake_pending & rf_wake_req & rf_wake_ack_q & settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_LISTEN;
      in_frame <= 1'b0;
    end else if (frame_end) begin
      state <= air_hold ? STATE_AIR_WAIT : STATE_RESTART;
      in_frame <= 1'b0;
    end else begin
      case (state)
        STATE_LISTEN: begin
          if (frame_start) begin
            state <= STATE_PREAMBLE;
            in_frame <= 1'b1;
          end
        end
        STATE_PREAMBLE: begin
          if (lsig_valid) begin
            state <= STATE_SIGNAL;
          end
        end
        STATE_SIGNAL: begin
          if (sig_valid) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          state <= decided_legacy ? STATE_WEIGHTS : STATE_LTF_WAIT;
        end
        STATE_LTF_WAIT: begin
          if (ltf_reached) begin
            state <= STATE_LTF;
          end
        end
        STATE_LTF: begin
          if ((ltf_issued == ltf_total) & (est_done | est_seen)) begin
            state <= STATE_WEIGHTS;
          end
        end
        STATE_WEIGHTS: begin
          if (weights_done | weights_ready) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
        end
        STATE_AIR_WAIT: begin
          if (fifo_a_reset) begin
            state <= STATE_RESTART;
          end else if (~air_busy) begin
            state <= STATE_LISTEN;
          end
        end
        default: begin
          if (!fifo_a_reset) begin
            state <= STATE_LISTEN;
          end
        end
      endcase
    end
  end

  assign frame_state = state;

  // PIN REGISTER AND FRAME CONTEXT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wake_ack_q <= 1'b0;
    end else begin
      rf_wake_ack_q <= rf_wake_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= 16'd0;
      fine_index <= 16'd0;
      frame_escalate_enable <= 1'b0;
      frame_force_wake <= 1'b0;
    end else if (frame_start) begin
      window_first <= det_stf_end_index + 16'd96;
      fine_index <= det_stf_end_index + 16'd672;
      frame_escalate_enable <= escalate_enable;
      frame_force_wake <= force_wake;
    end
  end

  // SIGNAL SYMBOL FORMATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 2'd0;
      sig1_qbpsk <= 1'b0;
      sig2_qbpsk <= 1'b0;
    end else if (state == STATE_LISTEN) begin
      symbol_count <= 2'd0;
      sig1_qbpsk <= 1'b0;
      sig2_qbpsk <= 1'b0;
    end else if (sym_done & (symbol_count != 2'd3)) begin
      symbol_count <= symbol_count + 2'd1;
      if (symbol_count == 2'd1) begin
        sig1_qbpsk <= sym_qbpsk;
      end
      if (symbol_count == 2'd2) begin
        sig2_qbpsk <= sym_qbpsk;
      end
    end
  end

  // SIGNAL FIELD CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsig_field <= 24'd0;
      rate_6mbps <= 1'b0;
      siga_field <= 48'd0;
    end else if (frame_start) begin
      siga_field <= 48'd0;
    end else if ((state == STATE_PREAMBLE) & lsig_valid) begin
      lsig_field <= lsig;
      rate_6mbps <= lsig[3:0] == 4'b1011;
    end else if ((state == STATE_SIGNAL) & sig_valid) begin
      siga_field <= (sig_is_ht | sig_is_vht) ? sig : 48'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_ht <= 1'b0;
      decoded_vht <= 1'b0;
      decoded_crc_ok <= 1'b0;
      decoded_unsupported <= 1'b0;
      decoded_bandwidth <= 2'd0;
      decoded_two_streams <= 1'b0;
      decoded_stbc <= 1'b0;
      decoded_short_gi <= 1'b0;
      decoded_disambiguation <= 1'b0;
      decoded_threshold <= 16'd0;
      decoded_quotient <= 17'd0;
    end else if ((state == STATE_SIGNAL) & sig_valid) begin
      decoded_ht <= sig_is_ht;
      decoded_vht <= sig_is_vht;
      decoded_crc_ok <= sig_crc_ok;
      decoded_unsupported <= sig_unsupported;
      decoded_bandwidth <= sig_bandwidth;
      decoded_two_streams <= sig_is_vht ? (sig[12:10] != 3'd0) : (sig[3] | (sig[29:28] != 2'd0));
      decoded_stbc <= sig_is_vht ? sig[3] : (sig[29:28] != 2'd0);
      decoded_short_gi <= sig_is_vht ? sig[24] : (sig_is_ht & sig[31]);
      decoded_disambiguation <= sig_is_vht & sig[25];
      decoded_threshold <= sig_threshold;
      decoded_quotient <= sig_quotient;
    end
  end

  // REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_format <= 2'd0;
      report_ok <= 1'b0;
      report_escalated <= 1'b0;
    end else begin
      report_valid <= 1'b0;
      if (~abort_any & lsig_failed) begin
        report_valid <= 1'b1;
        report_format <= 2'd0;
        report_ok <= 1'b0;
        report_escalated <= 1'b0;
      end else if (~abort_any & (state == STATE_DECIDE)) begin
        report_valid <= 1'b1;
        report_format <= decide_format;
        report_ok <= decided_legacy | decoded_crc_ok;
        report_escalated <= decide_wake;
      end
    end
  end

  assign report_lsig = lsig_field;
  assign report_siga = siga_field;
  assign frame_event = report_valid;

  // COMBINER SETTINGS AND LAST DECISION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 2'd0;
      format <= 2'd0;
      bandwidth <= 2'd0;
    end else if (frame_start) begin
      mode <= 2'd0;
      format <= 2'd0;
      bandwidth <= 2'd0;
    end else if (state == STATE_DECIDE) begin
      format <= decide_format;
      bandwidth <= decoded_bandwidth;
    end else if (ltf_check) begin
      if (ltf_live) begin
        mode <= decoded_two_streams ? 2'd3 : 2'd2;
      end else begin
        mode <= 2'd1;
      end
    end
  end

  // WAKE HANDSHAKE AND SETTLE TIMER
  logic wake_raise;
  logic fallback;

  assign wake_raise = ~frame_end & ~rf_wake_req & ~rf_wake_ack_q
                    & (((state == STATE_DECIDE) & decide_wake) | ((state == STATE_LTF_WAIT) & wake_pending & ~ltf_check));
  assign fallback = ~frame_end & ltf_check & wake_pending & ~ltf_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_pending <= 1'b0;
      rf_wake_req <= 1'b0;
      chain_b_on <= 1'b0;
      chain_b_live <= 1'b0;
      escalate_event <= 1'b0;
    end else begin
      escalate_event <= wake_raise;
      if (frame_end | fallback) begin
        wake_pending <= 1'b0;
        rf_wake_req <= 1'b0;
        chain_b_on <= 1'b0;
        chain_b_live <= 1'b0;
      end else begin
        if ((state == STATE_DECIDE) & decide_wake) begin
          wake_pending <= 1'b1;
        end
        if (wake_raise) begin
          rf_wake_req <= 1'b1;
          chain_b_on <= 1'b1;
        end
        if (ltf_check & ltf_live) begin
          chain_b_live <= 1'b1;
        end
      end
    end
  end

  logic settle_restart;
  logic settle_count_done;

  // Before the liveness check a falling acknowledge or a chain B FIFO reset restarts the settle time.
  assign settle_restart = frame_end | fallback
                        | (~chain_b_live & (~rf_wake_req | ~rf_wake_ack_q | fifo_b_reset));
  assign settle_count_done = settle_count >= settle_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 16'd0;
      settled <= 1'b0;
      fifo_b_hold <= 1'b1;
      chain_b_open <= 1'b0;
    end else begin
      chain_b_open <= 1'b0;
      if (settle_restart) begin
        settle_count <= 16'd0;
        settled <= 1'b0;
        fifo_b_hold <= 1'b1;
      end else if (~settled) begin
        if (settle_count_done) begin
          settled <= 1'b1;
          fifo_b_hold <= 1'b0;
          chain_b_open <= 1'b1;
        end else begin
          settle_count <= settle_count + 16'd1;
        end
      end
    end
  end

  // LISTEN, FIFO A AND CLOCK ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_enable <= 1'b0;
      fifo_a_hold <= 1'b1;
      pipe_clear <= 1'b0;
      nco_clear <= 1'b0;
      vit_clock_enable <= 1'b0;
      pair_clock_enable <= 1'b1;
      weights_start <= 1'b0;
      weights_ready <= 1'b0;
    end else begin
      det_enable <= (state == STATE_LISTEN) & listen_enable & ~fifo_a_reset & ~det_found;
      fifo_a_hold <= ~listen_enable & ((state == STATE_LISTEN) | (state == STATE_RESTART));
      pipe_clear <= frame_end;
      nco_clear <= (frame_end & ~air_hold) | air_wait_exit;
      weights_start <= 1'b0;
      if (frame_start | weights_start) begin
        weights_ready <= 1'b0;
      end else if (weights_done) begin
        weights_ready <= 1'b1;
      end
      if (frame_end) begin
        vit_clock_enable <= 1'b0;
        pair_clock_enable <= 1'b1;
      end else begin
        if (frame_start) begin
          vit_clock_enable <= 1'b1;
        end
        if (state == STATE_DECIDE) begin
          vit_clock_enable <= 1'b0;
        end
        // The L-LTF weights start once L-SIG passes, during the signal fields, so that a legacy frame's first data
        // symbols are still in the ring when its weights end. The weights of an HT or VHT frame replace them later.
        if ((state == STATE_PREAMBLE) & lsig_valid & ~lsig_failed) begin
          weights_start <= 1'b1;
        end
        if ((state == STATE_DECIDE) & decided_legacy) begin
          pair_clock_enable <= 1'b0;
        end
        if ((state == STATE_LTF) & (ltf_issued == ltf_total) & (est_done | est_seen)) begin
          weights_start <= 1'b1;
          pair_clock_enable <= 1'b0;
        end
      end
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_set <= 4'd0;
      abort_event <= 1'b0;
    end else begin
      status_set <= {fallback, abort_watchdog, abort_fifo_reset, abort_overflow};
      abort_event <= abort_any;
    end
  end

  // WATCHDOG
  // The unit count is two 12-bit halves with a registered carry, so the upper half follows a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watchdog_prescale <= 6'd0;
      watchdog_tick <= 1'b0;
      watchdog_units_low <= 12'd0;
      watchdog_units_high <= 12'd0;
      watchdog_carry <= 1'b0;
      watchdog_expired <= 1'b0;
    end else begin
      watchdog_expired <= in_frame & ~frame_end & ({watchdog_units_high, watchdog_units_low} >= watchdog_limit);
      if (~in_frame) begin
        watchdog_prescale <= 6'd0;
        watchdog_tick <= 1'b0;
        watchdog_units_low <= 12'd0;
        watchdog_units_high <= 12'd0;
        watchdog_carry <= 1'b0;
      end else begin
        watchdog_prescale <= watchdog_prescale + 6'd1;
        watchdog_tick <= watchdog_prescale == 6'd62;
        watchdog_carry <= watchdog_tick & (watchdog_units_low == 12'hFFF);
        if (watchdog_tick) begin
          watchdog_units_low <= watchdog_units_low + 12'd1;
        end
        if (watchdog_carry) begin
          watchdog_units_high <= watchdog_units_high + 12'd1;
        end
      end
    end
  end

  // SYMBOL REQUESTS
  // The window register is the request's start; it and the request counters advance when the request is taken.
  assign req_start = window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_both <= 1'b0;
      req_early <= 1'b0;
      req_tag <= 8'd0;
    end else if (frame_end) begin
      req_valid <= 1'b0;
    end else if (request_issue) begin
      req_valid <= 1'b1;
      req_both <= request_both;
      req_early <= request_early;
      req_tag <= {1'b0, request_kind, request_aux};
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listen_issued <= 3'd0;
      ltf_issued <= 2'd0;
      ltf_total <= 2'd1;
      est_seen <= 1'b0;
      data_left <= 16'd0;
      ltf_reached <= 1'b0;
    end else begin
      ltf_reached <= (state == STATE_LTF_WAIT) & ~ltf_check & ~write_index_before_window;
      if (state == STATE_LISTEN) begin
        listen_issued <= 3'd0;
        ltf_issued <= 2'd0;
        est_seen <= 1'b0;
      end else if (request_accept & listen_phase) begin
        listen_issued <= listen_issued + 3'd1;
      end else if (request_accept & (state == STATE_LTF)) begin
        ltf_issued <= ltf_issued + 2'd1;
      end
      if (ltf_check) begin
        ltf_total <= (ltf_live & decoded_two_streams) ? 2'd2 : 2'd1;
      end
      if ((state == STATE_LTF) & est_done) begin
        est_seen <= 1'b1;
      end
      if (length_loaded) begin
        data_left <= length_symbols;
      end else if (request_accept & (state == STATE_DATA)) begin
        data_left <= data_left - 16'd1;
      end
    end
  end

  // Request windows advance from w1: listen symbols, then the LTFs, then the data symbols.

  assign write_index_before_window = $signed(write_index - window) < 16'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 16'd0;
    end else if (frame_start) begin
      window <= det_stf_end_index + 16'd96;
    end else if (state == STATE_DECIDE) begin
      window <= window_first + (decoded_short_gi ? OFFSET_HLTF_SHORT : OFFSET_HLTF);
    end else if ((state == STATE_WEIGHTS) & (weights_done | weights_ready)) begin
      window <= data_start;
    end else if (request_accept) begin
      window <= window + request_step;
    end
  end

  // DATA SYMBOL WINDOWS
  // A short guard interval keeps 320 samples up to the last LTF (and VHT-SIG-B), then steps 288. Its frames take every
  // window from the first LTF on with 16 samples of back-off, half the short guard interval, so that the estimate and
  // the data share one phase ramp.
  logic [15:0] data_offset;

  always_comb begin
    if (decided_legacy) begin
      data_offset = OFFSET_LEGACY_DATA;
    end else begin
      data_offset = decoded_two_streams ? 16'd2496 : 16'd2176;
      if (decoded_short_gi) begin
        data_offset = decoded_ht ? data_offset - 16'd16 : data_offset + 16'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_start <= 16'd0;
      data_short_gi <= 1'b0;
    end else if (state == STATE_DECIDE) begin
      data_start <= window_first + data_offset;
      data_short_gi <= ~decided_legacy & decoded_short_gi;
    end
  end

  // SYMBOLS OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_left <= 16'd0;
    end else if (length_loaded) begin
      symbols_left <= length_symbols;
    end else if ((state == STATE_DATA) & symbol_out) begin
      symbols_left <= symbols_left - 16'd1;
    end
  end

  // DIVIDER JOBS
  // After snr_done: floor(16 S / N) for 20, 40 and 80 MHz. After the decision: the frame's data symbol count.
  logic [15:0] lsig_length;
  logic [7:0]  legacy_bits_per_symbol;
  logic [7:0]  legacy_rounding;
  logic [15:0] quotient_low;
  logic [16:0] quotient_saturated;
  logic [16:0] remaining_after_ltf;
  logic [16:0] length_vht_short;
  logic        length_found;
  logic [15:0] length_value;
  logic [2:0]  ltf_symbols;                  // STF, LTFs and (short GI VHT) SIG-B ahead of the data

  assign lsig_length = {4'd0, lsig_field[16:5]};
  assign quotient_low = divider_numerator[15:0];
  assign quotient_saturated = (divider_numerator[37:17] != 21'd0) ? 17'h1FFFF : divider_numerator[16:0];
  assign ltf_symbols = 3'd4 + {2'd0, decoded_two_streams} + {2'd0, decoded_vht & decoded_short_gi};
  assign remaining_after_ltf = {1'b0, quotient_low} - {14'd0, ltf_symbols};
  assign length_vht_short = {1'b0, quotient_low} + {16'd0, ~decoded_disambiguation};

  // Data bits per symbol of the legacy rates, indexed by RATE bits R3 R2 R1.
  always_comb begin
    case (lsig_field[2:0])
      3'd3: legacy_bits_per_symbol = 8'd24;
      3'd7: legacy_bits_per_symbol = 8'd36;
      3'd2: legacy_bits_per_symbol = 8'd48;
      3'd6: legacy_bits_per_symbol = 8'd72;
      3'd1: legacy_bits_per_symbol = 8'd96;
      3'd5: legacy_bits_per_symbol = 8'd144;
      3'd0: legacy_bits_per_symbol = 8'd192;
      default: legacy_bits_per_symbol = 8'd216;
    endcase
  end

  // 16 service and 6 tail bits, plus N_DBPS - 1 to round up.
  assign legacy_rounding = legacy_bits_per_symbol + 8'd21;

  // L-SIG AIR TIME
  // Once L-SIG passes, its TXTIME is followed on chain A's index, one 4 us symbol boundary at a time from the first
  // symbol after L-SIG, so the index may wrap during a long frame. A frame that ends earlier waits for it in
  // STATE_AIR_WAIT. The NCO keeps its index until then, since its clear restarts chain A's count.
  assign air_start = (state == STATE_PREAMBLE) & lsig_valid & lsig_parity_ok & lsig[3] & ~abort_any;
  assign air_passed = $signed(write_index - air_boundary) >= 16'sd0;
  assign air_hold = air_busy & ~abort_fifo_reset;
  assign air_wait_exit = (state == STATE_AIR_WAIT) & (fifo_a_reset | ~air_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      air_busy <= 1'b0;
      air_bits <= 17'd0;
      air_boundary <= 16'd0;
    end else if (fifo_a_reset | abort_fifo_reset) begin
      air_busy <= 1'b0;
    end else if (air_start) begin
      air_busy <= 1'b1;
      air_bits <= {2'b00, lsig[16:5], 3'd0} + 17'd21;
      air_boundary <= window_first + OFFSET_AIR_DATA;
    end else if (air_busy & air_passed) begin
      if (air_bits[16]) begin
        air_busy <= 1'b0;
      end else begin
        air_bits <= air_bits - {9'd0, legacy_bits_per_symbol};
        air_boundary <= air_boundary + SYMBOL_SPACING;
      end
    end
  end

  // HT short GI: m_STBC ceil((8 LENGTH + 16 + 6 N_ES) / (m_STBC N_DBPS)) from HT-SIG, N_ES being 1 up to MCS 15.
  // LDPC frames drop the tail term and may add m_STBC symbols, which takes the codeword count ceil(N_pld / (1944 R))
  // from the divider and then lrx_ldpc_symbols.
  logic [15:0] ht_length;
  logic        ht_ldpc;
  logic [9:0]  ht_stream_bits;
  logic [11:0] ht_divisor;
  logic [11:0] ht_codeword_info;             // 1944 R
  logic [16:0] ht_length_rounded;
  logic [15:0] length_ht_short;
  logic        length_none;
  logic [15:0] ldpc_base;
  logic        ldpc_start;
  logic        ldpc_done;
  logic        ldpc_extra;

  assign ht_length = siga_field[23:8];
  assign ht_ldpc = siga_field[30];

  always_comb begin
    case (siga_field[2:0])
      3'd0: ht_stream_bits = siga_field[7] ? 10'd54 : 10'd26;
      3'd1: ht_stream_bits = siga_field[7] ? 10'd108 : 10'd52;
      3'd2: ht_stream_bits = siga_field[7] ? 10'd162 : 10'd78;
      3'd3: ht_stream_bits = siga_field[7] ? 10'd216 : 10'd104;
      3'd4: ht_stream_bits = siga_field[7] ? 10'd324 : 10'd156;
      3'd5: ht_stream_bits = siga_field[7] ? 10'd432 : 10'd208;
      3'd6: ht_stream_bits = siga_field[7] ? 10'd486 : 10'd234;
      default: ht_stream_bits = siga_field[7] ? 10'd540 : 10'd260;
    endcase
  end

  assign ht_divisor = {2'b00, ht_stream_bits} << {siga_field[3] & decoded_stbc, siga_field[3] ^ decoded_stbc};

  always_comb begin
    case (siga_field[2:0])
      3'd2, 3'd4, 3'd6: ht_codeword_info = 12'd1458;
      3'd5: ht_codeword_info = 12'd1296;
      3'd7: ht_codeword_info = 12'd1620;
      default: ht_codeword_info = 12'd972;
    endcase
  end
  assign ht_length_rounded = {1'b0, ht_length} + {15'd0, ~ht_ldpc, ht_ldpc};
  assign length_ht_short = decoded_stbc ? {quotient_low[14:0], 1'b0} + 16'd2 : quotient_low + 16'd1;
  assign length_none = length_remaining[16] | (length_remaining == 17'd0) | (decoded_ht & (ht_length == 16'd0));

  // Data symbol count, none for an NDP.
  always_comb begin
    length_found = 1'b0;
    length_value = 16'd0;
    if (divider_done & (calc_state == CALC_LEN1_RUN)) begin
      if (decided_legacy) begin
        length_found = 1'b1;
        length_value = quotient_low;
      end else if (~decoded_short_gi) begin
        length_found = 1'b1;
        if (~remaining_after_ltf[16]) begin
          length_value = remaining_after_ltf[15:0];
        end
      end
    end else if ((calc_state == CALC_LEN2_LOAD) & length_none) begin
      length_found = 1'b1;
    end else if (divider_done & (calc_state == CALC_LEN2_RUN)) begin
      if (decoded_vht) begin
        length_found = 1'b1;
        if (~length_vht_short[16]) begin
          length_value = length_vht_short[15:0];
        end
      end else if (~ht_ldpc) begin
        length_found = 1'b1;
        length_value = length_ht_short;
      end
    end else if (ldpc_done & (calc_state == CALC_LDPC)) begin
      length_found = 1'b1;
      length_value = ldpc_base + {14'd0, ldpc_extra & decoded_stbc, ldpc_extra & ~decoded_stbc};
    end
  end

  // LDPC EXTRA SYMBOL
  assign ldpc_start = divider_done & (calc_state == CALC_LEN3_RUN);

  always_ff @(posedge clk) begin
    if (divider_done & (calc_state == CALC_LEN2_RUN)) begin
      ldpc_base <= length_ht_short;
    end
  end

  lrx_ldpc_symbols u_ldpc_symbols (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (ldpc_start),
    .length       (ht_length[10:0]),
    .base_symbols (ldpc_base),
    .codewords    (quotient_low[9:0] + 10'd1),
    .mcs          (siga_field[2:0]),
    .two_streams  (siga_field[3]),
    .wide         (siga_field[7]),
    .done         (ldpc_done),
    .extra        (ldpc_extra)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_loaded <= 1'b0;
      length_symbols <= 16'd1;
    end else begin
      length_loaded <= length_found & ~frame_end;
      length_symbols <= length_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_state <= CALC_IDLE;
      snr_bandwidth <= 2'd0;
      sum_for_snr <= 1'b0;
      sum_select <= 4'b0001;
      length_ready <= 1'b0;
      length_requested <= 1'b0;
      length_remaining <= 17'd0;
    end else if (frame_end | (state == STATE_LISTEN)) begin
      calc_state <= CALC_IDLE;
      length_ready <= 1'b0;
      length_requested <= 1'b0;
    end else begin
      if (length_loaded) begin
        length_ready <= 1'b1;
      end
      if (state == STATE_DECIDE) begin
        length_requested <= 1'b1;
      end
      case (calc_state)
        CALC_IDLE: begin
          sum_select <= 4'b0001;
          if (listen_phase & snr_done) begin
            calc_state <= CALC_SUM;
            snr_bandwidth <= 2'd0;
            sum_for_snr <= 1'b1;
          end else if (length_requested & ~length_ready & ~length_loaded) begin
            calc_state <= CALC_SUM;
            sum_for_snr <= 1'b0;
          end
        end
        CALC_SUM: begin
          if (adder_high) begin
            sum_select <= {sum_select[2:0], 1'b0};
            if (sum_last) begin
              calc_state <= sum_for_snr ? CALC_SNR_RUN : CALC_LAST;
            end
          end
        end
        CALC_SNR_RUN: begin
          sum_select <= 4'b0001;
          if (divider_done) begin
            if (snr_bandwidth == 2'd2) begin
              calc_state <= CALC_IDLE;
            end else begin
              calc_state <= CALC_SUM;
              snr_bandwidth <= snr_bandwidth + 2'd1;
            end
          end
        end
        CALC_LAST: begin
          calc_state <= CALC_LEN1_LOAD;
        end
        CALC_LEN1_LOAD: begin
          calc_state <= CALC_LEN1_RUN;
        end
        CALC_LEN1_RUN: begin
          if (divider_done) begin
            length_remaining <= remaining_after_ltf;
            calc_state <= length_found ? CALC_IDLE : CALC_LEN2_LOAD;
          end
        end
        CALC_LEN2_LOAD: begin
          calc_state <= length_found ? CALC_IDLE : CALC_LEN2_RUN;
        end
        CALC_LEN2_RUN: begin
          if (divider_done) begin
            calc_state <= length_found ? CALC_IDLE : CALC_LEN3_LOAD;
          end
        end
        CALC_LEN3_LOAD: begin
          calc_state <= CALC_LEN3_RUN;
        end
        CALC_LEN3_RUN: begin
          if (divider_done) begin
            calc_state <= CALC_LDPC;
          end
        end
        default: begin
          if (length_found) begin
            calc_state <= CALC_IDLE;
          end
        end
      endcase
    end
  end

  // LAST DECISION
  // Top 32 bits of the 34-bit sums, taken from the divider registers after they are summed for the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_signal <= 32'd0;
      last_noise <= 32'd0;
    end else if ((calc_state == CALC_LAST) & ~decided_legacy) begin
      last_signal <= divider_numerator[37:6];
      last_noise <= divider_denominator[33:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_20 <= 17'h1FFFF;
      quotient_40 <= 17'h1FFFF;
      quotient_80 <= 17'h1FFFF;
    end else if (divider_done & (calc_state == CALC_SNR_RUN)) begin
      case (snr_bandwidth)
        2'd0: quotient_20 <= quotient_saturated;
        2'd1: quotient_40 <= quotient_saturated;
        default: quotient_80 <= quotient_saturated;
      endcase
    end
  end

  // SEQUENTIAL DIVIDER
  // Every wide addition takes two cycles, the low 17 or 18 bits first with the carry registered, then the high bits.
  // The sums and the division run thousands of cycles ahead of their use, so only the width of one step matters.

  assign sum_step = calc_state == CALC_SUM;
  assign divider_load = (calc_state == CALC_LEN1_LOAD) | ((calc_state == CALC_LEN2_LOAD) & ~length_found)
                      | (calc_state == CALC_LEN3_LOAD);
  assign divider_start = divider_load | (sum_step & adder_high & sum_for_snr & sum_last);

  always_comb begin
    if (calc_state == CALC_LEN1_LOAD) begin
      if (decided_legacy) begin
        load_numerator = {22'd0, lsig_length[12:0], 3'd0} + {30'd0, legacy_rounding};
        load_denominator = {26'd0, legacy_bits_per_symbol};
      end else begin
        load_numerator = {22'd0, lsig_length} + 38'd3;
        load_denominator = 34'd3;
      end
    end else if (decoded_ht) begin
      load_numerator = {18'd0, ht_length_rounded, 1'b1, ht_ldpc, 1'b1};
      load_denominator = {22'd0, (calc_state == CALC_LEN3_LOAD) ? ht_codeword_info : ht_divisor};
    end else begin
      load_numerator = {19'd0, length_remaining[15:0], 3'd0} + {21'd0, length_remaining[15:0], 1'b0};
      load_denominator = 34'd9;
    end
  end

  // Non-restoring step: subtract after a non-negative remainder, add after a negative one. The quotient bits equal
  // those of restoring division. The partial remainder lies in [-D, D), so 35 bits hold it, and a zero divisor
  // (no noise) saturates the quotient.
  logic        remainder_negative;
  logic [34:0] divisor_operand;
  logic [18:0] remainder_sum_low;
  logic [16:0] remainder_sum_high;

  assign remainder_negative = divider_remainder[34];
  assign divisor_operand = remainder_negative ? {1'b0, divider_denominator} : ~{1'b0, divider_denominator};
  assign remainder_sum_low = {1'b0, divider_remainder[16:0], divider_numerator[37]} + {1'b0, divisor_operand[17:0]}
                           + {18'd0, ~remainder_negative};
  assign remainder_sum_high = divider_remainder[33:17] + divisor_operand[34:18] + {16'd0, adder_carry};

  // Subchannel sums, the first subchannel starting from zero. 16 S sits in the numerator at bit 4.
  logic [33:0] numerator_base;
  logic [33:0] denominator_base;
  logic [17:0] signal_sum_low;
  logic [17:0] noise_sum_low;
  logic [16:0] signal_sum_high;
  logic [16:0] noise_sum_high;

  assign numerator_base = sum_select[0] ? 34'd0 : divider_numerator[37:4];
  assign denominator_base = sum_select[0] ? 34'd0 : divider_denominator;
  assign signal_sum_low = {1'b0, numerator_base[16:0]} + {1'b0, signal_term[16:0]};
  assign noise_sum_low = {1'b0, denominator_base[16:0]} + {1'b0, noise_term[16:0]};
  assign signal_sum_high = numerator_base[33:17] + {2'b00, signal_term[31:17]} + {16'd0, adder_carry};
  assign noise_sum_high = denominator_base[33:17] + {2'b00, noise_term[31:17]} + {16'd0, sum_noise_carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_done <= 1'b0;
      divider_count <= 6'd0;
      adder_high <= 1'b0;
    end else begin
      divider_done <= divider_busy & adder_high & (divider_count == 6'd1);
      if (divider_start) begin
        divider_busy <= 1'b1;
        divider_count <= 6'd38;
        adder_high <= 1'b0;
      end else if (divider_busy | sum_step) begin
        adder_high <= ~adder_high;
        if (divider_busy & adder_high) begin
          divider_count <= divider_count - 6'd1;
          if (divider_count == 6'd1) begin
            divider_busy <= 1'b0;
          end
        end
      end else begin
        adder_high <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divider_start) begin
      divider_remainder <= 35'd0;
    end else if (divider_busy & ~adder_high) begin
      remainder_low <= remainder_sum_low[17:0];
    end else if (divider_busy) begin
      divider_remainder <= {remainder_sum_high, remainder_low};
    end
    if (~adder_high) begin
      adder_carry <= divider_busy ? remainder_sum_low[18] : signal_sum_low[17];
      sum_noise_carry <= noise_sum_low[17];
    end
    if (divider_load) begin
      divider_numerator <= load_numerator;
      divider_denominator <= load_denominator;
    end else if (sum_step & ~adder_high) begin
      divider_numerator[20:4] <= signal_sum_low[16:0];
      divider_numerator[3:0] <= 4'd0;
      divider_denominator[16:0] <= noise_sum_low[16:0];
    end else if (sum_step) begin
      divider_numerator[37:21] <= signal_sum_high;
      divider_denominator[33:17] <= noise_sum_high;
    end else if (divider_busy & adder_high) begin
      divider_numerator <= {divider_numerator[36:0], ~remainder_sum_high[16]};
    end
  end

endmodule
