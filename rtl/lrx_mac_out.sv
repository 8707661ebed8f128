// MAC report port registers.
module lrx_mac_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        report_valid,
  input  logic [1:0]  format,
  input  logic        ok,
  input  logic        escalated,
  input  logic [23:0] lsig,
  input  logic [47:0] siga,

  output logic        mac_sig_valid,
  output logic [1:0]  mac_sig_format,
  output logic        mac_sig_ok,
  output logic        mac_sig_escalated,
  output logic [23:0] mac_lsig,
  output logic [47:0] mac_siga
);

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_sig_valid <= 1'b0;
      mac_sig_format <= 2'd0;
      mac_sig_ok <= 1'b0;
      mac_sig_escalated <= 1'b0;
      mac_lsig <= 24'd0;
      mac_siga <= 48'd0;
    end else begin
      mac_sig_valid <= report_valid;
      if (report_valid) begin
        mac_sig_format <= format;
        mac_sig_ok <= ok;
        mac_sig_escalated <= escalated;
        mac_lsig <= lsig;
        mac_siga <= siga;
      end
    end
  end

endmodule
