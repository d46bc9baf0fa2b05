// Four-port NVMe/TLS transmit image on the LFE5U-85F
module nic_top #(
  parameter int DRAIN_TIMEOUT_BITS = 22
) (
  input  logic        ref_clk_25,
  input  logic        sys_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  inout  wire  [63:0] hb_data,
  inout  wire  [7:0]  hb_parity,
  input  logic        hb_hvalid,
  input  logic        hb_grant,
  output logic        hb_req,
  output logic        hb_ivalid,
  output logic        hb_ready,
  output logic        hb_irq,
  output logic [3:0]  rgmii_txc,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  input  logic [3:0]  rgmii_rxc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  output logic [3:0]  phy_rst_n,
  input  logic [3:0]  phy_int_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [3:0]  led_n,
  output logic        programn_drive,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wpn,
  output logic        flash_holdn
);
  // clocks
  logic tx_clk, core_clk, mgmt_clk, host_clock;
  logic core_locked, host_locked;

  clocks clock_generation (
    .ref_clk_25  (ref_clk_25),
    .host_clk_pin(host_clk),
    .tx_clk      (tx_clk),
    .core_clk    (core_clk),
    .mgmt_clk    (mgmt_clk),
    .host_clk    (host_clock),
    .core_locked (core_locked),
    .host_locked (host_locked)
  );

  // Domain reset requests without a pin. They stay low in the image and give the
  // testbench one net per domain to force.
  logic       core_reset_request, mgmt_reset_request;
  logic [3:0] tx_reset_request, rx_reset_request;

  assign core_reset_request = 1'b0;
  assign mgmt_reset_request = 1'b0;
  assign tx_reset_request   = '0;
  assign rx_reset_request   = '0;

  logic       host_rst, mgmt_host_rst, cfg_host_rst, cfg_core_rst, store_rst, core_rst, mgmt_rst, mgmt_power_rst;
  logic       host_power_rst, core_power_rst, tx_power_rst;
  logic [3:0] host_lane_rst, port_host_rst, queue_host_rst, port_tx_rst, rx_rst, rx_host_rst, receive_gate_rst;
  logic [3:0] port_core_rst, port_cipher_rst, port_packer_rst, port_back_rst;
  logic [3:0] drop_request, port_up, link_lost, clock_lost, gate_closed, port_drained;
  logic [3:0] port_drop, port_dropping, channel_empty, drain_cut, drain_timeout;

  resets #(.DRAIN_TIMEOUT_BITS(DRAIN_TIMEOUT_BITS)) reset_tree (
    .sys_rst_n         (sys_rst_n),
    .host_rst_n        (host_rst_n),
    .core_locked       (core_locked),
    .host_locked       (host_locked),
    .core_reset_request(core_reset_request),
    .mgmt_reset_request(mgmt_reset_request),
    .tx_reset_request  (tx_reset_request),
    .rx_reset_request  (rx_reset_request),
    .drop_request      (drop_request),
    .link_lost         (link_lost),
    .clock_lost        (clock_lost),
    .gate_closed       (gate_closed),
    .port_drained      (port_drained),
    .channel_empty     (channel_empty),
    .host_clk          (host_clock),
    .core_clk          (core_clk),
    .tx_clk            (tx_clk),
    .mgmt_clk          (mgmt_clk),
    .rx_clk            (rgmii_rxc),
    .host_rst          (host_rst),
    .host_lane_rst     (host_lane_rst),
    .mgmt_host_rst     (mgmt_host_rst),
    .host_power_rst    (host_power_rst),
    .core_power_rst    (core_power_rst),
    .tx_power_rst      (tx_power_rst),
    .cfg_host_rst      (cfg_host_rst),
    .cfg_core_rst      (cfg_core_rst),
    .store_rst         (store_rst),
    .core_rst          (core_rst),
    .mgmt_rst          (mgmt_rst),
    .mgmt_power_rst    (mgmt_power_rst),
    .port_host_rst     (port_host_rst),
    .queue_host_rst    (queue_host_rst),
    .port_core_rst     (port_core_rst),
    .port_cipher_rst   (port_cipher_rst),
    .port_packer_rst   (port_packer_rst),
    .port_back_rst     (port_back_rst),
    .port_tx_rst       (port_tx_rst),
    .rx_rst            (rx_rst),
    .rx_host_rst       (rx_host_rst),
    .receive_gate_rst  (receive_gate_rst),
    .port_drop         (port_drop),
    .port_dropping     (port_dropping),
    .drain_cut         (drain_cut),
    .drain_timeout     (drain_timeout)
  );

  // host interface
  logic [3:0]        desc_valid, desc_ready, stage_valid, stage_ready, stage_header;
  logic [3:0][63:0]  desc_header, stage_data;
  logic [3:0][191:0] desc_body, cpl_message;
  logic [3:0][15:0]  desc_stamp;
  logic [3:0]        cpl_valid, cpl_ready;
  logic [3:0][4:0]   cpl_taken;
  logic [3:0][47:0]  port_mac;
  logic [3:0][31:0]  record_limit;
  logic              cfg_valid, cfg_ready, cfg_slot, cfg_done_slot;
  logic [9:0]        cfg_conn;
  logic [3:0]        cfg_word;
  logic [63:0]       cfg_data;
  logic              cfg_done_valid, cfg_done_refused;
  logic [9:0]        cfg_done_conn;
  logic [3:0]        cfg_done_word;
  logic [15:0]       cfg_done_count;
  logic              scrub_enable, inject_valid, inject_slot;
  logic [5:0]        binding_select;
  logic [19:0]       binding_value;
  logic [9:0]        inject_conn;
  logic [3:0]        inject_word;
  logic [71:0]       inject_mask;
  logic [31:0]       corrected_count, uncorrected_count;
  logic [15:0]       injected_count;
  logic [3:0]        up_valid, up_ready, up_last;
  logic [3:0][63:0]  up_data;
  logic [3:0][31:0]  rx_dropped, frames_sent;
  logic [3:0]        rx_clock_present, phy_link, poll_loss_toggle;
  logic [1:0]        mdio_command_valid, mdio_command_ready, mdio_result_valid;
  logic [1:0][28:0]  mdio_command;
  logic [1:0][18:0]  mdio_result;
  logic              flash_command_valid, flash_command_ready, flash_word_valid, flash_word_ready;
  logic              flash_words_open;
  logic              flash_result_valid, reboot_request;
  logic [48:0]       flash_command;
  logic [63:0]       flash_word;
  logic [69:0]       flash_result;

  host_if host_interface (
    .host_clk         (host_clock),
    .host_rst         (host_rst),
    .host_power_rst   (host_power_rst),
    .host_lane_rst    (host_lane_rst),
    .port_host_rst    (port_host_rst),
    .queue_host_rst   (queue_host_rst),
    .receive_gate_rst (receive_gate_rst),
    .cfg_host_rst     (cfg_host_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_power_rst   (core_power_rst),
    .port_core_rst    (port_core_rst),
    .cfg_core_rst     (cfg_core_rst),
    .tx_clk           (tx_clk),
    .tx_rst           (port_tx_rst),
    .tx_power_rst     (tx_power_rst),
    .core_locked      (core_locked),
    .host_locked      (host_locked),
    .hb_data          (hb_data),
    .hb_parity        (hb_parity),
    .hb_hvalid        (hb_hvalid),
    .hb_grant         (hb_grant),
    .hb_req           (hb_req),
    .hb_ivalid        (hb_ivalid),
    .hb_ready         (hb_ready),
    .hb_irq           (hb_irq),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_header      (desc_header),
    .desc_body        (desc_body),
    .desc_stamp       (desc_stamp),
    .stage_valid      (stage_valid),
    .stage_ready      (stage_ready),
    .stage_data       (stage_data),
    .stage_header     (stage_header),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_message      (cpl_message),
    .port_mac         (port_mac),
    .record_limit     (record_limit),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_conn         (cfg_conn),
    .cfg_word         (cfg_word),
    .cfg_slot         (cfg_slot),
    .cfg_data         (cfg_data),
    .cfg_done_valid   (cfg_done_valid),
    .cfg_done_refused (cfg_done_refused),
    .cfg_done_conn    (cfg_done_conn),
    .cfg_done_word    (cfg_done_word),
    .cfg_done_slot    (cfg_done_slot),
    .binding_select   (binding_select),
    .binding_value    (binding_value),
    .scrub_enable     (scrub_enable),
    .inject_valid     (inject_valid),
    .inject_slot      (inject_slot),
    .inject_conn      (inject_conn),
    .inject_word      (inject_word),
    .inject_mask      (inject_mask),
    .corrected_count  (corrected_count),
    .uncorrected_count(uncorrected_count),
    .injected_count   (injected_count),
    .drain_timeout    (drain_timeout),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_data          (up_data),
    .up_last          (up_last),
    .up_reset         (rx_host_rst),
    .rx_dropped       (rx_dropped),
    .frames_sent      (frames_sent),
    .drop_request     (drop_request),
    .port_dropping    (port_dropping),
    .gate_closed      (gate_closed),
    .cpl_taken        (cpl_taken),
    .rx_clock_present (rx_clock_present),
    .phy_link         (phy_link),
    .poll_loss_toggle (poll_loss_toggle),
    .port_up          (port_up),
    .mdio_command_valid (mdio_command_valid),
    .mdio_command_ready (mdio_command_ready),
    .mdio_command       (mdio_command),
    .mdio_result_valid  (mdio_result_valid),
    .mdio_result        (mdio_result),
    .flash_command_valid(flash_command_valid),
    .flash_command_ready(flash_command_ready),
    .flash_command      (flash_command),
    .flash_word_valid   (flash_word_valid),
    .flash_word_ready   (flash_word_ready),
    .flash_words_open   (flash_words_open),
    .flash_word         (flash_word),
    .flash_result_valid (flash_result_valid),
    .flash_result       (flash_result),
    .reboot_request     (reboot_request)
  );

  // ports
  logic [3:0]       ctx_req_valid, ctx_req_ready, ctx_req_write;
  logic [3:0][9:0]  ctx_req_conn;
  logic [3:0][3:0]  ctx_req_word;
  logic [3:0][63:0] ctx_req_wdata;
  logic [3:0][2:0]  ctx_req_op, store_req_op;
  logic [3:0]       ctx_rsp_valid, ctx_rsp_uncorrectable;
  logic [3:0][63:0] ctx_rsp_data;
  logic [3:0]       store_req_valid, store_req_ready, store_req_write;
  logic [3:0][9:0]  store_req_conn;
  logic [3:0][3:0]  store_req_word;
  logic [3:0][63:0] store_req_wdata;
  logic [3:0]       store_rsp_valid, store_rsp_uncorrectable;
  logic [3:0][63:0] store_rsp_data;

  for (genvar port = 0; port < 4; port++) begin : lane
    logic        run_valid, run_ready;
    logic [1:0]  run_kind;
    logic [47:0] run_dst_mac;
    logic [31:0] run_src_ip, run_dst_ip, run_sequence, run_ack;
    logic [15:0] run_src_port, run_dst_port, run_window;
    logic [10:0] run_mss;
    logic [3:0]  run_tag;
    logic [15:0] run_tci;
    logic        run_tag_present;
    logic [5:0]  run_dscp;
    logic        ackupd_valid, ackupd_ready;
    logic [3:0]  ackupd_tag;
    logic [31:0] ackupd_offset, ackupd_ack;
    logic [15:0] ackupd_window;
    logic        ws_valid, ws_ready, ws_last, ws_abandon, ws_record_end;
    logic [31:0] ws_data;
    logic [2:0]  ws_count;
    logic [6:0]  records_landed, records_lost;
    logic        loss_pending;
    logic        flush, back_idle, channel_idle, request_ready;
    logic [2:0]  channel_count;

    // Requests in the channel, from the port's handshake to the store's grant
    always_ff @(posedge core_clk) begin
      if (port_back_rst[port])
        channel_count <= '0;
      else
        channel_count <= channel_count + 3'(ctx_req_valid[port] && ctx_req_ready[port])
                                       - 3'(store_req_valid[port] && store_req_ready[port]);
    end

    assign channel_idle        = channel_count == '0 && !ctx_req_valid[port];
    assign channel_empty[port] = channel_count == '0;

    // A drain time-out stops the channel, so the port's reset never cuts a request in it.
    logic request_open;

    assign request_open        = !drain_cut[port];
    assign ctx_req_ready[port] = request_ready && request_open;

    tx_port #(.PORT(port)) transmit (
      .clk                  (core_clk),
      .rst                  (port_core_rst[port]),
      .cipher_rst           (port_cipher_rst[port]),
      .packer_rst           (port_packer_rst[port]),
      .back_rst             (port_back_rst[port]),
      .drop                 (port_drop[port]),
      .drained              (port_drained[port]),
      .flush                (flush),
      .cpl_taken            (cpl_taken[port]),
      .channel_idle         (channel_idle),
      .back_idle            (back_idle),
      .desc_valid           (desc_valid[port]),
      .desc_ready           (desc_ready[port]),
      .desc_header          (desc_header[port]),
      .desc_body            (desc_body[port]),
      .desc_stamp           (desc_stamp[port]),
      .stage_valid          (stage_valid[port]),
      .stage_ready          (stage_ready[port]),
      .stage_data           (stage_data[port]),
      .stage_header         (stage_header[port]),
      .cpl_valid            (cpl_valid[port]),
      .cpl_ready            (cpl_ready[port]),
      .cpl_message          (cpl_message[port]),
      .ctx_req_valid        (ctx_req_valid[port]),
      .ctx_req_ready        (ctx_req_ready[port]),
      .ctx_req_write        (ctx_req_write[port]),
      .ctx_req_conn         (ctx_req_conn[port]),
      .ctx_req_word         (ctx_req_word[port]),
      .ctx_req_wdata        (ctx_req_wdata[port]),
      .ctx_req_op           (ctx_req_op[port]),
      .ctx_rsp_valid        (ctx_rsp_valid[port]),
      .ctx_rsp_data         (ctx_rsp_data[port]),
      .ctx_rsp_uncorrectable(ctx_rsp_uncorrectable[port]),
      .cfg_done_count       (cfg_done_count),
      .record_limit         (record_limit[port]),
      .run_valid            (run_valid),
      .run_ready            (run_ready),
      .run_kind             (run_kind),
      .run_dst_mac          (run_dst_mac),
      .run_src_ip           (run_src_ip),
      .run_dst_ip           (run_dst_ip),
      .run_src_port         (run_src_port),
      .run_dst_port         (run_dst_port),
      .run_sequence         (run_sequence),
      .run_ack              (run_ack),
      .run_window           (run_window),
      .run_mss              (run_mss),
      .run_tag              (run_tag),
      .run_tci              (run_tci),
      .run_tag_present      (run_tag_present),
      .run_dscp             (run_dscp),
      .ackupd_valid         (ackupd_valid),
      .ackupd_ready         (ackupd_ready),
      .ackupd_tag           (ackupd_tag),
      .ackupd_offset        (ackupd_offset),
      .ackupd_ack           (ackupd_ack),
      .ackupd_window        (ackupd_window),
      .ws_valid             (ws_valid),
      .ws_ready             (ws_ready),
      .ws_data              (ws_data),
      .ws_count             (ws_count),
      .ws_last              (ws_last),
      .ws_abandon           (ws_abandon),
      .ws_record_end        (ws_record_end),
      .records_landed       (records_landed),
      .records_lost         (records_lost),
      .loss_pending         (loss_pending)
    );

    tx_back back_end (
      .core_clk     (core_clk),
      .core_rst     (port_back_rst[port]),
      .segmenter_rst(flush),
      .core_idle    (back_idle),
      .tx_clk       (tx_clk),
      .tx_rst       (port_tx_rst[port]),
      .port_mac     (port_mac[port]),
      .run_valid    (run_valid),
      .run_ready    (run_ready),
      .run_kind     (run_kind),
      .run_dst_mac  (run_dst_mac),
      .run_src_ip   (run_src_ip),
      .run_dst_ip   (run_dst_ip),
      .run_src_port (run_src_port),
      .run_dst_port (run_dst_port),
      .run_sequence (run_sequence),
      .run_ack      (run_ack),
      .run_window   (run_window),
      .run_mss      (run_mss),
      .run_tag      (run_tag),
      .run_tci      (run_tci),
      .run_tag_present(run_tag_present),
      .run_dscp     (run_dscp),
      .ackupd_valid (ackupd_valid),
      .ackupd_ready (ackupd_ready),
      .ackupd_tag   (ackupd_tag),
      .ackupd_offset(ackupd_offset),
      .ackupd_ack   (ackupd_ack),
      .ackupd_window(ackupd_window),
      .ws_valid     (ws_valid),
      .ws_ready     (ws_ready),
      .ws_data      (ws_data),
      .ws_count     (ws_count),
      .ws_last      (ws_last),
      .ws_abandon   (ws_abandon),
      .ws_record_end(ws_record_end),
      .records_landed(records_landed),
      .records_lost (records_lost),
      .loss_pending (loss_pending),
      .rgmii_txc    (rgmii_txc[port]),
      .rgmii_txd    (rgmii_txd[4*port +: 4]),
      .rgmii_tx_ctl (rgmii_tx_ctl[port]),
      .frames_sent  (frames_sent[port])
    );

    rx_back #(.PORT(port)) receive (
      .rx_clk      (rgmii_rxc[port]),
      .rx_rst      (rx_rst[port]),
      .rgmii_rxd   (rgmii_rxd[4*port +: 4]),
      .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .host_clk    (host_clock),
      .host_rst    (rx_host_rst[port]),
      .up_valid    (up_valid[port]),
      .up_ready    (up_ready[port]),
      .up_data     (up_data[port]),
      .up_last     (up_last[port]),
      .drop_count  (rx_dropped[port])
    );

    // Context channels, three stages each way. Responses have no backpressure, so the
    // response channel is always ready and its skid entries are removed by synthesis.
    /* verilator lint_off PINCONNECTEMPTY */
    ctx_channel #(.WIDTH(82), .STAGES(3)) request_channel (
      .clk      (core_clk),
      .rst      (port_back_rst[port]),
      .in_valid (ctx_req_valid[port] && request_open),
      .in_ready (request_ready),
      .in_data  ({ctx_req_op[port], ctx_req_write[port], ctx_req_conn[port], ctx_req_word[port],
                  ctx_req_wdata[port]}),
      .out_valid(store_req_valid[port]),
      .out_ready(store_req_ready[port]),
      .out_data ({store_req_op[port], store_req_write[port], store_req_conn[port], store_req_word[port],
                  store_req_wdata[port]})
    );

    ctx_channel #(.WIDTH(65), .STAGES(3)) response_channel (
      .clk      (core_clk),
      .rst      (port_back_rst[port]),
      .in_valid (store_rsp_valid[port]),
      .in_ready (),
      .in_data  ({store_rsp_uncorrectable[port], store_rsp_data[port]}),
      .out_valid(ctx_rsp_valid[port]),
      .out_ready(1'b1),
      .out_data ({ctx_rsp_uncorrectable[port], ctx_rsp_data[port]})
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // context store
  ctx_store #(.PORTS(4)) context_store (
    .clk              (core_clk),
    .rst              (store_rst),
    .power_rst        (core_power_rst),
    .req_valid        (store_req_valid),
    .req_ready        (store_req_ready),
    .req_write        (store_req_write),
    .req_conn         (store_req_conn),
    .req_word         (store_req_word),
    .req_wdata        (store_req_wdata),
    .req_op           (store_req_op),
    .rsp_valid        (store_rsp_valid),
    .rsp_data         (store_rsp_data),
    .rsp_uncorrectable(store_rsp_uncorrectable),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_conn         (cfg_conn),
    .cfg_word         (cfg_word),
    .cfg_slot         (cfg_slot),
    .cfg_data         (cfg_data),
    .cfg_done_valid   (cfg_done_valid),
    .cfg_done_refused (cfg_done_refused),
    .cfg_done_conn    (cfg_done_conn),
    .cfg_done_word    (cfg_done_word),
    .cfg_done_slot    (cfg_done_slot),
    .cfg_done_count   (cfg_done_count),
    .binding_select   (binding_select),
    .binding_value    (binding_value),
    .scrub_enable     (scrub_enable),
    .inject_valid     (inject_valid),
    .inject_slot      (inject_slot),
    .inject_conn      (inject_conn),
    .inject_word      (inject_word),
    .inject_mask      (inject_mask),
    .corrected_count  (corrected_count),
    .uncorrected_count(uncorrected_count),
    .injected_count   (injected_count)
  );

  // management
  management management_block (
    .clk             (mgmt_clk),
    .rst             (mgmt_rst),
    .power_rst       (mgmt_power_rst),
    .host_clk        (host_clock),
    .host_rst        (mgmt_host_rst),
    .host_power_rst  (host_power_rst),
    .rx_clk          (rgmii_rxc),
    .phy_int_n       (phy_int_n),
    .port_up         (port_up),
    .rx_clock_present(rx_clock_present),
    .phy_link        (phy_link),
    .link_lost       (link_lost),
    .clock_lost      (clock_lost),
    .poll_loss_toggle(poll_loss_toggle),
    .phy_rst_n       (phy_rst_n),
    .led_n           (led_n),
    .mdc             (mdc),
    .mdio            (mdio),
    .programn_drive  (programn_drive),
    .flash_csn       (flash_csn),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso),
    .flash_wpn       (flash_wpn),
    .flash_holdn     (flash_holdn),
    .mdio_command_valid (mdio_command_valid),
    .mdio_command_ready (mdio_command_ready),
    .mdio_command       (mdio_command),
    .mdio_result_valid  (mdio_result_valid),
    .mdio_result        (mdio_result),
    .flash_command_valid(flash_command_valid),
    .flash_command_ready(flash_command_ready),
    .flash_command      (flash_command),
    .flash_word_valid   (flash_word_valid),
    .flash_word_ready   (flash_word_ready),
    .flash_words_open   (flash_words_open),
    .flash_word         (flash_word),
    .flash_result_valid (flash_result_valid),
    .flash_result       (flash_result),
    .reboot_request     (reboot_request)
  );
endmodule
