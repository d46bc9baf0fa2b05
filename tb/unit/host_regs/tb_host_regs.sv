// Unit testbench for POLL_LOSSES in the register file, against the interface document
`timescale 1ns / 1ps

module tb_host_regs;
  localparam real CLOCK_PERIOD = 8.0;
  localparam logic [23:0] POLL_LOSSES = 24'h000024;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_rst = 1'b1;

  always #(CLOCK_PERIOD / 2) clk = !clk;

  logic        reg_read = 1'b0;
  logic [23:0] reg_address = '0;
  logic        read_valid, read_pop = 1'b0;
  logic [63:0] read_header, read_data;
  logic [3:0]  poll_loss_toggle = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  host_regs dut (
    .clk                (clk),
    .rst                (rst),
    .power_rst          (power_rst),
    .reg_write          (1'b0),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .message_address    (reg_address),
    .reg_tag            (8'h5A),
    .reg_data           (64'd0),
    .read_valid         (read_valid),
    .read_header        (read_header),
    .read_data          (read_data),
    .read_pop           (read_pop),
    .context_write      (),
    .context_conn       (),
    .context_word       (),
    .context_data       (),
    .cfg_accepted       (16'd0),
    .core_locked        (1'b1),
    .host_locked        (1'b1),
    .port_up            (4'd0),
    .rx_clock_present   (4'd0),
    .phy_link           (4'd0),
    .parity_fatal       (1'b0),
    .ecc_corrected      (32'd0),
    .ecc_uncorrected    (32'd0),
    .ecc_injected       (16'd0),
    .drain_timeout      (4'd0),
    .poll_loss_toggle   (poll_loss_toggle),
    .frames_sent        ('0),
    .rx_dropped         ('0),
    .port_mac           (),
    .scrub_enable       (),
    .inject_valid       (),
    .inject_ready       (1'b0),
    .inject_conn        (),
    .inject_word        (),
    .inject_first       (),
    .inject_second      (),
    .drop_request       (),
    .dropping           (),
    .mdio_command_valid (),
    .mdio_command_ready (2'b00),
    .mdio_command       (),
    .mdio_result_valid  (2'b00),
    .mdio_result        ('0),
    .flash_command_valid(),
    .flash_command_ready(1'b0),
    .flash_command      (),
    .flash_word_valid   (),
    .flash_word_ready   (1'b0),
    .flash_words_open   (1'b1),
    .flash_word         (),
    .flash_result_valid (1'b0),
    .flash_result       ('0),
    .reboot_request     (),
    .port_up_command    (),
    .irq                ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

  task automatic read_register(input logic [23:0] address, output logic [63:0] value);
    @(posedge clk);
    reg_read    <= 1'b1;
    reg_address <= address;
    @(posedge clk);
    reg_read <= 1'b0;
    fork
      begin
        do @(posedge clk); while (!read_valid);
        value = read_data;
        read_pop <= 1'b1;
        @(posedge clk);
        read_pop <= 1'b0;
      end
      begin
        #1_000;
        $display("FAIL no read data for address %06x", address);
        failed++;
        value = 'x;
      end
    join_any
    disable fork;
  endtask

  // Losses arrive from the management clock, so the flips keep to 20 ns steps and come at
  // least three of them apart, far closer than three polls.
  task automatic losses(input int port, input int count);
    repeat (count) begin
      #(60.0);
      poll_loss_toggle[port] = !poll_loss_toggle[port];
    end
    #(60.0);
  endtask

  logic [63:0] value;

  initial begin
    repeat (5) @(posedge clk);
    power_rst <= 1'b0;
    rst       <= 1'b0;
    repeat (5) @(posedge clk);

    read_register(POLL_LOSSES, value);
    check(value == 64'd0, $sformatf("zero after the power reset (%016x)", value));

    losses(0, 1);
    losses(2, 3);
    read_register(POLL_LOSSES, value);
    check(value == 64'h0000_0000_0003_0001, $sformatf("one loss on port 0, three on port 2 (%016x)", value));

    // An SoC reset keeps the count, and a loss during it still counts
    rst <= 1'b1;
    losses(3, 2);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    read_register(POLL_LOSSES, value);
    check(value == 64'h0000_0000_0203_0001, $sformatf("kept through an SoC reset, two losses during it (%016x)", value));

    losses(1, 261);
    read_register(POLL_LOSSES, value);
    check(value == 64'h0000_0000_0203_0501, $sformatf("port 1 counts modulo 256 (%016x)", value));

    read_register(24'h000025, value);
    check(value == 64'd0, "the next address reads zero");

    // The power reset clears the count, with the toggles, as the board reset does
    power_rst <= 1'b1;
    rst       <= 1'b1;
    poll_loss_toggle = '0;
    repeat (5) @(posedge clk);
    power_rst <= 1'b0;
    rst       <= 1'b0;
    repeat (5) @(posedge clk);
    read_register(POLL_LOSSES, value);
    check(value == 64'd0, $sformatf("zero after the next power reset (%016x)", value));

    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #(200_000);
    $display("FAIL time-out");
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
