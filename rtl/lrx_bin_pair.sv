// Holds chain A's training bins in a 256x32 macro and hands them out beside the matching symbol's bins.
module lrx_bin_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        pair_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [7:0]  in_tag,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_bin,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] out_pair_i,
  output logic [15:0] out_pair_q,
  output logic [7:0]  out_tag,
  output logic        out_last
);

  localparam logic [3:0] KIND_LTF1 = 4'd0;
  localparam logic [3:0] KIND_LTF2 = 4'd1;
  localparam logic [3:0] KIND_HLTF = 4'd5;
  localparam logic [2:0] DEPTH = 3'd3;

  // BEAT DECODE
  logic       in_chain;
  logic [3:0] in_kind;
  logic       accept;
  logic       store;
  logic       fetch;

  assign in_chain = in_tag[7];
  assign in_kind = in_tag[6:3];
  assign accept = in_valid & in_ready;
  assign store = (in_kind == KIND_LTF1) | ((in_kind == KIND_HLTF) & ~in_chain & pair_enable);
  assign fetch = (in_kind == KIND_LTF2) | ((in_kind == KIND_HLTF) & in_chain & pair_enable);

  // PAIR MEMORY
  // Every accepted beat makes at most one access; with the clock gated off the pair reads as zero.
  logic        memory_select;
  logic [31:0] memory_read;

  assign memory_select = accept & (store | fetch) & clock_enable;

  lrx_sram_256x32 u_pair_ram (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .ce           (memory_select),
    .we           (store),
    .addr         (in_bin),
    .wdata        ({in_i, in_q}),
    .rdata        (memory_read)
  );

  // READ STAGE
  logic        stage_valid;
  logic        stage_fetch;
  logic [48:0] stage_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_fetch <= fetch & clock_enable;
      stage_beat <= {in_last, in_tag, in_bin, in_i, in_q};
    end
  end

  // OUTPUT BUFFER
  // A beat is taken only when the buffer can hold it and everything ahead of it, so the read stage never stalls
  // and the macro's read data is used in the cycle it is valid.
  logic [80:0] buffer [3];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;

  assign pop = out_valid & out_ready;
  assign count_next = count + 2'(stage_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      buffer[write_index] <= {stage_beat, stage_fetch ? memory_read : 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (stage_valid) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      in_ready <= 3'(count_next) + 3'(accept) < DEPTH;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_last = buffer[read_index][80];
  assign out_tag = buffer[read_index][79:72];
  assign out_bin = buffer[read_index][71:64];
  assign out_i = buffer[read_index][63:48];
  assign out_q = buffer[read_index][47:32];
  assign out_pair_i = buffer[read_index][31:16];
  assign out_pair_q = buffer[read_index][15:0];

endmodule
