// Self-checking top-level testbench of lrx_top, driven by the reference model's cases.
`timescale 1ns/1ps

module lrx_tb;

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_BINS = 131072;
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_WORDS = 16;
  localparam real ADC_PERIOD = 12.5;
  localparam real REG_PERIOD = 5.0;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        adc_a_clk = 1'b0;
  logic        adc_a_rst_n = 1'b0;
  logic [11:0] adc_a_data = '0;
  logic        adc_b_clk = 1'b0;
  logic        adc_b_rst_n = 1'b0;
  logic [11:0] adc_b_data = '0;
  logic        dm_valid;
  logic        dm_ready = 1'b1;
  logic [63:0] dm_data;
  logic        dm_last;
  logic        mac_sig_valid;
  logic [1:0]  mac_sig_format;
  logic        mac_sig_ok;
  logic        mac_sig_escalated;
  logic [23:0] mac_lsig;
  logic [47:0] mac_siga;
  logic        rf_wake_req;
  logic        rf_wake_ack = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lrx_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .adc_a_clk         (adc_a_clk),
    .adc_a_rst_n       (adc_a_rst_n),
    .adc_a_data        (adc_a_data),
    .adc_b_clk         (adc_b_clk),
    .adc_b_rst_n       (adc_b_rst_n),
    .adc_b_data        (adc_b_data),
    .dm_valid          (dm_valid),
    .dm_ready          (dm_ready),
    .dm_data           (dm_data),
    .dm_last           (dm_last),
    .mac_sig_valid     (mac_sig_valid),
    .mac_sig_format    (mac_sig_format),
    .mac_sig_ok        (mac_sig_ok),
    .mac_sig_escalated (mac_sig_escalated),
    .mac_lsig          (mac_lsig),
    .mac_siga          (mac_siga),
    .rf_wake_req       (rf_wake_req),
    .rf_wake_ack       (rf_wake_ack),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CASE DATA
  string       test;
  logic [31:0] adc_a_file [MAX_SAMPLES];
  logic [31:0] adc_b_file [MAX_SAMPLES];
  logic [31:0] frame_file [MAX_FRAMES * FRAME_WORDS + 1];
  logic [63:0] bin_file [MAX_BINS];
  logic [15:0] tol_file [MAX_BINS];
  logic [31:0] reg_file [256];
  logic [31:0] last_file [64];
  int          sample_count;
  int          frame_count;
  int          errors = 0;

  function automatic logic [31:0] frame_word(int frame, int word);
    return frame_file[frame * FRAME_WORDS + word];
  endfunction

  function automatic int frame_start(int frame);
    return int'(frame_word(frame, 0));
  endfunction

  function automatic logic frame_flag(int frame, int bit_index);
    return frame_file[(frame) * FRAME_WORDS + 1][bit_index];
  endfunction

  function automatic int frame_nsts(int frame);
    return int'(frame_file[(frame) * FRAME_WORDS + 1][17:16]);
  endfunction

  // Phase in radians that the residual carrier offset allows between the block's bins and the model's
  function automatic real drift_allowance(int frame, int symbol);
    return (real'(frame_word(frame, 11)) + real'(symbol) * real'(frame_word(frame, 12))) * 1.0e-6;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test, $time, message);
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    foreach (adc_a_file[index]) adc_a_file[index] = 32'hFFFF_FFFF;
    foreach (adc_b_file[index]) adc_b_file[index] = 32'hFFFF_FFFF;
    foreach (frame_file[index]) frame_file[index] = 32'hFFFF_FFFF;
    foreach (reg_file[index]) reg_file[index] = 32'hFFFF_FFFF;
    foreach (last_file[index]) last_file[index] = 32'hFFFF_FFFF;
    $readmemh({folder, "adc_a.hex"}, adc_a_file);
    $readmemh({folder, "adc_b.hex"}, adc_b_file);
    $readmemh({folder, "frames.hex"}, frame_file);
    $readmemh({folder, "bins.hex"}, bin_file);
    $readmemh({folder, "tol.hex"}, tol_file);
    $readmemh({folder, "regs.hex"}, reg_file);
    $readmemh({folder, "last.hex"}, last_file);
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && adc_a_file[sample_count] != 32'hFFFF_FFFF) sample_count++;
    frame_count = 0;
    while (frame_count < MAX_FRAMES && frame_file[frame_count * FRAME_WORDS] != 32'hFFFF_FFFF) frame_count++;
    if (sample_count == 0) begin
      $display("BENCH FAIL %s: no samples in %sadc_a.hex", test, folder);
      $finish;
    end
    $display("case %s: %0d samples, %0d frames", test, sample_count, frame_count);
  endtask

  // CLOCKS
  real core_period = 0.8928;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(ADC_PERIOD / 2.0) adc_a_clk = ~adc_a_clk;
  end

  // Chain B's clock runs only while the RF model has it awake, and stops low.
  logic adc_b_run = 1'b0;

  initial begin
    #7.3;
    forever begin
      #(ADC_PERIOD / 2.0);
      if (adc_b_run || adc_b_clk) adc_b_clk = ~adc_b_clk;
    end
  end

  initial begin
    #1.7;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Frame on air, kept in a variable so that wait statements need no function call. It follows pin_index a quarter
  // period after each rising adc_a_clk edge, with the I value, so that no extra time step is simulated.
  int cur_frame = -1;

  // SAMPLE PORTS
  // Data is centre-aligned: I is stable around the rising edge and Q around the falling edge.
  logic streaming = 1'b0;
  int   pin_index = 0;
  real  falling_time [MAX_SAMPLES];
  logic [23:0] a_word;
  logic [23:0] b_word;

  function automatic logic [23:0] sample_a(int index);
    if (!streaming || index >= sample_count) return '0;
    return adc_a_file[index][23:0];
  endfunction

  function automatic logic [23:0] sample_b(int index);
    if (!streaming || index >= sample_count) return '0;
    return adc_b_file[index][23:0];
  endfunction

  always @(posedge adc_a_clk) begin
    if (streaming) pin_index <= pin_index + 1;
    #(ADC_PERIOD / 4.0);
    a_word = sample_a(pin_index);
    adc_a_data = a_word[11:0];
    cur_frame = current_frame();
  end

  always @(negedge adc_a_clk) begin
    if (streaming && pin_index < MAX_SAMPLES) falling_time[pin_index] = $realtime;
    #(ADC_PERIOD / 4.0);
    a_word = sample_a(pin_index + 1);
    adc_a_data = a_word[23:12];
  end

  // Chain B's edges do not follow chain A's, so the sample index can move between its I and its Q. Q therefore
  // comes from the word whose I was driven before the rising edge, which keeps each pair one sample.
  always @(posedge adc_b_clk) begin
    #(ADC_PERIOD / 4.0);
    adc_b_data = b_word[11:0];
  end

  always @(negedge adc_b_clk) begin
    #(ADC_PERIOD / 4.0);
    b_word = sample_b(pin_index + 1);
    adc_b_data = b_word[23:12];
  end

  function automatic int current_frame();
    int found;
    found = -1;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_start(frame) <= pin_index) found = frame;
    end
    return found;
  endfunction

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 4000);
    if (!reg_ack) fail($sformatf("register access to %h not acknowledged", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 4000);
    if (reg_ack) fail($sformatf("acknowledge of %h stuck high", addr));
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h read %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic apply_config();
    for (int index = 0; index + 1 < 256 && reg_file[index] != 32'hFFFF_FFFF; index += 2) begin
      reg_write_word(reg_file[index][15:0], reg_file[index + 1]);
    end
  endtask

  task automatic check_config();
    for (int index = 0; index + 1 < 256 && reg_file[index] != 32'hFFFF_FFFF; index += 2) begin
      reg_expect(reg_file[index][15:0], 32'hFFFF_FFFF, reg_file[index + 1]);
    end
  endtask

  // REGISTER MAP
  // Reset values of every register and zero at unmapped addresses; read-only bits ignore writes.
  localparam int MAP_SIZE = 17;
  logic [15:0] map_address [MAP_SIZE] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
                                          16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0044,
                                          16'h0048, 16'h004C, 16'h0050};
  logic [31:0] map_reset [MAP_SIZE] = '{32'h4C52_5801, 32'h0000_0003, 32'h0000_0000, 32'h0040_20B4, 32'h0000_0010,
                                        32'h0000_0400, 32'h0002_0000, 32'h0065_0033, 32'h0192_00C9, 32'h07DD_03F1,
                                        32'h13C4_0C77, 32'h4E85_319B, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                        32'h0000_0000, 32'h0000_0000};
  logic [31:0] map_writable [MAP_SIZE] = '{32'h0000_0000, 32'h0000_0007, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF,
                                           32'h0000_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                           32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                           32'h0000_0000, 32'h0000_0000};
  logic [15:0] unmapped [4] = '{16'h001C, 16'h0034, 16'h0054, 16'hFFFC};

  task automatic check_reset_map();
    for (int index = 0; index < MAP_SIZE; index++) reg_expect(map_address[index], 32'hFFFF_FFFF, map_reset[index]);
    foreach (unmapped[index]) reg_expect(unmapped[index], 32'hFFFF_FFFF, 32'h0000_0000);
  endtask

  // Two patterns per register, each different in every writable bit from the reset value, then the reset value back.
  task automatic check_write_map();
    for (int index = 0; index < MAP_SIZE; index++) begin
      logic [31:0] pattern;
      for (int round = 0; round < 2; round++) begin
        pattern = (round == 0) ? ~map_reset[index] : (map_reset[index] ^ (32'h5A5A_A5A5 + 32'(index)));
        if (map_address[index] == 16'h0008) pattern = 32'h0000_000F;
        reg_write_word(map_address[index], pattern);
        reg_expect(map_address[index], 32'hFFFF_FFFF,
                   (pattern & map_writable[index]) | (map_reset[index] & ~map_writable[index]));
      end
      reg_write_word(map_address[index], map_reset[index]);
    end
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'hFFFF_FFFF, 32'h0000_0000);
    end
    check_reset_map();
  endtask

  // RF CONTROLLER MODEL
  // Normal wake: chain B's clock starts 200 ns after the request and the acknowledge follows 300 ns later.
  int  wake_fallbacks_seen = 0;
  real wake_time [MAX_FRAMES];
  int  wake_frame_of_request = -1;
  logic wake_ended_early [MAX_FRAMES];

  initial begin
    foreach (wake_time[index]) wake_time[index] = -1.0;
    foreach (wake_ended_early[index]) wake_ended_early[index] = 1'b0;
    forever begin
      int frame;
      int hltf_index;
      logic missing;
      logic late;
      @(posedge rf_wake_req);
      frame = current_frame();
      wake_frame_of_request = frame;
      if (frame >= 0) wake_time[frame] = $realtime;
      missing = 1'b0;
      late = 1'b0;
      if (test == "wake" && frame >= 0 && frame_flag(frame, 9)) begin
        missing = (wake_fallbacks_seen == 0);
        late = (wake_fallbacks_seen != 0);
        wake_fallbacks_seen++;
      end
      if (missing) begin
        wait (rf_wake_req == 1'b0);
      end else begin
        if (frame >= 0 && frame_word(frame, 13) != 32'd0) begin
          // acknowledge a set number of core cycles after the request
          fork
            begin
              #200;
              adc_b_run = 1'b1;
            end
            begin
              // The acknowledge changes on the edge that samples it. Verilator runs this assignment as a blocking
              // one, so the RTL takes it on that edge and the netlist's pin register on the next.
              repeat (int'(frame_word(frame, 13))) @(posedge core_clk);
              rf_wake_ack <= 1'b1;
            end
          join
        end else begin
          if (late) begin
            hltf_index = int'(frame_file[frame * FRAME_WORDS + 9]) + 100;
            wait (pin_index >= hltf_index);
          end else begin
            #200;
          end
          adc_b_run = 1'b1;
          #300;
          rf_wake_ack = 1'b1;
        end
        wait (rf_wake_req == 1'b0);
        if (frame >= 0 && symbols_seen[frame] == 0 && beat_frame != frame) wake_ended_early[frame] = 1'b1;
        #100;
        rf_wake_ack = 1'b0;
        #50;
        adc_b_run = 1'b0;
      end
    end
  end

  // DEMAPPER STREAM MONITOR
  int  symbols_seen [MAX_FRAMES];
  real symbol_error_power = 0.0;
  real symbol_tolerance_power = 0.0;
  real symbol_drift_power = 0.0;
  real symbol_expected_power = 0.0;
  real symbol_error_db [MAX_FRAMES][64];
  real empty_gain_error = 0.0;
  int  empty_gain_count = 0;
  int  symbol_checked = 0;
  real bias_sum [2][2];
  real bias_expected [2][2];
  real bias_variance [2];
  int  bias_count [2];
  real worst_bias = 0.0;
  real worst_rms = 0.0;
  int  frame_error_count [MAX_FRAMES][2];
  real frame_error_sum [MAX_FRAMES][2][2];
  real frame_error_square [MAX_FRAMES][2][2];
  real worst_frame_bias = 0.0;
  int  bin_in_symbol = 0;
  int  markers_seen = 0;
  int  beat_frame = -1;
  real symbol_done_time [MAX_FRAMES][64];
  logic truncation_allowed [MAX_FRAMES];
  logic symbol_closed [MAX_FRAMES];

  function automatic logic ended_early(int frame);
    return truncation_allowed[frame] || frame_flag(frame, 10);
  endfunction

  function automatic int signed field12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  task automatic clear_bias();
    for (int stream = 0; stream < 2; stream++) begin
      bias_sum[stream][0] = 0.0;
      bias_sum[stream][1] = 0.0;
      bias_expected[stream][0] = 0.0;
      bias_expected[stream][1] = 0.0;
      bias_variance[stream] = 0.0;
      bias_count[stream] = 0;
    end
  endtask

  // The bins of a symbol carry independent noise and zero-mean constellation points, so the mean error of I and of
  // Q over a symbol has a deviation of sqrt(sum s^2) / N, where s = tol / 5 bounds a bin's deviation. Four such
  // deviations and 1.5 LSB of rounding allowance bound it; a bias common to all bins fails here long before any bin
  // leaves its tolerance. A common turn by the allowed drift phase moves each sum by at most that phase times the
  // magnitude of the sum of the expected bins.
  task automatic check_bias(int frame, int symbol);
    for (int stream = 0; stream < 2; stream++) begin
      if (bias_count[stream] >= 32) begin
        real bound;
        bound = 4.0 * $sqrt(bias_variance[stream]) + 1.5 * real'(bias_count[stream]) +
                drift_allowance(frame, symbol) * $sqrt(bias_expected[stream][0] * bias_expected[stream][0] +
                                                       bias_expected[stream][1] * bias_expected[stream][1]);
        for (int part = 0; part < 2; part++) begin
          if (magnitude(bias_sum[stream][part]) / bound > worst_bias) worst_bias = magnitude(bias_sum[stream][part]) / bound;
          if (magnitude(bias_sum[stream][part]) > bound) begin
            fail($sformatf("frame %0d symbol %0d stream %0d: mean %s error %.2f LSB over %0d bins, at most %.2f allowed", frame,
                           symbol, stream, part == 0 ? "I" : "Q", bias_sum[stream][part] / real'(bias_count[stream]),
                           bias_count[stream], bound / real'(bias_count[stream])));
          end
        end
      end
    end
    clear_bias();
  endtask

  // Over a whole frame the block's error against the model must have no mean beyond half an LSB, the most that
  // rounding to nearest can leave, plus four standard errors of the frame's own scatter. The scatter is measured
  // rather than taken from the tolerances, which allow for window shifts that move the noise, so a low-order
  // arithmetic fault that biases one stream by an LSB fails here although no symbol's mean leaves its bound.
  task automatic check_frame_bias(int frame);
    for (int stream = 0; stream < 2; stream++) begin
      int count;
      count = frame_error_count[frame][stream];
      if (count >= 100) begin
        for (int part = 0; part < 2; part++) begin
          real mean;
          real deviation;
          real bound;
          mean = frame_error_sum[frame][stream][part] / real'(count);
          deviation = $sqrt((frame_error_square[frame][stream][part] - real'(count) * mean * mean) / real'(count - 1));
          bound = 0.5 + 4.0 * deviation / $sqrt(real'(count));
          if (magnitude(mean) / bound > worst_frame_bias) worst_frame_bias = magnitude(mean) / bound;
          if (magnitude(mean) > bound) begin
            fail($sformatf("frame %0d stream %0d: mean %s error %.2f LSB over %0d bins (deviation %.2f), at most %.2f allowed",
                           frame, stream, part == 0 ? "I" : "Q", mean, count, deviation, bound));
          end
        end
      end
    end
  endtask

  // POWER-UP STATE
  // The reset is low from time zero, so the synchronizer's asynchronous clear may act only on the first core_clk
  // edge. Its output is then low after the third edge and the logic takes it as a synchronous reset on the fourth, so
  // until then the ports show the power-up state of their flops. The port monitors start after the fourth edge in
  // reset; outputs in a later reset are still judged, as is port activity after each reset.
  localparam int POWER_UP_EDGES = 4;
  int core_reset_edges = 0;
  always @(posedge core_clk) if (!core_rst_n && core_reset_edges < POWER_UP_EDGES) core_reset_edges <= core_reset_edges + 1;

  always @(posedge core_clk) begin
    if (core_reset_edges == POWER_UP_EDGES && dm_valid && dm_ready && dm_last && dm_data == 64'h800) begin
      markers_seen++;
      $display("MARKER at %0t after beat %0d of frame %0d", $time, bin_in_symbol, beat_frame);
      if (beat_frame >= 0 && !truncation_allowed[beat_frame] && !frame_flag(beat_frame, 10) && bin_in_symbol != 0)
        fail($sformatf("frame %0d: end marker inside a symbol of a frame not aborted", beat_frame));
      bin_in_symbol = 0;
    end else if (core_reset_edges == POWER_UP_EDGES && dm_valid && dm_ready) begin
      int frame;
      frame = current_frame();

      // Beats that finish a symbol begun by a frame that ended early belong to that frame
      if (beat_frame >= 0 && frame != beat_frame && bin_in_symbol != 0 && ended_early(beat_frame)) begin
        frame = beat_frame;
      end
      if (frame >= 0 && symbol_closed[frame]) fail($sformatf("frame %0d: a beat after its shortened last symbol", frame));

      if (frame != beat_frame) begin
        if (beat_frame >= 0 && bin_in_symbol != 0 && !ended_early(beat_frame)) fail($sformatf("frame %0d ended inside a symbol", beat_frame));
        beat_frame = frame;
        bin_in_symbol = 0;
        symbol_error_power = 0.0;
        symbol_tolerance_power = 0.0;
        symbol_drift_power = 0.0;
        symbol_expected_power = 0.0;
        symbol_checked = 0;
        empty_gain_error = 0.0;
        empty_gain_count = 0;
        clear_bias();
      end
      if (frame < 0) begin
        fail("demapper beat before any frame");
      end else if (symbols_seen[frame] >= int'(frame_word(frame, 6))) begin
        if (errors < 20) fail($sformatf("frame %0d: more symbols than the %0d expected", frame, frame_word(frame, 6)));
        else errors++;
      end else begin
        if (frame_flag(frame, 24) && !(frame_word(frame, 13) != 32'd0 && wake_ended_early[frame])) begin
          int          line;
          logic [63:0] expected;
          logic [15:0] tolerance;
          int          gain_tolerance;
          real         drift;
          line = (int'(frame_word(frame, 7)) + symbols_seen[frame]) * 256 + bin_in_symbol;
          drift = drift_allowance(frame, symbols_seen[frame]);
          expected = bin_file[line];
          tolerance = tol_file[line];
          gain_tolerance = int'(frame_file[(frame) * FRAME_WORDS + 8][15:0]);
          for (int stream = 0; stream < 2; stream++) begin
            int actual_i;
            int actual_q;
            int actual_gain;
            int wanted_i;
            int wanted_q;
            int wanted_gain;
            int limit;
            real wanted_power;
            int bin_limit;
            actual_i = field12(dm_data[32 * stream +: 12]);
            actual_q = field12(dm_data[32 * stream + 12 +: 12]);
            actual_gain = int'(dm_data[32 * stream + 24 +: 8]);
            wanted_i = field12(expected[32 * stream +: 12]);
            wanted_q = field12(expected[32 * stream + 12 +: 12]);
            wanted_gain = int'(expected[32 * stream + 24 +: 8]);
            limit = int'(tolerance[8 * stream +: 8]);
            wanted_power = real'(wanted_i * wanted_i + wanted_q * wanted_q);
            bin_limit = limit + int'($ceil($sqrt(wanted_power) * drift));
            if (limit == 255 && stream == 0 && frame_word(frame, 10) != 32'hFFFF_FFFF) begin
              empty_gain_error += real'(actual_gain - wanted_gain);
              empty_gain_count++;
            end
            if (limit != 255) begin
              symbol_error_power += real'((actual_i - wanted_i) * (actual_i - wanted_i) + (actual_q - wanted_q) * (actual_q - wanted_q));
              symbol_tolerance_power += 2.0 * real'(limit * limit);
              symbol_drift_power += wanted_power * drift * drift;
              symbol_expected_power += wanted_power;
              symbol_checked++;
              bias_sum[stream][0] += real'(actual_i - wanted_i);
              bias_sum[stream][1] += real'(actual_q - wanted_q);
              bias_expected[stream][0] += real'(wanted_i);
              bias_expected[stream][1] += real'(wanted_q);
              bias_variance[stream] += real'(limit * limit) / 25.0;
              bias_count[stream]++;
              frame_error_count[frame][stream]++;
              frame_error_sum[frame][stream][0] += real'(actual_i - wanted_i);
              frame_error_sum[frame][stream][1] += real'(actual_q - wanted_q);
              frame_error_square[frame][stream][0] += real'((actual_i - wanted_i) * (actual_i - wanted_i));
              frame_error_square[frame][stream][1] += real'((actual_q - wanted_q) * (actual_q - wanted_q));
            end
            // A tolerance of 255 marks a bin that the model cannot predict (an empty subchannel's estimate, the
            // pilots of a two-stream VHT-LTF).
            if (limit != 255 && (absolute(actual_i - wanted_i) > bin_limit || absolute(actual_q - wanted_q) > bin_limit || absolute(actual_gain - wanted_gain) > gain_tolerance)) begin
              if (errors < 20) fail($sformatf("frame %0d symbol %0d beat %0d stream %0d: got %0d %0d gain %0d, expected %0d %0d gain %0d (tolerance %0d, gain %0d)",
                                              frame, symbols_seen[frame], bin_in_symbol, stream, actual_i, actual_q, actual_gain,
                                              wanted_i, wanted_q, wanted_gain, bin_limit, gain_tolerance));
              else errors++;
            end
          end
        end
        // A frame that ended early may close its last symbol with dm_last on the last beat that it sends
        if (dm_last && bin_in_symbol != 255 && ended_early(frame)) begin
          symbol_closed[frame] = 1'b1;
        end else if (dm_last != (bin_in_symbol == 255)) begin
          fail($sformatf("frame %0d: dm_last %0b on beat %0d", frame, dm_last, bin_in_symbol));
        end

        // A bin's tolerance spans five standard deviations of the model's output noise plus fixed allowances. Over a
        // whole symbol the error must average out to at most 1.5 deviations RMS, so a common rotation or scale error
        // fails here before any single bin leaves its tolerance. The error of a turn by the allowed drift phase adds
        // to that bound.
        if (bin_in_symbol == 255) begin
          if (symbol_checked >= 32) begin
            real rms_bound;
            rms_bound = 0.30 * $sqrt(symbol_tolerance_power) + $sqrt(symbol_drift_power);
            if ($sqrt(symbol_error_power) / rms_bound > worst_rms) worst_rms = $sqrt(symbol_error_power) / rms_bound;
            if ($sqrt(symbol_error_power) > rms_bound) begin
              fail($sformatf("frame %0d symbol %0d: RMS error %.2f of the RMS tolerance, at most %.2f allowed", frame,
                             symbols_seen[frame], $sqrt(symbol_error_power / symbol_tolerance_power),
                             rms_bound / $sqrt(symbol_tolerance_power)));
            end
          end
          // A legacy frame's empty subchannels carry an estimate of pure noise, so their bins are not checked one by
          // one, but an MMSE weight keeps their mean gain well below 255.
          if (empty_gain_count >= 32 && absolute(int'(empty_gain_error / real'(empty_gain_count))) > int'(frame_word(frame, 10))) begin
            fail($sformatf("frame %0d symbol %0d: mean gain of the empty subchannels %.1f LSB from the model's, at most %0d allowed",
                           frame, symbols_seen[frame], empty_gain_error / real'(empty_gain_count), frame_word(frame, 10)));
          end
          if (symbol_checked >= 32 && symbol_expected_power > 0.0 && symbols_seen[frame] < 64) begin
            symbol_error_db[frame][symbols_seen[frame]] = 10.0 * $log10((symbol_error_power + 1.0e-3) / symbol_expected_power);
          end
          symbol_expected_power = 0.0;
          empty_gain_error = 0.0;
          empty_gain_count = 0;
          symbol_error_power = 0.0;
          symbol_tolerance_power = 0.0;
          symbol_drift_power = 0.0;
          symbol_checked = 0;
          check_bias(frame, symbols_seen[frame]);
        end
        if (bin_in_symbol == 255) begin
          if (symbols_seen[frame] < 64) symbol_done_time[frame][symbols_seen[frame]] = $realtime;
          symbols_seen[frame]++;
          bin_in_symbol = 0;
        end else if (symbol_closed[frame]) begin
          bin_in_symbol = 0;
          symbol_error_power = 0.0;
          symbol_tolerance_power = 0.0;
          symbol_drift_power = 0.0;
          symbol_checked = 0;
          empty_gain_error = 0.0;
          empty_gain_count = 0;
          clear_bias();
        end else begin
          bin_in_symbol++;
        end
      end
    end
  end

  // A core reset empties the block's output stage and the demapper, which shares the reset. The block still sends
  // beats until its synchronized reset acts, a few cycles after core_rst_n falls, so the symbol in flight is closed
  // at the release, and the next beat begins a symbol of the frame on the air when it leaves.
  always @(posedge core_rst_n) begin
    if (beat_frame >= 0 && bin_in_symbol != 0 && !ended_early(beat_frame)) fail($sformatf("frame %0d ended inside a symbol", beat_frame));
    beat_frame = -1;
    bin_in_symbol = 0;
  end

  // MAC REPORT MONITOR
  // A frame whose L-SIG passes gives exactly one report, whatever follows in its HT-SIG or VHT-SIG-A. After an L-SIG
  // that fails parity or has a reserved RATE, and after a FIFO or core reset that ends a frame, the block listens
  // again at once, so the rest of such a frame, like a burst without an L-SIG, may give further reports with ok clear.
  int   reports_seen [MAX_FRAMES];
  logic reset_ended [MAX_FRAMES];    // a FIFO or core reset ended the frame

  function automatic logic lsig_passed(int frame);
    return frame_flag(frame, 0) && (frame_flag(frame, 1) || frame_file[frame * FRAME_WORDS + 1][5:4] != 2'd0);
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_edges == POWER_UP_EDGES && mac_sig_valid) begin
      int frame;
      frame = current_frame();
      if (frame < 0) begin
        if (mac_sig_ok) fail("good report before any frame");
      end else if (reports_seen[frame] > 0) begin
        reports_seen[frame]++;
        if (lsig_passed(frame) && !reset_ended[frame]) begin
          fail($sformatf("frame %0d: report %0d (format %0d, ok %0b, L-SIG %h) after the frame's L-SIG passed", frame,
                         reports_seen[frame], mac_sig_format, mac_sig_ok, mac_lsig));
        end else if (mac_sig_ok) begin
          fail($sformatf("frame %0d: further report %0d with ok", frame, reports_seen[frame]));
        end
      end else begin
        reports_seen[frame]++;
        if (!frame_flag(frame, 0)) begin
          if (mac_sig_ok) fail($sformatf("frame %0d: report with ok where none was expected", frame));
        end else begin
          if (mac_sig_ok !== frame_flag(frame, 1)) fail($sformatf("frame %0d: ok %0b, expected %0b", frame, mac_sig_ok, frame_flag(frame, 1)));
          if (mac_sig_format !== frame_file[(frame) * FRAME_WORDS + 1][5:4]) fail($sformatf("frame %0d: format %0d, expected %0d", frame, mac_sig_format, frame_file[(frame) * FRAME_WORDS + 1][5:4]));
          if (mac_sig_escalated !== frame_flag(frame, 8)) fail($sformatf("frame %0d: escalated %0b, expected %0b", frame, mac_sig_escalated, frame_flag(frame, 8)));
          if (mac_lsig !== frame_file[(frame) * FRAME_WORDS + 2][23:0]) fail($sformatf("frame %0d: L-SIG %h, expected %h", frame, mac_lsig, frame_file[(frame) * FRAME_WORDS + 2][23:0]));
          // A failed frame reports its fields as decoded too: zero after an L-SIG failure, the received bits after a CRC
          // failure.
          if (mac_siga !== {frame_file[(frame) * FRAME_WORDS + 4][23:0], frame_file[(frame) * FRAME_WORDS + 3][23:0]}) begin
            fail($sformatf("frame %0d: SIG %h, expected %h", frame, mac_siga, {frame_file[(frame) * FRAME_WORDS + 4][23:0], frame_file[(frame) * FRAME_WORDS + 3][23:0]}));
          end
        end
      end
    end
  end

  // DEMAPPER OFFER
  // A beat is offered as soon as the block has it, so dm_valid must sometimes rise while dm_ready is low. Sampled on
  // the falling edge, where both hold the values of the rising edge before, and only once the reset has acted, since
  // a power-up dm_valid of one would count as an offer.
  int   offers_while_held = 0;
  logic dm_valid_before = 1'b0;
  logic dm_ready_before = 1'b0;

  always @(negedge core_clk) begin
    if (core_reset_edges == POWER_UP_EDGES && dm_valid && !dm_valid_before && !dm_ready_before) offers_while_held++;
    dm_valid_before = dm_valid;
    dm_ready_before = dm_ready;
  end

  // DEMAPPER FRAMING
  // The demapper knows a symbol only by dm_last, so no run of beats between two dm_last may be longer than a symbol.
  // A longer run means that a frame's first bins were taken as the rest of an earlier symbol. The count starts
  // again at a core reset, which the demapper shares.
  int demapper_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      demapper_count = 0;
    end else if (core_reset_edges == POWER_UP_EDGES && dm_valid && dm_ready) begin
      demapper_count++;
      if (demapper_count == 257) fail($sformatf("the demapper sees a symbol of more than 256 beats, reaching into frame %0d", cur_frame));
      if (dm_last) demapper_count = 0;
    end
  end

  // MAC FIELDS AND EVENT COUNTS
  // The mac_ fields change only with a report, and a core reset clears them. Reports and wake requests are counted
  // from the last core reset, as the FRAMES and ESCALATIONS counters are.
  int          core_reset_age = 0;
  int          reports_counted = 0;
  int          wakes_counted = 0;
  logic        wake_before = 1'b0;
  logic [76:0] mac_fields_before = '0;

  always @(negedge core_clk) begin
    logic [76:0] fields;
    fields = {mac_sig_format, mac_sig_ok, mac_sig_escalated, mac_lsig, mac_siga};
    if (!core_rst_n) begin
      core_reset_age = 0;
      reports_counted = 0;
      wakes_counted = 0;
    end else if (core_reset_age < 1000) begin
      core_reset_age++;
    end
    if (core_reset_age == 8 && fields !== '0) fail($sformatf("MAC fields %h not cleared by the core reset", fields));
    if (core_reset_age > 8 && !mac_sig_valid && fields !== mac_fields_before) fail("MAC fields changed without a report");
    if (core_reset_age > 8 && mac_sig_valid) reports_counted++;
    if (core_reset_age > 8 && rf_wake_req && !wake_before) wakes_counted++;
    if (core_reset_age > 0 && core_reset_age <= 8 && (mac_sig_valid || rf_wake_req || dm_valid)) fail("port active in the core reset");
    mac_fields_before = fields;
    wake_before = rf_wake_req;
  end

  // DEMAPPER READY
  // The workload holds dm_ready low for two symbol times from a frame's first beat, so that the rings hold a backlog,
  // then keeps it high. In the backpressure run dm_ready is random until a frame that expects the abort reaches its
  // second symbol, and then stays low until 2 us after the next frame's last SIG2 sample at the pins, and high after
  // that. The stall run holds it low for 18 us from the first beat of a frame that expects the abort,
  // longer than the 13 to 17 us that the rings and the FFT ride through without a backlog, and for 10 us in the other
  // frames, which must then arrive whole.
  int  ready_seed = 7;
  int  abort_hold_frame = -1;
  int  held_frame = -1;
  real hold_until = 0.0;

  always @(posedge core_clk) begin
    int frame;
    frame = current_frame();
    if (test == "backpressure" && abort_hold_frame >= 0) begin
      dm_ready <= hold_until > 0.0 && $realtime >= hold_until;
      if (hold_until == 0.0 && abort_hold_frame + 1 < frame_count) begin
        int last_sig;
        last_sig = int'(frame_word(abort_hold_frame + 1, 5));
        if (last_sig < MAX_SAMPLES && pin_index > last_sig + 1) hold_until = falling_time[last_sig] + 2000.0;
      end
    end else if (test == "backpressure" && beat_frame >= 0 && frame_flag(beat_frame, 10) && symbols_seen[beat_frame] == 1 && bin_in_symbol >= 100) begin
      abort_hold_frame = beat_frame;
      hold_until = 0.0;
      dm_ready <= 1'b0;
    end else if (test == "backpressure") begin
      ready_seed = ready_seed * 1103515245 + 12345;
      dm_ready <= ready_seed[16] | ready_seed[20];
    end else if ((test == "workload" || test == "stall") && frame >= 0 && frame != held_frame && dm_valid) begin
      held_frame = frame;
      if (test == "workload") begin
        hold_until = $realtime + 2.0 * 4.0 * 1000.0;
      end else if (frame_flag(frame, 10)) begin
        hold_until = $realtime + 300.0 + 18000.0;
      end else if (test == "stall") begin
        hold_until = $realtime + 300.0 + 10000.0;
      end else begin
        hold_until = 0.0;
      end
      dm_ready <= (hold_until == 0.0);
    end else begin
      dm_ready <= ($realtime >= hold_until);
    end
  end

  // RESETS IN MID-TRAFFIC
  task automatic pulse_reset(input int which);
    if (cur_frame >= 0 && (which == 0 || which == 2 || (which == 1 && frame_flag(cur_frame, 8)))) reset_ended[cur_frame] = 1'b1;
    case (which)
      0: adc_a_rst_n = 1'b0;
      1: adc_b_rst_n = 1'b0;
      2: core_rst_n = 1'b0;
      default: reg_rst_n = 1'b0;
    endcase
    #200;
    case (which)
      0: adc_a_rst_n = 1'b1;
      1: adc_b_rst_n = 1'b1;
      2: core_rst_n = 1'b1;
      default: reg_rst_n = 1'b1;
    endcase
  endtask

  task automatic wait_first_beat(input int frame);
    wait (cur_frame == frame && dm_valid);
    repeat (200) @(posedge core_clk);
  endtask

  // A register read raised 50 ns into the core reset must wait for its end and then be served once.
  logic read_during_reset = 1'b0;

  initial begin
    forever begin
      wait (read_during_reset);
      #50;
      reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h4C52_5801);
      read_during_reset = 1'b0;
    end
  end

  task automatic core_reset_with_read();
    read_during_reset = 1'b1;
    pulse_reset(2);
    wait (read_during_reset == 1'b0);
    reg_expect(16'h0004, 32'hFFFF_FFFF, 32'h0000_0003);
    reg_expect(16'h0008, 32'h0000_FF00, 32'h0000_0000);
    for (int address = 16'h0040; address <= 16'h0050; address += 4) reg_expect(16'(address), 32'hFFFF_FFFF, 32'h0000_0000);
    apply_config();
    check_config();
  endtask

  task automatic reset_scenario();
    logic [31:0] data;

    // chain A reset in the data of frame 0; the frame ends and frame 1 must be received
    if (frame_count > 0) begin
      truncation_allowed[0] = 1'b1;
      wait_first_beat(0);
      pulse_reset(0);
      reg_read_word(16'h0008, data);
      if (!data[9]) fail("STATUS.abort_fifo_reset not set after adc_a_rst_n");
      reg_write_word(16'h0008, 32'h0000_FF00);
    end

    // register reset with a write in flight, then an access in the first cycle after release
    if (frame_count > 1) begin
      wait (cur_frame == 1);
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 16'h0014;
      reg_wdata <= 32'h0000_0500;
      repeat (3) @(posedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req <= 1'b0;
      repeat (10) @(posedge reg_clk);
      reg_rst_n = 1'b1;
      reg_write_word(16'h0010, 32'h0000_0012);
      reg_expect(16'h0010, 32'hFFFF_FFFF, 32'h0000_0012);
      reg_write_word(16'h0010, 32'h0000_0010);
      reg_write_word(16'h0014, 32'h0000_0400);
    end

    // chain B reset in the data of frame 1, which has chain B live: the frame ends; then a core reset while its
    // escalated report is still on the MAC port, which must clear it
    if (frame_count > 1 && frame_flag(1, 8)) begin
      truncation_allowed[1] = 1'b1;
      wait_first_beat(1);
      pulse_reset(1);
      reg_read_word(16'h0008, data);
      if (!data[9]) fail("STATUS.abort_fifo_reset not set after adc_b_rst_n with chain B live");
      reg_write_word(16'h0008, 32'h0000_FF00);
      core_reset_with_read();
    end

    // core reset in the data of frame 2, with a register read waiting through it
    if (frame_count > 2) begin
      truncation_allowed[2] = 1'b1;
      wait_first_beat(2);
      core_reset_with_read();
    end

    // chain B reset in frame 4: ends the frame if chain B is live, otherwise no effect
    if (frame_count > 4) begin
      truncation_allowed[4] = frame_flag(4, 8);
      wait_first_beat(4);
      pulse_reset(1);
      reg_read_word(16'h0008, data);
      if (frame_flag(4, 8) && !data[9]) fail("STATUS.abort_fifo_reset not set after adc_b_rst_n with chain B live");
      if (!frame_flag(4, 8) && data[9]) fail("adc_b_rst_n ended a frame that did not use chain B");
      reg_write_word(16'h0008, 32'h0000_FF00);
    end
  endtask

  // FINAL CHECKS AND FIGURES
  task automatic final_checks();
    int worst_symbol = -1;
    int worst_escalation = -1;
    logic [31:0] data;

    for (int frame = 0; frame < frame_count; frame++) begin
      int expected_symbols;
      expected_symbols = int'(frame_word(frame, 6));
      if (frame_flag(frame, 0) && reports_seen[frame] == 0) fail($sformatf("frame %0d: no report", frame));
      if (lsig_passed(frame) && !reset_ended[frame] && reports_seen[frame] > 1) fail($sformatf("frame %0d: %0d reports, expected one", frame, reports_seen[frame]));
      if (frame_flag(frame, 10) || truncation_allowed[frame]) begin
        if (symbols_seen[frame] >= expected_symbols && expected_symbols > 0) fail($sformatf("frame %0d: not aborted", frame));
      end else if (symbols_seen[frame] != expected_symbols) begin
        fail($sformatf("frame %0d: %0d symbols, expected %0d", frame, symbols_seen[frame], expected_symbols));
      end

      check_frame_bias(frame);

      // escalation latency from the last SIG2 sample at the pins to rf_wake_req
      if (frame_flag(frame, 8)) begin
        int last_sig;
        last_sig = int'(frame_word(frame, 5));
        if (wake_time[frame] < 0.0) begin
          fail($sformatf("frame %0d: no wake request", frame));
        end else if (last_sig >= 0 && last_sig < MAX_SAMPLES) begin
          int cycles;
          cycles = int'((wake_time[frame] - falling_time[last_sig]) / core_period);
          if (cycles > worst_escalation) worst_escalation = cycles;
          if (cycles > 600) fail($sformatf("frame %0d: wake request %0d cycles after the last SIG2 sample", frame, cycles));
        end
      end else if (wake_time[frame] >= 0.0) begin
        fail($sformatf("frame %0d: unexpected wake request", frame));
      end

      // throughput while a backlog drains: a symbol counts when its last sample was at the pins before the previous
      // symbol left
      if (test == "workload") begin
        int lead;
        lead = 2560 + 320 * (frame_nsts(frame) == 0 ? 1 : frame_nsts(frame));
        for (int symbol = 1; symbol < symbols_seen[frame] && symbol < 64; symbol++) begin
          int arrival;
          arrival = frame_start(frame) + lead + 320 * (symbol + 1) - 1;
          if (arrival < MAX_SAMPLES && falling_time[arrival] + 100.0 * core_period < symbol_done_time[frame][symbol - 1]) begin
            int cycles;
            cycles = int'((symbol_done_time[frame][symbol] - symbol_done_time[frame][symbol - 1]) / core_period);
            if (cycles > worst_symbol) worst_symbol = cycles;
          end
        end
      end
    end

    reg_expect(16'h0000, 32'hFFFF_FFFF, 32'h4C52_5801);

    // status: listening, and exactly the sticky bits that the frames call for
    begin
      logic [3:0] expected_sticky;
      expected_sticky = '0;
      for (int frame = 0; frame < frame_count; frame++) begin
        if (frame_flag(frame, 9)) expected_sticky[3] = 1'b1;
        if (frame_flag(frame, 10)) expected_sticky[0] = 1'b1;
      end
      reg_read_word(16'h0008, data);
      if (data[3:0] != 4'd0) fail($sformatf("STATUS frame state %0d at the end, expected 0 (listening)", data[3:0]));
      if (data[11] != expected_sticky[3]) fail($sformatf("STATUS.fallback %0b, expected %0b", data[11], expected_sticky[3]));
      if (data[8] != expected_sticky[0]) fail($sformatf("STATUS.abort_backpressure %0b, expected %0b", data[8], expected_sticky[0]));
      if (data[10:9] != 2'b00) fail($sformatf("STATUS abort bits %b set at the end", data[10:9]));
      reg_write_word(16'h0008, 32'h0000_0F00);
      reg_expect(16'h0008, 32'h0000_FF0F, 32'h0000_0000);
    end

    // counters since the last core reset
    reg_expect(16'h0040, 32'hFFFF_FFFF, 32'(reports_counted));
    reg_expect(16'h0044, 32'hFFFF_FFFF, 32'(wakes_counted));
    begin
      int aborts_expected;
      aborts_expected = 0;
      for (int frame = 0; frame < frame_count; frame++) if (frame_flag(frame, 10)) aborts_expected++;
      reg_expect(16'h0048, 32'hFFFF_FFFF, 32'(aborts_expected));
    end
    if (wakes_counted > 0) begin
      reg_read_word(16'h004C, data);
      if (data == 32'd0) fail("LAST_SIGNAL is zero after a decision");
      reg_read_word(16'h0050, data);
      if (data == 32'd0) fail("LAST_NOISE is zero after a decision");
    end

    // exact decision sums of the last decided frame
    if (last_file[0] == 32'hFFFF_FFFF || last_file[0] > 32'd31) begin
      fail("last.hex missing or unreadable");
    end else if (last_file[0] != 32'd0) begin
      logic [31:0] last_signal;
      logic [31:0] last_noise;
      logic        matched;
      reg_read_word(16'h004C, last_signal);
      reg_read_word(16'h0050, last_noise);
      matched = 1'b0;
      for (int pair = 0; pair < int'(last_file[0]); pair++) begin
        if (last_file[1 + 2 * pair] == last_signal && last_file[2 + 2 * pair] == last_noise) matched = 1'b1;
      end
      if (!matched) fail($sformatf("LAST_SIGNAL %0d and LAST_NOISE %0d match none of the %0d exact pairs", last_signal, last_noise, last_file[0]));
    end

    if (test == "backpressure" && offers_while_held == 0) fail("dm_valid never rose while dm_ready was low");

    // The acknowledge steps must fall on both sides of the liveness check, or they no longer test its boundary.
    // Two frames 13 cycles either side of it keep that true where the sampling edge moves by a cycle or two.
    begin
      int stepped;
      int fell_back;
      stepped = 0;
      fell_back = 0;
      for (int frame = 0; frame < frame_count; frame++) begin
        if (frame_word(frame, 13) != 32'd0) begin
          stepped++;
          if (wake_ended_early[frame]) fell_back++;
        end
      end
      if (stepped > 0 && (fell_back == 0 || fell_back == stepped)) begin
        fail($sformatf("%0d of the %0d frames with a set acknowledge time lost the wake before their first beat, so the steps miss the liveness check", fell_back, stepped));
      end
    end

    if (test == "workload") begin
      if (worst_symbol < 0) fail("no backlog was measured");
      else $display("FIGURE symbol_cycles %0d", worst_symbol);
      if (worst_symbol > 512) fail($sformatf("backlog drained at %0d cycles a symbol pair", worst_symbol));
    end
    if (worst_escalation >= 0) $display("FIGURE escalation_cycles %0d", worst_escalation);
    begin
      int wanted;
      wanted = 0;
      for (int frame = 0; frame < frame_count; frame++) if (frame_flag(frame, 10) && reports_seen[frame] > 0) wanted++;
      $display("FIGURE end_markers %0d", markers_seen);
      $display("aborted reported frames %0d", wanted);
      if (markers_seen < wanted) fail($sformatf("%0d end markers for %0d aborted reported frames", markers_seen, wanted));
    end

    // error power of each checked symbol against its expected bins
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_flag(frame, 24) && symbols_seen[frame] > 0) begin
        string line;
        line = "";
        for (int symbol = 0; symbol < symbols_seen[frame] && symbol < 64; symbol++) line = {line, $sformatf(" %.1f", symbol_error_db[frame][symbol])};
        $display("symbol error of frame %0d, dB:%s", frame, line);
      end
    end
    $display("largest symbol mean error %.2f of its bound", worst_bias);
    $display("largest symbol RMS error %.2f of its bound", worst_rms);
    $display("largest frame mean error %.2f of its bound", worst_frame_bias);
  endtask

  // WATCHDOG AND SCENARIOS
  logic started = 1'b0;
  logic scenario_done = 1'b0;

  initial begin
    wait (started);
    #((sample_count + 4000) * ADC_PERIOD);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    wait (started);
    if (test == "resets") reset_scenario();
    scenario_done = 1'b1;
  end

  // END OF A RUN
  // Every case ends with 16 us of noise. The run ends once STATUS shows listening with no beat offered, polled each
  // microsecond, and at the latest 25 us after the last sample.
  task automatic wait_until_idle();
    logic [31:0] data;
    real         limit;
    limit = $realtime + 2000.0 * ADC_PERIOD;
    reg_read_word(16'h0008, data);
    while ((data[3:0] != 4'd0 || dm_valid || rf_wake_req) && $realtime < limit) begin
      #1000;
      reg_read_word(16'h0008, data);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "formats";
    foreach (symbols_seen[index]) symbols_seen[index] = 0;
    foreach (reports_seen[index]) reports_seen[index] = 0;
    foreach (truncation_allowed[index]) truncation_allowed[index] = 1'b0;
    foreach (reset_ended[index]) reset_ended[index] = 1'b0;
    foreach (symbol_closed[index]) symbol_closed[index] = 1'b0;
    foreach (frame_error_count[frame, stream]) begin
      frame_error_count[frame][stream] = 0;
      for (int part = 0; part < 2; part++) begin
        frame_error_sum[frame][stream][part] = 0.0;
        frame_error_square[frame][stream][part] = 0.0;
      end
    end
    clear_bias();
    load_case();

    #100;
    core_rst_n = 1'b1;
    adc_a_rst_n = 1'b1;
    adc_b_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    check_reset_map();
    if (test == "formats") check_write_map();
    apply_config();
    check_config();

    @(negedge adc_a_clk);
    streaming = 1'b1;

    started = 1'b1;
    wait (pin_index >= sample_count);
    wait (scenario_done);
    wait_until_idle();

    final_checks();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
