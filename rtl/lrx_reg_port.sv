// Register port front end in the register clock domain, with a four-phase level handshake into the core.
module lrx_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        xwrite,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  // PIN REGISTERS
  logic        req_pin;
  logic        write_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic xack_sync;

  lrx_sync u_ack_sync (
    .clk (clk),
    .d   (xack),
    .q   (xack_sync)
  );

  // HANDSHAKE
  logic take;
  logic done;

  assign take = req_pin & ~reg_ack & ~xreq & ~xack_sync;
  assign done = xreq & xack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (take) begin
      xreq <= 1'b1;
    end else if (done) begin
      xreq <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= xwrite ? 32'd0 : xrdata;
    end else if (reg_ack & ~req_pin & ~xack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // Held from the take until the next take, without reset.
  always_ff @(posedge clk) begin
    if (take) begin
      xwrite <= write_pin;
      xaddr <= addr_pin;
      xwdata <= wdata_pin;
    end
  end

endmodule
