// Unit testbench of the listen detector and the shared vectoring CORDIC, driven from a command file.
module detector_tb;

  localparam real PERIOD = 0.892;
  localparam int  SETTLE_CYCLES = 300;    // after a case's last sample, well beyond the decision and CORDIC latency
  localparam int  CORDIC_TIMEOUT = 64;

  localparam logic [3:0] KIND_CASE = 4'h1;
  localparam logic [3:0] KIND_SAMPLE = 4'h2;
  localparam logic [3:0] KIND_END = 4'h3;
  localparam logic [3:0] KIND_VECTOR = 4'h4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // DEVICE
  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [15:0] in_index = '0;
  logic [7:0]  ratio = '0;
  logic [7:0]  min_plateau = '0;
  logic [15:0] min_energy = '0;

  logic        det_cordic_req;
  logic [23:0] det_cordic_x;
  logic [23:0] det_cordic_y;
  logic        found;
  logic [15:0] stf_end_index;
  logic [15:0] cfo_angle;

  logic        other_req = 1'b0;    // stands in for the SNR unit
  logic [23:0] other_x = '0;
  logic [23:0] other_y = '0;

  logic        cordic_valid;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [23:0] cordic_magnitude;

  lrx_detector u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (enable),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_index      (in_index),
    .ratio         (ratio),
    .min_plateau   (min_plateau),
    .min_energy    (min_energy),
    .cordic_req    (det_cordic_req),
    .cordic_x      (det_cordic_x),
    .cordic_y      (det_cordic_y),
    .cordic_done   (cordic_done),
    .cordic_angle  (cordic_angle),
    .found         (found),
    .stf_end_index (stf_end_index),
    .cfo_angle     (cfo_angle)
  );

  assign cordic_valid = det_cordic_req | other_req;
  assign cordic_x = det_cordic_req ? det_cordic_x : other_x;
  assign cordic_y = det_cordic_req ? det_cordic_y : other_y;

  lrx_cordic_vec u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cordic_valid),
    .in_x          (cordic_x),
    .in_y          (cordic_y),
    .out_valid     (cordic_done),
    .out_angle     (cordic_angle),
    .out_magnitude (cordic_magnitude)
  );

  // FOUND MONITOR
  // Enable drops the cycle after found, as the escalation controller drops it. The accepted count is taken inside
  // the detector because its ports do not show which samples it took.
  int          fed;
  int          accepted;
  int          found_count;
  int          found_fed;
  int          found_accepted;
  logic [15:0] found_index;
  logic [15:0] found_angle;

  always @(posedge clk) begin
    if (in_valid) fed <= fed + 1;
    if (u_detector.accept) accepted <= accepted + 1;
    if (found) begin
      enable <= 1'b0;
      if (found_count == 0) begin
        found_fed <= fed + int'(in_valid);
        found_accepted <= accepted;
        found_index <= stf_end_index;
        found_angle <= cfo_angle;
      end
      found_count <= found_count + 1;
    end
  end

  // COMMAND LOOP
  int          commands;
  int          events;
  int          case_number;
  int          cases;
  int          vectors;
  int          status;
  logic [63:0] command;
  string       command_path;
  string       event_path;

  task automatic idle_cycle();
    @(posedge clk);
    in_valid <= 1'b0;
    in_i <= 16'($urandom);
    in_q <= 16'($urandom);
    in_index <= 16'($urandom);
  endtask

  // The command gives how long enable stays low and how many cycles pass between enable and the first sample.
  task automatic start_case(logic [63:0] word);
    case_number = int'(word[15:0]);
    idle_cycle();
    ratio <= word[47:40];
    min_plateau <= word[39:32];
    min_energy <= word[31:16];
    fed <= 0;
    accepted <= 0;
    found_count <= 0;
    repeat (int'(word[59:56])) idle_cycle();
    enable <= 1'b1;
    repeat (int'(word[55:52])) idle_cycle();
  endtask

  // Samples after a detection are read but not fed, since the detector ignores them.
  task automatic feed_sample(logic [63:0] word);
    if (found_count != 0) return;
    repeat (int'(word[55:48]) - 1) idle_cycle();
    @(posedge clk);
    in_valid <= 1'b1;
    in_index <= word[47:32];
    in_i <= word[31:16];
    in_q <= word[15:0];
  endtask

  task automatic end_case();
    for (int cycle = 0; cycle < SETTLE_CYCLES && found_count == 0; cycle++) idle_cycle();
    repeat (2) idle_cycle();
    if (found_count == 0) begin
      $fdisplay(events, "none %0d %0d %0d", case_number, fed, accepted);
    end else begin
      $fdisplay(events, "found %0d %0d %0d %0d %0d %0d", case_number, found_index, found_angle, found_fed,
                found_accepted, found_count);
    end
    enable <= 1'b0;
    cases++;
  endtask

  task automatic run_vector(logic [63:0] word);
    int cycle;
    idle_cycle();
    other_req <= 1'b1;
    other_x <= word[47:24];
    other_y <= word[23:0];
    @(posedge clk);
    other_req <= 1'b0;
    other_x <= 24'($urandom);
    other_y <= 24'($urandom);
    for (cycle = 0; cycle < CORDIC_TIMEOUT; cycle++) begin
      @(posedge clk);
      if (cordic_done) break;
    end
    if (cycle == CORDIC_TIMEOUT) begin
      $fdisplay(events, "timeout %0d", vectors);
    end else begin
      $fdisplay(events, "vector %0d %0d %0d", vectors, cordic_angle, cordic_magnitude);
    end
    vectors++;
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", command_path) || !$value$plusargs("events=%s", event_path)) begin
      $display("detector_tb: +commands= and +events= are required");
      $fatal(1);
    end
    commands = $fopen(command_path, "r");
    events = $fopen(event_path, "w");
    if (commands == 0 || events == 0) begin
      $display("detector_tb: cannot open %s or %s", command_path, event_path);
      $fatal(1);
    end

    repeat (4) idle_cycle();
    rst_n = 1'b1;
    repeat (4) idle_cycle();

    while (!$feof(commands)) begin
      status = $fscanf(commands, "%h\n", command);
      if (status != 1) break;
      case (command[63:60])
        KIND_CASE:   start_case(command);
        KIND_SAMPLE: feed_sample(command);
        KIND_END:    end_case();
        KIND_VECTOR: run_vector(command);
        default: begin
          $display("detector_tb: unknown command %h", command);
          $fatal(1);
        end
      endcase
    end

    $fdisplay(events, "done %0d %0d", cases, vectors);
    $fclose(events);
    $fclose(commands);
    $finish;
  end

endmodule
