// Reset synchronizer whose output asserts and releases on the clock.
module lrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // ASYNCHRONOUS CLEAR STAGES
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // SYNCHRONOUS ASSERTION STAGES
  // The clear above is asynchronous to clk, so these two flops resynchronize the assertion as well.
  logic sync_stage3;
  logic sync_stage4;

  always_ff @(posedge clk) begin
    sync_stage3 <= sync_stage2;
    sync_stage4 <= sync_stage3;
  end

  // Scan test drives each domain's reset straight from its port.
  assign rst_out_n = test_mode ? rst_in_n : sync_stage4;

endmodule
