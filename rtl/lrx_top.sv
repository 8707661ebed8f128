// Reduced-chain listen receiver with chain escalation, top level.
module lrx_top #(
  parameter int COMB_CMULS = 2,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,

  input  logic                   adc_a_clk,
  input  logic                   adc_a_rst_n,
  input  logic [11:0]            adc_a_data,
  input  logic                   adc_b_clk,
  input  logic                   adc_b_rst_n,
  input  logic [11:0]            adc_b_data,

  output logic                   dm_valid,
  input  logic                   dm_ready,
  output logic [63:0]            dm_data,
  output logic                   dm_last,

  output logic                   mac_sig_valid,
  output logic [1:0]             mac_sig_format,
  output logic                   mac_sig_ok,
  output logic                   mac_sig_escalated,
  output logic [23:0]            mac_lsig,
  output logic [47:0]            mac_siga,

  output logic                   rf_wake_req,
  input  logic                   rf_wake_ack,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // SCAN PORTS
  // Chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic adc_a_own_rst_n;
  logic adc_a_core_rst_n;
  logic adc_b_own_rst_n;
  logic adc_b_core_rst_n;
  logic core_adc_a_rst_n;
  logic core_adc_b_rst_n;
  logic adc_a_wr_rst_n;
  logic adc_b_wr_rst_n;
  logic fifo_a_rd_rst_n;
  logic fifo_b_rd_rst_n;

  lrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_sync)
  );

  lrx_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n_sync)
  );

  lrx_reset_sync u_adc_a_reset (
    .clk       (adc_a_clk),
    .rst_in_n  (adc_a_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_a_own_rst_n)
  );

  lrx_reset_sync u_adc_a_core_reset (
    .clk       (adc_a_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_a_core_rst_n)
  );

  lrx_reset_sync u_adc_b_reset (
    .clk       (adc_b_clk),
    .rst_in_n  (adc_b_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_b_own_rst_n)
  );

  lrx_reset_sync u_adc_b_core_reset (
    .clk       (adc_b_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_b_core_rst_n)
  );

  lrx_reset_sync u_core_adc_a_reset (
    .clk       (core_clk),
    .rst_in_n  (adc_a_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_adc_a_rst_n)
  );

  lrx_reset_sync u_core_adc_b_reset (
    .clk       (core_clk),
    .rst_in_n  (adc_b_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_adc_b_rst_n)
  );

  assign adc_a_wr_rst_n = adc_a_own_rst_n & adc_a_core_rst_n;
  assign adc_b_wr_rst_n = adc_b_own_rst_n & adc_b_core_rst_n;
  assign fifo_a_rd_rst_n = core_rst_n_sync & core_adc_a_rst_n;
  assign fifo_b_rd_rst_n = core_rst_n_sync & core_adc_b_rst_n;

  // REGISTER PORT
  logic        reg_xreq;
  logic        reg_xwrite;
  logic [15:0] reg_xaddr;
  logic [31:0] reg_xwdata;
  logic        core_xack;
  logic [31:0] core_xrdata;

  lrx_reg_port u_reg_port (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n_sync),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (reg_xreq),
    .xwrite    (reg_xwrite),
    .xaddr     (reg_xaddr),
    .xwdata    (reg_xwdata),
    .xack      (core_xack),
    .xrdata    (core_xrdata)
  );

  logic         listen_enable;
  logic         escalate_enable;
  logic         force_wake;
  logic [7:0]   det_ratio;
  logic [7:0]   det_min_plateau;
  logic [15:0]  det_min_energy;
  logic [15:0]  sub_threshold;
  logic [15:0]  settle_cycles;
  logic [23:0]  watchdog_limit;
  logic [159:0] mcs_thresholds;
  logic [3:0]   frame_state;
  logic [3:0]   status_set;
  logic         frame_event;
  logic         escalate_event;
  logic         abort_event;
  logic [31:0]  last_signal;
  logic [31:0]  last_noise;

  lrx_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .xreq            (reg_xreq),
    .xwrite          (reg_xwrite),
    .xaddr           (reg_xaddr),
    .xwdata          (reg_xwdata),
    .xack            (core_xack),
    .xrdata          (core_xrdata),
    .listen_enable   (listen_enable),
    .escalate_enable (escalate_enable),
    .force_wake      (force_wake),
    .det_ratio       (det_ratio),
    .det_min_plateau (det_min_plateau),
    .det_min_energy  (det_min_energy),
    .sub_threshold   (sub_threshold),
    .settle_cycles   (settle_cycles),
    .watchdog_limit  (watchdog_limit),
    .mcs_thresholds  (mcs_thresholds),
    .frame_state     (frame_state),
    .status_set      (status_set),
    .frame_event     (frame_event),
    .escalate_event  (escalate_event),
    .abort_event     (abort_event),
    .last_signal     (last_signal),
    .last_noise      (last_noise)
  );

  // SAMPLE PORTS AND FIFOS
  logic        capture_a_valid;
  logic [23:0] capture_a_sample;
  logic        capture_b_valid;
  logic [23:0] capture_b_sample;
  logic        fifo_a_valid;
  logic [23:0] fifo_a_data;
  logic        fifo_a_pop;
  logic        fifo_a_hold;
  logic        fifo_b_valid;
  logic [23:0] fifo_b_data;
  logic        fifo_b_pop;
  logic        fifo_b_hold;

  lrx_adc_capture u_capture_a (
    .clk          (adc_a_clk),
    .rst_n        (adc_a_wr_rst_n),
    .adc_data     (adc_a_data),
    .sample_valid (capture_a_valid),
    .sample       (capture_a_sample)
  );

  lrx_adc_capture u_capture_b (
    .clk          (adc_b_clk),
    .rst_n        (adc_b_wr_rst_n),
    .adc_data     (adc_b_data),
    .sample_valid (capture_b_valid),
    .sample       (capture_b_sample)
  );

  lrx_async_fifo u_fifo_a (
    .wr_clk   (adc_a_clk),
    .wr_rst_n (adc_a_wr_rst_n),
    .wr_en    (capture_a_valid),
    .wr_data  (capture_a_sample),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_a_rd_rst_n),
    .rd_hold  (fifo_a_hold),
    .rd_en    (fifo_a_pop),
    .rd_valid (fifo_a_valid),
    .rd_data  (fifo_a_data)
  );

  lrx_async_fifo u_fifo_b (
    .wr_clk   (adc_b_clk),
    .wr_rst_n (adc_b_wr_rst_n),
    .wr_en    (capture_b_valid),
    .wr_data  (capture_b_sample),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_b_rd_rst_n),
    .rd_hold  (fifo_b_hold),
    .rd_en    (fifo_b_pop),
    .rd_valid (fifo_b_valid),
    .rd_data  (fifo_b_data)
  );

  // DEROTATION
  logic        nco_clear;
  logic        coarse_valid;
  logic [15:0] coarse_angle;
  logic        fine_valid;
  logic [15:0] fine_angle;
  logic [15:0] fine_index;
  logic        chain_b_open;
  logic        nco_valid;
  logic        nco_chain;
  logic [15:0] nco_index;
  logic [15:0] nco_i;
  logic [15:0] nco_q;

  lrx_nco u_nco (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .a_valid      (fifo_a_valid),
    .a_data       (fifo_a_data),
    .a_pop        (fifo_a_pop),
    .b_valid      (fifo_b_valid),
    .b_data       (fifo_b_data),
    .b_pop        (fifo_b_pop),
    .clear        (nco_clear),
    .coarse_valid (coarse_valid),
    .coarse_angle (coarse_angle),
    .fine_valid   (fine_valid),
    .fine_angle   (fine_angle),
    .fine_index   (fine_index),
    .b_open       (chain_b_open),
    .out_valid    (nco_valid),
    .out_chain    (nco_chain),
    .out_index    (nco_index),
    .out_i        (nco_i),
    .out_q        (nco_q)
  );

  // LISTEN DETECTOR
  logic        det_enable;
  logic        det_found;
  logic [15:0] det_stf_end_index;
  logic        det_cordic_req;
  logic [23:0] det_cordic_x;
  logic [23:0] det_cordic_y;
  logic        snr_cordic_req;
  logic [23:0] snr_cordic_x;
  logic [23:0] snr_cordic_y;
  logic        cordic_valid;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [23:0] cordic_magnitude;

  lrx_detector u_detector (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .enable        (det_enable),
    .in_valid      (nco_valid & ~nco_chain),
    .in_i          (nco_i),
    .in_q          (nco_q),
    .in_index      (nco_index),
    .ratio         (det_ratio),
    .min_plateau   (det_min_plateau),
    .min_energy    (det_min_energy),
    .cordic_req    (det_cordic_req),
    .cordic_x      (det_cordic_x),
    .cordic_y      (det_cordic_y),
    .cordic_done   (cordic_done),
    .cordic_angle  (cordic_angle),
    .found         (det_found),
    .stf_end_index (det_stf_end_index),
    .cfo_angle     (coarse_angle)
  );

  assign coarse_valid = det_found;

  // The detector asks only while listening and the SNR unit only after a detection, so a plain select suffices.
  assign cordic_valid = det_cordic_req | snr_cordic_req;
  assign cordic_x = det_cordic_req ? det_cordic_x : snr_cordic_x;
  assign cordic_y = det_cordic_req ? det_cordic_y : snr_cordic_y;

  lrx_cordic_vec u_cordic (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .in_valid      (cordic_valid),
    .in_x          (cordic_x),
    .in_y          (cordic_y),
    .out_valid     (cordic_done),
    .out_angle     (cordic_angle),
    .out_magnitude (cordic_magnitude)
  );

  // REPLAY RINGS
  logic        pipe_clear;
  logic        chain_b_on;
  logic        req_valid;
  logic        req_ready;
  logic [15:0] req_start;
  logic        req_both;
  logic        req_early;
  logic [7:0]  req_tag;
  logic [15:0] ring_write_index;
  logic        ring_overflow;
  logic        fft_in_valid;
  logic        fft_in_ready;
  logic        fft_in_first;
  logic        fft_in_last;
  logic [15:0] fft_in_i;
  logic [15:0] fft_in_q;
  logic [7:0]  fft_in_tag;

  lrx_replay u_replay (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .clear       (pipe_clear),
    .scan_en     (scan_en),
    .in_valid    (nco_valid),
    .in_chain    (nco_chain),
    .in_index    (nco_index),
    .in_i        (nco_i),
    .in_q        (nco_q),
    .b_enable    (chain_b_on),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_start   (req_start),
    .req_both    (req_both),
    .req_early   (req_early),
    .req_tag     (req_tag),
    .fft_valid   (fft_in_valid),
    .fft_ready   (fft_in_ready),
    .fft_first   (fft_in_first),
    .fft_last    (fft_in_last),
    .fft_i       (fft_in_i),
    .fft_q       (fft_in_q),
    .fft_tag     (fft_in_tag),
    .write_index (ring_write_index),
    .overflow    (ring_overflow)
  );

  // FFT
  logic        fft_valid;
  logic        fft_ready;
  logic [7:0]  fft_bin;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic [7:0]  fft_tag;
  logic        fft_last;

  lrx_fft u_fft (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .clear     (pipe_clear),
    .scan_en   (scan_en),
    .in_valid  (fft_in_valid),
    .in_ready  (fft_in_ready),
    .in_first  (fft_in_first),
    .in_last   (fft_in_last),
    .in_i      (fft_in_i),
    .in_q      (fft_in_q),
    .in_tag    (fft_in_tag),
    .out_valid (fft_valid),
    .out_ready (fft_ready),
    .out_bin   (fft_bin),
    .out_i     (fft_i),
    .out_q     (fft_q),
    .out_tag   (fft_tag),
    .out_last  (fft_last)
  );

  // BIN PAIRING
  logic        pair_clock_enable;
  logic        chain_b_live;
  logic        pair_valid;
  logic        pair_ready;
  logic [7:0]  pair_bin;
  logic [15:0] pair_i;
  logic [15:0] pair_q;
  logic [15:0] pair_held_i;
  logic [15:0] pair_held_q;
  logic [7:0]  pair_tag;
  logic        pair_last;

  lrx_bin_pair u_bin_pair (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .clear        (pipe_clear),
    .scan_en      (scan_en),
    .clock_enable (pair_clock_enable),
    .pair_enable  (chain_b_live),
    .in_valid     (fft_valid),
    .in_ready     (fft_ready),
    .in_bin       (fft_bin),
    .in_i         (fft_i),
    .in_q         (fft_q),
    .in_tag       (fft_tag),
    .in_last      (fft_last),
    .out_valid    (pair_valid),
    .out_ready    (pair_ready),
    .out_bin      (pair_bin),
    .out_i        (pair_i),
    .out_q        (pair_q),
    .out_pair_i   (pair_held_i),
    .out_pair_q   (pair_held_q),
    .out_tag      (pair_tag),
    .out_last     (pair_last)
  );

  // SUBCHANNEL SNR AND FINE CFO
  logic        snr_done;
  logic [31:0] signal_sub0;
  logic [31:0] signal_sub1;
  logic [31:0] signal_sub2;
  logic [31:0] signal_sub3;
  logic [31:0] noise_sub0;
  logic [31:0] noise_sub1;
  logic [31:0] noise_sub2;
  logic [31:0] noise_sub3;
  logic [3:0]  sub_active;
  logic [7:0]  sub_weight0;
  logic [7:0]  sub_weight1;
  logic [7:0]  sub_weight2;
  logic [7:0]  sub_weight3;

  lrx_snr u_snr (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .in_valid     (pair_valid & pair_ready),
    .in_bin       (pair_bin),
    .in_i         (pair_i),
    .in_q         (pair_q),
    .in_pair_i    (pair_held_i),
    .in_pair_q    (pair_held_q),
    .in_tag       (pair_tag),
    .in_last      (pair_last),
    .threshold    (sub_threshold),
    .cordic_req   (snr_cordic_req),
    .cordic_x     (snr_cordic_x),
    .cordic_y     (snr_cordic_y),
    .cordic_done  (cordic_done),
    .cordic_angle (cordic_angle),
    .done         (snr_done),
    .signal_sub0  (signal_sub0),
    .signal_sub1  (signal_sub1),
    .signal_sub2  (signal_sub2),
    .signal_sub3  (signal_sub3),
    .noise_sub0   (noise_sub0),
    .noise_sub1   (noise_sub1),
    .noise_sub2   (noise_sub2),
    .noise_sub3   (noise_sub3),
    .sub_active   (sub_active),
    .sub_weight0  (sub_weight0),
    .sub_weight1  (sub_weight1),
    .sub_weight2  (sub_weight2),
    .sub_weight3  (sub_weight3),
    .fine_valid   (fine_valid),
    .fine_angle   (fine_angle)
  );

  // CHANNEL ESTIMATE, WEIGHTS AND COMBINER
  logic [1:0]  comb_mode;
  logic [1:0]  frame_format;
  logic [1:0]  frame_bandwidth;
  logic        weights_start;
  logic        weights_done;
  logic        est_done;
  logic        sig_valid;
  logic [7:0]  sig_bin;
  logic [15:0] sig_i;
  logic [15:0] sig_q;
  logic [15:0] sig_est_i;
  logic [15:0] sig_est_q;
  logic [7:0]  sig_tag;
  logic        sig_last;
  logic        comb_valid;
  logic        comb_ready;
  logic [63:0] comb_data;
  logic        comb_last;

  lrx_combiner #(
    .COMB_CMULS (COMB_CMULS)
  ) u_combiner (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .clear         (pipe_clear),
    .mode          (comb_mode),
    .format        (frame_format),
    .bandwidth     (frame_bandwidth),
    .lltf_noise    (noise_sub0),
    .weights_start (weights_start),
    .weights_done  (weights_done),
    .est_done      (est_done),
    .in_valid      (pair_valid),
    .in_ready      (pair_ready),
    .in_bin        (pair_bin),
    .in_i          (pair_i),
    .in_q          (pair_q),
    .in_pair_i     (pair_held_i),
    .in_pair_q     (pair_held_q),
    .in_tag        (pair_tag),
    .in_last       (pair_last),
    .sig_valid     (sig_valid),
    .sig_bin       (sig_bin),
    .sig_i         (sig_i),
    .sig_q         (sig_q),
    .sig_est_i     (sig_est_i),
    .sig_est_q     (sig_est_q),
    .sig_tag       (sig_tag),
    .sig_last      (sig_last),
    .out_valid     (comb_valid),
    .out_ready     (comb_ready),
    .out_data      (comb_data),
    .out_last      (comb_last)
  );

  // SIGNAL FIELDS
  logic       sym_done;
  logic       sym_qbpsk;
  logic       vit_clock_enable;
  logic       vit_valid;
  logic       vit_first;
  logic [4:0] vit_soft0;
  logic [4:0] vit_soft1;
  logic       vit_end;
  logic        lsig_valid;
  logic [23:0] lsig;
  logic        lsig_parity_ok;
  logic        sig_field_valid;
  logic [47:0] sig_field;
  logic        sig_crc_ok;

  lrx_sig_demod u_sig_demod (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .in_valid    (sig_valid),
    .in_bin      (sig_bin),
    .in_i        (sig_i),
    .in_q        (sig_q),
    .in_est_i    (sig_est_i),
    .in_est_q    (sig_est_q),
    .in_tag      (sig_tag),
    .in_last     (sig_last),
    .sub_weight0 (sub_weight0),
    .sub_weight1 (sub_weight1),
    .sub_weight2 (sub_weight2),
    .sub_weight3 (sub_weight3),
    .signal_sub0 (signal_sub0),
    .signal_sub1 (signal_sub1),
    .signal_sub2 (signal_sub2),
    .signal_sub3 (signal_sub3),
    .sym_done    (sym_done),
    .sym_qbpsk   (sym_qbpsk),
    .vit_valid   (vit_valid),
    .vit_first   (vit_first),
    .vit_soft0   (vit_soft0),
    .vit_soft1   (vit_soft1),
    .vit_end     (vit_end)
  );

  lrx_viterbi u_viterbi (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .clock_enable   (vit_clock_enable),
    .vit_valid      (vit_valid),
    .vit_first      (vit_first),
    .vit_soft0      (vit_soft0),
    .vit_soft1      (vit_soft1),
    .vit_end        (vit_end),
    .lsig_valid     (lsig_valid),
    .lsig           (lsig),
    .lsig_parity_ok (lsig_parity_ok),
    .sig_valid      (sig_field_valid),
    .sig            (sig_field),
    .sig_crc_ok     (sig_crc_ok)
  );

  // FRAME CONTROL AND ESCALATION
  logic        report_valid;
  logic [1:0]  report_format;
  logic        report_ok;
  logic        report_escalated;
  logic [23:0] report_lsig;
  logic [47:0] report_siga;

  lrx_escalation u_escalation (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .listen_enable     (listen_enable),
    .escalate_enable   (escalate_enable),
    .force_wake        (force_wake),
    .settle_cycles     (settle_cycles),
    .watchdog_limit    (watchdog_limit),
    .mcs_thresholds    (mcs_thresholds),
    .fifo_a_reset      (~core_adc_a_rst_n),
    .fifo_b_reset      (~core_adc_b_rst_n),
    .det_enable        (det_enable),
    .det_found         (det_found),
    .det_stf_end_index (det_stf_end_index),
    .nco_clear         (nco_clear),
    .fine_index        (fine_index),
    .chain_b_open      (chain_b_open),
    .fifo_a_hold       (fifo_a_hold),
    .fifo_b_hold       (fifo_b_hold),
    .chain_b_on        (chain_b_on),
    .chain_b_live      (chain_b_live),
    .pipe_clear        (pipe_clear),
    .write_index       (ring_write_index),
    .overflow          (ring_overflow),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_start         (req_start),
    .req_both          (req_both),
    .req_early         (req_early),
    .req_tag           (req_tag),
    .pair_clock_enable (pair_clock_enable),
    .vit_clock_enable  (vit_clock_enable),
    .snr_done          (snr_done),
    .signal_sub0       (signal_sub0),
    .signal_sub1       (signal_sub1),
    .signal_sub2       (signal_sub2),
    .signal_sub3       (signal_sub3),
    .noise_sub0        (noise_sub0),
    .noise_sub1        (noise_sub1),
    .noise_sub2        (noise_sub2),
    .noise_sub3        (noise_sub3),
    .sym_done          (sym_done),
    .sym_qbpsk         (sym_qbpsk),
    .lsig_valid        (lsig_valid),
    .lsig              (lsig),
    .lsig_parity_ok    (lsig_parity_ok),
    .sig_valid         (sig_field_valid),
    .sig               (sig_field),
    .sig_crc_ok        (sig_crc_ok),
    .mode              (comb_mode),
    .format            (frame_format),
    .bandwidth         (frame_bandwidth),
    .weights_start     (weights_start),
    .weights_done      (weights_done),
    .est_done          (est_done),
    .symbol_out        (comb_valid & comb_ready & comb_last),
    .rf_wake_req       (rf_wake_req),
    .rf_wake_ack       (rf_wake_ack),
    .report_valid      (report_valid),
    .report_format     (report_format),
    .report_ok         (report_ok),
    .report_escalated  (report_escalated),
    .report_lsig       (report_lsig),
    .report_siga       (report_siga),
    .frame_state       (frame_state),
    .status_set        (status_set),
    .frame_event       (frame_event),
    .escalate_event    (escalate_event),
    .abort_event       (abort_event),
    .last_signal       (last_signal),
    .last_noise        (last_noise)
  );

  // OUTPUT PORTS
  lrx_dm_out u_dm_out (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .in_valid (comb_valid),
    .in_ready (comb_ready),
    .in_data  (comb_data),
    .in_last  (comb_last),
    .dm_valid (dm_valid),
    .dm_ready (dm_ready),
    .dm_data  (dm_data),
    .dm_last  (dm_last)
  );

  lrx_mac_out u_mac_out (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .report_valid      (report_valid),
    .format            (report_format),
    .ok                (report_ok),
    .escalated         (report_escalated),
    .lsig              (report_lsig),
    .siga              (report_siga),
    .mac_sig_valid     (mac_sig_valid),
    .mac_sig_format    (mac_sig_format),
    .mac_sig_ok        (mac_sig_ok),
    .mac_sig_escalated (mac_sig_escalated),
    .mac_lsig          (mac_lsig),
    .mac_siga          (mac_siga)
  );

endmodule
