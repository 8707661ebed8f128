// Shifts a random pattern through every scan chain of the lrx_top netlist and checks where it emerges.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;             // bits compared after a chain is full
  localparam realtime PERIOD = 10.0;     // shift mode, 100 MHz

  // PORTS
  logic        shift_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lrx_top dut (
    .core_clk          (shift_clk),
    .core_rst_n        (1'b1),
    .test_mode         (test_mode),
    .adc_a_clk         (shift_clk),
    .adc_b_clk         (shift_clk),
    .adc_a_rst_n       (1'b1),
    .adc_b_rst_n       (1'b1),
    .adc_a_data        (12'd0),
    .adc_b_data        (12'd0),
    .dm_valid          (),
    .dm_ready          (1'b0),
    .dm_data           (),
    .dm_last           (),
    .mac_sig_valid     (),
    .mac_sig_format    (),
    .mac_sig_ok        (),
    .mac_sig_escalated (),
    .mac_lsig          (),
    .mac_siga          (),
    .rf_wake_req       (),
    .rf_wake_ack       (1'b0),
    .reg_clk           (shift_clk),
    .reg_rst_n         (1'b1),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (),
    .reg_rdata         (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit parity [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", c), parity[c])) begin
        $display("scan shift: no length or parity for chain %0d", c);
        $fatal(1, "SCAN SHIFT FAILED");
      end
      if (length[c] + EXTRA > cycles) begin
        cycles = length[c] + EXTRA;
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled in the low phase after the falling edge, so that a chain of
  // falling-edge flops followed by rising-edge ones shows its full length, as a rising-only chain does.
  logic [7:0] pattern [];
  logic [7:0] observed [];
  int failures;

  initial begin
    #1;
    pattern = new[cycles];
    observed = new[cycles];
    for (int k = 0; k < cycles; k++) begin
      pattern[k] = 8'($urandom());
    end

    for (int k = 0; k < cycles; k++) begin
      shift_clk = 1'b1;
      #(PERIOD / 2);
      shift_clk = 1'b0;
      #(PERIOD / 4);
      observed[k] = scan_out;
      scan_in = pattern[k];
      #(PERIOD / 4);
    end

    // CHECK
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int found;
      errors = 0;
      for (int k = 0; k + length[c] < cycles; k++) begin
        if (observed[k + length[c]][c] !== (pattern[k][c] ^ parity[c])) begin
          errors++;
        end
      end

      // Measured length: the shortest delay at which every later bit matches
      found = -1;
      for (int delay = 0; delay + EXTRA / 2 <= cycles && found < 0; delay++) begin
        int k;
        k = 0;
        while (k + delay < cycles && observed[k + delay][c] === (pattern[k][c] ^ parity[c])) begin
          k++;
        end
        if (k + delay == cycles) begin
          found = delay;
        end
      end

      $display("scan shift: chain %0d expected length %0d parity %0d, measured length %0d, %0d of %0d bits wrong: %s",
               c, length[c], parity[c], found, errors, cycles - length[c], errors == 0 ? "PASS" : "FAIL");
      if (errors != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAILED: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASSED: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
