// Unit testbench for the completion unit: message formats, and the order of ACK completions against held data completions
`timescale 1ns / 1ps
module tb_tx_completion;
  import channel_pkg::*;

  logic clk = 0;
  logic rst;

  always #5 clk = ~clk;

  logic         completion_valid, completion_pop;
  completion_t  completion;
  logic         result_valid, result_pop;
  result_t      result;
  logic         record_done_valid, record_done_pop;
  record_done_t record_done;
  logic [31:0]  record_limit;
  logic         cpl_valid, idle;
  logic [191:0] cpl_message;

  // Format checks drive the inputs directly, order checks from the queues below
  logic         ordered;
  logic         cpl_ready;
  logic         notice_valid, notice_pop;
  notice_t      notice;
  logic [7:0]   released;

  logic         dut_completion_valid, dut_result_valid;
  completion_t  dut_completion;
  result_t      dut_result;

  tx_completion #(.PORT(2)) dut (
    .clk, .rst, .flush (1'b0), .idle,
    .completion_valid (dut_completion_valid), .completion (dut_completion), .completion_pop,
    .notice_valid, .notice, .notice_pop,
    .data_released (released),
    .result_valid (dut_result_valid), .result (dut_result), .result_pop,
    .record_done_valid, .record_done, .record_done_pop, .record_limit,
    .cpl_valid, .cpl_ready, .cpl_message
  );

  // Sequencer side of the order checks. An entry shows at the queue head three cycles
  // after its push, as from the block RAM queue of the port.
  int          cycle;
  completion_t entries [0:1023];
  int          entry_time [0:1023];
  int          entry_head, entry_tail;
  notice_t     notices [0:255];
  int          notice_head, notice_tail;
  int          result_head, result_tail;
  logic [7:0]  data_taken;

  always @(posedge clk) cycle <= cycle + 1;

  assign dut_completion_valid = ordered ? entry_head != entry_tail && cycle >= entry_time[entry_head % 1024] + 3
                                        : completion_valid;
  assign dut_completion       = ordered ? entries[entry_head % 1024] : completion;
  assign notice_valid         = ordered && notice_head != notice_tail;
  assign notice               = notices[notice_head % 256];
  assign dut_result_valid     = ordered ? result_head != result_tail : result_valid;
  assign dut_result           = ordered ? '0 : result;

  always @(posedge clk) begin
    if (ordered && completion_pop) entry_head <= entry_head + 1;
    if (ordered && notice_pop)     notice_head <= notice_head + 1;
    if (ordered && result_pop)     result_head <= result_head + 1;
  end

  // Completions as they leave, in order
  int         out_count;
  logic [7:0] out_seq [0:1023];
  logic [3:0] out_kind [0:1023];

  // A data entry leaves with the connection and key generation of its notice, which the
  // notices give a generation of their own so that the entry's copy can't pass for it
  logic [9:0] data_conn [0:255];
  logic [7:0] data_gen [0:255];
  int         wrong_fields;

  always @(posedge clk) begin
    if (cpl_valid && cpl_ready && cpl_message[163:160] != KIND_RECORD) begin
      out_seq[out_count % 1024]  <= cpl_message[151:144];
      out_kind[out_count % 1024] <= cpl_message[163:160];
      out_count <= out_count + 1;
      if ((cpl_message[163:160] == KIND_START || cpl_message[163:160] == KIND_CONT)
          && (cpl_message[185:176] != data_conn[cpl_message[151:144]]
              || cpl_message[159:152] == ERR_NONE && cpl_message[55:48] != data_gen[cpl_message[151:144]]))
        wrong_fields <= wrong_fields + 1;
    end
  end


  int passed;
  int failed;
  int seed;

  // Output stalls of the order checks, in percent of cycles
  int stall_percent;

  always @(posedge clk) cpl_ready <= !ordered || ({$random(seed)} % 100) >= stall_percent;

  task automatic check(input string what, input logic condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic wait_message(input string name, output logic [191:0] message);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cpl_valid && waited < 100);
    message = cpl_message;
    check($sformatf("%s: message given", name), cpl_valid);
    #1;
  endtask

  task automatic record(input string name, input logic [63:0] tls_seq, input logic [31:0] limit,
                        input logic [7:0] inner_type, input logic abandoned);
    logic [191:0] message;
    logic         due;

    record_done            = '0;
    record_done.conn       = 10'h2A5;
    record_done.desc_seq   = $random(seed);
    record_done.length     = $random(seed);
    record_done.tls_seq    = tls_seq;
    record_done.tcp_seq    = $random(seed);
    record_done.key_gen    = $random(seed);
    record_done.inner_type = inner_type;
    record_done.abandoned  = abandoned;
    record_limit           = limit;
    due                    = tls_seq >= 64'(limit);

    record_done_valid = 1'b1;
    do @(posedge clk); while (!record_done_pop);
    #1;
    record_done_valid = 1'b0;
    wait_message(name, message);

    check($sformatf("%s: header %016h", name, message[191:128]),
          message[191:128] == {4'h9, 2'd2, 10'h2A5, 12'd2, KIND_RECORD, ERR_NONE, record_done.desc_seq,
                               16'(record_done.length)});
    check($sformatf("%s: C0 %016h", name, message[127:64]), message[127:64] == tls_seq);
    check($sformatf("%s: C1 %016h, due %0b", name, message[63:0], due),
          message[63:0] == {record_done.tcp_seq, 8'd0, record_done.key_gen, inner_type, 6'd0, due, abandoned});
  endtask

  // A CONTROL's completion: C0 zero and no flags, whatever digests the result holds
  task automatic control(input string name, input logic wait_result, input logic [7:0] status);
    logic [191:0] message;
    logic         zero;

    completion             = '0;
    completion.kind        = KIND_CONTROL;
    completion.status      = status;
    completion.seq         = $random(seed);
    completion.bytes       = 16'd5;
    completion.conn        = 10'h133;
    completion.wait_result = wait_result;
    completion.key_gen     = $random(seed);
    completion.snd_nxt     = $random(seed);
    zero = status != ERR_NONE;

    result               = '0;
    result.header_digest = $random(seed);
    result.data_digest   = $random(seed);

    completion_valid = 1'b1;
    result_valid     = wait_result;
    do @(posedge clk); while (!completion_pop);
    #1;
    completion_valid = 1'b0;
    wait_message(name, message);
    result_valid = 1'b0;

    check($sformatf("%s: header %016h", name, message[191:128]),
          message[191:128] == {4'h9, 2'd2, 10'h133, 12'd2, KIND_CONTROL, status, completion.seq, 16'd5});
    check($sformatf("%s: C0 %016h", name, message[127:64]), message[127:64] == 64'd0);
    check($sformatf("%s: C1 %016h", name, message[63:0]),
          message[63:0] == (zero ? 64'd0 : {8'd0, completion.key_gen, completion.snd_nxt, 16'd0}));
  endtask

  // Pushes as the sequencer makes them. A data entry waits for its notice and result,
  // and an ACK taken while the open record holds data entries passes that many.
  task automatic push_entry(input logic [3:0] kind, input logic [7:0] seq, input logic [9:0] conn,
                            input int passes);
    completion_t entry;

    entry         = '0;
    entry.kind    = kind;
    entry.seq     = seq;
    entry.conn    = conn;
    entry.bytes   = kind == KIND_ACK ? 16'd0 : 16'd10;
    entry.key_gen = 8'd1;
    entry.snd_nxt = 32'd1000;
    if (kind == KIND_START || kind == KIND_CONT) begin
      entry.wait_result = 1'b1;
      entry.wait_notice = 1'b1;
      data_taken        = data_taken + 8'd1;
      data_conn[seq]    = conn;
      data_gen[seq]     = seq ^ 8'h5A;
    end
    // one bit wide in the unit that parked a single entry
    entry.passes = passes;
    if ($bits(entry.passes) == 1) entry.passes = passes != 0;
    entries[entry_tail % 1024]    = entry;
    entry_time[entry_tail % 1024] = cycle;
    entry_tail                    = entry_tail + 1;
  endtask

  task automatic push_notice(input logic [7:0] seq);
    notice_t notice_entry;

    notice_entry.seq           = seq;
    notice_entry.conn          = data_conn[seq];
    notice_entry.key_gen       = data_gen[seq];
    notice_entry.snd_nxt       = 32'd1100;
    notices[notice_tail % 256] = notice_entry;
    notice_tail                = notice_tail + 1;
  endtask

  task automatic push_result();
    result_tail = result_tail + 1;
  endtask

  // A record commit counts every data entry taken so far
  task automatic commit();
    released = data_taken;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic start_order(input int stall);
    ordered       = 1'b1;
    stall_percent = stall;
    entry_head    = 0;
    entry_tail    = 0;
    notice_head   = 0;
    notice_tail   = 0;
    result_head   = 0;
    result_tail   = 0;
    data_taken    = 8'd0;
    released      = 8'd0;
    rst           = 1'b1;
    step(2);
    rst           = 1'b0;
    step(2);
  endtask

  // Waits until count completions have left since first, or for limit cycles
  task automatic wait_out(input int first, input int count, input int limit);
    int waited;
    waited = 0;
    while (out_count - first < count && waited < limit) begin
      step(1);
      waited++;
    end
  endtask

  task automatic check_order(input string name, input int first, input logic [7:0] expected [],
                             input int count);
    logic good;
    int   wrong;

    good  = out_count - first == count;
    wrong = -1;
    for (int i = 0; i < count && good; i++) begin
      if (out_seq[(first + i) % 1024] != expected[i]) begin
        good  = 1'b0;
        wrong = i;
      end
    end
    check($sformatf("%s: %0d completions in order (got %0d, first wrong at %0d, seq %0d for %0d)", name,
                    count, out_count - first, wrong, wrong >= 0 ? out_seq[(first + wrong) % 1024] : 0,
                    wrong >= 0 ? expected[wrong] : 0), good);
  endtask

  // START and CONT without flush hold their completions in the open record, the ACKs of
  // two connections pass both at once, and a CONT with flush commits the record
  task automatic acks_behind_two(input string name, input int acks, input int stall);
    logic [7:0] expected [];
    logic [7:0] first_seq;
    int         first;

    start_order(stall);
    first     = out_count;
    first_seq = 8'd200;
    expected  = new[acks + 3];

    push_entry(KIND_START, first_seq, 10'h0A, 0);
    step(10);
    push_entry(KIND_CONT, first_seq + 8'd1, 10'h0A, 0);
    push_notice(first_seq);
    for (int i = 0; i < acks; i++) begin
      step(8);
      push_entry(KIND_ACK, first_seq + 8'd2 + 8'(i), i % 2 == 0 ? 10'h0A : 10'h0B, 2);
      expected[i] = first_seq + 8'd2 + 8'(i);
    end
    wait_out(first, acks, 200 + acks * stall);
    check($sformatf("%s: every ACK completes before the final CONT is posted (%0d of %0d)", name,
                    out_count - first, acks), out_count - first == acks);

    push_entry(KIND_CONT, first_seq + 8'd2 + 8'(acks), 10'h0A, 0);
    push_notice(first_seq + 8'd1);
    step(6);
    commit();
    step(2);
    push_notice(first_seq + 8'd2 + 8'(acks));
    for (int i = 0; i < 3; i++) begin
      step(20);
      push_result();
    end
    expected[acks]     = first_seq;
    expected[acks + 1] = first_seq + 8'd1;
    expected[acks + 2] = first_seq + 8'd2 + 8'(acks);
    wait_out(first, acks + 3, 2000);
    check_order(name, first, expected, acks + 3);
  endtask

  // The builder has passed the START's bytes before its record commits, so its result
  // is in, but the ACK still passes it
  task automatic early_result(input string name, input int stall);
    logic [7:0] expected [];
    int         first;

    start_order(stall);
    first    = out_count;
    expected = new[4];

    push_entry(KIND_START, 8'd10, 10'h0A, 0);
    push_result();
    step(10);
    push_entry(KIND_CONT, 8'd11, 10'h0A, 0);
    push_notice(8'd10);
    step(12);
    push_entry(KIND_ACK, 8'd12, 10'h0B, 2);
    step(30);
    push_entry(KIND_CONT, 8'd13, 10'h0A, 0);
    push_notice(8'd11);
    step(6);
    commit();
    step(2);
    push_notice(8'd13);
    step(10);
    push_result();
    push_result();
    expected = '{8'd12, 8'd10, 8'd11, 8'd13};
    wait_out(first, 4, 2000);
    check_order(name, first, expected, 4);
  endtask

  // START fills its record exactly and its result comes late. The ACK after it holds
  // nothing back and waits, the ACK after the CONT passes the CONT only.
  task automatic exact_fill(input string name, input int stall);
    logic [7:0] expected [];
    int         first;

    start_order(stall);
    first    = out_count;
    expected = new[5];

    push_entry(KIND_START, 8'd40, 10'h0A, 0);
    step(6);
    commit();
    step(2);
    push_notice(8'd40);
    step(8);
    push_entry(KIND_ACK, 8'd41, 10'h0A, 0);
    step(10);
    push_entry(KIND_CONT, 8'd42, 10'h0A, 0);
    step(12);
    push_entry(KIND_ACK, 8'd43, 10'h0B, 1);
    step(60);
    check($sformatf("%s: nothing passes a START whose record has committed", name), out_count == first);
    push_result();
    step(30);
    push_entry(KIND_CONT, 8'd44, 10'h0A, 0);
    push_notice(8'd42);
    step(6);
    commit();
    step(2);
    push_notice(8'd44);
    step(10);
    push_result();
    push_result();
    expected = '{8'd40, 8'd41, 8'd43, 8'd42, 8'd44};
    wait_out(first, 5, 2000);
    check_order(name, first, expected, 5);
  endtask

  // 31 data entries in the open record, the most a record holds, and ACKs passing all
  task automatic full_record(input string name, input int stall);
    logic [7:0] expected [];
    int         first;

    start_order(stall);
    first    = out_count;
    expected = new[37];

    for (int i = 0; i < 31; i++) begin
      push_entry(i == 0 ? KIND_START : KIND_CONT, 8'(i), 10'h0A, 0);
      if (i > 0) push_notice(8'(i - 1));
      expected[5 + i] = 8'(i);
      step(6);
    end
    for (int i = 0; i < 5; i++) begin
      push_entry(KIND_ACK, 8'd31 + 8'(i), 10'h0B, 31);
      expected[i] = 8'd31 + 8'(i);
      step(8);
    end
    wait_out(first, 5, 200 + 5 * stall);
    check($sformatf("%s: ACKs pass 31 held entries", name), out_count - first == 5);
    push_entry(KIND_CONT, 8'd36, 10'h0A, 0);
    push_notice(8'd30);
    expected[36] = 8'd36;
    step(6);
    commit();
    step(2);
    push_notice(8'd36);
    for (int i = 0; i < 32; i++) push_result();
    wait_out(first, 37, 4000);
    check_order(name, first, expected, 37);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    wrong_fields = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    rst               = 1'b1;
    completion_valid  = 1'b0;
    completion        = '0;
    result_valid      = 1'b0;
    result            = '0;
    record_done_valid = 1'b0;
    record_done       = '0;
    record_limit      = 32'h0100_0000;
    ordered           = 1'b0;
    stall_percent     = 0;
    released          = 8'd0;
    data_taken        = 8'd0;
    cycle             = 0;
    out_count         = 0;
    entry_head        = 0;
    entry_tail        = 0;
    notice_head       = 0;
    notice_tail       = 0;
    result_head       = 0;
    result_tail       = 0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    record("data record 0", 64'd0, 32'h0100_0000, CONTENT_APPLICATION, 1'b0);
    record("data record below the limit", 64'h00FF_FFFF, 32'h0100_0000, CONTENT_APPLICATION, 1'b0);
    record("data record at the limit", 64'h0100_0000, 32'h0100_0000, CONTENT_APPLICATION, 1'b0);
    record("alert above the limit", 64'h0100_0001, 32'h0100_0000, CONTENT_ALERT, 1'b1);
    record("key update at the hard limit", 64'd23_726_566, 32'h0100_0000, CONTENT_HANDSHAKE, 1'b0);
    record("record past 2^32 with a high limit", 64'h1_0000_0005, 32'hFFFF_FFFF, CONTENT_APPLICATION, 1'b0);
    record("limit zero", 64'd0, 32'd0, CONTENT_HANDSHAKE, 1'b1);
    record("limit 2^32 - 1, just below", 64'hFFFF_FFFE, 32'hFFFF_FFFF, CONTENT_APPLICATION, 1'b0);
    for (int i = 0; i < 40; i++) begin
      logic [31:0] limit;
      logic [63:0] tls_seq;
      limit   = $random(seed);
      tls_seq = {($random(seed) % 4 == 0) ? 32'd1 : 32'd0, limit + 32'($random(seed) % 3 - 1)};
      record($sformatf("random record %0d", i), tls_seq, limit, 8'd21 + 8'({$random(seed)} % 3), $random(seed));
    end

    control("CONTROL passed, burst checked", 1'b1, ERR_NONE);
    control("CONTROL passed", 1'b0, ERR_NONE);
    control("CONTROL failed", 1'b0, ERR_ALERT_SENT);

    acks_behind_two("400 ACKs behind START and CONT", 400, 0);
    acks_behind_two("40 ACKs behind START and CONT, output stalls", 40, 40);
    early_result("result before the commit", 0);
    early_result("result before the commit, output stalls", 40);
    exact_fill("exact fill", 0);
    exact_fill("exact fill, output stalls", 40);
    full_record("31 held entries", 0);
    full_record("31 held entries, output stalls", 40);
    check($sformatf("data entries leave with the connection and generation of their notice (%0d wrong)",
                    wrong_fields), wrong_fields == 0);

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
