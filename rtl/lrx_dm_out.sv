// Demapper output register with a one-beat skid buffer.
module lrx_dm_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [63:0] dm_data,
  output logic        dm_last
);

  // SKID BUFFER
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // dm_ready feeds only these two terms, so the port sees one gate before the flop enables.
  logic load;
  logic take;

  assign in_ready = ~skid_valid;
  assign load = ~dm_valid | dm_ready;
  assign take = in_valid & ~skid_valid;

  // The last flag of the input is unknown while no beat is valid, so dm_last takes it only with a beat and reads
  // low between beats.
  logic next_valid;
  logic next_last;

  assign next_valid = skid_valid | take;
  assign next_last = skid_valid ? skid_last : (in_last & in_valid);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        dm_valid <= next_valid;
        dm_last <= next_last;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load) begin
      dm_data <= skid_valid ? skid_data : in_data;
    end
    if (take & ~load) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
