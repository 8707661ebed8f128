// Unit testbench of lrx_fft that streams blocks from a file and records every output beat.
module fft_tb;

  // Input words are {stall[15:0], idle[15:0], flags[7:0], tag[7:0], i[15:0], q[15:0]}, flags = {last, first}.
  localparam int MAX_BEATS = 1 << 18;
  localparam int DRAIN_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic        in_valid;
  logic        in_ready;
  logic        in_first;
  logic        in_last;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [7:0]  in_tag;
  logic        out_valid;
  logic        out_ready;
  logic [7:0]  out_bin;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [7:0]  out_tag;
  logic        out_last;

  lrx_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_bin   (out_bin),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_tag   (out_tag),
    .out_last  (out_last)
  );

  // FILES
  logic [79:0] beats [MAX_BEATS];
  int          beat_count;
  int          output_file;
  string       input_path;
  string       output_path;

  initial begin
    if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("output=%s", output_path) ||
        !$value$plusargs("beats=%d", beat_count)) begin
      $display("fft_tb: +input, +output and +beats are required");
      $fatal(1);
    end
    if (beat_count <= 0 || beat_count > MAX_BEATS) begin
      $display("fft_tb: beat count %0d out of range", beat_count);
      $fatal(1);
    end
    $readmemh(input_path, beats, 0, beat_count - 1);
    output_file = $fopen(output_path, "w");
    if (output_file == 0) begin
      $display("fft_tb: cannot open %s", output_path);
      $fatal(1);
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  // INPUT STREAM
  int          beat_index;
  logic [15:0] idle_left;
  logic [15:0] stall_left;
  logic [79:0] current;
  logic        accepted;

  assign current = beats[beat_index < beat_count ? beat_index : 0];
  assign in_valid = rst_n && beat_index < beat_count && idle_left == 16'd0;
  assign in_first = current[40];
  assign in_last = current[41];
  assign in_tag = current[39:32];
  assign in_i = current[31:16];
  assign in_q = current[15:0];
  assign accepted = in_valid && in_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 0;
      idle_left <= beats[0][63:48];
      stall_left <= 16'd0;
    end else begin
      if (accepted) begin
        beat_index <= beat_index + 1;
        idle_left <= beat_index + 1 < beat_count ? beats[beat_index + 1][63:48] : 16'd0;
      end else if (idle_left != 16'd0) begin
        idle_left <= idle_left - 16'd1;
      end
      if (accepted && current[79:64] > stall_left) begin
        stall_left <= current[79:64];
      end else if (stall_left != 16'd0) begin
        stall_left <= stall_left - 16'd1;
      end
    end
  end

  // Ready is held low while a stall requested by an accepted beat lasts.
  assign out_ready = stall_left == 16'd0;

  // OUTPUT RECORD
  int  output_count = 0;
  int  cycle = 0;
  int  drain = 0;
  int  watchdog_limit;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid && out_ready) begin
      $fwrite(output_file, "%02x %04x %04x %02x %0d\n", out_bin, out_i, out_q, out_tag, out_last);
      output_count <= output_count + 1;
    end
  end

  // SCENARIO COUNTS
  // Late starts, pipeline flushes and output stalls are counted so that a run shows it reached them.
  int late_starts = 0;
  int late_lowest = 256;
  int late_highest = -1;
  int finishes = 0;
  int ready_low = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_fft.late_adopt) begin
        late_starts <= late_starts + 1;
        late_lowest <= int'(u_fft.count) < late_lowest ? int'(u_fft.count) : late_lowest;
        late_highest <= int'(u_fft.count) > late_highest ? int'(u_fft.count) : late_highest;
      end
      if (u_fft.finish) begin
        finishes <= finishes + 1;
      end
      if (!out_ready) begin
        ready_low <= ready_low + 1;
      end
    end
  end

  // END AND WATCHDOG
  initial begin
    watchdog_limit = 20 * beat_count + 100000;
    wait (rst_n);
    while (output_count < beat_count && cycle < watchdog_limit) @(posedge clk);
    if (output_count < beat_count) begin
      $fwrite(output_file, "timeout %0d %0d\n", cycle, output_count);
      $fclose(output_file);
      $display("fft_tb: watchdog after %0d cycles with %0d of %0d beats out", cycle, output_count, beat_count);
      $fatal(1);
    end
    while (drain < DRAIN_CYCLES) begin
      @(posedge clk);
      drain++;
    end
    @(negedge clk);
    $fwrite(output_file, "end %0d %0d %0d %0d %0d %0d %0d\n", cycle, output_count, late_starts, late_lowest,
            late_highest, finishes, ready_low);
    $fclose(output_file);
    $finish;
  end

endmodule
