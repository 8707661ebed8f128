// Unit testbench of the bin pairing and L-LTF sums, fed with FFT beats from a vector file.
module snr_tb;

  localparam int MAX_VECTORS = 1024;
  localparam int MAX_BEATS = 1 << 18;
  localparam int VECTOR_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [7:0]  beat_tag [MAX_BEATS];
  logic [7:0]  beat_bin [MAX_BEATS];
  logic [15:0] beat_i [MAX_BEATS];
  logic [15:0] beat_q [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  int          vector_first [MAX_VECTORS];
  int          vector_beats [MAX_VECTORS];
  logic [15:0] vector_threshold [MAX_VECTORS];
  logic [2:0]  vector_mode [MAX_VECTORS];       // ready pattern in [1:0], valid gaps in [2]
  int          vector_count;
  int          results;

  initial begin
    string vector_path;
    string result_path;
    int    file;
    int    fields;
    int    total;
    int    tag;
    int    bin;
    int    i;
    int    q;
    int    last;
    int    threshold;
    int    mode;
    int    beats;

    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "snr_tb: +vectors= and +results= are required");
    end
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $fatal(1, "snr_tb: cannot open %s", vector_path);
    end
    results = $fopen(result_path, "w");
    if (results == 0) begin
      $fatal(1, "snr_tb: cannot open %s", result_path);
    end

    fields = $fscanf(file, "%d", vector_count);
    if (fields != 1 || vector_count < 1 || vector_count > MAX_VECTORS) begin
      $fatal(1, "snr_tb: bad vector count");
    end
    total = 0;
    for (int vector = 0; vector < vector_count; vector++) begin
      fields = $fscanf(file, "%h %h %d", threshold, mode, beats);
      if (fields != 3 || total + beats > MAX_BEATS) begin
        $fatal(1, "snr_tb: bad header of vector %0d", vector);
      end
      vector_first[vector] = total;
      vector_beats[vector] = beats;
      vector_threshold[vector] = 16'(threshold);
      vector_mode[vector] = 3'(mode);
      for (int beat = 0; beat < beats; beat++) begin
        fields = $fscanf(file, "%h %h %h %h %h", tag, bin, i, q, last);
        if (fields != 5) begin
          $fatal(1, "snr_tb: bad beat %0d of vector %0d", beat, vector);
        end
        beat_tag[total] = 8'(tag);
        beat_bin[total] = 8'(bin);
        beat_i[total] = 16'(i);
        beat_q[total] = 16'(q);
        beat_last[total] = 1'(last);
        total++;
      end
    end
    $fclose(file);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // UNITS UNDER TEST
  logic        fft_valid;
  logic        fft_ready;
  logic [7:0]  fft_bin;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic [7:0]  fft_tag;
  logic        fft_last;
  logic        pair_valid;
  logic        pair_ready;
  logic [7:0]  pair_bin;
  logic [15:0] pair_i;
  logic [15:0] pair_q;
  logic [15:0] pair_held_i;
  logic [15:0] pair_held_q;
  logic [7:0]  pair_tag;
  logic        pair_last;
  logic [15:0] threshold;
  logic        cordic_req;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [23:0] cordic_magnitude;
  logic        done;
  logic [31:0] signal_sub [4];
  logic [31:0] noise_sub [4];
  logic [3:0]  sub_active;
  logic [7:0]  sub_weight [4];
  logic        fine_valid;
  logic [15:0] fine_angle;

  lrx_bin_pair u_bin_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .scan_en      (1'b0),
    .clock_enable (1'b1),
    .pair_enable  (1'b0),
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

  lrx_snr u_snr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (pair_valid & pair_ready),
    .in_bin       (pair_bin),
    .in_i         (pair_i),
    .in_q         (pair_q),
    .in_pair_i    (pair_held_i),
    .in_pair_q    (pair_held_q),
    .in_tag       (pair_tag),
    .in_last      (pair_last),
    .threshold    (threshold),
    .cordic_req   (cordic_req),
    .cordic_x     (cordic_x),
    .cordic_y     (cordic_y),
    .cordic_done  (cordic_done),
    .cordic_angle (cordic_angle),
    .done         (done),
    .signal_sub0  (signal_sub[0]),
    .signal_sub1  (signal_sub[1]),
    .signal_sub2  (signal_sub[2]),
    .signal_sub3  (signal_sub[3]),
    .noise_sub0   (noise_sub[0]),
    .noise_sub1   (noise_sub[1]),
    .noise_sub2   (noise_sub[2]),
    .noise_sub3   (noise_sub[3]),
    .sub_active   (sub_active),
    .sub_weight0  (sub_weight[0]),
    .sub_weight1  (sub_weight[1]),
    .sub_weight2  (sub_weight[2]),
    .sub_weight3  (sub_weight[3]),
    .fine_valid   (fine_valid),
    .fine_angle   (fine_angle)
  );

  lrx_cordic_vec u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cordic_req),
    .in_x          (cordic_x),
    .in_y          (cordic_y),
    .out_valid     (cordic_done),
    .out_angle     (cordic_angle),
    .out_magnitude (cordic_magnitude)
  );

  // FFT OUTPUT
  // The beat under the index stays valid until it is taken, as from the FFT's output buffer.
  typedef enum logic [1:0] {
    DRIVE_RESET,
    DRIVE_SEND,
    DRIVE_WAIT
  } drive_state_t;

  drive_state_t drive_state;
  int           vector;
  int           beat;
  int           vector_end;
  int           cycles;
  int           settle;
  logic         present;
  logic [2:0]   mode;

  assign fft_valid = (drive_state == DRIVE_SEND) & present;
  assign fft_bin = beat_bin[beat];
  assign fft_i = beat_i[beat];
  assign fft_q = beat_q[beat];
  assign fft_tag = beat_tag[beat];
  assign fft_last = beat_last[beat];

  // SINK READY
  // Pattern 0 is the combiner's ready during the L-LTF, pattern 1 its one-multiplier form, pattern 2 random stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      case (mode[1:0])
        2'd0: pair_ready <= 1'b1;
        2'd1: pair_ready <= ~(pair_valid & pair_ready);
        default: pair_ready <= ($urandom_range(3) != 0);
      endcase
    end
  end

  // OUTPUT CAPTURE
  int          done_count;
  int          fine_count;
  int          request_count;
  logic [31:0] seen_signal [4];
  logic [31:0] seen_noise [4];
  logic [3:0]  seen_active;
  logic [7:0]  seen_weight [4];
  logic [23:0] seen_x;
  logic [23:0] seen_y;
  logic [15:0] seen_angle;

  always_ff @(posedge clk) begin
    if (done) begin
      done_count <= done_count + 1;
      seen_signal <= signal_sub;
      seen_noise <= noise_sub;
      seen_active <= sub_active;
      seen_weight <= sub_weight;
    end
    if (fine_valid) begin
      fine_count <= fine_count + 1;
      seen_angle <= fine_angle;
    end
    if (cordic_req) begin
      request_count <= request_count + 1;
      seen_x <= cordic_x;
      seen_y <= cordic_y;
    end
    if (drive_state == DRIVE_RESET || (drive_state == DRIVE_WAIT && settle == 40)) begin
      done_count <= 0;
      fine_count <= 0;
      request_count <= 0;
      seen_x <= '0;
      seen_y <= '0;
    end
  end

  // SEQUENCE
  // A vector's results are written once both done and fine_valid have been seen and the units have had a few more
  // cycles to show a second pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_state <= DRIVE_RESET;
      vector <= 0;
      beat <= 0;
      present <= 1'b0;
      mode <= '0;
      cycles <= 0;
      settle <= 0;
    end else begin
      cycles <= cycles + 1;
      if (cycles > VECTOR_CYCLES) begin
        $fwrite(results, "TIMEOUT %0d\n", vector);
        $fclose(results);
        $finish;
      end
      case (drive_state)
        DRIVE_RESET: begin
          beat <= vector_first[0];
          vector_end <= vector_first[0] + vector_beats[0];
          threshold <= vector_threshold[0];
          mode <= vector_mode[0];
          present <= 1'b0;
          cycles <= 0;
          drive_state <= DRIVE_SEND;
        end
        DRIVE_SEND: begin
          if (fft_valid & fft_ready) begin
            if (beat + 1 == vector_end) begin
              drive_state <= DRIVE_WAIT;
              settle <= 0;
            end
            beat <= beat + 1;
          end
          if (mode[2]) begin
            present <= (present & ~(fft_valid & fft_ready)) | ($urandom_range(2) == 0);
          end else begin
            present <= 1'b1;
          end
        end
        default: begin
          present <= 1'b0;
          if (done_count != 0 && fine_count != 0) begin
            settle <= settle + 1;
          end
          if (settle == 40) begin
            $fwrite(results, "%0d %0d %0d %0d", vector, done_count, fine_count, request_count);
            for (int sub = 0; sub < 4; sub++) $fwrite(results, " %h", seen_signal[sub]);
            for (int sub = 0; sub < 4; sub++) $fwrite(results, " %h", seen_noise[sub]);
            $fwrite(results, " %h", seen_active);
            for (int sub = 0; sub < 4; sub++) $fwrite(results, " %h", seen_weight[sub]);
            $fwrite(results, " %h %h %h\n", seen_x, seen_y, seen_angle);
            if (vector + 1 == vector_count) begin
              $fwrite(results, "END\n");
              $fclose(results);
              $finish;
            end
            vector <= vector + 1;
            vector_end <= vector_first[vector + 1] + vector_beats[vector + 1];
            threshold <= vector_threshold[vector + 1];
            mode <= vector_mode[vector + 1];
            cycles <= 0;
            drive_state <= DRIVE_SEND;
          end
        end
      endcase
    end
  end

endmodule
