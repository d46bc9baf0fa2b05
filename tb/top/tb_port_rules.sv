// Rules of the transmit port that its cuts rest on, checked on every cycle of every case
`timescale 1ns / 1ps

// Lost records handed from the segmenter to the port. In the cycle after the segmenter
// reports records lost with the segment an abandon cut drops, its loss_pending must be
// high. From then on it may take no run and open no segment until the port has reported
// every lost record (a ledger pop with head_lost), or a landing of the next run would be
// counted ahead of them. The segmenter's own view of loss_pending is the one checked.
module tb_loss_handover #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       rst,
  input logic [6:0] records_lost,
  input logic       lost_reported
);
  longint outstanding = 0;
  longint lost_total = 0;
  longint reports = 0;
  longint waited = 0;
  longint longest = 0;
  longint runs_held = 0;
  bit     lost_before = 0;
  int     reported = 0;

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", $sformatf("loss handover: port %0d %s", PORT, text));
  endfunction

  always @(posedge clk) begin
    bit loss_pending, run_valid, run_taken, opening;

    loss_pending = tb_top.dut.lane[PORT].back_end.segmenter.loss_pending;
    run_valid    = tb_top.dut.lane[PORT].back_end.segmenter.run_valid;
    run_taken    = run_valid && tb_top.dut.lane[PORT].back_end.segmenter.run_ready;
    opening      = tb_top.dut.lane[PORT].back_end.segmenter.opening && !tb_top.dut.lane[PORT].back_end.segmenter.rst;
    if (rst) begin
      outstanding = 0;
      lost_before = 0;
      waited      = 0;
    end else begin
      if (lost_before && !loss_pending)
        report("loss_pending low in the cycle after a report of lost records");
      if (outstanding > 0 && run_taken)
        report($sformatf("segmenter took a run with %0d lost records not yet reported", outstanding));
      if (outstanding > 0 && opening)
        report($sformatf("segmenter opened a segment with %0d lost records not yet reported", outstanding));
      if (outstanding > 0) begin
        waited++;
        if (run_valid) runs_held++;
      end

      if (records_lost != 0) begin
        reports++;
        lost_total += records_lost;
      end
      outstanding += longint'(records_lost) - longint'(lost_reported);
      if (outstanding < 0) begin
        report("port reported a lost record that the segmenter never reported");
        outstanding = 0;
      end
      if (outstanding == 0) begin
        if (waited > longest) longest = waited;
        waited = 0;
      end
      lost_before = records_lost != 0;
    end
  end

  final
    $display("loss handover: port %0d %0d reports of %0d lost records, longest %0d cycles until reported, %0d cycles a run waited",
             PORT, reports, lost_total, longest, runs_held);
endmodule

// Only ACK and OPEN write context word 7, from their own descriptor: the connection of
// the descriptor and its acknowledgment and window (word 0 of an ACK, word 2 of an OPEN),
// and at most once each. A drop's port-down mark is taken without a descriptor and may
// write no word 7.
module tb_word7_writes #(
  parameter int PORT = 0
) (
  input logic         clk,
  input logic         rst,
  input logic         taken,
  input logic         mark_taken,
  input logic [63:0]  header,
  input logic [191:0] body,
  input logic         write,
  input logic [9:0]   conn,
  input logic [63:0]  wdata
);
  localparam logic [3:0] ACK  = 4'd3;
  localparam logic [3:0] OPEN = 4'd4;

  logic [3:0]  kind = '0;
  logic [9:0]  descriptor_conn = '0;
  logic [47:0] expected = '0;
  bit          known = 0;
  int          writes_seen = 0;
  longint      acks = 0;
  longint      opens = 0;
  int          reported = 0;

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", $sformatf("word 7 check: port %0d %s", PORT, text));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      known = 0;
    end else begin
      if (write) begin
        if (!known)
          report($sformatf("word 7 of connection %0d written for a port-down mark, without a descriptor", conn));
        else if (kind != ACK && kind != OPEN)
          report($sformatf("word 7 of connection %0d written for a descriptor of kind %0d", conn, kind));
        else if (conn != descriptor_conn)
          report($sformatf("word 7 of connection %0d written for a kind %0d descriptor of connection %0d",
                           conn, kind, descriptor_conn));
        else if (wdata[63:16] != expected)
          report($sformatf("word 7 of connection %0d written as %012x, its kind %0d descriptor gives %012x",
                           conn, wdata[63:16], kind, expected));
        else if (writes_seen != 0)
          report($sformatf("word 7 of connection %0d written twice for one kind %0d descriptor", conn, kind));
        if (kind == ACK) acks++;
        else if (kind == OPEN) opens++;
        writes_seen++;
      end

      if (taken) begin
        known           = 1;
        kind            = header[35:32];
        descriptor_conn = header[57:48];
        expected        = header[35:32] == OPEN ? body[63:16] : body[191:144];
        writes_seen     = 0;
      end else if (mark_taken) begin
        known = 0;
      end
    end
  end

  final $display("word 7 check: port %0d %0d writes by ACK, %0d by OPEN", PORT, acks, opens);
endmodule

// Every snd_nxt notice belongs to the oldest data entry still without one, and carries
// that entry's connection and key generation as the entry was pushed, because a parked
// completion takes both from its notice. Only START and CONT entries wait for a notice,
// because the parking queue keeps one bit of the kind.
module tb_notice_match #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       entry_push,
  input logic [3:0] entry_kind,
  input logic [7:0] entry_seq,
  input logic [9:0] entry_conn,
  input logic [7:0] entry_gen,
  input logic       notice_push,
  input logic [7:0] notice_seq,
  input logic [9:0] notice_conn,
  input logic [7:0] notice_gen
);
  logic [25:0] waiting [$];
  longint      notices = 0;
  int          deepest = 0;
  int          reported = 0;

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", $sformatf("notice check: port %0d %s", PORT, text));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      waiting.delete();
    end else begin
      // The notice of the entry before goes out in the cycle the next entry is pushed
      if (notice_push) begin
        notices++;
        if (waiting.size() == 0) begin
          report($sformatf("notice of descriptor %0d (connection %0d, generation %0d) with no data entry waiting",
                           notice_seq, notice_conn, notice_gen));
        end else begin
          logic [25:0] entry;

          entry = waiting.pop_front();
          if (notice_seq != entry[25:18])
            report($sformatf("notice of descriptor %0d where descriptor %0d waits", notice_seq, entry[25:18]));
          else if (notice_conn != entry[17:8] || notice_gen != entry[7:0])
            report($sformatf("notice of descriptor %0d with connection %0d generation %0d, the entry has connection %0d generation %0d",
                             notice_seq, notice_conn, notice_gen, entry[17:8], entry[7:0]));
        end
      end

      if (entry_push) begin
        if (entry_kind != 4'd1 && entry_kind != 4'd2)
          report($sformatf("descriptor %0d of kind %0d waits for a notice", entry_seq, entry_kind));
        waiting.push_back({entry_seq, entry_conn, entry_gen});
        if (waiting.size() > deepest) deepest = waiting.size();
      end
    end
  end

  final
    $display("notice check: port %0d %0d notices checked, at most %0d entries waiting, %0d waiting at the end",
             PORT, notices, deepest, waiting.size());
endmodule

// A commit that releases data entries (data_released takes a new value in the next
// cycle) comes at least four cycles after the push of every ACK that passes data
// entries, so that such an ACK is at the completion queue's head before the entries it
// passes may leave.
module tb_release_order #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       ack_push,
  input logic [7:0] data_released
);
  localparam int DISTANCE = 4;

  longint     cycle = 0;
  longint     ack_at = -1;
  longint     acks = 0;
  longint     releases = 0;
  longint     closest = -1;
  logic [7:0] released_before = '0;
  bit         rst_before = 1;
  int         reported = 0;

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", $sformatf("release order: port %0d %s", PORT, text));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      ack_at = -1;
    end else begin
      if (!rst_before && data_released != released_before) begin
        releases++;
        if (ack_at >= 0) begin
          if (closest < 0 || cycle - 1 - ack_at < closest) closest = cycle - 1 - ack_at;
          if (cycle - 1 - ack_at < DISTANCE)
            report($sformatf("commit releasing data entries up to %0d came %0d cycles after an ACK that passes data entries",
                             data_released, cycle - 1 - ack_at));
        end
      end
      if (ack_push) begin
        acks++;
        ack_at = cycle;
      end
    end
    released_before = data_released;
    rst_before      = rst;
  end

  final
    $display("release order: port %0d %0d passing ACKs, %0d releases, %s", PORT, acks, releases,
             closest < 0 ? "none after a passing ACK" : $sformatf("closest %0d cycles after a passing ACK", closest));
endmodule

`ifdef TB_RESET_CHECKS
bind tx_port tb_loss_handover #(.PORT(PORT)) loss_handover (
  .clk(clk), .rst(rst), .records_lost(records_lost), .lost_reported(record_view_pop && head_lost));
bind tx_sequencer tb_word7_writes #(.PORT(PORT)) word7_writes (
  .clk(clk), .rst(rst), .taken(desc_valid && desc_ready),
  .mark_taken(state[S_IDLE] && drop && !run_active && abandon_pending), .header(desc_header), .body(desc_body),
  .write(ctx_req_valid && ctx_req_ready && ctx_req_write && ctx_req_op == CTX_WORD && ctx_req_word == 4'd7),
  .conn(ctx_req_conn), .wdata(ctx_req_wdata));
bind tx_sequencer tb_notice_match #(.PORT(PORT)) notice_match (
  .clk(clk), .rst(rst), .entry_push(completion_push && completion_data.wait_notice),
  .entry_kind(completion_data.kind), .entry_seq(completion_data.seq), .entry_conn(completion_data.conn),
  .entry_gen(completion_data.key_gen), .notice_push(notice_push), .notice_seq(notice_data.seq),
  .notice_conn(notice_data.conn), .notice_gen(notice_data.key_gen));
bind tx_sequencer tb_release_order #(.PORT(PORT)) release_order (
  .clk(clk), .rst(rst),
  .ack_push(completion_push && completion_data.kind == KIND_ACK && completion_data.passes != 6'd0),
  .data_released(data_released));
`endif
