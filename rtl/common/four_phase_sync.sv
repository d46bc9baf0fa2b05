// Multi-bit crossing by four-phase handshake. Request and acknowledgment both rest low
// between words, and the destination takes a word only when dst_ready is high.
module four_phase_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_power_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_power_rst,
  input  logic             dst_ready,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);
  logic             request, request_seen, ack, ack_seen;
  logic [WIDTH-1:0] held;

  sync_bit request_sync (.clk(dst_clk), .rst(dst_power_rst), .in(request), .out(request_seen));
  sync_bit ack_sync     (.clk(src_clk), .rst(src_power_rst), .in(ack),     .out(ack_seen));

  assign src_ready = !request && !ack_seen && !src_rst;

  // Only a reset of both sides clears the handshake. A source reset never withdraws a
  // word already raised, so it is delivered exactly once.
  always_ff @(posedge src_clk) begin
    if (src_power_rst)
      request <= 1'b0;
    else if (src_valid && src_ready)
      request <= 1'b1;
    else if (ack_seen)
      request <= 1'b0;
  end

  always_ff @(posedge src_clk)
    if (src_valid && src_ready)
      held <= src_data;

  // A word counts as taken at the edge that ends its dst_valid cycle, and only when the
  // destination is out of reset there. One shown as a reset begins is shown again after
  // it, and one taken before the reset is never shown again.
  logic offer;

  assign offer = request_seen && !ack && !dst_valid && dst_ready && !dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_power_rst) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      if (!request_seen)
        ack <= 1'b0;
      else if (dst_valid && !dst_rst)
        ack <= 1'b1;
      dst_valid <= offer;
    end

    if (dst_rst)
      dst_data <= '0;
    else if (offer)
      dst_data <= held;
  end
endmodule
