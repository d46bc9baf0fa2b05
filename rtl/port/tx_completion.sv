// Completion assembly: joins each descriptor's entry from the sequencer with the
// builder's digests and with its final snd_nxt, and interleaves record completions
// from the packer. Data descriptor entries wait in a parking queue for their snd_nxt
// and digests, and leave in order. An ACK entry goes out ahead of the parked entries
// whose bytes the open record held when the ACK was taken, so no run without flush
// holds back an acknowledgment completion, however many data entries it holds.
module tx_completion
  import channel_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  output logic         idle,

  input  logic         completion_valid,
  input  completion_t       completion,
  output logic         completion_pop,

  input  logic         notice_valid,
  input  notice_t      notice,
  output logic         notice_pop,
  input  logic [7:0]   data_released,

  input  logic         result_valid,
  input  result_t      result,
  output logic         result_pop,

  input  logic         record_done_valid,
  input  record_done_t        record_done,
  output logic         record_done_pop,
  input  logic [31:0]  record_limit,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [191:0] cpl_message
);
  // Every data entry moves from the queue head into the parking queue and leaves it in
  // order, once its snd_nxt notice and builder result have come and the sequencer has
  // committed the record that ends it (data_released). An ACK entry carries the number
  // of latest data entries whose bytes the open record held when it was taken. It
  // leaves as soon as no more are parked, and the parked head waits for it meanwhile.
  //
  // The order must not depend on the data path. The builder can pass the first bytes of
  // the open record before it commits, so the result alone could let an entry out ahead
  // of an ACK that passes it. The commit comes from a later descriptor, at least four
  // cycles after every such ACK was pushed, which puts those ACKs at the queue head
  // first. A data entry at the queue head is parked before the parked head may leave,
  // because an ACK behind it may pass the parked head as well.
  //
  // An open record holds at most 31 data entries, because the 32nd commits it, so the
  // ACKs never wait for a full parking queue.
  localparam int PARK_DEPTH = 32;

  // Only START and CONT entries wait for a notice, so one bit keeps the kind and 13 bits
  // their length of at most 4,096 bytes. The connection and key generation come back
  // with the notice.
  typedef struct packed {
    logic        cont;
    logic [7:0]  seq;
    logic [12:0] bytes;
    logic        finished;
  } parked_t;

  logic        park_push, park_pop, park_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        park_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  parked_count;
  logic [7:0]  data_left;
  parked_t     park_in, park_head;
  completion_t parked;

  // A data entry is pushed with status 0 and waits for both its notice and its result
  always_comb begin
    parked          = '0;
    parked.kind     = park_head.cont ? KIND_CONT : KIND_START;
    parked.seq      = park_head.seq;
    parked.bytes    = 16'(park_head.bytes);
    parked.conn     = notice.conn;
    parked.finished = park_head.finished;
    parked.key_gen  = notice.key_gen;
    parked.wait_result = 1'b1;
    parked.wait_notice = 1'b1;
  end

  // A drop resets the data path, so the builder result an entry waits for may never
  // come. The records of a data descriptor or CONTROL are committed by then, so it
  // completes with status 0 and no digests. A RETX or RAW completes with PORT_DOWN.
  // The sequencer still sends every snd_nxt notice, the drop's own run end included.
  function automatic completion_t dropped(input completion_t held);
    dropped = held;
    if (flush && held.wait_result) begin
      dropped.wait_result = 1'b0;
      if (held.kind == KIND_RETX || held.kind == KIND_RAW) begin
        dropped.status = ERR_PORT_DOWN;
        dropped.zero   = 1'b1;
      end
    end
  endfunction

  completion_t head, slot;

  assign head = dropped(completion);
  assign slot = dropped(parked);

  // The passes count is read at the queue head only
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t entry;
  /* verilator lint_on UNUSEDSIGNAL */

  logic parked_any, park_room, head_parks, head_passes, head_ready, parked_ready;

  assign parked_any   = parked_count != 6'd0;
  assign park_room    = parked_count != 6'(PARK_DEPTH);
  assign head_parks   = completion_valid && head.wait_notice && park_room;
  assign head_passes  = completion_valid && head.passes != 6'd0 && parked_count <= head.passes;
  assign head_ready   = completion_valid && !head.wait_notice && !parked_any
                     && (!head.wait_result || result_valid);
  assign parked_ready = !park_empty && (!slot.wait_result || result_valid)
                     && (!slot.wait_notice || (notice_valid && notice.seq == slot.seq
                                               && data_released != data_left));

  logic        decide, choose_parked, choose_head, choose_park;
  logic        due_parked, due_head, due_park;

  assign choose_park   = head_parks;
  assign choose_head   = !head_parks && (head_passes || head_ready);
  assign choose_parked = !head_parks && !head_passes && parked_ready;

  assign entry = due_parked ? slot : head;

  // Parking queue
  assign park_push = due_park;
  assign park_pop  = due_parked;

  always_comb begin
    park_in          = '0;
    park_in.cont     = completion.kind == KIND_CONT;
    park_in.seq      = completion.seq;
    park_in.bytes    = completion.bytes[12:0];
    park_in.finished = completion.finished;
  end

  port_fifo #(.WIDTH($bits(parked_t)), .DEPTH(PARK_DEPTH), .DISTRIBUTED(1'b1)) park_queue (
    .clk, .rst, .push (park_push), .push_data (park_in), .full (park_full),
    .pop (park_pop), .pop_data (park_head), .empty (park_empty)
  );

  // The parked count moves with the decisions, two cycles ahead of the queue's own
  // output. Data entries leave in order, so the parked head has all its bytes in
  // committed records once fewer have left than the sequencer has released.
  always_ff @(posedge clk) begin
    if (rst) begin
      parked_count <= '0;
      data_left    <= '0;
    end else begin
      parked_count <= parked_count + 6'(park_push) - 6'(park_pop);
      if (park_pop) data_left <= data_left + 8'd1;
    end
  end

  logic [7:0]  status;
  logic        zero;
  logic [31:0] snd_nxt, header_digest, data_digest;
  logic [7:0]  flags;
  logic [191:0] descriptor_message, record_message;

  always_comb begin
    status = entry.status;
    if (entry.wait_result && result.mismatch)       status = result.untagged ? ERR_RAW_UNTAGGED : ERR_BURST_MISMATCH;
    else if (entry.wait_result && result.abandoned) status = ERR_CONN_FAILED;
  end

  assign zero          = entry.zero || status != ERR_NONE;
  assign snd_nxt       = entry.wait_notice ? notice.snd_nxt : entry.snd_nxt;
  assign header_digest = entry.wait_result && result.header_valid ? result.header_digest : 32'd0;
  assign data_digest   = entry.wait_result && result.data_valid ? result.data_digest : 32'd0;
  assign flags         = {5'd0, entry.finished,
                          entry.wait_result && result.data_valid,
                          entry.wait_result && result.header_valid};

  assign descriptor_message = {
    4'h9, 2'(PORT), entry.conn, 12'd2, entry.kind, status, entry.seq, entry.bytes,
    header_digest, data_digest,
    flags, entry.key_gen, snd_nxt, 16'd0
  };

  // Key update due. The limit has 32 bits, so the compare takes the lower half of the
  // sequence number and any bit of the upper half.
  logic update_due;

  assign update_due = record_done.tls_seq[63:32] != '0 || record_done.tls_seq[31:0] >= record_limit;

  assign record_message = {
    4'h9, 2'(PORT), record_done.conn, 12'd2, KIND_RECORD, ERR_NONE, record_done.desc_seq, 16'(record_done.length),
    record_done.tls_seq,
    record_done.tcp_seq, 8'd0, record_done.key_gen, record_done.inner_type, 6'd0, update_due, record_done.abandoned
  };

  // The decision to take a descriptor completion is registered and acted on in the
  // next cycle, when the queue heads are still the ones it was made on, and the
  // message goes into a register of its own before the choice of kind. Descriptor
  // completions then leave at most every third cycle, far above their rate.
  logic         descriptor_held, descriptor_take;
  logic [191:0] descriptor_hold;
  // The payload of a failed or RAW descriptor is cleared when the held message leaves,
  // from a flag of its own. Cleared on the way into the hold, the status terms drove
  // the synchronous reset of all 128 payload registers.
  logic         descriptor_zero;

  assign decide          = !descriptor_held && !due_parked && !due_head && !due_park;
  assign descriptor_take = due_parked || due_head;

  assign completion_pop = due_head || due_park;
  assign result_pop     = descriptor_take && entry.wait_result;
  assign notice_pop     = descriptor_take && entry.wait_notice;
  assign idle           = !parked_any && !descriptor_held && !due_parked && !due_head && !due_park;

  // Output register, alternating between the two kinds when both wait
  logic can_load, take_record, take_descriptor, record_turn;

  assign can_load        = !cpl_valid || cpl_ready;
  assign take_record     = can_load && record_done_valid && (record_turn || !descriptor_held);
  assign take_descriptor = can_load && descriptor_held && !take_record;
  assign record_done_pop = take_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid       <= 1'b0;
      record_turn     <= 1'b0;
      descriptor_held <= 1'b0;
      due_parked      <= 1'b0;
      due_head        <= 1'b0;
      due_park        <= 1'b0;
    end else begin
      due_parked <= decide && choose_parked;
      due_head   <= decide && choose_head;
      due_park   <= decide && choose_park;

      if (cpl_valid && cpl_ready) cpl_valid <= 1'b0;

      if (descriptor_take) begin
        descriptor_held <= 1'b1;
        descriptor_hold <= descriptor_message;
        descriptor_zero <= zero;
      end

      if (take_record) begin
        cpl_valid   <= 1'b1;
        cpl_message <= record_message;
        record_turn <= 1'b0;
      end else if (take_descriptor) begin
        cpl_valid       <= 1'b1;
        cpl_message     <= {descriptor_hold[191:128], descriptor_zero ? 128'd0 : descriptor_hold[127:0]};
        record_turn     <= 1'b1;
        descriptor_held <= 1'b0;
      end
    end
  end
endmodule
