// Planted faults for the reset checks, one per check, chosen with +plant=NAME
`timescale 1ns / 1ps

module tb_reset_plants;
  string plant = "";

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (plant != "") begin
      $display("plant %s", plant);
      wait (tb_top.sys_rst_n);
      case (plant)
        "fifo_write": fifo_write();
        "fifo_read": fifo_read();
        "handshake": handshake();
        "handshake_deliver": handshake_deliver();
        "handshake_twice": handshake_twice();
        "four_phase": four_phase();
        "four_phase_deliver": four_phase_deliver();
        "four_phase_twice": four_phase_twice();
        "segment_write": segment_write();
        "segment_read": segment_read();
        "receive_write": receive_write();
        "receive_read": receive_read();
        "ready": ready();
        "ready_early": ready_early();
        "pulse_no_fall": pulse_no_fall();
        "credit_early": credit_early();
        "copy_synchronous": copy_synchronous();
        "copy_stopped_clock": copy_stopped_clock();
        "transmit": transmit();
        "context": context_write();
        "staging_overrun": staging_overrun();
        "staging_full": staging_full();
        "store_wait": store_wait();
        "store_lock_long": store_lock_long();
        "store_aim_off": tb_top.dut.context_store.store_aim.plant_off = 1'b1;
        "store_aim_early": tb_top.dut.context_store.store_aim.plant_early = 1'b1;
        "irq_never": ;
        "aim_wrong_stage", "aim_wrong_stage_core": tb_top.plant_aim_wrong_stage = 1'b1;
        "reset_unheld": tb_top.plant_reset_unheld = 1'b1;
        "gate_open": gate_open();
        "config_while_open": config_while_open();
        "tag_hidden": force tb_top.dut.lane[0].transmit.packer.record_done_push = 1'b0;
        "ledger_late": ledger_late();
        "loss_late": loss_late();
        "loss_ignored": loss_ignored();
        "word7_cont": word7_cont();
        "notice_generation": notice_generation();
        "release_early": release_early();
        "records_lost_zero": force tb_top.dut.lane[0].records_lost = 7'd0;
        "drain_stuck": drain_stuck();
        "command_pileup": command_pileup();
        "result_tag_wrong": force tb_top.dut.management_block.mdio_side[0].command_tag = 2'd3;
        "window_overrun": window_overrun();
        "drain_timeouts_soc": drain_timeouts_soc();
        "poll_losses_mgmt": poll_losses_mgmt();
        "ecc_count_tx": ecc_count_tx();
        "register_value", "irq_cause_meet", "stopped_copy_rx", "stopped_gate_rx", "stopped_copy_pll",
        "cut_uncounted", "limit_stuck": ;
        default: $fatal(1, "unknown plant %s", plant);
      endcase
    end
  end

  // staging FIFO of port 0, write taken in the third cycle of a port reset
  task automatic fifo_write();
    wait (!tb_top.dut.host_interface.lane[0].staging.wr_rst);
    wait (tb_top.dut.host_interface.lane[0].staging.wr_rst);
    repeat (3) @(posedge tb_top.dut.host_interface.lane[0].staging.wr_clk);
    #0.5;
    force tb_top.dut.host_interface.lane[0].staging.wr_valid = 1'b1;
    force tb_top.dut.host_interface.lane[0].staging.wr_ready = 1'b1;
    @(posedge tb_top.dut.host_interface.lane[0].staging.wr_clk);
    #0.5;
    release tb_top.dut.host_interface.lane[0].staging.wr_valid;
    release tb_top.dut.host_interface.lane[0].staging.wr_ready;
  endtask

  // Port 0's staging reader stops for good, and the host may have three beats more than
  // the credit rule allows, so the 2,050th beat meets a full RAM.
  task automatic staging_overrun();
    tb_top.staging_credit = tb_top.STAGING_CREDIT + 3;
    force tb_top.dut.host_interface.lane[0].staging.advance = 1'b0;
  endtask

  // Not a fault: port 0's staging reader stops while the 2,049 beats of a 16 KB record's
  // burst arrive, so the RAM and the spare register fill exactly. The case must still pass.
  task automatic staging_full();
    wait (tb_top.beats_sent[0] > 16'd2052);
    force tb_top.dut.host_interface.lane[0].staging.advance = 1'b0;
    #30us;
    $display("staging_full: RAM fill %0d, spare %0d",
             12'(tb_top.dut.host_interface.lane[0].staging.write_pointer
                 - tb_top.dut.host_interface.lane[0].staging.read_pointer),
             tb_top.dut.host_interface.lane[0].spare_valid);
    release tb_top.dut.host_interface.lane[0].staging.advance;
  endtask

  // Port 0's grant at the context store held back one cycle past the bound: from the
  // first cycle of a wait the arbiter does not see port 0's request for 23 cycles.
  task automatic store_wait();
    realtime start;
    wait (tb_top.dut.context_store.store_wait.grants[0] >= 20);
    do @(negedge tb_top.dut.context_store.clk);
    while (!(tb_top.dut.context_store.req_valid[0] && !tb_top.dut.context_store.req_ready[0]
             && tb_top.dut.context_store.store_wait.waited[0] == 0));
    start = $realtime;
    force tb_top.dut.context_store.valid = {tb_top.dut.context_store.config_valid,
                                            tb_top.dut.context_store.req_valid & 4'b1110};
    repeat (22) @(posedge tb_top.dut.context_store.clk);
    @(negedge tb_top.dut.context_store.clk);
    release tb_top.dut.context_store.valid;
    $display("store_wait: port 0 hidden from the arbiter from %0.3f to %0.3f us", start / 1000.0, $realtime / 1000.0);
  endtask

  // The configuration write of the first aimed wait holds the arbiter one cycle longer: in
  // the cycle after its write is issued, nothing is chosen.
  task automatic store_lock_long();
    do @(negedge tb_top.dut.context_store.clk);
    while (!(tb_top.dut.context_store.store_aim.waiting && tb_top.dut.context_store.follow &&
             tb_top.dut.context_store.fix_kind == 3'd1));
    @(negedge tb_top.dut.context_store.clk);
    force tb_top.dut.context_store.choice = '0;
    @(negedge tb_top.dut.context_store.clk);
    release tb_top.dut.context_store.choice;
    $display("store_lock_long: configuration lock held one cycle longer at %0.3f us", $realtime / 1000.0);
  endtask

  // staging FIFO of port 0, read taken in the third cycle of a port reset
  task automatic fifo_read();
    wait (!tb_top.dut.host_interface.lane[0].staging.rd_rst);
    wait (tb_top.dut.host_interface.lane[0].staging.rd_rst);
    repeat (3) @(posedge tb_top.dut.host_interface.lane[0].staging.rd_clk);
    #0.5;
    force tb_top.dut.host_interface.lane[0].staging.rd_valid = 1'b1;
    force tb_top.dut.host_interface.lane[0].staging.rd_ready = 1'b1;
    @(posedge tb_top.dut.host_interface.lane[0].staging.rd_clk);
    #0.5;
    release tb_top.dut.host_interface.lane[0].staging.rd_valid;
    release tb_top.dut.host_interface.lane[0].staging.rd_ready;
  endtask

  // ECC injection handshake, word offered in the third cycle of a host reset
  task automatic handshake();
    wait (!tb_top.dut.host_interface.inject_crossing.src_rst);
    wait (tb_top.dut.host_interface.inject_crossing.src_rst);
    repeat (3) @(posedge tb_top.dut.host_interface.inject_crossing.src_clk);
    #0.5;
    force tb_top.dut.host_interface.inject_crossing.src_valid = 1'b1;
    force tb_top.dut.host_interface.inject_crossing.src_ready = 1'b1;
    @(posedge tb_top.dut.host_interface.inject_crossing.src_clk);
    #0.5;
    release tb_top.dut.host_interface.inject_crossing.src_valid;
    release tb_top.dut.host_interface.inject_crossing.src_ready;
  endtask

  // ECC injection handshake, word delivered in the third cycle of a core reset
  task automatic handshake_deliver();
    wait (!tb_top.dut.host_interface.inject_crossing.dst_rst);
    wait (tb_top.dut.host_interface.inject_crossing.dst_rst);
    repeat (3) @(posedge tb_top.dut.host_interface.inject_crossing.dst_clk);
    #0.5;
    force tb_top.dut.host_interface.inject_crossing.dst_valid = 1'b1;
    @(posedge tb_top.dut.host_interface.inject_crossing.dst_clk);
    #0.5;
    release tb_top.dut.host_interface.inject_crossing.dst_valid;
  endtask

  // frames-sent count of port 0 delivered a second time right after a delivery
  task automatic handshake_twice();
    wait (tb_top.dut.host_interface.lane[0].frames_crossing.dst_valid);
    @(posedge tb_top.dut.host_interface.lane[0].frames_crossing.dst_clk);
    #0.5;
    force tb_top.dut.host_interface.lane[0].frames_crossing.dst_valid = 1'b1;
    @(posedge tb_top.dut.host_interface.lane[0].frames_crossing.dst_clk);
    #0.5;
    release tb_top.dut.host_interface.lane[0].frames_crossing.dst_valid;
  endtask

  // MDIO command of side A taken in the third cycle of an SoC reset
  task automatic four_phase();
    wait (!tb_top.dut.management_block.mdio_side[0].command_crossing.src_rst);
    wait (tb_top.dut.management_block.mdio_side[0].command_crossing.src_rst);
    repeat (3) @(posedge tb_top.dut.management_block.mdio_side[0].command_crossing.src_clk);
    #0.5;
    force tb_top.dut.management_block.mdio_side[0].command_crossing.src_valid = 1'b1;
    force tb_top.dut.management_block.mdio_side[0].command_crossing.src_ready = 1'b1;
    @(posedge tb_top.dut.management_block.mdio_side[0].command_crossing.src_clk);
    #0.5;
    release tb_top.dut.management_block.mdio_side[0].command_crossing.src_valid;
    release tb_top.dut.management_block.mdio_side[0].command_crossing.src_ready;
  endtask

  // flash command delivered in the third cycle of a management reset
  task automatic four_phase_deliver();
    wait (!tb_top.dut.management_block.flash_command_crossing.dst_rst);
    wait (tb_top.dut.management_block.flash_command_crossing.dst_rst);
    repeat (3) @(posedge tb_top.dut.management_block.flash_command_crossing.dst_clk);
    #0.5;
    force tb_top.dut.management_block.flash_command_crossing.dst_valid = 1'b1;
    @(posedge tb_top.dut.management_block.flash_command_crossing.dst_clk);
    #0.5;
    release tb_top.dut.management_block.flash_command_crossing.dst_valid;
  endtask

  // MDIO command of side A delivered a second time, as a destination reset that clears
  // the acknowledgment under a raised request would do
  task automatic four_phase_twice();
    wait (tb_top.dut.management_block.mdio_side[0].command_crossing.dst_valid);
    @(posedge tb_top.dut.management_block.mdio_side[0].command_crossing.dst_clk);
    #0.5;
    force tb_top.dut.management_block.mdio_side[0].command_crossing.dst_valid = 1'b1;
    @(posedge tb_top.dut.management_block.mdio_side[0].command_crossing.dst_clk);
    #0.5;
    release tb_top.dut.management_block.mdio_side[0].command_crossing.dst_valid;
  endtask

  // segment buffer of port 0, write in the third core cycle of a port reset
  task automatic segment_write();
    wait (!tb_top.dut.lane[0].back_end.buffer.core_rst);
    wait (tb_top.dut.lane[0].back_end.buffer.core_rst);
    repeat (3) @(posedge tb_top.dut.lane[0].back_end.buffer.core_clk);
    #0.5;
    force tb_top.dut.lane[0].back_end.buffer.write_enable = 1'b1;
    @(posedge tb_top.dut.lane[0].back_end.buffer.core_clk);
    #0.5;
    release tb_top.dut.lane[0].back_end.buffer.write_enable;
  endtask

  // segment buffer of port 0, read in the third transmit cycle of a port reset
  task automatic segment_read();
    wait (!tb_top.dut.lane[0].back_end.buffer.tx_rst);
    wait (tb_top.dut.lane[0].back_end.buffer.tx_rst);
    repeat (3) @(posedge tb_top.dut.lane[0].back_end.buffer.tx_clk);
    #0.5;
    force tb_top.dut.lane[0].back_end.buffer.read_enable = 1'b1;
    @(posedge tb_top.dut.lane[0].back_end.buffer.tx_clk);
    #0.5;
    release tb_top.dut.lane[0].back_end.buffer.read_enable;
  endtask

  // receive FIFO of port 0, byte taken in the third cycle of a receive reset
  task automatic receive_write();
    wait (!tb_top.dut.lane[0].receive.fifo.rx_rst);
    wait (tb_top.dut.lane[0].receive.fifo.rx_rst);
    repeat (3) @(posedge tb_top.dut.lane[0].receive.fifo.rx_clk);
    #0.5;
    force tb_top.dut.lane[0].receive.fifo.byte_valid = 1'b1;
    @(posedge tb_top.dut.lane[0].receive.fifo.rx_clk);
    #0.5;
    release tb_top.dut.lane[0].receive.fifo.byte_valid;
  endtask

  // receive FIFO of port 0, beat sent up in the third host cycle of a receive reset
  task automatic receive_read();
    wait (!tb_top.dut.lane[0].receive.fifo.host_rst);
    wait (tb_top.dut.lane[0].receive.fifo.host_rst);
    repeat (3) @(posedge tb_top.dut.lane[0].receive.fifo.host_clk);
    #0.5;
    force tb_top.dut.lane[0].receive.fifo.up_valid = 1'b1;
    force tb_top.dut.lane[0].receive.fifo.up_ready = 1'b1;
    @(posedge tb_top.dut.lane[0].receive.fifo.host_clk);
    #0.5;
    release tb_top.dut.lane[0].receive.fifo.up_valid;
    release tb_top.dut.lane[0].receive.fifo.up_ready;
  endtask

  // hb_ready held high through a host reset
  task automatic ready();
    wait (!tb_top.dut.host_rst);
    wait (tb_top.dut.host_rst);
    force tb_top.hb_ready = 1'b1;
    wait (!tb_top.dut.host_rst);
    release tb_top.hb_ready;
  endtask

  // hb_ready raised for three host cycles as soon as a host reset ends
  task automatic ready_early();
    wait (!tb_top.dut.host_rst);
    wait (tb_top.dut.host_rst);
    wait (!tb_top.dut.host_rst);
    force tb_top.hb_ready = 1'b1;
    repeat (3) @(posedge tb_top.host_clk);
    release tb_top.hb_ready;
  endtask

  // hb_ready held high through the first short host_rst_n pulse, and let go once the image
  // raises its own ready again, so the host never sees it low
  task automatic pulse_no_fall();
    wait (tb_top.pulse_cycle >= 0);
    @(negedge tb_top.host_rst_n);
    force tb_top.hb_ready = 1'b1;
    wait (!tb_top.dut.host_interface.out_ready);
    wait (tb_top.dut.host_interface.out_ready);
    repeat (2) @(posedge tb_top.host_clk);
    release tb_top.hb_ready;
  endtask

  // credit updates let go as soon as a host reset ends, before the port queues are reset
  task automatic credit_early();
    wait (!tb_top.dut.host_rst);
    wait (tb_top.dut.host_rst);
    wait (!tb_top.dut.host_rst);
    force tb_top.dut.host_interface.credit_hold = 1'b0;
    wait (tb_top.hb_ready);
    release tb_top.dut.host_interface.credit_hold;
  endtask

  // The central host reset copy asserts at the first host clock edge after host_rst_n
  // falls instead of at once, as a plain flip-flop copy would.
  task automatic copy_synchronous();
    wait (tb_top.host_rst_n);
    @(negedge tb_top.host_rst_n);
    force tb_top.dut.reset_tree.host_central_copy.rst = 1'b0;
    @(posedge tb_top.dut.host_clock);
    #0.1;
    force tb_top.dut.reset_tree.host_central_copy.rst = 1'b1;
    @(posedge tb_top.dut.host_clock);
    #0.1;
    release tb_top.dut.reset_tree.host_central_copy.rst;
  endtask

  // Port 3's receive reset copy waits for a receive clock edge, which does not come while
  // the clock is stopped.
  task automatic copy_stopped_clock();
    wait (tb_top.dut.clock_lost[3]);
    force tb_top.dut.reset_tree.domain[3].rx_copy.rst = 1'b0;
    @(posedge tb_top.rgmii_rxc[3]);
    #0.1;
    force tb_top.dut.reset_tree.domain[3].rx_copy.rst = 1'b1;
    @(posedge tb_top.rgmii_rxc[3]);
    #0.1;
    release tb_top.dut.reset_tree.domain[3].rx_copy.rst;
  endtask

  // TX_EN of port 0 raised in the fifth cycle of a port reset
  task automatic transmit();
    wait (!tb_top.dut.port_tx_rst[0]);
    wait (tb_top.dut.port_tx_rst[0]);
    repeat (5) @(posedge tb_top.rgmii_txc[0]);
    #0.5;
    force tb_top.rgmii_tx_ctl = 4'b0001;
    repeat (2) @(posedge tb_top.rgmii_txc[0]);
    #0.5;
    release tb_top.rgmii_tx_ctl;
  endtask

  // a stray write of word 2 of connection 2 after the context is saved
  task automatic context_write();
    wait (tb_top.context_saves != 0);
    repeat (3) @(posedge tb_top.dut.context_store.bank[2].storage.clk);
    #0.5;
    force tb_top.dut.context_store.bank[2].storage.write_enable = 1'b1;
    force tb_top.dut.context_store.bank[2].storage.write_address = 10'd2;
    @(posedge tb_top.dut.context_store.bank[2].storage.clk);
    #0.5;
    release tb_top.dut.context_store.bank[2].storage.write_enable;
    release tb_top.dut.context_store.bank[2].storage.write_address;
  endtask

  // A drop write no longer shuts port 0's gate for the next header, only through the
  // register file's level two cycles later.
  task automatic gate_open();
    force tb_top.dut.host_interface.parser.closing = 4'd0;
    force tb_top.dut.host_interface.parser.closing_late = 4'd0;
  endtask

  // Every configuration write below word 7 is applied, whatever word 9 says.
  task automatic config_while_open();
    force tb_top.dut.context_store.config_accept = 1'b1;
  endtask

  // Port 2's ledger push lands eight cycles after its commit instead of one, so a commit
  // seven cycles after the last one meets the push still on its way in.
  task automatic ledger_late();
    forever begin
      @(posedge tb_top.dut.lane[2].transmit.clk iff tb_top.dut.lane[2].transmit.ledger_push);
      force tb_top.dut.lane[2].transmit.sequencer.ledger_busy = 1'b1;
      repeat (7) @(posedge tb_top.dut.lane[2].transmit.clk);
      #0.5;
      release tb_top.dut.lane[2].transmit.sequencer.ledger_busy;
    end
  endtask

  // Port 0's segmenter sees loss_pending a cycle late, as it would behind one more register
  task automatic loss_late();
    logic late = 1'b0, now = 1'b0;

    // One force statement, installed again in every cycle, because Verilator keeps a
    // single forced expression per signal. The expression follows late, which changes
    // only here.
    forever begin
      @(posedge tb_top.dut.lane[0].transmit.clk);
      #0.1;
      late = now;
      force tb_top.dut.lane[0].back_end.segmenter.loss_pending = late;
      now = tb_top.dut.lane[0].transmit.lost != '0;
    end
  endtask

  // Port 0's reports are held back from the first report of lost records until the
  // segmenter takes its next run, and from the second cycle after that report the
  // segmenter no longer sees loss_pending, so it takes the run with the lost record
  // still counted.
  task automatic loss_ignored();
    do begin
      @(posedge tb_top.dut.lane[0].transmit.clk);
      #0.1;
    end while (tb_top.dut.lane[0].back_end.segmenter.records_lost == '0);
    force tb_top.dut.lane[0].transmit.record_due = 1'b0;
    repeat (2) @(posedge tb_top.dut.lane[0].transmit.clk);
    #0.1;
    force tb_top.dut.lane[0].back_end.segmenter.loss_pending = 1'b0;
    $display("loss_ignored: port 0's reports held and loss_pending hidden from %0.3f us", $realtime / 1000.0);
    do begin
      @(posedge tb_top.dut.lane[0].transmit.clk);
      #0.1;
    end while (tb_top.dut.lane[0].back_end.segmenter.state == 3'd0);
    release tb_top.dut.lane[0].back_end.segmenter.loss_pending;
    release tb_top.dut.lane[0].transmit.record_due;
    $display("loss_ignored: port 0's segmenter took a run at %0.3f us", $realtime / 1000.0);
  endtask

  // Port 0's commits inside a CONT write word 7, with the CONT's own word 0, in place of word 8
  task automatic word7_cont();
    forever begin
      @(posedge tb_top.dut.lane[0].transmit.clk);
      #0.1;
      if (tb_top.dut.lane[0].transmit.sequencer.taken_kind == 4'd2
          && tb_top.dut.lane[0].transmit.sequencer.write_mask == 5'b00110
          && tb_top.dut.lane[0].transmit.sequencer.ctx_req_valid)
        force tb_top.dut.lane[0].transmit.sequencer.write_word = 4'd7;
      else
        release tb_top.dut.lane[0].transmit.sequencer.write_word;
    end
  endtask

  // Port 0's first snd_nxt notice carries the next key generation
  task automatic notice_generation();
    logic [57:0] notice;

    do begin
      @(posedge tb_top.dut.lane[0].transmit.clk);
      #0.1;
    end while (!tb_top.dut.lane[0].transmit.sequencer.notice_push);
    notice = tb_top.dut.lane[0].transmit.sequencer.notice_data;
    notice[39:32] = notice[39:32] + 8'd1;
    force tb_top.dut.lane[0].transmit.sequencer.notice_data = notice;
    @(posedge tb_top.dut.lane[0].transmit.clk);
    #0.1;
    release tb_top.dut.lane[0].transmit.sequencer.notice_data;
    $display("notice_generation: descriptor %0d's notice sent with generation %0d", notice[57:50], notice[39:32]);
  endtask

  // Port 2 releases every data entry taken two cycles after the first ACK that passes
  // some, as a commit in the cycle after that ACK would
  task automatic release_early();
    logic [7:0] taken;

    do begin
      @(posedge tb_top.dut.lane[2].transmit.clk);
      #0.1;
    end while (!(tb_top.dut.lane[2].transmit.sequencer.completion_push
                 && tb_top.dut.lane[2].transmit.sequencer.completion_data.kind == 4'd3
                 && tb_top.dut.lane[2].transmit.sequencer.completion_data.passes != 6'd0));
    repeat (2) @(posedge tb_top.dut.lane[2].transmit.clk);
    #0.1;
    taken = tb_top.dut.lane[2].transmit.sequencer.data_taken;
    force tb_top.dut.lane[2].transmit.sequencer.data_released = taken;
    repeat (3) @(posedge tb_top.dut.lane[2].transmit.clk);
    #0.1;
    release tb_top.dut.lane[2].transmit.sequencer.data_released;
    $display("release_early: port 2 released %0d data entries two cycles after a passing ACK", taken);
  endtask

  // Port 0 never reports itself drained, so its drain at bring-up runs into the time-out
  // while the host grants the bus.
  task automatic drain_stuck();
    force tb_top.dut.lane[0].transmit.drained = 1'b0;
  endtask

  // MDIO side 0 keeps every result and takes every command at once, and the register file
  // launches every write, so commands pile up behind the 2-bit tag.
  task automatic command_pileup();
    force tb_top.dut.host_interface.registers.mdio_busy[0] = 1'b0;
    force tb_top.dut.management_block.mdio_side[0].command_ready = 1'b1;
    force tb_top.dut.management_block.mdio_side[0].result_launch = 1'b0;
  endtask

  // DRAIN_TIMEOUTS cleared by the first SoC reset after a time-out, as if it took the
  // register file's reset instead of the power reset
  task automatic drain_timeouts_soc();
    wait (tb_top.dut.host_interface.registers.timeouts != '0);
    wait (tb_top.dut.host_interface.registers.rst);
    force tb_top.dut.host_interface.registers.timeouts = '0;
    wait (!tb_top.dut.host_interface.registers.rst);
    release tb_top.dut.host_interface.registers.timeouts;
  endtask

  // POLL_LOSSES cleared by the first management reset after a loss
  task automatic poll_losses_mgmt();
    wait (tb_top.dut.host_interface.registers.poll_losses != '0);
    wait (tb_top.dut.mgmt_rst);
    force tb_top.dut.host_interface.registers.poll_losses = '0;
    wait (!tb_top.dut.mgmt_rst);
    release tb_top.dut.host_interface.registers.poll_losses;
  endtask

  // both ECC_COUNT fields cleared by the first transmit reset of port 0 after a count
  task automatic ecc_count_tx();
    wait (tb_top.dut.context_store.corrected_count != '0);
    wait (tb_top.dut.port_tx_rst[0]);
    force tb_top.dut.context_store.corrected_count = '0;
    force tb_top.dut.context_store.uncorrected_count = '0;
    wait (!tb_top.dut.port_tx_rst[0]);
    release tb_top.dut.context_store.corrected_count;
    release tb_top.dut.context_store.uncorrected_count;
  endtask

  // Port 0's sequencer no longer waits for an idle builder at a run end, and the builder
  // is slow to reach a retransmit's window, so the next record reaches the packer first.
  task automatic window_overrun();
    forever begin
      @(posedge tb_top.dut.lane[0].transmit.packer.window_shared);
      force tb_top.dut.lane[0].transmit.builder.window_valid = 1'b0;
      force tb_top.dut.lane[0].transmit.builder_idle = 1'b1;
      #3us;
      release tb_top.dut.lane[0].transmit.builder.window_valid;
      release tb_top.dut.lane[0].transmit.builder_idle;
    end
  endtask
endmodule
