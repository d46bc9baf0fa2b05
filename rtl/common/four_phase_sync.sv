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

  // A destination in reset may lower its acknowledgment but never raises it, so a word
  // that arrives during the reset is taken after it, and one taken before is not taken again.
  logic take;

  assign take = request_seen && !ack && dst_ready && !dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_power_rst)
      ack <= 1'b0;
    else if (!request_seen)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;

    if (dst_rst) begin
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= take;
      if (take)
        dst_data <= held;
    end
  end
endmodule
