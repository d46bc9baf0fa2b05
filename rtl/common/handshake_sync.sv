// Multi-bit crossing by toggle handshake; the source holds its word until the destination acknowledges
module handshake_sync #(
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
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);
  logic             request, request_seen, ack, ack_seen;
  logic [WIDTH-1:0] held;

  sync_bit request_sync (.clk(dst_clk), .rst(dst_power_rst), .in(request), .out(request_seen));
  sync_bit ack_sync     (.clk(src_clk), .rst(src_power_rst), .in(ack),     .out(ack_seen));

  assign src_ready = ack_seen == request && !src_rst;

  // The toggles are cleared only by a reset of both sides. A reset of one side alone
  // leaves them in step, so no word is repeated, withdrawn or read while it changes.
  always_ff @(posedge src_clk) begin
    if (src_power_rst)
      request <= 1'b0;
    else if (src_valid && src_ready)
      request <= !request;
  end

  // held follows src_data while no word is in flight and stops at the edge that toggles
  // the request. The destination copies it only between seeing that toggle and toggling
  // its acknowledgment, and ack_seen == request only after that, so the copy never meets
  // a change. The enable leaves out src_valid and src_rst, which come from logic of the
  // source domain that can sit far from these registers.
  always_ff @(posedge src_clk)
    if (ack_seen == request)
      held <= src_data;

`ifndef SYNTHESIS
  logic [WIDTH-1:0] taken_word;
  always @(posedge src_clk)
    if (!src_power_rst && src_valid && src_ready)
      taken_word <= src_data;
  always @(posedge src_clk)
    if (!src_power_rst && ack_seen != request && held !== taken_word)
      $error("handshake_sync: held changed while its word was in flight");
`endif

  // A word counts as taken at the edge that ends its dst_valid cycle, and only when the
  // destination is out of reset there. One shown as a reset begins is shown again after it.
  always_ff @(posedge dst_clk) begin
    if (dst_power_rst) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      if (dst_valid && !dst_rst)
        ack <= !ack;
      dst_valid <= request_seen != ack && !dst_valid && !dst_rst;
    end

    if (dst_rst)
      dst_data <= '0;
    else if (request_seen != ack && !dst_valid)
      dst_data <= held;
  end
endmodule
