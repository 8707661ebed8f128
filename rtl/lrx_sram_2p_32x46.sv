// Two-port 32x46 register-file macro with its own clock gate.
module lrx_sram_2p_32x46 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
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
  // Both ports run on the gated clock and every write is a full word.
  fakeregfile_32x46 u_macro (
    .rclk      (gated_clk),
    .wclk      (gated_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

  // ACCESS CHECK
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (clock_enable) begin
      assert (!$isunknown(ren) && !$isunknown(wen))
        else $error("lrx_sram_2p_32x46: ren or wen unknown while the macro is clocked");
    end
  end
`endif

endmodule
