// Unit testbench for the PDU builder's raw-frame path: length limits of the TPID check, the cut and the burst discard
`timescale 1ns / 1ps
module tb_pdu_builder;
  import channel_pkg::*;

  logic clk = 0;
  logic rst;

  always #5 clk = ~clk;

  logic         job_valid, job_pop;
  job_t         job;
  logic         stage_valid, stage_ready, stage_header;
  logic [63:0]  stage_data;
  logic         out_valid, out_ready, out_abandon;
  logic [31:0]  out_data;
  logic [2:0]   out_count;
  logic         result_push;
  result_t      result_data;
  logic         idle, mismatch, untagged, mismatch_clear;
  logic [31:0]  crc_state;

  pdu_builder dut (
    .clk, .rst,
    .job_valid, .job, .job_pop,
    .stage_valid, .stage_ready, .stage_data, .stage_header,
    .out_valid, .out_ready, .out_data, .out_count, .out_abandon,
    .result_push, .result_data, .result_full (1'b0),
    .idle, .crc_state, .mismatch, .untagged, .mismatch_clear,
    .window_valid (1'b0), .window_taken (), .window_first_block (11'd0), .window_bytes (15'd0),
    .window_tail_beats (12'd0)
  );

  int passed;
  int failed;
  int seed;

  task automatic check(input string what, input logic condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // staging queue: burst header, data beats, then the next burst's header as a marker
  logic [64:0] queue [0:1023];
  int          queue_length, queue_head;

  logic        stage_gap;

  assign stage_valid  = queue_head < queue_length && !rst && !stage_gap;
  assign stage_data   = queue[queue_head][63:0];
  assign stage_header = queue[queue_head][64];

  always @(posedge clk) begin
    stage_gap <= {$random(seed)} % 8 == 0;
    if (stage_valid && stage_ready) queue_head <= queue_head + 1;
  end

  // output stream, with stalls
  logic [7:0] sent [0:2047];
  int         sent_count, abandons, first_abandon;
  logic       result_seen;
  result_t    result;

  always @(posedge clk) begin
    out_ready <= {$random(seed)} % 4 != 0;
    if (out_valid && out_ready) begin
      if (out_abandon) begin
        if (abandons == 0) first_abandon = sent_count;
        abandons++;
      end
      for (int i = 0; i < int'(out_count); i++) begin
        sent[sent_count] = out_data[31 - 8*i -: 8];
        sent_count++;
      end
    end
    if (result_push) begin
      result_seen = 1'b1;
      result      = result_data;
    end
  end

  logic [7:0] frame [0:2047];

  // One raw job of the given length with bytes 12 and 13 set to the given TPID
  task automatic raw_job(input string name, input int bytes, input logic [15:0] tpid,
                         input logic expect_cut);
    int beats, waited;
    logic [63:0] word;

    for (int i = 0; i < bytes; i++) frame[i] = $random(seed);
    frame[12] = tpid[15:8];
    frame[13] = tpid[7:0];

    beats        = (bytes + 7) / 8;
    queue_length = 0;
    queue_head   = 0;
    queue[0]     = {1'b1, 4'h2, 2'd0, 10'd5, 12'(beats), 20'd0, 16'(bytes)};
    for (int beat = 0; beat < beats; beat++) begin
      for (int i = 0; i < 8; i++)
        word[63 - 8*i -: 8] = beat * 8 + i < bytes ? frame[beat * 8 + i] : 8'h00;
      queue[1 + beat] = {1'b0, word};
    end
    queue[1 + beats] = {1'b1, 4'h2, 2'd0, 10'd6, 12'd1, 20'd0, 16'd8};
    queue_length = 2 + beats;

    sent_count  = 0;
    abandons    = 0;
    result_seen = 1'b0;

    job           = '0;
    job.kind      = JOB_RAW;
    job.run_first = 1'b1;
    job.conn      = 10'd5;
    job.bytes     = 16'(bytes);
    job_valid     = 1'b1;
    do @(posedge clk); while (!job_pop);
    #1;
    job_valid = 1'b0;

    waited = 0;
    while (!(result_seen && idle) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    #1;

    check($sformatf("%s: result given", name), result_seen);
    check($sformatf("%s: %0d bytes left the builder, %0d expected", name, sent_count, bytes),
          sent_count == bytes);
    check($sformatf("%s: the burst was taken up to the next header (%0d of %0d beats)", name,
                    queue_head, 1 + beats), queue_head == 1 + beats);
    check($sformatf("%s: result mismatch %0b untagged %0b", name, result.mismatch, result.untagged),
          result.mismatch == expect_cut && result.untagged == expect_cut);
    check($sformatf("%s: run flags mismatch %0b untagged %0b", name, mismatch, untagged),
          mismatch == expect_cut && untagged == expect_cut);
    if (expect_cut) begin
      check($sformatf("%s: %0d abandon beats, first after byte %0d", name, abandons, first_abandon),
            abandons == 1 && first_abandon == 12);
      for (int i = 0; i < 12; i++)
        check($sformatf("%s: byte %0d before the cut", name, i), sent[i] === frame[i]);
    end else begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < bytes; i++) if (sent[i] !== frame[i]) wrong++;
      check($sformatf("%s: no abandon beat (%0d)", name, abandons), abandons == 0);
      check($sformatf("%s: %0d bytes differ", name, wrong), wrong == 0);
    end

    mismatch_clear = 1'b1;
    @(posedge clk);
    #1;
    mismatch_clear = 1'b0;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    rst            = 1'b1;
    job_valid      = 1'b0;
    job            = '0;
    mismatch_clear = 1'b0;
    queue_length   = 0;
    queue_head     = 0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    raw_job("untagged 14", 14, 16'h88B5, 1'b0);
    raw_job("untagged 100", 100, 16'h88B5, 1'b0);
    raw_job("untagged 1514", 1514, 16'h88B5, 1'b0);
    raw_job("tagged 1515", 1515, 16'h8100, 1'b0);
    raw_job("tagged 1518", 1518, 16'h8100, 1'b0);
    raw_job("untagged 1515", 1515, 16'h88B5, 1'b1);
    raw_job("untagged 1518", 1518, 16'h0800, 1'b1);
    raw_job("TPID 0x88A8 1518", 1518, 16'h88A8, 1'b1);
    raw_job("TPID bytes swapped 1518", 1518, 16'h0081, 1'b1);
    raw_job("TPID 0x8101 1516", 1516, 16'h8101, 1'b1);
    raw_job("tagged 1518 after a refused one", 1518, 16'h8100, 1'b0);
    for (int i = 0; i < 20; i++) begin
      int bytes;
      logic with_tag;
      bytes  = 1400 + {$random(seed)} % 119;
      with_tag = {$random(seed)} % 2;
      raw_job($sformatf("random %0d tagged %0b", bytes, with_tag), bytes, with_tag ? 16'h8100 : 16'h88B5,
              !with_tag && bytes > 1514);
    end

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
