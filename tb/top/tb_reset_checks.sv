// Reset checks at every crossing and bus port of nic_top: no transfer while the logic behind it is in reset
`timescale 1ns / 1ps

// A reset counts from the second clock edge at which it is seen. Every reset asserts
// asynchronously, so at the first edge a registered ready can't have fallen yet, and the
// unit behind it takes its reset branch at that same edge.
module tb_reset_hold (
  input  logic clk,
  input  logic rst,
  output logic held
);
  logic seen = 1'b0;

  always @(posedge clk) seen <= rst;

  assign held = rst && seen;
endmodule

// async_fifo
module tb_reset_checks_fifo (
  input logic wr_clk,
  input logic wr_rst,
  input logic wr_valid,
  input logic wr_ready,
  input logic rd_clk,
  input logic rd_rst,
  input logic rd_valid,
  input logic rd_ready
);
  logic write_own, write_other, read_own, read_other;
  int   reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  tb_reset_hold write_own_hold   (.clk(wr_clk), .rst(wr_rst), .held(write_own));
  tb_reset_hold write_other_hold (.clk(wr_clk), .rst(rd_rst), .held(write_other));
  tb_reset_hold read_own_hold    (.clk(rd_clk), .rst(rd_rst), .held(read_own));
  tb_reset_hold read_other_hold  (.clk(rd_clk), .rst(wr_rst), .held(read_other));

  always @(posedge wr_clk)
    if (wr_valid && wr_ready && (write_own || write_other))
      report("-", $sformatf("reset check: %m: FIFO write accepted with wr_rst %0d rd_rst %0d", wr_rst, rd_rst));

  always @(posedge rd_clk)
    if (rd_valid && rd_ready && (read_own || read_other))
      report("-", $sformatf("reset check: %m: FIFO read accepted with rd_rst %0d wr_rst %0d", rd_rst, wr_rst));
endmodule

// handshake_sync
// A source that offers a word in every cycle samples a level, and a sample lost in reset
// is replaced by the next one, so its side is checked only once src_valid has been low.
// A word taken while the destination is in reset waits in the cell, so that is allowed,
// and tb_reset_checks_delivery checks that it arrives exactly once.
module tb_reset_checks_handshake (
  input logic src_clk,
  input logic src_rst,
  input logic src_valid,
  input logic src_ready,
  input logic dst_clk,
  input logic dst_rst,
  input logic dst_valid
);
  logic source_own, destination_own;
  logic offers_events = 1'b0;
  int   reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  tb_reset_hold source_own_hold      (.clk(src_clk), .rst(src_rst), .held(source_own));
  tb_reset_hold destination_own_hold (.clk(dst_clk), .rst(dst_rst), .held(destination_own));

  always @(posedge src_clk) begin
    if (!src_valid) offers_events <= 1'b1;
    if (offers_events && src_valid && src_ready && source_own)
      report("-", $sformatf("reset check: %m: handshake word taken with src_rst %0d dst_rst %0d", src_rst, dst_rst));
  end

  always @(posedge dst_clk)
    if (dst_valid && destination_own)
      report("-", $sformatf("reset check: %m: handshake word delivered with dst_rst %0d", dst_rst));
endmodule

// four_phase_sync
// Every word is a command or a result, so both sides are checked from the start.
module tb_reset_checks_four_phase (
  input logic src_clk,
  input logic src_rst,
  input logic src_valid,
  input logic src_ready,
  input logic dst_clk,
  input logic dst_rst,
  input logic dst_valid
);
  logic source_own, destination_own;
  int   reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  tb_reset_hold source_own_hold      (.clk(src_clk), .rst(src_rst), .held(source_own));
  tb_reset_hold destination_own_hold (.clk(dst_clk), .rst(dst_rst), .held(destination_own));

  always @(posedge src_clk)
    if (src_valid && src_ready && source_own)
      report("-", $sformatf("reset check: %m: four-phase word taken with src_rst %0d dst_rst %0d", src_rst, dst_rst));

  always @(posedge dst_clk)
    if (dst_valid && destination_own)
      report("-", $sformatf("reset check: %m: four-phase word delivered with dst_rst %0d", dst_rst));
endmodule

// Exactly-once delivery through handshake_sync and four_phase_sync. A word is delivered at
// the edge that ends its dst_valid cycle with the destination out of reset. Both cells take
// a new word only after the last one has been delivered, so at every take the two counts
// agree, and a delivery never brings the delivered count past the taken one. Only the
// board reset and PLL lock may clear a handshake, and each count restarts with its side.
module tb_reset_checks_delivery (
  input logic src_clk,
  input logic src_power_rst,
  input logic src_valid,
  input logic src_ready,
  input logic dst_clk,
  input logic dst_rst,
  input logic dst_power_rst,
  input logic dst_valid
);
  int taken = 0;
  int delivered = 0;
  int reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  always @(posedge src_clk)
    if (src_power_rst)
      taken <= 0;
    else if (src_valid && src_ready) begin
      if (taken != delivered)
        report("-", $sformatf("reset check: %m: word %0d taken with %0d delivered, one was lost", taken + 1, delivered));
      taken <= taken + 1;
    end

  always @(posedge dst_clk)
    if (dst_power_rst)
      delivered <= 0;
    else if (dst_valid && !dst_rst) begin
      if (delivered >= taken)
        report("-", $sformatf("reset check: %m: word delivered twice or never taken (%0d taken, %0d delivered before)",
                              taken, delivered));
      delivered <= delivered + 1;
    end
endmodule

`ifdef TB_RESET_CHECKS
bind four_phase_sync tb_reset_checks_four_phase reset_check (
  .src_clk(src_clk), .src_rst(src_rst), .src_valid(src_valid), .src_ready(src_ready),
  .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid));
bind four_phase_sync tb_reset_checks_delivery delivery_check (
  .src_clk(src_clk), .src_power_rst(src_power_rst), .src_valid(src_valid), .src_ready(src_ready),
  .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_power_rst(dst_power_rst), .dst_valid(dst_valid));
bind handshake_sync tb_reset_checks_delivery delivery_check (
  .src_clk(src_clk), .src_power_rst(src_power_rst), .src_valid(src_valid), .src_ready(src_ready),
  .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_power_rst(dst_power_rst), .dst_valid(dst_valid));
`endif

// segment_buffer
module tb_reset_checks_segment (
  input logic core_clk,
  input logic core_rst,
  input logic write_enable,
  input logic commit,
  input logic tx_clk,
  input logic tx_rst,
  input logic read_enable,
  input logic frame_done
);
  logic write_own, write_other, read_own, read_other;
  int   reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  tb_reset_hold write_own_hold   (.clk(core_clk), .rst(core_rst), .held(write_own));
  tb_reset_hold write_other_hold (.clk(core_clk), .rst(tx_rst),   .held(write_other));
  tb_reset_hold read_own_hold    (.clk(tx_clk),   .rst(tx_rst),   .held(read_own));
  tb_reset_hold read_other_hold  (.clk(tx_clk),   .rst(core_rst), .held(read_other));

  always @(posedge core_clk)
    if ((write_enable || commit) && (write_own || write_other))
      report("-", $sformatf("reset check: %m: segment buffer write or commit with core_rst %0d tx_rst %0d",
                            core_rst, tx_rst));

  always @(posedge tx_clk)
    if ((read_enable || frame_done) && (read_own || read_other))
      report("-", $sformatf("reset check: %m: segment buffer read or frame release with tx_rst %0d core_rst %0d",
                            tx_rst, core_rst));
endmodule

// rx_fifo
module tb_reset_checks_receive (
  input logic rx_clk,
  input logic rx_rst,
  input logic byte_valid,
  input logic frame_end,
  input logic host_clk,
  input logic host_rst,
  input logic up_valid,
  input logic up_ready
);
  logic write_own, write_other, read_own, read_other;
  int   reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  tb_reset_hold write_own_hold   (.clk(rx_clk),   .rst(rx_rst),   .held(write_own));
  tb_reset_hold write_other_hold (.clk(rx_clk),   .rst(host_rst), .held(write_other));
  tb_reset_hold read_own_hold    (.clk(host_clk), .rst(host_rst), .held(read_own));
  tb_reset_hold read_other_hold  (.clk(host_clk), .rst(rx_rst),   .held(read_other));

  always @(posedge rx_clk)
    if ((byte_valid || frame_end) && (write_own || write_other))
      report("-", $sformatf("reset check: %m: receive FIFO took a byte or frame end with rx_rst %0d host_rst %0d",
                            rx_rst, host_rst));

  always @(posedge host_clk)
    if (up_valid && up_ready && (read_own || read_other))
      report("-", $sformatf("reset check: %m: receive FIFO beat sent up with host_rst %0d rx_rst %0d",
                            host_rst, rx_rst));
endmodule

// Shadow of one context word bank, kept from its write port, for the context comparison
// around a drop. The testbench counts the answers, so a bank that is not bound shows.
module tb_context_shadow (
  input logic        clk,
  input logic        write_enable,
  input logic [9:0]  write_address,
  input logic [71:0] write_data
);
  logic [71:0] shadow [1024];
  logic [71:0] saved [1024];
  int          saves = 0;
  int          compares = 0;
  int          mismatches;
  string       path;

  initial begin
    path = $sformatf("%m");
    for (int index = 0; index < 1024; index++) shadow[index] = '0;
  end

  always @(posedge clk) begin
    if (write_enable) shadow[write_address] <= write_data;

    // Two requests inside one clock period get one snapshot, and each counts as answered
    if (tb_top.context_saves != saves) begin
      tb_top.context_answers += tb_top.context_saves - saves;
      saves = tb_top.context_saves;
      for (int index = 0; index < 1024; index++) saved[index] = shadow[index];
    end

    if (tb_top.context_compares != compares) begin
      tb_top.context_answers += tb_top.context_compares - compares - 1;
      compares = tb_top.context_compares;
      mismatches = 0;
      for (int index = 0; index < 1024; index++)
        if (!tb_top.context_excluded[index] && shadow[index] != saved[index]) begin
          if (mismatches < 4)
            tb_top.fault("-", $sformatf("context check: %s: connection %0d changed from %018x to %018x",
                                        path, index, saved[index], shadow[index]));
          mismatches++;
        end
      if (mismatches > 4)
        tb_top.fault("-", $sformatf("context check: %s: %0d connections changed in all", path, mismatches));
      tb_top.context_answers++;
    end
  end
endmodule

// RGMII transmit pins. TX_EN passes the MAC register and the output cell, so it may still
// be high at the first two edges of a reset of the port's transmit side.
module tb_reset_checks_transmit #(
  parameter int PORT = 0
) (
  input logic txc,
  input logic tx_ctl,
  input logic tx_rst
);
  localparam int LAG = 2;

  int edges_in_reset = 0;
  int reported = 0;

  function automatic void report(string where, string text);
    if (reported++ == 0) tb_top.fault(where, text);
  endfunction

  always @(posedge txc) begin
    edges_in_reset <= tx_rst ? edges_in_reset + 1 : 0;
    if (tx_ctl && tx_rst && edges_in_reset >= LAG)
      report($sformatf("%0d", PORT), "reset check: TX_EN high while the port's transmit side is in reset");
  end
endmodule
