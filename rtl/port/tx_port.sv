// Transmit front end of one port: sequencer, PDU builder, record packer and AES-GCM.
// The sequencer turns descriptors into builder jobs, packer commands and completion
// entries through queues, so record lengths are decided and written back before the
// data path reaches them, and the data path runs at the cipher's rate behind it.
module tx_port
  import channel_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cipher_rst,
  input  logic         packer_rst,
  input  logic         back_rst,
  input  logic         drop,
  output logic         drained,
  output logic         flush,
  input  logic [4:0]   cpl_taken,
  input  logic         channel_idle,
  input  logic         back_idle,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_header,
  input  logic [191:0] desc_body,
  input  logic [15:0]  desc_stamp,

  input  logic         stage_valid,
  output logic         stage_ready,
  input  logic [63:0]  stage_data,
  input  logic         stage_header,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [191:0] cpl_message,

  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic         ctx_req_write,
  output logic [2:0]   ctx_req_op,
  output logic [9:0]   ctx_req_conn,
  output logic [3:0]   ctx_req_word,
  output logic [63:0]  ctx_req_wdata,
  input  logic         ctx_rsp_valid,
  input  logic [63:0]  ctx_rsp_data,
  input  logic         ctx_rsp_uncorrectable,
  input  logic [15:0]  cfg_done_count,
  input  logic [31:0]  record_limit,

  output logic         run_valid,
  input  logic         run_ready,
  output logic [1:0]   run_kind,
  output logic [47:0]  run_dst_mac,
  output logic [31:0]  run_src_ip,
  output logic [31:0]  run_dst_ip,
  output logic [15:0]  run_src_port,
  output logic [15:0]  run_dst_port,
  output logic [31:0]  run_sequence,
  output logic [31:0]  run_ack,
  output logic [15:0]  run_window,
  output logic [10:0]  run_mss,
  output logic [3:0]   run_tag,
  output logic [15:0]  run_tci,
  output logic         run_tag_present,
  output logic [5:0]   run_dscp,

  output logic         ackupd_valid,
  input  logic         ackupd_ready,
  output logic [3:0]   ackupd_tag,
  output logic [31:0]  ackupd_offset,
  output logic [31:0]  ackupd_ack,
  output logic [15:0]  ackupd_window,

  output logic         ws_valid,
  input  logic         ws_ready,
  output logic [31:0]  ws_data,
  output logic [2:0]   ws_count,
  output logic         ws_last,
  output logic         ws_abandon,
  output logic         ws_record_end,
  input  logic [6:0]   records_landed,
  input  logic [6:0]   records_lost,
  output logic         loss_pending
);
  // Queue depths. Jobs and settled snd_nxt values must exceed the 32 descriptors a
  // record can wait for. Completion entries cover a whole descriptor queue of 128.
  // Only ACK entries can queue behind the data completions that a run's open record
  // holds, and they pass them in tx_completion, so no run can fill this queue.
  localparam int JOB_DEPTH        = 64;
  localparam int COMPLETION_DEPTH = 128;

  // Updates are coalesced to at most one per data descriptor, and the segmenter takes
  // every update whose offset the wire has passed, so only those of the open record
  // depend on the sequencer. A record commits by its 32nd contributing descriptor,
  // which leaves at most 31 of them, and the rest of the 64 entries hold updates of
  // committed records, which drain as the wire flows without the sequencer.
  localparam int UPDATE_DEPTH = 64;

  // Committed records not yet reported, see the ledger below
  localparam int LEDGER_DEPTH = 128;

  // A drop resets the data path from the builder to the wire stream at once. Committed
  // records whose last segment never reached the segment buffer are reported from the
  // ledger as abandoned.
  // The drop flag is kept once per region, next to the region's own reset copy, so no
  // flush reset spans the port. The four flags take the same inputs at the same depth and
  // always agree.
  logic flushing, flush_rst;
  logic cipher_flushing, cipher_flush_rst, packer_flushing, packer_flush_rst, back_flushing, back_flush_rst;

  always_ff @(posedge clk) begin
    flushing        <= !rst && (flushing || drop);
    cipher_flushing <= !cipher_rst && (cipher_flushing || drop);
    packer_flushing <= !packer_rst && (packer_flushing || drop);
    back_flushing   <= !back_rst && (back_flushing || drop);
  end

  assign flush_rst        = rst || flushing;
  assign cipher_flush_rst = cipher_rst || cipher_flushing;
  assign packer_flush_rst = packer_rst || packer_flushing;
  assign back_flush_rst   = back_rst || back_flushing;
  assign flush            = back_flushing;

  // Sequencer outputs
  logic    job_push, job_full, job_empty, job_pop;
  job_t    job_in, job_head;
  logic    pack_push, pack_full, pack_empty, pack_pop;
  pack_t   pack_in, pack_head;
  logic    completion_push, completion_full, completion_empty, completion_pop;
  completion_t  completion_in, completion_head;
  logic    notice_push, notice_full, notice_empty, notice_pop;
  notice_t notice_in, notice_head;
  logic [7:0] data_released;
  logic    segment_push, segment_full, segment_empty, segment_pop;
  segment_message_t segment_in, segment_head;
  logic    update_push, update_full, update_empty, update_pop;
  ack_update_t update_in, update_head;

  // Data path status
  logic        builder_idle, builder_state_idle, builder_mismatch, builder_untagged, builder_mismatch_clear;
  logic [31:0] builder_crc;
  logic [6:0]  jobs_waiting, jobs_next;
  logic        job_pushed, job_popped, jobs_none;

  // Pushes and pops are counted a cycle late to keep the count off the sequencer's
  // decision path. A job takes more than one cycle, so the late pop never shows an
  // idle builder early, and the late push is covered by its own flag. The zero test
  // is registered beside the count, because the compare fed the sequencer's state
  // decode from across the port.
  assign jobs_next = jobs_waiting + 7'(job_pushed) - 7'(job_popped);

  always_ff @(posedge clk) begin
    job_pushed <= !flush_rst && job_push;
    job_popped <= !flush_rst && job_pop;
    if (flush_rst) begin
      jobs_waiting <= '0;
      jobs_none    <= 1'b1;
    end else begin
      jobs_waiting <= jobs_next;
      jobs_none    <= jobs_next == '0;
    end
  end

  assign builder_idle = builder_state_idle && jobs_none && !job_pushed;

  logic         sequencer_idle, commit_push, commit_first, ledger_push, ledger_first, ledger_full;
  logic         ledger_pop, ledger_empty, record_view_pop;
  record_done_t ledger_head, record_view;
  // The commit's abandoned flag is not kept, the outcome comes from the data path
  /* verilator lint_off UNUSEDSIGNAL */
  record_done_t commit_record;
  /* verilator lint_on UNUSEDSIGNAL */

  tx_sequencer #(.PORT(PORT)) sequencer (
    .clk, .rst, .drop (flushing), .drain_idle (sequencer_idle),
    .desc_valid, .desc_ready, .desc_header, .desc_body, .desc_stamp, .cfg_done_count,
    .ctx_req_valid, .ctx_req_ready, .ctx_req_write, .ctx_req_op, .ctx_req_conn, .ctx_req_word,
    .ctx_req_wdata, .ctx_rsp_valid, .ctx_rsp_data, .ctx_rsp_uncorrectable,
    .job_push, .job_data (job_in), .job_full,
    .pack_push, .pack_data (pack_in), .pack_full (pack_full || ledger_full),
    .commit_push, .commit_record, .commit_first, .ledger_busy (ledger_push),
    .completion_push, .completion_data (completion_in), .completion_full,
    .notice_push, .notice_data (notice_in), .notice_full, .data_released,
    .segment_push, .segment_data (segment_in), .segment_full,
    .update_push, .update_data (update_in), .update_full,
    .builder_idle, .builder_crc, .builder_mismatch, .builder_untagged, .builder_mismatch_clear
  );

  port_fifo #(.WIDTH($bits(job_t)), .DEPTH(JOB_DEPTH)) job_queue (
    .clk, .rst (flush_rst), .push (job_push), .push_data (job_in), .full (job_full),
    .pop (job_pop), .pop_data (job_head), .empty (job_empty)
  );

  port_fifo #(.WIDTH($bits(pack_t)), .DEPTH(4)) pack_queue (
    .clk, .rst (flush_rst), .push (pack_push), .push_data (pack_in), .full (pack_full),
    .pop (pack_pop), .pop_data (pack_head), .empty (pack_empty)
  );

  port_fifo #(.WIDTH($bits(completion_t)), .DEPTH(COMPLETION_DEPTH)) completion_queue (
    .clk, .rst, .push (completion_push), .push_data (completion_in), .full (completion_full),
    .pop (completion_pop), .pop_data (completion_head), .empty (completion_empty)
  );

  port_fifo #(.WIDTH($bits(notice_t)), .DEPTH(JOB_DEPTH)) notice_queue (
    .clk, .rst, .push (notice_push), .push_data (notice_in), .full (notice_full),
    .pop (notice_pop), .pop_data (notice_head), .empty (notice_empty)
  );

  // The segmenter tells newer acknowledgment updates from older ones by a tag window
  // of seven runs ahead. This queue holds at most five entries and must not grow.
  port_fifo #(.WIDTH($bits(segment_message_t)), .DEPTH(4)) segment_queue (
    .clk, .rst (back_flush_rst), .push (segment_push), .push_data (segment_in), .full (segment_full),
    .pop (segment_pop), .pop_data (segment_head), .empty (segment_empty)
  );

  port_fifo #(.WIDTH($bits(ack_update_t)), .DEPTH(UPDATE_DEPTH)) update_queue (
    .clk, .rst (back_flush_rst), .push (update_push), .push_data (update_in), .full (update_full),
    .pop (update_pop), .pop_data (update_head), .empty (update_empty)
  );

  // Run entries and acknowledgment updates
  assign run_valid     = !segment_empty;
  assign segment_pop   = run_valid && run_ready;
  assign run_kind      = segment_head.kind;
  assign run_dst_mac   = segment_head.dst_mac;
  assign run_src_ip    = segment_head.src_ip;
  assign run_dst_ip    = segment_head.dst_ip;
  assign run_src_port  = segment_head.src_port;
  assign run_dst_port  = segment_head.dst_port;
  assign run_sequence  = segment_head.sequence_number;
  assign run_ack       = segment_head.ack;
  assign run_window    = segment_head.window;
  assign run_mss       = segment_head.mss;
  assign run_tag       = segment_head.tag;
  assign run_tci       = segment_head.tci;
  assign run_tag_present = segment_head.tag_present;
  assign run_dscp      = segment_head.dscp;

  assign ackupd_valid  = !update_empty;
  assign update_pop    = ackupd_valid && ackupd_ready;
  assign ackupd_tag    = update_head.tag;
  assign ackupd_offset = update_head.offset;
  assign ackupd_ack    = update_head.ack;
  assign ackupd_window = update_head.window;

  // PDU builder
  logic        build_valid, build_ready, build_abandon;
  logic [31:0] build_data;
  logic [2:0]  build_count;
  logic        stream_valid, stream_ready, stream_abandon;
  logic [31:0] stream_data;
  logic [2:0]  stream_count;
  logic        result_push, result_full, result_empty, result_pop;
  result_t     result_in, result_head;
  logic        window_valid, window_taken;
  logic [10:0] window_first_block;
  logic [14:0] window_bytes;
  logic [11:0] window_tail_beats;

  // The builder gets a copy of the drop flag of its own. Routed from the shared one,
  // which fans out across the port, the flag into the builder's job-load clears was
  // the worst path out of context.
  logic builder_flushing;

  always_ff @(posedge clk)
    builder_flushing <= !rst && (builder_flushing || drop);

  pdu_builder builder (
    .clk, .rst (rst || builder_flushing),
    .job_valid (!job_empty), .job (job_head), .job_pop,
    .stage_valid, .stage_ready, .stage_data, .stage_header,
    .out_valid (build_valid), .out_ready (build_ready), .out_data (build_data),
    .out_count (build_count), .out_abandon (build_abandon),
    .result_push, .result_data (result_in), .result_full,
    .idle (builder_state_idle), .crc_state (builder_crc),
    .mismatch (builder_mismatch), .untagged (builder_untagged), .mismatch_clear (builder_mismatch_clear),
    .window_valid, .window_taken, .window_first_block, .window_bytes, .window_tail_beats
  );

  port_skid #(.WIDTH(36)) stream_slice (
    .clk, .rst (flush_rst),
    .in_valid (build_valid), .in_ready (build_ready), .in_data ({build_data, build_count, build_abandon}),
    .out_valid (stream_valid), .out_ready (stream_ready), .out_data ({stream_data, stream_count, stream_abandon})
  );

  port_fifo #(.WIDTH($bits(result_t)), .DEPTH(4)) result_queue (
    .clk, .rst (flush_rst), .push (result_push), .push_data (result_in), .full (result_full),
    .pop (result_pop), .pop_data (result_head), .empty (result_empty)
  );

  // Record packer and cipher
  logic         key_valid, key_ready, rec_valid, rec_ready, rec_tag_enable;
  logic [127:0] key;
  logic [95:0]  rec_nonce;
  logic [39:0]  rec_aad;
  logic [14:0]  rec_length;
  logic [10:0]  rec_first_block;
  logic         pt_valid, pt_ready, ct_valid, ct_ready, tag_valid, tag_ready;
  logic [127:0] pt_data, ct_data, tag;
  logic         record_done_push, record_done_full, record_done_empty, record_done_pop;
  logic         record_abandoned, record_sealed, record_sealed_abandoned, record_queue_full, record_queue_push;
  // Only the abandoned flag is queued here. The other fields come from the ledger.
  logic         record_done_abandoned;

  logic        wire_valid, wire_ready, wire_last, wire_abandon, wire_record_end;
  logic [31:0] wire_data;
  logic [2:0]  wire_count;

  record_packer packer (
    .clk, .rst (packer_flush_rst),
    .cmd_valid (!pack_empty), .cmd (pack_head), .cmd_pop (pack_pop),
    .in_valid (stream_valid), .in_ready (stream_ready), .in_data (stream_data),
    .in_count (stream_count), .in_abandon (stream_abandon),
    .key_valid, .key_ready, .key,
    .rec_valid, .rec_ready, .rec_nonce, .rec_aad, .rec_length, .rec_first_block, .rec_tag_enable,
    .pt_valid, .pt_ready, .pt_data, .ct_valid, .ct_ready, .ct_data, .tag_valid, .tag_ready, .tag,
    .ws_valid (wire_valid), .ws_ready (wire_ready), .ws_data (wire_data), .ws_count (wire_count),
    .ws_last (wire_last), .ws_abandon (wire_abandon), .ws_record_end (wire_record_end),
    .record_done_push, .record_done_abandoned, .record_done_full,
    .retx_window_valid (window_valid), .retx_window_taken (window_taken),
    .retx_first_block (window_first_block), .retx_window_bytes (window_bytes),
    .retx_tail_beats (window_tail_beats)
  );

  aes_gcm cipher (
    .clk, .rst (cipher_flush_rst),
    .key_valid, .key_ready, .key,
    .rec_valid, .rec_ready, .rec_nonce, .rec_aad, .rec_length, .rec_first_block, .rec_tag_enable,
    .pt_valid, .pt_ready, .pt_data, .ct_valid, .ct_ready, .ct_data, .tag_valid, .tag_ready, .tag
  );

  port_skid #(.WIDTH(38)) wire_slice (
    .clk, .rst (packer_flush_rst),
    .in_valid (wire_valid), .in_ready (wire_ready),
    .in_data ({wire_data, wire_count, wire_last, wire_abandon, wire_record_end}),
    .out_valid (ws_valid), .out_ready (ws_ready),
    .out_data ({ws_data, ws_count, ws_last, ws_abandon, ws_record_end})
  );

  // The packer's record outcome goes through a slice next to the packer, because the
  // queue sits by the completion unit and the full flag into the tag decision and the
  // push back out crossed the port twice in one cycle. The slice is left alone by the
  // drop, like the queue, so a record handed over as the drop comes is still counted.
  logic record_slice_ready;

  port_skid #(.WIDTH(1)) record_done_slice (
    .clk, .rst,
    .in_valid (record_done_push), .in_ready (record_slice_ready), .in_data (record_done_abandoned),
    .out_valid (record_sealed), .out_ready (!record_queue_full), .out_data (record_sealed_abandoned)
  );

  assign record_done_full  = !record_slice_ready;
  assign record_queue_push = record_sealed && !record_queue_full;

  // A record's completion waits for its last segment, so this queue holds as many
  // records as the ledger and never stops the packer's tag.
  port_fifo #(.WIDTH(1), .DEPTH(LEDGER_DEPTH), .DISTRIBUTED(1'b1)) record_completion_queue (
    .clk, .rst, .push (record_queue_push), .push_data (record_sealed_abandoned), .full (record_queue_full),
    .pop (record_done_pop), .pop_data (record_abandoned), .empty (record_done_empty)
  );

  // Ledger of committed records from the sequencer's commit to their record completion.
  // A completion waits for the segment that holds the record's last byte, and one
  // segment can end 64 records of 23 bytes, so the ledger must hold more than 64 or a
  // run of small records would wait on itself. Each record keeps only its own fields.
  // Its TLS and TCP sequence numbers follow from the record before it in the same run,
  // and the first record of a run puts them into a short queue of run entries.
  // The push is registered to keep the sequencer's state decode off the RAM's write
  // pointer. The record is read a cycle after the commit, from sequencer registers that
  // change only at the next commit, and a record completion comes back many cycles after
  // its commit, so the entry is always in place before it is read.
  typedef struct packed {
    logic        first;
    logic [7:0]  desc_seq;
    logic [14:0] length;
    logic [7:0]  inner_type;
  } ledger_entry_t;

  typedef struct packed {
    logic [9:0]  conn;
    logic [7:0]  key_gen;
    logic [63:0] tls_seq;
    logic [31:0] tcp_seq;
  } ledger_run_t;

  always_ff @(posedge clk) begin
    ledger_push  <= !rst && commit_push;
    ledger_first <= commit_first;
  end

  logic          entry_full, entry_empty, entry_pop, run_full, run_empty, run_pop;
  ledger_entry_t entry_head;
  ledger_run_t   run_head;

  // The full flags follow the fill of the cycle before and a push now lands a cycle
  // late, so the sequencer holds its next commit while one is still on its way in.
  // Commits are at least five cycles apart, so this never costs a cycle.
  port_fifo #(.WIDTH($bits(ledger_entry_t)), .DEPTH(LEDGER_DEPTH)) ledger (
    .clk, .rst, .push (ledger_push),
    .push_data (ledger_entry_t'{first: ledger_first, desc_seq: commit_record.desc_seq,
                                length: commit_record.length, inner_type: commit_record.inner_type}),
    .full (entry_full), .pop (entry_pop), .pop_data (entry_head), .empty (entry_empty)
  );

  port_fifo #(.WIDTH($bits(ledger_run_t)), .DEPTH(16), .DISTRIBUTED(1'b1)) ledger_runs (
    .clk, .rst, .push (ledger_push && ledger_first),
    .push_data (ledger_run_t'{conn: commit_record.conn, key_gen: commit_record.key_gen,
                              tls_seq: commit_record.tls_seq, tcp_seq: commit_record.tcp_seq}),
    .full (run_full), .pop (run_pop), .pop_data (run_head), .empty (run_empty)
  );

  assign ledger_full = entry_full || run_full;

  // Ledger head, rebuilt one record at a time. The fields of the record before are kept
  // after its pop, so the next record of the run counts on from them. The head reloads
  // only once it is empty, a cycle after its pop, so the pop reaches neither the head's
  // enables nor the run queue. A report every other cycle keeps up, because the packer
  // needs at least six cycles for a record (23 wire bytes at four a cycle).
  logic head_valid, head_load;

  assign head_load = !entry_empty && !head_valid && (!entry_head.first || !run_empty);
  assign entry_pop = head_load;
  assign run_pop   = head_load && entry_head.first;

  always_ff @(posedge clk) begin
    if (rst)            head_valid <= 1'b0;
    else if (head_load) head_valid <= 1'b1;
    else if (ledger_pop) head_valid <= 1'b0;

    if (head_load) begin
      ledger_head.abandoned  <= 1'b0;
      ledger_head.desc_seq   <= entry_head.desc_seq;
      ledger_head.length     <= entry_head.length;
      ledger_head.inner_type <= entry_head.inner_type;
      if (entry_head.first) begin
        ledger_head.conn    <= run_head.conn;
        ledger_head.key_gen <= run_head.key_gen;
        ledger_head.tls_seq <= run_head.tls_seq;
        ledger_head.tcp_seq <= run_head.tcp_seq;
      end else begin
        ledger_head.tls_seq <= ledger_head.tls_seq + 64'd1;
        ledger_head.tcp_seq <= ledger_head.tcp_seq + 32'(ledger_head.length) + 32'd22;
      end
    end
  end

  assign ledger_empty = !head_valid && entry_empty;

  // Records the packer passed whole end either in a committed segment (landed) or in
  // the open segment that an abandon cut drops (lost), and both counts come in ledger
  // order. The segmenter starts no run while lost records are counted, so every landed
  // record counted then comes before them. A record the packer abandoned is in neither.
  // The zero tests of the counts are registered beside them, to keep the compares off
  // the ledger pop.
  logic [7:0] landed, landed_next;
  logic [6:0] lost, lost_next;
  logic       landed_any, lost_any, head_landed, head_lost;

  assign head_landed = !record_done_empty && !record_abandoned && landed_any;
  assign head_lost   = (record_done_empty || !record_abandoned) && !landed_any && lost_any;
  assign landed_next = landed + 8'(records_landed) - 8'(record_view_pop && head_landed);
  assign lost_next   = lost + records_lost - 7'(record_view_pop && head_lost);

  always_ff @(posedge clk) begin
    if (rst) begin
      landed     <= '0;
      landed_any <= 1'b0;
      lost       <= '0;
      lost_any   <= 1'b0;
    end else begin
      landed     <= landed_next;
      landed_any <= landed_next != '0;
      lost       <= lost_next;
      lost_any   <= lost_next != '0;
    end
  end

  assign loss_pending = lost_any;

  // A record not yet landed is reported only once it is abandoned, by the packer's cut,
  // by the loss of its end with the segment that the cut drops, or by the drop, which
  // discards the segment that holds its tail.
  always_comb begin
    record_view           = ledger_head;
    record_view.abandoned = !head_landed;
  end

  assign record_done_pop = record_view_pop && !record_done_empty;
  assign ledger_pop      = record_view_pop;

  // The packer can still hand over a record completion in the cycle the drop arrives and
  // in the first flushing cycle, and the queue shows it only two cycles after the push.
  // A ledger entry is reported on its own once the packer is in reset and no completion
  // it handed over is left in the slice or the queue, or else that record is reported
  // twice.
  logic       packer_stopped, ledger_only, record_due;
  logic [7:0] records_queued;

  // The flag is registered to keep the ledger's empty flag off the completion merge. It
  // is cleared for a cycle after every pop, so it never shows an entry the pop has taken.
  always_ff @(posedge clk) begin
    packer_stopped <= !rst && flushing;
    if (rst) records_queued <= '0;
    else     records_queued <= records_queued + 8'(record_queue_push) - 8'(record_done_pop);
    ledger_only <= !rst && packer_stopped && !record_sealed && records_queued == '0 && head_valid && !ledger_pop;
  end

  // The ledger head gets a drop flag of its own, as the builder does. The shared one
  // reached the run queue's pop and its 114 output enables from across the port.
  logic ledger_flushing;

  always_ff @(posedge clk)
    ledger_flushing <= !rst && (ledger_flushing || drop);

  assign record_due = head_valid && !record_done_empty
                   && (record_abandoned || landed_any || lost_any || ledger_flushing);

  // Finished records reach the completion unit through a register of one entry, so its
  // output choice pops only a register and the ledger pop, the head reload and the
  // queue pointers do not wait for cpl_ready. The register follows the ledger head while
  // it is empty, so its enable is its own valid flag. It takes a record every other
  // cycle at most, and the ledger head reloads no faster.
  logic         report_valid, report_pop;
  record_done_t report;

  assign record_view_pop = (record_due || ledger_only) && !report_valid;

  always_ff @(posedge clk) begin
    if (rst)                  report_valid <= 1'b0;
    else if (record_view_pop) report_valid <= 1'b1;
    else if (report_pop)      report_valid <= 1'b0;

    if (!report_valid) report <= record_view;
  end

  // Completions
  logic completions_idle;

  tx_completion #(.PORT(PORT)) completions (
    .clk, .rst, .flush (flushing), .idle (completions_idle),
    .completion_valid (!completion_empty), .completion (completion_head), .completion_pop,
    .notice_valid (!notice_empty), .notice (notice_head), .notice_pop, .data_released,
    .result_valid (!result_empty), .result (result_head), .result_pop,
    .record_done_valid (report_valid), .record_done (report),
    .record_done_pop (report_pop), .record_limit,
    .cpl_valid, .cpl_ready, .cpl_message
  );

  // Drained once nothing has moved for 64 cycles: no descriptor left, every completion
  // taken by the host side, the context channel empty and the segment buffer sent.
  logic [4:0] cpl_pushed;
  logic [6:0] quiet;
  logic       settled;

  assign settled = flushing && sequencer_idle && !desc_valid && completion_empty && completions_idle && !cpl_valid
                && !record_sealed && record_done_empty && ledger_empty && !report_valid && !ledger_push
                && cpl_pushed == cpl_taken
                && channel_idle && back_idle;

  always_ff @(posedge clk) begin
    if (rst)
      cpl_pushed <= '0;
    else if (cpl_valid && cpl_ready)
      cpl_pushed <= cpl_pushed + 5'd1;

    if (rst || !settled)
      quiet <= '0;
    else if (!quiet[6])
      quiet <= quiet + 7'd1;
  end

  assign drained = quiet[6];
endmodule
