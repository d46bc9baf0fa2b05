// Stage of one crossing handshake, for the events that place a reset inside it
`timescale 1ns / 1ps

// Stages of a toggle handshake: 0 idle, 1 word offered and not yet taken, 2 taken and
// the acknowledgment on its way back. A four-phase handshake has 1 request up, 2 request
// acknowledged, 3 request down and acknowledgment still up, 4 acknowledgment down and
// not yet seen by the source.
module tb_handshake_watch #(
  parameter bit FOUR_PHASE = 1'b0
) (
  input logic request,
  input logic request_seen,
  input logic ack,
  input logic ack_seen
);
  int stage;

  always_comb begin
    if (FOUR_PHASE) begin
      if (request) stage = ack ? 2 : 1;
      else if (ack) stage = 3;
      else if (ack_seen || request_seen) stage = 4;
      else stage = 0;
    end else begin
      if (request != ack) stage = 1;
      else if (ack_seen != request) stage = 2;
      else stage = 0;
    end
  end
endmodule
