// Extra data symbol of an LDPC-coded HT frame, from its HT-SIG and the symbol count before the extra.
module lrx_ldpc_symbols (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [10:0] length,                // HT-SIG LENGTH, low bits
  input  logic [15:0] base_symbols,          // m_STBC ceil(N_pld / (m_STBC N_DBPS))
  input  logic [9:0]  codewords,             // ceil(N_pld / (1944 R))
  input  logic [2:0]  mcs,                   // MCS of one stream
  input  logic        two_streams,
  input  logic        wide,

  output logic        done,
  output logic        extra
);

  // All sums are taken modulo 2^14. Every value that is compared lies within 14 bits, or within 13 bits signed for
  // the punctured-bit count of the many-codeword case, so its low bits are exact. The available bits N_avbits are
  // flagged once they reach 2^14, which only the many-codeword case allows.

  // STEPS
  localparam logic [3:0] STEP_IDLE    = 4'd0;
  localparam logic [3:0] STEP_AVBITS  = 4'd1;
  localparam logic [3:0] STEP_PARITY  = 4'd2;
  localparam logic [3:0] STEP_SIZE    = 4'd3;
  localparam logic [3:0] STEP_CODE    = 4'd4;
  localparam logic [3:0] STEP_SHORT   = 4'd5;
  localparam logic [3:0] STEP_SUM     = 4'd6;
  localparam logic [3:0] STEP_AVAIL   = 4'd7;
  localparam logic [3:0] STEP_PUNC    = 4'd8;
  localparam logic [3:0] STEP_SCALE   = 4'd9;
  localparam logic [3:0] STEP_COMPARE = 4'd10;

  logic [3:0]  step;
  logic [3:0]  bit_index;
  logic [13:0] payload;                      // N_pld
  logic [13:0] symbols;
  logic [10:0] coded_bits;                   // N_CBPS
  logic [1:0]  rate;                         // 1/2, 2/3, 3/4, 5/6
  logic [9:0]  block_codewords;
  logic [13:0] avbits;                       // N_avbits
  logic        avbits_large;
  logic [13:0] parity;                       // N_avbits - N_pld
  logic [10:0] blocks;                       // N_CW L_LDPC / 648
  logic        many_codewords;
  logic [13:0] info;                         // N_CW L_LDPC R
  logic [13:0] check;                        // N_CW L_LDPC (1 - R)
  logic [13:0] shortened;                    // N_shrt
  logic [13:0] punctured;                    // N_punc
  logic [16:0] punctured_x10;
  logic [17:0] punctured_xr;                 // 6 R / (1 - R) N_punc
  logic [15:0] shortened_x5;
  logic [15:0] check_x3;

  // CODE TABLES
  logic [10:0] bits_per_symbol;
  logic [9:0]  info_648;                     // 648 R
  logic [9:0]  check_648;                    // 648 (1 - R)
  logic [10:0] limit_648;                    // 912 (1 - R)
  logic [10:0] limit_1296;                   // 1464 (1 - R)
  logic [10:0] limit_2592;                   // 2916 (1 - R)

  always_comb begin
    case (mcs)
      3'd0: bits_per_symbol = wide ? 11'd108 : 11'd52;
      3'd1, 3'd2: bits_per_symbol = wide ? 11'd216 : 11'd104;
      3'd3, 3'd4: bits_per_symbol = wide ? 11'd432 : 11'd208;
      default: bits_per_symbol = wide ? 11'd648 : 11'd312;
    endcase
  end

  always_comb begin
    case (rate)
      2'd0: begin
        info_648 = 10'd324;
        check_648 = 10'd324;
        limit_648 = 11'd456;
        limit_1296 = 11'd732;
        limit_2592 = 11'd1458;
      end
      2'd1: begin
        info_648 = 10'd432;
        check_648 = 10'd216;
        limit_648 = 11'd304;
        limit_1296 = 11'd488;
        limit_2592 = 11'd972;
      end
      2'd2: begin
        info_648 = 10'd486;
        check_648 = 10'd162;
        limit_648 = 11'd228;
        limit_1296 = 11'd366;
        limit_2592 = 11'd729;
      end
      default: begin
        info_648 = 10'd540;
        check_648 = 10'd108;
        limit_648 = 11'd152;
        limit_1296 = 11'd244;
        limit_2592 = 11'd486;
      end
    endcase
  end

  // SEQUENCE
  logic [13:0] avbits_double;
  logic [14:0] avbits_sum;
  logic [13:0] multiplicand;
  logic [10:0] blocks_next;
  logic        blocks_large;

  assign avbits_double = {avbits[12:0], 1'b0};
  assign multiplicand = coded_bits[bit_index] ? symbols : 14'd0;
  assign avbits_sum = {1'b0, avbits_double} + {1'b0, multiplicand};

  always_comb begin
    blocks_large = 1'b0;
    if (avbits_large | (avbits > 14'd2592)) begin
      blocks_next = {block_codewords, 1'b0} + {1'b0, block_codewords};
      blocks_large = block_codewords > 10'd9;
    end else if (avbits > 14'd1944) begin
      blocks_next = (parity >= {3'd0, limit_2592}) ? 11'd6 : 11'd4;
    end else if (avbits > 14'd1296) begin
      blocks_next = 11'd3;
    end else if (avbits > 14'd648) begin
      blocks_next = (parity >= {3'd0, limit_1296}) ? 11'd3 : 11'd2;
    end else begin
      blocks_next = (parity >= {3'd0, limit_648}) ? 11'd2 : 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      done <= 1'b0;
      extra <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_AVBITS;
          end
        end
        STEP_AVBITS: begin
          if (bit_index == 4'd0) begin
            step <= STEP_PARITY;
          end
        end
        STEP_PARITY: step <= STEP_SIZE;
        STEP_SIZE: step <= STEP_CODE;
        STEP_CODE: begin
          if (bit_index == 4'd0) begin
            step <= STEP_SHORT;
          end
        end
        STEP_SHORT: step <= STEP_SUM;
        STEP_SUM: step <= STEP_AVAIL;
        STEP_AVAIL: step <= STEP_PUNC;
        STEP_PUNC: step <= STEP_SCALE;
        STEP_SCALE: step <= STEP_COMPARE;
        default: begin
          step <= STEP_IDLE;
          done <= 1'b1;
          extra <= ~many_codewords & ((punctured_x10 > {1'b0, check_x3})
                   | ((punctured_x10 > {3'd0, check}) & ({2'd0, shortened_x5} < punctured_xr)));
        end
      endcase
      if (start) begin
        step <= STEP_AVBITS;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      payload <= {length[10:0], 3'd0} + 14'd16;
      symbols <= base_symbols[13:0];
      coded_bits <= two_streams ? {bits_per_symbol[9:0], 1'b0} : bits_per_symbol;
      rate <= (mcs == 3'd7) ? 2'd3 : (mcs == 3'd5) ? 2'd1 : (mcs == 3'd2) | (mcs == 3'd4) | (mcs == 3'd6) ? 2'd2 : 2'd0;
      block_codewords <= codewords;
      avbits <= 14'd0;
      avbits_large <= base_symbols[15:14] != 2'd0;
      bit_index <= 4'd10;
    end else begin
      case (step)
        STEP_AVBITS: begin
          avbits <= avbits_sum[13:0];
          avbits_large <= avbits_large | avbits[13] | avbits_sum[14];
          bit_index <= bit_index - 4'd1;
        end
        STEP_PARITY: begin
          parity <= avbits - payload;
        end
        STEP_SIZE: begin
          blocks <= blocks_next;
          many_codewords <= blocks_large;
          info <= 14'd0;
          check <= 14'd0;
          bit_index <= 4'd10;
        end
        STEP_CODE: begin
          info <= {info[12:0], 1'b0} + (blocks[bit_index] ? {4'd0, info_648} : 14'd0);
          check <= {check[12:0], 1'b0} + (blocks[bit_index] ? {4'd0, check_648} : 14'd0);
          bit_index <= bit_index - 4'd1;
        end
        STEP_SHORT: begin
          shortened <= info - payload;
          punctured <= info + check;
        end
        STEP_SUM: begin
          if (shortened[13]) begin
            shortened <= 14'd0;
          end
          punctured <= punctured - avbits;
        end
        STEP_AVAIL: begin
          punctured <= punctured - shortened;
        end
        STEP_PUNC: begin
          if (punctured[13]) begin
            punctured <= 14'd0;
          end
        end
        STEP_SCALE: begin
          punctured_x10 <= {punctured, 3'd0} + {2'd0, punctured, 1'b0};
          shortened_x5 <= {shortened, 2'd0} + {2'd0, shortened};
          check_x3 <= {1'b0, check, 1'b0} + {2'd0, check};
          case (rate)
            2'd0: punctured_xr <= {2'd0, punctured, 2'd0} + {3'd0, punctured, 1'b0};
            2'd1: punctured_xr <= {1'b0, punctured, 3'd0} + {2'd0, punctured, 2'd0};
            2'd2: punctured_xr <= {punctured, 4'd0} + {3'd0, punctured, 1'b0};
            default: punctured_xr <= {punctured[12:0], 5'd0} - {3'd0, punctured, 1'b0};
          endcase
        end
        default: begin
        end
      endcase
    end
  end

endmodule
