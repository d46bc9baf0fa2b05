// Descriptor sequencer of one port. It takes descriptors in queue order, reads the
// connection's context (after the configuration stamp is reached), runs the checks,
// decides record lengths from the descriptors alone and writes words 7 to 10 back.
// It runs ahead of the data path inside a run, so that records commit without waiting
// for plaintext, and waits for the builder to drain at every run end, where a burst
// mismatch found by the builder becomes the connection's failure. A CONTROL commits the
// open record and then its own, and a key switch writes back through the store's exchange.
module tx_sequencer
  import channel_pkg::*;
#(
  parameter int PORT = 0,
  parameter int RECORD_DESCRIPTORS = 32
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_header,
  input  logic [191:0] desc_body,
  input  logic [15:0]  desc_stamp,
  input  logic [15:0]  cfg_done_count,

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

  output logic         job_push,
  output job_t         job_data,
  input  logic         job_full,

  output logic         pack_push,
  output pack_t        pack_data,
  input  logic         pack_full,

  output logic         commit_push,
  output record_done_t commit_record,
  output logic         commit_first,
  input  logic         ledger_busy,

  output logic         completion_push,
  output completion_t       completion_data,
  input  logic         completion_full,

  output logic         notice_push,
  output notice_t      notice_data,
  input  logic         notice_full,
  output logic [7:0]   data_released,

  output logic         segment_push,
  output segment_message_t      segment_data,
  input  logic         segment_full,

  output logic         update_push,
  output ack_update_t  update_data,
  input  logic         update_full,

  input  logic         drop,
  output logic         drain_idle,

  input  logic         builder_idle,
  input  logic [31:0]  builder_crc,
  input  logic         builder_mismatch,
  input  logic         builder_untagged,
  output logic         builder_mismatch_clear
);
  typedef enum logic [4:0] {
    S_IDLE, S_DECIDE, S_LOAD, S_CHECK, S_BRANCH, S_FAIL,
    S_SLOT, S_LIMIT,
    S_DATA_RUN, S_DATA_JOB, S_ACCOUNT, S_PLACE, S_COMMIT, S_COMMIT_PUSH, S_PUSH_END, S_SETTLE,
    S_CONTROL, S_CONTROL_JOB, S_EXCHANGE, S_EXCHANGE_WAIT,
    S_RUN_END, S_RUN_WAIT, S_WRITES,
    S_ACK, S_OPEN, S_CLOSE, S_RESUME, S_RETX, S_RETX_RECORD, S_RAW
  } state_t;

  localparam int STATES = int'(S_RAW) + 1;

  function automatic logic [STATES-1:0] one_hot(input state_t value);
    return STATES'(1) << value;
  endfunction

  // The release goes out after the word 9 write that clears the slot fields. Cut in
  // between, the slot stays bound to the connection rather than named by it while free.
  localparam logic [4:0] WRITE_W7      = 5'b00001;
  localparam logic [4:0] WRITE_W8      = 5'b00010;
  localparam logic [4:0] WRITE_W9      = 5'b00100;
  localparam logic [4:0] WRITE_W10     = 5'b01000;
  localparam logic [4:0] WRITE_RELEASE = 5'b10000;

  // The state is one-hot. Decodes of a binary state were shared between the queues'
  // write data, the pushes and the next state, so they ran out to the queues and back.
  logic [STATES-1:0] state;
  state_t commit_return, end_return, write_return, run_end_return, settle_return;

  // Descriptor. It is copied from the queue's output so that the queue can fetch the
  // next one while this one is worked on. Read in place at the head of the queue, it
  // would cost up to five cycles a descriptor and leave a gap on the wire as a port starts.
  logic [63:0]  taken_header;
  logic [191:0] taken_body;
  logic [15:0]  taken_stamp;
  logic [7:0]   taken_seq, seq_counter;

  logic [3:0]   taken_kind, completion_kind;
  logic         taken_flush, taken_is_data, taken_is_control, taken_in_run;
  logic [9:0]   taken_conn;
  logic [15:0]  taken_bytes;
  logic [63:0]  d0, d1, d2;

  assign taken_kind    = taken_header[35:32];
  assign taken_flush   = taken_header[31];
  assign taken_conn    = taken_header[57:48];
  assign taken_bytes   = taken_header[15:0];
  assign d0            = taken_body[191:128];
  assign d1            = taken_body[127:64];
  assign d2            = taken_body[63:0];
  assign taken_is_data = taken_kind == KIND_START || taken_kind == KIND_CONT;
  assign taken_is_control = taken_kind == KIND_CONTROL;
  assign taken_in_run  = taken_is_data || taken_is_control;

  // An unknown kind completes as kind 0, so that 14 and 15 can't pass for a
  // configuration-write or record completion.
  assign completion_kind = taken_kind > KIND_CONTROL ? 4'd0 : taken_kind;

  // CONTROL and RETX fields
  logic [7:0] control_type, retx_type;
  logic       control_switch, control_alert, control_switching, control_ends;
  logic [5:0] control_slot;

  assign control_type      = d0[63:56];
  assign control_switch    = d0[55];
  assign control_slot      = d0[53:48];
  assign control_alert     = control_type == CONTENT_ALERT;
  assign control_switching = taken_is_control && control_switch;
  assign control_ends      = control_alert || control_switch || taken_flush;
  assign retx_type         = d1[15:8] == 8'd0 ? CONTENT_APPLICATION : d1[15:8];

  // Cached context of one connection
  logic         cached_ecc;
  logic [9:0]   cached_conn;
  logic [127:0] cached_key;
  logic [95:0]  cached_iv;
  logic [1:0]   cached_binding;
  logic         cached_header_digest, cached_data_digest;
  logic [14:0]  cached_max_record;
  logic [10:0]  cached_mss;
  logic [47:0]  cached_dst_mac;
  logic [15:0]  cached_tci;
  logic         cached_tag_present;
  logic [5:0]   cached_dscp;
  logic [31:0]  cached_src_ip, cached_dst_ip;
  logic [15:0]  cached_src_port, cached_dst_port;
  logic [31:0]  cached_ack;
  logic [15:0]  cached_window;
  logic [63:0]  cached_tls_seq;
  logic [31:0]  cached_snd_nxt;
  logic [2:0]   cached_state;
  logic [7:0]   cached_code, cached_gen;
  logic         cached_alert, cached_mark, cached_slot_held;
  logic [5:0]   cached_slot;
  logic [31:0]  cached_crc, cached_left;

  // Latest acknowledgment of the run's own connection, not yet queued
  logic         held_valid, held_release;
  logic [31:0]  held_offset, held_ack;
  logic [15:0]  held_window;

  // Words 3, 7 and 9 of another connection, for an ACK inside a run. Word 7 is read
  // for its check bits only, because an ACK writes it from the descriptor.
  logic         use_temp, other_ecc;
  logic [1:0]   other_binding;
  logic [63:0]  other_word9;

  // Key slot read at the take. The store never writes state 3, which counts as empty.
  logic         slot_ecc, slot_empty, slot_bound;
  logic [1:0]   slot_state;
  logic [9:0]   slot_conn;
  logic [7:0]   slot_gen;

  always_comb begin
    case (slot_state)
      SLOT_EMPTY:  {slot_empty, slot_bound} = 2'b10;
      SLOT_LOADED: {slot_empty, slot_bound} = 2'b00;
      SLOT_BOUND:  {slot_empty, slot_bound} = 2'b01;
      default:     {slot_empty, slot_bound} = 2'b10;
    endcase
  end

  // Run and open record. A CONTROL job that starts a run carries the saved data CRC like
  // a CONT, so the builder's CRC register holds the PDU state after any run.
  logic         run_active, run_closing, job_first, record_any, final_pending, iv_queued;
  logic [1:0]   run_kind;
  logic [3:0]   run_tag, tag_counter;
  logic [14:0]  record_bytes;
  logic [5:0]   record_descriptors;
  logic [31:0]  wire_end, wire_next;
  logic [7:0]   last_data_seq;

  // Accounting of the descriptor being placed
  logic [15:0]  place_left;
  logic         place_flush, chunk_fills;
  logic [14:0]  chunk_take;
  logic [5:0]   chunk_gap;

  // Record being committed
  logic [63:0]  commit_tls_seq;
  logic [31:0]  commit_tcp_seq;
  logic [14:0]  commit_length;
  logic [7:0]   commit_seq, commit_gen, commit_type;
  logic [31:0]  snd_nxt_after;

  assign snd_nxt_after = cached_snd_nxt + 32'(commit_length) + 32'd22;

  // Control record being committed
  logic         control_commit;

  // Record limit, exact only near the limit
  logic         limit_high, limit_over, limit_loaded;
  logic [25:0]  limit_distance;
  logic [13:0]  limit_room;
  logic [16:0]  limit_left;

  // Context reads and writes
  logic [3:0]   sent_count, response_count, load_total;
  logic [4:0]   write_mask;
  logic [3:0]   write_word;
  logic         write_temp, write_release;
  logic [5:0]   release_slot;

  // Drop. A run still open is ended like any run, so its open record commits and the
  // stream stops at a descriptor boundary. Its connection is then marked port down
  // like that of every data descriptor decided later.
  logic         abandon_pending, mark_only, drained_descriptor;
  logic [9:0]   abandon_conn;

  logic         stamp_reached;
  assign stamp_reached = 16'(cfg_done_count - taken_stamp) < 16'h8000;

  function automatic logic [3:0] load_word(input logic temp, input logic [3:0] index);
    if (!temp) return index;
    case (index)
      4'd0:    return 4'd3;
      4'd1:    return 4'd7;
      default: return 4'd9;
    endcase
  endfunction

  // Context view used by the checks
  logic [1:0]  view_binding;
  logic [2:0]  view_state;
  logic [7:0]  view_gen;
  logic [31:0] view_snd_nxt;
  logic        view_ecc, view_alert, view_mark, view_slot_held;
  logic [5:0]  view_slot;

  assign view_binding = use_temp ? other_binding      : cached_binding;
  assign view_state   = use_temp ? other_word9[31:29] : cached_state;
  assign view_gen     = use_temp ? other_word9[15:8]  : cached_gen;
  assign view_snd_nxt = use_temp ? other_word9[63:32] : cached_snd_nxt;
  assign view_ecc     = use_temp ? other_ecc          : cached_ecc;
  assign view_alert   = cached_alert;
  assign view_mark    = use_temp ? other_word9[27]    : cached_mark;
  assign view_slot_held = use_temp ? other_word9[7]   : cached_slot_held;
  assign view_slot    = use_temp ? other_word9[5:0]   : cached_slot;

  // RETX of the key generation before the connection's own, whose key is in the slot
  logic retx_previous, slot_stale;
  assign retx_previous = taken_kind == KIND_RETX && cached_slot_held && d1[23:16] == cached_gen - 8'd1;

  // Only a cut switch leaves word 9 naming a slot that does not hold this connection's
  // previous key, so such a RETX is stale. A slot word with an uncorrectable error gives
  // SLOT_ECC instead, because its binding can't be read.
  assign slot_stale = retx_previous && !slot_ecc
                   && !(slot_state == SLOT_BOUND && slot_conn == taken_conn && slot_gen == d1[23:16]);

  // Checks, one flag a code in the order of the error table. The flags are registered
  // in S_CHECK and ranked in S_BRANCH, so no compare feeds the ranking directly.
  localparam int CHECKS = 22;
  localparam logic [7:0] CHECK_CODES [CHECKS] = '{
    ERR_BAD_KIND, ERR_WRONG_PORT, ERR_BAD_LENGTH, ERR_BAD_CONTROL, ERR_NOT_OPEN,
    ERR_ALREADY_OPEN, ERR_CONN_FAILED, ERR_PORT_DOWN, ERR_ALERT_SENT, ERR_PDU_SEQUENCE,
    ERR_STALE_GENERATION, ERR_BAD_RANGE, ERR_ECC_ERROR, ERR_EXCHANGE_CUT, ERR_BAD_CONFIG,
    ERR_NOT_PORT_DOWN, ERR_BAD_VLAN, ERR_SLOT_HELD, ERR_SLOT_ECC, ERR_SLOT_EMPTY,
    ERR_SLOT_BOUND, ERR_RECORD_LIMIT
  };

  logic              bad_length, bad_control, pdu_sequence, bad_range, bad_config, bad_vlan, checks_config;
  logic [16:0]       record_wire_length;
  logic [31:0]       pdu_left;
  logic              pdu_short;
  logic [CHECKS-1:0] check_hits, check_flags;
  logic [7:0]        ranked_code;
  logic              close_unread;

  assign record_wire_length = 17'(taken_bytes) + 17'd22;

  // The RETX range check depends on the descriptor alone, so it is registered on every
  // cycle. A RETX reaches S_CHECK only after its context load, long after the take.
  always_ff @(posedge clk)
    bad_range <= d2[63:48] >= d2[47:32] || 17'(d2[47:32]) > record_wire_length;

  always_comb begin
    case (taken_kind)
      KIND_START:  bad_length = taken_bytes > 16'd4096 || pdu_short;
      KIND_CONT:   bad_length = taken_bytes == 16'd0 || taken_bytes > 16'd4096
                             || (cached_left != 32'd0 && pdu_short);
      KIND_RETX:   bad_length = taken_bytes == 16'd0 || taken_bytes > 16'd16384;
      KIND_RAW:    bad_length = taken_bytes < 16'd14 || taken_bytes > 16'd1518;
      KIND_CONTROL: bad_length = taken_bytes == 16'd0 || taken_bytes > 16'd16384;
      default:     bad_length = taken_bytes != 16'd0;
    endcase
    case (taken_kind)
      KIND_CONTROL: bad_control = control_alert ? taken_bytes != 16'd2 || control_switch
                                : control_type != CONTENT_HANDSHAKE || taken_bytes > 16'(cached_max_record);
      KIND_RETX:    bad_control = d1[15:8] != 8'd0 && d1[15:8] != CONTENT_ALERT
                                && d1[15:8] != CONTENT_HANDSHAKE && d1[15:8] != CONTENT_APPLICATION;
      default:      bad_control = 1'b0;
    endcase
    pdu_sequence = (taken_kind == KIND_START && cached_left != 32'd0)
                || (taken_kind == KIND_CONT && cached_left == 32'd0);
    bad_config   = cached_max_record == 15'd0 || cached_max_record > 15'd16384
                || cached_mss == 11'd0 || cached_mss > 11'd1460;
    bad_vlan     = cached_tag_present && cached_tci[11:0] == 12'hFFF;

    // The configuration is checked again on the words of every run start, because a
    // configuration write that raced an OPEN can land after the OPEN read its words.
    // Inside a run the cached words are those the run started with.
    checks_config = taken_kind == KIND_OPEN || taken_is_data || taken_kind == KIND_RETX;

    // A CLOSE that finds an uncorrectable error in word 3 or 9 skips the checks that read
    // them and closes the connection. Nothing else could clear it, because the store
    // refuses configuration writes while word 9 is unreadable or not closed.
    close_unread = taken_kind == KIND_CLOSE && view_ecc;

    // A CONTROL that starts a run loads its words like a data descriptor, so it
    // takes the run-start checks as well.
    check_hits[0]  = taken_kind == 4'd0 || taken_kind > KIND_CONTROL;
    check_hits[1]  = view_binding != 2'(PORT) && !close_unread;
    check_hits[2]  = bad_length;
    check_hits[3]  = bad_control;
    check_hits[4]  = view_state == STATE_CLOSED && taken_kind != KIND_OPEN && !close_unread;
    check_hits[5]  = taken_kind == KIND_OPEN && view_state != STATE_CLOSED;
    check_hits[6]  = view_state == STATE_FAILED && taken_kind != KIND_CLOSE;
    check_hits[7]  = view_state == STATE_PORT_DOWN && taken_kind != KIND_CLOSE && taken_kind != KIND_RESUME;
    check_hits[8]  = taken_in_run && view_alert;
    check_hits[9]  = pdu_sequence;
    check_hits[10] = taken_kind == KIND_RETX && d1[23:16] != view_gen && !retx_previous || slot_stale;
    check_hits[11] = taken_kind == KIND_RETX && bad_range;
    check_hits[12] = view_ecc && taken_kind != KIND_CLOSE;
    check_hits[13] = view_mark && taken_kind != KIND_CLOSE;
    check_hits[14] = (checks_config || taken_is_control) && bad_config;
    check_hits[15] = taken_kind == KIND_RESUME && view_state != STATE_PORT_DOWN;
    check_hits[16] = (checks_config || taken_is_control) && bad_vlan;
    check_hits[17] = control_switching && view_slot_held;
    check_hits[18] = (control_switching || retx_previous) && slot_ecc;
    check_hits[19] = control_switching && slot_empty;
    check_hits[20] = control_switching && slot_bound;
    check_hits[21] = taken_is_data && limit_over;
  end

  always_comb begin
    ranked_code = ERR_NONE;
    for (int check = CHECKS - 1; check >= 0; check--)
      if (check_flags[check]) ranked_code = CHECK_CODES[check];
  end

  logic [7:0] fail_code;
  logic       fails_connection;

  assign fails_connection = view_state == STATE_OPEN && view_binding == 2'(PORT)
                         && fail_code != ERR_WRONG_PORT && fail_code != ERR_ALREADY_OPEN
                         && fail_code != ERR_NOT_PORT_DOWN && fail_code != ERR_CONN_FAILED;

  // PDU stream of a data descriptor
  logic [31:0] datal;
  logic        finishes_pdu, pdu_finished, add_data_digest, pdu_data_digest;
  logic [15:0] stream_length, stream_bytes;
  logic [31:0] left_after;

  assign datal           = d0[31:0];
  assign finishes_pdu    = taken_kind == KIND_START ? 32'(taken_bytes) == datal : 32'(taken_bytes) == cached_left;
  assign pdu_data_digest = cached_data_digest && datal != 32'd0;
  assign add_data_digest = pdu_finished && cached_data_digest
                        && (taken_kind == KIND_CONT || datal != 32'd0);
  assign pdu_left        = taken_kind == KIND_START ? datal : cached_left;
  assign {pdu_short, left_after} = {1'b0, pdu_left} - 33'(taken_bytes);
  assign stream_length   = taken_bytes + (add_data_digest ? 16'd4 : 16'd0)
                         + (taken_kind == KIND_START ? (cached_header_digest ? 16'd28 : 16'd24) : 16'd0);

  // Placement of a chunk into the open record
  logic [14:0] record_room, place_take;
  assign record_room = cached_max_record - record_bytes;
  assign wire_next   = wire_end + 32'(chunk_take) + 32'(chunk_gap);
  assign place_take  = 16'(record_room) < place_left ? record_room : place_left[14:0];

  // Context words as written back. While the key switch is outstanding, the cached word 9
  // holds the new generation and slot with the mark set, and snd_nxt from before the
  // KeyUpdate, which a run it starts still needs. The exchange sends it with the mark
  // clear and snd_nxt past the KeyUpdate.
  logic [63:0] word7, word9, word10;
  // Only an ACK and an OPEN write word 7, each from its own descriptor
  assign word7  = {taken_kind == KIND_OPEN ? d2[63:16] : d0[63:16], 16'd0};
  assign word9  = write_temp ? other_word9
                : {state[S_EXCHANGE] ? snd_nxt_after : cached_snd_nxt, cached_state, cached_alert,
                   cached_mark && !state[S_EXCHANGE], 3'd0, cached_code, cached_gen, cached_slot_held, 1'b0, cached_slot};
  assign word10 = {cached_crc, cached_left};

  always_comb begin
    write_word = 4'd7;
    if (write_mask[0])      write_word = 4'd7;
    else if (write_mask[1]) write_word = 4'd8;
    else if (write_mask[2]) write_word = 4'd9;
    else if (write_mask[3]) write_word = 4'd10;
  end

  assign write_release = write_mask[3:0] == 4'd0;

  // Context channel requests
  always_comb begin
    ctx_req_valid = 1'b0;
    ctx_req_write = 1'b0;
    ctx_req_op    = CTX_WORD;
    ctx_req_conn  = taken_conn;
    ctx_req_word  = load_word(use_temp, sent_count);
    ctx_req_wdata = word10;
    if (state[S_LOAD]) begin
      ctx_req_valid = stamp_reached && sent_count != load_total;
    end else if (state[S_SLOT]) begin
      ctx_req_valid = stamp_reached && sent_count != 4'd4;
      ctx_req_op    = CTX_SLOT_READ;
      ctx_req_conn  = {4'd0, taken_is_control ? control_slot : cached_slot};
      ctx_req_word  = {2'd0, sent_count[1:0]};
    end else if (state[S_WRITES] || state[S_EXCHANGE]) begin
      // The exchange goes out as a word 9 write that the store answers. A release puts
      // its slot into the low bits of the word 7 data, whose other bits the store ignores.
      ctx_req_valid = write_mask != 5'd0;
      ctx_req_write = !state[S_EXCHANGE];
      ctx_req_op    = state[S_EXCHANGE] ? CTX_EXCHANGE : write_release ? CTX_RELEASE : CTX_WORD;
      ctx_req_conn  = write_temp ? taken_conn : cached_conn;
      ctx_req_word  = write_word;
      case (write_word)
        4'd7:    ctx_req_wdata = {word7[63:6], write_release ? release_slot : word7[5:0]};
        4'd8:    ctx_req_wdata = cached_tls_seq;
        4'd9:    ctx_req_wdata = word9;
        default: ctx_req_wdata = word10;
      endcase
    end
  end

  assign desc_ready = state[S_IDLE] && !(drop && (run_active || abandon_pending));
  assign drain_idle = drop && state[S_IDLE] && !run_active && !abandon_pending;

  // PLEN, PDO, the end-of-PDU flag and the stream length are registered on every cycle,
  // to keep the compares and adders off the job queue and the placement. Their inputs
  // settle by S_CHECK and the job is pushed three cycles later at the earliest, so the
  // stream length can follow the registered flag.
  logic [7:0]  job_pdo;
  logic [31:0] job_plen;

  always_ff @(posedge clk) begin
    job_pdo  <= datal == 32'd0 ? 8'd0 : (cached_header_digest ? 8'd28 : 8'd24);
    job_plen <= datal + (cached_header_digest ? 32'd28 : 32'd24) + (pdu_data_digest ? 32'd4 : 32'd0);
    pdu_finished <= finishes_pdu;
    stream_bytes <= stream_length;
  end

  // Records left before the limit, registered on every cycle like the PDU fields above.
  // The sequence number settles two cycles before S_CHECK at the latest. The limit is
  // below 2^25, so the low 25 bits and a flag for the rest give the distance. More than
  // 16,383 records away no descriptor can reach it, because one touches at most 4,128.
  always_ff @(posedge clk) begin
    limit_high     <= cached_tls_seq[63:25] != '0;
    limit_distance <= {1'b0, RECORD_HARD_LIMIT[24:0]} - {1'b0, cached_tls_seq[24:0]};
  end

  assign limit_over = limit_high || limit_distance[25] || limit_distance == '0;

  // Channel records
  job_t    job_next;
  record_t record_next, record_out;
  segment_message_t run_entry;

  always_comb begin
    job_next               = '0;
    job_next.kind          = taken_kind == KIND_START ? JOB_START : JOB_CONT;
    job_next.run_first     = job_first;
    job_next.conn          = taken_conn;
    job_next.bytes         = taken_bytes;
    job_next.pdu_type      = d0[63:56];
    job_next.pdu_flags     = {d0[55:50], pdu_data_digest, cached_header_digest};
    job_next.pdo           = job_pdo;
    job_next.plen          = job_plen;
    job_next.psh           = {taken_kind == KIND_START ? d1[63:32] : cached_crc, d1[31:0], d2};
    job_next.header_digest = cached_header_digest;
    job_next.data_digest   = add_data_digest;

    record_next             = '0;
    record_next.tls_seq     = commit_tls_seq;
    record_next.length      = commit_length;
    record_next.range_end   = 16'hFFFF;
    record_next.inner_type  = commit_type;

    commit_record = '{conn: cached_conn, desc_seq: commit_seq, length: commit_length,
                      tls_seq: commit_tls_seq, tcp_seq: commit_tcp_seq, key_gen: commit_gen, inner_type: commit_type,
                      abandoned: 1'b1};

    run_entry                 = '0;
    run_entry.kind            = RUN_TLS;
    run_entry.dst_mac         = cached_dst_mac;
    run_entry.src_ip          = cached_src_ip;
    run_entry.dst_ip          = cached_dst_ip;
    run_entry.src_port        = cached_src_port;
    run_entry.dst_port        = cached_dst_port;
    run_entry.sequence_number = cached_snd_nxt;
    run_entry.ack             = cached_ack;
    run_entry.window          = cached_window;
    run_entry.mss             = cached_mss;
    run_entry.tag             = tag_counter;
    run_entry.tci             = cached_tci;
    run_entry.tag_present     = cached_tag_present;
    run_entry.dscp            = cached_dscp;
  end

  // Consecutive ACKs of the run's connection share one offset E, so only the last
  // one is queued. It leaves when the next data descriptor is taken or the run ends,
  // and at once when E sits on a committed record's end, because the type byte and
  // tag behind E can then reach the segmenter without any further descriptor.
  logic ack_in_run, data_job_go, run_end_go;

  assign ack_in_run  = run_active && !use_temp;
  assign data_job_go = !job_full && !completion_full && !notice_full && !(held_valid && update_full);
  assign run_end_go  = !(held_valid && update_full);
  assign update_push = held_valid && !update_full
                    && (held_release || state[S_DATA_JOB] || state[S_RUN_END] || state[S_CONTROL]);
  assign update_data = '{tag: run_tag, offset: held_offset, ack: held_ack, window: held_window};

  // Pushes into the channels. The data of every queue depends on the state alone
  // and never on a full flag, to keep the flags off the write data.
  always_comb begin
    job_data    = job_next;
    pack_data   = iv_queued ? '{kind: PACK_KEY, payload: cached_key} : '{kind: PACK_IV, payload: 128'(cached_iv)};
    completion_data  = '{kind: completion_kind, status: ERR_NONE, seq: taken_seq, bytes: taken_bytes, conn: taken_conn,
                    wait_result: 1'b0, wait_notice: 1'b0, zero: 1'b0, finished: 1'b0, passes: 6'd0, key_gen: view_gen,
                    snd_nxt: view_snd_nxt};
    notice_data = '{seq: last_data_seq, conn: cached_conn, key_gen: cached_gen, snd_nxt: cached_snd_nxt};
    segment_data    = run_entry;
    record_out  = record_next;

    unique case (1'b1)
      state[S_FAIL]: begin
        completion_data.status = fail_code;
        completion_data.zero   = 1'b1;
        if (final_pending && taken_kind == KIND_ACK && !drained_descriptor)
          completion_data.passes = record_descriptors;
        job_data          = '0;
        job_data.kind     = JOB_DISCARD;
        job_data.conn     = taken_conn;
        job_data.bytes    = taken_bytes;
      end
      state[S_DATA_JOB]: begin
        completion_data.wait_result = 1'b1;
        completion_data.wait_notice = 1'b1;
        completion_data.finished    = pdu_finished;
      end
      state[S_COMMIT_PUSH]: pack_data = '{kind: PACK_RECORD, payload: 128'(record_next)};
      state[S_ACK]:      if (final_pending) completion_data.passes = record_descriptors;
      state[S_PUSH_END]: pack_data = '{kind: PACK_END, payload: '0};
      state[S_CONTROL_JOB]: begin
        job_data                    = '0;
        job_data.kind               = JOB_CONTROL;
        job_data.run_first          = job_first;
        job_data.conn               = taken_conn;
        job_data.bytes              = taken_bytes;
        job_data.psh[127:96]        = cached_crc;
        completion_data.wait_result = 1'b1;
      end
      state[S_OPEN]: begin
        completion_data.key_gen = cached_gen + 8'd1;
        completion_data.snd_nxt = d1[63:32];
      end
      state[S_RETX]: begin
        segment_data.kind            = RUN_RETX;
        segment_data.sequence_number = d1[63:32] + 32'(d2[63:48]);
      end
      state[S_RETX_RECORD]: begin
        record_out.retx        = 1'b1;
        record_out.tls_seq     = d0;
        record_out.length      = taken_bytes[14:0];
        record_out.range_first = d2[63:48];
        record_out.range_end   = d2[47:32];
        record_out.inner_type  = retx_type;
        pack_data              = '{kind: PACK_RECORD, payload: 128'(record_out)};
        job_data               = '0;
        job_data.kind          = JOB_RETX;
        job_data.run_first     = 1'b1;
        job_data.conn          = taken_conn;
        job_data.bytes         = taken_bytes;
        job_data.plen          = d2[63:32];
        completion_data.wait_result = 1'b1;
      end
      state[S_RAW]: begin
        segment_data.kind      = RUN_RAW;
        record_out.length      = taken_bytes[14:0];
        pack_data              = '{kind: PACK_RAW, payload: 128'(record_out)};
        job_data               = '0;
        job_data.kind          = JOB_RAW;
        job_data.run_first     = 1'b1;
        job_data.conn          = taken_conn;
        job_data.bytes         = taken_bytes;
        completion_data.wait_result = 1'b1;
        completion_data.zero        = 1'b1;
      end
      default: ;
    endcase
  end

  // Push strobes
  logic fail_go, raw_go, record_go, iv_go, start_go, retx_go, ack_go, control_job_go;

  assign fail_go   = !completion_full && !job_full;
  assign iv_go     = !iv_queued && !pack_full;
  assign start_go  = !run_active && iv_queued && !segment_full && !pack_full;
  assign retx_go   = iv_queued && !segment_full && !pack_full;
  assign record_go = !pack_full && !job_full && !completion_full;
  assign raw_go    = record_go && !segment_full;
  assign ack_go    = !completion_full && !(held_valid && held_release && update_full);
  assign control_job_go = !job_full && !completion_full;

  assign commit_push  = state[S_COMMIT_PUSH] && !pack_full && !ledger_busy;
  assign commit_first = !record_any;

  assign job_push = state[S_FAIL] && fail_go && taken_bytes != 16'd0 && !drained_descriptor
                 || state[S_DATA_JOB] && data_job_go
                 || state[S_CONTROL_JOB] && control_job_go
                 || state[S_RETX_RECORD] && record_go
                 || state[S_RAW] && raw_go;

  assign pack_push = (state[S_DATA_RUN] && !run_active || state[S_RETX]) && iv_go
                  || state[S_DATA_RUN] && start_go
                  || commit_push
                  || state[S_PUSH_END] && !pack_full
                  || state[S_RETX] && retx_go
                  || state[S_RETX_RECORD] && record_go
                  || state[S_RAW] && raw_go;

  assign completion_push = state[S_FAIL] && fail_go && !mark_only
                        || state[S_DATA_JOB] && data_job_go
                        || state[S_CONTROL_JOB] && control_job_go
                        || state[S_ACK] && ack_go
                        || (state[S_OPEN] || state[S_CLOSE] || state[S_RESUME]) && !completion_full
                        || state[S_RETX_RECORD] && record_go
                        || state[S_RAW] && raw_go;

  assign notice_push = final_pending && (state[S_DATA_JOB] && data_job_go
                                         || state[S_SETTLE] && !notice_full);

  // Data entries whose last byte is in a committed record, counted at each commit. A
  // commit inside the descriptor being placed leaves it out while bytes of it are still
  // to be placed, because those go into the next record and its notice can leave
  // before that record commits. The count is read in tx_completion against the data
  // entries that have left, so an ACK taken while the open record held an entry always
  // reaches the completion queue head before that entry may leave.
  logic [7:0] data_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_taken    <= '0;
      data_released <= '0;
    end else begin
      if (state[S_DATA_JOB] && data_job_go) data_taken <= data_taken + 8'd1;
      if (commit_push) data_released <= data_taken - 8'(place_left != 16'd0);
    end
  end

  assign segment_push = state[S_DATA_RUN] && start_go
                     || state[S_RETX] && retx_go
                     || state[S_RAW] && raw_go;

  assign builder_mismatch_clear = state[S_RUN_WAIT] && builder_idle;

  // A release without a slot held is ignored
  logic   ack_release;
  state_t data_run_next;

  assign ack_release   = d0[0] && view_slot_held;
  assign data_run_next = !taken_is_control ? S_DATA_JOB : control_commit ? S_COMMIT_PUSH : S_CONTROL;

  // Main sequence
  always_ff @(posedge clk) begin : main
    logic [STATES-1:0] next;

    next = state;
    if (rst) begin
      next         = one_hot(S_IDLE);
      seq_counter  <= '0;
      tag_counter  <= '0;
      run_active   <= 1'b0;
      run_closing  <= 1'b0;
      final_pending <= 1'b0;
      place_left   <= '0;
      use_temp     <= 1'b0;
      write_mask   <= '0;
      held_valid   <= 1'b0;
      iv_queued    <= 1'b0;
      abandon_pending <= 1'b0;
      mark_only    <= 1'b0;
      drained_descriptor <= 1'b0;
      control_commit <= 1'b0;
    end else begin
      if (update_push) held_valid <= 1'b0;

      unique case (1'b1)
        // A flushed or single-descriptor run is settled as soon as the builder drains,
        // so words 9 and 10 do not wait for the next descriptor.
        state[S_IDLE]: if (drop && run_active) begin
          run_end_return <= S_IDLE;
          next           = one_hot(S_RUN_END);
        end else if (drop && abandon_pending) begin
          abandon_pending <= 1'b0;
          mark_only       <= 1'b1;
          taken_header    <= {4'd0, 2'd0, abandon_conn, 12'd0, KIND_START, 32'd0};
          taken_stamp     <= cfg_done_count;
          next            = one_hot(S_DECIDE);
        end else if (!desc_valid && run_active && run_closing && builder_idle) begin
          run_end_return <= S_IDLE;
          next           = one_hot(S_RUN_END);
        end else if (desc_valid) begin
          taken_header    <= desc_header;
          taken_body      <= desc_body;
          taken_stamp     <= desc_stamp;
          taken_seq       <= seq_counter;
          mark_only       <= 1'b0;
          seq_counter <= seq_counter + 8'd1;
          next        = one_hot(S_DECIDE);
        end

        state[S_DECIDE]: begin
          sent_count    <= '0;
          response_count <= '0;
          run_end_return <= S_DECIDE;
          drained_descriptor <= drop;
          slot_ecc       <= 1'b0;
          if (drop) begin
            use_temp   <= 1'b1;
            other_ecc  <= 1'b0;
            load_total <= 4'd3;
            next       = one_hot(S_LOAD);
          end else if (run_active && (run_closing || !(taken_in_run || taken_kind == KIND_ACK)
                             || (taken_conn != cached_conn && taken_kind != KIND_ACK))) begin
            next = one_hot(S_RUN_END);
          end else if (run_active && taken_conn != cached_conn) begin
            use_temp   <= 1'b1;
            other_ecc      <= 1'b0;
            load_total <= 4'd3;
            next       = one_hot(S_LOAD);
          // Outside a run the context is always read again, because a configuration write
          // accepted since the last load, or an error injected into a stored word, must
          // show up; the stamp wait in S_LOAD orders the reload after those writes.
          end else if (!run_active) begin
            use_temp   <= 1'b0;
            cached_ecc      <= 1'b0;
            load_total <= 4'd11;
            next       = one_hot(S_LOAD);
          end else begin
            use_temp <= 1'b0;
            next     = one_hot(control_switching ? S_SLOT : S_CHECK);
          end
        end

        state[S_LOAD]: begin
          if (ctx_req_valid && ctx_req_ready) sent_count <= sent_count + 4'd1;
          if (ctx_rsp_valid) begin
            response_count <= response_count + 4'd1;
            if (use_temp) begin
              other_ecc <= other_ecc | ctx_rsp_uncorrectable;
              case (load_word(1'b1, response_count))
                4'd3:    other_binding <= ctx_rsp_data[31:30];
                4'd7:    ;
                default: other_word9   <= ctx_rsp_data;
              endcase
            end else begin
              // Data, control and retransmit descriptors use every word. The others check words
              // 3 and 9 alone, so that a connection with a bad word can still be closed, and
              // an OPEN words 4 and 6 as well, whose tag fields it checks.
              if (taken_in_run || taken_kind == KIND_RETX || response_count == 4'd3 || response_count == 4'd9
                  || taken_kind == KIND_OPEN && (response_count == 4'd4 || response_count == 4'd6))
                cached_ecc <= cached_ecc | ctx_rsp_uncorrectable;
              case (response_count)
                4'd0: cached_key[127:64] <= ctx_rsp_data;
                4'd1: cached_key[63:0]   <= ctx_rsp_data;
                4'd2: cached_iv[95:32]   <= ctx_rsp_data;
                4'd3: begin
                  cached_iv[31:0]      <= ctx_rsp_data[63:32];
                  cached_binding       <= ctx_rsp_data[31:30];
                  cached_header_digest <= ctx_rsp_data[29];
                  cached_data_digest   <= ctx_rsp_data[28];
                  cached_max_record    <= ctx_rsp_data[27:13];
                  cached_mss           <= ctx_rsp_data[10:0];
                end
                4'd4: {cached_dst_mac, cached_tci} <= ctx_rsp_data;
                4'd5: {cached_src_ip, cached_dst_ip} <= ctx_rsp_data;
                4'd6: begin
                  {cached_src_port, cached_dst_port} <= ctx_rsp_data[63:32];
                  cached_dscp        <= ctx_rsp_data[31:26];
                  cached_tag_present <= ctx_rsp_data[23];
                end
                4'd7: {cached_ack, cached_window} <= ctx_rsp_data[63:16];
                4'd8: cached_tls_seq <= ctx_rsp_data;
                4'd9: begin
                  cached_snd_nxt   <= ctx_rsp_data[63:32];
                  cached_state     <= ctx_rsp_data[31:29];
                  cached_alert     <= ctx_rsp_data[28];
                  cached_mark      <= ctx_rsp_data[27];
                  cached_code      <= ctx_rsp_data[23:16];
                  cached_gen       <= ctx_rsp_data[15:8];
                  cached_slot_held <= ctx_rsp_data[7];
                  cached_slot      <= ctx_rsp_data[5:0];
                end
                default: {cached_crc, cached_left} <= ctx_rsp_data;
              endcase
            end
          end
          // The slot is read once word 9 is in, because a RETX finds its slot there
          if (ctx_rsp_valid && response_count == load_total - 4'd1) begin
            if (!use_temp)
              cached_conn <= taken_conn;
            if (!use_temp && (control_switching || retx_previous)) begin
              sent_count     <= '0;
              response_count <= '0;
              next = one_hot(S_SLOT);
            end else begin
              next = one_hot(S_CHECK);
            end
          end
        end

        // Slot words 0 to 3. A RETX of the previous generation takes its key from them.
        state[S_SLOT]: begin
          if (ctx_req_valid && ctx_req_ready) sent_count <= sent_count + 4'd1;
          if (ctx_rsp_valid) begin
            response_count <= response_count + 4'd1;
            slot_ecc       <= slot_ecc | ctx_rsp_uncorrectable;
            case (response_count[1:0])
              2'd0: if (!taken_is_control) cached_key[127:64] <= ctx_rsp_data;
              2'd1: if (!taken_is_control) cached_key[63:0]   <= ctx_rsp_data;
              2'd2: if (!taken_is_control) cached_iv[95:32]   <= ctx_rsp_data;
              default: begin
                if (!taken_is_control) cached_iv[31:0] <= ctx_rsp_data[63:32];
                slot_state <= ctx_rsp_data[31:30];
                slot_conn  <= ctx_rsp_data[25:16];
                slot_gen   <= ctx_rsp_data[15:8];
              end
            endcase
            if (response_count == 4'd3) next = one_hot(S_CHECK);
          end
        end

        state[S_CHECK]: begin
          check_flags    <= check_hits;
          run_end_return <= S_DECIDE;
          next           = one_hot(S_BRANCH);
        end

        state[S_BRANCH]: begin
          fail_code <= drained_descriptor ? ERR_PORT_DOWN : ranked_code;
          if (drained_descriptor)
            next = one_hot(S_FAIL);
          else if (check_flags != '0)
            next = one_hot(run_active && taken_kind != KIND_ACK ? S_RUN_END : S_FAIL);
          else if (taken_is_data && limit_distance[24:14] == '0) begin
            limit_loaded <= 1'b0;
            limit_room   <= limit_distance[13:0];
            next         = one_hot(S_LIMIT);
          end else
            case (taken_kind)
              KIND_START, KIND_CONT: next = one_hot(S_DATA_RUN);
              KIND_CONTROL: next = one_hot(control_switch ? S_CONTROL : S_DATA_RUN);
              KIND_ACK:    next = one_hot(S_ACK);
              KIND_OPEN:   next = one_hot(S_OPEN);
              KIND_CLOSE:  next = one_hot(S_CLOSE);
              KIND_RESUME: next = one_hot(S_RESUME);
              KIND_RETX:   next = one_hot(S_RETX);
              default:     next = one_hot(S_RAW);
            endcase
        end

        state[S_FAIL]: if (!completion_full && !job_full) begin
          write_temp   <= use_temp;
          write_return <= S_IDLE;
          if (drained_descriptor) begin
            if (fails_connection && taken_is_data) begin
              write_mask <= WRITE_W9;
              if (use_temp) other_word9[31:29] <= STATE_PORT_DOWN;
              else          cached_state       <= STATE_PORT_DOWN;
            end
          end else if (fails_connection) begin
            write_mask <= WRITE_W9;
            if (use_temp) begin
              other_word9[31:29] <= STATE_FAILED;
              other_word9[27]    <= 1'b0;
              other_word9[23:16] <= fail_code;
            end else begin
              cached_state <= STATE_FAILED;
              cached_mark  <= 1'b0;
              cached_code  <= fail_code;
            end
          end
          next = one_hot(S_WRITES);
        end

        // Near the limit, the descriptor fails when the open record's fill and its
        // stream need more records than are left, b + s > M * room. One record is taken
        // off a cycle, so this costs up to one cycle per record the descriptor touches.
        state[S_LIMIT]: if (!limit_loaded) begin
          limit_loaded <= 1'b1;
          limit_left   <= 17'(run_active ? record_bytes : 15'd0) + 17'(stream_bytes);
        end else if (limit_left <= 17'(cached_max_record)) begin
          next = one_hot(S_DATA_RUN);
        end else if (limit_room == 14'd1) begin
          fail_code <= ERR_RECORD_LIMIT;
          next      = one_hot(run_active ? S_RUN_END : S_FAIL);
        end else begin
          limit_left <= limit_left - 17'(cached_max_record);
          limit_room <= limit_room - 14'd1;
        end

        // A run's IV goes to the packer a cycle ahead of its key
        state[S_DATA_RUN]: if (run_active) begin
          next = one_hot(data_run_next);
        end else if (!iv_queued) begin
          if (!pack_full) iv_queued <= 1'b1;
        end else if (!segment_full && !pack_full) begin
          iv_queued          <= 1'b0;
          run_active         <= 1'b1;
          run_closing        <= 1'b0;
          run_kind           <= RUN_TLS;
          run_tag            <= tag_counter;
          tag_counter        <= tag_counter + 4'd1;
          record_bytes       <= '0;
          record_descriptors <= '0;
          record_any         <= 1'b0;
          wire_end           <= '0;
          job_first          <= 1'b1;
          next               = one_hot(data_run_next);
        end

        state[S_DATA_JOB]: if (data_job_go) begin
          final_pending <= 1'b1;
          cached_left        <= left_after;
          last_data_seq <= taken_seq;
          job_first     <= 1'b0;
          place_left    <= stream_bytes;
          place_flush   <= taken_flush;
          next          = one_hot(S_ACCOUNT);
        end

        // The part of the descriptor that fits the open record is chosen in one cycle
        // and placed in the next, to keep the length decision off the adders.
        state[S_ACCOUNT]: if (place_left != 16'd0) begin
          chunk_take  <= place_take;
          chunk_fills <= 16'(record_room) <= place_left;
          chunk_gap   <= record_bytes != 15'd0 ? 6'd0 : record_any ? 6'd22 : 6'd5;
          next        = one_hot(S_PLACE);
        end else begin
          if (record_bytes != 15'd0)
            record_descriptors <= record_descriptors + 6'd1;
          commit_length <= record_bytes;
          settle_return <= S_IDLE;
          if (place_flush) begin
            run_closing <= 1'b1;
            end_return  <= S_SETTLE;
            if (record_bytes != 15'd0) begin
              commit_return <= S_PUSH_END;
              next          = one_hot(S_COMMIT);
            end else begin
              next = one_hot(S_PUSH_END);
            end
          end else if (record_bytes != 15'd0
                       && record_descriptors == 6'(RECORD_DESCRIPTORS - 1)) begin
            commit_return <= S_SETTLE;
            next          = one_hot(S_COMMIT);
          end else if (record_bytes == 15'd0) begin
            next = one_hot(S_SETTLE);
          end else begin
            next = one_hot(S_IDLE);
          end
        end

        state[S_PLACE]: begin
          wire_end     <= wire_next;
          record_bytes <= record_bytes + chunk_take;
          place_left   <= place_left - 16'(chunk_take);
          if (chunk_fills) begin
            commit_length <= cached_max_record;
            commit_return <= S_ACCOUNT;
            next          = one_hot(S_COMMIT);
          end else begin
            next = one_hot(S_ACCOUNT);
          end
        end

        // Words 8 and 9 go out before the record is handed to the packer. The key
        // switch writes them by its exchange instead, and until the store reports it
        // done, the cached word 9 keeps the switching mark.
        state[S_COMMIT]: begin
          commit_tls_seq  <= cached_tls_seq;
          commit_tcp_seq  <= cached_snd_nxt;
          commit_gen      <= cached_gen;
          commit_seq      <= control_commit ? taken_seq : last_data_seq;
          commit_type     <= control_commit ? control_type : CONTENT_APPLICATION;
          write_temp      <= 1'b0;
          if (control_commit && control_switch) begin
            cached_mark      <= 1'b1;
            cached_gen       <= cached_gen + 8'd1;
            cached_slot_held <= 1'b1;
            cached_slot      <= control_slot;
            write_mask       <= WRITE_W9;
            next             = one_hot(S_EXCHANGE);
          end else begin
            cached_tls_seq <= cached_tls_seq + 64'd1;
            cached_snd_nxt <= snd_nxt_after;
            if (control_commit && control_alert) cached_alert <= 1'b1;
            write_mask     <= WRITE_W8 | WRITE_W9;
            write_return   <= S_COMMIT_PUSH;
            next           = one_hot(S_WRITES);
          end
        end

        state[S_COMMIT_PUSH]: if (!pack_full && !ledger_busy) begin
          record_bytes       <= '0;
          record_descriptors <= '0;
          record_any         <= 1'b1;
          next               = one_hot(commit_return);
          if (control_commit) begin
            wire_end <= wire_next;
            if (control_switch) begin
              cached_snd_nxt <= snd_nxt_after;
              cached_tls_seq <= '0;
            end
            next = one_hot(S_CONTROL_JOB);
          end
        end

        // CONTROL. The open record commits first and the completion it held goes out,
        // then the control record follows as a record of its own.
        state[S_CONTROL]: if (!(held_valid && update_full)) begin
          if (run_active && record_bytes != 15'd0) begin
            commit_length <= record_bytes;
            commit_return <= S_SETTLE;
            settle_return <= S_CONTROL;
            next          = one_hot(S_COMMIT);
          end else if (final_pending) begin
            settle_return <= S_CONTROL;
            next          = one_hot(S_SETTLE);
          end else begin
            control_commit <= 1'b1;
            commit_length  <= taken_bytes[14:0];
            chunk_take     <= taken_bytes[14:0];
            chunk_gap      <= run_active && record_any ? 6'd22 : 6'd5;
            next           = one_hot(S_COMMIT);
          end
        end

        state[S_EXCHANGE]: if (ctx_req_ready) begin
          write_mask <= '0;
          next       = one_hot(S_EXCHANGE_WAIT);
        end

        // A switch that the store refused consumes no sequence number. Its CONTROL fails
        // and ends the run, and its burst is discarded.
        state[S_EXCHANGE_WAIT]: if (ctx_rsp_valid) begin
          cached_mark <= 1'b0;
          if (ctx_rsp_data[7:0] == ERR_NONE) begin
            next = one_hot(run_active ? S_COMMIT_PUSH : S_DATA_RUN);
          end else begin
            cached_gen       <= commit_gen;
            cached_slot_held <= 1'b0;
            cached_slot      <= '0;
            control_commit   <= 1'b0;
            fail_code        <= ctx_rsp_data[7:0];
            if (run_active) begin
              run_closing   <= 1'b1;
              end_return    <= S_SETTLE;
              settle_return <= S_FAIL;
              next          = one_hot(S_PUSH_END);
            end else begin
              next = one_hot(S_FAIL);
            end
          end
        end

        state[S_CONTROL_JOB]: if (control_job_go) begin
          control_commit <= 1'b0;
          job_first      <= 1'b0;
          if (control_ends) begin
            run_closing   <= 1'b1;
            end_return    <= S_SETTLE;
            settle_return <= S_IDLE;
            next          = one_hot(S_PUSH_END);
          end else begin
            next = one_hot(S_IDLE);
          end
        end

        state[S_PUSH_END]: if (!pack_full) next = one_hot(end_return);

        state[S_SETTLE]: if (!final_pending) begin
          next = one_hot(settle_return);
        end else if (!notice_full) begin
          final_pending <= 1'b0;
          next          = one_hot(settle_return);
        end

        state[S_RUN_END]: if (run_end_go) begin
          if (run_kind == RUN_TLS && !run_closing) begin
            run_closing   <= 1'b1;
            end_return    <= S_SETTLE;
            settle_return <= S_RUN_WAIT;
            if (record_bytes != 15'd0) begin
              commit_length <= record_bytes;
              commit_return <= S_PUSH_END;
              next          = one_hot(S_COMMIT);
            end else begin
              next = one_hot(S_PUSH_END);
            end
          end else begin
            next = one_hot(S_RUN_WAIT);
          end
        end

        state[S_RUN_WAIT]: if (builder_idle) begin
          if (drop && run_kind == RUN_TLS) begin
            abandon_pending <= 1'b1;
            abandon_conn    <= cached_conn;
          end
          run_active   <= 1'b0;
          run_closing  <= 1'b0;
          write_temp   <= 1'b0;
          write_return <= run_end_return;
          // The builder's CRC is lost with the data path at a drop, so word 10 is left
          // for the RESUME to set
          write_mask   <= (run_kind == RUN_TLS && !drop ? WRITE_W10 : 5'd0)
                        | (builder_mismatch ? WRITE_W9 : 5'd0);
          if (run_kind == RUN_TLS) cached_crc <= builder_crc;
          if (builder_mismatch) begin
            cached_state <= STATE_FAILED;
            cached_code  <= builder_untagged ? ERR_RAW_UNTAGGED : ERR_BURST_MISMATCH;
          end
          next = one_hot(S_WRITES);
        end

        state[S_WRITES]: begin
          if (write_mask == 5'd0)
            next = one_hot(write_return);
          else if (ctx_req_ready)
            write_mask <= write_mask & ~(write_mask & -write_mask);
        end

        state[S_ACK]: if (!completion_full && !(held_valid && held_release && update_full)) begin
          if (ack_in_run) begin
            held_valid   <= 1'b1;
            held_release <= record_bytes == 15'd0;
            // A record closed by the last data byte may send its type byte and tag
            // before this ACK is taken, so E then lies past the tag.
            held_offset  <= (record_bytes == 15'd0 && record_any) ? wire_end + 32'd17 : wire_end;
            held_ack     <= d0[63:32];
            held_window  <= d0[31:16];
          end
          write_temp   <= use_temp;
          write_mask   <= WRITE_W7 | (ack_release ? WRITE_W9 | WRITE_RELEASE : 5'd0);
          write_return <= S_IDLE;
          release_slot <= view_slot;
          if (!use_temp) {cached_ack, cached_window} <= d0[63:16];
          if (ack_release) begin
            if (use_temp) begin
              other_word9[7]   <= 1'b0;
              other_word9[5:0] <= '0;
            end else begin
              cached_slot_held <= 1'b0;
              cached_slot      <= '0;
            end
          end
          next = one_hot(S_WRITES);
        end

        state[S_OPEN]: if (!completion_full) begin
          {cached_ack, cached_window} <= d2[63:16];
          cached_tls_seq    <= d0;
          cached_snd_nxt    <= d1[63:32];
          cached_state      <= STATE_OPEN;
          cached_code       <= ERR_NONE;
          cached_gen        <= cached_gen + 8'd1;
          cached_crc        <= '0;
          cached_left       <= '0;
          cached_alert      <= 1'b0;
          cached_mark       <= 1'b0;
          cached_slot_held  <= 1'b0;
          cached_slot       <= '0;
          write_temp   <= 1'b0;
          write_mask   <= WRITE_W7 | WRITE_W8 | WRITE_W9 | WRITE_W10;
          write_return <= S_IDLE;
          next         = one_hot(S_WRITES);
        end

        state[S_CLOSE], state[S_RESUME]: if (!completion_full) begin
          cached_state      <= state[S_CLOSE] ? STATE_CLOSED : STATE_OPEN;
          cached_crc        <= state[S_CLOSE] ? 32'd0 : d0[63:32];
          cached_left       <= state[S_CLOSE] ? 32'd0 : d0[31:0];
          release_slot      <= cached_slot;
          if (state[S_CLOSE]) begin
            cached_alert     <= 1'b0;
            cached_mark      <= 1'b0;
            cached_slot_held <= 1'b0;
            cached_slot      <= '0;
          end
          write_temp   <= 1'b0;
          write_mask   <= WRITE_W9 | WRITE_W10 | (state[S_CLOSE] && cached_slot_held ? WRITE_RELEASE : 5'd0);
          write_return <= S_IDLE;
          next         = one_hot(S_WRITES);
        end

        state[S_RETX]: if (!iv_queued) begin
          if (!pack_full) iv_queued <= 1'b1;
        end else if (!segment_full && !pack_full) begin
          iv_queued   <= 1'b0;
          run_active  <= 1'b1;
          run_closing <= 1'b1;
          run_kind    <= RUN_RETX;
          run_tag     <= tag_counter;
          tag_counter <= tag_counter + 4'd1;
          next        = one_hot(S_RETX_RECORD);
        end

        state[S_RETX_RECORD]: if (!pack_full && !job_full && !completion_full) next = one_hot(S_IDLE);

        state[S_RAW]: if (!segment_full && !pack_full && !job_full && !completion_full) begin
          run_active  <= 1'b1;
          run_closing <= 1'b1;
          run_kind    <= RUN_RAW;
          run_tag     <= tag_counter;
          tag_counter <= tag_counter + 4'd1;
          next        = one_hot(S_IDLE);
        end

        default: next = one_hot(S_IDLE);
      endcase
    end

    state <= next;
  end
endmodule
