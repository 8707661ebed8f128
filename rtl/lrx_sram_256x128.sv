// Single-port 256x128 SRAM macro with its own clock gate.
module lrx_sram_256x128 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0]wdata,
  output logic [127:0]rdata
);

  // CLOCK GATE
  logic gated_clk;

  lrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ACCESS CHECK
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (clock_enable) begin
      assert (!$isunknown(ce) && !$isunknown(we))
        else $error("lrx_sram_256x128: ce or we unknown while the macro is clocked");
    end
  end
`endif

endmodule
