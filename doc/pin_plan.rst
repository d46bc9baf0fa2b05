Pin and bank plan
=================

The image uses 152 of the 205 user I/O pins of the LFE5U-85F in the CABGA381
package, against the requirements' estimate of about 150. The flash clock
leaves on the dedicated CCLK pin, which is not a user I/O, so the board sees
153 signals in all. The banks follow the board. The 1.8 V host bus runs along
the top and down the upper right edge, the 2.5 V PHYs sit two on the lower
left and two on the lower right, and the bottom edge carries the
configuration flash and nothing else.

The sites and I/O standards live in ``constraints/nic.lpf``, which
``flow/pinplan.py`` writes from the bank plan and the Project Trellis device
database. ``flow/check_lpf.py`` checks it against the database, the bank
plan and the synthesized netlist in ``make synth``. The bank and pin tables
below are generated from the LPF, the ports of ``nic_top`` and the database
by ``flow/pin_table.py``, and ``flow/tests/test_pin_table.py`` fails when
they no longer match. Rerun ``python3 flow/pin_table.py`` after any change
to the LPF. The counts in this document are those of
``python3 flow/pin_table.py --check`` at commit 6e77516.

Banks
-----

.. begin generated bank table

====  ============  =====  ========  ====  ====  ====
Bank  Edge          VCCIO  IO_TYPE   Pins  Used  Free
====  ============  =====  ========  ====  ====  ====
0     top, left     1.8 V  LVCMOS18  27    27    0
1     top, right    1.8 V  LVCMOS18  33    32    1
2     right, upper  1.8 V  LVCMOS18  34    21    13
3     right, lower  2.5 V  LVCMOS25  33    30    3
6     left, lower   2.5 V  LVCMOS25  33    31    2
7     left, upper   2.5 V  LVCMOS25  32    6     26
8     bottom        3.3 V  LVCMOS33  13    5     8
all                                  205   152   53
====  ============  =====  ========  ====  ====  ====

.. end generated bank table

Each bank has one VCCIO and one I/O standard, so the board needs three I/O
rails (1.8 V, 2.5 V and 3.3 V).

Banks 0, 1 and 2 (1.8 V) carry the host bus: 64 data lines, 8 parity lines,
the clock, the SoC reset and six control lines, 81 pins. Data bits 0 to 26
fill bank 0 from the top left corner, bits 27 to 57 follow in bank 1, and
bank 2 on the upper right edge takes bits 58 to 63, the parity lines and the
control lines. ``host_clk`` enters on A19, the true input of the upper right
PLL, which deskews it.

Banks 6 and 3 (2.5 V) carry the PHYs, ports 0 and 1 on the left and ports 2
and 3 on the right. In each bank the receive groups sit next to their clock
pins in the upper part of the bank, followed by the MDIO pair, and the
transmit groups, PHY resets and PHY interrupts take the lower part. Bank 6
also holds ``ref_clk_25`` on P3, the true input of the lower left PLL, which
makes the transmit, core and management clocks. Each port's transmit clock
comes from an ODDR cell in the same bank as its data, so the board sees
clock and data leave together.

Bank 7 (2.5 V, upper left) holds the slow signals that have no other home:
the board reset, the PROGRAMN drive and four link LEDs. Bank 8 (3.3 V,
bottom) holds the configuration flash on its dedicated SPI pins, so the
flash that the device boots from is the one the flash controller writes.

Clock pins
----------

Every clock enters on a pin with a dedicated path to the clock network.

==================  =====  ==================  ===========================================
Clock               Ball   Function            Path
==================  =====  ==================  ===========================================
``rgmii_rxc[0]``    H2     PCLKT6_0            primary clock network, bank 6 I/O logic
``rgmii_rxc[1]``    G2     PCLKT6_1            primary clock network, bank 6 I/O logic
``rgmii_rxc[2]``    L19    PCLKT3_0            primary clock network, bank 3 I/O logic
``rgmii_rxc[3]``    L20    PCLKT3_1            primary clock network, bank 3 I/O logic
``host_clk``        A19    URC_GPLL1T_IN       upper right PLL, feedback after the tree
``ref_clk_25``      P3     LLC_GPLL0T_IN       lower left PLL
==================  =====  ==================  ===========================================

B20, the complement of the ``host_clk`` input, and the other PLL input pairs
of the upper corners (C18 and D17, A4 and A5) are kept free for clocks. Two
PLL inputs of the lower corners carry PHY interrupts: P4, the complement of
the reference input, and U16 of the unused lower right PLL. Both signals are
slow and pass through synchronizers. ``flow/check_lpf.py`` fails the LPF if a
clock moves off these functions.

Pins left alone
---------------

The VREF pins of banks 2, 3, 6 and 7 (D20, P16, K5, B2) are not used, because
every standard here is unreferenced. They are plain I/O when no referenced
standard is placed in their bank, and the board can leave them open.

In bank 8 only the five pins of the single-line SPI flash are used. The
other dual-purpose configuration pins (D4 to D7, SN/CSN, CS1N, DOUT/CSON and
WRITEN) stay free, so that no user signal can fight the device while it
configures. CCLK, PROGRAMN, INITN, DONE and the CFG pins are dedicated and
not user I/O.

Bank 7 keeps 26 free pins at 2.5 V and bank 2 keeps 13 at 1.8 V, which is
where later signals should go. Banks 0 and 1 are full apart from B20.

What the board must provide
---------------------------

* Three I/O rails: 1.8 V on banks 0, 1 and 2, 2.5 V on banks 3, 6 and 7,
  and 3.3 V on bank 8, which must match the flash.
* Length matching in groups. Each direction of each RGMII port is one group
  (TXC with TXD[3:0] and TX_CTL, RXC with RXD[3:0] and RX_CTL). The host bus
  is one group of ``host_clk`` with ``hb_data``, ``hb_parity``,
  ``hb_hvalid``, ``hb_grant``, ``hb_req``, ``hb_ivalid`` and ``hb_ready``.
  The limits are the board skew and flight time figures of the
  specification (Interface timing), which are assumed until layout confirms
  them. ``hb_irq``, ``host_rst_n``, the resets, interrupts, MDIO and LEDs
  are asynchronous and need no matching.
* The PHYs set to delay both clocks internally (RGMII with internal delay on
  receive and on transmit). The receive budget assumes that RXC arrives
  centered in the data eye, and the image sends TXC aligned with its data,
  so neither clock may carry a delay line on the board.
* Pull-ups on ``mdio[0]`` and ``mdio[1]``, whose pads have no pull, on
  PROGRAMN, because ``programn_drive`` floats once configuration starts, and
  on ``phy_int_n[3:0]``. The LPF gives the interrupt pads the device's weak
  pull-up (PULLMODE=UP), so an unfitted board resistor leaves the line
  inactive, but the weak pull-up alone is too slow for an open-drain line.
* A 16 MB SPI NOR flash at 3.3 V on the bank 8 pins in the table, with its
  clock on the dedicated CCLK pin (the image drives it through USRMCLK), the
  CFG pins strapped for master SPI boot, and PROGRAMN reachable from
  ``programn_drive`` (the interface document, Reboot).

Drive, slew and termination
---------------------------

The LPF sets the site and IO_TYPE of each pin, and PULLMODE=UP on the four
PHY interrupt inputs, which are open-drain. nextpnr-ecp5 writes a
drive, slew, pull or termination fuse only when the constraints ask for one,
so every pad keeps its fuse defaults from the Project Trellis database (PIC
tiles): slew SLOW, pull DOWN and termination OFF, with the drive of its
IO_TYPE. The exceptions are the interrupt inputs and the ``BB`` pads of the host bus data and parity
and of MDIO, to which synthesis gives PULLMODE NONE. The pin table shows
these values, and ``--`` where the LPF sets no drive. Signal integrity with
the default drive has not been simulated.

Pins
----

The table lists every user I/O of the package by bank, the used pins in the
order of the LPF and the free ones after them. The function column is the
pin's dual-purpose function from the device database.

.. begin generated pin table

====  ====  ========================  ===============  =====  ========  =====  ====  ====  ====
Ball  Bank  Function                  Signal           Dir    IO_TYPE   Drive  Slew  Pull  Term
====  ====  ========================  ===============  =====  ========  =====  ====  ====  ====
A6    0     ULC_GPLL1T_IN             hb_data[0]       inout  LVCMOS18  --     SLOW  NONE  OFF
B6    0     ULC_GPLL1C_IN             hb_data[1]       inout  LVCMOS18  --     SLOW  NONE  OFF
E6    0     --                        hb_data[2]       inout  LVCMOS18  --     SLOW  NONE  OFF
D6    0     --                        hb_data[3]       inout  LVCMOS18  --     SLOW  NONE  OFF
E7    0     --                        hb_data[4]       inout  LVCMOS18  --     SLOW  NONE  OFF
D7    0     --                        hb_data[5]       inout  LVCMOS18  --     SLOW  NONE  OFF
C6    0     --                        hb_data[6]       inout  LVCMOS18  --     SLOW  NONE  OFF
C7    0     --                        hb_data[7]       inout  LVCMOS18  --     SLOW  NONE  OFF
E8    0     --                        hb_data[8]       inout  LVCMOS18  --     SLOW  NONE  OFF
D8    0     --                        hb_data[9]       inout  LVCMOS18  --     SLOW  NONE  OFF
C8    0     --                        hb_data[10]      inout  LVCMOS18  --     SLOW  NONE  OFF
B8    0     --                        hb_data[11]      inout  LVCMOS18  --     SLOW  NONE  OFF
A7    0     --                        hb_data[12]      inout  LVCMOS18  --     SLOW  NONE  OFF
A8    0     --                        hb_data[13]      inout  LVCMOS18  --     SLOW  NONE  OFF
D9    0     --                        hb_data[14]      inout  LVCMOS18  --     SLOW  NONE  OFF
E9    0     --                        hb_data[15]      inout  LVCMOS18  --     SLOW  NONE  OFF
C9    0     --                        hb_data[16]      inout  LVCMOS18  --     SLOW  NONE  OFF
D10   0     --                        hb_data[17]      inout  LVCMOS18  --     SLOW  NONE  OFF
E10   0     --                        hb_data[18]      inout  LVCMOS18  --     SLOW  NONE  OFF
B9    0     --                        hb_data[19]      inout  LVCMOS18  --     SLOW  NONE  OFF
C10   0     --                        hb_data[20]      inout  LVCMOS18  --     SLOW  NONE  OFF
A9    0     GR_PCLK0_1                hb_data[21]      inout  LVCMOS18  --     SLOW  NONE  OFF
B10   0     GR_PCLK0_0                hb_data[22]      inout  LVCMOS18  --     SLOW  NONE  OFF
A10   0     PCLKT0_1                  hb_data[23]      inout  LVCMOS18  --     SLOW  NONE  OFF
A11   0     PCLKC0_1                  hb_data[24]      inout  LVCMOS18  --     SLOW  NONE  OFF
B11   0     PCLKT0_0                  hb_data[25]      inout  LVCMOS18  --     SLOW  NONE  OFF
C11   0     PCLKC0_0                  hb_data[26]      inout  LVCMOS18  --     SLOW  NONE  OFF
A19   1     URC_GPLL1T_IN             host_clk         in     LVCMOS18  --     SLOW  DOWN  OFF
D11   1     PCLKT1_1                  hb_data[27]      inout  LVCMOS18  --     SLOW  NONE  OFF
E11   1     PCLKC1_1                  hb_data[28]      inout  LVCMOS18  --     SLOW  NONE  OFF
B12   1     PCLKT1_0                  hb_data[29]      inout  LVCMOS18  --     SLOW  NONE  OFF
C12   1     PCLKC1_0                  hb_data[30]      inout  LVCMOS18  --     SLOW  NONE  OFF
D12   1     GR_PCLK1_0                hb_data[31]      inout  LVCMOS18  --     SLOW  NONE  OFF
E12   1     GR_PCLK1_1                hb_data[32]      inout  LVCMOS18  --     SLOW  NONE  OFF
A12   1     --                        hb_data[33]      inout  LVCMOS18  --     SLOW  NONE  OFF
A13   1     --                        hb_data[34]      inout  LVCMOS18  --     SLOW  NONE  OFF
B13   1     --                        hb_data[35]      inout  LVCMOS18  --     SLOW  NONE  OFF
C13   1     --                        hb_data[36]      inout  LVCMOS18  --     SLOW  NONE  OFF
D13   1     --                        hb_data[37]      inout  LVCMOS18  --     SLOW  NONE  OFF
E13   1     --                        hb_data[38]      inout  LVCMOS18  --     SLOW  NONE  OFF
A14   1     --                        hb_data[39]      inout  LVCMOS18  --     SLOW  NONE  OFF
C14   1     --                        hb_data[40]      inout  LVCMOS18  --     SLOW  NONE  OFF
D14   1     --                        hb_data[41]      inout  LVCMOS18  --     SLOW  NONE  OFF
E14   1     --                        hb_data[42]      inout  LVCMOS18  --     SLOW  NONE  OFF
A15   1     --                        hb_data[43]      inout  LVCMOS18  --     SLOW  NONE  OFF
B15   1     --                        hb_data[44]      inout  LVCMOS18  --     SLOW  NONE  OFF
C15   1     --                        hb_data[45]      inout  LVCMOS18  --     SLOW  NONE  OFF
D15   1     --                        hb_data[46]      inout  LVCMOS18  --     SLOW  NONE  OFF
E15   1     --                        hb_data[47]      inout  LVCMOS18  --     SLOW  NONE  OFF
A16   1     --                        hb_data[48]      inout  LVCMOS18  --     SLOW  NONE  OFF
B16   1     --                        hb_data[49]      inout  LVCMOS18  --     SLOW  NONE  OFF
C16   1     --                        hb_data[50]      inout  LVCMOS18  --     SLOW  NONE  OFF
D16   1     --                        hb_data[51]      inout  LVCMOS18  --     SLOW  NONE  OFF
B17   1     --                        hb_data[52]      inout  LVCMOS18  --     SLOW  NONE  OFF
C17   1     --                        hb_data[53]      inout  LVCMOS18  --     SLOW  NONE  OFF
A17   1     --                        hb_data[54]      inout  LVCMOS18  --     SLOW  NONE  OFF
B18   1     --                        hb_data[55]      inout  LVCMOS18  --     SLOW  NONE  OFF
A18   1     --                        hb_data[56]      inout  LVCMOS18  --     SLOW  NONE  OFF
B19   1     --                        hb_data[57]      inout  LVCMOS18  --     SLOW  NONE  OFF
B20   1     URC_GPLL1C_IN             free
E16   2     --                        hb_data[58]      inout  LVCMOS18  --     SLOW  NONE  OFF
F16   2     --                        hb_data[59]      inout  LVCMOS18  --     SLOW  NONE  OFF
D18   2     --                        hb_data[60]      inout  LVCMOS18  --     SLOW  NONE  OFF
E17   2     --                        hb_data[61]      inout  LVCMOS18  --     SLOW  NONE  OFF
E18   2     --                        hb_data[62]      inout  LVCMOS18  --     SLOW  NONE  OFF
F18   2     --                        hb_data[63]      inout  LVCMOS18  --     SLOW  NONE  OFF
F17   2     --                        hb_parity[0]     inout  LVCMOS18  --     SLOW  NONE  OFF
G18   2     --                        hb_parity[1]     inout  LVCMOS18  --     SLOW  NONE  OFF
G16   2     --                        hb_parity[2]     inout  LVCMOS18  --     SLOW  NONE  OFF
H16   2     --                        hb_parity[3]     inout  LVCMOS18  --     SLOW  NONE  OFF
H18   2     --                        hb_parity[4]     inout  LVCMOS18  --     SLOW  NONE  OFF
H17   2     --                        hb_parity[5]     inout  LVCMOS18  --     SLOW  NONE  OFF
J17   2     --                        hb_parity[6]     inout  LVCMOS18  --     SLOW  NONE  OFF
J16   2     --                        hb_parity[7]     inout  LVCMOS18  --     SLOW  NONE  OFF
K16   2     --                        host_rst_n       in     LVCMOS18  --     SLOW  DOWN  OFF
K17   2     --                        hb_hvalid        in     LVCMOS18  --     SLOW  DOWN  OFF
C20   2     --                        hb_grant         in     LVCMOS18  --     SLOW  DOWN  OFF
D19   2     --                        hb_req           out    LVCMOS18  --     SLOW  DOWN  OFF
E19   2     --                        hb_ivalid        out    LVCMOS18  --     SLOW  DOWN  OFF
E20   2     --                        hb_ready         out    LVCMOS18  --     SLOW  DOWN  OFF
F19   2     --                        hb_irq           out    LVCMOS18  --     SLOW  DOWN  OFF
C18   2     URC_GPLL0T_IN             free
D17   2     URC_GPLL0C_IN             free
D20   2     VREF1_2                   free
F20   2     --                        free
G19   2     GR_PCLK2_1                free
G20   2     --                        free
H20   2     --                        free
J18   2     GR_PCLK2_0                free
J19   2     PCLKT2_1                  free
J20   2     PCLKT2_0                  free
K18   2     --                        free
K19   2     PCLKC2_1                  free
K20   2     PCLKC2_0                  free
L19   3     PCLKT3_0                  rgmii_rxc[2]     in     LVCMOS25  --     SLOW  DOWN  OFF
M20   3     PCLKC3_1                  rgmii_rxd[8]     in     LVCMOS25  --     SLOW  DOWN  OFF
M19   3     PCLKC3_0                  rgmii_rxd[9]     in     LVCMOS25  --     SLOW  DOWN  OFF
L16   3     GR_PCLK3_0                rgmii_rxd[10]    in     LVCMOS25  --     SLOW  DOWN  OFF
L17   3     --                        rgmii_rxd[11]    in     LVCMOS25  --     SLOW  DOWN  OFF
L18   3     GR_PCLK3_1                rgmii_rx_ctl[2]  in     LVCMOS25  --     SLOW  DOWN  OFF
L20   3     PCLKT3_1                  rgmii_rxc[3]     in     LVCMOS25  --     SLOW  DOWN  OFF
M18   3     --                        rgmii_rxd[12]    in     LVCMOS25  --     SLOW  DOWN  OFF
N16   3     --                        rgmii_rxd[13]    in     LVCMOS25  --     SLOW  DOWN  OFF
M17   3     --                        rgmii_rxd[14]    in     LVCMOS25  --     SLOW  DOWN  OFF
N18   3     --                        rgmii_rxd[15]    in     LVCMOS25  --     SLOW  DOWN  OFF
P17   3     --                        rgmii_rx_ctl[3]  in     LVCMOS25  --     SLOW  DOWN  OFF
N17   3     --                        mdc[1]           out    LVCMOS25  --     SLOW  DOWN  OFF
R16   3     --                        mdio[1]          inout  LVCMOS25  --     SLOW  NONE  OFF
T16   3     --                        rgmii_txc[2]     out    LVCMOS25  --     SLOW  DOWN  OFF
N19   3     --                        rgmii_txd[8]     out    LVCMOS25  --     SLOW  DOWN  OFF
N20   3     --                        rgmii_txd[9]     out    LVCMOS25  --     SLOW  DOWN  OFF
P19   3     --                        rgmii_txd[10]    out    LVCMOS25  --     SLOW  DOWN  OFF
P18   3     --                        rgmii_txd[11]    out    LVCMOS25  --     SLOW  DOWN  OFF
P20   3     --                        rgmii_tx_ctl[2]  out    LVCMOS25  --     SLOW  DOWN  OFF
R20   3     --                        rgmii_txc[3]     out    LVCMOS25  --     SLOW  DOWN  OFF
T20   3     --                        rgmii_txd[12]    out    LVCMOS25  --     SLOW  DOWN  OFF
U20   3     --                        rgmii_txd[13]    out    LVCMOS25  --     SLOW  DOWN  OFF
T19   3     --                        rgmii_txd[14]    out    LVCMOS25  --     SLOW  DOWN  OFF
R18   3     --                        rgmii_txd[15]    out    LVCMOS25  --     SLOW  DOWN  OFF
U19   3     --                        rgmii_tx_ctl[3]  out    LVCMOS25  --     SLOW  DOWN  OFF
T18   3     --                        phy_rst_n[2]     out    LVCMOS25  --     SLOW  DOWN  OFF
U18   3     --                        phy_int_n[2]     in     LVCMOS25  --     SLOW  UP    OFF
U17   3     --                        phy_rst_n[3]     out    LVCMOS25  --     SLOW  DOWN  OFF
U16   3     LRC_GPLL0T_IN             phy_int_n[3]     in     LVCMOS25  --     SLOW  UP    OFF
P16   3     VREF1_3                   free
R17   3     --                        free
T17   3     LRC_GPLL0C_IN             free
P3    6     LLC_GPLL0T_IN             ref_clk_25       in     LVCMOS25  --     SLOW  DOWN  OFF
H2    6     PCLKT6_0                  rgmii_rxc[0]     in     LVCMOS25  --     SLOW  DOWN  OFF
F1    6     PCLKC6_1                  rgmii_rxd[0]     in     LVCMOS25  --     SLOW  DOWN  OFF
G1    6     PCLKC6_0                  rgmii_rxd[1]     in     LVCMOS25  --     SLOW  DOWN  OFF
J4    6     GR_PCLK6_0                rgmii_rxd[2]     in     LVCMOS25  --     SLOW  DOWN  OFF
J5    6     --                        rgmii_rxd[3]     in     LVCMOS25  --     SLOW  DOWN  OFF
J3    6     GR_PCLK6_1                rgmii_rx_ctl[0]  in     LVCMOS25  --     SLOW  DOWN  OFF
G2    6     PCLKT6_1                  rgmii_rxc[1]     in     LVCMOS25  --     SLOW  DOWN  OFF
K3    6     --                        rgmii_rxd[4]     in     LVCMOS25  --     SLOW  DOWN  OFF
K2    6     --                        rgmii_rxd[5]     in     LVCMOS25  --     SLOW  DOWN  OFF
J1    6     --                        rgmii_rxd[6]     in     LVCMOS25  --     SLOW  DOWN  OFF
H1    6     --                        rgmii_rxd[7]     in     LVCMOS25  --     SLOW  DOWN  OFF
K1    6     --                        rgmii_rx_ctl[1]  in     LVCMOS25  --     SLOW  DOWN  OFF
K4    6     --                        mdc[0]           out    LVCMOS25  --     SLOW  DOWN  OFF
L4    6     --                        mdio[0]          inout  LVCMOS25  --     SLOW  NONE  OFF
M5    6     --                        rgmii_txc[0]     out    LVCMOS25  --     SLOW  DOWN  OFF
M4    6     --                        rgmii_txd[0]     out    LVCMOS25  --     SLOW  DOWN  OFF
N5    6     --                        rgmii_txd[1]     out    LVCMOS25  --     SLOW  DOWN  OFF
N4    6     --                        rgmii_txd[2]     out    LVCMOS25  --     SLOW  DOWN  OFF
P5    6     --                        rgmii_txd[3]     out    LVCMOS25  --     SLOW  DOWN  OFF
N3    6     --                        rgmii_tx_ctl[0]  out    LVCMOS25  --     SLOW  DOWN  OFF
M3    6     --                        rgmii_txc[1]     out    LVCMOS25  --     SLOW  DOWN  OFF
L3    6     --                        rgmii_txd[4]     out    LVCMOS25  --     SLOW  DOWN  OFF
L2    6     --                        rgmii_txd[5]     out    LVCMOS25  --     SLOW  DOWN  OFF
N2    6     --                        rgmii_txd[6]     out    LVCMOS25  --     SLOW  DOWN  OFF
M1    6     --                        rgmii_txd[7]     out    LVCMOS25  --     SLOW  DOWN  OFF
L1    6     --                        rgmii_tx_ctl[1]  out    LVCMOS25  --     SLOW  DOWN  OFF
N1    6     --                        phy_rst_n[0]     out    LVCMOS25  --     SLOW  DOWN  OFF
P1    6     --                        phy_int_n[0]     in     LVCMOS25  --     SLOW  UP    OFF
P2    6     --                        phy_rst_n[1]     out    LVCMOS25  --     SLOW  DOWN  OFF
P4    6     LLC_GPLL0C_IN             phy_int_n[1]     in     LVCMOS25  --     SLOW  UP    OFF
K5    6     VREF1_6                   free
L5    6     --                        free
B5    7     --                        sys_rst_n        in     LVCMOS25  --     SLOW  DOWN  OFF
C5    7     --                        programn_drive   out    LVCMOS25  --     SLOW  DOWN  OFF
C4    7     --                        led_n[0]         out    LVCMOS25  --     SLOW  DOWN  OFF
B4    7     --                        led_n[1]         out    LVCMOS25  --     SLOW  DOWN  OFF
A3    7     --                        led_n[2]         out    LVCMOS25  --     SLOW  DOWN  OFF
B3    7     --                        led_n[3]         out    LVCMOS25  --     SLOW  DOWN  OFF
A2    7     --                        free
A4    7     ULC_GPLL0T_IN             free
A5    7     ULC_GPLL0C_IN             free
B1    7     --                        free
B2    7     VREF1_7                   free
C1    7     --                        free
C2    7     --                        free
C3    7     --                        free
D1    7     --                        free
D2    7     --                        free
D3    7     --                        free
D5    7     --                        free
E1    7     --                        free
E2    7     PCLKC7_0                  free
E3    7     --                        free
E4    7     --                        free
E5    7     --                        free
F2    7     PCLKT7_0                  free
F3    7     PCLKC7_1                  free
F4    7     --                        free
F5    7     --                        free
G3    7     PCLKT7_1                  free
G5    7     --                        free
H3    7     --                        free
H4    7     GR_PCLK7_1                free
H5    7     GR_PCLK7_0                free
R2    8     HOLDN/DI/BUSY/CSSPIN/CEN  flash_csn        out    LVCMOS33  --     SLOW  DOWN  OFF
W2    8     D0/MOSI/IO0               flash_mosi       out    LVCMOS33  --     SLOW  DOWN  OFF
V2    8     D1/MISO/IO1               flash_miso       in     LVCMOS33  --     SLOW  DOWN  OFF
Y2    8     D2/IO2                    flash_wpn        out    LVCMOS33  --     SLOW  DOWN  OFF
W1    8     D3/IO3                    flash_holdn      out    LVCMOS33  --     SLOW  DOWN  OFF
R1    8     D7/IO7                    free
R3    8     DOUT/CSON                 free
T1    8     D6/IO6                    free
T2    8     SN/CSN                    free
T3    8     WRITEN                    free
U1    8     D5/MISO2/IO5              free
U2    8     CS1N                      free
V1    8     D4/MOSI2/IO4              free
====  ====  ========================  ===============  =====  ========  =====  ====  ====  ====

.. end generated pin table
