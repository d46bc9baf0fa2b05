// RGMII PHY model of one port
`timescale 1ns / 1ps

module tb_rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       phy_reset_n,
  input  logic       link_up
);
  localparam real DRIFT_PERIOD_NS = 40000.0;
  localparam real CLOCK_DELAY_NS = 2.0;
  localparam int MINIMUM_GAP = 12;

  real ppm = 0.0;
  real drift = 0.0;
  logic clock_enable = 1'b0;

  // receive clock, offset plus a triangular swing of +-drift
  function automatic real ppm_now(realtime now);
    real phase;
    phase = now / DRIFT_PERIOD_NS;
    phase = phase - $floor(phase);
    return ppm + drift * (4.0 * ((phase < 0.5) ? phase : 1.0 - phase) - 1.0);
  endfunction

  // frames waiting to go to the image
  string pending[$];
  byte unsigned sending[$];
  int gap_left = MINIMUM_GAP;
  logic in_frame = 1'b0;
  realtime stop_until = 0.0;
  realtime last_receive_end = 0.0;

  function automatic void push_frame(string hex);
    pending.push_back(hex);
  endfunction

  function automatic bit busy();
    return pending.size() != 0 || in_frame;
  endfunction

  function automatic void stop_clock(realtime duration);
    stop_until = $realtime + duration;
  endfunction

  function automatic void start_frame();
    string hex;
    int value;
    hex = pending.pop_front();
    sending.delete();
    repeat (7) sending.push_back(8'h55);
    sending.push_back(8'hD5);
    for (int i = 0; i + 1 < hex.len(); i += 2) begin
      void'($sscanf(hex.substr(i, i + 1), "%h", value));
      sending.push_back(value[7:0]);
    end
    in_frame = 1'b1;
  endfunction

  // byte for the next receive clock cycle
  logic       byte_valid = 1'b0;
  logic [7:0] byte_value = 8'h00;

  function automatic void next_byte();
    if (!in_frame && gap_left == 0 && pending.size() != 0 && phy_reset_n && link_up) start_frame();
    if (in_frame) begin
      byte_valid = 1'b1;
      byte_value = sending.pop_front();
      if (sending.size() == 0) begin
        in_frame = 1'b0;
        gap_left = MINIMUM_GAP;
        last_receive_end = $realtime;
      end
    end else begin
      byte_valid = 1'b0;
      byte_value = 8'h00;
      if (gap_left != 0) gap_left--;
    end
  endfunction

  // Data changes on the internal clock and rxc follows CLOCK_DELAY_NS later,
  // which stands for the PHY's own receive clock delay.
  initial begin
    realtime edge_time;
    logic level;
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    level = 1'b0;
    wait (clock_enable);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + 4.0 / (1.0 + ppm_now(edge_time) * 1.0e-6);
      #(edge_time - $realtime);
      if ($realtime < stop_until) begin
        if (in_frame) begin
          in_frame = 1'b0;
          sending.delete();
          gap_left = MINIMUM_GAP;
          last_receive_end = $realtime;
        end
        #(stop_until - $realtime);
        edge_time = $realtime;
        continue;
      end
      if (!level) begin
        next_byte();
        rx_ctl = byte_valid;
        rxd = byte_value[3:0];
      end else begin
        rx_ctl = byte_valid;
        rxd = byte_value[7:4];
      end
      #(CLOCK_DELAY_NS);
      level = !level;
      rxc = level;
    end
  end

  // transmit decode, sampled CLOCK_DELAY_NS after each txc edge
  logic       rise_ctl = 1'b0;
  logic [3:0] rise_nibble = 4'h0;
  logic       tx_frame = 1'b0;
  int         idle_bytes = 0;
  int         frames_seen = 0;
  realtime    last_transmit_start = 0.0;
  byte unsigned received[$];

  // wire use, for the line-rate figures of the long cases
  realtime    first_transmit_start = -1.0;
  realtime    last_transmit_end = 0.0;
  longint     wire_bytes = 0;

  always @(posedge txc) begin
    #(CLOCK_DELAY_NS);
    rise_ctl = tx_ctl;
    rise_nibble = txd;
  end

  always @(negedge txc) begin
    #(CLOCK_DELAY_NS);
    take_byte(rise_ctl, rise_ctl ^ tx_ctl, {txd, rise_nibble});
  end

  // line-rate window of the rate_watch and rate_check events: every gap in it must be
  // the minimum, counted from the window's start or the last frame's end
  bit rate_watching = 1'b0;
  int rate_frames = 0;
  int rate_idle = 0;
  int rate_worst = 0;

  function automatic void rate_start();
    rate_watching = 1'b1;
    rate_frames = 0;
    rate_idle = 0;
    rate_worst = 0;
  endfunction

  function automatic void rate_end();
    if (!rate_watching) return;
    rate_watching = 1'b0;
    if (rate_idle > rate_worst) rate_worst = rate_idle;
    if (rate_frames < 2 || rate_worst > MINIMUM_GAP)
      tb_top.fault($sformatf("%0d", PORT), $sformatf("line rate not kept: %0d frames, longest gap %0d byte times",
                                                     rate_frames, rate_worst));
    else
      $display("[%0.3f us] port %0d kept line rate over %0d frames", $realtime / 1000.0, PORT, rate_frames);
  endfunction

  function automatic void take_byte(logic enable, logic error, logic [7:0] value);
    if (error) tb_top.fault($sformatf("%0d", PORT), $sformatf("TX_ER asserted (TX_EN %0d)", enable));
    if (rate_watching) begin
      if (enable && !tx_frame) begin
        rate_frames++;
        if (rate_idle > rate_worst) rate_worst = rate_idle;
        rate_idle = 0;
      end else if (!enable) begin
        rate_idle++;
      end
    end
    if (enable) begin
      if (!tx_frame) begin
        if (frames_seen != 0 && idle_bytes < MINIMUM_GAP)
          tb_top.fault($sformatf("%0d", PORT), $sformatf("gap of %0d bytes before frame %0d", idle_bytes, frames_seen));
        tx_frame = 1'b1;
        received.delete();
        last_transmit_start = $realtime;
        if (first_transmit_start < 0.0) first_transmit_start = $realtime;
      end
      received.push_back(value);
    end else begin
      if (tx_frame) begin
        tx_frame = 1'b0;
        end_frame();
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  endfunction

  function automatic void end_frame();
    string hex;
    frames_seen++;
    last_transmit_end = $realtime;
    wire_bytes += received.size() + MINIMUM_GAP;
    if (received.size() < 8) begin
      tb_top.fault($sformatf("%0d", PORT), $sformatf("frame %0d of %0d bytes has no room for preamble and SFD", frames_seen - 1, received.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (received[i] != 8'h55) begin
        tb_top.fault($sformatf("%0d", PORT), $sformatf("frame %0d preamble byte %0d is %02x", frames_seen - 1, i, received[i]));
        break;
      end
    if (received[7] != 8'hD5)
      tb_top.fault($sformatf("%0d", PORT), $sformatf("frame %0d SFD is %02x", frames_seen - 1, received[7]));
    hex = "";
    for (int i = 8; i < received.size(); i++) hex = {hex, $sformatf("%02x", received[i])};
    tb_top.capture($sformatf("T %0d %s", PORT, hex));
  endfunction

  // A port at line rate has its frames back to back with the minimum gap, 100 %
  final
    if (frames_seen > 1)
      $display("wire port %0d: %0d frames, %0d byte times in %0.3f us, %0.2f %% of line rate",
               PORT, frames_seen, wire_bytes, (last_transmit_end - first_transmit_start) / 1000.0,
               100.0 * real'(wire_bytes) * 8.0 / (last_transmit_end - first_transmit_start + 8.0 * MINIMUM_GAP));
endmodule
