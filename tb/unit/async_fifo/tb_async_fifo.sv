// async_fifo as host_if's completion FIFO: order, free count and one-sided resets on drifting clocks
`timescale 1ns / 1fs

module tb_async_fifo;
  // completions instance of host_if
  localparam int WIDTH     = 192;
  localparam int ADDR_BITS = 4;
  localparam int DEPTH     = 2 ** ADDR_BITS;

  localparam int RESETS   = 1000;
  localparam int ENTRIES  = 65536;
  localparam int LAG      = 6;
  localparam int REOPEN   = 100;
  localparam int HELD     = 8;
  localparam int MESSAGES = 5;
  localparam int EPOCHS   = 4096;

  int seed = 1;

  // Writer on the core clock and reader on the host clock, as in host_if. Each half period
  // is drawn in whole picoseconds around a base that drifts by up to 3 %, and every reset
  // asserts half a picosecond off that grid, so no reset ever meets a clock edge.
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  int   wr_half = 5333, rd_half = 4000;

  always begin
    #(($urandom_range(wr_half + 40, wr_half - 40)) * 0.001);
    wr_clk = !wr_clk;
  end

  always begin
    #(($urandom_range(rd_half + 40, rd_half - 40)) * 0.001);
    rd_clk = !rd_clk;
  end

  always begin
    #2000;
    wr_half = $urandom_range(5493, 5173);
    rd_half = $urandom_range(4120, 3880);
  end

  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_valid = 1'b0, rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_open, wr_ready, rd_open, rd_valid;
  logic [ADDR_BITS:0] wr_taken;
  logic [WIDTH-1:0] rd_data;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .BLOCK(1'b0), .READ_REG(1'b1)) dut (
    .wr_clk, .wr_rst, .wr_open, .wr_valid, .wr_ready, .wr_data,
    .wr_commit(1'b1), .wr_rewind(1'b0), .wr_taken,
    .rd_clk, .rd_rst, .rd_open, .rd_valid, .rd_ready, .rd_data
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // The first few faults of each kind are printed with their time.
  int errors_data = 0, errors_order = 0, errors_lost = 0, errors_stale = 0;
  int errors_ahead = 0, errors_behind = 0, errors_overfill = 0;
  int errors_write_own = 0, errors_read_own = 0, errors_write_other = 0, errors_read_other = 0;
  int errors_reopen = 0, errors_together = 0;

  task automatic fault(inout int count, input string text);
    if (count < MESSAGES)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    count++;
  endtask

  // Entries are numbered from 1 and carry their number above random bits. Each written
  // entry keeps the writer epoch it was taken in. An epoch starts whenever wr_open rises, so
  // every reset of either side ends one.
  logic [WIDTH-1:0] sent_data [ENTRIES];
  int               sent_epoch [ENTRIES];
  bit               sent_taken [ENTRIES];
  int               next_entry = 1, last_taken = 0, last_delivered = 0, delivered = 0;
  int               epoch = 0;
  int               pushed [EPOCHS];
  int               popped [EPOCHS];

  function automatic logic [WIDTH-1:0] entry_data(int number);
    logic [WIDTH-1:0] value;
    for (int word = 0; word < WIDTH / 32; word++)
      value[word * 32 +: 32] = $urandom;
    value[WIDTH-1 -: 32] = number;
    return value;
  endfunction

  // rates in percent, redrawn for each stretch of traffic
  int  write_rate = 100, read_rate = 100;
  bit  traffic = 1'b1;
  int  full_hits = 0, lost_to_reset = 0, dropped_by_writer = 0, dropped_by_reader = 0;

  // Each side's mark rises at its first edge in reset, when the RTL raises its request, and
  // the other side counts its own edges from there. Both change after the edge, so an edge
  // of the other clock at the same moment does not count, as in the synchronizer.
  bit writer_reset_mark = 1'b0, reader_reset_mark = 1'b0;
  int writer_resets = 0, reader_resets = 0;

  always @(posedge wr_clk) begin
    if (wr_rst && !writer_reset_mark) writer_resets <= writer_resets + 1;
    writer_reset_mark <= wr_rst;
  end

  always @(posedge rd_clk) begin
    if (rd_rst && !reader_reset_mark) reader_resets <= reader_resets + 1;
    reader_reset_mark <= rd_rst;
  end

  // transfers in the other side's reset alone
  bit      together = 1'b0;
  realtime writer_reset_time = 0.0, reader_reset_time = 0.0;
  logic    rd_rst_at_writer = 1'b1, wr_rst_at_reader = 1'b1;
  int      writes_in_reader_reset = 0, reads_in_writer_reset = 0;
  realtime writes_latest = 0.0, reads_latest = 0.0;

  // writer side
  logic wr_open_before = 1'b0, wr_rst_before = 1'b1;
  int   reader_reset_seen = 0;
  int   writer_edges_in_reader_reset = 0;
  int   closed_edges = 0;

  // Pops as the writer should see them: the reader's count as it stood one reader edge
  // after the pop, passed through LAG writer stages. The RTL needs three, so LAG leaves
  // three writer cycles of slack, and each stage carries its epoch.
  int   pop_snapshot = 0, pop_snapshot_epoch = 0;
  int   pop_stage [LAG], pop_stage_epoch [LAG];

  always @(posedge wr_clk) begin
    // epoch at the rise of wr_open
    if (wr_open && !wr_open_before) begin
      epoch++;
      pushed[epoch] = 0;
      popped[epoch] = 0;
    end

    // Either reset as the writer samples it, from its second edge. A port drop asserts both
    // sides at once, and then no write may pass. A reset of the reader alone reaches the
    // writer only through the request synchronizer, so the writes it takes then are counted.
    if (rd_rst && rd_rst_at_writer && wr_valid && wr_ready && !wr_rst) begin
      if (together) begin
        fault(errors_together, "write taken at the writer's second edge of a reset of both sides or later");
      end else begin
        writes_in_reader_reset++;
        if ($realtime - reader_reset_time > writes_latest) writes_latest = $realtime - reader_reset_time;
      end
    end
    rd_rst_at_writer <= rd_rst;

    // own reset: no write from its second edge
    if (wr_rst && wr_rst_before && wr_ready)
      fault(errors_write_own, "wr_ready high at the second writer edge of wr_rst or later");

    // reader's reset: no write once the writer has seen it through two stages
    if (reader_reset_mark && rd_rst) begin
      if (reader_reset_seen != reader_resets) begin
        reader_reset_seen = reader_resets;
        writer_edges_in_reader_reset = 0;
      end
      if (writer_edges_in_reader_reset >= 2 && wr_ready)
        fault(errors_write_other, $sformatf("wr_ready high at writer edge %0d after the reader's first edge in reset",
                                            writer_edges_in_reader_reset + 1));
      writer_edges_in_reader_reset++;
    end

    // write, or an offer given up by a writer in reset
    if (wr_valid && wr_ready) begin
      if (wr_rst) begin
        dropped_by_writer++;
      end else begin
        sent_taken[next_entry] = 1'b1;
        sent_epoch[next_entry] = epoch;
        last_taken = next_entry;
        pushed[epoch]++;
        if (pushed[epoch] - popped[epoch] > DEPTH)
          fault(errors_overfill, $sformatf("%0d entries outstanding in a FIFO of %0d",
                                           pushed[epoch] - popped[epoch], DEPTH));
        if (pushed[epoch] - popped[epoch] == DEPTH) full_hits++;
      end
      next_entry++;
      wr_valid <= 1'b0;
    end

    // writer's count of popped entries
    if (wr_open && !wr_rst) begin : count
      int lag, counted;
      lag = (popped[epoch] - int'(wr_taken)) & (2 * DEPTH - 1);
      counted = popped[epoch] - lag;
      if (lag > DEPTH || counted < 0)
        fault(errors_ahead, $sformatf("wr_taken %0d with %0d entries popped in this epoch", wr_taken, popped[epoch]));
      else if (pop_stage_epoch[LAG-1] == epoch && counted < pop_stage[LAG-1])
        fault(errors_behind, $sformatf("wr_taken %0d, but %0d entries were popped %0d writer edges ago",
                                       wr_taken, pop_stage[LAG-1], LAG));
    end
    for (int stage = LAG - 1; stage > 0; stage--) begin
      pop_stage[stage] <= pop_stage[stage - 1];
      pop_stage_epoch[stage] <= pop_stage_epoch[stage - 1];
    end
    pop_stage[0] <= pop_snapshot;
    pop_stage_epoch[0] <= pop_snapshot_epoch;

    // both sides in service soon after both resets end
    if (wr_rst || rd_rst || (wr_open && rd_open)) closed_edges = 0;
    else closed_edges++;
    if (closed_edges == REOPEN)
      fault(errors_reopen, $sformatf("FIFO not open %0d writer edges after both resets ended", REOPEN));

    // next offer, held until taken
    if (wr_rst) begin
      wr_valid <= 1'b0;
    end else if ((!wr_valid || wr_ready) && traffic && next_entry < ENTRIES && $urandom_range(99) < write_rate) begin
      sent_data[next_entry] = entry_data(next_entry);
      wr_valid <= 1'b1;
      wr_data <= sent_data[next_entry];
    end

    wr_open_before <= wr_open;
    wr_rst_before <= wr_rst;
  end

  // reader side
  logic rd_rst_before = 1'b1;
  int   writer_reset_seen = 0;
  int   reader_edges_in_writer_reset = 0;
  int   held_cycles = 0, held_long = 0;

  always @(posedge rd_clk) begin
    pop_snapshot <= popped[epoch];
    pop_snapshot_epoch <= epoch;

    if (wr_rst && wr_rst_at_reader && rd_valid && rd_ready && !rd_rst) begin
      if (together) begin
        fault(errors_together, "read taken at the reader's second edge of a reset of both sides or later");
      end else begin
        reads_in_writer_reset++;
        if ($realtime - writer_reset_time > reads_latest) reads_latest = $realtime - writer_reset_time;
      end
    end
    wr_rst_at_reader <= wr_rst;

    if (rd_rst && rd_rst_before && rd_valid)
      fault(errors_read_own, "rd_valid high at the second reader edge of rd_rst or later");

    if (writer_reset_mark && wr_rst) begin
      if (writer_reset_seen != writer_resets) begin
        writer_reset_seen = writer_resets;
        reader_edges_in_writer_reset = 0;
      end
      if (reader_edges_in_writer_reset >= 2 && rd_valid)
        fault(errors_read_other, $sformatf("rd_valid high at reader edge %0d after the writer's first edge in reset",
                                           reader_edges_in_writer_reset + 1));
      reader_edges_in_writer_reset++;
    end

    // entries held in the output register while the reader stalls
    if (rd_valid && !rd_ready && !rd_rst) held_cycles++;
    else held_cycles = 0;
    if (held_cycles == HELD) held_long++;

    if (rd_valid && rd_ready) begin
      if (rd_rst) begin
        dropped_by_reader++;
      end else begin : deliver
        int number;
        number = rd_data[WIDTH-1 -: 32];
        if (number <= 0 || number >= next_entry || !sent_taken[number]) begin
          fault(errors_data, $sformatf("entry %0d delivered, never written", number));
        end else if (rd_data != sent_data[number]) begin
          fault(errors_data, $sformatf("entry %0d delivered with other data", number));
        end else if (number <= last_delivered) begin
          fault(errors_order, $sformatf("entry %0d delivered after entry %0d", number, last_delivered));
        end else begin
          if (sent_epoch[number] != epoch)
            fault(errors_stale, $sformatf("entry %0d of epoch %0d delivered in epoch %0d", number,
                                          sent_epoch[number], epoch));
          for (int skipped = last_delivered + 1; skipped < number; skipped++)
            if (sent_taken[skipped]) begin
              if (sent_epoch[skipped] >= sent_epoch[number])
                fault(errors_lost, $sformatf("entry %0d lost with no reset before entry %0d", skipped, number));
              else
                lost_to_reset++;
            end
          last_delivered = number;
          delivered++;
          popped[sent_epoch[number]]++;
        end
      end
    end

    if (rd_rst) rd_ready <= 1'b0;
    else rd_ready <= $urandom_range(99) < read_rate;
    rd_rst_before <= rd_rst;
  end

  // Resets assert at any moment and release at their own clock's edge, like the reset
  // copies. Each is writer alone, reader alone, both at once as a port drop gives them, or
  // the second side asserting while the first is held. Short gaps put a reset into the
  // handshake of the one before.
  int resets_writer = 0, resets_reader = 0, resets_both = 0, resets_overlapping = 0;
  int resets_held = 0, resets_full = 0;

  task automatic assert_reset(input bit writer, input bit reader);
    #(($urandom_range(9999, 1)) * 0.001 + 0.0005);
    if (rd_valid && !rd_ready) resets_held++;
    if (!wr_ready && wr_valid && wr_open) resets_full++;
    if (writer) begin
      wr_rst = 1'b1;
      writer_reset_time = $realtime;
    end
    if (reader) begin
      rd_rst = 1'b1;
      reader_reset_time = $realtime;
    end
  endtask

  task automatic release_writer(input int edges);
    repeat (edges) @(posedge wr_clk);
    wr_rst <= 1'b0;
  endtask

  task automatic release_reader(input int edges);
    repeat (edges) @(posedge rd_clk);
    rd_rst <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int stage = 0; stage < LAG; stage++) begin
      pop_stage[stage] = 0;
      pop_stage_epoch[stage] = -1;
    end

    #100;
    @(posedge wr_clk) wr_rst <= 1'b0;
    @(posedge rd_clk) rd_rst <= 1'b0;

    for (int index = 0; index < RESETS; index++) begin
      // traffic between resets
      repeat ($urandom_range(4, 1)) begin
        case ($urandom_range(4))
          0: write_rate = 100;
          1: write_rate = 75;
          2: write_rate = 40;
          3: write_rate = 10;
          default: write_rate = 100;
        endcase
        case ($urandom_range(5))
          0: read_rate = 100;
          1: read_rate = 70;
          2: read_rate = 30;
          3: read_rate = 5;
          default: read_rate = 0;
        endcase
        if ($urandom_range(3) == 0) #($urandom_range(150, 20));
        else #($urandom_range(1500, 200));
      end

      case ($urandom_range(3))
        0: begin
          resets_writer++;
          assert_reset(1'b1, 1'b0);
          release_writer($urandom_range(40, 1));
        end
        1: begin
          resets_reader++;
          assert_reset(1'b0, 1'b1);
          release_reader($urandom_range(40, 1));
        end
        2: begin
          resets_both++;
          together = 1'b1;
          assert_reset(1'b1, 1'b1);
          fork
            release_writer($urandom_range(40, 1));
            release_reader($urandom_range(40, 1));
          join
          together = 1'b0;
        end
        default: begin
          resets_overlapping++;
          if ($urandom_range(1)) begin
            assert_reset(1'b1, 1'b0);
            #($urandom_range(60, 1));
            assert_reset(1'b0, 1'b1);
          end else begin
            assert_reset(1'b0, 1'b1);
            #($urandom_range(60, 1));
            assert_reset(1'b1, 1'b0);
          end
          fork
            release_writer($urandom_range(40, 1));
            release_reader($urandom_range(40, 1));
          join
        end
      endcase
    end

    // drain with the reader always ready
    write_rate = 100;
    read_rate = 100;
    #2000;
    traffic = 1'b0;
    #2000;

    check(errors_data == 0, $sformatf("every entry delivered is one written, with its own data (%0d faults)", errors_data));
    check(errors_order == 0, $sformatf("entries delivered in order and at most once (%0d faults)", errors_order));
    check(errors_lost == 0, $sformatf("no entry lost without a reset after its write (%0d faults)", errors_lost));
    check(errors_stale == 0, $sformatf("no entry of an earlier epoch delivered (%0d faults)", errors_stale));
    check(last_delivered == last_taken && pushed[epoch] == popped[epoch],
          $sformatf("every entry of the last epoch delivered (last written %0d, last delivered %0d, %0d of %0d)",
                    last_taken, last_delivered, popped[epoch], pushed[epoch]));
    check(errors_ahead == 0, $sformatf("wr_taken never counts an entry that was not popped (%0d faults)", errors_ahead));
    check(errors_behind == 0, $sformatf("wr_taken counts every pop within %0d writer edges (%0d faults)", LAG, errors_behind));
    check(wr_taken == (ADDR_BITS + 1)'(popped[epoch]),
          $sformatf("wr_taken %0d is the %0d entries popped at the end, modulo %0d", wr_taken, popped[epoch],
                    2 * DEPTH));
    check(errors_overfill == 0, $sformatf("never more than %0d entries outstanding (%0d faults)", DEPTH, errors_overfill));
    check(full_hits >= 100, $sformatf("%0d entries outstanding reached %0d times", DEPTH, full_hits));
    check(errors_write_own == 0 && errors_read_own == 0,
          $sformatf("no transfer from the second edge of a side's own reset (%0d writes, %0d reads)",
                    errors_write_own, errors_read_own));
    check(errors_write_other == 0 && errors_read_other == 0,
          $sformatf("no transfer from the third edge after the other side's first edge in reset (%0d writes, %0d reads)",
                    errors_write_other, errors_read_other));
    check(errors_together == 0,
          $sformatf("with both sides reset at once, no transfer from the second edge of either reset (%0d faults)",
                    errors_together));
    check(errors_reopen == 0, $sformatf("both sides open within %0d writer edges of the last release (%0d faults)",
                                        REOPEN, errors_reopen));
    check(resets_writer >= 60 && resets_reader >= 60 && resets_both >= 60 && resets_overlapping >= 60,
          $sformatf("resets: %0d writer, %0d reader, %0d both at once, %0d overlapping", resets_writer,
                    resets_reader, resets_both, resets_overlapping));
    check(held_long >= 100 && resets_held >= 20 && resets_full >= 20 && lost_to_reset >= 100,
          $sformatf("%0d stalls of %0d reader cycles with an entry in the output register, %0d resets with one there, %0d with the FIFO full, %0d entries lost to resets",
                    held_long, HELD, resets_held, resets_full, lost_to_reset));
    $display("%0d entries written, %0d delivered in %0d epochs, %0d offers dropped by the writer's reset, %0d pops by the reader's",
             next_entry - 1 - dropped_by_writer, delivered, epoch, dropped_by_writer, dropped_by_reader);
    $display("%0d writes taken in a reset of the reader alone from the writer's second edge in it, the latest %0.3f ns after the reset asserted",
             writes_in_reader_reset, writes_latest);
    $display("%0d reads taken in a reset of the writer alone from the reader's second edge in it, the latest %0.3f ns after the reset asserted",
             reads_in_writer_reset, reads_latest);
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL time-out, %0d entries delivered", last_delivered);
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
