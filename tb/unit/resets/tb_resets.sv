// Drop sequencer: drain time-out at a shortened length of 2^8 core cycles, and SoC reset pulses
`timescale 1ns / 1ps

module tb_resets;
  localparam int BITS    = 8;
  localparam int TIMEOUT = 1 << BITS;

  logic host_clk = 1'b0, core_clk = 1'b0, tx_clk = 1'b0, mgmt_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #4.0    host_clk = !host_clk;
  always #5.3333 core_clk = !core_clk;
  always #4.0    tx_clk = !tx_clk;
  always #10.0   mgmt_clk = !mgmt_clk;
  always #4.0    rx_clk = ~rx_clk;

  logic       sys_rst_n = 1'b0, host_rst_n = 1'b1;
  logic [3:0] drop_request = '0, port_drained = '0, channel_empty = '1;
  logic [3:0] gate_closed;
  logic       host_rst, host_power_rst, core_power_rst, tx_power_rst, cfg_host_rst, cfg_core_rst;
  logic       core_rst, mgmt_rst, mgmt_power_rst, mgmt_host_rst, store_rst;
  logic [3:0] port_host_rst, port_core_rst, port_tx_rst, rx_rst, rx_host_rst;
  logic [3:0] host_lane_rst, queue_host_rst, port_cipher_rst, port_packer_rst, port_back_rst;
  logic [3:0] port_drop, port_dropping, drain_cut, drain_timeout;

  resets #(.DRAIN_TIMEOUT_BITS(BITS)) dut (
    .sys_rst_n, .host_rst_n, .core_locked(1'b1), .host_locked(1'b1),
    .core_reset_request(1'b0), .mgmt_reset_request(1'b0), .tx_reset_request(4'd0),
    .rx_reset_request(4'd0), .drop_request, .link_lost(4'd0), .clock_lost(4'd0),
    .gate_closed, .port_drained, .channel_empty,
    .host_clk, .core_clk, .tx_clk, .mgmt_clk, .rx_clk,
    .host_rst, .host_power_rst, .core_power_rst, .tx_power_rst, .cfg_host_rst, .cfg_core_rst,
    .core_rst, .mgmt_rst, .mgmt_power_rst, .port_host_rst, .port_core_rst, .port_tx_rst,
    .rx_rst, .rx_host_rst, .port_drop, .port_dropping, .drain_cut, .drain_timeout,
    .host_lane_rst, .mgmt_host_rst, .store_rst, .queue_host_rst, .port_cipher_rst, .port_packer_rst,
    .port_back_rst);

  // the host side closes the gate while the port is dropping
  assign gate_closed = port_dropping;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // core cycle count and the events of each port
  int cycle = 0;
  int flushed [4], cut [4], reset_at [4], toggles [4];
  logic [3:0] drop_before = '0, cut_before = '0, reset_before = '0, toggle_before = '0;

  always @(posedge core_clk) begin
    cycle++;
    for (int port = 0; port < 4; port++) begin
      if (port_drop[port] && !drop_before[port]) flushed[port] = cycle;
      if (drain_cut[port] && !cut_before[port]) cut[port] = cycle;
      if (port_core_rst[port] && !reset_before[port]) reset_at[port] = cycle;
      if (drain_timeout[port] != toggle_before[port]) toggles[port]++;
    end
    drop_before   <= port_drop;
    cut_before    <= drain_cut;
    reset_before  <= port_core_rst;
    toggle_before <= drain_timeout;
  end

  task automatic drop(input int port);
    @(posedge host_clk) drop_request[port] <= 1'b1;
    repeat (32) @(posedge host_clk);
    drop_request[port] <= 1'b0;
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      flushed[port] = 0; cut[port] = 0; reset_at[port] = 0; toggles[port] = 0;
    end
    #200 sys_rst_n = 1'b1;
    wait (!core_power_rst);
    repeat (10) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      flushed[port] = 0; cut[port] = 0; reset_at[port] = 0; toggles[port] = 0;
    end

    // Port 0 never drains and its channel stays busy for 200 cycles after the cut. Port 1
    // drains 100 cycles after its flush.
    channel_empty[0] = 1'b0;
    fork
      drop(0);
      drop(1);
    join
    wait (port_drop[1]);
    repeat (100) @(posedge core_clk);
    port_drained[1] <= 1'b1;
    wait (port_core_rst[1]);
    port_drained[1] <= 1'b0;

    wait (drain_cut[0]);
    @(posedge core_clk) #1;
    check(cut[0] - flushed[0] >= TIMEOUT - 2 && cut[0] - flushed[0] <= TIMEOUT + 2,
          $sformatf("port 0: channel stopped %0d core cycles after the flush", cut[0] - flushed[0]));
    repeat (200) @(posedge core_clk);
    check(!port_core_rst[0], "port 0: no reset while its channel still holds a request");
    channel_empty[0] <= 1'b1;
    wait (port_core_rst[0]);
    @(posedge core_clk) #1;
    check(reset_at[0] - cut[0] >= 264 && reset_at[0] - cut[0] <= 270,
          $sformatf("port 0: reset %0d core cycles after the cut, 64 after the channel emptied",
                    reset_at[0] - cut[0]));
    check(drain_cut[0], "port 0: channel stays stopped while the reset is held");
    wait (!port_core_rst[0]);
    repeat (10) @(posedge core_clk);
    check(!drain_cut[0], "port 0: channel open again after the drop");
    check(toggles[0] == 1, $sformatf("port 0: one time-out reported (%0d)", toggles[0]));
    check(toggles[1] == 0 && cut[1] == 0, "port 1: drained in time, no time-out and no cut");
    check(reset_at[2] == 0 && reset_at[3] == 0, "ports 2 and 3 untouched");

    // Port 0 again, draining 20 cycles before the time-out
    drop(0);
    wait (port_drop[0]);
    repeat (TIMEOUT - 20) @(posedge core_clk);
    port_drained[0] <= 1'b1;
    wait (port_core_rst[0]);
    port_drained[0] <= 1'b0;
    wait (!port_core_rst[0]);
    repeat (10) @(posedge core_clk);
    check(toggles[0] == 1, "port 0: a drain that ends just before the time-out is not cut");

    // SoC reset pulses of 4 ns, started at eleven points of a core period. Each one resets
    // the host domain and must drop all four ports, including a pulse between two core edges.
    port_drained <= '1;
    for (int offset = 0; offset < 11; offset++) begin
      logic [3:0] dropped;
      bit         host_reset;

      @(posedge core_clk);
      #(0.97 * offset);
      host_rst_n = 1'b0;
      #0.1 host_reset = host_rst;
      #3.9 host_rst_n = 1'b1;

      dropped = '0;
      fork
        begin : watch
          forever @(posedge core_clk) dropped |= port_core_rst;
        end
        begin
          repeat (400) @(posedge core_clk);
        end
      join_any
      disable watch;
      wait (!port_core_rst);
      check(host_reset && dropped == 4'b1111,
            $sformatf("4 ns SoC reset %.2f ns after a core edge: host reset %0d, ports dropped %b",
                      0.97 * offset, host_reset, dropped));
    end
    port_drained <= '0;

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
