module ldpc_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [10:0] length;
  logic [15:0] base_symbols;
  logic [9:0]  codewords;
  logic [2:0]  mcs;
  logic        two_streams;
  logic        wide;
  logic        done;
  logic        extra;

  lrx_ldpc_symbols dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .length       (length),
    .base_symbols (base_symbols),
    .codewords    (codewords),
    .mcs          (mcs),
    .two_streams  (two_streams),
    .wide         (wide),
    .done         (done),
    .extra        (extra)
  );

  always #1 clk = ~clk;

  integer vectors;
  integer log;
  integer fields;
  integer cycles;
  integer in_length, in_base, in_codewords, in_mcs, in_two, in_wide;
  string  vector_path;
  string  log_path;

  // One vector at a time; a result of 2 marks a missing done
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "ldpc_tb: +vectors and +log are needed");
    end
    vectors = $fopen(vector_path, "r");
    log = $fopen(log_path, "w");
    if (vectors == 0 || log == 0) begin
      $fatal(1, "ldpc_tb: cannot open the vector or log file");
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (!$feof(vectors)) begin
      fields = $fscanf(vectors, "%d %d %d %d %d %d\n", in_length, in_base, in_codewords, in_mcs, in_two, in_wide);
      if (fields != 6) begin
        break;
      end
      length <= in_length[10:0];
      base_symbols <= in_base[15:0];
      codewords <= in_codewords[9:0];
      mcs <= in_mcs[2:0];
      two_streams <= in_two[0];
      wide <= in_wide[0];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      length <= 'x;
      base_symbols <= 'x;
      codewords <= 'x;
      cycles = 0;
      while (!done && cycles < 100) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      $fdisplay(log, "%0d", done ? {31'd0, extra} : 2);
    end
    $fdisplay(log, "E");
    $fclose(log);
    $finish;
  end

endmodule
