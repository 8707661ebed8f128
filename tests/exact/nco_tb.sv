// Unit testbench of the derotation that replays a scheduled run and logs every pop, event and output.
`timescale 1ns/1ps

module nco_tb;

  localparam int MAX_SAMPLES = 200000;
  localparam int MAX_CONTROLS = 4096;
  localparam int TAIL_CYCLES = 40;

  // CONTROL KINDS
  localparam int KIND_CLEAR = 0;
  localparam int KIND_COARSE = 1;
  localparam int KIND_FINE = 2;
  localparam int KIND_OPEN = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic        a_valid = 1'b0;
  logic [23:0] a_data = '0;
  logic        a_pop;
  logic        b_valid = 1'b0;
  logic [23:0] b_data = '0;
  logic        b_pop;
  logic        clear = 1'b0;
  logic        coarse_valid = 1'b0;
  logic [15:0] coarse_angle = '0;
  logic        fine_valid = 1'b0;
  logic [15:0] fine_angle = '0;
  logic [15:0] fine_index = '0;
  logic        b_open = 1'b0;
  logic        out_valid;
  logic        out_chain;
  logic [15:0] out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;

  lrx_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .a_valid      (a_valid),
    .a_data       (a_data),
    .a_pop        (a_pop),
    .b_valid      (b_valid),
    .b_data       (b_data),
    .b_pop        (b_pop),
    .clear        (clear),
    .coarse_valid (coarse_valid),
    .coarse_angle (coarse_angle),
    .fine_valid   (fine_valid),
    .fine_angle   (fine_angle),
    .fine_index   (fine_index),
    .b_open       (b_open),
    .out_valid    (out_valid),
    .out_chain    (out_chain),
    .out_index    (out_index),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // SCHEDULE
  // A chain A sample is valid in its own cycle only, since the unit pops chain A whenever it is valid. A chain B
  // sample is offered from its cycle on and stays valid until the unit pops it.
  int          a_count;
  int          b_count;
  int          control_count;
  int          a_cycle [MAX_SAMPLES];
  logic [23:0] a_word [MAX_SAMPLES];
  int          b_cycle [MAX_SAMPLES];
  logic [23:0] b_word [MAX_SAMPLES];
  int          control_cycle [MAX_CONTROLS];
  int          control_length [MAX_CONTROLS];
  int          control_kind [MAX_CONTROLS];
  int          control_value [MAX_CONTROLS];
  int          control_index [MAX_CONTROLS];
  int          last_cycle;

  task automatic read_schedule(input string path);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(file, "%d %d %d\n", a_count, b_count, control_count);
    if (fields != 3 || a_count > MAX_SAMPLES || b_count > MAX_SAMPLES || control_count > MAX_CONTROLS) begin
      $fatal(1, "bad schedule header in %s", path);
    end
    last_cycle = 0;
    for (int k = 0; k < a_count; k++) begin
      fields = $fscanf(file, "%d %h\n", a_cycle[k], a_word[k]);
      if (fields != 2) $fatal(1, "bad chain A line %0d", k);
      if (a_cycle[k] > last_cycle) last_cycle = a_cycle[k];
    end
    for (int k = 0; k < b_count; k++) begin
      fields = $fscanf(file, "%d %h\n", b_cycle[k], b_word[k]);
      if (fields != 2) $fatal(1, "bad chain B line %0d", k);
      if (b_cycle[k] > last_cycle) last_cycle = b_cycle[k];
    end
    for (int k = 0; k < control_count; k++) begin
      fields = $fscanf(file, "%d %d %d %d %d\n", control_cycle[k], control_length[k], control_kind[k],
                       control_value[k], control_index[k]);
      if (fields != 5) $fatal(1, "bad control line %0d", k);
      if (control_cycle[k] + control_length[k] > last_cycle) last_cycle = control_cycle[k] + control_length[k];
    end
    $fclose(file);
  endtask

  // RUN
  string schedule_path;
  string log_path;
  int    log;
  int    cycle;
  int    a_next;
  int    b_next;
  int    pops_since_clear;

  initial begin
    if (!$value$plusargs("schedule=%s", schedule_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +schedule=FILE +log=FILE");
    end
    read_schedule(schedule_path);
    log = $fopen(log_path, "w");
    if (log == 0) begin
      $fatal(1, "cannot open %s", log_path);
    end

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    a_next = 0;
    b_next = 0;
    pops_since_clear = 0;
    for (cycle = 0; cycle <= last_cycle + TAIL_CYCLES; cycle++) begin
      // Inputs of this cycle
      a_valid = (a_next < a_count) && (a_cycle[a_next] == cycle);
      a_data = a_valid ? a_word[a_next] : 24'h0;
      b_valid = (b_next < b_count) && (b_cycle[b_next] <= cycle);
      b_data = b_valid ? b_word[b_next] : 24'h0;
      clear = 1'b0;
      coarse_valid = 1'b0;
      fine_valid = 1'b0;
      b_open = 1'b0;
      for (int k = 0; k < control_count; k++) begin
        if (cycle >= control_cycle[k] && cycle < control_cycle[k] + control_length[k]) begin
          case (control_kind[k])
            KIND_CLEAR: begin
              clear = 1'b1;
            end
            KIND_COARSE: begin
              coarse_valid = 1'b1;
              coarse_angle = 16'(control_value[k]);
            end
            KIND_FINE: begin
              fine_valid = 1'b1;
              fine_angle = 16'(control_value[k]);
              fine_index = 16'(control_index[k]);
            end
            default: begin
              b_open = 1'b1;
            end
          endcase
        end
      end

      // Sampled at the clock edge
      @(posedge clk);
      if (clear) begin
        $fwrite(log, "X %0d\n", cycle);
        pops_since_clear = 0;
      end
      if (b_open) begin
        $fwrite(log, "O %0d\n", cycle);
      end
      if (a_pop) begin
        $fwrite(log, "A %0d %06h\n", cycle, a_data);
        a_next++;
        if (!clear) pops_since_clear++;
      end
      if (b_pop) begin
        $fwrite(log, "B %0d %06h\n", cycle, b_data);
        b_next++;
      end
      if (coarse_valid) begin
        $fwrite(log, "C %0d %0d %0d\n", cycle, pops_since_clear, coarse_angle);
      end
      if (fine_valid) begin
        $fwrite(log, "F %0d %0d %0d %0d\n", cycle, pops_since_clear, fine_angle, fine_index);
      end
      if (out_valid) begin
        $fwrite(log, "Y %0d %0d %0d %0d %0d\n", cycle, out_chain, out_index, $signed(out_i), $signed(out_q));
      end
      @(negedge clk);
    end

    $fwrite(log, "E %0d %0d %0d\n", cycle, a_next, b_next);
    $fclose(log);
    $finish;
  end

endmodule
