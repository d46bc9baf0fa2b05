// Clause 22 MDIO master for one bus of two PHYs. MDC is clk / 20 and runs freely, and
// a frame takes 64 bit cells plus one idle position. Every POLL_CYCLES we read the BMSR of
// both PHYs and keep each link status bit, and host commands use the bus in between. A
// PHY that misses three polls in a row is taken as link down.
// The pin registers sit in the I/O cells outside, one cycle later than the ones here. A
// reset cuts any frame short and is followed by one result that reads as no answer, and
// the bus then stays idle for a whole frame before the next one starts.
module mdio_master #(
  parameter int         POLL_CYCLES = 6400,
  parameter logic [4:0] FIRST_PHY   = 5'd1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        poll_enable,

  input  logic        command_valid,
  input  logic        command_read,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,

  output logic        result_valid,
  output logic        result_no_answer,
  output logic [15:0] result_data,

  output logic [1:0]  link_polled,
  output logic [1:0]  poll_lost,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);
  localparam int  CELL_CYCLES  = 20;
  localparam int  FRAME_CELLS  = 64;
  localparam int  READ_DRIVEN  = 46;
  localparam int  TA_CELL      = 47;
  localparam int  DATA_CELL    = 48;
  localparam int  MDC_RISE     = CELL_CYCLES / 2;
  // The output cells delay MDC by a cycle and the input position delivers the pin a cycle
  // after taking it, so this phase sees the pin 20 ns before MDC rises there.
  localparam int  SAMPLE_PHASE = MDC_RISE + 1;
  localparam logic [4:0] BMSR  = 5'd1;

  logic [4:0]  phase;
  logic        cell_end;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (cell_end)
      phase <= '0;
    else
      phase <= phase + 5'd1;
  end

  assign cell_end = phase == 5'(CELL_CYCLES - 1);

  // MDC is left out of the reset, because clearing it in a high phase gives the PHY a
  // runt pulse. The phase counter stops at zero in reset, so a high phase lasts at least
  // a whole cell and a low one at least half a cell. The register starts low from the
  // bitstream instead, so no edge reaches the PHY before the first frame.
  logic mdc_level;

  initial mdc_level = 1'b0;

  always_ff @(posedge clk) begin
    if (phase == 5'(MDC_RISE - 1))
      mdc_level <= 1'b1;
    else if (cell_end)
      mdc_level <= 1'b0;
  end

  assign mdc = mdc_level;

  // poll rounds
  logic [12:0] poll_timer;
  logic [1:0]  poll_pending;
  logic        round_due;

  assign round_due = poll_enable && poll_timer == 13'(POLL_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst || !poll_enable)
      poll_timer <= '0;
    else if (round_due)
      poll_timer <= '0;
    else
      poll_timer <= poll_timer + 13'd1;
  end

  // host command, held until its frame starts
  logic        host_pending, host_read;
  logic [4:0]  host_phy, host_register;
  logic [15:0] host_data;

  always_ff @(posedge clk)
    if (command_valid) begin
      host_read     <= command_read;
      host_phy      <= command_phy;
      host_register <= command_register;
      host_data     <= command_data;
    end

  // Idle after a reset. A PHY whose frame the reset cut keeps counting its bits on the free
  // running MDC, so we leave MDIO released for a whole frame and the next preamble reaches
  // it complete.
  logic [6:0] settle;
  logic       settled;

  assign settled = settle == 7'(FRAME_CELLS + 1);

  always_ff @(posedge clk) begin
    if (rst)
      settle <= '0;
    else if (cell_end && !settled)
      settle <= settle + 7'd1;
  end

  // frame sequencing
  logic        active, reading, polling, poll_target, answered;
  logic [6:0]  position;
  logic [63:0] frame;
  logic [15:0] received;
  logic        frame_done, frame_start, start_poll;
  logic [4:0]  start_phy;

  assign frame_done  = active && cell_end && position == 7'(FRAME_CELLS);
  assign frame_start = cell_end && settled && (!active || frame_done) && (poll_pending != '0 || host_pending);
  assign start_poll  = poll_pending != '0;
  assign start_phy   = poll_pending[0] ? FIRST_PHY : FIRST_PHY + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      position         <= '0;
      poll_pending <= '0;
      host_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        active <= 1'b1;
        position   <= '0;
      end else if (frame_done) begin
        active <= 1'b0;
      end else if (active && cell_end) begin
        position <= position + 7'd1;
      end

      if (round_due)
        poll_pending <= 2'b11;
      else if (frame_start && start_poll)
        poll_pending <= poll_pending[0] ? {poll_pending[1], 1'b0} : 2'b00;

      if (command_valid)
        host_pending <= 1'b1;
      else if (frame_start && !start_poll)
        host_pending <= 1'b0;
    end
  end

  // Frame image, MSB first: preamble, start, op, PHY, register, turnaround, data. A read
  // carries ones after the register address, but the bus is released there.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      polling     <= start_poll;
      poll_target <= !poll_pending[0];
      if (start_poll) begin
        reading <= 1'b1;
        frame   <= {32'hFFFF_FFFF, 2'b01, 2'b10, start_phy, BMSR, 18'h3FFFF};
      end else begin
        reading <= host_read;
        frame   <= {32'hFFFF_FFFF, 2'b01, host_read ? 2'b10 : 2'b01, host_phy, host_register,
                    host_read ? 2'b11 : 2'b10, host_read ? 16'hFFFF : host_data};
      end
    end
  end

  // pins, updated one cycle after MDC falls
  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (phase == '0) begin
      mdio_out    <= !active || position == 7'(FRAME_CELLS) || frame[6'(63 - position)];
      mdio_enable <= active && (reading ? position < 7'(READ_DRIVEN) : position < 7'(FRAME_CELLS));
    end
  end

  // read sampling
  always_ff @(posedge clk) begin
    if (frame_start) begin
      answered <= 1'b0;
      received <= '0;
    end else if (active && reading && phase == 5'(SAMPLE_PHASE)) begin
      if (position == 7'(TA_CELL))
        answered <= !mdio_in;
      if (position >= 7'(DATA_CELL) && position < 7'(FRAME_CELLS))
        received <= {received[14:0], mdio_in};
    end
  end

  // results
  // A poll without the turnaround zero is missed. The third miss in a row takes the polled
  // link down, and poll_lost marks it when the link was up until then.
  logic [1:0][1:0] missed;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b1;
      link_polled  <= 2'b11;
      missed       <= '0;
      poll_lost    <= '0;
    end else begin
      result_valid <= frame_done && !polling;
      poll_lost    <= '0;
      if (frame_done && polling) begin
        if (answered) begin
          link_polled[poll_target] <= received[2];
          missed[poll_target]      <= '0;
        end else if (missed[poll_target] != 2'd3) begin
          missed[poll_target] <= missed[poll_target] + 2'd1;
          if (missed[poll_target] == 2'd2) begin
            link_polled[poll_target] <= 1'b0;
            poll_lost[poll_target]   <= link_polled[poll_target];
          end
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      result_no_answer <= 1'b1;
      result_data      <= 16'hFFFF;
    end else if (frame_done && !polling) begin
      result_no_answer <= reading && !answered;
      result_data      <= received;
    end
endmodule
