// Unit testbench for the sequencer's control records, key switch, slot release and record limit
`timescale 1ns / 1ps
module tb_tx_sequencer;
  import channel_pkg::*;

  logic clk = 0;
  logic rst = 1;

  always #5 clk = ~clk;

  // Descriptor queue
  logic         desc_valid, desc_ready;
  logic [63:0]  desc_header;
  logic [191:0] desc_body;
  logic [255:0] desc_queue [256];
  int           desc_head, desc_tail;

  assign desc_valid  = desc_head != desc_tail;
  assign desc_header = desc_queue[desc_head[7:0]][255:192];
  assign desc_body   = desc_queue[desc_head[7:0]][191:0];

  // Context channel
  logic        ctx_req_valid, ctx_req_write, ctx_rsp_valid, ctx_rsp_uncorrectable;
  logic [2:0]  ctx_req_op;
  logic [9:0]  ctx_req_conn;
  logic [3:0]  ctx_req_word;
  logic [63:0] ctx_req_wdata, ctx_rsp_data;

  // Channel sinks
  logic job_push, pack_push, commit_push, completion_push, notice_push, segment_push, update_push;
  job_t             job_data;
  pack_t            pack_data;
  record_done_t     commit_record;
  completion_t      completion_data;
  notice_t          notice_data;
  segment_message_t segment_data;
  ack_update_t      update_data;
  logic             drain_idle, builder_mismatch_clear;

  tx_sequencer #(.PORT(0)) dut (
    .clk, .rst,
    .desc_valid, .desc_ready, .desc_header, .desc_body, .desc_stamp (16'd0), .cfg_done_count (16'd0),
    .ctx_req_valid, .ctx_req_ready (1'b1), .ctx_req_write, .ctx_req_op, .ctx_req_conn, .ctx_req_word,
    .ctx_req_wdata, .ctx_rsp_valid, .ctx_rsp_data, .ctx_rsp_uncorrectable,
    .job_push, .job_data, .job_full (1'b0),
    .pack_push, .pack_data, .pack_full (1'b0),
    .commit_push, .commit_record, .commit_first (), .ledger_busy (1'b0),
    .completion_push, .completion_data, .completion_full (1'b0),
    .notice_push, .notice_data, .notice_full (1'b0),
    .segment_push, .segment_data, .segment_full (1'b0),
    .update_push, .update_data, .update_full (1'b0),
    .drop (1'b0), .drain_idle,
    .builder_idle (1'b1), .builder_crc (32'hC0DE_0001), .builder_mismatch (1'b0),
    .builder_untagged (1'b0), .builder_mismatch_clear
  );

  int passed, failed;

  task automatic check(input string what, input logic condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Store model: context words, key slots, in-order responses four cycles after the request
  logic [63:0] ctx [1024][11];
  logic        ctx_bad [1024][11];
  logic [63:0] slot [64][4];
  logic        slot_bad [64][4];
  logic [7:0]  exchange_refusal;
  logic [64:0] responses [256];
  int          response_due [256];
  int          response_head, response_tail;
  int          cycle;
  int          releases, exchanges;
  logic [5:0]  released_slot;
  logic [63:0] exchanged_word9;

  assign ctx_rsp_valid         = response_head != response_tail && response_due[response_head[7:0]] <= cycle;
  assign ctx_rsp_data          = responses[response_head[7:0]][63:0];
  assign ctx_rsp_uncorrectable = ctx_rsp_valid && responses[response_head[7:0]][64];

  task automatic respond(input logic bad, input logic [63:0] data);
    responses[response_tail[7:0]] = {bad, data};
    response_due[response_tail[7:0]] = cycle + 4;
    response_tail = response_tail + 1;
  endtask

  function automatic logic [7:0] exchange_status(input logic [9:0] conn, input logic [5:0] s);
    if (exchange_refusal != 8'd0) return exchange_refusal;
    if (slot_bad[s][0] || slot_bad[s][1] || slot_bad[s][2] || slot_bad[s][3]) return ERR_SLOT_ECC;
    if (slot[s][3][31:30] == SLOT_BOUND) return ERR_SLOT_BOUND;
    if (slot[s][3][31:30] != SLOT_LOADED) return ERR_SLOT_EMPTY;
    for (int w = 0; w < 4; w++) if (ctx_bad[conn][w]) return ERR_ECC_ERROR;
    if (ctx_bad[conn][9]) return ERR_ECC_ERROR;
    return ERR_NONE;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ctx_rsp_valid) response_head <= response_head + 1;
    if (desc_valid && desc_ready) desc_head <= desc_head + 1;
    if (ctx_req_valid) begin
      logic [9:0] c;
      logic [5:0] s;
      logic [7:0] status;
      c = ctx_req_conn;
      s = ctx_req_conn[5:0];
      case (ctx_req_op)
        CTX_WORD:
          if (ctx_req_write) begin
            ctx[c][ctx_req_word] <= ctx_req_wdata;
            ctx_bad[c][ctx_req_word] <= 1'b0;
          end else begin
            respond(ctx_bad[c][ctx_req_word], ctx[c][ctx_req_word]);
          end
        CTX_SLOT_READ: respond(slot_bad[s][ctx_req_word[1:0]], slot[s][ctx_req_word[1:0]]);
        CTX_EXCHANGE: begin
          s = ctx_req_wdata[5:0];
          status = exchange_status(c, s);
          exchanges++;
          exchanged_word9 <= ctx_req_wdata;
          if (status == ERR_NONE) begin
            slot[s][3] <= {ctx[c][3][63:32], SLOT_BOUND, 4'd0, c, ctx[c][9][15:8], 8'd0};
            for (int w = 0; w < 3; w++) begin
              slot[s][w] <= ctx[c][w];
              ctx[c][w]  <= slot[s][w];
            end
            ctx[c][3][63:32] <= slot[s][3][63:32];
            ctx[c][8] <= '0;
            ctx[c][9] <= ctx_req_wdata;
          end
          respond(1'b0, 64'(status));
        end
        default: begin
          releases++;
          released_slot <= ctx_req_wdata[5:0];
          if (slot[ctx_req_wdata[5:0]][3][31:30] == SLOT_BOUND && slot[ctx_req_wdata[5:0]][3][25:16] == c)
            slot[ctx_req_wdata[5:0]][3] <= '0;
        end
      endcase
    end
  end

  // Logs of the channels
  job_t         jobs [$];
  pack_t        packs [$];
  record_done_t commits [$];
  completion_t  completions [$];
  notice_t      notices [$];
  ack_update_t  updates [$];
  logic         commit_late;

  // The IV commands are kept apart, so that the log holds a key where a run starts.
  // Every key must follow an IV.
  logic         iv_waiting;
  int           keys_without_iv;

  always @(posedge clk) begin
    commit_late <= commit_push;
    if (commit_late) commits.push_back(commit_record);
    if (job_push) jobs.push_back(job_data);
    if (rst) begin
      iv_waiting      <= 1'b0;
      keys_without_iv <= 0;
    end else if (pack_push && pack_data.kind == PACK_IV) begin
      iv_waiting <= 1'b1;
    end else if (pack_push) begin
      if (pack_data.kind == PACK_KEY) begin
        if (!iv_waiting) keys_without_iv <= keys_without_iv + 1;
        iv_waiting <= 1'b0;
      end
      packs.push_back(pack_data);
    end
    if (completion_push) completions.push_back(completion_data);
    if (notice_push) notices.push_back(notice_data);
    if (update_push) updates.push_back(update_data);
  end

  task automatic clear_logs();
    jobs.delete();
    packs.delete();
    commits.delete();
    completions.delete();
    notices.delete();
    updates.delete();
    releases = 0;
    exchanges = 0;
  endtask

  // Descriptors
  task automatic post(input logic [3:0] kind, input logic flush, input logic [9:0] conn, input logic [15:0] bytes,
                      input logic [63:0] d0, input logic [63:0] d1 = '0, input logic [63:0] d2 = '0);
    desc_queue[desc_tail[7:0]] = {6'd0, conn, 12'd0, kind, flush, 15'd0, bytes, d0, d1, d2};
    desc_tail = desc_tail + 1;
  endtask

  task automatic start(input logic [9:0] conn, input logic [15:0] bytes, input logic [31:0] datal, input logic flush);
    post(KIND_START, flush, conn, bytes, {8'h07, 24'd0, datal});
  endtask

  task automatic control(input logic [9:0] conn, input logic [7:0] kind, input logic switch_key,
                         input logic [5:0] s, input logic [15:0] bytes, input logic flush = 1'b0);
    post(KIND_CONTROL, flush, conn, bytes, {kind, switch_key, 1'b0, s, 48'd0});
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (desc_valid || !drain_idle_like()) quiet = 0;
      else quiet++;
    end
  endtask

  function automatic logic drain_idle_like();
    return dut.state[dut.S_IDLE] && !dut.run_active;
  endfunction

  // Connection set-up: binding 0, digests on, M and MSS, open at snd_nxt and sequence
  task automatic open_conn(input logic [9:0] c, input logic [14:0] m, input logic [63:0] tls_seq,
                           input logic [31:0] snd_nxt, input logic [7:0] gen);
    ctx[c][0] = {56'd0, 8'(c)};
    ctx[c][1] = 64'h1111;
    ctx[c][2] = 64'h2222;
    ctx[c][3] = {32'h3333_0000 | 32'(c), 2'd0, 1'b1, 1'b1, m, 2'd0, 11'd1460};
    ctx[c][4] = '0;
    ctx[c][5] = '0;
    ctx[c][6] = '0;
    ctx[c][7] = '0;
    ctx[c][8] = tls_seq;
    ctx[c][9] = {snd_nxt, STATE_OPEN, 5'd0, 8'd0, gen, 8'd0};
    ctx[c][10] = '0;
    for (int w = 0; w < 11; w++) ctx_bad[c][w] = 1'b0;
  endtask

  task automatic load_slot(input logic [5:0] s, input logic [63:0] key_word);
    slot[s][0] = key_word;
    slot[s][1] = key_word + 1;
    slot[s][2] = key_word + 2;
    slot[s][3] = {32'h5107_0000 | 32'(s), SLOT_LOADED, 30'd0};
    for (int w = 0; w < 4; w++) slot_bad[s][w] = 1'b0;
  endtask

  function automatic record_t pack_record(input int index);
    return record_t'(packs[index].payload[$bits(record_t)-1:0]);
  endfunction

  localparam logic [31:0] S = 32'd100_000;
  localparam logic [63:0] LIMIT = RECORD_HARD_LIMIT;

  initial begin
    int base;
    record_t r;
    passed = 0;
    failed = 0;
    cycle = 0;
    desc_head = 0;
    desc_tail = 0;
    response_head = 0;
    response_tail = 0;
    exchange_refusal = 0;
    for (int c = 0; c < 1024; c++)
      for (int w = 0; w < 11; w++) begin
        ctx[c][w] = '0;
        ctx_bad[c][w] = 1'b0;
      end
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++) begin
        slot[s][w] = '0;
        slot_bad[s][w] = 1'b0;
      end
    repeat (4) @(posedge clk);
    rst = 0;

    // close_notify after a PDU that straddles records (specification, Control records)
    open_conn(5, 15'd1000, 64'd0, S, 8'd1);
    clear_logs();
    start(5, 16'd1500, 32'd1500, 1'b0);
    control(5, CONTENT_ALERT, 1'b0, 6'd0, 16'd2);
    settle();
    check("alert: three records", commits.size() == 3);
    if (commits.size() == 3) begin
      check("alert: record 0", commits[0].length == 15'd1000 && commits[0].tls_seq == 0 && commits[0].tcp_seq == S
                               && commits[0].inner_type == CONTENT_APPLICATION && commits[0].desc_seq == 8'd0);
      check("alert: record 1", commits[1].length == 15'd532 && commits[1].tls_seq == 1 && commits[1].tcp_seq == S + 1022
                               && commits[1].inner_type == CONTENT_APPLICATION && commits[1].desc_seq == 8'd0);
      check("alert: record 2", commits[2].length == 15'd2 && commits[2].tls_seq == 2 && commits[2].tcp_seq == S + 1576
                               && commits[2].inner_type == CONTENT_ALERT && commits[2].desc_seq == 8'd1
                               && commits[2].key_gen == 8'd1);
    end
    check("alert: notice of the START", notices.size() == 1 && notices[0].snd_nxt == S + 1576 && notices[0].seq == 8'd0);
    check("alert: two completions", completions.size() == 2);
    if (completions.size() == 2)
      check("alert: CONTROL completion", completions[1].kind == KIND_CONTROL && completions[1].status == ERR_NONE
                                         && completions[1].snd_nxt == S + 1600 && completions[1].wait_result
                                         && !completions[1].wait_notice && completions[1].key_gen == 8'd1);
    check("alert: control job", jobs.size() == 2 && jobs[1].kind == JOB_CONTROL && jobs[1].bytes == 16'd2);
    check("alert: key, three records and the end", packs.size() == 5 && packs[0].kind == PACK_KEY
                                                  && packs[4].kind == PACK_END);
    if (packs.size() == 5) begin
      r = pack_record(3);
      check("alert: packer entry", packs[3].kind == PACK_RECORD && r.inner_type == CONTENT_ALERT && r.length == 15'd2
                                   && r.tls_seq == 2);
    end
    check("alert: word 9", ctx[5][9][63:32] == S + 1600 && ctx[5][9][28] && !ctx[5][9][27] && ctx[5][9][31:29] == STATE_OPEN);
    check("alert: word 8", ctx[5][8] == 64'd3);
    check("alert: word 10 CRC from the builder", ctx[5][10][63:32] == 32'hC0DE_0001);

    clear_logs();
    start(5, 16'd10, 32'd10, 1'b1);
    settle();
    check("alert: START fails with ALERT_SENT", completions.size() == 1 && completions[0].status == ERR_ALERT_SENT);
    check("alert: connection failed", ctx[5][9][31:29] == STATE_FAILED && ctx[5][9][23:16] == ERR_ALERT_SENT && ctx[5][9][28]);
    check("alert: burst discarded", jobs.size() == 1 && jobs[0].kind == JOB_DISCARD);

    // CLOSE clears the alert bit
    clear_logs();
    post(KIND_CLOSE, 1'b0, 5, 16'd0, '0);
    settle();
    check("close: alert bit clear", ctx[5][9][31:29] == STATE_CLOSED && !ctx[5][9][28]);

    // Control record alone starts and ends its run; word 10 keeps the PDU state
    open_conn(11, 15'd1000, 64'd7, S, 8'd3);
    ctx[11][10] = {32'hABCD_0123, 32'd40};
    clear_logs();
    control(11, CONTENT_HANDSHAKE, 1'b0, 6'd0, 16'd20, 1'b1);
    settle();
    check("lone control: one record", commits.size() == 1 && commits[0].tls_seq == 7 && commits[0].tcp_seq == S
                                      && commits[0].inner_type == CONTENT_HANDSHAKE && commits[0].length == 15'd20);
    check("lone control: word 10 from the builder, PDU bytes left kept", ctx[11][10] == {32'hC0DE_0001, 32'd40});
    check("lone control: word 9", ctx[11][9][63:32] == S + 42 && !ctx[11][9][28]);
    check("lone control: job carries the saved CRC", jobs.size() == 1 && jobs[0].kind == JOB_CONTROL
                                                     && jobs[0].run_first && jobs[0].psh[127:96] == 32'hABCD_0123);
    // A CONT after a control record that started the run continues the builder's CRC
    ctx[11][10] = {32'hABCD_0123, 32'd40};
    clear_logs();
    control(11, CONTENT_HANDSHAKE, 1'b0, 6'd0, 16'd20);
    post(KIND_CONT, 1'b1, 11, 16'd40, '0);
    settle();
    check("control then CONT: two records", commits.size() == 2 && commits[1].length == 15'd44 && commits[1].tls_seq == 9
                                            && commits[1].tcp_seq == S + 84 && commits[1].inner_type == CONTENT_APPLICATION);
    check("control then CONT: the control job restores the CRC", jobs.size() == 2 && jobs[0].run_first
          && jobs[0].psh[127:96] == 32'hABCD_0123 && jobs[1].kind == JOB_CONT && !jobs[1].run_first);

    // Key switch with data behind it (interface document, Control records example)
    open_conn(6, 15'd1000, 64'd0, S, 8'd4);
    load_slot(3, 64'hAAAA_0000);
    clear_logs();
    start(6, 16'd1500, 32'd1500, 1'b0);
    control(6, CONTENT_HANDSHAKE, 1'b1, 6'd3, 16'd5);
    start(6, 16'd0, 32'd0, 1'b1);
    settle();
    check("switch: one exchange", exchanges == 1);
    check("switch: exchange word 9", exchanged_word9 == {S + 32'd1603, STATE_OPEN, 5'd0, 8'd0, 8'd5, 1'b1, 1'b0, 6'd3});
    check("switch: four records", commits.size() == 4);
    if (commits.size() == 4) begin
      check("switch: KeyUpdate record", commits[2].length == 15'd5 && commits[2].tls_seq == 2 && commits[2].tcp_seq == S + 1576
                                        && commits[2].inner_type == CONTENT_HANDSHAKE && commits[2].key_gen == 8'd4);
      check("switch: first record of the new key", commits[3].length == 15'd28 && commits[3].tls_seq == 0
                                                   && commits[3].tcp_seq == S + 1603 && commits[3].key_gen == 8'd5);
    end
    base = 0;
    for (int i = 0; i < packs.size(); i++) if (packs[i].kind == PACK_KEY) base = i;
    check("switch: new run keyed from the slot's key", packs.size() > 0 && packs[base].payload[127:64] == 64'hAAAA_0000);
    check("switch: CONTROL completion", completions.size() == 3 && completions[1].kind == KIND_CONTROL
                                        && completions[1].key_gen == 8'd5 && completions[1].snd_nxt == S + 1603);
    check("switch: slot bound", slot[3][3][31:30] == SLOT_BOUND && slot[3][3][25:16] == 10'd6);
    check("switch: word 9 holds the slot", ctx[6][9][7] && ctx[6][9][5:0] == 6'd3 && ctx[6][9][15:8] == 8'd5
                                           && !ctx[6][9][27] && ctx[6][8] == 64'd1);

    // RETX of the previous generation: key from the slot, type 22
    clear_logs();
    post(KIND_RETX, 1'b0, 6, 16'd5, 64'd2, {S + 32'd1576, 8'd0, 8'd4, CONTENT_HANDSHAKE, 8'd0}, {16'd0, 16'd27, 32'd0});
    settle();
    check("previous RETX: passes", completions.size() == 1 && completions[0].status == ERR_NONE);
    check("previous RETX: key of the old generation", packs.size() == 2 && packs[0].kind == PACK_KEY
                                                      && packs[0].payload[127:64] == {56'd0, 8'd6});
    if (packs.size() == 2) begin
      r = pack_record(1);
      check("previous RETX: entry", r.retx && r.inner_type == CONTENT_HANDSHAKE && r.tls_seq == 2);
    end

    // Switching again while holding the slot
    load_slot(4, 64'hBBBB_0000);
    clear_logs();
    control(6, CONTENT_HANDSHAKE, 1'b1, 6'd4, 16'd5, 1'b1);
    settle();
    check("held slot: SLOT_HELD", completions.size() == 1 && completions[0].status == ERR_SLOT_HELD
                                  && exchanges == 0 && commits.size() == 0);
    // reopen state for the release test
    ctx[6][9][31:29] = STATE_OPEN;
    ctx[6][9][23:16] = 8'd0;

    // ACK with the release flag
    clear_logs();
    post(KIND_ACK, 1'b0, 6, 16'd0, {32'd55, 16'd1000, 15'd0, 1'b1});
    settle();
    check("release: one release of slot 3", releases == 1 && released_slot == 6'd3);
    check("release: slot empty", slot[3][3][31:30] == SLOT_EMPTY);
    check("release: word 9 slot fields clear", !ctx[6][9][7] && ctx[6][9][5:0] == 6'd0 && ctx[6][7][63:32] == 32'd55);
    clear_logs();
    post(KIND_ACK, 1'b0, 6, 16'd0, {32'd56, 16'd1000, 15'd0, 1'b1});
    post(KIND_RETX, 1'b0, 6, 16'd5, 64'd2, {S + 32'd1576, 8'd0, 8'd4, CONTENT_HANDSHAKE, 8'd0}, {16'd0, 16'd27, 32'd0});
    settle();
    check("release: second release ignored", releases == 0);
    check("release: old RETX stale", completions.size() == 2 && completions[1].status == ERR_STALE_GENERATION);

    // Slot errors at the take
    open_conn(7, 15'd1000, 64'd0, S, 8'd1);
    clear_logs();
    control(7, CONTENT_HANDSHAKE, 1'b1, 6'd9, 16'd5);
    settle();
    check("empty slot: SLOT_EMPTY, nothing committed", completions.size() == 1 && completions[0].status == ERR_SLOT_EMPTY
                                                       && commits.size() == 0 && exchanges == 0 && packs.size() == 0);
    check("empty slot: connection failed", ctx[7][9][31:29] == STATE_FAILED && ctx[7][9][23:16] == ERR_SLOT_EMPTY);
    open_conn(7, 15'd1000, 64'd0, S, 8'd1);
    load_slot(10, 64'hCCCC_0000);
    slot[10][3][31:30] = SLOT_BOUND;
    clear_logs();
    control(7, CONTENT_HANDSHAKE, 1'b1, 6'd10, 16'd5);
    settle();
    check("bound slot: SLOT_BOUND", completions.size() == 1 && completions[0].status == ERR_SLOT_BOUND && exchanges == 0);
    open_conn(7, 15'd1000, 64'd0, S, 8'd1);
    load_slot(11, 64'hDDDD_0000);
    slot_bad[11][1] = 1'b1;
    clear_logs();
    start(7, 16'd100, 32'd100, 1'b0);
    control(7, CONTENT_HANDSHAKE, 1'b1, 6'd11, 16'd5);
    settle();
    check("slot ECC: START then SLOT_ECC", completions.size() == 2 && completions[1].status == ERR_SLOT_ECC
                                           && commits.size() == 1 && exchanges == 0);

    // Exchange refused after the check: no record, no sequence number, connection failed
    open_conn(8, 15'd1000, 64'd20, S, 8'd1);
    load_slot(12, 64'hEEEE_0000);
    exchange_refusal = ERR_SLOT_BOUND;
    clear_logs();
    start(8, 16'd100, 32'd100, 1'b0);
    control(8, CONTENT_HANDSHAKE, 1'b1, 6'd12, 16'd5);
    settle();
    exchange_refusal = 0;
    check("refused exchange: data record only", commits.size() == 1 && commits[0].tls_seq == 20 && exchanges == 1);
    check("refused exchange: CONTROL fails", completions.size() == 2 && completions[1].status == ERR_SLOT_BOUND);
    check("refused exchange: burst discarded", jobs.size() == 2 && jobs[1].kind == JOB_DISCARD);
    check("refused exchange: word 9", ctx[8][9][31:29] == STATE_FAILED && ctx[8][9][23:16] == ERR_SLOT_BOUND
                                      && !ctx[8][9][27] && ctx[8][9][63:32] == S + 154 && ctx[8][8] == 64'd21);
    check("refused exchange: run ended", packs.size() == 3 && packs[2].kind == PACK_END);

    // Switching mark left by a cut exchange
    open_conn(9, 15'd1000, 64'd0, S, 8'd1);
    ctx[9][9][27] = 1'b1;
    clear_logs();
    start(9, 16'd100, 32'd100, 1'b1);
    settle();
    check("cut: EXCHANGE_CUT", completions.size() == 1 && completions[0].status == ERR_EXCHANGE_CUT);
    check("cut: mark cleared by the failure", ctx[9][9][31:29] == STATE_FAILED && !ctx[9][9][27]);

    // Check order: BAD_CONTROL before NOT_OPEN, BAD_LENGTH before BAD_CONTROL
    clear_logs();
    control(900, 8'd23, 1'b0, 6'd0, 16'd5);
    control(900, CONTENT_HANDSHAKE, 1'b0, 6'd0, 16'd0);
    control(900, CONTENT_ALERT, 1'b1, 6'd0, 16'd2);
    settle();
    check("order: BAD_CONTROL, BAD_LENGTH, BAD_CONTROL", completions.size() == 3 && completions[0].status == ERR_BAD_CONTROL
          && completions[1].status == ERR_BAD_LENGTH && completions[2].status == ERR_BAD_CONTROL);

    // Record limit (specification, Record limit)
    open_conn(20, 15'd1000, LIMIT - 1, S, 8'd1);
    clear_logs();
    start(20, 16'd900, 32'd900, 1'b1);
    start(20, 16'd10, 32'd10, 1'b1);
    settle();
    check("limit: last record passes", commits.size() == 1 && commits[0].tls_seq == LIMIT - 1);
    check("limit: next START fails", completions.size() == 2 && completions[0].status == ERR_NONE
                                     && completions[1].status == ERR_RECORD_LIMIT);
    open_conn(21, 15'd1000, LIMIT - 1, S, 8'd1);
    clear_logs();
    start(21, 16'd1500, 32'd1500, 1'b1);
    settle();
    check("limit: straddling START fails", completions.size() == 1 && completions[0].status == ERR_RECORD_LIMIT
                                           && commits.size() == 0);
    // exact fill of the last two records: 1,968 data bytes make 2,000 stream bytes
    open_conn(22, 15'd1000, LIMIT - 2, S, 8'd1);
    clear_logs();
    start(22, 16'd1968, 32'd1968, 1'b1);
    settle();
    check("limit: exact fill passes", completions.size() == 1 && completions[0].status == ERR_NONE && commits.size() == 2);
    open_conn(23, 15'd1000, LIMIT - 2, S, 8'd1);
    clear_logs();
    start(23, 16'd1969, 32'd1969, 1'b1);
    settle();
    check("limit: one byte more fails", completions.size() == 1 && completions[0].status == ERR_RECORD_LIMIT);
    // the open record's fill counts: 600 stream bytes open, then 1,401 more reach the limit
    open_conn(24, 15'd1000, LIMIT - 2, S, 8'd1);
    clear_logs();
    start(24, 16'd572, 32'd3000, 1'b0);
    post(KIND_CONT, 1'b0, 24, 16'd1401, '0);
    post(KIND_CONT, 1'b1, 24, 16'd1031, '0);
    settle();
    check("limit: fill of the open record", completions.size() == 3 && completions[0].status == ERR_NONE
                                            && completions[1].status == ERR_RECORD_LIMIT);
    check("limit: open record committed before the failure", commits.size() == 1 && commits[0].length == 15'd600
                                                             && commits[0].tls_seq == LIMIT - 2);
    // control records are exempt
    open_conn(25, 15'd1000, LIMIT + 5, S, 8'd1);
    clear_logs();
    control(25, CONTENT_HANDSHAKE, 1'b0, 6'd0, 16'd5, 1'b1);
    settle();
    check("limit: control record above the limit", completions.size() == 1 && completions[0].status == ERR_NONE
                                                   && commits.size() == 1 && commits[0].tls_seq == LIMIT + 5);
    // far below the limit nothing is decided slowly
    open_conn(26, 15'd1, LIMIT - 8200, S, 8'd1);
    clear_logs();
    start(26, 16'd4096, 32'd4096, 1'b1);
    settle();
    check("limit: far below passes", completions.size() == 1 && completions[0].status == ERR_NONE && commits.size() == 4128);

    // Acknowledgment offsets around a control record (specification, Acknowledgments)
    open_conn(30, 15'd1000, 64'd0, S, 8'd1);
    clear_logs();
    start(30, 16'd100, 32'd100, 1'b0);
    post(KIND_ACK, 1'b0, 30, 16'd0, {32'd1, 16'd10, 16'd0});
    control(30, CONTENT_HANDSHAKE, 1'b0, 6'd0, 16'd10);
    post(KIND_ACK, 1'b0, 30, 16'd0, {32'd2, 16'd10, 16'd0});
    start(30, 16'd0, 32'd0, 1'b1);
    settle();
    check("ack offsets: two updates", updates.size() == 2);
    if (updates.size() == 2) begin
      check("ack offsets: inside the open record", updates[0].offset == 32'd137 && updates[0].ack == 32'd1);
      check("ack offsets: past the control record's tag", updates[1].offset == 32'd186 && updates[1].ack == 32'd2);
    end
    check("ack offsets: entries, the first ACK passing the held START", completions.size() == 5
          && completions[0].kind == KIND_START && completions[0].wait_notice
          && completions[1].kind == KIND_ACK && completions[1].passes
          && completions[2].kind == KIND_CONTROL && completions[3].kind == KIND_ACK && !completions[3].passes);
    check("ack offsets: records", commits.size() == 3 && commits[1].inner_type == CONTENT_HANDSHAKE
                                  && commits[2].tcp_seq == S + 186 && commits[2].length == 15'd28);

    // RETX inner types
    open_conn(31, 15'd1000, 64'd9, S, 8'd2);
    clear_logs();
    post(KIND_RETX, 1'b0, 31, 16'd5, 64'd2, {S, 8'd0, 8'd2, 8'd0, 8'd0}, {16'd0, 16'd27, 32'd0});
    post(KIND_RETX, 1'b0, 31, 16'd5, 64'd2, {S, 8'd0, 8'd2, 8'd24, 8'd0}, {16'd0, 16'd27, 32'd0});
    settle();
    check("retx type: zero is application data, 24 is refused", completions.size() == 2
          && completions[0].status == ERR_NONE && completions[1].status == ERR_BAD_CONTROL);
    if (packs.size() >= 2) begin
      r = pack_record(1);
      check("retx type: entry type 23", r.inner_type == CONTENT_APPLICATION);
    end

    // ACK of another connection inside a run: mark and release
    open_conn(32, 15'd1000, 64'd0, S, 8'd1);
    open_conn(33, 15'd1000, 64'd0, S, 8'd1);
    open_conn(34, 15'd1000, 64'd0, S, 8'd1);
    ctx[33][9][27] = 1'b1;
    load_slot(40, 64'h4040_0000);
    slot[40][3] = {32'h5107_0040, SLOT_BOUND, 4'd0, 10'd34, 8'd0, 8'd0};
    ctx[34][9][7] = 1'b1;
    ctx[34][9][5:0] = 6'd40;
    clear_logs();
    start(32, 16'd100, 32'd101, 1'b0);
    post(KIND_ACK, 1'b0, 33, 16'd0, {32'd3, 16'd10, 16'd0});
    post(KIND_ACK, 1'b0, 34, 16'd0, {32'd4, 16'd10, 15'd0, 1'b1});
    post(KIND_CONT, 1'b1, 32, 16'd1, '0);
    settle();
    check("other ACK: EXCHANGE_CUT and pass", completions.size() == 4 && completions[1].status == ERR_EXCHANGE_CUT
          && completions[2].status == ERR_NONE && completions[3].status == ERR_NONE);
    check("other ACK: failure written with the mark clear", ctx[33][9][31:29] == STATE_FAILED && !ctx[33][9][27]);
    check("other ACK: release of its slot", releases == 1 && released_slot == 6'd40 && slot[40][3][31:30] == SLOT_EMPTY
          && !ctx[34][9][7] && ctx[34][9][5:0] == 6'd0 && ctx[34][7][63:32] == 32'd4);

    // OPEN clears the fields of word 9, RESUME keeps them
    clear_logs();
    ctx[35][3] = {32'd0, 2'd0, 1'b1, 1'b1, 15'd1000, 2'd0, 11'd1460};
    ctx[35][9] = {32'd0, STATE_CLOSED, 1'b1, 1'b0, 3'd0, 8'd0, 8'd7, 1'b1, 1'b0, 6'd5};
    post(KIND_OPEN, 1'b0, 35, 16'd0, 64'd0, {S, 32'd0}, '0);
    settle();
    check("open: word 9 whole", ctx[35][9] == {S, STATE_OPEN, 5'd0, 8'd0, 8'd8, 8'd0});
    ctx[35][9] = {S, STATE_PORT_DOWN, 1'b1, 1'b0, 3'd0, 8'd0, 8'd8, 1'b1, 1'b0, 6'd5};
    clear_logs();
    post(KIND_RESUME, 1'b0, 35, 16'd0, 64'd0);
    settle();
    check("resume: alert and slot kept", ctx[35][9] == {S, STATE_OPEN, 1'b1, 1'b0, 3'd0, 8'd0, 8'd8, 1'b1, 1'b0, 6'd5});
    clear_logs();
    post(KIND_CLOSE, 1'b0, 35, 16'd0, 64'd0);
    settle();
    check("close: release and word 9", releases == 1 && released_slot == 6'd5
          && ctx[35][9] == {S, STATE_CLOSED, 5'd0, 8'd0, 8'd8, 8'd0});

    // CLOSE over an uncorrectable word 9 that reads closed, and over a word 3 naming port 2
    open_conn(36, 15'd1000, 64'd3, S, 8'd4);
    ctx[36][9][31:29] = STATE_CLOSED;
    ctx_bad[36][9]    = 1'b1;
    open_conn(37, 15'd1000, 64'd3, S, 8'd4);
    ctx[37][3][31:30] = 2'd2;
    ctx_bad[37][3]    = 1'b1;
    clear_logs();
    post(KIND_CLOSE, 1'b0, 36, 16'd0, 64'd0);
    post(KIND_CLOSE, 1'b0, 37, 16'd0, 64'd0);
    settle();
    check("close over ECC: both pass", completions.size() == 2
          && completions[0].status == ERR_NONE && completions[1].status == ERR_NONE);
    check("close over ECC: word 9 clean and closed", !ctx_bad[36][9] && !ctx_bad[37][9]
          && ctx[36][9] == {S, STATE_CLOSED, 5'd0, 8'd0, 8'd4, 8'd0}
          && ctx[37][9] == {S, STATE_CLOSED, 5'd0, 8'd0, 8'd4, 8'd0});

    // Unknown kinds complete as kind 0
    open_conn(38, 15'd1000, 64'd0, S, 8'd1);
    clear_logs();
    post(4'd15, 1'b0, 38, 16'd0, 64'd0);
    post(4'd14, 1'b0, 38, 16'd0, 64'd0);
    settle();
    check("bad kind: BAD_KIND with kind 0", completions.size() == 2
          && completions[0].status == ERR_BAD_KIND && completions[0].kind == 4'd0
          && completions[1].status == ERR_BAD_KIND && completions[1].kind == 4'd0);

    check("every key follows its IV", keys_without_iv == 0);

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
