// Completion assembly: joins each descriptor's entry from the sequencer with the
// builder's digests and with its final snd_nxt, and interleaves record completions
// from the packer. A data descriptor's entry waits in a parking slot for its snd_nxt,
// and the ACK entries the sequencer marked as taken while it was held go out ahead of
// it, so a run without flush never holds back acknowledgment completions.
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
  // A data descriptor's snd_nxt is final only once the sequencer has moved past it,
  // because the run end can still commit a record on its behalf. Every entry that
  // waits for it is parked first. The queue head may then leave only if it passes the
  // parked entry, and the parked entry only once no passing entry is at the head, so
  // the order does not depend on when the notice arrives. This relies on the
  // sequencer pushing a notice at least four cycles after the last ACK entry it
  // follows, which puts that entry at the queue head first.
  logic        parked_valid, parked_ready, head_passes, head_ready;
  completion_t parked;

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

  // The passes flag is read at the queue head only
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_passes  = completion_valid && head.passes;
  assign parked_ready = parked_valid && (!slot.wait_result || result_valid)
                     && (!slot.wait_notice || (notice_valid && notice.seq == slot.seq));
  assign head_ready   = completion_valid && !head.wait_notice
                     && (!head.wait_result || result_valid);

  logic        decide, choose_parked, choose_head, choose_park;
  logic        due_parked, due_head, due_park;

  assign choose_parked = parked_ready && !head_passes;
  assign choose_head   = !choose_parked && (head_passes || (!parked_valid && head_ready));
  assign choose_park   = !choose_parked && !parked_valid && completion_valid && head.wait_notice;

  assign entry = due_parked ? slot : head;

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

  // Key update due
  logic update_due;

  assign update_due = record_done.tls_seq >= 64'(record_limit);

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
  assign idle           = !parked_valid && !descriptor_held && !due_parked && !due_head && !due_park;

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
      parked_valid    <= 1'b0;
    end else begin
      due_parked <= decide && choose_parked;
      due_head   <= decide && choose_head;
      due_park   <= decide && choose_park;

      if (due_park) begin
        parked_valid <= 1'b1;
        parked       <= head;
      end
      if (due_parked) parked_valid <= 1'b0;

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
