// Drives the MDIO and flash models with good and broken waveforms and checks that each broken one is caught
`timescale 1ns / 1ps

module tb_top;
  string seen [$];
  int    failures = 0;

  function automatic void fault(string where, string text);
    seen.push_back(text);
  endfunction

  int   flash_clock_cells = 0;
  logic flash_clock = 1'b0;

  // MDIO side A with both PHYs linked
  logic mdc = 1'b0;
  tri1  mdio;
  logic drive = 1'b0;
  logic value = 1'b1;
  logic [1:0] link = 2'b11;
  logic [1:0] silent = 2'b00;

  assign mdio = drive ? value : 1'bz;

  tb_mdio_phy #(.SIDE(0)) phy (.mdc(mdc), .mdio(mdio), .link(link), .silent(silent));

  int phy_drives = 0;

  always @(posedge phy.drive) phy_drives++;

  task automatic expect_count(string phase, string what, int seen, int expected);
    if (seen != expected) begin
      failures++;
      $display("FAIL %s: %s %0d, expected %0d", phase, what, seen, expected);
    end
  endtask

  logic csn = 1'b1;
  logic mosi = 1'b0;
  wire  miso;

  logic holdn = 1'b1;

  tb_spi_flash flash (.sclk(flash_clock), .csn(csn), .mosi(mosi), .miso(miso), .wpn(1'b0), .holdn(holdn));

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // An empty expectation means the phase must raise no fault at all.
  task automatic expect_fault(string phase, string part);
    bit found;
    found = 1'b0;
    foreach (seen[i]) if (contains(seen[i], part)) found = 1'b1;
    if (part.len() == 0 ? seen.size() != 0 : !found) begin
      failures++;
      $display("FAIL %s: expected %s, saw %0d faults", phase, part.len() == 0 ? "none" : part, seen.size());
      foreach (seen[i]) $display("     %s", seen[i]);
    end else begin
      $display("pass %s%s", phase, part.len() == 0 ? "" : {": ", part});
    end
    seen.delete();
    phy.kinds.delete();
    flash.kinds.delete();
  endtask

  // One MDIO frame. With change_after_rise at 0 the bits change change_after_fall
  // ns after MDC falls, otherwise that long after MDC rises.
  task automatic mdio_frame(logic [1:0] op, logic [4:0] address, logic [4:0] register, logic [15:0] data,
                            realtime half, realtime change_after_fall, realtime change_after_rise,
                            int preamble, logic [1:0] start = 2'b01, int release_at = 14,
                            logic [1:0] turnaround = 2'b10);
    logic [31:0] body;
    body = {start, op, address, register, turnaround, data};
    for (int i = -preamble; i < 32; i++) begin
      logic bit_value;
      bit_value = (i < 0) ? 1'b1 : body[31 - i];
      if (change_after_rise == 0.0) begin
        #(change_after_fall);
        drive = op == 2'b01 || i < release_at;
        value = bit_value;
        #(half - change_after_fall);
        mdc = 1'b1;
        #(half);
      end else begin
        drive = op == 2'b01 || i < release_at;
        value = bit_value;
        #(half);
        mdc = 1'b1;
        #(change_after_rise);
        value = ~value;
        #(half - change_after_rise);
      end
      mdc = 1'b0;
    end
    #(20.0);
    drive = 1'b0;
    repeat (2) begin
      #(half);
      mdc = 1'b1;
      #(half);
      mdc = 1'b0;
    end
  endtask

  // One SPI command. With change_after_rise at 0 MOSI changes on the falling
  // edge, otherwise it is disturbed that long after each rising edge.
  task automatic spi_command(logic [7:0] bytes [$], realtime half, realtime change_after_rise, realtime gap);
    csn = 1'b0;
    foreach (bytes[index]) begin
      for (int i = 7; i >= 0; i--) begin
        mosi = bytes[index][i];
        #(half);
        flash_clock = 1'b1;
        if (change_after_rise != 0.0) begin
          #(change_after_rise);
          mosi = ~mosi;
          #(half - change_after_rise);
        end else begin
          #(half);
        end
        flash_clock = 1'b0;
      end
    end
    #(2.0 * half);
    csn = 1'b1;
    #(gap);
  endtask

  initial begin
    flash.protect_start.push_back(32'h000000);
    flash.protect_end.push_back(32'h3FFFFF);

    // MDIO
    mdio_frame(2'b01, 1, 16, 16'h1234, 200.0, 20.0, 0.0, 32);
    mdio_frame(2'b10, 1, 16, 16'h0000, 200.0, 20.0, 0.0, 32);
    expect_fault("MDIO write and read at the interface's timing", "");
    if (phy.scratch[0][0] != 16'h1234) begin
      failures++;
      $display("FAIL MDIO write: scratch register holds %04x", phy.scratch[0][0]);
    end
    mdio_frame(2'b01, 1, 16, 16'h1234, 150.0, 20.0, 0.0, 32);
    expect_fault("MDC at 3.3 MHz", "MDC period");
    mdio_frame(2'b01, 1, 16, 16'h5555, 200.0, 0.0, 10.0, 32);
    expect_fault("MDIO changed 10 ns after MDC rose", "hold is 220 ns");
    mdio_frame(2'b01, 1, 16, 16'h5555, 200.0, 150.0, 0.0, 32);
    expect_fault("MDIO changed 50 ns before MDC rose", "setup is 180 ns");
    mdio_frame(2'b01, 1, 16, 16'h1234, 200.0, 20.0, 0.0, 20);
    expect_fault("preamble of 20 ones", "preamble ones");
    mdio_frame(2'b11, 1, 16, 16'h1234, 200.0, 20.0, 0.0, 32);
    expect_fault("op 11", "frame with op 11");
    mdio_frame(2'b01, 1, 16, 16'h1234, 200.0, 20.0, 0.0, 32, 2'b00);
    expect_fault("start field 00", "start field is 00");
    // the image still drives zero in the first turnaround bit of a read
    mdio_frame(2'b10, 1, 16, 16'h0000, 200.0, 20.0, 0.0, 32, 2'b01, 15, 2'b00);
    expect_fault("read with MDIO driven in the first turnaround bit", "first turnaround bit");
    mdio_frame(2'b01, 1, 16, 16'h1234, 200.0, 20.0, 0.0, 32);
    expect_fault("MDIO after broken frames", "");

    // silent PHY at address 1: it drives nothing and keeps its registers
    begin
      int drives;
      int answered;
      drives = phy_drives;
      answered = phy.reads_answered;
      silent = 2'b01;
      mdio_frame(2'b10, 1, 16, 16'h0000, 200.0, 20.0, 0.0, 32);
      mdio_frame(2'b01, 1, 16, 16'h4321, 200.0, 20.0, 0.0, 32);
      expect_fault("read and write of a silent PHY", "");
      expect_count("read and write of a silent PHY", "PHY drives", phy_drives - drives, 0);
      expect_count("read and write of a silent PHY", "reads answered", phy.reads_answered - answered, 0);
      expect_count("read and write of a silent PHY", "scratch register", int'(phy.scratch[0][0]), 'h1234);
      mdio_frame(2'b10, 2, 16, 16'h0000, 200.0, 20.0, 0.0, 32);
      expect_fault("read of the other PHY while one is silent", "");
      expect_count("read of the other PHY while one is silent", "reads answered", phy.reads_answered - answered, 1);
      // the bus driven low in a read of the silent PHY, as a second driver would
      mdio_frame(2'b10, 1, 16, 16'h0000, 200.0, 20.0, 0.0, 32, 2'b01, 32);
      expect_fault("read of a silent PHY with MDIO driven low", "silent PHY");
      silent = 2'b00;
      drives = phy_drives;
      mdio_frame(2'b10, 1, 16, 16'h0000, 200.0, 20.0, 0.0, 32);
      expect_fault("read of the PHY answering again", "");
      expect_count("read of the PHY answering again", "PHY drives", phy_drives - drives > 0, 1);
      expect_count("read of the PHY answering again", "reads answered", phy.reads_answered - answered, 2);
    end

    // flash
    spi_command('{8'h06}, 40.0, 0.0, 200.0);
    spi_command('{8'h02, 8'h40, 8'h00, 8'h00, 8'hA5}, 40.0, 0.0, 30000.0);
    expect_fault("write enable and page program at the interface's timing", "");
    spi_command('{8'h02, 8'h40, 8'h00, 8'h10, 8'hA5}, 40.0, 0.0, 200.0);
    expect_fault("page program without write enable", "without write enable");
    spi_command('{8'h06}, 40.0, 0.0, 200.0);
    spi_command('{8'hD8, 8'h00, 8'h10, 8'h00}, 40.0, 0.0, 200.0);
    expect_fault("erase in a protected range", "in a protected region");
    spi_command('{8'h05, 8'h00}, 30.0, 0.0, 200.0);
    expect_fault("SPI clock at 16.7 MHz", "SPI clock period");
    spi_command('{8'h05, 8'h00}, 40.0, 0.0, 100.0);
    spi_command('{8'h05, 8'h00}, 40.0, 0.0, 200.0);
    expect_fault("CSN high for 100 ns", "between commands");
    spi_command('{8'h05, 8'h00}, 40.0, 20.0, 200.0);
    expect_fault("MOSI changed 20 ns after the clock rose", "MOSI changed");
    spi_command('{8'hC7}, 40.0, 0.0, 200.0);
    expect_fault("chip erase opcode", "unsupported command");
    spi_command('{8'h06}, 40.0, 0.0, 200.0);
    spi_command('{8'h02, 8'h40, 8'h01, 8'h00, 8'h5A}, 40.0, 0.0, 200.0);
    spi_command('{8'h03, 8'h40, 8'h01, 8'h00, 8'h00}, 40.0, 0.0, 30000.0);
    expect_fault("read during a page program", "while a program or erase");
    csn = 1'b0;
    repeat (4) begin
      #(40.0);
      flash_clock = 1'b1;
      #(40.0);
      flash_clock = 1'b0;
    end
    #(80.0);
    csn = 1'b1;
    #(200.0);
    expect_fault("command of 4 bits", "not whole bytes");
    flash_clock = 1'b1;
    #(40.0);
    csn = 1'b0;
    #(40.0);
    flash_clock = 1'b0;
    #(40.0);
    csn = 1'b1;
    #(200.0);
    expect_fault("CSN fell with the clock high", "not mode 0");
    csn = 1'b0;
    repeat (8) begin
      #(40.0);
      flash_clock = 1'b1;
      #(40.0);
      flash_clock = 1'b0;
    end
    csn = 1'b1;
    #(200.0);
    expect_fault("CSN rose 40 ns after the last clock rise", "after the last clock rise");
    csn = 1'b0;
    for (int i = 0; i < 8; i++) begin
      #(40.0);
      flash_clock = 1'b1;
      #(40.0);
      if (i < 7) flash_clock = 1'b0;
    end
    #(80.0);
    csn = 1'b1;
    #(40.0);
    flash_clock = 1'b0;
    #(200.0);
    expect_fault("CSN rose with the clock high", "CSN rose with the clock high");
    holdn = 1'b0;
    spi_command('{8'h05, 8'h00}, 40.0, 0.0, 200.0);
    holdn = 1'b1;
    expect_fault("HOLD low while selected", "HOLD asserted");
    flash.expected_commands = 3;
    flash.end_checks();
    expect_fault("command count", "the case expects 3");

    if (failures != 0) $fatal(1, "%0d model checks missed", failures);
    $display("model checks: every broken waveform caught, good ones clean");
    $finish;
  end
endmodule
