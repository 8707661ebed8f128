// Holds every lrx_top reset, releases it and checks that no output with a reset value is unknown.
`timescale 1ns/100fs

module four_state_reset_tb;

  localparam realtime CORE_PERIOD = 0.8928;
  localparam realtime ADC_PERIOD = 12.5;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime RESET_TIME = 200.3;   // four times the longest minimum pulse, off every clock edge
  localparam int SETTLE_CYCLES = 16;        // own clock cycles of reset before outputs are judged
  localparam int RUN_CYCLES = 600;          // core cycles after the last release
  localparam logic [31:0] ID_VALUE = 32'h4C52_5801;

  // CLOCKS
  logic core_clk = 1'b0;
  logic adc_a_clk = 1'b0;
  logic adc_b_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(ADC_PERIOD / 2) adc_a_clk = ~adc_a_clk;
  end

  initial begin
    #4.1;
    forever #(ADC_PERIOD / 2) adc_b_clk = ~adc_b_clk;
  end

  initial begin
    #0.9;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // RESETS AND INPUTS
  logic core_rst_n = 1'b0;
  logic adc_a_rst_n = 1'b0;
  logic adc_b_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = 16'd0;

  // OUTPUTS
  logic        dm_valid;
  logic [63:0] dm_data;
  logic        dm_last;
  logic        mac_sig_valid;
  logic [1:0]  mac_sig_format;
  logic        mac_sig_ok;
  logic        mac_sig_escalated;
  logic [23:0] mac_lsig;
  logic [47:0] mac_siga;
  logic        rf_wake_req;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  lrx_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .adc_a_clk         (adc_a_clk),
    .adc_a_rst_n       (adc_a_rst_n),
    .adc_a_data        (12'd0),
    .adc_b_clk         (adc_b_clk),
    .adc_b_rst_n       (adc_b_rst_n),
    .adc_b_data        (12'd0),
    .dm_valid          (dm_valid),
    .dm_ready          (1'b1),
    .dm_data           (dm_data),
    .dm_last           (dm_last),
    .mac_sig_valid     (mac_sig_valid),
    .mac_sig_format    (mac_sig_format),
    .mac_sig_ok        (mac_sig_ok),
    .mac_sig_escalated (mac_sig_escalated),
    .mac_lsig          (mac_lsig),
    .mac_siga          (mac_siga),
    .rf_wake_req       (rf_wake_req),
    .rf_wake_ack       (1'b0),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (1'b0),
    .reg_addr          (reg_addr),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // OUTPUT WATCH
  // Outputs are sampled on the falling edge of their clock, half a cycle after the registers at the pins change.
  localparam int OUTPUTS = 13;
  localparam int DM_DATA = 12;

  string name [OUTPUTS] = '{"dm_valid", "dm_last", "mac_sig_valid", "mac_sig_format", "mac_sig_ok",
                            "mac_sig_escalated", "rf_wake_req", "scan_out", "reg_ack", "mac_lsig", "mac_siga",
                            "reg_rdata", "dm_data"};
  int unknown_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int core_cycles = 0;
  int reg_cycles = 0;

  function automatic void watch(int index, logic unknown);
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_cycles[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_cycles > SETTLE_CYCLES) begin
      watch(0, $isunknown(dm_valid));
      watch(1, $isunknown(dm_last));
      watch(2, $isunknown(mac_sig_valid));
      watch(3, $isunknown(mac_sig_format));
      watch(4, $isunknown(mac_sig_ok));
      watch(5, $isunknown(mac_sig_escalated));
      watch(6, $isunknown(rf_wake_req));
      watch(7, $isunknown(scan_out));
      watch(9, $isunknown(mac_lsig));
      watch(10, $isunknown(mac_siga));
      watch(DM_DATA, $isunknown(dm_data));
    end
  end

  always @(negedge reg_clk) begin
    reg_cycles++;
    if (reg_cycles > SETTLE_CYCLES) begin
      watch(8, $isunknown(reg_ack));
      watch(11, $isunknown(reg_rdata));
    end
  end

  // SEQUENCE
  int failures = 0;
  string findings = "";
  logic [31:0] id_read;

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("four-state: read of 0x%h not acknowledged in %0d reg_clk cycles", address, waited);
      failures++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("four-state: acknowledge of 0x%h still %b after %0d reg_clk cycles", address, reg_ack, waited);
      failures++;
    end
  endtask

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      unknown_cycles[k] = 0;
    end

    #(RESET_TIME);
    core_rst_n = 1'b1;
    #3.3;
    adc_a_rst_n = 1'b1;
    #2.9;
    adc_b_rst_n = 1'b1;
    #1.4;
    reg_rst_n = 1'b1;
    $display("four-state: resets held from 0 to %0.1f ns, released by %0.1f ns", RESET_TIME, $realtime);

    // ID read after release
    repeat (40) @(posedge core_clk);
    read_register(16'h0000, id_read);
    $display("four-state: ID read 0x%h, expected 0x%h: %s", id_read, ID_VALUE, id_read === ID_VALUE ? "PASS" : "FAIL");
    if (id_read !== ID_VALUE) begin
      failures++;
      findings = {findings, " ID"};
    end

    repeat (RUN_CYCLES) @(posedge core_clk);

    // REPORT
    $display("four-state: %0d core cycles and %0d reg_clk cycles watched from cycle %0d of reset", core_cycles - SETTLE_CYCLES,
             reg_cycles - SETTLE_CYCLES, SETTLE_CYCLES + 1);
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_cycles[k] == 0) begin
        $display("four-state: %-17s known in every cycle", name[k]);
      end else if (k == DM_DATA) begin
        $display("four-state: %-17s unknown in %0d cycles from %0.3f ns (reported, no reset value)", name[k],
                 unknown_cycles[k], first_unknown[k]);
      end else begin
        $display("four-state: %-17s unknown in %0d cycles from %0.3f ns: FAIL", name[k], unknown_cycles[k],
                 first_unknown[k]);
        failures++;
        findings = {findings, " ", name[k]};
      end
    end

    if (failures != 0) begin
      $display("FOUR-STATE BENCH FAIL:%s", findings);
    end else begin
      $display("FOUR-STATE BENCH PASS");
    end
    $finish;
  end

endmodule
