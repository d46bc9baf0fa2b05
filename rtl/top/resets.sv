// Reset causes, port drop sequencing and one synchronizer per domain and port.
// Board reset and PLL lock reset everything at once. Every other cause drops ports: the
// gate closes, the port drains, and only then does its reset assert, held while the cause
// lasts. A drain that has not ended 2^DRAIN_TIMEOUT_BITS core cycles after the flush is
// cut short: the port's context channel is stopped, and the reset follows once it is empty.
// An SoC or core reset drops all four ports and resets the configuration path
// and the store's pipeline while all four are held. Every synchronizer output reaches
// its loads through exactly one stage of copies, one copy per floorplan region.
module resets #(
  parameter int DRAIN_TIMEOUT_BITS = 22
) (
  input  logic       sys_rst_n,
  input  logic       host_rst_n,
  input  logic       core_locked,
  input  logic       host_locked,
  input  logic       core_reset_request,
  input  logic       mgmt_reset_request,
  input  logic [3:0] tx_reset_request,
  input  logic [3:0] rx_reset_request,
  input  logic [3:0] drop_request,
  input  logic [3:0] link_lost,
  input  logic [3:0] clock_lost,
  input  logic [3:0] gate_closed,
  input  logic [3:0] port_drained,
  input  logic [3:0] channel_empty,

  input  logic       host_clk,
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       mgmt_clk,
  input  logic [3:0] rx_clk,

  output logic       host_rst,
  output logic [3:0] host_lane_rst,
  output logic       mgmt_host_rst,
  output logic       host_power_rst,
  output logic       core_power_rst,
  output logic       tx_power_rst,
  output logic       cfg_host_rst,
  output logic       cfg_core_rst,
  output logic       store_rst,
  output logic       core_rst,
  output logic       mgmt_rst,
  output logic       mgmt_power_rst,
  output logic [3:0] port_host_rst,
  output logic [3:0] queue_host_rst,
  output logic [3:0] port_core_rst,
  output logic [3:0] port_cipher_rst,
  output logic [3:0] port_packer_rst,
  output logic [3:0] port_back_rst,
  output logic [3:0] port_tx_rst,
  output logic [3:0] rx_rst,
  output logic [3:0] rx_host_rst,
  output logic [3:0] receive_gate_rst,
  output logic [3:0] port_drop,
  output logic [3:0] port_dropping,
  output logic [3:0] drain_cut,
  output logic [3:0] drain_timeout
);
  logic everything, host_cause, mgmt_cause;


  assign everything = !sys_rst_n || !core_locked || !host_locked;
  assign host_cause = everything || !host_rst_n;
  assign mgmt_cause = everything || mgmt_reset_request;

  // synchronizers of the group causes
  logic host_synced, mgmt_synced, mgmt_power_synced, core_power_synced, host_power_synced, tx_power_synced;

  reset_sync host_sync  (.clk(host_clk), .rst_async(host_cause), .rst(host_synced));
  reset_sync mgmt_sync  (.clk(mgmt_clk), .rst_async(mgmt_cause), .rst(mgmt_synced));
  reset_sync power_sync (.clk(mgmt_clk), .rst_async(everything), .rst(mgmt_power_synced));
  reset_sync core_power (.clk(core_clk), .rst_async(everything), .rst(core_power_synced));
  reset_sync host_power (.clk(host_clk), .rst_async(everything), .rst(host_power_synced));
  reset_sync tx_power   (.clk(tx_clk),   .rst_async(everything), .rst(tx_power_synced));

  // copies of the group resets
  reset_copy host_central_copy (.clk(host_clk), .cause(host_cause), .rst_in(host_synced),       .rst(host_rst));
  reset_copy mgmt_host_copy    (.clk(host_clk), .cause(host_cause), .rst_in(host_synced),       .rst(mgmt_host_rst));
  reset_copy mgmt_copy         (.clk(mgmt_clk), .cause(mgmt_cause), .rst_in(mgmt_synced),       .rst(mgmt_rst));
  reset_copy mgmt_power_copy   (.clk(mgmt_clk), .cause(everything), .rst_in(mgmt_power_synced), .rst(mgmt_power_rst));
  reset_copy core_power_copy   (.clk(core_clk), .cause(everything), .rst_in(core_power_synced), .rst(core_power_rst));
  reset_copy host_power_copy   (.clk(host_clk), .cause(everything), .rst_in(host_power_synced), .rst(host_power_rst));
  reset_copy tx_power_copy     (.clk(tx_clk),   .cause(everything), .rst_in(tx_power_synced),   .rst(tx_power_rst));

  for (genvar port = 0; port < 4; port++) begin : host_lane
    reset_copy host_lane_copy (.clk(host_clk), .cause(host_cause), .rst_in(host_synced), .rst(host_lane_rst[port]));
  end

  // SoC reset stretch. The pin sets a host register that stays high until the third host
  // edge after the pin rises (16 ns at least), so the core samples even a pulse that falls
  // between two core edges and has already reset the host domain.
  localparam int SOC_STRETCH = 3;

  logic soc_held;

  reset_sync #(.STAGES(SOC_STRETCH)) soc_stretch (.clk(host_clk), .rst_async(!host_rst_n), .rst(soc_held));

  // causes seen in the core domain
  logic       soc_seen, core_seen;
  logic [3:0] command_seen, link_seen, clock_seen, gate_seen, tx_seen;

  sync_bit soc_cause_sync  (.clk(core_clk), .rst(core_power_rst), .in(soc_held),           .out(soc_seen));
  sync_bit core_cause_sync (.clk(core_clk), .rst(core_power_rst), .in(core_reset_request), .out(core_seen));

  for (genvar port = 0; port < 4; port++) begin : cause
    sync_bit command_sync (.clk(core_clk), .rst(core_power_rst), .in(drop_request[port]), .out(command_seen[port]));
    sync_bit link_sync    (.clk(core_clk), .rst(core_power_rst), .in(link_lost[port]),    .out(link_seen[port]));
    sync_bit clock_sync   (.clk(core_clk), .rst(core_power_rst), .in(clock_lost[port]),   .out(clock_seen[port]));
    sync_bit gate_sync    (.clk(core_clk), .rst(core_power_rst), .in(gate_closed[port]),  .out(gate_seen[port]));
    sync_bit tx_sync      (.clk(core_clk), .rst(core_power_rst), .in(tx_reset_request[port]), .out(tx_seen[port]));
  end

  // Group drop of an SoC or core reset. It stays pending until all four ports have
  // been held together for 32 cycles, and the configuration path and the store's
  // pipeline are reset in that time.
  typedef enum logic [1:0] {P_RUN, P_CLOSE, P_DRAIN, P_HOLD} drop_state_t;

  drop_state_t [3:0] state;
  logic [3:0]        held, port_cause;
  logic              group_pending, core_pending, group_hold, core_hold;
  logic [5:0]        group_count;

  always_ff @(posedge core_clk) begin
    if (core_power_rst) begin
      group_pending <= 1'b0;
      core_pending  <= 1'b0;
      group_count   <= '0;
      group_hold    <= 1'b0;
      core_hold     <= 1'b0;
    end else begin
      if (soc_seen || core_seen) group_pending <= 1'b1;
      if (core_seen)             core_pending  <= 1'b1;

      if (group_pending && &held) begin
        if (group_count != '1)
          group_count <= group_count + 6'd1;
        else if (!soc_seen && !core_seen) begin
          group_pending <= 1'b0;
          core_pending  <= 1'b0;
        end
      end else begin
        group_count <= '0;
      end

      group_hold <= group_pending && &held && group_count != '1;
      core_hold  <= core_pending && &held && group_count != '1;
    end
  end

  // port drop sequence
  for (genvar port = 0; port < 4; port++) begin : lane
    logic       wanted;
    logic [5:0] hold_count;
    logic [DRAIN_TIMEOUT_BITS:0] drain_timer;

    assign wanted = group_pending || soc_seen || core_seen || tx_seen[port]
                 || command_seen[port] || link_seen[port] || clock_seen[port];

    always_ff @(posedge core_clk) begin
      if (core_power_rst) begin
        state[port]      <= P_RUN;
        hold_count       <= '0;
        drain_timer      <= '0;
        drain_cut[port]     <= 1'b0;
        drain_timeout[port] <= 1'b0;
        port_drop[port]  <= 1'b0;
        port_cause[port] <= 1'b0;
        port_dropping[port] <= 1'b0;
      end else begin
        case (state[port])
          P_RUN:   if (wanted) state[port] <= P_CLOSE;
          // A descriptor that reached the queue before the gate closed is still taken as
          // usual if the port is idle, which keeps the queue in bus order with the drop.
          P_CLOSE: begin
            if (gate_seen[port] && hold_count != 6'd31) hold_count <= hold_count + 6'd1;
            if (hold_count == 6'd31) begin
              hold_count  <= '0;
              state[port] <= P_DRAIN;
            end
          end
          // Time-out: the channel stops taking requests, and 64 cycles after it is
          // empty every read the port issued has been answered (DR-32).
          P_DRAIN: begin
            if (!drain_timer[DRAIN_TIMEOUT_BITS])
              drain_timer <= drain_timer + 1'b1;
            else
              drain_cut[port] <= 1'b1;

            if (drain_cut[port] && channel_empty[port])
              hold_count <= hold_count + 6'd1;
            else
              hold_count <= '0;

            if (port_drained[port]) begin
              hold_count  <= '0;
              state[port] <= P_HOLD;
            end else if (hold_count == '1) begin
              hold_count          <= '0;
              drain_timeout[port] <= !drain_timeout[port];
              state[port]         <= P_HOLD;
            end
          end
          default: begin
            if (hold_count != '1) hold_count <= hold_count + 6'd1;
            if (hold_count == '1 && !wanted) begin
              hold_count      <= '0;
              drain_timer     <= '0;
              drain_cut[port] <= 1'b0;
              state[port]     <= P_RUN;
            end
          end
        endcase
        port_drop[port]  <= state[port] == P_DRAIN;
        port_cause[port] <= state[port] == P_HOLD;
        // crosses to the host clock, where a decode of the state could glitch
        port_dropping[port] <= state[port] != P_RUN;
      end
    end

    assign held[port] = state[port] == P_HOLD;
  end

  // Synchronizers. The port and group causes are core registers, so each reaches the
  // other domains without a glitch.
  logic [3:0] port_reset_cause, rx_cause;
  logic       cfg_cause, core_cause;

  assign cfg_cause  = everything || group_hold;
  assign core_cause = everything || core_hold;

  logic cfg_host_synced, cfg_core_synced, core_synced;

  reset_sync cfg_host_sync (.clk(host_clk), .rst_async(cfg_cause),  .rst(cfg_host_synced));
  reset_sync cfg_core_sync (.clk(core_clk), .rst_async(cfg_cause),  .rst(cfg_core_synced));
  reset_sync core_sync     (.clk(core_clk), .rst_async(core_cause), .rst(core_synced));

  reset_copy cfg_host_copy  (.clk(host_clk), .cause(cfg_cause),  .rst_in(cfg_host_synced), .rst(cfg_host_rst));
  reset_copy cfg_core_copy  (.clk(core_clk), .cause(cfg_cause),  .rst_in(cfg_core_synced), .rst(cfg_core_rst));
  reset_copy store_copy     (.clk(core_clk), .cause(cfg_cause),  .rst_in(cfg_core_synced), .rst(store_rst));
  reset_copy core_copy      (.clk(core_clk), .cause(core_cause), .rst_in(core_synced),     .rst(core_rst));

  for (genvar port = 0; port < 4; port++) begin : domain
    assign port_reset_cause[port] = everything || port_cause[port];
    assign rx_cause[port]         = port_reset_cause[port] || rx_reset_request[port] || clock_lost[port];

    logic port_host_synced, port_core_synced, port_tx_synced, rx_synced, rx_host_synced;

    reset_sync port_host_sync (.clk(host_clk),     .rst_async(port_reset_cause[port]), .rst(port_host_synced));
    reset_sync port_core_sync (.clk(core_clk),     .rst_async(port_reset_cause[port]), .rst(port_core_synced));
    reset_sync port_tx_sync   (.clk(tx_clk),       .rst_async(port_reset_cause[port]), .rst(port_tx_synced));
    reset_sync rx_sync        (.clk(rx_clk[port]), .rst_async(rx_cause[port]),         .rst(rx_synced));
    reset_sync rx_host_sync   (.clk(host_clk),     .rst_async(rx_cause[port]),         .rst(rx_host_synced));

    // host side: lane logic in the host interface's column, queues at their block RAMs
    reset_copy lane_copy  (.clk(host_clk), .cause(port_reset_cause[port]), .rst_in(port_host_synced), .rst(port_host_rst[port]));
    reset_copy queue_copy (.clk(host_clk), .cause(port_reset_cause[port]), .rst_in(port_host_synced), .rst(queue_host_rst[port]));

    // core pipeline quadrants
    reset_copy front_copy  (.clk(core_clk), .cause(port_reset_cause[port]), .rst_in(port_core_synced), .rst(port_core_rst[port]));
    reset_copy cipher_copy (.clk(core_clk), .cause(port_reset_cause[port]), .rst_in(port_core_synced), .rst(port_cipher_rst[port]));
    reset_copy packer_copy (.clk(core_clk), .cause(port_reset_cause[port]), .rst_in(port_core_synced), .rst(port_packer_rst[port]));
    reset_copy back_copy   (.clk(core_clk), .cause(port_reset_cause[port]), .rst_in(port_core_synced), .rst(port_back_rst[port]));

    reset_copy tx_copy      (.clk(tx_clk),       .cause(port_reset_cause[port]), .rst_in(port_tx_synced), .rst(port_tx_rst[port]));
    reset_copy rx_copy      (.clk(rx_clk[port]), .cause(rx_cause[port]),         .rst_in(rx_synced),      .rst(rx_rst[port]));
    reset_copy rx_host_copy (.clk(host_clk),     .cause(rx_cause[port]),         .rst_in(rx_host_synced), .rst(rx_host_rst[port]));

    // The receive FIFO's ready leaves the port's half of the die, and one host reset
    // register could not reach all four in a host cycle. Each port gets its own copy, which
    // asserts with the host or receive cause and releases a cycle after its synchronizers,
    // the same depth as the reset tree's copies. Both causes set it asynchronously, so the
    // ready also drops while the receive clock is stopped.
    logic gate_cause, gate_rst;

    assign gate_cause = host_cause || rx_cause[port];

    always_ff @(posedge host_clk or posedge gate_cause) begin
      if (gate_cause)
        gate_rst <= 1'b1;
      else
        gate_rst <= host_synced || rx_host_synced;
    end

    assign receive_gate_rst[port] = gate_rst;
  end
endmodule
