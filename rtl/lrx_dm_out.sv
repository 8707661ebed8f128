// Demapper output register with a one-beat skid buffer.
module lrx_dm_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        clear,
  input  logic        report,
  input  logic        abort,
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [63:0] dm_data,
  output logic        dm_last
);

  // END MARKERS
  // A reported frame that is aborted ends its stream with one marker beat after the beats already held, so the
  // demapper can drop the symbol in flight. Stream 0 I of -2048 never occurs in a data beat, which saturates at 2047.
  localparam logic [63:0] MARKER = 64'h800;

  logic       reported;
  logic [3:0] markers;                      // markers still to send, one per aborted frame
  logic       marker_turn;
  logic       marker_sent;

  assign marker_turn = (markers != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= 1'b0;
      markers <= 4'd0;
    end else begin
      if (clear) begin
        reported <= 1'b0;
      end else if (report) begin
        reported <= 1'b1;
      end
      if (abort & reported & ~marker_sent & (markers != 4'd15)) begin
        markers <= markers + 4'd1;
      end else if (marker_sent & ~(abort & reported)) begin
        markers <= markers - 4'd1;
      end
    end
  end

  // SKID BUFFER
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // dm_ready feeds only these two terms, so the port sees one gate before the flop enables.
  logic load;
  logic take;

  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;

  assign source_valid = marker_turn | in_valid;
  assign source_data = marker_turn ? MARKER : in_data;
  assign source_last = marker_turn | in_last;

  assign in_ready = ~skid_valid & ~marker_turn;
  assign load = ~dm_valid | dm_ready;
  assign take = source_valid & ~skid_valid;
  assign marker_sent = marker_turn & ~skid_valid;

  // The last flag of the input is unknown while no beat is valid, so dm_last takes it only with a beat and reads
  // low between beats.
  logic next_valid;
  logic next_last;

  assign next_valid = skid_valid | take;
  assign next_last = skid_valid ? skid_last : (source_last & source_valid);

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
      dm_data <= skid_valid ? skid_data : source_data;
    end
    if (take & ~load) begin
      skid_data <= source_data;
      skid_last <= source_last;
    end
  end

endmodule
