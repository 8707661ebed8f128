// Core side of the register port: request handshake, register file, status and counters.
module lrx_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         xreq,
  input  logic         xwrite,
  input  logic [15:0]  xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,

  output logic         listen_enable,
  output logic         escalate_enable,
  output logic         force_wake,
  output logic [7:0]   det_ratio,
  output logic [7:0]   det_min_plateau,
  output logic [15:0]  det_min_energy,
  output logic [15:0]  sub_threshold,
  output logic [15:0]  settle_cycles,
  output logic [23:0]  watchdog_limit,
  output logic [159:0] mcs_thresholds,

  input  logic [3:0]   frame_state,
  input  logic [3:0]   status_set,
  input  logic         frame_event,
  input  logic         escalate_event,
  input  logic         abort_event,
  input  logic [31:0]  last_signal,
  input  logic [31:0]  last_noise
);

  // ADDRESS MAP (word index)
  localparam logic [13:0] ADDR_ID          = 14'h000;
  localparam logic [13:0] ADDR_CONTROL     = 14'h001;
  localparam logic [13:0] ADDR_STATUS      = 14'h002;
  localparam logic [13:0] ADDR_DETECT      = 14'h003;
  localparam logic [13:0] ADDR_SUBCHANNEL  = 14'h004;
  localparam logic [13:0] ADDR_SETTLE      = 14'h005;
  localparam logic [13:0] ADDR_WATCHDOG    = 14'h006;
  localparam logic [13:0] ADDR_THRESHOLD0  = 14'h008;
  localparam logic [13:0] ADDR_THRESHOLD1  = 14'h009;
  localparam logic [13:0] ADDR_THRESHOLD2  = 14'h00A;
  localparam logic [13:0] ADDR_THRESHOLD3  = 14'h00B;
  localparam logic [13:0] ADDR_THRESHOLD4  = 14'h00C;
  localparam logic [13:0] ADDR_FRAMES      = 14'h010;
  localparam logic [13:0] ADDR_ESCALATIONS = 14'h011;
  localparam logic [13:0] ADDR_ABORTS      = 14'h012;
  localparam logic [13:0] ADDR_LAST_SIGNAL = 14'h013;
  localparam logic [13:0] ADDR_LAST_NOISE  = 14'h014;

  localparam logic [31:0] ID_VALUE = 32'h4C52_5801;

  // REQUEST HANDSHAKE
  // serve: one cycle with the request seen high and no acknowledge, then xack rises a cycle after xrdata is loaded.
  logic        xreq_sync;
  logic        served;
  logic        serve;
  logic [13:0] word_address;

  lrx_sync u_req_sync (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_sync)
  );

  assign serve = xreq_sync & ~xack & ~served;
  assign word_address = xaddr[15:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      xack <= 1'b0;
    end else if (xack & ~xreq_sync) begin
      served <= 1'b0;
      xack <= 1'b0;
    end else if (serve) begin
      served <= 1'b1;
    end else if (served) begin
      xack <= 1'b1;
    end
  end

  // CONFIGURATION REGISTERS
  logic [2:0]  control;
  logic [31:0] detect;
  logic [31:0] threshold [5];
  logic        write_strobe;

  assign write_strobe = serve & xwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 3'b011;
      detect <= 32'h0040_20B4;
      sub_threshold <= 16'h0010;
      settle_cycles <= 16'h0400;
      watchdog_limit <= 24'h02_0000;
      threshold[0] <= 32'h0065_0033;
      threshold[1] <= 32'h0192_00C9;
      threshold[2] <= 32'h07DD_03F1;
      threshold[3] <= 32'h13C4_0C77;
      threshold[4] <= 32'h4E85_319B;
    end else if (write_strobe) begin
      case (word_address)
        ADDR_CONTROL:    control <= xwdata[2:0];
        ADDR_DETECT:     detect <= xwdata;
        ADDR_SUBCHANNEL: sub_threshold <= xwdata[15:0];
        ADDR_SETTLE:     settle_cycles <= xwdata[15:0];
        ADDR_WATCHDOG:   watchdog_limit <= xwdata[23:0];
        ADDR_THRESHOLD0: threshold[0] <= xwdata;
        ADDR_THRESHOLD1: threshold[1] <= xwdata;
        ADDR_THRESHOLD2: threshold[2] <= xwdata;
        ADDR_THRESHOLD3: threshold[3] <= xwdata;
        ADDR_THRESHOLD4: threshold[4] <= xwdata;
        default: begin
        end
      endcase
    end
  end

  assign listen_enable = control[0];
  assign escalate_enable = control[1];
  assign force_wake = control[2];
  assign det_ratio = detect[7:0];
  assign det_min_plateau = detect[15:8];
  assign det_min_energy = detect[31:16];
  assign mcs_thresholds = {threshold[4], threshold[3], threshold[2], threshold[1], threshold[0]};

  // STATUS
  // A set pulse wins over a write-one-to-clear of the same bit in the same cycle.
  logic [3:0] status_sticky;
  logic [3:0] status_clear;

  assign status_clear = (write_strobe & (word_address == ADDR_STATUS)) ? xwdata[11:8] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= 4'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // EVENT COUNTERS
  logic [31:0] frames;
  logic [31:0] escalations;
  logic [31:0] aborts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 32'd0;
      escalations <= 32'd0;
      aborts <= 32'd0;
    end else begin
      if (frame_event) begin
        frames <= frames + 32'd1;
      end
      if (escalate_event) begin
        escalations <= escalations + 32'd1;
      end
      if (abort_event) begin
        aborts <= aborts + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {29'd0, control};
      ADDR_STATUS:      read_value = {16'd0, 4'd0, status_sticky, 4'd0, frame_state};
      ADDR_DETECT:      read_value = detect;
      ADDR_SUBCHANNEL:  read_value = {16'd0, sub_threshold};
      ADDR_SETTLE:      read_value = {16'd0, settle_cycles};
      ADDR_WATCHDOG:    read_value = {8'd0, watchdog_limit};
      ADDR_THRESHOLD0:  read_value = threshold[0];
      ADDR_THRESHOLD1:  read_value = threshold[1];
      ADDR_THRESHOLD2:  read_value = threshold[2];
      ADDR_THRESHOLD3:  read_value = threshold[3];
      ADDR_THRESHOLD4:  read_value = threshold[4];
      ADDR_FRAMES:      read_value = frames;
      ADDR_ESCALATIONS: read_value = escalations;
      ADDR_ABORTS:      read_value = aborts;
      ADDR_LAST_SIGNAL: read_value = last_signal;
      ADDR_LAST_NOISE:  read_value = last_noise;
      default:          read_value = 32'd0;
    endcase
  end

  // Held from the serve cycle until the next read, so it is stable before xack rises.
  always_ff @(posedge clk) begin
    if (serve & ~xwrite) begin
      xrdata <= read_value;
    end
  end

endmodule
