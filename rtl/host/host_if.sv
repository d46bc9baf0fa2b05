// Host bus interface.
// The host side parses the downstream messages into the per-port descriptor and staging
// queues and the register file. Each port has three crossings to the core (descriptors,
// staging, completions back) and reports the room it frees with credit updates. The
// configuration path carries context and key slot writes to the store, stamps descriptors
// with the count of writes accepted and returns a kind 0xE completion for each finished write.
module host_if (
  input  logic                  host_clk,
  input  logic                  host_rst,
  input  logic                  host_power_rst,
  input  logic [3:0]            host_lane_rst,
  input  logic [3:0]            port_host_rst,
  input  logic [3:0]            queue_host_rst,
  input  logic [3:0]            receive_gate_rst,
  input  logic                  cfg_host_rst,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  core_power_rst,
  input  logic [3:0]            port_core_rst,
  input  logic                  cfg_core_rst,
  input  logic                  tx_clk,
  input  logic [3:0]            tx_rst,
  input  logic                  tx_power_rst,
  input  logic                  core_locked,
  input  logic                  host_locked,

  inout  wire  [63:0]           hb_data,
  inout  wire  [7:0]            hb_parity,
  input  logic                  hb_hvalid,
  input  logic                  hb_grant,
  output logic                  hb_req,
  output logic                  hb_ivalid,
  output logic                  hb_ready,
  output logic                  hb_irq,

  output logic [3:0]            desc_valid,
  input  logic [3:0]            desc_ready,
  output logic [3:0][63:0]      desc_header,
  output logic [3:0][191:0]     desc_body,
  output logic [3:0][15:0]      desc_stamp,
  output logic [3:0]            stage_valid,
  input  logic [3:0]            stage_ready,
  output logic [3:0][63:0]      stage_data,
  output logic [3:0]            stage_header,
  input  logic [3:0]            cpl_valid,
  output logic [3:0]            cpl_ready,
  input  logic [3:0][191:0]     cpl_message,
  output logic [3:0][47:0]      port_mac,
  output logic [3:0][31:0]      record_limit,

  output logic                  cfg_valid,
  input  logic                  cfg_ready,
  output logic [9:0]            cfg_conn,
  output logic [3:0]            cfg_word,
  output logic                  cfg_slot,
  output logic [63:0]           cfg_data,
  input  logic                  cfg_done_valid,
  input  logic                  cfg_done_refused,
  input  logic [9:0]            cfg_done_conn,
  input  logic [3:0]            cfg_done_word,
  input  logic                  cfg_done_slot,
  output logic [5:0]            binding_select,
  input  logic [19:0]           binding_value,
  output logic                  scrub_enable,
  output logic                  inject_valid,
  output logic                  inject_slot,
  output logic [9:0]            inject_conn,
  output logic [3:0]            inject_word,
  output logic [71:0]           inject_mask,
  input  logic [31:0]           corrected_count,
  input  logic [31:0]           uncorrected_count,
  input  logic [15:0]           injected_count,
  input  logic [3:0]            drain_timeout,

  input  logic [3:0]            up_valid,
  output logic [3:0]            up_ready,
  input  logic [3:0][63:0]      up_data,
  input  logic [3:0]            up_last,
  input  logic [3:0]            up_reset,
  input  logic [3:0][31:0]      rx_dropped,
  input  logic [3:0][31:0]      frames_sent,
  output logic [3:0]            drop_request,
  input  logic [3:0]            port_dropping,
  output logic [3:0]            gate_closed,
  output logic [3:0][4:0]       cpl_taken,
  input  logic [3:0]            rx_clock_present,
  input  logic [3:0]            phy_link,
  input  logic [3:0]            poll_loss_toggle,
  output logic [3:0]            port_up,

  output logic [1:0]            mdio_command_valid,
  input  logic [1:0]            mdio_command_ready,
  output logic [1:0][28:0]      mdio_command,
  input  logic [1:0]            mdio_result_valid,
  input  logic [1:0][18:0]      mdio_result,
  output logic                  flash_command_valid,
  input  logic                  flash_command_ready,
  output logic [48:0]           flash_command,
  output logic                  flash_word_valid,
  input  logic                  flash_word_ready,
  input  logic                  flash_words_open,
  output logic [63:0]           flash_word,
  input  logic                  flash_result_valid,
  input  logic [69:0]           flash_result,
  output logic                  reboot_request
);
  // pins
  logic [63:0] in_data, out_data;
  logic [7:0]  in_parity, out_parity;
  logic        in_hvalid, in_grant;
  logic        out_enable, out_req, out_ivalid, out_ready, out_irq;

  host_bus_io io (
    .clk       (host_clk),
    .hb_data   (hb_data),
    .hb_parity (hb_parity),
    .hb_hvalid (hb_hvalid),
    .hb_grant  (hb_grant),
    .hb_req    (hb_req),
    .hb_ivalid (hb_ivalid),
    .hb_ready  (hb_ready),
    .hb_irq    (hb_irq),
    .in_data   (in_data),
    .in_parity (in_parity),
    .in_hvalid (in_hvalid),
    .in_grant  (in_grant),
    .out_data  (out_data),
    .out_parity(out_parity),
    .out_enable(out_enable),
    .out_req   (out_req),
    .out_ivalid(out_ivalid),
    .out_ready (out_ready),
    .out_irq   (out_irq)
  );

  // downstream
  logic        fatal;
  logic [3:0]  port_accepting;
  logic [15:0] cfg_accepted, cfg_stamp;
  logic [3:0]  desc_write, desc_rewind, desc_space, stage_write, stage_space, desc_refused;
  logic [29:0] refused_entry;
  logic [67:0] desc_entry;
  logic [64:0] stage_entry;
  logic        desc_commit;
  logic        reg_write, reg_read;
  logic [23:0] reg_address, message_address;
  logic [7:0]  reg_tag;
  logic [63:0] reg_data;

  host_parser parser (
    .clk           (host_clk),
    .rst           (host_rst),
    .beat_valid    (in_hvalid),
    .beat_data     (in_data),
    .beat_parity   (in_parity),
    .fatal         (fatal),
    .port_accepting(port_accepting),
    .cfg_accepted  (cfg_stamp),
    .desc_write    (desc_write),
    .desc_entry    (desc_entry),
    .desc_commit   (desc_commit),
    .desc_rewind   (desc_rewind),
    .desc_space    (desc_space),
    .desc_refused  (desc_refused),
    .refused_entry (refused_entry),
    .stage_write   (stage_write),
    .stage_entry   (stage_entry),
    .stage_space   (stage_space),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .message_address(message_address),
    .reg_tag       (reg_tag),
    .reg_data      (reg_data)
  );

  // per-port queues and credits
  logic [3:0]        cpl_out_valid, cpl_pop, cpl_fifo_valid, cpl_fifo_pop, cpl_zero;
  logic [3:0][191:0] cpl_out_message, cpl_fifo_message;
  logic [3:0]        credit_pending, credit_urgent, credit_sent;
  logic [3:0][31:0]  credit_counts;
  logic [3:0][31:0]  frames_sent_host;
  logic [3:0][47:0]  mac_host;
  logic [31:0]       limit_host;
  logic [3:0]        dropping, port_up_command, copies_open;

  // Credit updates are held from a bus interface reset until hb_ready has risen. The host
  // reset releases long before the ports' drains end and their queues are reset, and an
  // update sent in that time would carry the pointers of the queues about to be emptied.
  logic credit_hold;

  always_ff @(posedge host_clk)
    if (host_rst)
      credit_hold <= 1'b1;
    else if (out_ready)
      credit_hold <= 1'b0;

  // Refused descriptors of all four ports, 128 entries each, in one block RAM. The parser
  // refuses at most one descriptor per cycle, so the RAM has a single write, and its read
  // serves the ports in turn, one every fourth cycle.
  logic [1:0]      refused_turn, refused_port;
  logic [3:0]      refused_space;
  logic [3:0][6:0] refused_tails, refused_heads;
  logic [29:0]     refused_ram_data, refused_read;

  always_comb begin
    refused_port = 2'd0;
    for (int port = 0; port < 4; port++)
      if (desc_refused[port])
        refused_port = 2'(port);
  end

  always_ff @(posedge host_clk) begin
    if (host_rst)
      refused_turn <= '0;
    else
      refused_turn <= refused_turn + 2'd1;
    refused_read <= refused_ram_data;
  end

  fifo_ram #(.WIDTH(30), .ADDR_BITS(9), .BLOCK(1'b1), .WRITE_REG(1'b1)) refused_ram (
    .wr_clk    (host_clk),
    .wr_enable (|(desc_refused & refused_space)),
    .wr_address({refused_port, refused_tails[refused_port]}),
    .wr_data   (refused_entry),
    .rd_clk    (host_clk),
    .rd_enable (1'b1),
    .rd_address({refused_turn, refused_heads[refused_turn]}),
    .rd_data   (refused_ram_data)
  );

  for (genvar port = 0; port < 4; port++) begin : lane
    logic        desc_open, stage_open, cpl_host_open, queues_open, gate_open, refused_empty;
    logic [7:0]  desc_taken;
    logic [11:0] stage_taken;

    desc_crossing descriptors (
      .host_clk   (host_clk),
      .host_rst   (queue_host_rst[port]),
      .host_open  (desc_open),
      .write      (desc_write[port]),
      .entry      (desc_entry),
      .commit     (desc_commit && desc_write[port]),
      .rewind     (desc_rewind[port]),
      .space      (desc_space[port]),
      .taken      (desc_taken),
      .core_clk   (core_clk),
      .core_rst   (port_core_rst[port]),
      .desc_valid (desc_valid[port]),
      .desc_ready (desc_ready[port]),
      .desc_header(desc_header[port]),
      .desc_body  (desc_body[port]),
      .desc_stamp (desc_stamp[port])
    );

    // Every staging beat passes one register on its way into the RAM, and waits there while
    // the RAM is full. The host may have 2,049 beats outstanding, one more than the RAM
    // holds, because a 16 KB record's burst needs exactly that. The credits count only
    // entries that have left the RAM, so RAM and register together can never overflow.
    // This register also serves as the RAM's write register.
    logic        spare_valid, ram_space;
    logic [64:0] spare_entry;

    always_ff @(posedge host_clk) begin
      if (queue_host_rst[port] || !stage_open)
        spare_valid <= 1'b0;
      else
        spare_valid <= stage_write[port] || (spare_valid && !ram_space);
      if (stage_write[port])
        spare_entry <= stage_entry;
    end

    assign stage_space[port] = stage_open;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(65), .ADDR_BITS(11), .BLOCK(1'b1), .HOLD(3), .WRITE_REG(1'b0)) staging (
      .wr_clk   (host_clk),
      .wr_rst   (queue_host_rst[port]),
      .wr_open  (stage_open),
      .wr_valid (spare_valid),
      .wr_ready (ram_space),
      .wr_data  (spare_entry),
      .wr_commit(1'b1),
      .wr_rewind(1'b0),
      .wr_taken (stage_taken),
      .rd_clk   (core_clk),
      .rd_rst   (port_core_rst[port]),
      .rd_open  (),
      .rd_valid (stage_valid[port]),
      .rd_ready (stage_ready[port]),
      .rd_data  ({stage_header[port], stage_data[port]})
    );

    async_fifo #(.WIDTH(192), .ADDR_BITS(4), .BLOCK(1'b0), .READ_REG(1'b1)) completions (
      .wr_clk   (core_clk),
      .wr_rst   (port_core_rst[port]),
      .wr_open  (),
      .wr_valid (cpl_valid[port]),
      .wr_ready (cpl_ready[port]),
      .wr_data  (cpl_message[port]),
      .wr_commit(1'b1),
      .wr_rewind(1'b0),
      .wr_taken (cpl_taken[port]),
      .rd_clk   (host_clk),
      .rd_rst   (queue_host_rst[port]),
      .rd_open  (cpl_host_open),
      .rd_valid (cpl_fifo_valid[port]),
      .rd_ready (cpl_fifo_pop[port]),
      .rd_data  (cpl_fifo_message[port])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Port gate. It closes on the drop command at once and on any other drop cause once the
    // core's drop sequence is seen here. It opens again only after the port's queues have
    // been through their reset, on the host's port-up command, or without one after an SoC
    // reset. A port-up waits for the drop report to have left, because the update that
    // announces the open gate is only requested for a gate that opens after the report.
    logic bring_up, up_request, reset_seen, dropping_seen, zero_sent;

    sync_bit dropping_sync (.clk(host_clk), .rst(host_lane_rst[port]), .in(port_dropping[port]), .out(dropping_seen));

    // The gate's next state is formed apart, so the refused queue's mode and offer can be
    // registered from it (see below).
    logic gate_open_next, reset_seen_next, bring_up_next, up_request_next;

    always_comb begin
      gate_open_next  = gate_open;
      reset_seen_next = reset_seen;
      bring_up_next   = bring_up;
      up_request_next = up_request;
      if (!queues_open) reset_seen_next = 1'b1;
      if (gate_open) begin
        if (dropping[port] || dropping_seen) begin
          gate_open_next  = 1'b0;
          reset_seen_next = 1'b0;
          up_request_next = 1'b0;
        end
      end else begin
        if (port_up_command[port]) up_request_next = 1'b1;
        if (reset_seen && queues_open && !dropping_seen && !dropping[port] && refused_empty
            && (up_request && zero_sent || bring_up)) begin
          gate_open_next  = 1'b1;
          bring_up_next   = 1'b0;
          up_request_next = 1'b0;
        end
      end
    end

    always_ff @(posedge host_clk) begin
      if (host_lane_rst[port]) begin
        gate_open  <= 1'b0;
        bring_up   <= 1'b1;
        up_request <= 1'b0;
        reset_seen <= 1'b0;
      end else begin
        gate_open  <= gate_open_next;
        bring_up   <= bring_up_next;
        up_request <= up_request_next;
        reset_seen <= reset_seen_next;
      end
    end

    assign gate_closed[port] = !gate_open;

    // Descriptors refused at the closed gate complete with PORT_DOWN once the port's own
    // completions are out, which holds from its reset until the gate opens again. A host
    // that keeps to its credits has at most 128 of them, and every one is kept. The
    // entries wait in the block RAM that the four ports share, and the head entry is
    // fetched in the port's turn into a register of its own, which the arbiter reads.
    logic [7:0]  refused_head, refused_head_plus, refused_tail, refused_written;
    logic [29:0] refused_head_entry;
    logic [1:0]  refused_fetched;
    logic        refused_full, refused_single, refused_mode, refused_offer, fifo_mode;
    logic        refused_push, refused_pop, refused_fetch, refused_loaded, refused_loaded_next;
    logic        refused_empty_next;

    // The empty flag, the mode and the offer are registers of their own, loaded from the
    // next state, so the completion offer seen by the upstream arbiter is one gate of
    // flip-flops (the arbiter's start decision was the host clock's worst path). The
    // pointers only step by multiplexers, and the flags come from compares of registers,
    // so no adder or pointer compare lies behind the pop. A push and a pop in one cycle
    // leave a queue that held an entry non-empty, and a push alone always does.
    assign refused_push        = desc_refused[port] && !refused_full;
    assign refused_single      = refused_head_plus == refused_tail;
    assign refused_pop         = refused_offer && cpl_pop[port];
    assign refused_empty_next  = !refused_push && (refused_pop ? refused_single : refused_empty);
    assign refused_loaded_next = refused_fetched[1] || (refused_loaded && !refused_pop);

    // An entry is fetched only once its RAM write is done (refused_written trails the
    // tail by the write stage), and only into an empty head register, so the head can't
    // move while a fetch is under way.
    assign refused_fetch = refused_turn == 2'(port) && !refused_loaded && refused_fetched == '0
                        && refused_head != refused_written;

    assign refused_space[port] = !refused_full;
    assign refused_tails[port] = refused_tail[6:0];
    assign refused_heads[port] = refused_head[6:0];

    always_ff @(posedge host_clk) begin
      if (host_lane_rst[port]) begin
        refused_head      <= '0;
        refused_head_plus <= 8'd1;
        refused_tail      <= '0;
        refused_written   <= '0;
        refused_full      <= 1'b0;
        refused_fetched   <= '0;
        refused_loaded    <= 1'b0;
        refused_empty     <= 1'b1;
        refused_mode      <= 1'b0;
        refused_offer     <= 1'b0;
        fifo_mode         <= 1'b1;
      end else begin
        if (refused_push)
          refused_tail <= refused_tail + 8'd1;
        if (refused_pop) begin
          refused_head      <= refused_head_plus;
          refused_head_plus <= refused_head_plus + 8'd1;
        end
        refused_written <= refused_tail;

        // A port's refused headers are at least four cycles apart (a header and three
        // beats), so full may trail the pointers by a cycle. It only matters to a host
        // that overruns its credits, whose extra entries are lost.
        refused_full    <= refused_tail == {!refused_head[7], refused_head[6:0]};
        refused_fetched <= {refused_fetched[0], refused_fetch};
        refused_loaded  <= refused_loaded_next;
        refused_empty   <= refused_empty_next;
        refused_mode    <= !gate_open_next && reset_seen_next;
        refused_offer   <= !gate_open_next && reset_seen_next && refused_loaded_next;
        fifo_mode       <= gate_open_next || !reset_seen_next;
      end
    end

    always_ff @(posedge host_clk)
      if (refused_fetched[1])
        refused_head_entry <= refused_read;

`ifndef SYNTHESIS
    always @(posedge host_clk)
      if (!host_lane_rst[port]) begin
        if (refused_empty != (refused_head == refused_tail))
          $error("host_if: refused_empty %0d with head %0d and tail %0d", refused_empty, refused_head, refused_tail);
        if (refused_loaded && refused_empty)
          $error("host_if: port %0d offers a refused entry from an empty queue", port);
        if (refused_mode != (!gate_open && reset_seen) || fifo_mode == refused_mode
            || refused_offer != (refused_mode && refused_loaded))
          $error("host_if: refused queue mode %0d, offer %0d and fifo mode %0d do not follow the gate",
                 refused_mode, refused_offer, fifo_mode);
      end
`endif

    // The upstream arbiter clears the payload of a refused completion itself.
    assign cpl_out_valid[port]            = refused_offer || (fifo_mode && cpl_fifo_valid[port]);
    assign cpl_out_message[port][191:128] = refused_mode
                                          ? {4'h9, 2'(port), refused_head_entry[25:16], 12'd2,
                                             refused_head_entry[29:26], 8'h07, 8'h00, refused_head_entry[15:0]}
                                          : cpl_fifo_message[port][191:128];
    assign cpl_out_message[port][127:0]   = cpl_fifo_message[port][127:0];
    assign cpl_zero[port]                 = refused_mode;
    assign cpl_fifo_pop[port]             = fifo_mode && cpl_pop[port];

    // Credits count from the read pointers seen in the host domain. Both restart with the
    // queues, so the low bits of a count are the pointer itself and only its wraps are
    // counted. Small movements wait up to 256 cycles so that the image does not turn the
    // bus around for every beat.
    logic        open_sent;
    logic        desc_taken_high, stage_taken_high;
    logic [15:0] desc_count, stage_count, desc_reported, stage_reported;
    logic [15:0] desc_moved, stage_moved;
    logic        counts_moved;
    logic [8:0]  age;

    assign queues_open = desc_open && stage_open && cpl_host_open;
    assign desc_moved  = desc_count - desc_reported;
    assign stage_moved = stage_count - stage_reported;

    // Compared for equality, so the age counter's enable and the pending flag take no
    // subtraction (the host clock's worst path out of context)
    assign counts_moved = desc_count != desc_reported || stage_count != stage_reported;

    always_ff @(posedge host_clk) begin
      if (port_host_rst[port] || host_lane_rst[port] || !queues_open) begin
        desc_count         <= '0;
        stage_count        <= '0;
        desc_reported      <= '0;
        stage_reported     <= '0;
        desc_taken_high    <= 1'b0;
        stage_taken_high   <= 1'b0;
        zero_sent          <= 1'b0;
        open_sent          <= 1'b0;
        age                <= '0;
      end else begin
        desc_taken_high  <= desc_taken[7];
        stage_taken_high <= stage_taken[11];
        desc_count       <= {desc_count[15:8] + 8'(desc_taken_high && !desc_taken[7]), desc_taken};
        stage_count      <= {stage_count[15:12] + 4'(stage_taken_high && !stage_taken[11]), stage_taken};
        if (credit_sent[port]) begin
          desc_reported  <= desc_count;
          stage_reported <= stage_count;
          zero_sent      <= 1'b1;
          open_sent      <= gate_open;
          age            <= '0;
        end else if (counts_moved && !age[8])
          age <= age + 9'd1;

        // A gate opened by a bus reset is announced by hb_ready, not by an update
        if (credit_hold && gate_open)
          open_sent <= 1'b1;
      end
    end

    // The credit decisions are registered. An update being sent clears them at once, so the
    // arbiter never sees an update that has already gone.
    always_ff @(posedge host_clk) begin
      if (port_host_rst[port] || host_lane_rst[port] || !queues_open || credit_sent[port] || credit_hold) begin
        credit_pending[port] <= 1'b0;
        credit_urgent[port]  <= 1'b0;
      end else begin
        credit_pending[port] <= !zero_sent || (gate_open && !open_sent) || counts_moved;
        credit_urgent[port]  <= !zero_sent || (gate_open && !open_sent) || desc_moved >= 16'd16
                             || stage_moved >= 16'd256 || age[8];
      end
    end

    assign credit_counts[port] = {desc_count, stage_count};
    // The live queue state is left out to keep it off the parser's path. open_sent is
    // cleared with the queues, and a port's queues are only reset once its gate has closed,
    // or together with the host domain, which closes the gate at the same edge. The level
    // is registered here, next to its sources, because the parser sits across the die.
    always_ff @(posedge host_clk) begin
      if (host_lane_rst[port])
        port_accepting[port] <= 1'b0;
      else
        port_accepting[port] <= open_sent && gate_open && !dropping[port];
    end

`ifndef SYNTHESIS
    always @(posedge host_clk)
      if (!host_lane_rst[port] && port_accepting[port] && !queues_open)
        $error("host_if: port %0d accepts while its queues are closed", port);
`endif

    /* verilator lint_off PINCONNECTEMPTY */
    handshake_sync #(.WIDTH(32)) frames_crossing (
      .src_clk  (tx_clk),
      .src_rst  (tx_rst[port]),
      .src_power_rst(tx_power_rst),
      .src_valid(1'b1),
      .src_ready(),
      .src_data (frames_sent[port]),
      .dst_clk  (host_clk),
      .dst_rst  (host_lane_rst[port]),
      .dst_power_rst(host_power_rst),
      .dst_valid(),
      .dst_data (frames_sent_host[port])
    );

    // PORT_MAC and RECORD_LIMIT stop crossing from an SoC reset until the port's queues
    // have been reset. The reset clears both registers while the port still frames and
    // completes the run it holds, and the core must keep the old values until the drop.
    assign copies_open[port] = !bring_up || reset_seen;

    handshake_sync #(.WIDTH(48)) mac_crossing (
      .src_clk  (host_clk),
      .src_rst  (host_lane_rst[port]),
      .src_power_rst(host_power_rst),
      .src_valid(copies_open[port]),
      .src_ready(),
      .src_data (mac_host[port]),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_power_rst(core_power_rst),
      .dst_valid(),
      .dst_data (port_mac[port])
    );

    // One copy per port, so each port's compare takes the limit from registers of its own
    handshake_sync #(.WIDTH(32)) limit_crossing (
      .src_clk  (host_clk),
      .src_rst  (host_lane_rst[port]),
      .src_power_rst(host_power_rst),
      .src_valid(copies_open[port]),
      .src_ready(),
      .src_data (limit_host),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_power_rst(core_power_rst),
      .dst_valid(),
      .dst_data (record_limit[port])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Registered, because port_up crosses to mgmt_clk and the AND behind it could glitch
  always_ff @(posedge host_clk)
    if (host_rst)
      port_up <= '0;
    else
      port_up <= port_accepting;

  // configuration path
  logic        context_write, context_slot, cfg_space;
  logic [9:0]  context_conn;
  logic [3:0]  context_word;
  logic [63:0] context_data;
  logic        done_valid, done_pop, done_refused, done_slot;
  logic [9:0]  done_conn;
  logic [3:0]  done_word;
  logic [63:0] done_header;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(79), .ADDR_BITS(4), .BLOCK(1'b0)) cfg_writes (
    .wr_clk   (host_clk),
    .wr_rst   (cfg_host_rst),
    .wr_open  (),
    .wr_valid (context_write),
    .wr_ready (cfg_space),
    .wr_data  ({context_slot, context_conn, context_word, context_data}),
    .wr_commit(1'b1),
    .wr_rewind(1'b0),
    .wr_taken (),
    .rd_clk   (core_clk),
    .rd_rst   (cfg_core_rst),
    .rd_open  (),
    .rd_valid (cfg_valid),
    .rd_ready (cfg_ready),
    .rd_data  ({cfg_slot, cfg_conn, cfg_word, cfg_data})
  );

  // The host has at most 16 configuration writes outstanding until their completions,
  // so 32 entries can never overflow even though the store gives no backpressure.
  async_fifo #(.WIDTH(16), .ADDR_BITS(5), .BLOCK(1'b0), .READ_REG(1'b1)) cfg_done (
    .wr_clk   (core_clk),
    .wr_rst   (cfg_core_rst),
    .wr_open  (),
    .wr_valid (cfg_done_valid),
    .wr_ready (),
    .wr_data  ({cfg_done_refused, cfg_done_slot, cfg_done_conn, cfg_done_word}),
    .wr_commit(1'b1),
    .wr_rewind(1'b0),
    .wr_taken (),
    .rd_clk   (host_clk),
    .rd_rst   (cfg_host_rst),
    .rd_open  (),
    .rd_valid (done_valid),
    .rd_ready (done_pop),
    .rd_data  ({done_refused, done_slot, done_conn, done_word})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A descriptor header can follow a context write by one cycle, before the count has
  // moved, so the stamp includes a write that is being accepted in the same cycle. The
  // count plus one is kept in a register to keep the adder off that path.
  logic [15:0] cfg_accepted_next;

  always_ff @(posedge host_clk) begin
    if (cfg_host_rst) begin
      cfg_accepted      <= '0;
      cfg_accepted_next <= 16'd1;
    end else if (context_write && cfg_space) begin
      cfg_accepted      <= cfg_accepted_next;
      cfg_accepted_next <= cfg_accepted_next + 16'd1;
    end
  end

  assign cfg_stamp = context_write && cfg_space ? cfg_accepted_next : cfg_accepted;

  // bits 15:0 carry w for a context word and 0x100 + w for a key slot word
  assign done_header = {4'h9, 2'd0, done_conn, 12'd2, 4'hE, done_refused ? 8'h0D : 8'h00, 8'h00,
                        7'd0, done_slot, 4'd0, done_word};

  // Drain time-outs arrive as one toggle per port, at least 64 core cycles apart.
  logic [3:0] timeout_seen, timeout_before, timeout_event;

  for (genvar port = 0; port < 4; port++) begin : timeout
    sync_bit timeout_sync (.clk(host_clk), .rst(host_power_rst), .in(drain_timeout[port]), .out(timeout_seen[port]));
  end

  always_ff @(posedge host_clk)
    if (host_power_rst)
      timeout_before <= '0;
    else
      timeout_before <= timeout_seen;

  assign timeout_event = timeout_seen ^ timeout_before;

  // register file
  logic [31:0]      corrected_host, uncorrected_host;
  logic [15:0]      injected_host;
  logic             scrub_host, inject_host, inject_launch, inject_slot_host;
  logic [5:0]       select_host;
  logic [19:0]      binding_host;
  logic [9:0]       inject_conn_host;
  logic [3:0]       inject_word_host;
  logic [7:0]       inject_first_host, inject_second_host;
  logic             core_locked_host, host_locked_host;
  logic [3:0]       clock_present_host, link_host;
  logic             read_valid, read_pop;
  logic [63:0]      read_header, read_data;

  sync_bit core_lock_sync (.clk(host_clk), .rst(1'b0), .in(core_locked), .out(core_locked_host));
  sync_bit host_lock_sync (.clk(host_clk), .rst(1'b0), .in(host_locked), .out(host_locked_host));

  for (genvar port = 0; port < 4; port++) begin : monitor
    sync_bit clock_sync (.clk(host_clk), .rst(host_rst), .in(rx_clock_present[port]), .out(clock_present_host[port]));
    sync_bit link_sync  (.clk(host_clk), .rst(host_rst), .in(phy_link[port]),         .out(link_host[port]));
  end

  host_regs registers (
    .clk            (host_clk),
    .rst            (host_rst),
    .power_rst      (host_power_rst),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .message_address(message_address),
    .reg_tag        (reg_tag),
    .reg_data       (reg_data),
    .read_valid     (read_valid),
    .read_header    (read_header),
    .read_data      (read_data),
    .read_pop       (read_pop),
    .context_write  (context_write),
    .context_conn   (context_conn),
    .context_word   (context_word),
    .context_slot   (context_slot),
    .context_data   (context_data),
    .cfg_accepted   (cfg_accepted),
    .core_locked    (core_locked_host),
    .host_locked    (host_locked_host),
    .port_up        (port_accepting),
    .rx_clock_present(clock_present_host),
    .phy_link       (link_host),
    .parity_fatal   (fatal),
    .ecc_corrected  (corrected_host),
    .ecc_uncorrected(uncorrected_host),
    .ecc_injected   (injected_host),
    .drain_timeout  (timeout_event),
    .poll_loss_toggle(poll_loss_toggle),
    .frames_sent    (frames_sent_host),
    .rx_dropped     (rx_dropped),
    .port_mac       (mac_host),
    .record_limit   (limit_host),
    .slot_select    (select_host),
    .slot_binding   (binding_host),
    .scrub_enable   (scrub_host),
    .inject_valid   (inject_host),
    .inject_ready   (inject_launch),
    .inject_slot    (inject_slot_host),
    .inject_conn    (inject_conn_host),
    .inject_word    (inject_word_host),
    .inject_first   (inject_first_host),
    .inject_second  (inject_second_host),
    .drop_request   (drop_request),
    .dropping       (dropping),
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
    .reboot_request     (reboot_request),
    .port_up_command(port_up_command),
    .irq            (out_irq)
  );

  // crossings of the register file into and out of the core
  sync_bit scrub_sync (.clk(core_clk), .rst(core_rst), .in(scrub_host), .out(scrub_enable));

  // The store takes up to 17 core cycles (181 ns) for one injection, so they leave here
  // at most one per 32 host cycles (256 ns) and the store's queue of four never fills.
  localparam int INJECT_SPACING = 32;

  logic       inject_idle;
  logic [4:0] inject_wait;
  logic [7:0] inject_first, inject_second;

  assign inject_launch = inject_host && inject_idle && inject_wait == '0;

  always_ff @(posedge host_clk) begin
    if (host_rst)
      inject_wait <= '0;
    else if (inject_launch)
      inject_wait <= 5'(INJECT_SPACING - 1);
    else if (inject_wait != '0)
      inject_wait <= inject_wait - 5'd1;
  end

  handshake_sync #(.WIDTH(31)) inject_crossing (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_power_rst(host_power_rst),
    .src_valid(inject_launch),
    .src_ready(inject_idle),
    .src_data ({inject_slot_host, inject_conn_host, inject_word_host, inject_first_host, inject_second_host}),
    .dst_clk  (core_clk),
    .dst_rst  (cfg_core_rst),
    .dst_power_rst(core_power_rst),
    .dst_valid(inject_valid),
    .dst_data ({inject_slot, inject_conn, inject_word, inject_first, inject_second})
  );

  for (genvar position = 0; position < 72; position++) begin : inject_bit
    assign inject_mask[position] = 8'(position) == inject_first || 8'(position) == inject_second;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(80)) ecc_crossing (
    .src_clk  (core_clk),
    .src_rst  (core_rst),
    .src_power_rst(core_power_rst),
    .src_valid(1'b1),
    .src_ready(),
    .src_data ({injected_count, uncorrected_count, corrected_count}),
    .dst_clk  (host_clk),
    .dst_rst  (host_rst),
    .dst_power_rst(host_power_rst),
    .dst_valid(),
    .dst_data ({injected_host, uncorrected_host, corrected_host})
  );

  // SLOT_SELECT out to the store and the selected slot's binding back, both sent again
  // as soon as the last word is taken
  handshake_sync #(.WIDTH(6)) select_crossing (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_power_rst(host_power_rst),
    .src_valid(1'b1),
    .src_ready(),
    .src_data (select_host),
    .dst_clk  (core_clk),
    .dst_rst  (core_rst),
    .dst_power_rst(core_power_rst),
    .dst_valid(),
    .dst_data (binding_select)
  );

  handshake_sync #(.WIDTH(20)) binding_crossing (
    .src_clk  (core_clk),
    .src_rst  (core_rst),
    .src_power_rst(core_power_rst),
    .src_valid(1'b1),
    .src_ready(),
    .src_data (binding_value),
    .dst_clk  (host_clk),
    .dst_rst  (host_rst),
    .dst_power_rst(host_power_rst),
    .dst_valid(),
    .dst_data (binding_host)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bus ready once every port's queues are back from their reset and its gate is open
  logic [3:0] start_delay;

  always_ff @(posedge host_clk) begin
    if (host_rst)
      start_delay <= '0;
    else if (&port_accepting && !start_delay[3])
      start_delay <= start_delay + 4'd1;
    out_ready <= !host_rst && start_delay[3] && !fatal;
  end

  // upstream
  // receive streams
  // A register slice on each receive stream keeps the arbiter's start off the pop logic of
  // the receive FIFOs, which sit with their ports on the sides of the die. It is reset with
  // its FIFO's read side and takes nothing while in reset. The FIFO's ready is held low
  // in a host reset, through the port's own copy of that reset, which leaves the FIFO
  // running; in the FIFO's own read reset nothing is offered after its first cycle and
  // a beat taken in that cycle is dropped by the reset anyway, so the ready does not
  // wait for that reset, which comes from the port's side of the die.
  logic [3:0]       stream_valid, stream_ready, stream_last, slice_ready, slice_rst;
  logic [3:0][63:0] stream_data;

  for (genvar port = 0; port < 4; port++) begin : receive_slice
    assign slice_rst[port] = host_rst || up_reset[port];
    assign up_ready[port]  = slice_ready[port] && !receive_gate_rst[port];

    port_skid #(.WIDTH(65)) slice (
      .clk      (host_clk),
      .rst      (slice_rst[port]),
      .in_valid (up_valid[port] && !slice_rst[port]),
      .in_ready (slice_ready[port]),
      .in_data  ({up_last[port], up_data[port]}),
      .out_valid(stream_valid[port]),
      .out_ready(stream_ready[port]),
      .out_data ({stream_last[port], stream_data[port]})
    );
  end

  host_upstream upstream (
    .clk           (host_clk),
    .rst           (host_rst),
    .in_grant      (in_grant),
    .out_enable    (out_enable),
    .out_req       (out_req),
    .out_ivalid    (out_ivalid),
    .out_data      (out_data),
    .out_parity    (out_parity),
    .cpl_valid     (cpl_out_valid),
    .cpl_message   (cpl_out_message),
    .cpl_pop       (cpl_pop),
    .cpl_zero      (cpl_zero),
    .cfg_valid     (done_valid),
    .cfg_header    (done_header),
    .cfg_pop       (done_pop),
    .credit_pending(credit_pending),
    .credit_urgent (credit_urgent),
    .credit_counts (credit_counts),
    .credit_sent   (credit_sent),
    .up_valid      (stream_valid),
    .up_data       (stream_data),
    .up_last       (stream_last),
    .up_reset      (up_reset),
    .up_ready      (stream_ready),
    .read_valid    (read_valid),
    .read_header   (read_header),
    .read_data     (read_data),
    .read_pop      (read_pop)
  );
endmodule
