// Stream port control on dsp_clk: port gating, frame-open discard and the stream side of the FIFO flush.
module pcc_link_dsp (
  input  logic       clk,
  input  logic       rst,

  // CORE SIDE, ASYNCHRONOUS
  input  logic       core_rst,
  input  logic       core_hold,
  input  logic       core_flush,
  output logic       link_request,
  output logic       fifo_flush,

  // INPUT STREAM
  input  logic       det_valid,
  input  logic [1:0] det_type,
  output logic       det_ready,
  output logic       det_write_valid,
  input  logic       det_write_ready,

  // OUTPUT STREAM
  output logic       clu_valid,
  input  logic       clu_ready,
  input  logic       clu_read_valid,
  output logic       clu_read_ready
);

  localparam logic [1:0] STATE_OPEN = 2'b00;
  localparam logic [1:0] STATE_CLOSING = 2'b10;
  localparam logic [1:0] STATE_FLUSHING = 2'b11;
  localparam logic [1:0] STATE_OPENING = 2'b01;
  localparam logic [1:0] TYPE_DETECTION = 2'd0;
  localparam logic [1:0] TYPE_END = 2'd1;

  logic [1:0] state;
  logic [2:0] settle_count;
  logic       settled;
  logic       core_reset_seen;
  logic       core_hold_seen;
  logic       core_flush_seen;
  logic       core_down;
  logic       port_open;
  logic       taken;
  logic       detection_taken;
  logic       end_taken;
  logic       frame_open;
  logic       frame_open_next;
  logic       discard;

  // SYNCHRONIZERS
  pcc_sync u_core_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (core_rst),
    .q     (core_reset_seen)
  );

  pcc_sync u_core_hold_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (core_hold),
    .q     (core_hold_seen)
  );

  pcc_sync u_core_flush_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (core_flush),
    .q     (core_flush_seen)
  );

  assign core_down = core_reset_seen || core_hold_seen;

  // FLUSH HANDSHAKE
  // Four phases on link_request and core_flush. CLOSING raises link_request with the port closed and waits until the
  // core flushes its halves. FLUSHING flushes the halves on this side until neither reset is seen. OPENING drops
  // link_request and waits until the core stops flushing. A reset here can cut OPENING short and leave an old
  // core_flush in the synchronizer, so CLOSING waits eight cycles, more than the round trip, before it trusts it.
  assign link_request = state[1];
  assign fifo_flush = state[0];
  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CLOSING;
    end else begin
      case (state)
        STATE_OPEN: begin
          if (core_down) state <= STATE_CLOSING;
        end
        STATE_CLOSING: begin
          if (settled && core_flush_seen) state <= STATE_FLUSHING;
        end
        STATE_FLUSHING: begin
          if (!core_down) state <= STATE_OPENING;
        end
        STATE_OPENING: begin
          if (!core_flush_seen) state <= STATE_OPEN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != STATE_CLOSING) begin
      settle_count <= 3'd0;
    end else begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // PORT
  // The stream side's own reset closes the port as it asserts, and the synchronized core reset closes it
  // combinationally, one edge before the state machine can.
  assign port_open = (state == STATE_OPEN) && !core_down && !rst;
  assign det_ready = port_open && (discard || det_write_ready);
  assign det_write_valid = det_valid && port_open && !discard;
  assign clu_valid = port_open && clu_read_valid;
  assign clu_read_ready = port_open && clu_ready;

  // FRAME OPEN AND DISCARD
  // A core reset inside an open frame drops the rest of that frame, through its end-of-frame word.
  assign taken = det_valid && det_ready;
  assign detection_taken = taken && det_type == TYPE_DETECTION;
  assign end_taken = taken && det_type == TYPE_END;
  assign frame_open_next = detection_taken || (frame_open && !end_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      discard <= (discard && !end_taken) || (core_down && frame_open_next);
    end
  end

endmodule
