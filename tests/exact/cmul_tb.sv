// Unit testbench of the four-product multiplier that applies one operand pair a cycle and logs every result.
`timescale 1ns/1ps

module cmul_tb;

  localparam int MAX_VECTORS = 100000;
  localparam int STAGES = 3;                    // operand, pair sum and output registers

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic [63:0]        x = '0;
  logic [63:0]        y = '0;
  logic signed [32:0] out_a;
  logic signed [32:0] out_b;
  logic signed [33:0] out_s;

  lrx_cmul u_cmul (
    .clk   (clk),
    .x     (x),
    .y     (y),
    .out_a (out_a),
    .out_b (out_b),
    .out_s (out_s)
  );

  // VECTORS AND LOG
  logic [63:0] vector_x [MAX_VECTORS];
  logic [63:0] vector_y [MAX_VECTORS];
  int          count;
  int          log_file;

  initial begin
    string vector_name;
    string log_name;
    int    vector_file;
    if (!$value$plusargs("vectors=%s", vector_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("cmul_tb: +vectors and +log are required");
      $fatal(1);
    end
    vector_file = $fopen(vector_name, "r");
    if (vector_file == 0) begin
      $display("cmul_tb: cannot open %s", vector_name);
      $fatal(1);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(vector_file, "%h %h\n", vector_x[count], vector_y[count]) == 2) begin
      count++;
    end
    $fclose(vector_file);
    log_file = $fopen(log_name, "w");

    for (int n = 0; n < count + STAGES - 1; n++) begin
      if (n < count) begin
        x <= vector_x[n];
        y <= vector_y[n];
      end
      @(posedge clk);
      #0.1;
      if (n >= STAGES - 1) begin
        $fwrite(log_file, "%0d %0d %0d\n", out_a, out_b, out_s);
      end
    end
    $fwrite(log_file, "E\n");
    $fclose(log_file);
    $finish;
  end

endmodule
