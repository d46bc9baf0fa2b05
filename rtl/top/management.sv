// Management block: PHY resets after lock, receive clock and link monitors, link LEDs,
// MDIO masters, flash controller and the PROGRAMN pulse, with their register crossings
module management (
  input  logic       clk,
  input  logic       rst,
  input  logic       power_rst,
  input  logic       host_clk,
  input  logic       host_rst,
  input  logic       host_power_rst,
  input  logic [3:0] rx_clk,
  input  logic [3:0] phy_int_n,
  input  logic [3:0] port_up,
  output logic [3:0] rx_clock_present,
  output logic [3:0] phy_link,
  output logic [3:0] link_lost,
  output logic [3:0] clock_lost,
  output logic [3:0] poll_loss_toggle,
  output logic [3:0] phy_rst_n,
  output logic [3:0] led_n,
  output logic [1:0] mdc,
  inout  wire  [1:0] mdio,
  output logic       programn_drive,
  output logic       flash_csn,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       flash_wpn,
  output logic       flash_holdn,

  // register file side, on host_clk
  input  logic [1:0]       mdio_command_valid,
  output logic [1:0]       mdio_command_ready,
  input  logic [1:0][28:0] mdio_command,
  output logic [1:0]       mdio_result_valid,
  output logic [1:0][18:0] mdio_result,
  input  logic             flash_command_valid,
  output logic             flash_command_ready,
  input  logic [48:0]      flash_command,
  input  logic             flash_word_valid,
  output logic             flash_word_ready,
  output logic             flash_words_open,
  input  logic [63:0]      flash_word,
  output logic             flash_result_valid,
  output logic [69:0]      flash_result,
  input  logic             reboot_request
);
  // PHY reset held for 512 cycles (10.24 us) after lock. Only the board reset and PLL lock
  // restart it, because a management reset alone must not take the links down.
  logic [9:0] phy_timer;

  always_ff @(posedge clk) begin
    if (power_rst) begin
      phy_timer <= '0;
      phy_rst_n <= '0;
    end else begin
      if (!phy_timer[9])
        phy_timer <= phy_timer + 10'd1;
      phy_rst_n <= {4{phy_timer[9]}};
    end
  end

  logic [1:0][1:0] link_polled, poll_lost;

  // Receive clock monitors
  // Each receive clock divides itself by 32, and its top bit toggles every 128 ns. A clock
  // with no toggle seen for 100 cycles (2 us) is absent. The divider is reset only with
  // the power reset, never with its own port, because a receive reset must not stop the
  // monitor that decides when the receive side may leave it.
  localparam int ABSENT_CYCLES = 100;

  logic divider_cause;

  always_ff @(posedge clk)
    divider_cause <= power_rst;

  for (genvar port = 0; port < 4; port++) begin : monitor
    logic       divider_rst, toggle_seen, toggle_before;
    logic [4:0] divider;
    logic [6:0] quiet;

    reset_sync divider_sync (.clk(rx_clk[port]), .rst_async(divider_cause), .rst(divider_rst));

    always_ff @(posedge rx_clk[port]) begin
      if (divider_rst)
        divider <= '0;
      else
        divider <= divider + 5'd1;
    end

    sync_bit toggle_sync (.clk(clk), .rst(rst), .in(divider[4]), .out(toggle_seen));

    always_ff @(posedge clk) begin
      if (rst) begin
        toggle_before <= 1'b0;
        quiet         <= 7'(ABSENT_CYCLES);
      end else begin
        toggle_before <= toggle_seen;
        if (toggle_seen != toggle_before)
          quiet <= '0;
        else if (quiet != 7'(ABSENT_CYCLES))
          quiet <= quiet + 7'd1;
      end
      rx_clock_present[port] <= !rst && quiet != 7'(ABSENT_CYCLES);
    end

    // The link is up while the interrupt pin is high and the last poll found it up.
    logic pin_up;

    sync_bit link_sync (.clk(clk), .rst(rst), .in(phy_int_n[port]), .out(pin_up));

    always_ff @(posedge clk)
      phy_link[port] <= !rst && pin_up && link_polled[port / 2][port % 2];

    // Drop causes. Each monitor arms once it has seen its clock or link after a reset, so
    // a management reset alone drops no port. A lost clock keeps its cause for 2 us after
    // the clock is back, which also holds the receive reset that long.
    logic       clock_armed, link_armed, clock_down;
    logic [6:0] settle;

    always_ff @(posedge clk) begin
      if (rst) begin
        clock_armed      <= 1'b0;
        link_armed       <= 1'b0;
        clock_down       <= 1'b0;
        settle           <= '0;
        clock_lost[port] <= 1'b0;
        link_lost[port]  <= 1'b0;
      end else begin
        if (rx_clock_present[port]) clock_armed <= 1'b1;
        if (phy_link[port])         link_armed  <= 1'b1;

        if (!rx_clock_present[port])
          settle <= '0;
        else if (settle != 7'(ABSENT_CYCLES))
          settle <= settle + 7'd1;

        if (clock_armed && !rx_clock_present[port])
          clock_down <= 1'b1;
        else if (settle == 7'(ABSENT_CYCLES))
          clock_down <= 1'b0;

        clock_lost[port] <= clock_down;
        link_lost[port]  <= link_armed && !phy_link[port];
      end
    end
  end

  // link LEDs show the ports that accept traffic
  logic [3:0] up_seen;

  for (genvar port = 0; port < 4; port++) begin : lane
    sync_bit up_sync (.clk(clk), .rst(rst), .in(port_up[port]), .out(up_seen[port]));
  end

  assign led_n = ~up_seen;

  // MDIO, one master per side
  // A command is taken only once the last one has its result on the way to the host, so
  // results leave in command order, each with the tag of its command. The reset's
  // no-answer result carries the tag of the last command taken. It is sent while the reset
  // is still held, so busy has cleared before the host can write a command after it.
  for (genvar side = 0; side < 2; side++) begin : mdio_side
    logic        command_valid, command_ready, result_valid, result_no_answer;
    logic [28:0] command;
    logic [15:0] result_data;
    logic        mdc_register, mdio_out, mdio_enable, mdio_drive, mdio_in;
    logic        pad_out, pad_in;
    logic        outstanding, result_held, result_launch, result_free, reset_reported;
    logic [1:0]  command_tag;
    logic [18:0] result_word;

    four_phase_sync #(.WIDTH(29)) command_crossing (
      .src_clk      (host_clk),
      .src_rst      (host_rst),
      .src_power_rst(host_power_rst),
      .src_valid    (mdio_command_valid[side]),
      .src_ready    (mdio_command_ready[side]),
      .src_data     (mdio_command[side]),
      .dst_clk      (clk),
      .dst_rst      (rst),
      .dst_power_rst(power_rst),
      .dst_ready    (command_ready),
      .dst_valid    (command_valid),
      .dst_data     (command)
    );

    assign command_ready = !outstanding && !result_valid && !result_held;
    assign result_launch = result_held && result_free;

    always_ff @(posedge clk) begin
      if (power_rst)
        command_tag <= '0;
      else if (command_valid && !rst)
        command_tag <= command[28:27];
    end

    always_ff @(posedge clk) begin
      if (power_rst) begin
        outstanding    <= 1'b0;
        result_held    <= 1'b0;
        reset_reported <= 1'b1;
      end else if (rst) begin
        outstanding <= 1'b0;
        if (result_launch) begin
          result_held    <= 1'b0;
          reset_reported <= 1'b1;
        end else if (!reset_reported) begin
          result_held <= 1'b1;
          result_word <= {command_tag, 1'b1, 16'hFFFF};
        end
      end else begin
        reset_reported <= 1'b0;

        // The master repeats its reset result in the first cycle after the reset, and
        // only a result with a command outstanding is passed on.
        if (command_valid)
          outstanding <= 1'b1;
        else if (result_valid && outstanding)
          outstanding <= 1'b0;

        if (result_valid && outstanding) begin
          result_held <= 1'b1;
          result_word <= {command_tag, result_no_answer, result_data};
        end else if (result_launch)
          result_held <= 1'b0;
      end
    end

    mdio_master master (
      .clk             (clk),
      .rst             (rst),
      .poll_enable     (phy_timer[9]),
      .command_valid   (command_valid),
      .command_read    (command[26]),
      .command_phy     (command[25:21]),
      .command_register(command[20:16]),
      .command_data    (command[15:0]),
      .result_valid    (result_valid),
      .result_no_answer(result_no_answer),
      .result_data     (result_data),
      .link_polled     (link_polled[side]),
      .poll_lost       (poll_lost[side]),
      .mdc             (mdc_register),
      .mdio_out        (mdio_out),
      .mdio_enable     (mdio_enable),
      .mdio_in         (mdio_in)
    );

    four_phase_sync #(.WIDTH(19)) result_crossing (
      .src_clk      (clk),
      .src_rst      (power_rst),
      .src_power_rst(power_rst),
      .src_valid    (result_launch),
      .src_ready    (result_free),
      .src_data     (result_word),
      .dst_clk      (host_clk),
      .dst_rst      (host_rst),
      .dst_power_rst(host_power_rst),
      .dst_ready    (1'b1),
      .dst_valid    (mdio_result_valid[side]),
      .dst_data     (mdio_result[side])
    );

    // The enable has no register in the I/O cell, so this copy lines it up with the data.
    always_ff @(posedge clk)
      mdio_drive <= !rst && mdio_enable;

    /* verilator lint_off UNUSEDSIGNAL */
    logic falling_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    ODDRX1F mdc_launch  (.D0(mdc_register), .D1(mdc_register), .SCLK(clk), .RST(1'b0), .Q(mdc[side]));
    ODDRX1F mdio_launch (.D0(mdio_out), .D1(mdio_out), .SCLK(clk), .RST(1'b0), .Q(pad_out));
    BB      mdio_buffer (.I(pad_out), .T(!mdio_drive), .O(pad_in), .B(mdio[side]));
    IDDRX1F mdio_capture (.D(pad_in), .SCLK(clk), .RST(1'b0), .Q0(mdio_in), .Q1(falling_unused));
  end

  // Each loss of a polled link flips its port's toggle, which the register file counts in
  // POLL_LOSSES. Only the power reset clears the toggles, because a management reset that
  // moved one would add a count on the host side.
  always_ff @(posedge clk) begin
    if (power_rst)
      poll_loss_toggle <= '0;
    else
      poll_loss_toggle <= poll_loss_toggle ^ poll_lost;
  end

  // flash
  logic        flash_command_seen, flash_idle, word_open, word_valid, word_ready;
  logic [48:0] flash_command_mgmt;
  logic [1:0]  flash_tag;
  logic        flash_outstanding, flash_held, flash_launch, flash_free, flash_reset_reported;
  logic [69:0] flash_word_out;
  logic [63:0] word_data;
  logic        result_valid, result_ready, result_read, result_invalid, result_protected, result_aborted;
  logic [63:0] result_data;
  logic        sck, miso_register;

  four_phase_sync #(.WIDTH(49)) flash_command_crossing (
    .src_clk      (host_clk),
    .src_rst      (host_rst),
    .src_power_rst(host_power_rst),
    .src_valid    (flash_command_valid),
    .src_ready    (flash_command_ready),
    .src_data     (flash_command),
    .dst_clk      (clk),
    .dst_rst      (rst),
    .dst_power_rst(power_rst),
    .dst_ready    (flash_idle && !flash_outstanding && !flash_held),
    .dst_valid    (flash_command_seen),
    .dst_data     (flash_command_mgmt)
  );

  // The controller runs one command at a time, and its results carry that command's tag.
  // As on the MDIO sides, the aborted result of a management reset is sent from a register
  // here while the reset is held, and the controller's own result after the reset is dropped.
  always_ff @(posedge clk) begin
    if (power_rst)
      flash_tag <= '0;
    else if (flash_command_seen && !rst)
      flash_tag <= flash_command_mgmt[48:47];
  end

  assign flash_launch = flash_held && flash_free;

  always_ff @(posedge clk) begin
    if (power_rst) begin
      flash_outstanding    <= 1'b0;
      flash_held           <= 1'b0;
      flash_reset_reported <= 1'b1;
    end else if (rst) begin
      flash_outstanding <= 1'b0;
      if (flash_launch) begin
        flash_held           <= 1'b0;
        flash_reset_reported <= 1'b1;
      end else if (!flash_reset_reported) begin
        flash_held     <= 1'b1;
        flash_word_out <= {flash_tag, 4'b0001, 64'd0};
      end
    end else begin
      flash_reset_reported <= 1'b0;

      if (flash_command_seen)
        flash_outstanding <= 1'b1;
      else if (result_valid && flash_outstanding)
        flash_outstanding <= 1'b0;

      if (result_valid && flash_outstanding) begin
        flash_held     <= 1'b1;
        flash_word_out <= {flash_tag, result_read, result_invalid, result_protected, result_aborted, result_data};
      end else if (flash_launch)
        flash_held <= 1'b0;
    end
  end

  assign result_ready = !flash_held;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(64), .ADDR_BITS(5), .BLOCK(1'b0)) flash_words (
    .wr_clk   (host_clk),
    .wr_rst   (host_rst),
    .wr_open  (flash_words_open),
    .wr_valid (flash_word_valid),
    .wr_ready (flash_word_ready),
    .wr_data  (flash_word),
    .wr_commit(1'b1),
    .wr_rewind(1'b0),
    .wr_taken (),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_open  (word_open),
    .rd_valid (word_valid),
    .rd_ready (word_ready),
    .rd_data  (word_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk)
    miso_register <= flash_miso;

  flash_spi flash_controller (
    .clk             (clk),
    .rst             (rst),
    .command_valid   (flash_command_seen),
    .command_ready   (flash_idle),
    .command_opcode  (flash_command_mgmt[46:39]),
    .command_length  (flash_command_mgmt[38:30]),
    .command_address (flash_command_mgmt[29:6]),
    .command_words   (flash_command_mgmt[5:0]),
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
    .csn             (flash_csn),
    .mosi            (flash_mosi),
    .miso            (miso_register)
  );

  four_phase_sync #(.WIDTH(70)) flash_result_crossing (
    .src_clk      (clk),
    .src_rst      (power_rst),
    .src_power_rst(power_rst),
    .src_valid    (flash_launch),
    .src_ready    (flash_free),
    .src_data     (flash_word_out),
    .dst_clk      (host_clk),
    .dst_rst      (host_rst),
    .dst_power_rst(host_power_rst),
    .dst_ready    (1'b1),
    .dst_valid    (flash_result_valid),
    .dst_data     (flash_result)
  );

  USRMCLK flash_clock (.USRMCLKI(sck), .USRMCLKTS(1'b0));

  assign flash_wpn   = 1'b0;
  assign flash_holdn = 1'b1;

  // reboot: PROGRAMN low for 1,000 cycles (20 us)
  // The pin is driven from the inverse of a register that starts at zero. The flip-flops
  // come out of configuration at zero before mgmt_clk runs, and a register holding the
  // pin level itself would pull PROGRAMN low and restart configuration over and over.
  localparam int REBOOT_CYCLES = 1000;

  logic       reboot_seen, reboot_before, rebooting;
  logic [9:0] reboot_timer;

  sync_bit reboot_sync (.clk(clk), .rst(rst), .in(reboot_request), .out(reboot_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      reboot_before <= 1'b0;
      reboot_timer  <= '0;
      rebooting     <= 1'b0;
    end else begin
      reboot_before <= reboot_seen;
      if (reboot_timer != '0)
        reboot_timer <= reboot_timer - 10'd1;
      else if (reboot_seen && !reboot_before)
        reboot_timer <= 10'(REBOOT_CYCLES);
      rebooting <= reboot_timer != '0;
    end
  end

  assign programn_drive = !rebooting;
endmodule
