// Unit testbench for the SPI flash controller, against the interface document
`timescale 1ns / 1ps

module tb_flash_spi;
  localparam real CLOCK_PERIOD = 20.0;
  localparam real FLASH_DELAY  = 8.0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CLOCK_PERIOD / 2) clk = !clk;

  logic        command_valid = 1'b0;
  logic [7:0]  command_opcode = '0;
  logic [8:0]  command_length = '0;
  logic [23:0] command_address = '0;
  logic [5:0]  command_words = '0;
  logic        word_open = 1'b1, word_valid = 1'b0, word_ready;
  logic [63:0] word_data = '0;
  logic        result_valid, result_ready = 1'b1, result_read, result_invalid, result_protected, result_aborted;
  logic [63:0] result_data;
  logic        sck, csn, mosi, miso, miso_register;

  flash_spi dut (
    .clk             (clk),
    .rst             (rst),
    .command_valid   (command_valid),
    .command_opcode  (command_opcode),
    .command_length  (command_length),
    .command_address (command_address),
    .command_words   (command_words),
    .word_open       (word_open),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_read     (result_read),
    .result_invalid  (result_invalid),
    .result_protected(result_protected),
    .result_aborted  (result_aborted),
    .result_data     (result_data),
    .sck             (sck),
    .csn             (csn),
    .mosi            (mosi),
    .miso            (miso_register)
  );

  // input register as in the management block
  always @(posedge clk)
    miso_register <= miso;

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

  // program words offered to the controller
  logic [63:0] words [$];
  bit          words_held = 1'b0;

  // offered on the falling edge, so the rising edge sees settled values
  always @(negedge clk) begin
    word_valid = word_open && !words_held && words.size() > 0;
    if (words.size() > 0)
      word_data = words[0];
  end

  always @(posedge clk)
    if (word_valid && word_ready)
      void'(words.pop_front());

  // Flash model: mode 0, WEL, page wrap on program. Only a 128 KB window from the update
  // base holds data; the rest reads as erased and takes no writes.
  localparam int WINDOW_BASE = 24'h400000;
  localparam int WINDOW_SIZE = 131072;

  logic [7:0]  memory [0:WINDOW_SIZE - 1];
  int          window_errors = 0;
  bit          write_enabled = 1'b0;
  int          timing_errors = 0, protocol_errors = 0, selections = 0;
  real         last_rise = -1.0e9, last_fall = -1.0e9, last_deselect = -1.0e9, last_select = -1.0e9;
  real         last_mosi = -1.0e9;
  logic [7:0]  received [$];
  logic [7:0]  shift_in, shift_out;
  int          bit_count;
  logic [7:0]  last_opcode;
  logic [23:0] last_address;
  int          last_bytes;

  initial
    for (int index = 0; index < WINDOW_SIZE; index++)
      memory[index] = 8'hFF;

  function automatic logic [7:0] peek(input int address);
    if (address >= WINDOW_BASE && address < WINDOW_BASE + WINDOW_SIZE)
      return memory[address - WINDOW_BASE];
    return 8'hFF;
  endfunction

  task automatic poke(input int address, input logic [7:0] value);
    if (address >= WINDOW_BASE && address < WINDOW_BASE + WINDOW_SIZE)
      memory[address - WINDOW_BASE] = value;
    else if (value != 8'hFF)
      window_errors++;
  endtask

  function automatic logic [7:0] reply_byte(input int index);
    int address;
    case (received[0])
      8'h9F:   return index == 1 ? 8'hEF : index == 2 ? 8'h40 : index == 3 ? 8'h18 : 8'h00;
      8'h05:   return {6'd0, write_enabled, 1'b0};
      8'h03: begin
        address = {received[1], received[2], received[3]};
        return peek(address + index - 4);
      end
      default: return 8'h00;
    endcase
  endfunction

  always @(negedge csn) begin
    selections++;
    if ($realtime - last_deselect < 160.0) begin
      timing_errors++;
      $display("FAIL CSN high for %0.1f ns at %0t", $realtime - last_deselect, $time);
    end
    if (sck !== 1'b0) begin
      protocol_errors++;
      $display("FAIL clock not low at select, %0t", $time);
    end
    last_select = $realtime;
    received.delete();
    bit_count = 0;
    miso = 1'bz;
  end

  always @(posedge sck) if (!csn) begin
    if ($realtime - last_select < 40.0) begin
      timing_errors++;
      $display("FAIL first clock rise %0.1f ns after select at %0t", $realtime - last_select, $time);
    end
    if (bit_count > 0 && $realtime - last_rise < 80.0) begin
      timing_errors++;
      $display("FAIL SCK period %0.1f ns at %0t", $realtime - last_rise, $time);
    end
    if ($realtime - last_fall < 40.0 && bit_count > 0) begin
      timing_errors++;
      $display("FAIL SCK low for %0.1f ns at %0t", $realtime - last_fall, $time);
    end
    if ($realtime - last_mosi < 40.0) begin
      timing_errors++;
      $display("FAIL MOSI setup %0.1f ns at %0t", $realtime - last_mosi, $time);
    end
    last_rise = $realtime;
    shift_in  = {shift_in[6:0], mosi};
    bit_count++;
    if (bit_count % 8 == 0)
      received.push_back(shift_in);
  end

  always @(negedge sck) if (!csn) begin
    if ($realtime - last_rise < 40.0) begin
      timing_errors++;
      $display("FAIL SCK high for %0.1f ns at %0t", $realtime - last_rise, $time);
    end
    last_fall = $realtime;
    if (bit_count % 8 == 0)
      shift_out = reply_byte(bit_count / 8);
    miso <= #(FLASH_DELAY) shift_out[7 - bit_count % 8];
  end

  always @(mosi) begin
    if (!csn && $realtime - last_rise < 20.0) begin
      timing_errors++;
      $display("FAIL MOSI hold %0.1f ns at %0t", $realtime - last_rise, $time);
    end
    last_mosi = $realtime;
  end

  always @(posedge csn) if (last_select >= 0.0) begin
    int address;
    last_deselect = $realtime;
    if ($realtime - last_rise < 80.0) begin
      timing_errors++;
      $display("FAIL CSN rose %0.1f ns after the last clock rise at %0t", $realtime - last_rise, $time);
    end
    if (bit_count % 8 != 0) begin
      protocol_errors++;
      $display("FAIL %0d bits in a command at %0t", bit_count, $time);
    end
    last_opcode = received.size() > 0 ? received[0] : 8'h00;
    last_bytes  = received.size();
    last_address = received.size() >= 4 ? {received[1], received[2], received[3]} : 24'h0;
    address = last_address;
    case (last_opcode)
      8'h06: write_enabled = 1'b1;
      8'h04: write_enabled = 1'b0;
      8'h02: begin
        if (!write_enabled) begin
          protocol_errors++;
          $display("FAIL program without write enable at %0t", $time);
        end
        for (int index = 4; index < received.size(); index++)
          poke({address[23:8], 8'(address + index - 4)}, peek({address[23:8], 8'(address + index - 4)}) & received[index]);
        write_enabled = 1'b0;
      end
      8'h20, 8'hD8: begin
        if (!write_enabled) begin
          protocol_errors++;
          $display("FAIL erase without write enable at %0t", $time);
        end
        for (int index = 0; index < (last_opcode == 8'h20 ? 4096 : 65536); index++)
          poke((last_opcode == 8'h20 ? address & ~4095 : address & ~65535) + index, 8'hFF);
        write_enabled = 1'b0;
      end
      default: ;
    endcase
    miso = 1'bz;
  end

  // every result, to see the one that follows a reset
  int results = 0;
  bit first_aborted = 1'b0;

  always @(posedge clk)
    if (result_valid && !rst) begin
      if (results == 0)
        first_aborted = result_aborted && !result_read && !result_invalid && !result_protected;
      results++;
    end

  // commands
  bit          got_read, got_invalid, got_protected, got_aborted;
  logic [63:0] got_data;

  task automatic run(input logic [7:0] opcode, input int length, input logic [23:0] address, input int queued);
    @(posedge clk);
    command_valid   <= 1'b1;
    command_opcode  <= opcode;
    command_length  <= 9'(length);
    command_address <= address;
    command_words   <= 6'(queued);
    @(posedge clk);
    command_valid <= 1'b0;
    fork
      begin
        do @(posedge clk); while (!result_valid);
        got_read      = result_read;
        got_invalid   = result_invalid;
        got_protected = result_protected;
        got_aborted   = result_aborted;
        got_data      = result_data;
      end
      begin
        #1_000_000;
        $display("FAIL no result for opcode %02x", opcode);
        failed++;
      end
    join_any
    disable fork;
  endtask

  task automatic queue_bytes(input int first, input int count);
    logic [63:0] word;
    for (int index = 0; index < count; index += 8) begin
      word = '0;
      for (int offset = 0; offset < 8; offset++)
        word[8 * (7 - offset) +: 8] = 8'(first + index + offset);
      words.push_back(word);
    end
  endtask

  function automatic bit memory_holds(input int address, input int first, input int count);
    for (int index = 0; index < count; index++)
      if (peek(address + index) != 8'(first + index))
        return 1'b0;
    return 1'b1;
  endfunction

  int selections_before;
  real started_at;
  bit all_match;

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    check(csn && !sck, "idle after reset");
    check(results == 1 && first_aborted, $sformatf("one aborted result after reset (%0d results)", results));

    // identification and status
    run(8'h9F, 3, 24'h0, 0);
    check(got_read && !got_invalid && !got_protected && !got_aborted && got_data == 64'hEF4018_0000000000 &&
          last_opcode == 8'h9F && last_bytes == 4, "JEDEC ID, 3 bytes");
    run(8'h06, 0, 24'h0, 0);
    run(8'h05, 1, 24'h0, 0);
    check(got_data == 64'h02_00000000000000 && last_bytes == 2, "write enable sets WEL");
    run(8'h04, 0, 24'h0, 0);
    run(8'h05, 2, 24'h0, 0);
    check(got_data == 64'h0000_000000000000 && last_bytes == 3, "write disable clears WEL, two status bytes");

    // erase, program a whole page and read it back
    poke(24'h400010, 8'h00);
    run(8'h06, 0, 24'h0, 0);
    run(8'hD8, 0, 24'h400000, 0);
    check(!got_read && !got_invalid && !got_protected && last_opcode == 8'hD8 && last_address == 24'h400000 &&
          last_bytes == 4 && peek(24'h400010) == 8'hFF, "64 KB erase at the update base");
    queue_bytes(8'h10, 256);
    run(8'h06, 0, 24'h0, 0);
    run(8'h02, 256, 24'h400000, 32);
    check(last_bytes == 260 && memory_holds(24'h400000, 8'h10, 256) && words.size() == 0,
          "page program of 256 bytes from 32 words");
    run(8'h03, 8, 24'h4000F8, 0);
    check(got_read && got_data == 64'h08090A0B0C0D0E0F && last_bytes == 12, "read of 8 bytes");
    run(8'h03, 5, 24'h400003, 0);
    check(got_data == 64'h1314151617_000000, "read of 5 bytes, the rest zero");

    // a second word that arrives late stretches the clock
    queue_bytes(8'h80, 13);
    words_held = 1'b0;
    fork
      begin
        while (words.size() != 1)
          @(posedge clk);
        words_held = 1'b1;
        #8_000;
        words_held = 1'b0;
      end
    join_none
    run(8'h06, 0, 24'h0, 0);
    started_at = $realtime;
    run(8'h02, 13, 24'h400200, 2);
    check(memory_holds(24'h400200, 8'h80, 13) && peek(24'h40020D) == 8'hFF && words.size() == 0 &&
          $realtime - started_at > 12_500.0,
          $sformatf("program of 13 bytes stretched to %0.1f us by a late second word",
                    ($realtime - started_at) / 1000.0));

    // a first word that comes within the wait is taken
    queue_bytes(8'hA0, 8);
    words_held = 1'b1;
    run(8'h06, 0, 24'h0, 0);
    fork
      begin
        #400;
        words_held = 1'b0;
      end
    join_none
    run(8'h02, 8, 24'h400280, 1);
    check(!got_aborted && memory_holds(24'h400280, 8'hA0, 8) && words.size() == 0,
          "program whose first word comes 400 ns after the command");

    // A command whose words a reset emptied completes aborted, and the flash sees nothing
    selections_before = selections;
    words.delete();
    started_at = $realtime;
    run(8'h02, 16, 24'h400400, 2);
    check(got_aborted && !got_invalid && !got_protected && !got_read && selections == selections_before &&
          $realtime - started_at < 1_100.0,
          $sformatf("program without its words aborted after %0.0f ns, CSN high", $realtime - started_at));
    run(8'h02, 9, 24'h400400, 1);
    check(got_aborted && got_invalid && !got_protected && selections == selections_before,
          "refused program without its word reports invalid and aborted");
    run(8'h02, 8, 24'h3FFFF8, 1);
    check(got_aborted && got_protected && !got_invalid && selections == selections_before,
          "protected program without its word reports protected and aborted");
    word_open = 1'b0;
    fork
      begin
        #300;
        word_open = 1'b1;
      end
    join_none
    run(8'h02, 8, 24'h400400, 1);
    check(got_aborted && selections == selections_before && csn,
          "program that finds the queue closed aborted, CSN high");
    repeat (20) @(posedge clk);
    run(8'h05, 1, 24'h0, 0);
    check(got_read && !got_aborted && selections == selections_before + 1, "next command runs");

    // protected region
    selections_before = selections;
    queue_bytes(8'h00, 8);
    run(8'h02, 8, 24'h3FFFF8, 1);
    check(got_protected && !got_invalid && selections == selections_before && words.size() == 0,
          "program below the update base refused, word discarded, CSN high");
    run(8'hD8, 0, 24'h000000, 0);
    check(got_protected && selections == selections_before, "64 KB erase of the golden base refused");
    run(8'h20, 0, 24'hFF0000, 0);
    check(got_protected && selections == selections_before, "4 KB erase of the jump sector refused");
    run(8'hD8, 0, 24'hFFFFFF, 0);
    check(got_protected && selections == selections_before, "64 KB erase at the last address refused");
    queue_bytes(8'h00, 16);
    run(8'h02, 16, 24'hFF0100, 2);
    check(got_protected && selections == selections_before && words.size() == 0, "program in the jump sector refused");
    run(8'h03, 4, 24'h000000, 0);
    check(got_read && !got_protected && selections == selections_before + 1, "read of the golden region allowed");
    run(8'h06, 0, 24'h0, 0);
    run(8'h20, 0, 24'hFEF000, 0);
    check(!got_protected && last_opcode == 8'h20 && last_address == 24'hFEF000, "4 KB erase just below the jump sector");

    // malformed commands
    selections_before = selections;
    run(8'h01, 0, 24'h0, 0);
    check(got_invalid && !got_protected && !got_read, "status register write refused");
    run(8'h03, 0, 24'h400000, 0);
    check(got_invalid, "read of zero bytes refused");
    run(8'h03, 9, 24'h400000, 0);
    check(got_invalid, "read of nine bytes refused");
    run(8'h06, 1, 24'h0, 0);
    check(got_invalid, "write enable with a length refused");
    queue_bytes(8'h00, 16);
    run(8'h02, 9, 24'h400000, 1);
    check(got_invalid && words.size() == 1, "program with too few words refused, one word discarded");
    words.delete();
    queue_bytes(8'h00, 8);
    run(8'h05, 1, 24'h0, 1);
    check(got_invalid && words.size() == 0, "read status with a word queued refused, word discarded");
    run(8'h02, 300, 24'h000000, 0);
    check(got_invalid && !got_protected, "invalid wins over protected");
    check(selections == selections_before, "no command reached the flash");

    // queue reset while a program waits for its second word
    queue_bytes(8'h40, 8);
    words_held = 1'b0;
    fork
      begin
        #6_000;
        word_open = 1'b0;
        #200;
        word_open = 1'b1;
      end
    join_none
    run(8'h06, 0, 24'h0, 0);
    run(8'h02, 16, 24'h400300, 2);
    check(!got_read && got_aborted && csn && memory_holds(24'h400300, 8'h40, 8) && peek(24'h400308) == 8'hFF,
          "program cut short when the word queue resets");
    repeat (20) @(posedge clk);
    run(8'h9F, 1, 24'h0, 0);
    check(got_data == 64'hEF00000000000000 && !got_aborted, "next command runs");

    check(timing_errors == 0, "SPI timing at the pins");
    check(protocol_errors == 0 && window_errors == 0, "flash model saw well-formed commands");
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
