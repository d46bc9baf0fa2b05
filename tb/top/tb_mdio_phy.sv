// Clause 22 management side of the two PHYs on one MDIO bus
`timescale 1ns / 1ps

module tb_mdio_phy #(
  parameter int SIDE = 0
) (
  input  logic       mdc,
  inout  tri1        mdio,
  input  logic [1:0] link,
  input  logic [1:0] silent
);
  localparam realtime MDC_PERIOD_NS = 400.0;
  localparam realtime MDC_PULSE_NS = 160.0;
  localparam realtime SETUP_NS = 180.0;
  localparam realtime HOLD_NS = 220.0;
  localparam realtime TOLERANCE_NS = 1.0;
  localparam realtime OUTPUT_DELAY_NS = 300.0;
  localparam int PREAMBLE_BITS = 32;

  localparam logic [15:0] BMCR_RESET = 16'h1140;
  localparam logic [15:0] BMSR_FIXED = 16'h7949;
  localparam logic [15:0] PHY_ID1 = 16'h0A11;
  localparam logic [15:0] PHY_ID2 = 16'h5C10;

  string where;
  initial where = (SIDE == 0) ? "A" : "B";

  // A broken interface repeats its fault on every bit, so each kind of
  // fault (told apart by its first words) is shown three times and then
  // only counted.
  int faults = 0;
  int kinds [string];

  function automatic void report(string text);
    string kind;
    kind = text.substr(0, (text.len() < 16 ? text.len() : 16) - 1);
    faults++;
    kinds[kind] = kinds.exists(kind) ? kinds[kind] + 1 : 1;
    if (kinds[kind] <= 3) tb_top.fault(where, text);
    else if (kinds[kind] == 4) tb_top.fault(where, {"further faults like this not shown: ", text});
  endfunction

  // register files, index 0 at PHY address 1, index 1 at address 2
  logic [15:0] control [2];
  logic [15:0] scratch [2][4];
  logic [1:0]  link_latched = 2'b11;
  int          frames_seen = 0;
  int          writes_seen = 0;
  int          reads_answered = 0;
  int          frames_ignored = 0;

  initial begin
    for (int phy = 0; phy < 2; phy++) begin
      control[phy] = BMCR_RESET;
      for (int register = 0; register < 4; register++) scratch[phy][register] = '0;
    end
  end

  // The link status bit latches low until it is read.
  always @(negedge link[0]) link_latched[0] = 1'b0;
  always @(negedge link[1]) link_latched[1] = 1'b0;

  function automatic logic [15:0] read_register(int phy, int register);
    logic [15:0] value;
    case (register)
      0: value = control[phy];
      1: begin
        value = BMSR_FIXED | (16'(link[phy]) << 5) | (16'(link_latched[phy]) << 2);
        link_latched[phy] = link[phy];
      end
      2: value = PHY_ID1;
      3: value = PHY_ID2 | 16'(2 * SIDE + phy);
      16, 17, 18, 19: value = scratch[phy][register - 16];
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic void write_register(int phy, int register, logic [15:0] value);
    case (register)
      0: control[phy] = value & ~16'h8000;
      16, 17, 18, 19: scratch[phy][register - 16] = value;
      default: ;
    endcase
  endfunction

  // MDIO drive of the PHYs
  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  realtime phy_change = -1.0;

  task automatic drive_later(logic enable, logic value);
    fork begin
      #(OUTPUT_DELAY_NS);
      phy_change = $realtime;
      drive = enable;
      drive_value = value;
    end join_none
  endtask

  // MDC shape
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;

  always @(posedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_PERIOD_NS - TOLERANCE_NS)
      report($sformatf("MDC period %0.1f ns, below %0.0f ns", $realtime - last_rise, MDC_PERIOD_NS));
    if (last_fall >= 0.0 && $realtime - last_fall < MDC_PULSE_NS - TOLERANCE_NS)
      report($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_PULSE_NS - TOLERANCE_NS)
      report($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // Setup and hold of what the image drives. A bit sampled while the image
  // drives arms the hold check until the next rising edge. Changes in the
  // time step of a PHY drive change are the PHY's own.
  realtime last_change = 0.0;
  bit      image_bit = 1'b0;

  always @(mdio) begin
    if ($realtime != phy_change) begin
      if (image_bit && last_rise >= 0.0 && $realtime - last_rise < HOLD_NS - TOLERANCE_NS)
        report($sformatf("MDIO changed %0.1f ns after MDC rose, hold is %0.0f ns",
                                      $realtime - last_rise, HOLD_NS));
      last_change = $realtime;
    end
  end

  // frame decoder, one bit per MDC rise
  typedef enum int {IDLE, START, OPCODE, PHY_ADDRESS, REGISTER, TURNAROUND, DATA} phase_t;
  phase_t      phase = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy_address;
  logic [4:0]  register_address;
  logic [15:0] data;
  int          phy = -1;
  bit          reading = 1'b0;
  bit          answering = 1'b0;

  always @(posedge mdc) begin
    logic bit_value;
    bit_value = mdio;
    image_bit = !reading || phase < TURNAROUND;
    if (image_bit && $realtime - last_change < SETUP_NS - TOLERANCE_NS)
      report($sformatf("MDIO set up %0.1f ns before MDC rose, setup is %0.0f ns",
                                    $realtime - last_change, SETUP_NS));
    case (phase)
      IDLE: begin
        if (bit_value) ones++;
        else begin
          if (ones < PREAMBLE_BITS)
            report($sformatf("frame start after %0d preamble ones", ones));
          phase = START;
        end
      end
      START: begin
        if (!bit_value) report("start field is 00, not 01");
        phase = OPCODE;
        count = 0;
      end
      OPCODE: begin
        opcode[1 - count] = bit_value;
        count++;
        if (count == 2) begin
          phase = PHY_ADDRESS;
          count = 0;
        end
      end
      PHY_ADDRESS: begin
        phy_address[4 - count] = bit_value;
        count++;
        if (count == 5) begin
          phase = REGISTER;
          count = 0;
        end
      end
      REGISTER: begin
        register_address[4 - count] = bit_value;
        count++;
        if (count == 5) begin
          phase = TURNAROUND;
          count = 0;
          phy = (phy_address == 5'd1 || phy_address == 5'd2) ? int'(phy_address) - 1 : -1;
          reading = opcode == 2'b10;
          // A silent PHY neither drives nor takes the frame, so the image reads the pull-up.
          // Silence is taken here, so a frame already addressed is answered to its end.
          answering = phy >= 0 && !silent[phy >= 0 ? phy : 0];
          if (opcode != 2'b10 && opcode != 2'b01)
            report($sformatf("frame with op %b", opcode));
          if (reading && answering) begin
            data = read_register(phy, int'(register_address));
            reads_answered++;
          end
        end
      end
      TURNAROUND: begin
        // the PHY leaves the first turnaround bit to the pull-up and drives zero in the second
        if (count == 0 && reading && answering) drive_later(1'b1, 1'b0);
        if (count == 0 && reading && !bit_value)
          report("first turnaround bit of a read low, so the image still drove MDIO");
        if (!reading && bit_value != (count == 0))
          report("write turnaround is not 10");
        if (count == 1 && reading && phy >= 0 && !answering && !bit_value)
          report("second turnaround bit low in a read of a silent PHY");
        count++;
        if (count == 2) begin
          phase = DATA;
          count = 0;
          if (reading && answering) drive_later(1'b1, data[15]);
        end
      end
      DATA: begin
        if (!reading || !answering) data[15 - count] = bit_value;
        count++;
        if (reading && answering) drive_later(count < 16, count < 16 ? data[15 - count] : 1'b1);
        if (count == 16) begin
          if (reading && phy >= 0 && !answering && data != 16'hFFFF)
            report($sformatf("read of a silent PHY shows %04x, not the pull-up", data));
          if (!reading && answering) begin
            write_register(phy, int'(register_address), data);
            writes_seen++;
          end
          if (phy < 0)
            $display("[%0.3f us] mdio %s: op %b to PHY %0d, no PHY at that address", $realtime / 1000.0, where,
                     opcode, phy_address);
          else if (!answering)
            $display("[%0.3f us] mdio %s: op %b PHY %0d register %0d, PHY silent, data %04x from the bus", $realtime / 1000.0,
                     where, opcode, phy_address, register_address, data);
          else
            $display("[%0.3f us] mdio %s: op %b PHY %0d register %0d data %04x", $realtime / 1000.0, where,
                     opcode, phy_address, register_address, data);
          frames_seen++;
          if (!answering && phy >= 0) frames_ignored++;
          phase = IDLE;
          ones = 0;
          reading = 1'b0;
          answering = 1'b0;
        end
      end
      default: ;
    endcase
  end
endmodule
