// Unit testbench for the clause 22 MDIO master, against the interface document
`timescale 1ns / 1ps

module tb_mdio_master;
  localparam int  POLL_CYCLES   = 6400;
  localparam real CLOCK_PERIOD  = 20.0;
  // The interface allows a PHY up to 300 ns from MDC rise to its output.
  localparam real PHY_DELAY     = 300.0;
  localparam real POLL_LIMIT_NS = 180_000.0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic poll_enable = 1'b0;

  always #(CLOCK_PERIOD / 2) clk = !clk;

  logic        command_valid = 1'b0, command_read = 1'b0;
  logic [4:0]  command_phy = '0, command_register = '0;
  logic [15:0] command_data = '0;
  logic        result_valid, result_no_answer;
  logic [15:0] result_data;
  logic [1:0]  link_polled, poll_lost;
  logic        mdc, mdio_out, mdio_enable, mdio_in;

  mdio_master #(.POLL_CYCLES(POLL_CYCLES)) dut (
    .clk             (clk),
    .rst             (rst),
    .poll_enable     (poll_enable),
    .command_valid   (command_valid),
    .command_read    (command_read),
    .command_phy     (command_phy),
    .command_register(command_register),
    .command_data    (command_data),
    .result_valid    (result_valid),
    .result_no_answer(result_no_answer),
    .result_data     (result_data),
    .link_polled     (link_polled),
    .poll_lost       (poll_lost),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_enable     (mdio_enable),
    .mdio_in         (mdio_in)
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

  // I/O cells as in the management block: one output register, enable copy, two input stages
  logic mdc_pin = 1'b0, out_pin = 1'b1, drive_pin = 1'b0, capture = 1'b1, captured = 1'b1;
  tri1  mdio_bus;
  logic phy_drive = 1'b0, phy_value = 1'b1;

  always @(posedge clk) begin
    mdc_pin   <= mdc;
    out_pin   <= mdio_out;
    drive_pin <= mdio_enable;
    capture   <= mdio_bus;
    captured  <= capture;
  end

  assign mdio_in  = captured;
  assign mdio_bus = drive_pin ? out_pin : 1'bz;
  assign mdio_bus = phy_drive ? phy_value : 1'bz;

  // pin timing checks, off from a reset until 1 us after it, because a reset may cut MDC
  bit   checking = 1'b0;
  int   timing_errors = 0;

  always @(posedge clk)
    if (rst)
      checking <= 1'b0;
    else if (!checking)
      checking <= #1000 1'b1;
  real  last_rise = -1.0e9, last_fall = -1.0e9, last_change = -1.0e9;

  always @(posedge mdc_pin) begin
    if (checking && $realtime - last_rise < 400.0 - 0.01) begin
      timing_errors++;
      $display("FAIL MDC period %0.1f ns at %0t", $realtime - last_rise, $time);
    end
    if (checking && $realtime - last_fall < 160.0) begin
      timing_errors++;
      $display("FAIL MDC low for %0.1f ns at %0t", $realtime - last_fall, $time);
    end
    if (checking && drive_pin && $realtime - last_change < 10.0) begin
      timing_errors++;
      $display("FAIL MDIO setup %0.1f ns at %0t", $realtime - last_change, $time);
    end
    last_rise = $realtime;
  end

  always @(negedge mdc_pin) begin
    if (checking && $realtime - last_rise < 160.0) begin
      timing_errors++;
      $display("FAIL MDC high for %0.1f ns at %0t", $realtime - last_rise, $time);
    end
    last_fall = $realtime;
  end

  always @(out_pin, drive_pin) begin
    last_change = $realtime;
    if (checking && $realtime - last_fall != 20.0) begin
      timing_errors++;
      $display("FAIL MDIO changed %0.1f ns after MDC fell at %0t", $realtime - last_fall, $time);
    end
    if (checking && (drive_pin || out_pin !== 1'b1) && $realtime - last_rise < 10.0) begin
      timing_errors++;
      $display("FAIL MDIO hold %0.1f ns at %0t", $realtime - last_rise, $time);
    end
  end

  always @(posedge clk)
    if (drive_pin && phy_drive) begin
      timing_errors++;
      $display("FAIL MDIO driven by both ends at %0t", $time);
    end

  // PHY model: addresses 1 and 2, BMSR link status latching low. A silent PHY ignores
  // every frame, so the pull-up leaves the turnaround bit high.
  logic [15:0] registers [1:2][0:31];
  bit          silent [1:2];
  int          missed_seen [1:2];
  bit          link_now [1:2];
  bit          link_latch [1:2];
  real         last_poll [1:2];
  real         longest_gap [1:2];
  int          poll_count [1:2];
  int          frame_errors = 0;

  initial begin
    for (int phy = 1; phy <= 2; phy++) begin
      for (int index = 0; index < 32; index++)
        registers[phy][index] = 16'(phy * 256 + index);
      registers[phy][2] = 16'h001C;
      registers[phy][3] = 16'hC910 + 16'(phy);
      silent[phy]      = 1'b0;
      missed_seen[phy] = 0;
      link_now[phy]    = 1'b1;
      link_latch[phy]  = 1'b1;
      last_poll[phy]   = -1.0;
      longest_gap[phy] = 0.0;
      poll_count[phy]  = 0;
    end
  end

  task automatic set_link(input int phy, input bit up);
    link_now[phy] = up;
    if (!up)
      link_latch[phy] = 1'b0;
  endtask

  function automatic logic [15:0] read_register(input int phy, input int index);
    logic [15:0] value;
    if (index == 1) begin
      value = 16'h7949 | (16'(link_latch[phy]) << 2);
      link_latch[phy] = link_now[phy];
      if (last_poll[phy] >= 0.0 && $realtime - last_poll[phy] > longest_gap[phy])
        longest_gap[phy] = $realtime - last_poll[phy];
      last_poll[phy] = $realtime;
      poll_count[phy]++;
    end else begin
      value = registers[phy][index];
    end
    return value;
  endfunction

  // clause 22 receiver, one bit per MDC rise
  int          ones = 0, count = 0;
  bit          in_frame = 0;
  logic [12:0] header;
  logic [17:0] tail;
  logic [15:0] reply;
  int          reply_phy;
  bit          replying = 1'b0;

  task automatic phy_output(input logic value, input bit drive);
    fork
      begin
        #(PHY_DELAY);
        phy_drive = drive;
        phy_value = value;
      end
    join_none
  endtask

  always @(posedge mdc_pin) begin
    logic sample;
    sample = mdio_bus;
    if (!in_frame) begin
      if (sample === 1'b1)
        ones++;
      else if (sample === 1'b0) begin
        if (ones >= 32) begin
          in_frame = 1;
          count    = 1;
          header   = '0;
        end else if (ones > 0) begin
          frame_errors++;
          $display("FAIL frame start after %0d preamble ones at %0t", ones, $time);
        end
        ones = 0;
      end
    end else begin
      count++;
      if (count <= 14)
        header = {header[11:0], sample};
      if (count == 14) begin
        if (header[12] !== 1'b1) begin
          frame_errors++;
          $display("FAIL start bits at %0t", $time);
        end
        tail = '0;
      end
      // header: second start bit, op, PHY, register
      if (count == 15 && header[11:10] == 2'b10 && (header[9:5] == 5'd1 || header[9:5] == 5'd2) &&
          silent[header[9:5]])
        missed_seen[header[9:5]]++;
      if (count == 15)
        replying = header[11:10] == 2'b10 && (header[9:5] == 5'd1 || header[9:5] == 5'd2) &&
                   !silent[header[9:5]];
      if (count == 15 && replying) begin
        reply_phy = header[9:5];
        reply = read_register(reply_phy, header[4:0]);
        phy_output(1'b0, 1'b1);
      end
      if (count >= 16 && count <= 31 && replying)
        phy_output(reply[31 - count], 1'b1);
      if (count == 32 && header[11:10] == 2'b10)
        phy_output(1'b1, 1'b0);
      if (count > 14)
        tail = {tail[16:0], sample};
      if (count == 32) begin
        if (header[11:10] == 2'b01) begin
          if (tail[17:16] !== 2'b10) begin
            frame_errors++;
            $display("FAIL write turnaround %b at %0t", tail[17:16], $time);
          end
          if ((header[9:5] == 5'd1 || header[9:5] == 5'd2) && !silent[header[9:5]])
            registers[header[9:5]][header[4:0]] = tail[15:0];
        end else if (header[11:10] != 2'b10) begin
          frame_errors++;
          $display("FAIL op %b at %0t", header[11:10], $time);
        end
        in_frame = 0;
        ones     = 0;
      end
    end
  end

  // host commands
  task automatic command(input bit read, input int phy, input int index, input logic [15:0] data,
                         output bit no_answer, output logic [15:0] value);
    @(posedge clk);
    command_valid    <= 1'b1;
    command_read     <= read;
    command_phy      <= 5'(phy);
    command_register <= 5'(index);
    command_data     <= data;
    @(posedge clk);
    command_valid <= 1'b0;
    fork
      begin
        do @(posedge clk); while (!result_valid);
        no_answer = result_no_answer;
        value     = result_data;
      end
      begin
        #200_000;
        $display("FAIL no result for PHY %0d register %0d", phy, index);
        failed++;
      end
    join_any
    disable fork;
  endtask

  int results = 0;
  bit first_no_answer = 1'b0;
  int losses [2] = '{0, 0};

  always @(posedge clk)
    if (!rst)
      for (int phy = 0; phy < 2; phy++)
        if (poll_lost[phy] === 1'b1)
          losses[phy]++;

  always @(posedge clk)
    if (result_valid && !rst) begin
      if (results == 0)
        first_no_answer = result_no_answer && result_data == 16'hFFFF;
      results++;
    end

  bit          no_answer;
  logic [15:0] value;
  real         down_at;
  int          polls_before, missed_before;
  bit          stayed_up;

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // no poll and no frame before the PHY reset is released
    repeat (POLL_CYCLES * 2) @(posedge clk);
    check(poll_count[1] == 0 && poll_count[2] == 0 && !drive_pin && link_polled == 2'b11,
          "quiet until polling is enabled, link taken as up");
    check(results == 1 && first_no_answer, "one no-answer result after reset");
    poll_enable <= 1'b1;

    command(1'b0, 1, 16, 16'hA55A, no_answer, value);
    check(registers[1][16] == 16'hA55A && !no_answer, "write PHY 1 register 16");
    command(1'b1, 1, 16, 16'h0000, no_answer, value);
    check(value == 16'hA55A && !no_answer, "read PHY 1 register 16 back");
    command(1'b0, 2, 31, 16'h0F0F, no_answer, value);
    command(1'b1, 2, 31, 16'h0000, no_answer, value);
    check(value == 16'h0F0F && registers[1][31] == 16'h011F, "write and read PHY 2 register 31, PHY 1 untouched");
    command(1'b1, 2, 3, 16'h0000, no_answer, value);
    check(value == 16'hC912 && !no_answer, "read PHY 2 identifier");
    command(1'b1, 7, 1, 16'h0000, no_answer, value);
    check(no_answer && value == 16'hFFFF, "read of an absent PHY reports no answer");
    command(1'b0, 7, 0, 16'h1234, no_answer, value);
    check(!no_answer, "write to an absent PHY has no answer bit");

    // link loss through the latched bit
    #(300_000);
    check(link_polled == 2'b11 && poll_count[1] > 0 && poll_count[2] > 0, "polls find both links up");
    set_link(1, 1'b0);
    down_at = $realtime;
    wait (link_polled[0] == 1'b0);
    check($realtime - down_at <= POLL_LIMIT_NS + 26_000.0 && link_polled[1], "link loss of PHY 1 seen by the poll");
    set_link(1, 1'b1);
    #(POLL_LIMIT_NS);
    check(link_polled[0] == 1'b0, "first read after recovery still reports the latched loss");
    #(2 * POLL_LIMIT_NS);
    check(link_polled == 2'b11, "second read after recovery reports the link up");

    // a flap between two polls still counts
    wait (poll_count[2] > 0);
    polls_before = poll_count[2];
    wait (poll_count[2] == polls_before + 1);
    #(20_000);
    set_link(2, 1'b0);
    #(5_000);
    set_link(2, 1'b1);
    wait (link_polled[1] == 1'b0);
    check(1'b1, "short flap of PHY 2 seen");
    #(2 * POLL_LIMIT_NS);
    check(link_polled == 2'b11, "link up again after the flap");

    // a host command between polls is not starved and polls keep their period
    for (int round = 0; round < 8; round++) begin
      command(1'b1, 1 + round % 2, 2, 16'h0000, no_answer, value);
      check(value == 16'h001C, $sformatf("back-to-back read %0d", round));
    end
    #(400_000);
    check(longest_gap[1] <= POLL_LIMIT_NS && longest_gap[2] <= POLL_LIMIT_NS,
          $sformatf("poll gaps %0.1f and %0.1f us within 180 us", longest_gap[1] / 1000.0, longest_gap[2] / 1000.0));

    // A silence that covers at most two turnaround bits leaves the link alone
    polls_before = poll_count[1];
    wait (poll_count[1] == polls_before + 1);
    #(20_000);
    silent[1] = 1'b1;
    stayed_up = 1'b1;
    fork
      begin
        #(140_000);
        silent[1] = 1'b0;
      end
      begin
        repeat (140_000 / 20 + 1000) begin
          @(posedge clk);
          if (link_polled != 2'b11)
            stayed_up = 1'b0;
        end
      end
    join
    check(stayed_up && losses[0] == 0 && missed_seen[1] >= 1 && missed_seen[1] <= 2,
          $sformatf("silence of 140 us (%0d missed polls) keeps the link", missed_seen[1]));

    // Three missed polls take the link down and count one loss
    polls_before = poll_count[1];
    wait (poll_count[1] == polls_before + 1);
    #(20_000);
    silent[1] = 1'b1;
    down_at = $realtime;
    missed_before = missed_seen[1];
    fork
      wait (link_polled[0] == 1'b0);
      #(700_000);
    join_any
    disable fork;
    check(link_polled == 2'b10 && missed_seen[1] == missed_before + 3,
          $sformatf("third missed poll takes PHY 1 down (%0d missed)", missed_seen[1] - missed_before));
    check($realtime - down_at <= 548_000.0 && $realtime - down_at >= 159_000.0,
          $sformatf("link down %0.1f us after the silence began", ($realtime - down_at) / 1000.0));
    repeat (4) @(posedge clk);
    check(losses[0] == 1 && losses[1] == 0, $sformatf("one loss counted (%0d, %0d)", losses[0], losses[1]));
    command(1'b1, 1, 2, 16'h0000, no_answer, value);
    check(no_answer && value == 16'hFFFF, "host read of the silent PHY reports no answer");
    #(400_000);
    check(link_polled == 2'b10 && losses[0] == 1 && losses[1] == 0,
          $sformatf("further missed polls count nothing (%0d missed, %0d losses)",
                    missed_seen[1] - missed_before, losses[0]));

    // The first answered poll that reads the link up brings it back
    silent[1] = 1'b0;
    down_at = $realtime;
    fork
      wait (link_polled[0] == 1'b1);
      #(300_000);
    join_any
    disable fork;
    check(link_polled == 2'b11 && $realtime - down_at <= 206_000.0,
          $sformatf("link back %0.1f us after the PHY answers again", ($realtime - down_at) / 1000.0));

    // A silence after a poll that read the link down counts nothing
    set_link(1, 1'b0);
    wait (link_polled[0] == 1'b0);
    silent[1] = 1'b1;
    missed_before = missed_seen[1];
    wait (missed_seen[1] == missed_before + 4);
    #(30_000);
    check(link_polled[0] == 1'b0 && losses[0] == 1, "silence with the link already down counts nothing");
    silent[1] = 1'b0;
    set_link(1, 1'b1);
    #(2 * POLL_LIMIT_NS + 26_000.0);
    check(link_polled == 2'b11 && losses[0] == 1, "link up again once PHY 1 answers");

    // A reset restarts the count of missed polls, and the next loss counts again
    polls_before = poll_count[2];
    wait (poll_count[2] == polls_before + 1);
    #(20_000);
    silent[2] = 1'b1;
    missed_before = missed_seen[2];
    wait (missed_seen[2] == missed_before + 2);
    #(30_000);
    check(link_polled == 2'b11 && losses[1] == 0, "two missed polls of PHY 2 keep its link");
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    missed_before = missed_seen[2];
    wait (missed_seen[2] == missed_before + 2);
    #(30_000);
    check(link_polled == 2'b11 && losses[1] == 0, "the reset restarts the count of missed polls");
    wait (missed_seen[2] == missed_before + 3);
    #(30_000);
    check(link_polled == 2'b01 && losses[1] == 1 && losses[0] == 1, "third missed poll after the reset counts PHY 2's loss");
    silent[2] = 1'b0;
    #(POLL_LIMIT_NS + 26_000.0);
    check(link_polled == 2'b11, "PHY 2 back after its silence");

    // a reset in mid-frame releases the bus and restarts
    command_valid    <= 1'b1;
    command_read     <= 1'b0;
    command_phy      <= 5'd1;
    command_register <= 5'd20;
    command_data     <= 16'h5555;
    @(posedge clk);
    command_valid <= 1'b0;
    #(10_000);
    @(negedge mdc_pin);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    check(!drive_pin && !mdc_pin, "reset releases MDIO and holds MDC low");
    results = 0;
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    check(results == 1 && first_no_answer, "one no-answer result after the reset in mid-frame");
    #(40_000);
    check(registers[1][20] == 16'h0114 && frame_errors == 0, "frame cut by the reset is not taken");
    #(300_000);
    command(1'b1, 1, 16, 16'h0000, no_answer, value);
    check(value == 16'hA55A, "commands work after the reset");

    check(frame_errors == 0, "every frame well formed");
    check(timing_errors == 0, "MDC and MDIO timing at the pins");
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
