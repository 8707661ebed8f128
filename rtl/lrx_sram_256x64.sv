// Single-port 256x64 SRAM macro with its own clock gate.
module lrx_sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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
  fakeram_256x64 u_macro (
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
        else $error("lrx_sram_256x64: ce or we unknown while the macro is clocked");
    end
  end
`endif

endmodule
