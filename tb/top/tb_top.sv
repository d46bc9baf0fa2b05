// Top-level testbench of nic_top: stimulus file in, capture file out
`timescale 1ns / 1ps

module tb_top;
  localparam int PORTS = 4;
  localparam int DESCRIPTOR_CREDIT = 128;
  localparam int STAGING_CREDIT = 2049;
  localparam int REGISTER_LIMIT = 16;
  localparam int WRITE_HOLD_CYCLES = 64;
  localparam int GRANT_LIMIT = 256;
  localparam int HOST_BUS_CELLS = 72;
  localparam realtime QUIET_NS = 20000.0;
  localparam realtime CLOCK_TO_OUT_NS = 1.0;
  localparam logic [23:0] CONTROL_ADDRESS = 24'h000004;
  localparam logic [23:0] ECC_INJECT_ADDRESS = 24'h000007;
  localparam int PARITY_RESPONSE_CYCLES = 64;

  // settings, from C lines
  int      stall_percent = 0;
  int      grant_latency = 8;
  real     host_ppm = -40.0;
  real     rx_ppm [PORTS] = '{50.0, -50.0, 80.0, -80.0};
  real     rx_drift [PORTS] = '{20.0, 20.0, 20.0, 20.0};
  longint  timeout_us = 1000;
  int      mdio_writes_expected [2] = '{-1, -1};
  int      mdc_spread = 0;
  int      tag_window = 0;
  int      store_aim = -1;
  longint  ecc_preload = 0;
  int      drain_timeout_needed = -1;
  int      ack_limit = 0;
  bit      drop_updates = 1'b0;

  // the drain time-out the image was built with, 2^N core cycles
`ifdef TB_DRAIN_TIMEOUT_BITS
  localparam int DRAIN_TIMEOUT_BUILT = `TB_DRAIN_TIMEOUT_BITS;
`else
  localparam int DRAIN_TIMEOUT_BUILT = 22;
`endif
  int      staging_credit = STAGING_CREDIT;

  // capture file
  int cap_file = 0;
  int fault_count = 0;

  function automatic void capture(string line);
    if (cap_file != 0) $fdisplay(cap_file, "%s", line);
  endfunction

  function automatic void fault(string where, string text);
    fault_count++;
    capture($sformatf("F %s %s", where, text));
    $display("[%0.3f us] F %s %s", $realtime / 1000.0, where, text);
  endfunction

  // pins
  logic        ref_clk_25 = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic        host_clk = 1'b0;
  logic        host_rst_n = 1'b0;
  tri   [63:0] hb_data;
  tri   [7:0]  hb_parity;
  logic        hb_hvalid = 1'b0;
  logic        hb_grant = 1'b0;
  wire         hb_req;
  wire         hb_ivalid;
  wire         hb_ready;
  wire         hb_irq;
  wire  [3:0]  rgmii_txc;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [3:0]  rgmii_rxc;
  wire  [15:0] rgmii_rxd;
  wire  [3:0]  rgmii_rx_ctl;
  wire  [3:0]  phy_rst_n;
  logic [3:0]  phy_int_n = 4'hF;
  wire  [1:0]  mdc;
  tri1  [1:0]  mdio;
  wire  [3:0]  led_n;
  wire         programn_drive;
  wire         flash_csn;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wpn;
  wire         flash_holdn;

  logic        host_drive = 1'b0;
  logic [63:0] host_data = '0;
  logic [7:0]  host_parity = '0;

  assign hb_data = host_drive ? host_data : 64'bz;
  assign hb_parity = host_drive ? host_parity : 8'bz;

  // The smoke set builds the shorter drain time-out, so that a case can reach it.
`ifdef TB_DRAIN_TIMEOUT_BITS
  nic_top #(.DRAIN_TIMEOUT_BITS(`TB_DRAIN_TIMEOUT_BITS)) dut (
`else
  nic_top dut (
`endif
    .ref_clk_25     (ref_clk_25),
    .sys_rst_n      (sys_rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .hb_data        (hb_data),
    .hb_parity      (hb_parity),
    .hb_hvalid      (hb_hvalid),
    .hb_grant       (hb_grant),
    .hb_req         (hb_req),
    .hb_ivalid      (hb_ivalid),
    .hb_ready       (hb_ready),
    .hb_irq         (hb_irq),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .phy_rst_n      (phy_rst_n),
    .phy_int_n      (phy_int_n),
    .mdc            (mdc),
    .mdio           (mdio),
    .led_n          (led_n),
    .programn_drive (programn_drive),
    .flash_csn      (flash_csn),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .flash_wpn      (flash_wpn),
    .flash_holdn    (flash_holdn)
  );

  bind BB tb_bb_probe probe (.T(T));

  // messages sent right behind a drop write, and the headers the gate check saw refused
  int      gate_refusals = 0;
  int      behind_placed = 0;

  // reset checks at the crossings and pins, and the context shadow
`ifdef TB_RESET_CHECKS
  bind async_fifo tb_reset_checks_fifo reset_check (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready));
  bind handshake_sync tb_reset_checks_handshake reset_check (
    .src_clk(src_clk), .src_rst(src_rst), .src_valid(src_valid), .src_ready(src_ready),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid));
  bind segment_buffer tb_reset_checks_segment reset_check (
    .core_clk(core_clk), .core_rst(core_rst), .write_enable(write_enable), .commit(commit),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .read_enable(read_enable), .frame_done(frame_done));
  bind rx_fifo tb_reset_checks_receive reset_check (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .byte_valid(byte_valid), .frame_end(frame_end),
    .host_clk(host_clk), .host_rst(host_rst), .up_valid(up_valid), .up_ready(up_ready));
  bind handshake_sync tb_handshake_watch #(.FOUR_PHASE(1'b0)) handshake_watch (
    .request(request), .request_seen(request_seen), .ack(ack), .ack_seen(ack_seen));
  bind four_phase_sync tb_handshake_watch #(.FOUR_PHASE(1'b1)) handshake_watch (
    .request(request), .request_seen(request_seen), .ack(ack), .ack_seen(ack_seen));
  bind reset_copy tb_reset_copy_check copy_check (.cause(cause), .rst(rst));
  tb_reset_tree_check reset_tree_check ();
  bind ctx_bank tb_context_shadow context_shadow (
    .clk(clk), .write_enable(write_enable), .write_address(write_address), .write_data(write_data));

  // the gate behind a drop write, and configuration writes against word 9
  bind host_parser tb_gate_watch gate_watch (.*);
  bind ctx_store tb_config_order #(.WORDS(WORDS)) config_order (.*);

  // wait of every port at the context store's arbiter
  bind ctx_store tb_store_wait #(.PORTS(PORTS)) store_wait (
    .clk(clk), .rst(rst), .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op),
    .config_grant(grant[PORTS]), .config_slot(config_slot), .config_word(config_word),
    .grant_scrub(grant_scrub), .grant_inject(grant_inject), .hidden(store_aim.hide[PORTS-1:0]));
  bind ctx_store tb_store_aim store_aim (.clk(clk), .rst(rst));
  bind ctx_store tb_exchange_order #(.PORTS(PORTS)) exchange_order (.*);
  bind ctx_store tb_ecc_preload ecc_preload (.clk(clk), .scrub_enable(scrub_enable));
  bind host_regs tb_irq_check irq_check (.clk(clk), .rst(rst), .irq_cause(irq_cause), .irq_enable(irq_enable));

  for (genvar p = 0; p < PORTS; p++) begin : g_transmit_check
    tb_reset_checks_transmit #(.PORT(p)) reset_check (
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .tx_rst(`TB_TX_RESET_STATE[p]));
  end

  // record completions against the landing or abandon of their records (segmenter state 2 is DATA)
  for (genvar p = 0; p < PORTS; p++) begin : g_record_late
    tb_record_late #(.PORT(p)) record_late (
      .clk(dut.lane[p].transmit.clk), .rst(dut.lane[p].transmit.rst), .drop(dut.lane[p].transmit.drop),
      .flushing(dut.lane[p].transmit.flushing), .ledger_push(dut.lane[p].transmit.ledger_push),
      .outcome(dut.lane[p].transmit.record_done_push), .outcome_abandoned(dut.lane[p].transmit.record_done_abandoned),
      .end_taken(dut.lane[p].back_end.segmenter.take && dut.lane[p].back_end.segmenter.taken_all
                 && dut.lane[p].back_end.segmenter.hold_record_end),
      .segment_commit(dut.lane[p].back_end.segmenter.commit),
      .segment_cut(dut.lane[p].back_end.segmenter.state == 3'd2 && dut.lane[p].back_end.segmenter.hold_valid
                   && dut.lane[p].back_end.segmenter.hold_abandon),
      .record_push(dut.lane[p].transmit.completions.take_record),
      .path_free(dut.lane[p].transmit.completions.can_load));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset_log
    always @(`TB_TX_RESET_STATE[p])
      $display("[%0.3f us] port %0d reset %s", $realtime / 1000.0, p, `TB_TX_RESET_STATE[p] ? "asserted" : "released");
  end

  // Windows a case can name: the MDC phase of each management reset, and the core cycle
  // of port 0's drop against a record completion handed over by its packer
  realtime mdc_rise = 0.0;
  realtime mdc_period = 0.0;
  real     mgmt_reset_phase [$];
  longint  core_cycles = 0;
  longint  tag_cycle = -1000;
  longint  drop_cycle = -1;
  int      tag_before = 0;
  bit      drop_seen = 1'b0;
  int      tag_offset [$];

  always @(posedge mdc[0]) begin
    if (mdc_rise > 0.0 && $realtime - mdc_rise < 1000.0) mdc_period = $realtime - mdc_rise;
    mdc_rise = $realtime;
  end

  always @(posedge `TB_MGMT_RESET_STATE)
    if (mdc_period > 0.0) begin
      mgmt_reset_phase.push_back(($realtime - mdc_rise) / mdc_period);
      $display("[%0.3f us] management reset %0.1f ns after a rise of MDC, %0.2f of its period", $realtime / 1000.0,
               $realtime - mdc_rise, ($realtime - mdc_rise) / mdc_period);
    end

  // The packer can hand over a completion up to the first flushing cycle, so a drop waits
  // 16 core cycles for one and then takes the nearest within 16 on either side.
  always @(posedge dut.core_clk) begin
    core_cycles++;
    if (dut.lane[0].transmit.packer.record_done_push) begin
      if (drop_cycle >= 0 && tag_before > 16) tag_before = int'(core_cycles - drop_cycle);
      tag_cycle = core_cycles;
    end
    if (dut.port_drop[0] && !drop_seen && hb_ready) begin
      drop_cycle = core_cycles;
      tag_before = core_cycles - tag_cycle <= 16 ? int'(tag_cycle - core_cycles) : 1000;
    end
    drop_seen = dut.port_drop[0];
    if (drop_cycle >= 0 && core_cycles - drop_cycle == 16) begin
      tag_offset.push_back(tag_before);
      if (tag_before > 16) $display("[%0.3f us] port 0 drop: no record completion within 16 core cycles", $realtime / 1000.0);
      else $display("[%0.3f us] port 0 drop: record completion %0d core cycles from the drop's arrival", $realtime / 1000.0,
                    tag_before);
      drop_cycle = -1;
    end
  end

  // The management resets must fall into every one of mdc_spread equal parts of the MDC
  // period, and port 0's drops must meet a record completion before, in and after their
  // arrival, within tag_window core cycles.
  function automatic void window_checks();
    int parts [$];
    int part;
    bit early, same, late;
    if (mdc_spread > 0) begin
      for (int index = 0; index < mdc_spread; index++) parts.push_back(0);
      foreach (mgmt_reset_phase[i])
        if (mgmt_reset_phase[i] < 1.0) begin
          part = int'($floor(mgmt_reset_phase[i] * real'(mdc_spread)));
          parts[part] = parts[part] + 1;
        end
      foreach (parts[index])
        if (parts[index] == 0)
          fault("A", $sformatf("window check: no management reset in part %0d of %0d of the MDC period (%0d resets)",
                               index, mdc_spread, mgmt_reset_phase.size()));
    end
    if (gate_refusals < behind_placed)
      fault("-", $sformatf("gate check: %0d messages sent behind a drop write, %0d refused at the closed gate", behind_placed,
                           gate_refusals));
    if (tag_window > 0) begin
      early = 1'b0;
      same = 1'b0;
      late = 1'b0;
      foreach (tag_offset[i]) begin
        if (tag_offset[i] < 0 && tag_offset[i] >= -tag_window) early = 1'b1;
        if (tag_offset[i] == 0) same = 1'b1;
        if (tag_offset[i] > 0 && tag_offset[i] <= tag_window) late = 1'b1;
        if (tag_offset[i] < -tag_window || tag_offset[i] > tag_window)
          fault("0", $sformatf("window check: drop %0d of port 0 missed its window, %s", i + 1, tag_offset[i] > 16 ?
                               "no record completion within 16 core cycles" :
                               $sformatf("the nearest record completion %0d core cycles away", tag_offset[i])));
      end
      if (tag_offset.size() == 0) fault("0", "window check: port 0 was never dropped");
      if (!(early && same && late))
        fault("0", $sformatf("window check: port 0's drops met a record completion before %0d, in %0d, after %0d of their arrival within %0d core cycles",
                             early, same, late, tag_window));
    end
  endfunction

  // A staging beat that meets a full spare register and a full RAM is lost. The credit rule
  // must make this impossible, so it is a fault whatever the case does.
  for (genvar p = 0; p < PORTS; p++) begin : g_staging_check
    int reported = 0;

    always @(posedge host_clk)
      if (dut.host_interface.stage_write[p] && dut.host_interface.lane[p].spare_valid
          && dut.host_interface.lane[p].staging.full && dut.host_interface.lane[p].staging.wr_open) begin
        if (reported == 0)
          fault($sformatf("%0d", p), $sformatf("staging check: beat written into a full staging RAM, %0d beats outstanding",
                                               int'(16'(tb_top.beats_sent[p] - tb_top.beats_taken[p]))));
        reported++;
      end
  end
`endif

`ifdef TB_PLANTS
  tb_reset_plants plants ();
`endif

`ifdef TB_RESET_CHECKS
  tb_register_resets register_check (.host_clk, .hb_req, .hb_ivalid, .hb_data);
  tb_stopped_clock stopped_clock ();
  tb_receive_cut receive_cut ();
`endif

  int   host_bus_cells = 0;
  logic contention_seen = 1'b0;
  logic drive_check = 1'b0;

  // PHYs
  logic [3:0] link_up = 4'hF;
  logic [3:0] rx_hold = 4'h0;

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    tb_rgmii_phy #(.PORT(p)) phy (
      .txc         (rgmii_txc[p]),
      .txd         (rgmii_txd[4*p +: 4]),
      .tx_ctl      (rgmii_tx_ctl[p]),
      .rxc         (rgmii_rxc[p]),
      .rxd         (rgmii_rxd[4*p +: 4]),
      .rx_ctl      (rgmii_rx_ctl[p]),
      .phy_reset_n (phy_rst_n[p]),
      .link_up     (link_up[p] && !rx_hold[p])
    );
  end

  // MDIO PHYs, two per side at addresses 1 and 2
  logic [3:0] mdio_link = 4'hF;
  logic [3:0] mdio_silent = 4'h0;

  for (genvar side = 0; side < 2; side++) begin : g_mdio
    tb_mdio_phy #(.SIDE(side)) bus (
      .mdc    (mdc[side]),
      .mdio   (mdio[side]),
      .link   (mdio_link[2*side +: 2]),
      .silent (mdio_silent[2*side +: 2])
    );
  end

  // configuration flash, its clock taken from the USRMCLK cell
  logic flash_clock = 1'b0;
  int   flash_clock_cells = 0;

  bind USRMCLK tb_usrmclk_probe flash_probe (.USRMCLKI(USRMCLKI), .USRMCLKTS(USRMCLKTS));

  tb_spi_flash flash (
    .sclk  (flash_clock),
    .csn   (flash_csn),
    .mosi  (flash_mosi),
    .miso  (flash_miso),
    .wpn   (flash_wpn),
    .holdn (flash_holdn)
  );

  // PROGRAMN pulses, counted from power-up so that a low level before the
  // image's reset also shows
  localparam realtime PROGRAMN_PULSE_NS = 20000.0;
  localparam realtime PROGRAMN_TOLERANCE_NS = 40.0;

  int      programn_expected = 0;
  int      programn_pulses = 0;
  realtime programn_fall = -1.0;
  realtime reboot_request = -1.0;

  initial begin
    #0.001;
    if (programn_drive !== 1'b1) programn_fall = 0.0;
  end

  always @(negedge programn_drive) if ($realtime > 0.0) begin
    programn_fall = $realtime;
    if (reboot_request >= 0.0)
      $display("[%0.3f us] programn_drive low %0.3f us after the reboot write", $realtime / 1000.0,
               ($realtime - reboot_request) / 1000.0);
  end

  always @(posedge programn_drive) if ($realtime > 0.0 && programn_fall >= 0.0) begin
    programn_pulses++;
    $display("[%0.3f us] programn_drive low for %0.3f us", $realtime / 1000.0, ($realtime - programn_fall) / 1000.0);
    if ($realtime - programn_fall < PROGRAMN_PULSE_NS - PROGRAMN_TOLERANCE_NS ||
        $realtime - programn_fall > PROGRAMN_PULSE_NS + PROGRAMN_TOLERANCE_NS)
      fault("-", $sformatf("programn_drive low for %0.3f us, the interface gives %0.0f us",
                           ($realtime - programn_fall) / 1000.0, PROGRAMN_PULSE_NS / 1000.0));
    programn_fall = -1.0;
  end
  int rx_pushed [PORTS] = '{default: 0};

  function automatic void phy_push(int port, string hex);
    if (port >= 0 && port < PORTS) rx_pushed[port]++;
    case (port)
      0: g_phy[0].phy.push_frame(hex);
      1: g_phy[1].phy.push_frame(hex);
      2: g_phy[2].phy.push_frame(hex);
      3: g_phy[3].phy.push_frame(hex);
      default: fault("-", $sformatf("X line for port %0d", port));
    endcase
  endfunction

  function automatic void phy_stop(int port, realtime duration);
    case (port)
      0: g_phy[0].phy.stop_clock(duration);
      1: g_phy[1].phy.stop_clock(duration);
      2: g_phy[2].phy.stop_clock(duration);
      3: g_phy[3].phy.stop_clock(duration);
      default: ;
    endcase
  endfunction

  // Frame counts of stimulus G lines, each checked as the next descriptor leaves
  typedef struct {
    int port;
    int frames;
  } frame_count_t;
  frame_count_t frame_counts [$];
  int           frame_check_open = 0;
  int           frame_counts_checked = 0;

  // frames whose first byte the PHY has taken, the one on the wire included
  function automatic int frames_begun(int port);
    case (port)
      0: return g_phy[0].phy.frames_seen + int'(g_phy[0].phy.tx_frame);
      1: return g_phy[1].phy.frames_seen + int'(g_phy[1].phy.tx_frame);
      2: return g_phy[2].phy.frames_seen + int'(g_phy[2].phy.tx_frame);
      3: return g_phy[3].phy.frames_seen + int'(g_phy[3].phy.tx_frame);
      default: return 0;
    endcase
  endfunction

  function automatic void check_frame_counts(int descriptor_port, int descriptor);
    while (frame_counts.size() != 0) begin
      frame_count_t expected = frame_counts.pop_front();
      int begun = frames_begun(expected.port);
      frame_counts_checked++;
      if (begun != expected.frames)
        fault($sformatf("%0d", expected.port),
              $sformatf("frame count: port %0d had begun %0d frames when descriptor %0d of port %0d left the host, the case expects %0d",
                        expected.port, begun, descriptor, descriptor_port, expected.frames));
      else
        $display("[%0.3f us] frame count: port %0d had begun %0d frames when descriptor %0d of port %0d left the host",
                 $realtime / 1000.0, expected.port, begun, descriptor, descriptor_port);
    end
  endfunction

  function automatic int phy_pending(int port);
    case (port)
      0: return g_phy[0].phy.pending.size();
      1: return g_phy[1].phy.pending.size();
      2: return g_phy[2].phy.pending.size();
      3: return g_phy[3].phy.pending.size();
      default: return 0;
    endcase
  endfunction

  function automatic bit phy_idle(int port);
    case (port)
      0: return !g_phy[0].phy.in_frame && g_phy[0].phy.gap_left == 0;
      1: return !g_phy[1].phy.in_frame && g_phy[1].phy.gap_left == 0;
      2: return !g_phy[2].phy.in_frame && g_phy[2].phy.gap_left == 0;
      3: return !g_phy[3].phy.in_frame && g_phy[3].phy.gap_left == 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void phy_rate(int port, bit start);
    case (port)
      0: if (start) g_phy[0].phy.rate_start(); else g_phy[0].phy.rate_end();
      1: if (start) g_phy[1].phy.rate_start(); else g_phy[1].phy.rate_end();
      2: if (start) g_phy[2].phy.rate_start(); else g_phy[2].phy.rate_end();
      3: if (start) g_phy[3].phy.rate_start(); else g_phy[3].phy.rate_end();
      default: ;
    endcase
  endfunction

  function automatic bit phys_busy();
    return g_phy[0].phy.busy() || g_phy[1].phy.busy() || g_phy[2].phy.busy() || g_phy[3].phy.busy();
  endfunction

  function automatic realtime last_activity();
    realtime latest;
    latest = last_upstream;
    if (g_phy[0].phy.last_transmit_start > latest) latest = g_phy[0].phy.last_transmit_start;
    if (g_phy[1].phy.last_transmit_start > latest) latest = g_phy[1].phy.last_transmit_start;
    if (g_phy[2].phy.last_transmit_start > latest) latest = g_phy[2].phy.last_transmit_start;
    if (g_phy[3].phy.last_transmit_start > latest) latest = g_phy[3].phy.last_transmit_start;
    if (g_phy[0].phy.last_receive_end > latest) latest = g_phy[0].phy.last_receive_end;
    if (g_phy[1].phy.last_receive_end > latest) latest = g_phy[1].phy.last_receive_end;
    if (g_phy[2].phy.last_receive_end > latest) latest = g_phy[2].phy.last_receive_end;
    if (g_phy[3].phy.last_receive_end > latest) latest = g_phy[3].phy.last_receive_end;
    return latest;
  endfunction

  // stimulus storage
  byte         control_kind [$];
  int          control_port [$];
  int          control_first [$];
  logic [63:0] control_beats [$];
  string       control_text [$];
  int          control_hold [$];
  int          control_ordinal [$];
  int          exchange_connection [int];
  logic [63:0] burst_beats [PORTS][$];
  int          burst_length [PORTS][$];

  // stimulus numbers are hex, with an optional 0x and sign
  bit parse_error = 1'b0;

  function automatic longint parse_number(string text);
    longint value;
    int position;
    bit negative;
    byte character;
    value = 0;
    position = 0;
    negative = 1'b0;
    if (text.len() > 0 && text.getc(0) == "-") begin
      negative = 1'b1;
      position = 1;
    end
    if (text.len() > position + 1 && text.getc(position) == "0" &&
        (text.getc(position + 1) == "x" || text.getc(position + 1) == "X")) position += 2;
    if (position >= text.len()) parse_error = 1'b1;
    for (int i = position; i < text.len(); i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9") value = value * 16 + (character - "0");
      else if (character >= "a" && character <= "f") value = value * 16 + (character - "a" + 10);
      else if (character >= "A" && character <= "F") value = value * 16 + (character - "A" + 10);
      else parse_error = 1'b1;
    end
    return negative ? -value : value;
  endfunction

  string tokens[$];

  function automatic void split(string line);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == " " || line.getc(i) == "\t" ||
          line.getc(i) == "\n" || line.getc(i) == "\r") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit is_hex(string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (!(character >= "0" && character <= "9") && !(character >= "a" && character <= "f") &&
          !(character >= "A" && character <= "F")) return 1'b0;
    end
    return 1'b1;
  endfunction

  // C KEY VALUE, or C KEY PORT VALUE for the receive clock settings
  function automatic void apply_setting(string key, string port_text, string value);
    int port;
    port = 0;
    if (key == "protect") begin
      if (port_text.len() == 0) parse_error = 1'b1;
      else begin
        flash.protect_start.push_back(int'(parse_number(port_text)));
        flash.protect_end.push_back(int'(parse_number(value)));
      end
      return;
    end
    if (port_text.len() != 0) begin
      port = int'(parse_number(port_text));
      if (port < 0 || port >= PORTS || (key != "rxppm" && key != "drift" && key != "mdio_writes") ||
          (key == "mdio_writes" && port > 1)) parse_error = 1'b1;
    end else if (key == "rxppm" || key == "drift" || key == "mdio_writes") begin
      parse_error = 1'b1;
    end
    if (parse_error) return;
    case (key)
      "stall": stall_percent = int'(parse_number(value));
      "grant": grant_latency = int'(parse_number(value));
      "hostppm": host_ppm = real'(parse_number(value));
      "timeout_us": timeout_us = parse_number(value);
      "flash_commands": flash.expected_commands = int'(parse_number(value));
      "programn": programn_expected = int'(parse_number(value));
      "drain_timeout_bits": drain_timeout_needed = int'(parse_number(value));
      "rxppm": rx_ppm[port] = real'(parse_number(value));
      "drift": rx_drift[port] = real'(parse_number(value));
      "mdio_writes": mdio_writes_expected[port] = int'(parse_number(value));
      "mdc_spread": mdc_spread = int'(parse_number(value));
      "tag_window": tag_window = int'(parse_number(value));
`ifdef TB_RESET_CHECKS
      "register_check": register_check.enabled = parse_number(value) != 0;
      "irq_meets": register_check.meets_needed = int'(parse_number(value));
      "rx_cuts": receive_cut.needed = int'(parse_number(value));
`endif
      "store_aim": store_aim = int'(parse_number(value));
      "ecc_preload": ecc_preload = parse_number(value);
      "ack_limit": ack_limit = int'(parse_number(value));
      "drop_updates": drop_updates = parse_number(value) != 0;
      "refused": refused_needed = int'(parse_number(value));
      default: parse_error = 1'b1;
    endcase
  endfunction

  function automatic void add_control(byte kind, int port, int first, string text);
    control_kind.push_back(kind);
    control_port.push_back(port);
    control_first.push_back(first);
    control_text.push_back(text);
    control_hold.push_back(-1);
    control_ordinal.push_back(0);
  endfunction

  task automatic load_stimulus(string path);
    int file;
    int line_number;
    string line;
    int port;
    int count;
    int bursts_parsed [PORTS];
    int last_descriptor [PORTS];
    int waiting_event [PORTS];
    int waiting_exchange [PORTS];
    logic [63:0] header;
    logic [63:0] payload;
    for (int p = 0; p < PORTS; p++) begin
      bursts_parsed[p] = 0;
      last_descriptor[p] = -1;
      waiting_event[p] = -1;
      waiting_exchange[p] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open stimulus %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split(line);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
      parse_error = 1'b0;
      case (tokens[0])
        "D": begin
          if (tokens.size() != 6) parse_error = 1'b1;
          else begin
            port = int'(parse_number(tokens[1]));
            if (port < 0 || port >= PORTS) parse_error = 1'b1;
            else last_descriptor[port] = control_kind.size();
            add_control("D", port, control_beats.size(), "");
            frame_check_open = 0;
            for (int i = 2; i < 6; i++) control_beats.push_back(64'(parse_number(tokens[i])));
            // a switching CONTROL holds the control stream for the event aimed at its exchange
            header = 64'(parse_number(tokens[2]));
            payload = 64'(parse_number(tokens[3]));
            if (!parse_error && waiting_exchange[port] >= 0 && header[35:32] == 4'd9 && payload[55]) begin
              control_hold[control_kind.size() - 1] = waiting_exchange[port];
              exchange_connection[waiting_exchange[port]] = int'(header[57:48]);
              waiting_exchange[port] = -1;
            end
          end
        end
        "B": begin
          if (tokens.size() < 4) parse_error = 1'b1;
          else begin
            port = int'(parse_number(tokens[1]));
            count = int'(parse_number(tokens[2]));
            if (tokens.size() != count + 4 || port < 0 || port >= PORTS) parse_error = 1'b1;
            else begin
              // an event held for this burst also holds the control stream after its descriptor
              if (waiting_event[port] >= 0) begin
                if (last_descriptor[port] < waiting_event[port]) parse_error = 1'b1;
                else control_hold[last_descriptor[port]] = waiting_event[port];
                waiting_event[port] = -1;
              end
              bursts_parsed[port]++;
              burst_length[port].push_back(count + 1);
              for (int i = 3; i < tokens.size(); i++) burst_beats[port].push_back(64'(parse_number(tokens[i])));
            end
          end
        end
        "R": begin
          if (tokens.size() != 3) parse_error = 1'b1;
          else begin
            add_control("R", 0, control_beats.size(), "");
            control_beats.push_back(64'(parse_number(tokens[1])));
            control_beats.push_back(64'(parse_number(tokens[2])));
          end
        end
        "Q": begin
          if (tokens.size() != 2) parse_error = 1'b1;
          else begin
            add_control("Q", 0, control_beats.size(), "");
            control_beats.push_back(64'(parse_number(tokens[1])));
          end
        end
        "W": begin
          if (tokens.size() != 2) parse_error = 1'b1;
          else add_control("W", int'(parse_number(tokens[1])), 0, "");
        end
        "S": begin
          if (tokens.size() != 1) parse_error = 1'b1;
          else add_control("S", 0, 0, "");
        end
        "E": begin
          if (tokens.size() < 2) parse_error = 1'b1;
          else begin
            line = tokens[0];
            for (int i = 1; i < tokens.size(); i++) line = {line, " ", tokens[i]};
            if (tokens.size() >= 5 && tokens[tokens.size() - 3] == "burst") begin
              port = int'(parse_number(tokens[tokens.size() - 2]));
              count = int'(parse_number(tokens[tokens.size() - 1]));
              if (port < 0 || port >= PORTS || count < 1 || waiting_event[port] >= 0) parse_error = 1'b1;
              else begin
                waiting_event[port] = control_kind.size();
                add_control("E", port, count, line);
                control_ordinal[control_ordinal.size() - 1] = bursts_parsed[port];
              end
            end else if (tokens.size() == 5 && tokens[2] == "exchange") begin
              port = int'(parse_number(tokens[3]));
              count = int'(parse_number(tokens[4]));
              if (port < 0 || port >= PORTS || count < 0 || count > 6 || waiting_exchange[port] >= 0 ||
                  (tokens[1] != "host_reset" && tokens[1] != "core_reset" && tokens[1] != "core_pll_loss" &&
                   tokens[1] != "host_pll_loss"))
                parse_error = 1'b1;
              else waiting_exchange[port] = control_kind.size();
              add_control("E", -1, 0, line);
            end else if (tokens.size() == 5 && tokens[3] == "behind") begin
              // the burst of the latest descriptor waits for the drop write
              port = int'(parse_number(tokens[2]));
              if (tokens[1] != "port_drop" || port < 0 || port >= PORTS ||
                  (tokens[4] != "D" && tokens[4] != "B") || (tokens[4] == "B" && bursts_parsed[port] == 0))
                parse_error = 1'b1;
              else if (tokens[4] == "B") held_burst[port] = bursts_parsed[port] - 1;
              add_control("E", -1, 0, line);
            end else begin
              add_control("E", -1, 0, line);
            end
          end
        end
        "X": begin
          if (tokens.size() != 3 || tokens[2].len() % 2 != 0 || !is_hex(tokens[2])) parse_error = 1'b1;
          else begin
            port = int'(parse_number(tokens[1]));
            if (port < 0 || port >= PORTS) parse_error = 1'b1;
            add_control("X", port, 0, tokens[2]);
          end
        end
        "G": begin
          port = tokens.size() == 3 ? int'(parse_number(tokens[1])) : -1;
          if (port < 0 || port >= PORTS) parse_error = 1'b1;
          else begin
            add_control("G", port, int'(parse_number(tokens[2])), "");
            frame_check_open = line_number;
          end
        end
        "H": begin
          port = tokens.size() == 6 ? int'(parse_number(tokens[1])) : -1;
          if (port < 0 || port >= PORTS) parse_error = 1'b1;
          else holds[port].push_back('{int'(parse_number(tokens[2])), int'(parse_number(tokens[3])),
                                       int'(parse_number(tokens[4])), int'(parse_number(tokens[5]))});
        end
        "C": begin
          if (tokens.size() == 3) apply_setting(tokens[1], "", tokens[2]);
          else if (tokens.size() == 4) apply_setting(tokens[1], tokens[2], tokens[3]);
          else parse_error = 1'b1;
        end
        default: parse_error = 1'b1;
      endcase
      if (parse_error) $fatal(1, "%s:%0d: unparsed stimulus line: %s", path, line_number, line);
    end
    $fclose(file);
    if (frame_check_open != 0) $fatal(1, "%s:%0d: frame count with no descriptor after it", path, frame_check_open);
    for (int p = 0; p < PORTS; p++)
      if (waiting_event[p] >= 0) $fatal(1, "%s: event held for a burst on port %0d that never comes", path, p);
    for (int p = 0; p < PORTS; p++)
      if (waiting_exchange[p] >= 0)
        $fatal(1, "%s: event aimed at an exchange of port %0d, which has no switching CONTROL after it", path, p);
    if (grant_latency < 0 || grant_latency > GRANT_LIMIT)
      $fatal(1, "grant latency %0d is outside the interface limit of %0d cycles", grant_latency, GRANT_LIMIT);
    if (stall_percent < 0 || stall_percent > 99) $fatal(1, "stall setting %0d is outside 0 to 99", stall_percent);
    if (drain_timeout_needed >= 0 && drain_timeout_needed != DRAIN_TIMEOUT_BUILT)
      $fatal(1, "the case needs a drain time-out of 2^%0d core cycles, the image was built with 2^%0d",
             drain_timeout_needed, DRAIN_TIMEOUT_BUILT);
  endtask

  // clocks
  logic clocks_go = 1'b0;

  initial begin
    wait (clocks_go);
    forever begin
      #20.0;
      ref_clk_25 = ~ref_clk_25;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + 4.0 / (1.0 + host_ppm * 1.0e-6);
      #(edge_time - $realtime);
      host_clk = ~host_clk;
    end
  end

  // start
  string stim_path;
  string cap_path;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim=FILE given");
    if (!$value$plusargs("cap=%s", cap_path)) $fatal(1, "no +cap=FILE given");
    trace = $test$plusargs("trace");
    load_stimulus(stim_path);
    void'($value$plusargs("grant=%d", grant_latency));
    cap_file = $fopen(cap_path, "w");
    if (cap_file == 0) $fatal(1, "cannot write capture %s", cap_path);
    for (int p = 0; p < PORTS; p++) begin
      case (p)
        0: begin g_phy[0].phy.ppm = rx_ppm[0]; g_phy[0].phy.drift = rx_drift[0]; end
        1: begin g_phy[1].phy.ppm = rx_ppm[1]; g_phy[1].phy.drift = rx_drift[1]; end
        2: begin g_phy[2].phy.ppm = rx_ppm[2]; g_phy[2].phy.drift = rx_drift[2]; end
        3: begin g_phy[3].phy.ppm = rx_ppm[3]; g_phy[3].phy.drift = rx_drift[3]; end
        default: ;
      endcase
    end
    g_phy[0].phy.clock_enable = 1'b1;
    g_phy[1].phy.clock_enable = 1'b1;
    g_phy[2].phy.clock_enable = 1'b1;
    g_phy[3].phy.clock_enable = 1'b1;
    clocks_go = 1'b1;
    #1000.0;
    sys_rst_n = 1'b1;
  end

  // random idle beats, xorshift with a fixed seed
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [7:0] parity_of(logic [63:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  // The host grants nothing while upstream_held is set, so the image's upstream messages,
  // completions and credit updates included, wait in its queues.
  bit upstream_held = 1'b0;

  // host state
  typedef enum int {OWN_HOST, OWN_COUNTING, OWN_GRANTED, OWN_RETURNING} ownership_t;
  ownership_t ownership = OWN_HOST;
  int grant_count = 0;

  int host_reset_left = 150;
  bit host_reset_pin = 1'b1;
  longint cycle = 0;

  logic [15:0] descriptors_sent [PORTS] = '{default: '0};
  logic [15:0] beats_sent [PORTS] = '{default: '0};
  logic [15:0] descriptors_taken [PORTS] = '{default: '0};
  logic [15:0] beats_taken [PORTS] = '{default: '0};
  int          nonzero_descriptors [PORTS] = '{default: 0};
  int          bursts_started [PORTS] = '{default: 0};
  bit          port_down [PORTS] = '{default: 1'b0};
  bit          up_due [PORTS] = '{default: 1'b0};
  bit          up_written [PORTS] = '{default: 1'b0};
  bit          silent_return [PORTS] = '{default: 1'b0};

  // port-up bits written by the case's own CONTROL writes before the drop report
  bit          up_early [PORTS] = '{default: 1'b0};

  // Zero-count credit updates of every drop, checked against the two that a drop brings
  // (tb drop_updates=1). The count starts at the drop and is judged at the port's next
  // drop and at the end of the case.
  int          drops_counted [PORTS] = '{default: 0};
  int          zero_updates [PORTS] = '{default: 0};
  longint      drop_write_cycle [PORTS] = '{default: 0};
  longint      up_write_cycle [PORTS] = '{default: -1};

  // ACKs still without a completion (tb ack_limit=N): the port's descriptor count that
  // includes each, and the cycle of the credit update that first showed it taken
  logic [15:0] ack_sent [PORTS][$];
  longint      ack_taken [PORTS][$];
  bit          ack_late_reported [PORTS] = '{default: 1'b0};
  int          acks_completed [PORTS] = '{default: 0};
  longint      ack_longest [PORTS] = '{default: 0};

  // Data descriptor completions held by the open record (stimulus H lines): each must not
  // arrive before the port's descriptor that commits that record has been sent. Descriptors
  // are counted from the start of the case, one per D line.
  typedef struct {
    int held;
    int connection;
    int sequence_number;
    int committer;
  } hold_t;
  hold_t       holds [PORTS][$];
  int          descriptors_handed [PORTS] = '{default: 0};
  int          holds_checked [PORTS] = '{default: 0};

  // Descriptors refused at a closed gate complete with PORT_DOWN, sequence number zero and
  // C0 and C1 zero, after every completion of the port's own (interface, Credits). The port's
  // own first completion after a reset also carries sequence number zero, so a completion
  // counts as refused only when the port's last own one was not 255. With tb refused=N the
  // case must bring exactly N, and the port's refused queue must have held all N at once.
  localparam logic [7:0] PORT_DOWN_STATUS = 8'h07;
  int          last_own_sequence [PORTS] = '{default: 255};
  bit          refusing [PORTS] = '{default: 1'b0};
  bit          refused_reported [PORTS] = '{default: 1'b0};
  int          refused_completions [PORTS] = '{default: 0};
  int          refused_peak [PORTS] = '{default: 0};
  int          refused_needed = -1;

  // A link loss with after= drops the pin a set time after the port's next descriptor has
  // left. The host has not foreseen it and goes on sending the descriptors right behind the
  // event, and takes the port as dropped at the next line or at the drop report.
  realtime     loss_delay [PORTS] = '{default: 0.0};
  bit          loss_armed [PORTS] = '{default: 1'b0};
  bit          loss_launched [PORTS] = '{default: 1'b0};
  bit          loss_unseen [PORTS] = '{default: 1'b0};

  // host_rst_n pulses shorter than a host cycle, and the wait for hb_ready after them
  localparam int PULSE_READY_LIMIT = 2500;
  realtime     pulse_ns = 0.0;
  longint      pulse_cycle = -1;
  bit          pulse_low_seen = 1'b0;

  int descriptor_count [PORTS] = '{default: 0};
  int descriptor_done [PORTS] = '{default: 0};
  int config_sent = 0;
  int config_done = 0;
  int reads_sent = 0;
  int reads_done = 0;
  longint write_release [$];

  int control_position = 0;
  int wait_left = -1;

  // message in flight: -1 none, 0..3 burst of that port, 4 control, 5 event
  int          send_source = -1;
  int          send_index = 0;
  int          send_left = 0;
  int          send_payload = 0;
  int          round_robin = 0;
  logic [63:0] event_beats [$];

  // bursts thrown away by a drop, as port and ordinal pairs
  int discarded_bursts [$];

  // A message sent right behind a drop's CONTROL write: the port's next descriptor (D)
  // or the burst of its latest one (B), which waits from load until then.
  int          held_burst [PORTS] = '{default: -1};
  int          behind_port = -1;
  string       behind_kind = "";
  int          behind_beats = 0;
  bit          behind_due = 1'b0;
  longint      behind_cycle = 0;

  // events held for a burst beat, and the one the control stream waits for
  int    armed [$];
  int    control_blocked = -1;
  int    burst_ordinal [PORTS] = '{default: 0};
  int    send_ordinal = 0;

  // upstream message being received
  logic [63:0] upstream [$];
  int          upstream_length = 0;
  realtime     last_upstream = 0.0;

  // parity errors planted by events
  bit    parity_flip_pending = 1'b0;
  bit    next_parity_flip = 1'b0;
  int    parity_watch = 0;
  bit    upstream_flip_pending = 1'b0;
  bit    upstream_broken = 1'b0;
  bit    reset_after_return = 1'b0;

  bit    ready_since_reset = 1'b0;

  // Credit updates after a bus reset: none may begin before hb_ready rises, and each
  // port's first one after the rise must come within the limit and count nothing sent
  // before the reset. The limit is the testbench's, the interface says "at once".
  localparam int CREDIT_FIRST_LIMIT = 1000;
  logic [3:0] credit_first_due = 4'hF;
  logic [3:0] credit_late_reported = 4'h0;
  longint     ready_rise_cycle = 0;
  bit         update_began_ready = 1'b0;

  // A management reset directly followed by a flash start aims the start at the few host
  // cycles before the host side has cleared the word count.
  localparam realtime FLASH_WINDOW_LIMIT_NS = 5000.0;
  int      flash_window_delay = 3;
  int      flash_window_position = -1;
  bit      flash_window_hold = 1'b0;
  bit      flash_window_due = 1'b0;
  int      flash_window_countdown = 0;

  initial void'($value$plusargs("flash_window_delay=%d", flash_window_delay));
  int    grants = 0;
  int    split_messages = 0;
  int    idle_beats = 0;
  int    beats_down = 0;
  int    beats_up = 0;
  bit    cells_checked = 1'b0;
  bit    trace = 1'b0;
  bit    finished = 1'b0;

  // turnaround trace: time of the grant decision, and whether the drive and the first
  // beat after it have been reported
  realtime grant_time = 0.0;
  bit      image_drive_reported = 1'b1;
  bit      first_beat_reported = 1'b1;

  // first transfer after a reset: per port 0 idle, 1 armed, 2 due
  int    first_port_state [PORTS] = '{default: 0};
  bit    first_bus_armed = 1'b0;
  bit    first_bus_low = 1'b0;

  // first management register write after a management reset
  localparam int MGMT_RESET_LIMIT = 2500;
  bit    first_mgmt_armed = 1'b0;
  bit    first_mgmt_seen = 1'b0;
  bit    first_mgmt_due = 1'b0;
  int    first_mgmt_cycles = 0;

  // hb_ready and credit updates against the bus interface's reset
  localparam int READY_LAG = 3;
  int    host_reset_cycles = 0;
  // A pulse shorter than the bus interface's reset synchronizer ends the reset before the
  // ports' drop closes the gates, so after a reset of at most SHORT_RESET host cycles
  // hb_ready may fall up to READY_FALL_LAG cycles late
  localparam int SHORT_RESET = 4;
  localparam int READY_FALL_LAG = 16;
  int    since_host_reset = READY_FALL_LAG + 1;
  int    last_reset_length = 0;
  bit    updates_barred = 1'b0;
  bit    ready_before = 1'b0;
  bit    ready_reported = 1'b0;
  bit    update_reported = 1'b0;

  // context comparison around a drop, answered by every bound word bank
  localparam int CONTEXT_WORDS = 11;
  int    context_saves = 0;
  int    context_compares = 0;
  int    context_answers = 0;
  bit    context_excluded [1024] = '{default: 1'b0};

  function automatic bit completions_due();
    for (int p = 0; p < PORTS; p++) if (descriptor_done[p] < descriptor_count[p]) return 1'b1;
    return config_done < config_sent || reads_done < reads_sent;
  endfunction

  function automatic int writes_outstanding();
    while (write_release.size() != 0 && write_release[0] <= cycle) void'(write_release.pop_front());
    return (config_sent - config_done) + write_release.size();
  endfunction

  // A drop, whichever event starts it, makes the port complete every queued
  // descriptor with PORT_DOWN and refuse later bursts. The host therefore
  // throws away the bursts of descriptors it has already sent and holds
  // the port's descriptors and bursts until the zero credit update that
  // announces the port's return.
  function automatic void drop_bursts(int port);
    logic [63:0] in_flight [$];
    int unsent;
    if (send_source == port) repeat (send_left) in_flight.push_back(burst_beats[port].pop_front());
    unsent = nonzero_descriptors[port] - bursts_started[port];
    for (int i = 0; i < unsent && burst_length[port].size() != 0; i++) begin
      repeat (burst_length[port][0]) void'(burst_beats[port].pop_front());
      void'(burst_length[port].pop_front());
      discarded_bursts.push_back(port);
      discarded_bursts.push_back(burst_ordinal[port]);
      burst_ordinal[port]++;
    end
    while (in_flight.size() != 0) burst_beats[port].push_front(in_flight.pop_back());
    nonzero_descriptors[port] = 0;
    bursts_started[port] = 0;
  endfunction

  function automatic void mark_port_down(int port);
    drop_bursts(port);
    end_sent_holds(port);
    ack_sent[port].delete();
    ack_taken[port].delete();
    if (drop_updates) begin
      check_drop_updates(port);
      drops_counted[port]++;
      zero_updates[port] = 0;
      drop_write_cycle[port] = cycle;
      up_write_cycle[port] = -1;
    end
    port_down[port] = 1'b1;
    up_due[port] = 1'b0;
    up_written[port] = 1'b0;
    up_early[port] = 1'b0;
  endfunction

  // A drop shows as exactly two zero-count updates, the drop report and the port's return.
  function automatic void check_drop_updates(int port);
    if (drops_counted[port] == 0 || zero_updates[port] == 2) return;
    fault($sformatf("%0d", port), $sformatf("drop check: drop %0d of port %0d brought %0d zero-count credit updates, expected 2 (%s)",
                                            drops_counted[port], port, zero_updates[port],
                                            up_write_cycle[port] < 0 ? "no port-up written" :
                                            $sformatf("port-up written %0d host cycles after the drop", up_write_cycle[port] - drop_write_cycle[port])));
  endfunction

  // The first zero credit update of a dropped port is its drop report. The host then
  // writes the port-up bit once every descriptor it posted there has its completion,
  // and the second zero update brings the port back.
  task automatic port_up_step();
    for (int p = 0; p < PORTS; p++)
      if (up_due[p] && descriptor_done[p] >= descriptor_count[p]) begin
        register_write(CONTROL_ADDRESS, 64'(1) << (4 + p));
        up_due[p] = 1'b0;
        up_written[p] = 1'b1;
        up_write_cycle[p] = cycle;
      end
  endtask

  // A PLL losing lock resets the image's host domain without the pin, so the host only
  // stays quiet until the lock is back and then waits for hb_ready like after its own reset.
  function automatic void host_reset_start(bit pin, int cycles);
    host_reset_left = cycles;
    host_reset_pin = pin;
    if (send_source >= 0 && send_source < PORTS) begin
      repeat (send_left) void'(burst_beats[send_source].pop_front());
    end
    send_source = -1;
    send_left = 0;
    event_beats.delete();
    for (int p = 0; p < PORTS; p++) begin
      drop_bursts(p);
      end_sent_holds(p);
      port_down[p] = 1'b0;
      up_due[p] = 1'b0;
      up_written[p] = 1'b0;
      up_early[p] = 1'b0;
      loss_unseen[p] = 1'b0;
      restart_refused(p);
      ack_sent[p].delete();
      ack_taken[p].delete();
      descriptors_sent[p] = '0;
      beats_sent[p] = '0;
      descriptors_taken[p] = '0;
      beats_taken[p] = '0;
      descriptor_count[p] = 0;
      descriptor_done[p] = 0;
    end
    config_sent = 0;
    config_done = 0;
    reads_sent = 0;
    reads_done = 0;
    ready_since_reset = 1'b0;
    credit_first_due = 4'hF;
    credit_late_reported = 4'h0;
    write_release.delete();
    upstream.delete();
    ownership = OWN_HOST;
  endfunction

  // A pulse shorter than a host cycle can't come from the host's registered pin, so it is
  // forced onto the pin 0.5 ns after a core clock edge, where a pulse below 10 ns ends
  // before the next core edge. The host stays quiet meanwhile and then waits for hb_ready.
  task automatic host_reset_pulse(realtime width);
    host_reset_start(1'b0, 16);
    pulse_ns = width;
    pulse_cycle = cycle;
    pulse_low_seen = 1'b0;
    fork begin
      @(posedge dut.core_clk);
      #0.5;
      force host_rst_n = 1'b0;
      $display("[%0.3f us] host_rst_n low for %0.1f ns", $realtime / 1000.0, width);
      #(width);
      release host_rst_n;
      host_rst_n = 1'b1;
    end join_none
  endtask

`ifdef TB_RESET_CHECKS
  // fill of each port's refused queue, read inside host_if
  for (genvar p = 0; p < PORTS; p++) begin : g_refused_peak
    always @(posedge dut.host_clock) begin
      int held;
      held = int'(8'(dut.host_interface.lane[p].refused_tail - dut.host_interface.lane[p].refused_head));
      if (held > refused_peak[p]) refused_peak[p] = held;
    end
  end
`endif

  for (genvar p = 0; p < PORTS; p++) begin : g_link_loss
    always @(posedge loss_launched[p]) begin
      #(loss_delay[p]);
      link_up[p] = 1'b0;
      mdio_link[p] = 1'b0;
      phy_int_n[p] = 1'b0;
      loss_launched[p] = 1'b0;
      $display("[%0.3f us] link of port %0d lost %0.0f ns after its next descriptor left",
               $realtime / 1000.0, p, loss_delay[p]);
    end
  end

  function automatic void register_write(logic [23:0] address, logic [63:0] data);
    event_beats.push_back({4'h3, 2'b0, 10'b0, 12'd1, 12'b0, address});
    event_beats.push_back(data);
  endfunction

  // internal resets that have no pin, forced through paths given at build time
  task automatic force_reset(string name, int port, output bit done);
    done = 1'b0;
    case (name)
`ifdef TB_CORE_RESET
      "core_reset": begin
        done = 1'b1;
        fork begin force `TB_CORE_RESET = 1'b1; #200.0; release `TB_CORE_RESET; end join_none
      end
`endif
`ifdef TB_MGMT_RESET
      "mgmt_reset": begin
        done = 1'b1;
        fork begin force `TB_MGMT_RESET = 1'b1; #200.0; release `TB_MGMT_RESET; end join_none
      end
`endif
`ifdef TB_TX_RESET
      "tx_reset": begin
        done = 1'b1;
        case (port)
          0: fork begin force `TB_TX_RESET[0] = 1'b1; #200.0; release `TB_TX_RESET[0]; end join_none
          1: fork begin force `TB_TX_RESET[1] = 1'b1; #200.0; release `TB_TX_RESET[1]; end join_none
          2: fork begin force `TB_TX_RESET[2] = 1'b1; #200.0; release `TB_TX_RESET[2]; end join_none
          3: fork begin force `TB_TX_RESET[3] = 1'b1; #200.0; release `TB_TX_RESET[3]; end join_none
          default: done = 1'b0;
        endcase
      end
`endif
`ifdef TB_RX_RESET
      "rx_reset": begin
        done = 1'b1;
        case (port)
          0: fork begin force `TB_RX_RESET[0] = 1'b1; #200.0; release `TB_RX_RESET[0]; end join_none
          1: fork begin force `TB_RX_RESET[1] = 1'b1; #200.0; release `TB_RX_RESET[1]; end join_none
          2: fork begin force `TB_RX_RESET[2] = 1'b1; #200.0; release `TB_RX_RESET[2]; end join_none
          3: fork begin force `TB_RX_RESET[3] = 1'b1; #200.0; release `TB_RX_RESET[3]; end join_none
          default: done = 1'b0;
        endcase
      end
`endif
      default: ;
    endcase
    if (!done) fault("-", $sformatf("unsupported event %s: the image has no pin for it and no force path was given", name));
  endtask

  // Crossing handshakes by name, with the clock domain on each side
  function automatic int crossing_id(string name, int index);
    case (name)
      "frames": return (index >= 0 && index < PORTS) ? index : -1;
      "mac": return (index >= 0 && index < PORTS) ? 4 + index : -1;
      "inject": return index == 0 ? 8 : -1;
      "ecc": return index == 0 ? 9 : -1;
      "mdio_command": return (index == 0 || index == 1) ? 10 + index : -1;
      "mdio_result": return (index == 0 || index == 1) ? 12 + index : -1;
      "flash_command": return index == 0 ? 14 : -1;
      "flash_result": return index == 0 ? 15 : -1;
      default: return -1;
    endcase
  endfunction

  function automatic string crossing_domain(int id, int side);
    string source;
    string destination;
    case (id)
      0, 1, 2, 3: begin source = "tx"; destination = "host"; end
      4, 5, 6, 7, 8: begin source = "host"; destination = "core"; end
      9: begin source = "core"; destination = "host"; end
      10, 11, 14: begin source = "host"; destination = "mgmt"; end
      default: begin source = "mgmt"; destination = "host"; end
    endcase
    return side == 0 ? source : destination;
  endfunction

`ifdef TB_RESET_CHECKS
`define TB_WATCH(cell) return cell.handshake_watch.stage;

  function automatic int watch_stage(int id);
    case (id)
      0: `TB_WATCH(dut.host_interface.lane[0].frames_crossing)
      1: `TB_WATCH(dut.host_interface.lane[1].frames_crossing)
      2: `TB_WATCH(dut.host_interface.lane[2].frames_crossing)
      3: `TB_WATCH(dut.host_interface.lane[3].frames_crossing)
      4: `TB_WATCH(dut.host_interface.lane[0].mac_crossing)
      5: `TB_WATCH(dut.host_interface.lane[1].mac_crossing)
      6: `TB_WATCH(dut.host_interface.lane[2].mac_crossing)
      7: `TB_WATCH(dut.host_interface.lane[3].mac_crossing)
      8: `TB_WATCH(dut.host_interface.inject_crossing)
      9: `TB_WATCH(dut.host_interface.ecc_crossing)
      10: `TB_WATCH(dut.management_block.mdio_side[0].command_crossing)
      11: `TB_WATCH(dut.management_block.mdio_side[1].command_crossing)
      12: `TB_WATCH(dut.management_block.mdio_side[0].result_crossing)
      13: `TB_WATCH(dut.management_block.mdio_side[1].result_crossing)
      14: `TB_WATCH(dut.management_block.flash_command_crossing)
      15: `TB_WATCH(dut.management_block.flash_result_crossing)
      default: return -1;
    endcase
  endfunction
`undef TB_WATCH

  // the domain resets as the image sees them, 1 while asserted
  function automatic bit domain_in_reset(string domain, int port);
    case (domain)
      "host": return `TB_HOST_RESET_STATE;
      "core": return `TB_CORE_RESET_STATE;
      "mgmt": return `TB_MGMT_RESET_STATE;
      "tx": return `TB_TX_RESET_STATE[port];
      default: return 1'b0;
    endcase
  endfunction
`else
  function automatic int watch_stage(int id);
    return -1;
  endfunction

  function automatic void window_checks();
    if (mdc_spread > 0 || tag_window > 0) fault("-", "window check: the build has no reset nets to time the windows by");
    if (store_aim >= 0) fault("-", "store aim: the build has no store checks to aim with");
  endfunction

  function automatic bit domain_in_reset(string domain, int port);
    return 1'b0;
  endfunction
`endif

  // MDC is free-running and its pin lags the master's register by one management cycle,
  // so a reset is safe for it only in the first 160 ns of a low phase.
  realtime mdc_fall [2] = '{0.0, 0.0};
  bit      mdc_align_hold = 1'b0;

  always @(negedge mdc[0]) mdc_fall[0] = $realtime;
  always @(negedge mdc[1]) mdc_fall[1] = $realtime;

  function automatic bit mdc_safe();
    for (int side = 0; side < 2; side++)
      if (mdc[side] !== 1'b0 || $realtime - mdc_fall[side] >= 160.0) return 1'b0;
    return 1'b1;
  endfunction

  // A host or management reset asserts at once, so it is placed when the handshake
  // reaches the stage asked for. A management reset also waits for MDC and the flash clock
  // to be low, because one that cuts a clock's high phase short is a fault of its own.
  // A core or tx reset goes through a port drop and lands microseconds later, so it is
  // requested at once, and the handshake must be busy as it asserts or while it is held.
  localparam realtime HANDSHAKE_LIMIT_NS = 200000.0;
  int handshake_resets_pending = 0;

  // Aimed core and tx resets
  // A core or tx reset reaches its domain through a drop, about 107 core cycles after the
  // request. An aimed event drops once to measure that delay from a core edge of a known
  // phase against the tx clock, records the handshake's stage pattern, which repeats while
  // the host clock keeps its phase, and drops again from the first core edge of a measured
  // phase whose delay ends inside the named stage, at least AIM_MARGIN_NS from a change.
  // The delay can differ by a core cycle from one drop to the next, so a drop that lands
  // elsewhere becomes the new measurement, and the case fails after AIM_DROPS drops.
  // When no edge reaches the stage, the next phase gets a measuring drop. Every drop
  // restarts the handshake, which can then take its words on other core edges, so the
  // edges of every measured phase are tried against the pattern recorded after it.
  localparam realtime AIM_MARGIN_NS = 1.0;
  localparam realtime AIM_RECORD_NS = 1500.0;
  localparam realtime AIM_POLL_NS = 0.05;
  localparam realtime AIM_RETURN_NS = 200000.0;
  localparam int      AIM_CANDIDATES = 300;
  localparam int      AIM_DROPS = 6;
  localparam int      AIM_RECORDS = 8;
  localparam realtime AIM_TX_PERIOD_NS = 8.0;

  bit      aim_hold = 1'b0;
  bit      plant_aim_wrong_stage = 1'b0;
  bit      plant_reset_unheld = 1'b0;

`ifdef TB_RESET_CHECKS
  realtime tx_rise = 0.0;
  realtime core_rise = 0.0;
  realtime aim_time [$];
  int      aim_stage [$];
  bit      aim_on_core [$];

  always @(posedge dut.tx_clk) tx_rise = $realtime;
  always @(posedge dut.core_clk) core_rise = $realtime;

  // Core edges fall 0, 2.67 or 5.33 ns after a tx edge (phase 0, 1 or 2), because the PLL
  // makes three core cycles of four tx cycles. Both tasks return 0.6 ns after the edge.
  task automatic next_core_edge(output realtime launch, output int phase);
    realtime offset;
    @(posedge dut.core_clk);
    launch = $realtime;
    #0.6;
    offset = launch - tx_rise;
    phase = offset < 0.5 && offset > -0.5 ? 0 : offset > 2.17 && offset < 3.17 ? 1 :
            offset > 4.83 && offset < 5.83 ? 2 : -1;
  endtask

  task automatic core_edge_of_phase(int phase, output realtime launch);
    int edge_phase;
    do next_core_edge(launch, edge_phase);
    while (edge_phase != phase);
  endtask

  task automatic record_pattern(int id, realtime span);
    realtime stop;
    int      stage;
    aim_time.delete();
    aim_stage.delete();
    aim_on_core.delete();
    stop = $realtime + span;
    stage = watch_stage(id);
    aim_time.push_back($realtime);
    aim_stage.push_back(stage);
    aim_on_core.push_back(1'b0);
    while ($realtime < stop) begin
      #(AIM_POLL_NS);
      if (watch_stage(id) != stage) begin
        stage = watch_stage(id);
        aim_time.push_back($realtime);
        aim_stage.push_back(stage);
        aim_on_core.push_back($realtime - core_rise < AIM_POLL_NS + 0.01);
      end
    end
    aim_time.push_back($realtime);
    aim_stage.push_back(-1);
    aim_on_core.push_back(1'b0);
  endtask

  // The period is the shortest distance between two rises to stage 1 by which every
  // recorded change repeats, within 0.3 ns. It is rounded to whole tx cycles, as every
  // period of these crossings is, because the fold of a landing 70 periods ahead would
  // otherwise multiply the poll's 0.05 ns error in the measured distance.
  function automatic realtime pattern_period();
    int      first;
    realtime stop;
    realtime period;
    bit      repeats;
    bit      matched;
    first = -1;
    stop = aim_time[aim_time.size() - 1];
    for (int i = 1; i < aim_time.size() - 1; i++)
      if (aim_stage[i] == 1) begin
        if (first < 0) first = i;
        else begin
          period = aim_time[i] - aim_time[first];
          if (aim_time[first] + 2.0 * period > stop) return 0.0;
          repeats = 1'b1;
          for (int j = first; j < aim_time.size() - 1 && aim_time[j] + period <= stop - 0.3; j++) begin
            matched = 1'b0;
            for (int k = j; k < aim_time.size() - 1; k++)
              if (aim_stage[k] == aim_stage[j] && aim_time[k] - aim_time[j] - period < 0.3 &&
                  aim_time[j] + period - aim_time[k] < 0.3) matched = 1'b1;
            if (!matched) repeats = 1'b0;
          end
          if (repeats) return AIM_TX_PERIOD_NS * $floor(period / AIM_TX_PERIOD_NS + 0.5);
        end
      end
    return 0.0;
  endfunction

  // Stage of the recorded pattern just after a later core edge, and whether no change lies
  // within the margin of it. A change made by that same core edge is safe, because the
  // reset asserts after the registers of that edge have taken their new values.
  function automatic int pattern_stage(realtime at, realtime period, output bit safe);
    realtime stop;
    realtime folded;
    int      stage;
    bit      same_edge;
    stop = aim_time[aim_time.size() - 1];
    folded = at - period * $ceil((at - stop) / period);
    safe = folded - AIM_MARGIN_NS > aim_time[0] && folded + AIM_MARGIN_NS < stop;
    stage = aim_stage[0];
    for (int i = 1; i < aim_time.size() - 1; i++) begin
      same_edge = aim_on_core[i] && aim_time[i] > folded - 0.2 && aim_time[i] < folded + 0.2;
      if (aim_time[i] <= folded || same_edge) stage = aim_stage[i];
      if (aim_time[i] > folded - AIM_MARGIN_NS && aim_time[i] < folded + AIM_MARGIN_NS && !same_edge) safe = 1'b0;
    end
    return stage;
  endfunction

  // drop requested now, and its delay to the domain's reset counted from launch
  task automatic aimed_drop(string domain, int index, realtime launch, output realtime delay);
    bit      forced;
    realtime limit;
    force_reset(domain == "core" ? "core_reset" : "tx_reset", index, forced);
    if (domain == "core") for (int p = 0; p < PORTS; p++) mark_port_down(p);
    else mark_port_down(index);
    limit = $realtime + 20000.0;
    while ($realtime < limit && !domain_in_reset(domain, index)) #(AIM_POLL_NS);
    delay = domain_in_reset(domain, index) ? $realtime - launch : -1.0;
  endtask

  function automatic bit ports_back(string domain, int index);
    for (int p = 0; p < PORTS; p++)
      if (port_down[p] && (domain == "core" || p == index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_ports_back(string domain, int index, output bit back);
    realtime limit;
    limit = $realtime + AIM_RETURN_NS;
    while ($realtime < limit && (domain_in_reset(domain, index) || !ports_back(domain, index))) #100.0;
    back = ports_back(domain, index);
    #1000.0;
  endtask

  task automatic aimed_reset(string crossing, int id, int index, string domain, int stage);
    realtime launch;
    realtime delay;
    realtime period;
    realtime delay_of [3];
    int      drops;
    int      phase;
    int      measured;
    int      landed;
    int      records;
    string   phases;
    bit      safe;
    bit      found;
    bit      back;
    string   name;
    name = $sformatf("%s %0d", crossing, index);
    aim_hold = 1'b1;

    // The model sees one drop, so the ports must have nothing left to lose in the others.
    for (int p = 0; p < PORTS; p++)
      if ((domain == "core" || p == index) && (descriptor_done[p] < descriptor_count[p] || send_source == p))
        fault("-", $sformatf("aimed reset: port %0d has descriptors in flight, and the %s reset for %s drops it more than once",
                             p, domain, name));
    drops = 0;
    measured = 0;
    landed = -1;
    found = 1'b0;

    while (landed != stage && drops < AIM_DROPS) begin
      // measuring drop for the next phase, at the start and after a search without an edge
      if (!found) begin
        phase = measured;
        core_edge_of_phase(phase, launch);
        aimed_drop(domain, index, launch, delay);
        drops++;
        if (delay < 0.0) break;
        delay_of[phase] = delay;
        measured++;
        $display("[%0.3f us] aimed reset: %s drop-to-reset delay %0.2f ns (%0.2f core cycles) from a core edge of phase %0d",
                 $realtime / 1000.0, domain, delay, delay / 10.6667, phase);
        wait_ports_back(domain, index, back);
        if (!back) break;
      end

      // repeating pattern of the handshake, recorded again while the host clock edges sit
      // so close to the other clock's that the pattern does not repeat
      period = 0.0;
      for (records = 0; records < AIM_RECORDS && period == 0.0; records++) begin
        record_pattern(id, AIM_RECORD_NS);
        period = pattern_period();
      end
      if (period == 0.0) begin
        fault("-", $sformatf("aimed reset: %s shows no repeating stage pattern in %0d records of %0.0f ns", name,
                             AIM_RECORDS, AIM_RECORD_NS));
        capture($sformatf("D %s %0d %0d", domain, index, drops));
        aim_hold = 1'b0;
        return;
      end

      // first core edge of a measured phase whose delay ends inside the stage
      found = 1'b0;
      for (int candidate = 0; candidate < AIM_CANDIDATES && !found; candidate++) begin
        next_core_edge(launch, phase);
        if (phase >= 0 && phase < measured &&
            pattern_stage(launch + delay_of[phase], period, safe) == (plant_aim_wrong_stage ? 3 - stage : stage) && safe)
          found = 1'b1;
      end
      if (!found) begin
        phases = "";
        for (int p = 0; p < measured; p++) phases = {phases, p == 0 ? "" : p == measured - 1 ? " or " : ", ", $sformatf("%0d", p)};
        $display("[%0.3f us] aimed reset: no core edge of phase %s puts the %s reset into stage %0d of %s (period %0.2f ns)",
                 $realtime / 1000.0, phases, domain, stage, name, period);
        if (measured == 3) break;
        continue;
      end

      // The aimed drop. One that takes another delay measures that phase again, and the
      // delay may move by one core cycle at most.
      aimed_drop(domain, index, launch, delay);
      drops++;
      if (delay < 0.0) break;
      landed = watch_stage(id);
      if (delay - delay_of[phase] > 11.0 || delay_of[phase] - delay > 11.0)
        fault("-", $sformatf("aimed reset: the %s drop-to-reset delay for %s moved from %0.2f to %0.2f ns", domain, name,
                             delay_of[phase], delay));
      if (landed == stage)
        $display("[%0.3f us] handshake reset: %s reset landed in stage %0d of %s (aimed, drop %0d, phase %0d, pattern period %0.2f ns, delay %0.2f ns)",
                 $realtime / 1000.0, domain, landed, name, drops, phase, period, delay);
      else begin
        $display("[%0.3f us] aimed reset: %s reset landed in stage %0d of %s, the delay was %0.2f ns against %0.2f",
                 $realtime / 1000.0, domain, landed, name, delay, delay_of[phase]);
        delay_of[phase] = delay;
        wait_ports_back(domain, index, back);
        if (!back) break;
      end
    end

    if (landed != stage)
      fault("-", $sformatf("aimed reset: the %s reset for %s did not land in stage %0d in %0d drops (last stage %0d)",
                           domain, name, stage, drops, landed));
    capture($sformatf("D %s %0d %0d", domain, index, drops));
    aim_hold = 1'b0;
  endtask
`else
  task automatic aimed_reset(string crossing, int id, int index, string domain, int stage);
    fault("-", "aimed reset: the build has no reset nets");
  endtask
`endif

  task automatic handshake_reset(string crossing, int index, string domain, int stage, int align);
    int id;
    int side;
    bit forced;
    id = crossing_id(crossing, index);
    side = -1;
    if (id >= 0) begin
      if (crossing_domain(id, 0) == domain) side = 0;
      else if (crossing_domain(id, 1) == domain) side = 1;
    end
    if (side < 0 || stage < 0 || stage > 4 || ((domain == "core" || domain == "tx") && stage > 2)) begin
      fault("-", $sformatf("unparsed event line: handshake_reset %s %0d %s %0d", crossing, index, domain, stage));
      return;
    end
    if (watch_stage(id) < 0) begin
      fault("-", "unsupported event handshake_reset: the build has no handshake watch or reset nets");
      return;
    end
    // The next control message waits for an MDC fall and align ns more, which puts the
    // stage asked for in a low phase of MDC.
    if (align >= 0) begin
      mdc_align_hold = 1'b1;
      fork begin
        @(negedge mdc[0]);
        #(real'(align));
        mdc_align_hold = 1'b0;
        $display("[%0.3f us] control stream released %0d ns after an MDC fall", $realtime / 1000.0, align);
      end join_none
    end
    handshake_resets_pending++;

    // The control stream waits for a core or tx reset to assert, so the message after the
    // event reaches the crossing while the reset is held. An aimed one waits to the end.
    if ((domain == "core" || domain == "tx") && !plant_reset_unheld) aim_hold = 1'b1;
    if ((domain == "core" || domain == "tx") && stage != 0) begin
      fork begin
        aimed_reset(crossing, id, index, domain, stage);
        handshake_resets_pending--;
      end join_none
      return;
    end
    fork begin
      realtime limit;
      int found;
      bit busy;
      bit reached;
      int previous;
      int started;
      limit = $realtime + HANDSHAKE_LIMIT_NS;
      found = -1;
      busy = 1'b0;
      reached = 1'b0;
      if (domain == "host" || domain == "mgmt") begin
        // A reset that finds its stage only in a later handshake than the first one started
        // after the event misses the window the case names.
        previous = watch_stage(id);
        started = 0;
        while ($realtime < limit && !(watch_stage(id) == stage && (domain == "host" || (mdc_safe() && !flash_clock)))) begin
          #0.5;
          if (watch_stage(id) == 1 && previous != 1) started++;
          previous = watch_stage(id);
        end
        if (started > 1)
          fault("-", $sformatf("handshake reset: the %s reset found stage %0d of %s %0d only in handshake %0d after the event",
                               domain, stage, crossing, index, started));
        if ($realtime < limit) begin
          found = watch_stage(id);
          if (domain == "host") begin
            host_reset_start(1'b1, 32);
            next_reset_n = 1'b0;
            next_hvalid = 1'b0;
            host_rst_n = 1'b0;
          end else begin
            force_reset("mgmt_reset", 0, forced);
          end
          limit = $realtime + 1000.0;
          while ($realtime < limit && !domain_in_reset(domain, index)) #0.5;
          reached = domain_in_reset(domain, index);
        end
      end else begin
        force_reset(domain == "core" ? "core_reset" : "tx_reset", index, forced);
        if (forced && domain == "core") for (int p = 0; p < PORTS; p++) mark_port_down(p);
        if (forced && domain == "tx") mark_port_down(index);
        while ($realtime < limit && !domain_in_reset(domain, index)) #0.5;
        reached = domain_in_reset(domain, index);
        found = watch_stage(id);
        aim_hold = 1'b0;
        while (reached && domain_in_reset(domain, index)) begin
          if (watch_stage(id) != 0) busy = 1'b1;
          #0.5;
        end
      end
      if (found < 0)
        fault("-", $sformatf("handshake reset: %s %0d did not reach stage %0d%s within %0.0f us", crossing, index, stage,
                             domain == "mgmt" ? " with MDC and the flash clock low" : "", HANDSHAKE_LIMIT_NS / 1000.0));
      else if (!reached)
        fault("-", $sformatf("handshake reset: the %s reset for %s %0d did not come", domain, crossing, index));
      else if (found == 0 && !busy)
        fault("-", $sformatf("handshake reset: the %s reset found %s %0d idle and no word crossed while it was held",
                             domain, crossing, index));
      else if (found == 0)
        $display("[%0.3f us] handshake reset: a word of %s %0d crossed while the %s reset was held", $realtime / 1000.0,
                 crossing, index, domain);
      else
        $display("[%0.3f us] handshake reset: %s reset landed in stage %0d of %s %0d", $realtime / 1000.0,
                 domain, found, crossing, index);
      handshake_resets_pending--;
    end join_none
  endtask

  task automatic run_event(string line);
    string name;
    int port;
    longint argument [$];
    bit forced;
    bit first;
    int first_port;
    string behind;
    int aim_port;
    int aim_step;
    longint after;
    longint pulse;
    split(line);
    name = tokens[1];
    parse_error = 1'b0;
    first = 1'b0;
    first_port = -1;

    // events with a name among their arguments
    if (name == "handshake_reset") begin
      $display("[%0.3f us] event %s", $realtime / 1000.0, line.substr(2, line.len() - 1));
      if (tokens.size() != 6 && tokens.size() != 7) fault("-", $sformatf("unparsed event line: %s", line));
      else handshake_reset(tokens[2], int'(parse_number(tokens[3])), tokens[4], int'(parse_number(tokens[5])),
                           tokens.size() == 7 ? int'(parse_number(tokens[6])) : -1);
      return;
    end
    behind = "";
    aim_port = -1;
    aim_step = -1;
    after = -1;
    pulse = -1;
    for (int i = 2; i < tokens.size() && tokens[i] != "burst"; i++) begin
      if (tokens[i] == "exchange" && i + 3 == tokens.size()) begin
        aim_port = int'(parse_number(tokens[i + 1]));
        aim_step = int'(parse_number(tokens[i + 2]));
        break;
      end else if (tokens[i] == "behind" && i + 1 < tokens.size()) begin
        i++;
        behind = tokens[i];
      end else if (tokens[i] == "after" && i + 1 < tokens.size()) begin
        i++;
        after = parse_number(tokens[i]);
      end else if (tokens[i] == "pulse" && i + 1 < tokens.size()) begin
        i++;
        pulse = parse_number(tokens[i]);
      end else if (tokens[i] == "first") begin
        first = 1'b1;
        if (i + 1 < tokens.size() && tokens[i + 1] != "burst") begin
          i++;
          first_port = int'(parse_number(tokens[i]));
        end
      end else begin
        argument.push_back(parse_number(tokens[i]));
      end
    end
    port = (argument.size() != 0) ? int'(argument[0]) : -1;
    $display("[%0.3f us] event %s", $realtime / 1000.0, line.substr(2, line.len() - 1));
    case (name)
      "core_reset", "mgmt_reset", "parity_error", "parity_up", "core_pll_loss", "host_pll_loss",
      "context_save", "upstream_hold", "upstream_release", "rate_check", "register_baseline":
        if (argument.size() != 0) parse_error = 1'b1;
      "host_reset": if (argument.size() > 1 || (argument.size() == 1 && (argument[0] < 1 || argument[0] > 400)))
        parse_error = 1'b1;
      "context_compare": foreach (argument[i]) if (argument[i] < 0 || argument[i] >= 1024) parse_error = 1'b1;
      "rx_clock_stop": if (argument.size() != 2 || port < 0 || port >= PORTS) parse_error = 1'b1;
      "mgmt_reset_mdc": if (argument.size() != 1 || argument[0] < 0 || argument[0] >= 400) parse_error = 1'b1;
      "ecc_inject": if (argument.size() != 4 || port < 0 || port >= 1024) parse_error = 1'b1;
      "ecc_inject_slot": if (argument.size() != 4 || port < 0 || port >= 64 || argument[1] > 3) parse_error = 1'b1;
      default: if (argument.size() != 1 || port < 0 || port >= PORTS) parse_error = 1'b1;
    endcase
    // first: bare on the bus-wide resets, with a port on the others
    if (first) begin
      case (name)
        "host_reset", "core_pll_loss", "host_pll_loss", "mgmt_reset": if (first_port >= 0) parse_error = 1'b1;
        "core_reset": if (first_port < 0 || first_port >= PORTS) parse_error = 1'b1;
        "port_drop", "link_down", "tx_reset", "rx_reset", "rx_clock_stop":
          if (first_port != port) parse_error = 1'b1;
        default: parse_error = 1'b1;
      endcase
    end
    if (behind != "" && (name != "port_drop" || first || (behind != "D" && behind != "B"))) parse_error = 1'b1;
    if (after >= 0 && (name != "link_down" || first || after == 0)) parse_error = 1'b1;
    if (pulse >= 0 && (name != "host_reset" || first || aim_port >= 0 || pulse == 0 || pulse >= 256)) parse_error = 1'b1;
    if (aim_port >= 0 && (first || (name != "host_reset" && name != "core_reset" && name != "core_pll_loss" &&
                                     name != "host_pll_loss")))
      parse_error = 1'b1;
    if (parse_error) begin
      fault("-", $sformatf("unparsed event line: %s", line));
      return;
    end
    if (aim_port >= 0) begin
      exchange_aim(name, aim_port, aim_step, control_position);
      return;
    end
    // A management reset restarts the polled links, so a port held down for its silent PHY
    // reports its drop, comes back and drops again three missed polls later. The host
    // treats that return as the start of the second drop.
    if (name == "mgmt_reset")
      for (int p = 0; p < PORTS; p++)
        if (mdio_silent[p] && port_down[p]) silent_return[p] = 1'b1;
        else if (mdio_silent[p])
          fault("-", $sformatf("management reset with the PHY of port %0d silent before its port dropped", p));
    case (name)
      "host_reset": if (pulse > 0) host_reset_pulse(real'(pulse));
                    else host_reset_start(1'b1, (argument.size() != 0) ? int'(argument[0]) : 32);
      "parity_error": parity_flip_pending = 1'b1;
      "parity_up": upstream_flip_pending = 1'b1;
      "core_pll_loss", "host_pll_loss": begin
        lock_loss(name, forced);
        if (forced) host_reset_start(1'b0, LOCK_LOSS_CYCLES);
      end
      "completions_lost": begin
        $display("[%0.3f us] port %0d: %0d descriptors without a completion taken as failed", $realtime / 1000.0,
                 port, descriptor_count[port] - descriptor_done[port]);
        if (descriptor_done[port] < descriptor_count[port]) descriptor_done[port] = descriptor_count[port];
      end
      // management reset N ns after an MDC fall on side 0, to place it in a chosen phase of MDC
      "mgmt_reset_mdc": fork begin
        bit done;
        @(negedge mdc[0]);
        #(real'(argument[0]));
        force_reset("mgmt_reset", 0, done);
        $display("[%0.3f us] management reset %0d ns after an MDC fall", $realtime / 1000.0, argument[0]);
      end join_none
      "upstream_hold": upstream_held = 1'b1;
      "upstream_release": upstream_held = 1'b0;
`ifdef TB_RESET_CHECKS
      "register_baseline": register_check.baseline();
`endif
      "rate_watch": phy_rate(port, 1'b1);
      "rate_check": for (int p = 0; p < PORTS; p++) phy_rate(p, 1'b0);
      "context_save": begin
        context_saves++;
        check_context_answers(context_saves + context_compares);
      end
      "context_compare": begin
        if (context_saves == 0) fault("-", "context_compare without an earlier context_save");
        foreach (context_excluded[i]) context_excluded[i] = 1'b0;
        foreach (argument[i]) context_excluded[argument[i]] = 1'b1;
        context_compares++;
        check_context_answers(context_saves + context_compares);
      end
      "core_reset": begin
        force_reset(name, 0, forced);
        if (forced) for (int p = 0; p < PORTS; p++) mark_port_down(p);
      end
      "mgmt_reset": if (!first && flash_start_next(line)) flash_window_aim(); else force_reset(name, 0, forced);
      "tx_reset": begin
        force_reset(name, port, forced);
        if (forced) mark_port_down(port);
      end
      "rx_reset": if (!first) force_reset(name, port, forced);
      "port_drop": begin
        // the held burst is sent behind the write, not thrown away with the others
        if (behind == "B") nonzero_descriptors[port]--;
        mark_port_down(port);
        register_write(CONTROL_ADDRESS, 64'(1) << port);
        if (behind != "") begin
          behind_port = port;
          behind_kind = behind;
          behind_beats = event_beats.size();
        end
      end
      "link_down": if (after > 0) begin
        loss_delay[port] = real'(after);
        loss_armed[port] = 1'b1;
        loss_unseen[port] = 1'b1;
      end else begin
        mark_port_down(port);
        link_up[port] = 1'b0;
        mdio_link[port] = 1'b0;
        phy_int_n[port] = 1'b0;
      end
      "link_up": begin
        link_up[port] = 1'b1;
        mdio_link[port] = 1'b1;
        phy_int_n[port] = 1'b1;
      end
      // link status in the PHY's BMSR alone, the interrupt pin stays high
      "mdio_link_down": begin
        mark_port_down(port);
        link_up[port] = 1'b0;
        mdio_link[port] = 1'b0;
      end
      "mdio_link_up": begin
        link_up[port] = 1'b1;
        mdio_link[port] = 1'b1;
      end

      // PHY P stops answering MDIO and later answers again, its link left up
      "phy_silent": begin
        mark_port_down(port);
        mdio_silent[port] = 1'b1;
      end
      "phy_answer": mdio_silent[port] = 1'b0;
      "rx_clock_stop": begin
        // the image drops the port only after 2 us without a clock edge
        if (argument[1] >= 2) mark_port_down(port);
        phy_stop(port, real'(argument[1]) * 1000.0);
      end
      "ecc_inject": begin
        logic [63:0] data;
        data = '0;
        data[63:56] = 8'(argument[2]);
        data[55:48] = 8'(argument[3]);
        data[13:4] = 10'(argument[0]);
        data[3:0] = 4'(argument[1]);
        register_write(ECC_INJECT_ADDRESS, data);
      end
      "ecc_inject_slot": begin
        logic [63:0] data;
        data = '0;
        data[63:56] = 8'(argument[2]);
        data[55:48] = 8'(argument[3]);
        data[14] = 1'b1;
        data[9:4] = 6'(argument[0]);
        data[3:0] = 4'(argument[1]);
        register_write(ECC_INJECT_ADDRESS, data);
      end
      default: fault("-", $sformatf("unsupported event %s", name));
    endcase
    if (first) begin
      case (name)
        "host_reset", "core_pll_loss", "host_pll_loss": begin
          first_bus_armed = 1'b1;
          first_bus_low = 1'b0;
        end
        "mgmt_reset": begin
`ifdef TB_MGMT_RESET_STATE
          first_mgmt_armed = 1'b1;
          first_mgmt_seen = 1'b0;
          first_mgmt_cycles = 0;
`else
          fault("-", "mgmt_reset first: no management reset net was given to the build");
`endif
        end
        "rx_reset": place_frame_at_release(first_port, 1'b1);
        "rx_clock_stop": begin
          place_frame_at_release(first_port, 1'b0);
          if (argument[1] >= 2) first_port_state[first_port] = 1;
        end
        default: first_port_state[first_port] = 1;
      endcase
    end
  endtask

  // An event held for a burst fires later, with the control stream elsewhere, and is not aimed.
  function automatic bit flash_start_next(string line);
    int position;
    position = control_position + 1;
    return position < control_kind.size() && control_kind[control_position] == "E" &&
           control_text[control_position] == line && control_kind[position] == "R" &&
           control_beats[control_first[position]][23:0] == 24'h30 && control_beats[control_first[position] + 1][24];
  endfunction

  // The start waits for the first 160 ns of an MDC low phase with the flash clock low, as a
  // placed management reset does, and the reset is forced 3 host cycles after its data beat
  // is driven. The write takes about 5.5 cycles from there to the register file and the
  // count of release 1.0 clears about 4.5 cycles after the reset, so this puts the start in
  // the middle of the window. The start must reach the crossing after the reset with a word
  // count that has not cleared, or the case fails.
  task automatic flash_window_aim();
    flash_window_position = control_position + 1;
    flash_window_hold = 1'b1;
    fork begin
      realtime limit;
      limit = $realtime + FLASH_WINDOW_LIMIT_NS;
      @(negedge mdc[0]);
      while ($realtime < limit && !(mdc_safe() && !flash_clock)) #0.5;
      if ($realtime >= limit) fault("-", "flash window: no MDC low phase with the flash clock low to place the reset in");
      flash_window_hold = 1'b0;
      flash_window_due = 1'b1;
      limit = $realtime + FLASH_WINDOW_LIMIT_NS;
      while ($realtime < limit && (flash_window_due || flash_window_countdown != 0)) #0.5;
      if ($realtime >= limit) begin
        fault("-", "flash window: the aimed start was not sent, so the management reset was not placed");
        flash_window_due = 1'b0;
        flash_window_countdown = 0;
      end
    end join_none
  endtask

  task automatic flash_window_reset();
    bit forced;
    realtime reset_time;
    force_reset("mgmt_reset", 0, forced);
    reset_time = $realtime;
`ifdef TB_RESET_CHECKS
    fork begin
      realtime limit;
      bit early;
      early = dut.management_block.flash_command_crossing.src_valid;
      limit = reset_time + FLASH_WINDOW_LIMIT_NS;
      while ($realtime < limit && !dut.management_block.flash_command_crossing.src_valid) #0.5;
      if (early || $realtime >= limit)
        fault("-", $sformatf("flash window: the start did not reach the crossing after the management reset%s",
                             early ? ", it was there before" : ""));
      else if (!`TB_MGMT_RESET_STATE || dut.management_block.flash_command_crossing.src_data[5:0] == 6'd0)
        fault("-", $sformatf("flash window: the start missed the window, it reached the crossing %0.1f ns after the reset with a word count of %0d, the reset %s",
                             $realtime - reset_time, dut.management_block.flash_command_crossing.src_data[5:0],
                             `TB_MGMT_RESET_STATE ? "still held" : "over"));
      else
        $display("[%0.3f us] flash window: start with a word count of %0d reached the crossing %0.1f ns after the management reset",
                 $realtime / 1000.0, dut.management_block.flash_command_crossing.src_data[5:0], $realtime - reset_time);
    end join_none
`else
    fault("-", "flash window: the build has no reset checks, so the start can't be seen at the crossing");
`endif
  endtask

  // Every bound word bank answers a save or a compare at its next clock edge.
  task automatic check_context_answers(int requests);
    fork begin
      #1000.0;
      if (context_answers < CONTEXT_WORDS * requests)
        fault("-", $sformatf("context check: %0d answers from the word banks, expected %0d",
                             context_answers, CONTEXT_WORDS * requests));
    end join_none
  endtask

  // PLL lock forced low, its clocks left running
  localparam realtime LOCK_LOSS_NS = 1000.0;
  localparam int LOCK_LOSS_CYCLES = 160;

  task automatic lock_loss(string name, output bit done);
    done = 1'b0;
    case (name)
`ifdef TB_CORE_LOCK
      "core_pll_loss": begin
        done = 1'b1;
        fork begin force `TB_CORE_LOCK = 1'b0; #(LOCK_LOSS_NS); release `TB_CORE_LOCK; end join_none
      end
`endif
`ifdef TB_HOST_LOCK
      "host_pll_loss": begin
        done = 1'b1;
        fork begin force `TB_HOST_LOCK = 1'b0; #(LOCK_LOSS_NS); release `TB_HOST_LOCK; end join_none
      end
`endif
      default: ;
    endcase
    if (!done) fault("-", $sformatf("unsupported event %s: no lock net was given to the build", name));
  endtask

  // Resets aimed into a key switch exchange (testbench document). The probe classifies what
  // the store's issue stage holds at 0.1 ns after each core edge and reads the store's reset at
  // the falling edge, because a synchronous reset high in a cycle cuts the write the stage
  // holds then. Every reset is asserted in the cycle of its step. A lock loss must land there,
  // and a host or core reset, which waits for every port to drain, must land after step 6.
  localparam realtime EXCHANGE_LIMIT_NS = 200000.0;
  localparam realtime EXCHANGE_LANDING_NS = 20000.0;
  string exchange_host_due = "";
  int    exchanges_pending = 0;

  task automatic exchange_aim(string name, int port, int step, int item);
`ifdef TB_RESET_CHECKS
    int connection;
    connection = exchange_connection.exists(item) ? exchange_connection[item] : -1;
    exchanges_pending++;
    fork begin
      realtime limit;
      realtime fired_time;
      int held, issued, after_mark, landed, cycles_after;
      bit granted, fired, reads_next, lock;
      string outcome;
      limit = $realtime + EXCHANGE_LIMIT_NS;
      issued = 0;
      after_mark = -1;
      landed = -2;
      fired_time = 0.0;
      granted = 1'b0;
      fired = 1'b0;
      reads_next = 1'b0;
      outcome = "";
      cycles_after = 0;
      lock = name == "core_pll_loss" || name == "host_pll_loss";
      while (outcome == "") begin
        @(posedge dut.core_clk);
        #0.1;

        // what the issue stage holds in this cycle: -1 nothing of the exchange, 0 to 6 a step
        held = -1;
        if (reads_next && dut.context_store.issue_valid && !dut.context_store.issue_write) held = 0;
        reads_next = 1'b0;
        if (dut.context_store.issue_valid && dut.context_store.issue_write && issued < 6) begin
          if (after_mark < 0) begin
            if (dut.context_store.issue_word == 4'd9 && dut.context_store.issue_conn == 10'(connection) &&
                dut.context_store.issue_code[27]) begin
              held = 1;
              after_mark = 0;
              if (!granted && step == 0) outcome = "no grant of the exchange's request came ahead of its mark";
            end
          end else begin
            after_mark++;
            if (dut.context_store.issue_conn == 10'(connection) && dut.context_store.issue_word == 4'd9) held = 6;
            else if (dut.context_store.issue_conn == 10'(connection) && dut.context_store.issue_word == 4'd8) held = 5;
            else if (dut.context_store.issue_conn == 10'(connection) && dut.context_store.issue_word <= 4'd3 &&
                     issued < 4) held = 4;
            else if (after_mark <= 2 && issued == after_mark) held = after_mark + 1;
            if (held >= 4 && issued < 3)
              outcome = $sformatf("write %0d after the mark is word %0d of connection %0d, where steps 2 and 3 write the slot",
                                  after_mark, dut.context_store.issue_word, connection);
          end
        end
        if (held > issued) issued = held;
        if (issued >= 6 && held != 6) cycles_after++;

        // the exchange's request, granted in this cycle, issues its first read in the next
        if (!granted && after_mark < 0 && dut.context_store.req_valid[port] && dut.context_store.req_ready[port] &&
            dut.context_store.req_conn[port] == 10'(connection) && dut.context_store.req_wdata[port][7] &&
            !dut.context_store.req_wdata[port][27]) begin
          granted = 1'b1;
          reads_next = 1'b1;
        end

        // asserted in the cycle of its step
        if (!fired && outcome == "" && held == step && held >= 0) begin
          bit forced;
          fired = 1'b1;
          fired_time = $realtime;
          if (lock) lock_loss(name, forced);
          else if (name == "core_reset") force_reset(name, 0, forced);
          else forced = 1'b1;
          if (forced) exchange_host_due = name;
          else outcome = "the reset could not be forced";
        end

        // the store samples its reset at the edge that ends this cycle
        @(negedge dut.core_clk);
        if (fired && dut.context_store.rst) begin
          landed = held >= 0 ? held : -1 - issued;
          break;
        end
        if (fired && $realtime > fired_time + EXCHANGE_LANDING_NS)
          outcome = "the reset did not reach the store within 20 us";
        if (!fired && $realtime > limit) outcome = $sformatf("no exchange of port %0d within 200 us", port);
      end
      if (landed != -2 && !lock && landed <= -7)
        $display("[%0.3f us] exchange: %s asserted in step %0d of port %0d's exchange (connection %0d) reached the context store %0d cycles after step 6",
                 $realtime / 1000.0, name, step, port, connection, cycles_after);
      else if (landed != -2 && lock && landed == step)
        $display("[%0.3f us] exchange: %s reached the context store in step %0d of port %0d's exchange (connection %0d)",
                 $realtime / 1000.0, name, step, port, connection);
      else if (landed != -2 && !lock)
        fault("-", $sformatf("exchange: %s asserted in step %0d of port %0d's exchange reached the context store inside it, %s",
                             name, step, port,
                             landed >= 0 ? $sformatf("in step %0d", landed) :
                             $sformatf("after the first write of step %0d", -1 - landed)));
      else if (landed != -2)
        fault("-", $sformatf("exchange: %s aimed at step %0d of port %0d's exchange reached the context store %s",
                             name, step, port,
                             landed >= 0 ? $sformatf("in step %0d", landed) :
                             landed == -1 ? "before the exchange's first write" :
                             landed <= -7 ? "after step 6" : $sformatf("after the first write of step %0d", -1 - landed)));
      else
        fault("-", $sformatf("exchange: %s aimed at step %0d of port %0d: %s", name, step, port, outcome));
      if (control_blocked == item) control_blocked = -1;
      exchanges_pending--;
    end join_none
`else
    fault("-", $sformatf("event %s at an exchange: the build has no forced nets and no probe of the context store", name));
    if (control_blocked == item) control_blocked = -1;
`endif
  endtask

  // Places PHY P's next frame so that its first nibble is taken at the first receive
  // clock edge after the port's receive reset ends. Frames queued before the event go
  // out as usual and are lost in the reset. An rx_reset is held until they have ended,
  // because a frame still on the wire at the release would keep the next one off it.
  task automatic place_frame_at_release(int port, bit drive_reset);
    int earlier;
    earlier = rx_pushed[port];
    fork begin
      realtime start;
      realtime limit;
      bit seen;
      start = $realtime;
      limit = start + 20000.0;
      seen = 1'b0;
      if (drive_reset) receive_request(port, 1'b1);
      while ($realtime < limit) begin
        #1.0;
        rx_hold[port] = rx_pushed[port] - phy_pending(port) >= earlier;
        if (drive_reset && $realtime - start >= 200.0 && rx_hold[port] && phy_idle(port)) break;
        if (!drive_reset) break;
      end
      if (drive_reset) receive_request(port, 1'b0);
`ifdef TB_RX_RESET_STATE
      while ($realtime < limit && !seen) begin
        #1.0;
        rx_hold[port] = rx_pushed[port] - phy_pending(port) >= earlier;
        seen = `TB_RX_RESET_STATE[port];
      end
      while ($realtime < limit && seen) begin
        #1.0;
        rx_hold[port] = rx_pushed[port] - phy_pending(port) >= earlier;
        seen = `TB_RX_RESET_STATE[port];
      end
`endif
      if ($realtime >= limit) begin
        fault("-", $sformatf("receive reset of port %0d did not assert and release within 20 us", port));
        rx_hold[port] = 1'b0;
      end else begin
        if (!rx_hold[port] || !phy_idle(port) || phy_pending(port) == 0)
          fault("-", $sformatf("no frame of PHY %0d ready at the receive reset release", port));
        rx_hold[port] = 1'b0;
        while (rgmii_rxc[port]) #0.1;
        while (!rgmii_rxc[port]) #0.1;
        if (!rgmii_rx_ctl[port])
          fault("-", $sformatf("frame of PHY %0d not placed in the first cycle after the receive reset", port));
      end
    end join_none
  endtask

  task automatic receive_request(int port, bit on);
`ifdef TB_RX_RESET
    case (port)
      0: if (on) force `TB_RX_RESET[0] = 1'b1; else release `TB_RX_RESET[0];
      1: if (on) force `TB_RX_RESET[1] = 1'b1; else release `TB_RX_RESET[1];
      2: if (on) force `TB_RX_RESET[2] = 1'b1; else release `TB_RX_RESET[2];
      3: if (on) force `TB_RX_RESET[3] = 1'b1; else release `TB_RX_RESET[3];
      default: ;
    endcase
`else
    fault("-", "unsupported event rx_reset: no force path was given");
`endif
  endtask

  task automatic fire_discarded();
    int port;
    int ordinal;
    while (discarded_bursts.size() != 0) begin
      port = discarded_bursts.pop_front();
      ordinal = discarded_bursts.pop_front();
      fire_events(port, ordinal, 0, 1'b1);
    end
  endtask

  // Fires held events whose burst beat has just been sent or whose burst
  // was thrown away.
  task automatic fire_events(int port, int ordinal, int payload, bit burst_end);
    int item;
    for (int i = 0; i < armed.size(); i++) begin
      item = armed[i];
      if (control_port[item] == port && control_ordinal[item] == ordinal &&
          (payload >= control_first[item] || burst_end)) begin
        armed.delete(i);
        i--;
        if (control_blocked == item) control_blocked = -1;
        run_event(control_text[item]);
      end
    end
  endtask

  // Carries out the control stream up to its next bus message.
  task automatic control_step();
    forever begin
      if (control_position >= control_kind.size() || control_blocked >= 0 || aim_hold) return;
      // the host takes a link loss with after= as a drop once its descriptors have gone
      if (control_kind[control_position] != "D")
        for (int p = 0; p < PORTS; p++)
          if (loss_unseen[p]) begin
            loss_unseen[p] = 1'b0;
            mark_port_down(p);
            $display("[%0.3f us] port %0d: host takes the link loss as a drop, %0d descriptors sent, %0d completed",
                     $realtime / 1000.0, p, descriptor_count[p], descriptor_done[p]);
          end
      case (control_kind[control_position])
        "W": begin
          if (wait_left < 0) wait_left = control_port[control_position];
          if (wait_left > 0) begin
            wait_left--;
            return;
          end
          wait_left = -1;
        end
        "S": if (completions_due()) return;
        "G": frame_counts.push_back('{control_port[control_position], control_first[control_position]});
        "X": phy_push(control_port[control_position], control_text[control_position]);
        "E": begin
          if (control_port[control_position] >= 0) armed.push_back(control_position);
          else run_event(control_text[control_position]);
        end
        default: return;
      endcase
      control_position++;
    end
  endtask

  function automatic bit control_ready();
    int port;
    logic [63:0] header;
    if (control_position >= control_kind.size() || control_blocked >= 0 || event_beats.size() != 0 ||
        first_mgmt_armed || mdc_align_hold) return 1'b0;
    if (flash_window_hold) return 1'b0;
    case (control_kind[control_position])
      // A descriptor with a burst waits until every earlier burst of its port
      // has gone, so its burst is next in line when the descriptor leaves.
      "D": begin
        port = control_port[control_position];
        header = control_beats[control_first[control_position]];
        if (header[15:0] != 0 && (send_source == port || bursts_started[port] != nonzero_descriptors[port]))
          return 1'b0;
        return !port_down[port] &&
               16'(descriptors_sent[port] - descriptors_taken[port]) < DESCRIPTOR_CREDIT;
      end
      "R": return writes_outstanding() < REGISTER_LIMIT;
      "Q": return (reads_sent - reads_done) < REGISTER_LIMIT;
      default: return 1'b0;
    endcase
  endfunction

  // register writes that cross into the management domain
  function automatic bit management_write(int position);
    logic [23:0] address;
    if (control_kind[position] != "R") return 1'b0;
    address = control_beats[control_first[position]][23:0];
    return address == 24'h20 || address == 24'h21 || address == 24'h30 || address == 24'h32;
  endfunction

  function automatic bit burst_ready(int port);
    if (port_down[port] || burst_length[port].size() == 0 || held_burst[port] == burst_ordinal[port]) return 1'b0;
    if (bursts_started[port] >= nonzero_descriptors[port]) return 1'b0;
    return int'(16'(beats_sent[port] - beats_taken[port])) + burst_length[port][0] <= staging_credit;
  endfunction

  function automatic void descriptor_left(int port, logic [63:0] header);
    if (ack_limit > 0 && header[35:32] == 4'd3) begin
      ack_sent[port].push_back(descriptors_sent[port]);
      ack_taken[port].push_back(-1);
    end
    if (loss_armed[port]) begin
      loss_armed[port] = 1'b0;
      loss_launched[port] = 1'b1;
    end
  endfunction

  // Starts the message due right behind a drop write, whatever the port's gate and credits.
  // The burst of a descriptor sent there is thrown away, as after any drop.
  function automatic bit place_behind();
    int port;
    logic [63:0] header;
    port = behind_port;
    behind_port = -1;
    if (behind_kind == "B") begin
      if (held_burst[port] != burst_ordinal[port] || burst_length[port].size() == 0) return 1'b0;
      held_burst[port] = -1;
      send_source = port;
      send_left = burst_length[port][0];
      send_payload = -1;
      send_ordinal = burst_ordinal[port];
      burst_ordinal[port]++;
      void'(burst_length[port].pop_front());
      return 1'b1;
    end
    if (control_position >= control_kind.size() || control_blocked >= 0 ||
        control_kind[control_position] != "D" || control_port[control_position] != port) return 1'b0;
    header = control_beats[control_first[control_position]];
    send_source = 4;
    send_index = control_first[control_position];
    send_left = 4;
    check_frame_counts(port, descriptors_handed[port]);
    descriptors_sent[port] += 16'd1;
    descriptor_count[port]++;
    descriptors_handed[port]++;
    descriptor_left(port, header);
    if (header[15:0] != 0) begin
      nonzero_descriptors[port]++;
      drop_bursts(port);
    end
    control_position++;
    return 1'b1;
  endfunction

  // Starts the next message: event writes first, then round robin over the
  // control stream and the four burst streams.
  function automatic bit pick_message();
    int source;
    int position;
    logic [63:0] header;
    if (event_beats.size() != 0 && writes_outstanding() < REGISTER_LIMIT) begin
      send_source = 5;
      send_left = 2;
      write_release.push_back(cycle + WRITE_HOLD_CYCLES);
      return 1'b1;
    end
    for (int i = 0; i < PORTS + 1; i++) begin
      source = (round_robin + i) % (PORTS + 1);
      if (source == PORTS && control_ready()) begin
        position = control_first[control_position];
        header = control_beats[position];
        send_source = 4;
        send_index = position;
        case (control_kind[control_position])
          "D": begin
            send_left = 4;
            check_frame_counts(control_port[control_position], descriptors_handed[control_port[control_position]]);
            descriptors_sent[control_port[control_position]] += 16'd1;
            descriptor_count[control_port[control_position]]++;
            descriptors_handed[control_port[control_position]]++;
            descriptor_left(control_port[control_position], header);
            control_blocked = control_hold[control_position];
            if (header[15:0] != 0) begin
              nonzero_descriptors[control_port[control_position]]++;
              round_robin = control_port[control_position];
            end
          end
          "R": begin
            send_left = 2;
            if (header[23:0] == CONTROL_ADDRESS && control_beats[position + 1][8]) reboot_request = $realtime;
            // a drop written as a plain register write is a drop all the same
            if (header[23:0] == CONTROL_ADDRESS)
              for (int p = 0; p < PORTS; p++)
                if (control_beats[position + 1][p]) mark_port_down(p);
            // the case's own port-up bit stands for the host's, written early or late
            if (header[23:0] == CONTROL_ADDRESS)
              for (int p = 0; p < PORTS; p++)
                if (control_beats[position + 1][4 + p] && port_down[p] && !up_written[p]) begin
                  up_early[p] = !up_due[p];
                  up_written[p] = up_due[p];
                  up_due[p] = 1'b0;
                  up_write_cycle[p] = cycle;
                end
            if (header[23]) config_sent++;
            else write_release.push_back(cycle + WRITE_HOLD_CYCLES);
          end
          default: begin
            send_left = 1;
            reads_sent++;
          end
        endcase
        if (control_kind[control_position] != "D" || header[15:0] == 0) round_robin = (source + 1) % (PORTS + 1);
        control_position++;
        return 1'b1;
      end
      if (source < PORTS && burst_ready(source)) begin
        send_source = source;
        send_left = burst_length[source][0];
        send_payload = -1;
        send_ordinal = burst_ordinal[source];
        burst_ordinal[source]++;
        void'(burst_length[source].pop_front());
        beats_sent[source] += 16'(send_left);
        bursts_started[source]++;
        round_robin = (source + 1) % (PORTS + 1);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] next_beat();
    logic [63:0] beat;
    case (send_source)
      4: begin
        beat = control_beats[send_index];
        send_index++;
      end
      5: beat = event_beats.pop_front();
      default: begin
        beat = burst_beats[send_source].pop_front();
        send_payload++;
      end
    endcase
    send_left--;
    return beat;
  endfunction

  // Only the holds whose descriptor has been sent are live, and a port's data completions
  // come in descriptor order, so the search stops at the first hold not yet sent.
  function automatic void check_hold(int port, logic [63:0] header);
    for (int i = 0; i < holds[port].size() && holds[port][i].held < descriptors_handed[port]; i++)
      if (holds[port][i].connection == int'(header[57:48]) && holds[port][i].sequence_number == int'(header[23:16])) begin
        if (header[31:24] != 8'h07 && descriptors_handed[port] <= holds[port][i].committer)
          fault($sformatf("%0d", port), $sformatf("hold check: port %0d completed data descriptor %0d (connection %0d, sequence %0d) before descriptor %0d, which commits the record that holds its last bytes, was sent (descriptors 0 to %0d sent)",
                                                  port, holds[port][i].held, holds[port][i].connection,
                                                  holds[port][i].sequence_number, holds[port][i].committer,
                                                  descriptors_handed[port] - 1));
        holds_checked[port]++;
        holds[port].delete(i);
        return;
      end
  endfunction

  // A drop or a host reset may complete a held descriptor at any time, so it ends the
  // holds of the descriptors already sent.
  function automatic void end_sent_holds(int port);
    while (holds[port].size() != 0 && holds[port][0].held < descriptors_handed[port])
      void'(holds[port].pop_front());
  endfunction

  function automatic void check_refused(int port, logic [63:0] header, logic [63:0] c0, logic [63:0] c1);
    if (header[31:24] == PORT_DOWN_STATUS && header[23:16] == 8'd0 && last_own_sequence[port] != 255) begin
      refused_completions[port]++;
      refusing[port] = 1'b1;
      if ((c0 != 64'd0 || c1 != 64'd0) && !refused_reported[port]) begin
        fault($sformatf("%0d", port), $sformatf("refused check: port %0d completed refused descriptor %0d with C0 %016x and C1 %016x, expected zero",
                                                port, refused_completions[port], c0, c1));
        refused_reported[port] = 1'b1;
      end
    end else begin
      if (refusing[port] && !refused_reported[port]) begin
        fault($sformatf("%0d", port), $sformatf("refused check: port %0d completed its own descriptor (status 0x%02x, sequence %0d) after %0d refused ones",
                                                port, header[31:24], header[23:16], refused_completions[port]));
        refused_reported[port] = 1'b1;
      end
      last_own_sequence[port] = int'(header[23:16]);
    end
  endfunction

  // The port's sequence numbers restart with its return or a bus reset.
  function automatic void restart_refused(int port);
    last_own_sequence[port] = 255;
    refusing[port] = 1'b0;
  endfunction

  function automatic void finish_refused();
    int total, peak;
    total = 0;
    peak = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += refused_completions[p];
      if (refused_peak[p] > peak) peak = refused_peak[p];
      if (refused_completions[p] != 0 || refused_peak[p] != 0)
        $display("refused check: port %0d %0d refused completions, at most %0d entries in its refused queue",
                 p, refused_completions[p], refused_peak[p]);
    end
    if (refused_needed >= 0 && total != refused_needed)
      fault("-", $sformatf("refused check: %0d refused completions, the case needs %0d", total, refused_needed));
`ifdef TB_RESET_CHECKS
    if (refused_needed >= 0 && peak != refused_needed)
      fault("-", $sformatf("refused check: at most %0d entries in a refused queue at once, the case needs %0d",
                           peak, refused_needed));
`endif
  endfunction

  // upstream message complete
  function automatic void upstream_done();
    string line;
    logic [63:0] header;
    int port;
    header = upstream[0];
    port = int'(header[59:58]);
    line = "M";
    foreach (upstream[i]) line = {line, $sformatf(" %016x", upstream[i])};
    capture(line);
    last_upstream = $realtime;
    case (header[63:60])
      4'h8: ;
      4'h9: begin
        // BAD_KIND is a descriptor's status, never a record's or a configuration write's
        if (header[31:24] == 8'h01 && header[35:32] != 4'h0)
          fault("H", $sformatf("BAD_KIND completion of port %0d, descriptor %0d, carries kind 0x%x instead of 0",
                               port, header[23:16], header[35:32]));
        if (header[31:24] == 8'h01 || (header[35:32] != 4'hE && header[35:32] != 4'hF)) begin
          descriptor_done[port]++;
          check_refused(port, header, upstream[1], upstream[2]);
        end else if (header[35:32] == 4'hE) begin
          config_done++;
        end
        if (header[35:32] == 4'd1 || header[35:32] == 4'd2) check_hold(port, header);
        if (header[35:32] == 4'd3 && ack_sent[port].size() != 0) begin
          if (ack_taken[port][0] >= 0 && cycle - ack_taken[port][0] > ack_longest[port])
            ack_longest[port] = cycle - ack_taken[port][0];
          acks_completed[port]++;
          void'(ack_sent[port].pop_front());
          void'(ack_taken[port].pop_front());
        end
      end
      4'hA: begin
        // the drop report of a link loss the host had not seen
        if (loss_unseen[port] && upstream[1][63:32] == 32'h0) begin
          loss_unseen[port] = 1'b0;
          mark_port_down(port);
          $display("[%0.3f us] port %0d: drop report of the link loss, %0d descriptors sent, %0d completed",
                   $realtime / 1000.0, port, descriptor_count[port], descriptor_done[port]);
        end
        if (drop_updates && drops_counted[port] != 0 && port_down[port] && upstream[1][63:32] == 32'h0) begin
          zero_updates[port]++;
          $display("[%0.3f us] port %0d: zero-count credit update %0d of drop %0d, %0d host cycles after the drop",
                   $realtime / 1000.0, port, zero_updates[port], drops_counted[port], cycle - drop_write_cycle[port]);
        end else if (drop_updates && drops_counted[port] != 0 && !credit_first_due[port] && upstream[1][63:32] == 32'h0) begin
          zero_updates[port]++;
          $display("[%0.3f us] port %0d: zero-count credit update %0d of drop %0d with the port up, %0d host cycles after the drop",
                   $realtime / 1000.0, port, zero_updates[port], drops_counted[port], cycle - drop_write_cycle[port]);
        end
        foreach (ack_sent[port][i])
          if (ack_taken[port][i] < 0 && !(port_down[port] && upstream[1][63:32] == 32'h0) &&
              16'(upstream[1][63:48] - ack_sent[port][i]) < 16'h8000)
            ack_taken[port][i] = cycle;
        // Taken counts never pass the sent ones. A burst discarded at a closed gate is sent
        // but not counted by the host, so any of its beats taken shows here. An update
        // between a bus reset and hb_ready is a reset check fault of its own. The zero
        // updates of a dropped port are left out, because the image's counts restarted with
        // the drop while the host's restart only at the port's return.
        if (ready_since_reset && !(port_down[port] && upstream[1][63:32] == 32'h0) &&
            (16'(descriptors_sent[port] - upstream[1][63:48]) > 16'(DESCRIPTOR_CREDIT) ||
             16'(beats_sent[port] - upstream[1][47:32]) > 16'(staging_credit)))
          fault("H", $sformatf("credit update of port %0d takes %0d descriptors and %0d staging beats, the host sent %0d and %0d",
                               port, upstream[1][63:48], upstream[1][47:32], descriptors_sent[port], beats_sent[port]));
        if (!update_began_ready)
          fault("H", $sformatf("credit update of port %0d (%0d descriptors, %0d staging beats) began before hb_ready rose after a bus reset",
                               port, upstream[1][63:48], upstream[1][47:32]));
        else if (credit_first_due[port] &&
                 (upstream[1][63:48] > descriptors_sent[port] || upstream[1][47:32] > beats_sent[port]))
          fault("H", $sformatf("first credit update of port %0d after a bus reset takes %0d descriptors and %0d staging beats, the host sent %0d and %0d since, so the counts are stale",
                               port, upstream[1][63:48], upstream[1][47:32], descriptors_sent[port], beats_sent[port]));
        if (update_began_ready && credit_first_due[port])
          $display("[%0.3f us] first credit update of port %0d after the bus reset, %0d host cycles after hb_ready rose",
                   $realtime / 1000.0, port, cycle - ready_rise_cycle);
        if (update_began_ready) credit_first_due[port] = 1'b0;
        descriptors_taken[port] = upstream[1][63:48];
        beats_taken[port] = upstream[1][47:32];
        if (port_down[port] && upstream[1][63:32] == 32'h0 && up_early[port]) begin
          up_early[port] = 1'b0;
          up_written[port] = 1'b1;
          $display("[%0.3f us] port %0d: drop report, port-up already written", $realtime / 1000.0, port);
        end else if (port_down[port] && upstream[1][63:32] == 32'h0 && !up_written[port]) begin
          up_due[port] = 1'b1;
        end else if (port_down[port] && upstream[1][63:32] == 32'h0 && silent_return[port]) begin
          silent_return[port] = 1'b0;
          up_written[port] = 1'b0;
          $display("[%0.3f us] port %0d back after the management reset, held until its silent PHY drops it again",
                   $realtime / 1000.0, port);
        end else if (port_down[port] && upstream[1][63:32] == 32'h0) begin
          port_down[port] = 1'b0;
          up_written[port] = 1'b0;
          restart_refused(port);
          descriptors_sent[port] = '0;
          beats_sent[port] = '0;
          if (first_port_state[port] == 1) first_port_state[port] = 2;
        end
      end
      4'hB: reads_done++;
      default: fault("H", $sformatf("upstream message of type %x", header[63:60]));
    endcase
    upstream.delete();
  endfunction

  // The host samples the image at the falling edge and drives 1 ns after
  // the rising edge, like a registered SoC port with a clock-to-out delay.
  // Sampling at the rising edge would race the image's PLL clock, which
  // rises in the same time step.
  logic        next_drive = 1'b1;
  logic [63:0] next_data = '0;
  logic        next_hvalid = 1'b0;
  logic        next_grant = 1'b0;
  logic        next_reset_n = 1'b0;

  always @(posedge host_clk) begin
    #(CLOCK_TO_OUT_NS);
    host_drive <= next_drive;
    host_data <= next_data;
    host_parity <= parity_of(next_data) ^ {7'b0, next_parity_flip};
    hb_hvalid <= next_hvalid;
    hb_grant <= next_grant;
    host_rst_n <= next_reset_n;
  end

  always @(negedge host_clk) if (!finished) host_cycle();

  task automatic host_cycle();
    logic seen_req;
    logic seen_ivalid;
    logic seen_ready;
    logic seen_irq;
    logic [63:0] seen_data;
    logic [7:0] seen_parity;
    bit send;
    bit placed;
    int first_due;

    cycle++;
    seen_req = hb_req;
    seen_ivalid = hb_ivalid;
    seen_ready = hb_ready;
    seen_irq = hb_irq;
    seen_data = hb_data;
    seen_parity = hb_parity;

    if (pulse_cycle >= 0 && !seen_ready) pulse_low_seen = 1'b1;

    if (contention_seen) begin
      fault("H", "image drove hb_data or hb_parity while the host drove them");
      contention_seen = 1'b0;
    end

`ifdef TB_RESET_CHECKS
    // hb_ready against the bus interface's reset
    if (!`TB_HOST_RESET_STATE && host_reset_cycles != 0) last_reset_length = host_reset_cycles;
    if (`TB_HOST_RESET_STATE) host_reset_cycles++;
    else host_reset_cycles = 0;
    if (host_reset_cycles != 0) since_host_reset = 0;
    else if (since_host_reset <= READY_FALL_LAG) since_host_reset++;
    if (host_reset_cycles > READY_LAG) updates_barred = 1'b1;
    else if (seen_ready && host_reset_cycles == 0) updates_barred = 1'b0;
    if (seen_ready && !ready_reported && host_reset_cycles > READY_LAG) begin
      fault("H", "reset check: hb_ready high while the bus interface is in reset");
      ready_reported = 1'b1;
    end
    if (ready_before && !seen_ready && !ready_reported && host_reset_cycles == 0 && parity_watch == 0 &&
        (last_reset_length > SHORT_RESET || since_host_reset > READY_FALL_LAG)) begin
      fault("H", "reset check: hb_ready fell without a bus interface reset or a parity error");
      ready_reported = 1'b1;
    end
    ready_before = seen_ready;
`endif

`ifdef TB_MGMT_RESET_STATE
    // The control stream waits from a management reset with first until the host sees the
    // reset released, so that nothing reaches the management crossings while it is held.
    if (first_mgmt_armed) begin
      if (`TB_MGMT_RESET_STATE) first_mgmt_seen = 1'b1;
      else if (first_mgmt_seen) begin
        first_mgmt_armed = 1'b0;
        first_mgmt_due = 1'b1;
      end
      first_mgmt_cycles++;
      if (first_mgmt_armed && first_mgmt_cycles > MGMT_RESET_LIMIT) begin
        fault("-", $sformatf("management reset did not assert and release within %0d host cycles", MGMT_RESET_LIMIT));
        first_mgmt_armed = 1'b0;
      end
    end
`endif

    // host side of a reset that the exchange probe fired
    case (exchange_host_due)
      "host_reset": host_reset_start(1'b1, 32);
      "core_pll_loss", "host_pll_loss": host_reset_start(1'b0, LOCK_LOSS_CYCLES);
      "core_reset": for (int p = 0; p < PORTS; p++) mark_port_down(p);
      default: ;
    endcase
    exchange_host_due = "";

    // reset
    next_hvalid = 1'b0;
    next_parity_flip = 1'b0;
    next_data = 64'(random_next()) << 32 | 64'(random_next());
    if (host_reset_left > 0) begin
      host_reset_left--;
      next_reset_n = !host_reset_pin;
      next_drive = 1'b1;
      next_grant = 1'b0;
      ownership = OWN_HOST;
      return;
    end
    next_reset_n = 1'b1;
    host_reset_pin = 1'b1;
    drive_check = 1'b1;
    if (flash_window_countdown > 0) begin
      flash_window_countdown--;
      if (flash_window_countdown == 0) flash_window_reset();
    end
    if (seen_ready && !ready_since_reset) ready_rise_cycle = cycle;
    if (seen_ready) ready_since_reset = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (ready_since_reset && credit_first_due[p] && !credit_late_reported[p] && !upstream_held &&
          cycle - ready_rise_cycle > CREDIT_FIRST_LIMIT) begin
        fault("H", $sformatf("no credit update of port %0d within %0d host cycles after hb_ready rose after a bus reset",
                             p, CREDIT_FIRST_LIMIT));
        credit_late_reported[p] = 1'b1;
      end

    // An ACK is completed at once, whatever data completions the port holds.
    for (int p = 0; p < PORTS; p++)
      if (ack_limit > 0 && ack_taken[p].size() != 0 && ack_taken[p][0] >= 0 && !ack_late_reported[p] &&
          !upstream_held && cycle - ack_taken[p][0] > ack_limit) begin
        fault($sformatf("%0d", p), $sformatf("ack check: port %0d has no ACK completion %0d host cycles after a credit update showed the ACK taken, %0d ACKs and %0d descriptors without completion",
                                             p, ack_limit, ack_sent[p].size(), descriptor_count[p] - descriptor_done[p]));
        ack_late_reported[p] = 1'b1;
      end

    // After a short pulse the host waits a bounded time for hb_ready, then resets the bus
    // with a full-length reset so that the rest of the case still runs.
    if (pulse_cycle >= 0 && ready_since_reset && !pulse_low_seen) begin
      fault("H", $sformatf("pulse check: hb_ready did not fall after host_rst_n was low for %0.1f ns", pulse_ns));
      pulse_cycle = -1;
    end else if (pulse_cycle >= 0 && ready_since_reset) begin
      $display("[%0.3f us] hb_ready high %0d host cycles after the %0.1f ns pulse", $realtime / 1000.0,
               cycle - pulse_cycle, pulse_ns);
      pulse_cycle = -1;
    end else if (pulse_cycle >= 0 && cycle - pulse_cycle > PULSE_READY_LIMIT) begin
      fault("H", $sformatf("pulse check: hb_ready still low %0d host cycles after host_rst_n was low for %0.1f ns",
                           PULSE_READY_LIMIT, pulse_ns));
      pulse_cycle = -1;
      host_reset_start(1'b1, 32);
      return;
    end

    if (!cells_checked && sys_rst_n) begin
      cells_checked = 1'b1;
      if (host_bus_cells != HOST_BUS_CELLS)
        fault("H", $sformatf("found %0d BB cells under the host interface, expected %0d, so the drive check cannot run",
                             host_bus_cells, HOST_BUS_CELLS));
      if (flash_clock_cells != 1)
        fault("S", $sformatf("found %0d USRMCLK cells, expected 1, so the flash model has no clock", flash_clock_cells));
    end

    // image response to a bad downstream beat
    if (parity_watch > 0) begin
      if (!seen_ready && seen_irq) begin
        $display("[%0.3f us] hb_ready low and hb_irq high after the bad beat", $realtime / 1000.0);
        parity_watch = 0;
      end else if (--parity_watch == 0) begin
        fault("H", $sformatf("%0d cycles after a beat with bad parity hb_ready is %b and hb_irq is %b",
                             PARITY_RESPONSE_CYCLES, seen_ready, seen_irq));
      end
    end

    // upstream beats
    if (seen_ivalid) begin
      bit planted;
      if (ownership != OWN_GRANTED) fault("H", "hb_ivalid high without a grant");

      // A planted error stands for a line fault on the way to the host. The host drops
      // everything up to the end of the grant and then resets the bus interface.
      planted = upstream_flip_pending;
      upstream_flip_pending = 1'b0;
      if (planted) seen_parity[0] = ~seen_parity[0];
      if (seen_parity != parity_of(seen_data)) begin
        if (planted) begin
          $display("[%0.3f us] planted upstream parity error seen, message dropped", $realtime / 1000.0);
          upstream_broken = 1'b1;
          upstream.delete();
        end else begin
          fault("H", $sformatf("upstream parity %02x for data %016x", seen_parity, seen_data));
        end
      end else if (planted) begin
        fault("H", "planted upstream parity error not seen by the parity check");
      end

      beats_up++;
      if (trace && !first_beat_reported) begin
        first_beat_reported = 1'b1;
        $display("[%0.3f us] first hb_ivalid beat in turnaround cycle %0d", $realtime / 1000.0,
                 $rtoi(($realtime - grant_time) / 8.0 + 0.5) - 1);
      end
`ifdef TB_RESET_CHECKS
      if (!upstream_broken && upstream.size() == 0 && seen_data[63:60] == 4'hA && updates_barred && !update_reported) begin
        fault("H", $sformatf("reset check: credit update of port %0d before hb_ready rose after a bus interface reset",
                             seen_data[59:58]));
        update_reported = 1'b1;
      end
`endif
      if (!upstream_broken) begin
        if (upstream.size() == 0) upstream_length = 1 + int'(seen_data[47:36]);
        upstream.push_back(seen_data);
        if (upstream.size() == 1) update_began_ready = ready_since_reset;
        if (trace) $display("[%0.3f us] up %016x", $realtime / 1000.0, seen_data);
        if (upstream.size() == upstream_length) upstream_done();
      end
    end

    // bus ownership
    case (ownership)
      OWN_HOST: if (seen_req && !upstream_held) begin
        grant_count = grant_latency;
        ownership = OWN_COUNTING;
      end
      OWN_GRANTED: if (!seen_req) begin
        if (upstream.size() != 0) fault("H", $sformatf("hb_req dropped after %0d of %0d beats of a message", upstream.size(), upstream_length));
        ownership = OWN_RETURNING;
        reset_after_return = upstream_broken;
        upstream_broken = 1'b0;
      end
      OWN_RETURNING: begin
        ownership = OWN_HOST;
        if (reset_after_return) begin
          reset_after_return = 1'b0;
          host_reset_start(1'b1, 32);
        end
      end
      default: ;
    endcase
    if (ownership == OWN_COUNTING) begin
      if (!seen_req) ownership = OWN_HOST;
      // the grant waits a few cycles for a message due behind a drop write
      else if (grant_count == 0 && behind_port < 0) begin
        ownership = OWN_GRANTED;
        grants++;
        if (send_source >= 0) split_messages++;
      end
      else if (grant_count != 0) grant_count--;
    end
    if (trace && ownership == OWN_GRANTED && !next_grant) begin
      grant_time = $realtime;
      image_drive_reported = 1'b0;
      first_beat_reported = 1'b0;
      $display("[%0.3f us] hb_grant rises at the next edge (turnaround cycle 0)", $realtime / 1000.0);
    end
    next_grant = (ownership == OWN_GRANTED);
    next_drive = (ownership == OWN_HOST || ownership == OWN_COUNTING);

    // control stream and downstream beat
    control_step();
    fire_discarded();
    port_up_step();
    if (host_reset_left > 0 || !next_drive || !seen_ready) begin
      if (!seen_ready) first_bus_low = 1'b1;
      if (behind_due) begin
        behind_due = 1'b0;
        behind_port = -1;
        fault("-", "message behind the drop write could not be sent in the next cycle: bus not owned or not ready");
      end
      return;
    end
    placed = 1'b0;
    if (behind_due) begin
      behind_due = 1'b0;
      if (send_source >= 0 || !place_behind())
        fault("-", "message behind the drop write could not be sent in the next cycle");
      else begin
        placed = 1'b1;
        behind_placed++;
        if (behind_kind == "B")
          $display("[%0.3f us] port %0d: burst header sent in host cycle %0d, right behind the drop write's data beat in cycle %0d",
                   $realtime / 1000.0, send_source, cycle, behind_cycle);
        else
          $display("[%0.3f us] port %0d: descriptor header sent in host cycle %0d, right behind the drop write's data beat in cycle %0d",
                   $realtime / 1000.0, control_port[control_position - 1], cycle, behind_cycle);
      end
    end
    first_due = -1;
    if (first_bus_armed && first_bus_low) begin
      first_bus_armed = 1'b0;
      first_due = PORTS;
    end
    for (int p = 0; p < PORTS; p++)
      if (first_port_state[p] == 2) begin
        first_port_state[p] = 0;
        first_due = p;
      end
    if (first_mgmt_due) begin
      first_mgmt_due = 1'b0;
      first_due = PORTS + 1;
    end
    if (first_due >= 0) begin
      if (send_source >= 0 || event_beats.size() != 0 || !control_ready() ||
          (first_due < PORTS && (control_kind[control_position] != "D" || control_port[control_position] != first_due)) ||
          (first_due == PORTS + 1 && !management_write(control_position)))
        fault("-", $sformatf("first transfer after a reset (%s) could not be placed in the first cycle allowed",
                             first_due < PORTS ? $sformatf("port %0d", first_due) :
                             first_due == PORTS ? "bus" : "management"));
      else begin
        round_robin = PORTS;
        $display("[%0.3f us] first transfer after a reset (%s) placed", $realtime / 1000.0,
                 first_due < PORTS ? $sformatf("port %0d", first_due) : first_due == PORTS ? "bus" : "management");
      end
    end
    if (!placed && first_due < 0 && stall_percent != 0 && random_next() % 100 < stall_percent) begin
      idle_beats++;
      return;
    end
    send = (send_source >= 0) || pick_message();
    if (!send) return;
    next_data = next_beat();
    next_hvalid = 1'b1;
    if (parity_flip_pending) begin
      parity_flip_pending = 1'b0;
      next_parity_flip = 1'b1;
      parity_watch = PARITY_RESPONSE_CYCLES;
      $display("[%0.3f us] bad parity planted on down beat %016x", $realtime / 1000.0, next_data);
    end
    beats_down++;
    if (flash_window_due && send_source == 4 && send_left == 0 && flash_window_position >= 0 &&
        send_index == control_first[flash_window_position] + 2) begin
      flash_window_due = 1'b0;
      flash_window_countdown = flash_window_delay;
      if (flash_window_delay == 0) flash_window_reset();
    end
    if (send_source == 5 && behind_port >= 0 && behind_beats > 0) begin
      behind_beats--;
      if (behind_beats == 0) begin
        behind_due = 1'b1;
        behind_cycle = cycle;
      end
    end
    if (trace) $display("[%0.3f us] down %0d %016x", $realtime / 1000.0, send_source, next_data);
    if (send_source >= 0 && send_source < PORTS && armed.size() != 0)
      fire_events(send_source, send_ordinal, send_payload, send_left == 0);
    fire_discarded();
    if (send_left == 0) send_source = -1;
  endtask

  // end of case and timeout
  initial begin
    wait (clocks_go);
    forever begin
      #1000.0;
      if (control_position >= control_kind.size() && send_source < 0 && event_beats.size() == 0 &&
          armed.size() == 0 && control_blocked < 0 && parity_watch == 0 && handshake_resets_pending == 0 &&
          exchanges_pending == 0 &&
          !upstream_held &&
          !parity_flip_pending && !upstream_flip_pending && !upstream_broken && !reset_after_return &&
          !completions_due() && !phys_busy() && host_reset_left == 0 &&
          burst_length[0].size() + burst_length[1].size() + burst_length[2].size() + burst_length[3].size() == 0 &&
          $realtime - last_activity() >= QUIET_NS) begin
        finish_case("end of case");
      end
      if ($realtime >= real'(timeout_us) * 1000.0) begin
        fault("-", $sformatf("timeout at %0d us: control line %0d of %0d, held %0d, bursts left %0d %0d %0d %0d, completions %0d/%0d %0d/%0d %0d/%0d %0d/%0d, configuration %0d/%0d, reads %0d/%0d, ports down %b",
                             timeout_us, control_position, control_kind.size(),
                             control_blocked >= 0,
                             burst_length[0].size(), burst_length[1].size(), burst_length[2].size(), burst_length[3].size(),
                             descriptor_done[0], descriptor_count[0], descriptor_done[1], descriptor_count[1],
                             descriptor_done[2], descriptor_count[2], descriptor_done[3], descriptor_count[3],
                             config_done, config_sent, reads_done, reads_sent,
                             {port_down[3], port_down[2], port_down[1], port_down[0]}));
        finish_case("timeout");
      end
    end
  end

  task automatic finish_case(string reason);
    flash.end_checks();
    if (drop_updates) for (int p = 0; p < PORTS; p++) check_drop_updates(p);
    finish_refused();
    for (int p = 0; p < PORTS; p++)
      if (ack_limit > 0 && acks_completed[p] + ack_sent[p].size() != 0)
        $display("ack check: port %0d %0d ACKs completed, longest %0d host cycles from the update that showed one taken, %0d without completion",
                 p, acks_completed[p], ack_longest[p], ack_sent[p].size());
    // every hold of a descriptor sent has met its completion by a normal end
    for (int p = 0; p < PORTS; p++) begin
      if (holds_checked[p] != 0) $display("hold check: port %0d %0d held completions checked", p, holds_checked[p]);
      foreach (holds[p][i])
        if (reason == "end of case" && holds[p][i].held < descriptors_handed[p]) begin
          fault($sformatf("%0d", p), $sformatf("hold check: port %0d data descriptor %0d (connection %0d, sequence %0d) was sent, but no completion met its hold",
                                               p, holds[p][i].held, holds[p][i].connection, holds[p][i].sequence_number));
          break;
        end
    end
    if (frame_counts_checked != 0) $display("frame count: %0d counts checked", frame_counts_checked);
    if (programn_pulses != programn_expected)
      fault("-", $sformatf("%0d PROGRAMN pulses, the case expects %0d", programn_pulses, programn_expected));
    if (programn_fall >= 0.0) fault("-", "programn_drive still low at the end of the case");
    if (mdio_writes_expected[0] >= 0 && g_mdio[0].bus.writes_seen != mdio_writes_expected[0])
      fault("A", $sformatf("%0d MDIO writes reached a PHY, the case expects %0d", g_mdio[0].bus.writes_seen,
                           mdio_writes_expected[0]));
    if (mdio_writes_expected[1] >= 0 && g_mdio[1].bus.writes_seen != mdio_writes_expected[1])
      fault("B", $sformatf("%0d MDIO writes reached a PHY, the case expects %0d", g_mdio[1].bus.writes_seen,
                           mdio_writes_expected[1]));
    window_checks();
`ifdef TB_RESET_CHECKS
    register_check.end_checks();
    stopped_clock.end_checks();
    receive_cut.end_checks();
`endif
    finished = 1'b1;
    if (context_answers != CONTEXT_WORDS * (context_saves + context_compares))
      fault("-", $sformatf("context check: %0d answers from the word banks, expected %0d",
                           context_answers, CONTEXT_WORDS * (context_saves + context_compares)));
    $fclose(cap_file);
    cap_file = 0;
    $display("%s at %0.3f us, %0d faults", reason, $realtime / 1000.0, fault_count);
    $display("host bus: %0d beats down, %0d up, %0d stall beats, %0d grants, %0d messages split by a grant",
             beats_down, beats_up, idle_beats, grants, split_messages);
    if (fault_count != 0) $fatal(1, "%0d faults", fault_count);
    $finish;
  endtask
endmodule
