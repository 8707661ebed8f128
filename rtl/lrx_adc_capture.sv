// Double-data-rate capture of one ADC port into I/Q sample pairs.
module lrx_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  output logic        sample_valid,
  output logic [23:0] sample
);

  // PIN REGISTERS
  logic [11:0] i_capture;
  logic [11:0] q_capture;

  always_ff @(posedge clk) begin
    i_capture <= adc_data;
  end

  always_ff @(negedge clk) begin
    q_capture <= adc_data;
  end

  // SAMPLE PAIR
  always_ff @(posedge clk) begin
    sample <= {i_capture, q_capture};
  end

  // VALID
  // The first pair after reset carries an I taken during reset, so valid starts with the second.
  logic warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      warm <= 1'b1;
      sample_valid <= warm;
    end
  end

endmodule
