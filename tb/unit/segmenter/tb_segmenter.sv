// Unit testbench for the segmenter: whole frames against a byte model of the headers and checksums
`timescale 1ns / 1ps
module tb_segmenter;

  logic clk = 0;
  logic rst;

  always #5 clk = ~clk;

  localparam logic [47:0] PORT_MAC = 48'h02_5E_10_00_00_07;

  // The port's address may change under a run (an SoC reset clears it), and every frame
  // of the run must carry the one the run began with.
  logic [47:0] port_mac = PORT_MAC;
  logic [47:0] run_mac;
  logic        mac_change;

  logic        run_valid, run_ready;
  logic [1:0]  run_kind;
  logic [47:0] run_dst_mac;
  logic [31:0] run_src_ip, run_dst_ip, run_sequence, run_ack;
  logic [15:0] run_src_port, run_dst_port, run_window, run_tci;
  logic [10:0] run_mss;
  logic [3:0]  run_tag;
  logic        run_tag_present;
  logic [5:0]  run_dscp;

  logic        ws_valid, ws_ready, ws_last, ws_abandon, ws_record_end;
  logic [31:0] ws_data;
  logic [2:0]  ws_count;

  logic        write_open, write_idle, write_enable, commit;
  logic [8:0]  write_word;
  logic [31:0] write_data;
  logic [10:0] commit_length;
  logic [6:0]  records_landed, records_lost;
  logic        loss_pending;

  segmenter dut (
    .clk, .rst, .port_mac,
    .run_valid, .run_ready, .run_kind, .run_dst_mac, .run_src_ip, .run_dst_ip,
    .run_src_port, .run_dst_port, .run_sequence, .run_ack, .run_window, .run_mss, .run_tag,
    .run_tci, .run_tag_present, .run_dscp,
    .ackupd_valid (1'b0), .ackupd_ready (), .ackupd_tag (4'd0), .ackupd_offset (32'd0),
    .ackupd_ack (32'd0), .ackupd_window (16'd0),
    .ws_valid, .ws_ready, .ws_data, .ws_count, .ws_last, .ws_abandon, .ws_record_end,
    .write_open, .write_idle, .write_enable, .write_word, .write_data, .commit, .commit_length,
    .records_landed, .records_lost, .loss_pending
  );

  int passed;
  int failed;
  int seed;

  // segment buffer slot
  logic [31:0] slot [0:511];

  always @(posedge clk)
    if (write_enable) slot[write_word] <= write_data;

  // expected frames of the run in flight
  logic [7:0] expected [0:31][0:2047];
  int         expected_length [0:31];
  int         expected_count;
  int         frames_seen;
  int         record_ends [0:31];
  logic [6:0] check_landed;
  string      run_name;

  // run under test
  logic [7:0] payload [0:8191];
  int         payload_length;

  // Record ends after these run bytes only, when fixed_ends is set
  logic       fixed_ends;
  int         record_marks [$];

  // first beat ahead of the run entry
  logic       beat_ahead;

  function automatic logic [15:0] sum16(input logic [15:0] running, input logic [15:0] value);
    logic [16:0] total;
    total = {1'b0, running} + {1'b0, value};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  // Frame n of a TCP run: Ethernet (with the tag when present), IPv4, TCP, payload
  task automatic build_segment(input int index, input int start, input int length, input logic push);
    logic [7:0]  frame [0:2047];
    logic [15:0] ip_sum, tcp_sum;
    logic [31:0] sequence_number;
    int          at, ip_at, tcp_at;

    at = 0;
    for (int i = 5; i >= 0; i--) begin frame[at] = run_dst_mac[8*i +: 8]; at++; end
    for (int i = 5; i >= 0; i--) begin frame[at] = run_mac[8*i +: 8]; at++; end
    if (run_tag_present) begin
      frame[at] = 8'h81; frame[at + 1] = 8'h00;
      frame[at + 2] = run_tci[15:8]; frame[at + 3] = run_tci[7:0];
      at += 4;
    end
    frame[at] = 8'h08; frame[at + 1] = 8'h00;
    at += 2;

    ip_at = at;
    frame[at + 0] = 8'h45;
    frame[at + 1] = {run_dscp, 2'b00};
    frame[at + 2] = 8'((length + 40) >> 8);
    frame[at + 3] = 8'(length + 40);
    frame[at + 4] = 8'h00; frame[at + 5] = 8'h00;
    frame[at + 6] = 8'h40; frame[at + 7] = 8'h00;
    frame[at + 8] = 8'h40; frame[at + 9] = 8'h06;
    frame[at + 10] = 8'h00; frame[at + 11] = 8'h00;
    for (int i = 0; i < 4; i++) frame[at + 12 + i] = run_src_ip[31 - 8*i -: 8];
    for (int i = 0; i < 4; i++) frame[at + 16 + i] = run_dst_ip[31 - 8*i -: 8];
    ip_sum = 16'd0;
    for (int i = 0; i < 20; i += 2) ip_sum = sum16(ip_sum, {frame[at + i], frame[at + i + 1]});
    frame[at + 10] = ~ip_sum[15:8];
    frame[at + 11] = ~ip_sum[7:0];
    at += 20;

    tcp_at = at;
    sequence_number = run_sequence + 32'(start);
    frame[at + 0] = run_src_port[15:8]; frame[at + 1] = run_src_port[7:0];
    frame[at + 2] = run_dst_port[15:8]; frame[at + 3] = run_dst_port[7:0];
    for (int i = 0; i < 4; i++) frame[at + 4 + i] = sequence_number[31 - 8*i -: 8];
    for (int i = 0; i < 4; i++) frame[at + 8 + i] = run_ack[31 - 8*i -: 8];
    frame[at + 12] = 8'h50;
    frame[at + 13] = push ? 8'h18 : 8'h10;
    frame[at + 14] = run_window[15:8]; frame[at + 15] = run_window[7:0];
    frame[at + 16] = 8'h00; frame[at + 17] = 8'h00;
    frame[at + 18] = 8'h00; frame[at + 19] = 8'h00;
    at += 20;
    for (int i = 0; i < length; i++) frame[at + i] = payload[start + i];
    at += length;

    // pseudo header, TCP header and payload, an odd byte padded with zero
    tcp_sum = 16'd0;
    tcp_sum = sum16(tcp_sum, run_src_ip[31:16]);
    tcp_sum = sum16(tcp_sum, run_src_ip[15:0]);
    tcp_sum = sum16(tcp_sum, run_dst_ip[31:16]);
    tcp_sum = sum16(tcp_sum, run_dst_ip[15:0]);
    tcp_sum = sum16(tcp_sum, 16'h0006);
    tcp_sum = sum16(tcp_sum, 16'(length + 20));
    for (int i = tcp_at; i < at; i += 2)
      tcp_sum = sum16(tcp_sum, {frame[i], i + 1 < at ? frame[i + 1] : 8'h00});
    frame[tcp_at + 16] = ~tcp_sum[15:8];
    frame[tcp_at + 17] = ~tcp_sum[7:0];

    for (int i = 0; i < at; i++) expected[index][i] = frame[i];
    expected_length[index] = at;
  endtask

  task automatic build_frames();
    int start, length;
    expected_count = 0;
    frames_seen    = 0;
    if (run_kind == 2'd2) begin
      for (int i = 0; i < payload_length; i++) expected[0][i] = payload[i];
      expected_length[0] = payload_length;
      expected_count     = 1;
    end else begin
      start = 0;
      while (start < payload_length) begin
        length = payload_length - start;
        if (length > int'(run_mss)) length = int'(run_mss);
        build_segment(expected_count, start, length, start + length == payload_length);
        expected_count++;
        start += length;
      end
    end
  endtask

  // Commits are checked a cycle later, once the last word is in the slot. The slot is
  // then filled with noise, so a word the next frame leaves out shows.
  logic        check_due;
  logic [10:0] check_length;

  always @(posedge clk) begin
    if (check_due) begin
      if (frames_seen >= expected_count) begin
        failed++;
        $display("FAIL %s: frame %0d committed, %0d expected", run_name, frames_seen, expected_count);
      end else if (int'(check_length) != expected_length[frames_seen]) begin
        failed++;
        $display("FAIL %s frame %0d: length %0d, expected %0d", run_name, frames_seen,
                 check_length, expected_length[frames_seen]);
      end else begin
        int wrong;
        wrong = 0;
        for (int i = 0; i < int'(check_length); i++)
          if (slot[i / 4][31 - 8*(i % 4) -: 8] !== expected[frames_seen][i]) begin
            if (wrong < 4)
              $display("FAIL %s frame %0d byte %0d: %02h, expected %02h", run_name, frames_seen, i,
                       slot[i / 4][31 - 8*(i % 4) -: 8], expected[frames_seen][i]);
            wrong++;
          end
        if (int'(check_landed) != record_ends[frames_seen]) begin
          $display("FAIL %s frame %0d: %0d record ends landed, expected %0d", run_name, frames_seen,
                   check_landed, record_ends[frames_seen]);
          wrong++;
        end
        if (wrong == 0) passed++;
        else failed++;
      end
      frames_seen++;
      for (int i = 0; i < 512; i++) slot[i] = $random(seed);
    end
    check_due    <= !rst && commit;
    check_length <= commit_length;
    check_landed <= records_landed;
  end

  // the buffer is full now and then
  always @(posedge clk)
    write_open <= rst || ({$random(seed)} % 8 != 0);

  // Lost records stay pending for a while after each report, as at the port. A test may also
  // set loss_left itself.
  int loss_left;

  always @(posedge clk)
    if (!rst && records_lost != 0) loss_left <= 60 + {$random(seed)} % 60;
    else if (loss_left > 0)        loss_left <= loss_left - 1;

  assign loss_pending = loss_left > 0;

  // Lost record reports. The segmenter must not be ready for another run up to and
  // including the cycle that reports the records its cut dropped.
  int   lost_sum, lost_cycles, lost_early, lost_late, lost_expected;
  logic abandon_sent;

  always @(posedge clk)
    if (!rst) begin
      if (abandon_sent && lost_cycles == 0 && lost_expected != 0 && run_ready) lost_late++;
      if (records_lost != 0) begin
        lost_sum += int'(records_lost);
        lost_cycles++;
        if (!abandon_sent) lost_early++;
      end
    end

  // nothing starts while lost records are pending
  int   held_errors;
  logic run_held;

  always @(posedge clk)
    if (!rst && loss_pending && (run_ready || !write_idle || write_enable || commit)) held_errors++;

  task automatic take_entry();
    int   waited;
    logic taken;
    run_valid = 1'b1;
    run_held  = loss_pending;
    waited    = 0;
    do begin
      @(posedge clk);
      taken = run_ready;
      waited++;
    end while (!taken && waited < 1000);
    #1;
    if (!taken) begin
      failed++;
      $display("FAIL %s: run entry not taken in %0d cycles", run_name, waited);
    end
    run_valid = 1'b0;
    run_tag   = run_tag + 4'd1;
    if (mac_change) port_mac = 48'd0;
  endtask

  // One run: entry, then the payload in beats of 1 to 4 bytes with gaps. A cut of 0 or
  // more ends the payload there with an abandon beat.
  task automatic send_run(input string name, input int max_count, input int cut = -1);
    int   at, count, waited, last_end, stop;
    logic entry_taken;
    run_name = name;
    last_end = 0;
    run_mac  = port_mac;
    run_held = 1'b0;
    build_frames();
    foreach (record_ends[i]) record_ends[i] = 0;

    // only the segments that end at or before the cut are sent
    stop = payload_length;
    if (cut >= 0) begin
      stop           = cut;
      expected_count = run_kind == 2'd2 ? 0 : cut / int'(run_mss);
    end

    entry_taken = 1'b0;
    if (!beat_ahead) begin
      take_entry();
      entry_taken = 1'b1;
    end

    at = 0;
    while (at < stop) begin
      count = max_count == 4 ? 4 : 1 + {$random(seed)} % max_count;
      if (count > stop - at) count = stop - at;
      if (fixed_ends && record_marks.size() != 0 && count > record_marks[0] - at)
        count = record_marks[0] - at;
      ws_valid   = 1'b1;
      ws_data    = $random(seed);
      for (int i = 0; i < count; i++) ws_data[31 - 8*i -: 8] = payload[at + i];
      ws_count   = 3'(count);
      ws_last    = at + count == payload_length;
      ws_abandon = 1'b0;
      // Record ends at random beats of a TCP run, at least 23 bytes apart like the shortest
      // records, counted in the segment of the beat's last byte
      if (fixed_ends)
        ws_record_end = record_marks.size() != 0 && at + count == record_marks[0];
      else
        ws_record_end = run_kind != 2'd2 && at + count - last_end >= 23 && {$random(seed)} % 2 == 0;
      if (ws_record_end) begin
        record_ends[(at + count - 1) / int'(run_mss)]++;
        last_end = at + count;
        if (fixed_ends) void'(record_marks.pop_front());
      end
      do @(posedge clk); while (!ws_ready);
      #1;
      ws_valid = 1'b0;
      at += count;
      if (!entry_taken) begin
        take_entry();
        entry_taken = 1'b1;
      end
      if (mac_change && at >= payload_length / 2) port_mac = {$random(seed), $random(seed)};
      if ({$random(seed)} % 5 == 0) repeat (1 + {$random(seed)} % 3) @(posedge clk);
      #1;
    end
    if (!entry_taken) take_entry();

    // The cut drops the segment that holds it unless a segment starts there. Record ends
    // taken into that segment are lost, those in earlier segments landed at their commit.
    lost_expected = 0;
    if (cut >= 0 && run_kind != 2'd2 && cut % int'(run_mss) != 0)
      lost_expected = record_ends[cut / int'(run_mss)];

    // abandon beat
    if (cut >= 0) begin
      ws_valid      = 1'b1;
      ws_data       = $random(seed);
      ws_count      = 3'd4;
      ws_last       = 1'b0;
      ws_abandon    = 1'b1;
      ws_record_end = 1'b0;
      do @(posedge clk); while (!ws_ready);
      #1;
      ws_valid     = 1'b0;
      ws_abandon   = 1'b0;
      abandon_sent = 1'b1;
    end

    waited = 0;
    while (frames_seen < expected_count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    #1;
    if (frames_seen != expected_count) begin
      failed++;
      $display("FAIL %s: %0d frames committed, %0d expected", name, frames_seen, expected_count);
    end

    // lost records, in one cycle
    if (lost_sum != lost_expected || lost_cycles > 1 || lost_early != 0 || lost_late != 0) begin
      failed++;
      $display("FAIL %s: %0d records lost in %0d cycles, expected %0d", name, lost_sum, lost_cycles,
               lost_expected);
      if (lost_early != 0 || lost_late != 0)
        $display("FAIL %s: %0d reports before the cut, %0d ready cycles before the report", name,
                 lost_early, lost_late);
    end else if (cut >= 0) begin
      passed++;
    end

    // held run
    if (held_errors != 0) begin
      failed++;
      $display("FAIL %s: run ready or segment open in %0d cycles while records were pending", name,
               held_errors);
    end else if (run_held) begin
      passed++;
    end

    lost_sum     = 0;
    lost_cycles  = 0;
    lost_early   = 0;
    lost_late    = 0;
    abandon_sent = 1'b0;
    held_errors  = 0;
    record_marks.delete();
  endtask

  task automatic fill_payload(input int length);
    payload_length = length;
    for (int i = 0; i < length; i++) payload[i] = $random(seed);
  endtask

  task automatic connection(input logic tag_present, input logic [15:0] tci, input logic [5:0] dscp,
                            input int mss);
    run_kind        = 2'd0;
    run_dst_mac     = {$random(seed), $random(seed)};
    run_src_ip      = $random(seed);
    run_dst_ip      = $random(seed);
    run_src_port    = $random(seed);
    run_dst_port    = $random(seed);
    run_sequence    = $random(seed);
    run_ack         = $random(seed);
    run_window      = $random(seed);
    run_mss         = 11'(mss);
    run_tag_present = tag_present;
    run_tci         = tci;
    run_dscp        = dscp;
  endtask

  int lengths [12] = '{1, 2, 3, 4, 5, 6, 7, 18, 100, 1460, 1461, 3000};
  int raw_lengths [4] = '{14, 60, 1514, 1518};

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    rst        = 1'b1;
    run_valid  = 1'b0;
    run_tag    = 4'd0;
    ws_valid   = 1'b0;
    ws_data    = '0;
    ws_count   = '0;
    ws_last    = 1'b0;
    ws_abandon = 1'b0;
    ws_record_end = 1'b0;
    check_due  = 1'b0;
    mac_change = 1'b0;
    fixed_ends = 1'b0;
    beat_ahead = 1'b0;
    loss_left  = 0;
    lost_sum      = 0;
    lost_cycles   = 0;
    lost_early    = 0;
    lost_late     = 0;
    lost_expected = 0;
    abandon_sent  = 1'b0;
    held_errors   = 0;
    expected_count = 0;
    frames_seen    = 0;
    for (int i = 0; i < 512; i++) slot[i] = $random(seed);
    connection(1'b0, 16'd0, 6'd0, 1460);
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // release-1.0 frames: no tag, TOS 0
    foreach (lengths[i]) begin
      connection(1'b0, 16'd0, 6'd0, 1460);
      fill_payload(lengths[i]);
      send_run($sformatf("untagged %0d bytes", lengths[i]), 4);
    end

    // tagged, with short segments that need padding and full ones
    foreach (lengths[i]) begin
      connection(1'b1, $random(seed), $random(seed), 1460);
      fill_payload(lengths[i]);
      send_run($sformatf("tagged %0d bytes", lengths[i]), 4);
    end

    // DSCP at both ends, a priority tag, every TCI bit set
    connection(1'b0, 16'hFFFF, 6'd63, 1460);
    fill_payload(700);
    send_run("untagged DSCP 63, TCI ignored", 3);
    connection(1'b1, 16'hE000, 6'd0, 1460);
    fill_payload(61);
    send_run("priority tag", 2);
    connection(1'b1, 16'hFFFE, 6'd63, 536);
    fill_payload(2000);
    send_run("tagged MSS 536 DSCP 63", 4);

    // raw frames pass as they are, whatever the run entry says about tags
    for (int i = 0; i < 4; i++) begin
      connection(1'b1, $random(seed), 6'd46, 1460);
      run_kind = 2'd2;
      fill_payload(raw_lengths[i]);
      send_run($sformatf("raw %0d bytes", raw_lengths[i]), 4);
    end

    // port address cleared after the run entry and set again half way through the run
    mac_change = 1'b1;
    connection(1'b0, 16'd0, 6'd0, 300);
    fill_payload(2000);
    send_run("address changed under an untagged run", 4);
    connection(1'b1, $random(seed), 6'd10, 700);
    fill_payload(1500);
    send_run("address changed under a tagged run", 3);
    mac_change = 1'b0;
    port_mac   = PORT_MAC;

    // mixed runs, retransmit kind included
    for (int run = 0; run < 40; run++) begin
      connection({$random(seed)} % 2, $random(seed), $random(seed), 1 + {$random(seed)} % 1460);
      if ({$random(seed)} % 4 == 0) run_kind = 2'd1;
      fill_payload(1 + {$random(seed)} % (run_mss > 133 ? 4000 : 30 * int'(run_mss)));
      send_run($sformatf("mixed run %0d (tag %0d, MSS %0d, %0d bytes)", run, run_tag_present,
                         run_mss, payload_length), {$random(seed)} % 2 ? 4 : 3);
    end

    // Abandon cuts with record ends placed by hand. A run that follows lost records
    // is offered while they are pending.
    beat_ahead = 1'b1;
    fixed_ends = 1'b1;
    connection(1'b0, 16'd0, 6'd0, 100);
    fill_payload(500);
    send_run("cut in segment 1, no record end", 4, 150);
    record_marks = '{130};
    send_run("cut in segment 1, one record end", 3, 150);
    record_marks = '{30, 110, 133, 156, 190};
    send_run("cut at a record end, four in the dropped segment", 4, 190);
    record_marks = '{25, 50, 100, 123, 160, 200};
    send_run("cut after record ends in committed segments", 4, 250);
    record_marks = '{25, 50, 100, 123, 160, 200, 230};
    send_run("cut after committed record ends and one dropped", 2, 250);
    record_marks = '{3, 102};
    send_run("record end on a beat across the segment start", 4, 150);
    record_marks = '{50, 100, 180, 200};
    send_run("cut on a segment boundary", 4, 200);
    send_run("cut before the first byte", 4, 0);
    record_marks = '{23, 46, 69, 90};
    send_run("cut in the first segment, four record ends", 3, 95);

    // most record ends one segment can hold
    connection(1'b0, 16'd0, 6'd0, 1460);
    fill_payload(3000);
    for (int i = 0; i < 64; i++) record_marks.push_back(1461 + 23 * i);
    send_run("cut after 64 record ends", 4, 2915);

    connection(1'b1, 16'h3123, 6'd46, 536);
    fill_payload(2000);
    record_marks = '{200, 536, 600, 700, 1000};
    send_run("tagged, cut in segment 1", 3, 1050);

    connection(1'b1, 16'h0123, 6'd0, 1460);
    run_kind = 2'd2;
    fill_payload(1514);
    send_run("raw frame cut at byte 12", 4, 12);
    fixed_ends = 1'b0;

    connection(1'b0, 16'd0, 6'd0, 1460);
    fill_payload(3000);
    loss_left = 80;
    send_run("run offered while loss pending", 4);

    // random cuts and record ends
    for (int run = 0; run < 30; run++) begin
      connection({$random(seed)} % 2, $random(seed), $random(seed), 1 + {$random(seed)} % 1460);
      if ({$random(seed)} % 4 == 0) run_kind = 2'd1;
      fill_payload(1 + {$random(seed)} % (run_mss > 133 ? 4000 : 30 * int'(run_mss)));
      send_run($sformatf("cut run %0d (MSS %0d, %0d bytes)", run, run_mss, payload_length),
               {$random(seed)} % 2 ? 4 : 3, {$random(seed)} % payload_length);
    end

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
