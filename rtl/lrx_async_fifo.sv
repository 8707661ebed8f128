// Sample FIFO from an ADC clock domain into the core, 16 entries in flops with Gray pointers.
module lrx_async_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_hold,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [23:0] rd_data
);

  // STORAGE AND POINTERS
  logic [23:0] entry [16];
  logic [4:0]  wr_gray_exposed;  // one write cycle behind the data
  logic [4:0]  rd_gray;

  // WRITE SIDE
  logic [4:0] wr_pointer;
  logic [4:0] wr_pointer_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_wr;        // read pointer seen in the write domain
  logic       full;

  lrx_sync #(
    .WIDTH (5)
  ) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  assign full = (wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
  assign wr_pointer_next = wr_pointer + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_en && !full) begin
      entry[wr_pointer[3:0]] <= wr_data;
    end
  end

  // The exposed pointer trails the written word by a cycle so that a word is stable before the reader may see it.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_gray_exposed <= '0;
    end else begin
      if (wr_en && !full) begin
        wr_pointer <= wr_pointer_next;
        wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      end
      wr_gray_exposed <= wr_gray;
    end
  end

  // READ SIDE
  logic [4:0] rd_pointer;
  logic [4:0] rd_pointer_next;
  logic [4:0] wr_gray_rd;        // write pointer seen in the read domain
  logic [4:0] wr_pointer_rd;
  logic       flush;
  logic       empty;

  lrx_sync #(
    .WIDTH (5)
  ) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray_exposed),
    .q   (wr_gray_rd)
  );

  // Gray to binary
  assign wr_pointer_rd[4] = wr_gray_rd[4];
  assign wr_pointer_rd[3] = wr_pointer_rd[4] ^ wr_gray_rd[3];
  assign wr_pointer_rd[2] = wr_pointer_rd[3] ^ wr_gray_rd[2];
  assign wr_pointer_rd[1] = wr_pointer_rd[2] ^ wr_gray_rd[1];
  assign wr_pointer_rd[0] = wr_pointer_rd[1] ^ wr_gray_rd[0];

  assign flush = !rd_rst_n || rd_hold;
  assign empty = (rd_gray == wr_gray_rd);
  assign rd_valid = !empty && !flush;
  assign rd_pointer_next = rd_pointer + 5'd1;

  // A reset or held read side follows the write pointer, so it reopens with only fresh samples.
  always_ff @(posedge rd_clk) begin
    if (flush) begin
      rd_pointer <= wr_pointer_rd;
      rd_gray <= wr_gray_rd;
    end else if (rd_en && !empty) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

  assign rd_data = entry[rd_pointer[3:0]];

endmodule
