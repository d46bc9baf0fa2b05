Clocks and resets
=================

The image runs on five kinds of clock. Two PLLs make four of them and the PHYs
supply the receive clocks. We treat every pair of domains as asynchronous,
including the transmit and core clocks that come from the same PLL, and every
signal that passes between them goes through one of the crossings listed in
the crossing document.

Clocks
------

=============  =========  ======================  ===========================  ==========================================
Clock          Frequency  Source                  PLL settings                 Contents
=============  =========  ======================  ===========================  ==========================================
``tx_clk``     125 MHz    PLL LL, ``ref_clk_25``  CLKI_DIV 1, CLKFB_DIV 5,      transmit side of ``tx_back`` (TX MAC,
                          (pin P3)                CLKOP_DIV 6, VCO 750 MHz,     ODDR cells, frame counter)
                                                  feedback from CLKOP
``core_clk``   93.75 MHz  PLL LL, CLKOS           CLKOS_DIV 8                  ``tx_port``, AES-GCM, ``ctx_store`` and
                                                                               its channels, core side of ``tx_back``
                                                                               and of the host queues
``mgmt_clk``   50 MHz     PLL LL, CLKOS2          CLKOS2_DIV 15                management block
host clock     125 MHz    PLL UR, ``host_clk``    CLKI_DIV 1, CLKFB_DIV 1,      host bus I/O cells, parser, register file,
                          (pin A19)               CLKOP_DIV 6, VCO 750 MHz,     host side of every host queue, host side
                                                  feedback from CLKOP           of ``rx_back``
``rx_clk[p]``  125 MHz    ``rgmii_rxc[p]``        none                         receive side of ``rx_back``
=============  =========  ======================  ===========================  ==========================================

Both PLLs take their feedback from CLKOP after the clock tree, so the
internal host clock edge sits on the pin edge and the host bus budget is a
plain register-to-register transfer between the SoC and the I/O cells. The
output phase settings (CPHASE = DIV - 1, FPHASE = 0) are nominal, because no
phase relation between the outputs is relied upon. In ``nic_top`` the
internal host clock is the net ``host_clock``, since ``host_clk`` is the pin.

nextpnr places each PLL at the site next to the dedicated input that its
reference pin feeds, so the pin constraints alone put the reference PLL at
LL and the host PLL at UR. A probe design of ``clocks`` from the RTL of
1a1776d, with a counter on each output and the references on P3 and A19, was
placed by nextpnr-ecp5 0.11.1 with ``X2/Y94/EHXPLL_LL`` and
``X125/Y4/EHXPLL_UR`` (``runs/clock-probes.md``). With ``LOC`` attributes
naming other PLL sites on both cells the placement did not change, so the RTL
carries none.

Host bus I/O registers
----------------------

nextpnr-ecp5 0.11.1 does not move plain fabric flip-flops into the I/O logic.
A probe design of eight host bus lines, each a ``BB`` cell with a flip-flop on
its input and its output, used ``IOLOGIC 0/224`` (``runs/clock-probes.md``).
The host bus therefore uses
an ``IDDRX1F`` cell on every input (only Q0, the rising-edge sample, is used)
and an ``ODDRX1F`` cell with D0 = D1 on every output. Both pack into the I/O
logic of their pin, input and output of one ``BB`` line sharing one site.
This has two consequences. The input path has one cycle more latency than a
plain register, because ``IDDRX1F`` presents the rising-edge sample at the
next rising edge. And nextpnr accepts I/O logic only on pins that the LPF
constrains, so an out-of-context run of ``host_if`` stops in packing. The
host interface is placed only with its pins constrained, in the full image or
in the pinned wrapper of ``runs/ooc-host-if.md``.

The ECP5 keeps its tristate register in the DDR memory cells (``TSHX2DQA``),
which are outside our primitive set. The output enables are therefore fabric
flip-flops, and the turnaround below gives their long route two cycles in
each direction.

Turnaround as built
~~~~~~~~~~~~~~~~~~~

The upstream beat passes two fabric registers (selection, then parity) before
the ``ODDRX1F`` cell, and the enable and ``hb_req`` travel alongside.
Synthesis merges the 72 enable copies into one flip-flop (a synthesis of
``host_bus_io`` alone keeps one ``TRELLIS_FF``, ``runs/clock-probes.md``),
whose fan-out spans the top and right edges, so the enable rises one cycle ahead of the
first beat. The table counts host clock cycles from the cycle in which the
host first drives ``hb_grant`` high. Cycles 5 and 6 were measured with the
top-level testbench at commit 92b51fb (Verilator 5.046) by
``TB_SIM_ARGS="+trace +grant=N" bash tb/top/run_case.sh
tests/cases/smoke_raw_and_registers.case`` for grant latencies N of 0, 1, 3
and 40 cycles, and all 72 grants of the four runs gave the same cycles
(``runs/clock-probes.md``). Cycle 2 follows from the ``IDDRX1F`` cell.

=====================================  ======================================
Event                                  Cycle
=====================================  ======================================
host drives ``hb_grant`` high          0
``IDDRX1F`` presents the grant         2
image drives the data lines            5
first beat with ``hb_ivalid``          6
=====================================  ======================================

The interface allows the image to drive from cycle 2, so we give away three
cycles per grant to keep every pin register in the I/O cell and the beat
path at one level of logic per stage. After its last beat the image releases
the lines and drops ``hb_req`` in the next cycle, exactly as the interface
requires, and the host may drive again two cycles after that at the earliest,
which leaves the falling enable two cycles as well.

Clock margins
-------------

nextpnr's timing model has no jitter term and treats the global clock network
as ideal, so every clock pin in the routed SDF hangs off its DCCA with no
delay. Each clock therefore gets a setup allowance, a part of its period that
the routed paths must leave unused. It is the cycle lost to jitter plus a
skew allowance for the global network. We charge half of a peak-to-peak period
jitter, because the shortest cycle lies that far below the mean, and we add
the terms linearly, which errs on the safe side. The skew allowance is also
the margin of the SDF hold check.

=======================================  =================  =============================================
Term                                     Value              Source
=======================================  =================  =============================================
EHXPLLL output period jitter,            0.100 ns p-p       assumed, because the sysCLOCK PLL Timing
fOUT of 100 MHz and above                                   table of the ECP5 and ECP5-5G Family Data
                                                            Sheet could not be read here. It must be
                                                            checked against that table's output clock
                                                            period jitter.
EHXPLLL output period jitter,            0.025 UI p-p       assumed, same reason
below 100 MHz
SoC clock jitter at ``host_clk``,        0.150 ns p-p       assumed, because no SoC is chosen. The host
passed on by the host PLL                                   PLL is taken to pass all of it.
25 MHz reference jitter                  not charged        assumed to lie within the PLL's input jitter
                                                            tolerance, for which the output figure holds
Shortest receive clock cycle             7.2 ns             RGMII Version 2.0, Timing Specifics (Tcyc),
                                                            the bound on every PHY
Global network skew between two          0.200 ns           assumed, because neither the data sheet nor
flip-flops of one clock                                     the Project Trellis timing model gave us a
                                                            figure. Run N leaves 0.317 ns of hold slack,
                                                            the bound below which hold still closes.
=======================================  =================  =============================================

With these terms the allowances and targets are as follows. The receive
clock's allowance is large because RGMII lets a PHY shorten any cycle to
7.2 ns, and it would shrink to its jitter and ppm if the chosen PHY's data
sheet gave a tighter figure.

==============  ==============================  ===========  =========  ===========  ==================  ==================
Clock           Jitter terms                    Jitter (ns)  Skew (ns)  Allowance    Nominal period      Target period
                                                                        (ns)         (ns, MHz)           (ns, MHz)
==============  ==============================  ===========  =========  ===========  ==================  ==================
``tx_clk``      half of 0.100                   0.050        0.200      0.250        8.000, 125.00       7.750, 129.03
``core_clk``    half of 0.025 x 10.667          0.133        0.200      0.333        10.667, 93.75       10.334, 96.77
``mgmt_clk``    half of 0.025 x 20.000          0.250        0.200      0.450        20.000, 50.00       19.550, 51.15
host clock      half of 0.100 and of 0.150      0.125        0.200      0.325        8.000, 125.00       7.675, 130.29
``rx_clk[p]``   8.000 - 7.200                   0.800        0.200      1.000        8.000, 125.00       7.000, 142.86
==============  ==============================  ===========  =========  ===========  ==================  ==================

The figures live in ``constraints/clock_allowances.tsv``, one row per clock
with its nextpnr net and its clock root in the SDF. ``flow/setup_check.py``
checks every endpoint of the routed SDF against its clock's period and lists
each one with less slack than the allowance, ``flow/hold_check.py
--allowances`` takes the skew column as each root's hold margin, and
``flow/pnr_report.py`` prints every clock's nominal figure, its target with
the allowance and the margin against each. ``make full`` runs all three. The
requirements' release rule (every clock at its nominal period, hold too, on
the committed seed and one other) still decides whether it passes. The
allowance goal is every clock and hold with the allowance on all four seeds,
and a seed that meets the rule but misses the goal is listed.

The SDF setup check agrees with nextpnr. On every clock of run N's four
seeds its worst slack equals the nominal period less nextpnr's critical path
to within 0.001 ns. On a small design whose clock reaches its buffer through
the fabric, it agrees only once the shared part of the clock tree is
credited, which the check does.

Against run N
~~~~~~~~~~~~~

Run N (release 1.1, commit 4bf1080) set against these allowances gives the
following margins, the worst setup slack less the allowance, from
``flow/setup_check.py`` on its routed SDFs (``runs/allowance-paths.md``).

==============  =========  =========  =========  =========
Clock           Seed 1     Seed 2     Seed 3     Seed 4
==============  =========  =========  =========  =========
``tx_clk``      1.375      1.523      1.276      0.965
``core_clk``    0.866      -0.027     0.695      1.352
``mgmt_clk``    12.071     11.788     11.874     11.833
host clock      0.010      -0.388     -0.473     0.099
``rx_clk[0]``   1.492      0.823      0.499      0.854
``rx_clk[1]``   1.624      1.077      1.377      0.715
``rx_clk[2]``   0.474      1.189      0.726      0.458
``rx_clk[3]``   1.111      -0.311     1.149      -0.019
==============  =========  =========  =========  =========

Seed 1, the committed seed, meets every allowance, the host clock by
0.010 ns on the parser's register write into the flash word LUT RAM's write
enable. Seed 4 meets the release rule but misses the goal on ``rx_clk[3]``.
Hold with the 0.200 ns margin passes on all four seeds with 0.117 ns to
spare. These paths have less slack than their clock's allowance:

* core clock, seed 2: the packer's ``ws_valid`` into ``ws_last`` of port 1
  (0.306 ns).
* host clock, seed 2: ``port_host_rst[1]`` into port 1's credit age
  counter, stage count, descriptor count and the credit flags (17
  endpoints, -0.063 to 0.275 ns), and the upstream's ``winner`` into
  ``chosen_payload`` (6 endpoints, 0.276 to 0.320 ns).
* host clock, seed 3: ``host_rst`` into the MAC address crossings of ports
  0 and 1 and the flash result crossing (15 endpoints, -0.148 to 0.289 ns),
  and port 0's ``gate_open`` into the upstream's ``chosen_payload`` (10
  endpoints, 0.122 to 0.323 ns).
* ``rx_clk[3]``, seeds 2 and 4: the receive FIFO's reset ``rx_rst[3]`` into
  its ``word_room`` and ``length`` (0.689 ns on seed 2, 0.981 and 0.998 ns on
  seed 4).

The reset nets are the ones the reset copies replace. The two upstream paths
into ``chosen_payload`` are not reset paths, so the goal needs them cut as
well as the reset tree and the two paths named in the plan.

Resets
------

Every reset is built from asynchronous causes, and each domain has its own
synchronizer (``reset_sync``, two flip-flops, asynchronous assertion,
synchronous release). All units use a copy of the synchronizer output (see
the reset tree below) as a synchronous ``rst``. A cause that reaches two domains asserts both synchronizers at once,
so both sides of a crossing go into reset together. The board reset
(``sys_rst_n``) and the lock of either PLL reset everything at once.

Every other cause drops ports first and resets them afterwards. A small
sequencer per port in ``resets`` (core clock) takes the causes through
``sync_bit`` cells, waits until the host side has closed the port's gate,
lets ``tx_port`` drain and then holds ``port_cause[p]``, a core register,
which feeds the port's synchronizers in all four domains. An SoC or core
reset drops all four ports, and the configuration path and the store's
pipeline are reset only while all four are held, for 63 core cycles, so no
port ever waits for a context response that a store reset has thrown away.

======================  ==================================  ===============  ===============================================
Reset                   Causes                              Clock            Clears
======================  ==================================  ===============  ===============================================
``host_rst``            everything, ``host_rst_n``          host clock       parser, register file, upstream arbiter,
                                                                             handshake cells of the host domain
``cfg_host_rst``        everything, SoC or core reset       host clock       configuration FIFOs (host side), write stamp
                        with all ports held
``cfg_core_rst``        as above                            ``core_clk``     configuration FIFOs (core side), ``ctx_store``
                                                                             pipeline and counters (contents kept)
``core_rst``            everything, core request with all   ``core_clk``     handshake cells of the core domain, scrubber
                        ports held                                           enable
``port_host_rst[p]``    everything, drop of port ``p``      host clock       host side of the port's three queues, credit
                        after its drain                                      counters
``port_core_rst[p]``    as above                            ``core_clk``     ``tx_port``, core side of ``tx_back``, context
                                                                             channels, core side of the port's queues
``port_tx_rst[p]``      as above                            ``tx_clk``       transmit side of ``tx_back``
``rx_rst[p]``           port cause, receive request ``p``,  ``rx_clk[p]``    receive side of ``rx_back``
                        receive clock lost
``rx_host_rst[p]``      as above                            host clock       host side of ``rx_back``
``mgmt_rst``            everything, management request      ``mgmt_clk``     management block except the PHY reset timer
``mgmt_power_rst``      everything                          ``mgmt_clk``     PHY reset timer, receive clock dividers
                                                                             (each through a ``reset_sync`` of its
                                                                             clock), handshake state of the management
                                                                             side, command tags, poll-loss toggles
``host_power_rst``      everything                          host clock       handshake state of the host side, command
                                                                             tags, ``DRAIN_TIMEOUTS``, ``POLL_LOSSES``
``core_power_rst``      everything                          ``core_clk``     drop sequencers, handshake state of the core
                                                                             side, injection count
``tx_power_rst``        everything                          ``tx_clk``       handshake state of the frame counts
======================  ==================================  ===============  ===============================================

A host or core reset must restart the write stamp in the host domain and the
store's finished count in the core domain together, because the ports compare
the two. For the same reason the store is reset with the configuration path,
which clears its pipeline and counters but never its contents.

The domains without a pin of their own have a request net in ``nic_top`` that
is tied low in the image and that the testbench may force high:
``core_reset_request``, ``mgmt_reset_request``, ``tx_reset_request[p]`` and
``rx_reset_request[p]``. The core and transmit requests reach the drop
sequencers through a ``sync_bit`` in the core clock, so a forced request
must last at least two core cycles. The management and receive requests
assert their synchronizers directly. The testbench holds every request for
200 ns.

SoC reset pulse
~~~~~~~~~~~~~~~

``host_rst_n`` sets ``host_sync`` and the host copies asynchronously, so a
pulse of any width resets the host domain, and the interface document gives
the pin no minimum low time. The host reset closes all four gates, and only
the group drop that follows opens them again, so the core must see every
such pulse as an SoC reset. The pin therefore sets ``soc_stretch``, a
``reset_sync`` of three stages on the host clock, and the core's
``soc_cause_sync`` samples its output instead of the pin. The stretch takes
the pin alone, because the board reset and PLL lock reset the drop
sequencers themselves, and a stretch that outlasted ``core_power_rst`` would
start a group drop after every board reset.

The stretch falls at the third host edge after the pin rises. The first of
those edges can come at any moment after the rise, so the level lasts at
least two host periods beyond the pulse, whatever the pulse's width. A
release that violates recovery at the first edge leaves the first stage set
for one more cycle, which only makes the level longer. The first flip-flop
of ``soc_cause_sync`` samples the level cleanly at one core edge at least
when the level lasts a core period plus the jitter allowances of both
clocks (Clock margins) plus its own setup and hold window. The wire of the
crossing delays both edges of the level alike, and its arrival is bounded
by one core period like that of any single-bit synchronizer.

============================================  ==========
Term                                          ns
============================================  ==========
level after the pulse, 2 x 8.000              16.000
core period                                   10.667
core clock allowance                          0.333
host clock allowance                          0.325
left for setup, hold and rise or fall skew    4.675
============================================  ==========

Two stages would hold the level only 8.000 ns, less than a core period,
so three is the smallest stretch that is always sampled. For example, a
4 ns pulse from 1 ns to 5 ns after a core edge, with host edges at 8, 16
and 24 ns, keeps ``soc_stretch`` high until 24 ns, and the core edges at
10.667 and 21.333 ns both see it. The core sees the end of an SoC reset at
most three host cycles and its own synchronizer after the pin rises, so a
pin held low beyond the group hold lengthens the hold by that much. The unit
testbench of ``resets`` pulses ``host_rst_n`` for 4 ns at eleven points of a
core period, and every pulse must reset the host domain and drop all four
ports (20 checks pass at commit eed36de with ``bash tb/unit/run.sh resets``).

No other pin-level cause is sampled by a clock. ``sys_rst_n`` and the PLL
locks set the synchronizers of every domain asynchronously. The management
domain takes no part of the SoC reset (``mgmt_host_rst`` is a host copy on
the host sides of its crossings), and the receive domain learns of it
through ``port_cause[p]``, a core register, while ``receive_gate_rst[p]`` is
a host register set by the pin's cause. Each of these reaches a flip-flop
only through its asynchronous set, so none depends on a clock edge falling
inside the pulse.

Crossing FIFO reset
~~~~~~~~~~~~~~~~~~~

Every dual-clock FIFO (``async_fifo``) resets by handshake and never from one
side alone. A side whose reset asserts stops at once. The writer then raises
its request, the reader clears its pointer and acknowledges, and only then
does the writer clear its own pointer, so neither side ever sees the other's
pointer jump while it is using it. The writer waits four cycles with both
pointers clear, lowers its request once the reader's reset has been released,
and reopens when the reader's acknowledgment falls. The reader reopens when
the writer's request falls. A reset of either side alone runs the same
sequence. The FIFO's ``wr_open`` and ``rd_open`` outputs tell the units around
it when it is in service. A side takes no entry while its own reset is
asserted, and it can go on for up to two of its own clock edges after the
other side's reset asserts, because it sees that reset only through its
synchronizer. An entry written in that window is cleared with the pointers
and never read, and an entry read in it was written before the reset.

Reset tree
~~~~~~~~~~

Each synchronizer drives only its copies (``reset_copy``), and every unit
takes its reset from a copy. A copy is one flip-flop that is set
asynchronously by the same cause as its synchronizer and loads the
synchronizer's output at every clock edge. Assertion keeps the
synchronizer's timing, also while the domain's clock is stopped after a lost
receive clock or a PLL lock loss, and only the release comes one cycle later,
three cycles of the domain's clock after the cause ends instead of two. Every
synchronizer has exactly one stage of copies, and every copy of one source
has the same cause and the same input, so the copies of one source are equal
at every moment. ``soc_stretch`` is built as a ``reset_sync`` but resets
nothing. It only carries the SoC reset cause to the core's synchronizer (SoC
reset pulse above), so it has no copies and is not part of the tree.

We cut the copies by floorplan region and not by function. A copy per
function drives the same loads as the net it replaces and is placed the same
way. Release 1.1 missed the host clock on seeds 2 and 3 on exactly such nets
(``port_host_rst[1]`` into the credit age counter's LSR, ``host_rst`` into
``lane[0].mac_crossing``'s clock enable), each driven from one register to
loads on both sides of the die. A copy whose loads sit together can be placed
next to them, so each copy below serves one such group of units.

==========================  ==================  ============  ==================================================
Copy (net in ``nic_top``)   Synchronizer        Clock         Loads
==========================  ==================  ============  ==================================================
``host_rst``                ``host_sync``       host clock    parser, register file, upstream arbiter and
                                                              receive slices, credit hold, ``hb_ready``
                                                              delay, register-file crossings, ``port_up``,
                                                              read turn of the refused-descriptor RAM
``host_lane_rst[p]``        ``host_sync``       host clock    lane ``p`` of ``host_if``: gate, refused queue,
                                                              credit counters and decisions, accepting
                                                              flag, frame count, MAC and record limit
                                                              crossings
``mgmt_host_rst``           ``host_sync``       host clock    host sides of the management block's MDIO and
                                                              flash crossings
``port_host_rst[p]``        ``port_host_sync``  host clock    credit counters and decisions of lane ``p``
``queue_host_rst[p]``       ``port_host_sync``  host clock    host sides of port ``p``'s descriptor, staging
                                                              and completion queues, staging write register
``cfg_host_rst``            ``cfg_host_sync``   host clock    configuration FIFOs (host side), write stamp
``port_core_rst[p]``        ``port_core_sync``  core_clk      sequencer, builder, job, pack, completion,
                                                              notice and result queues, ledger, completion
                                                              unit, core sides of the three queues
``port_cipher_rst[p]``      ``port_core_sync``  core_clk      ``aes_gcm``
``port_packer_rst[p]``      ``port_core_sync``  core_clk      ``record_packer`` and its output slice
``port_back_rst[p]``        ``port_core_sync``  core_clk      segment and update queues, core side of
                                                              ``tx_back``, context channels and their count
``cfg_core_rst``            ``cfg_core_sync``   core_clk      configuration FIFOs (core side), injection
                                                              crossing
``store_rst``               ``cfg_core_sync``   core_clk      ``ctx_store`` pipeline and counters
``core_rst``                ``core_sync``       core_clk      core sides of the handshake cells, scrubber
                                                              enable
``port_tx_rst[p]``          ``port_tx_sync``    ``tx_clk``    transmit side of ``tx_back``
``rx_rst[p]``               ``rx_sync``         ``rx_clk``    receive side of ``rx_back``
``rx_host_rst[p]``          ``rx_host_sync``    host clock    host side of ``rx_back``
``mgmt_rst``                ``mgmt_sync``       ``mgmt_clk``  management block
``*_power_rst``             one per domain      own clock     as in the reset table, and the drop sequencers
==========================  ==================  ============  ==================================================

That makes nine copies per port and fifteen for the group resets, 51 in all.
Copies of one source have the same input, so synthesis would merge them into
one flip-flop, as it merges the 72 output-enable copies of the host bus. The
always block of ``reset_copy`` therefore carries ``keep``, which reaches the
``TRELLIS_FF`` cell, and ``reset_copy``, by which the synthesis step counts
the copy cells (``select -assert-count 51``) and the place-and-route report
can find them. Both attributes are still on the 51 cells in the JSON that
``nextpnr-ecp5 --write`` produces (``runs/reset-tree.md``).

``tx_port`` resets each region's queues with a flush reset, the region's copy
or its drop flag. A single drop flag would again be one register with loads
across the port, so each region keeps its own (``flushing``,
``cipher_flushing``, ``packer_flushing``, ``back_flushing``, and the builder's
``builder_flushing`` as before). They take ``port_drop`` and are cleared by
their region's copy, so the five always agree, and ``flush`` to the segmenter
is the back region's flag.

The receive gate (``receive_gate_rst[p]``) was already a per-port copy of the
host reset. It takes the host and receive-host synchronizer outputs, not the
copies, so it keeps the depth of a copy. It is set asynchronously by either
cause (``host_cause`` or ``rx_cause[p]``), like every other copy, so the
receive FIFO's ready falls at a receive reset or a lost receive clock without
waiting for a host clock edge.

The orders between resets hold on the copies because every synchronizer
gained the same stage:

* A port's host-side and core-side resets assert together from
  ``port_cause[p]``. The host side still releases first, nominally by three
  core cycles less three host cycles (8 ns) instead of two of each (5.3 ns).
* Each side of a crossing FIFO takes a copy in its own clock (for example the
  staging FIFO writes under ``queue_host_rst[p]`` and reads under
  ``port_core_rst[p]``). The reset handshake needs no order between the sides,
  since a reset of either side alone runs the same sequence, and both still
  assert at once.
* The configuration resets and the port resets release in the same order as
  before, because the group hold in ``resets`` is counted before the
  synchronizers and every one of them gained the same stage.

The promises at the pins keep their figures. The upstream arbiter, the credit
logic and the ``hb_ready`` register take copies that assert when
``host_rst_n`` falls, so no credit update begins from the fourth host cycle of
a bus reset and ``hb_ready`` falls as before (low at the third falling host
clock edge after ``host_rst_n`` fell, in ``smoke_reset_host`` and
``smoke_credit_after_reset`` at commit fbda18d). The testbench measures both
from ``host_rst_n`` and the host synchronizer, never from a copy. A copy that
waited for a clock edge would let the arbiter choose an update at the first
edge, so every copy is checked to be high 0.1 ns after its cause rises,
clock or no clock, and the copies of one source are checked to agree at
every host and core clock edge. After a bus reset ``hb_ready`` rises a few
cycles later than in release 1.1, because every reset on the way to the open
gates releases a cycle later (the interface document gives no figure for
it). The flash word count still clears within eight host cycles of a
management reset, since that follows the assertion.

Reset of one domain
-------------------

==========  ============================================================
Domain      Effect as built
==========  ============================================================
host        Bus interface and register file cleared. All four ports are
            dropped, so their queues empty on both sides and their credit
            counts restart at zero. The configuration path and the store's
            pipeline restart, and the store keeps its contents. The gates
            open without a port-up command once the queues are back, and
            ``hb_ready`` rises about ten cycles after the last gate has
            opened, a wait of eight cycles and two registers.
            ``credit_hold`` in ``host_if`` holds every credit update from
            the reset until ``hb_ready`` has risen, and each port then
            sends one with its current counts. The PORT_DOWN completions of
            the drained descriptors leave after the bus interface's own
            reset, before ``hb_ready`` rises.
core        Every port dropped as above, the configuration path and the
            store's pipeline restart, and the contents are kept. Every
            port needs a port-up command afterwards.
tx (p)      Port ``p`` dropped as above, so the transmit domain's reset
            comes after the drain and never cuts a frame on the wire. The
            other ports keep running.
rx (p)      Both sides of ``rx_back`` of port ``p`` cleared, frames in
            flight lost, transmit side untouched. A received-frame message
            already on the bus when the reset comes is finished with zero
            beats, so the host still gets the beat count its header gave.
mgmt        Management block restarts. The PHY resets stay released and no
            port is dropped. The MDIO and flash registers behave as the
            interface document gives for a management reset. A page
            program whose words the reset emptied finds its queue empty
            at ``flash_spi`` and ends aborted without selecting the flash.
==========  ============================================================

Port drop as built
~~~~~~~~~~~~~~~~~~

A write of CONTROL with drop bit ``p`` set holds ``drop_request[p]`` high for
32 host cycles and closes the port's gate in ``host_if`` in the next cycle,
so the parser refuses every later descriptor and burst header for the port.
The other causes reach the gate through the port's sequencer state
(``port_dropping[p]``), which crosses back into the host clock through a
``sync_bit``, and close it about five host cycles after the sequencer has
seen them. The table follows one drop in core cycles from the moment the
sequencer sees its cause.

=======================================  ==================================
Step                                     Core cycles
=======================================  ==================================
sequencer sees the cause                 0
gate closed, seen back in the core       about 6
``tx_port`` flushes its data path        gate seen + 32
drained (idle for 64 cycles)             flush + drain + 64
or time-out: context channel stopped     flush + 2^22 + 1
... and empty for 64 cycles              channel empty + 64
port reset held                          at least 64, and while the cause
                                         lasts
=======================================  ==================================

The drain itself takes a few cycles per queued descriptor (a read of words
3, 7 and 9 and at most one write), plus the time the host takes to read the
port's completions and the MAC takes to send the frames left in the segment
buffer, at most four full frames (about 49 us).

A drain that has not ended 2^22 core cycles (44.74 ms) after the flush is
cut short. The exponent is the parameter ``DRAIN_TIMEOUT_BITS`` of
``nic_top``. The sequencer raises
``drain_cut[p]``, which holds the port's context request channel closed in
``nic_top`` (``ctx_req_ready`` low, nothing enters the channel). Once
``channel_empty[p]`` has been high for 64 cycles the sequencer moves on to
the hold, and flips ``drain_timeout[p]``. That toggle passes a ``sync_bit``
into the host clock, where each change counts in ``DRAIN_TIMEOUTS`` and
sets the port's ``IRQ_CAUSE`` bit. ``drain_cut[p]`` falls when the
sequencer returns to its idle state after the hold. The specification
derives the length and lists what the cut loses.

After the release each queue reopens and the port sends a credit update with
zero counts, the drop report. The gate then waits for the port-up bit
(CONTROL bit 4 + ``p``). A port-up written while the gate is closed is kept,
one written while it is open is ignored. The gate opens only once the drop
report has left, and then the port sends a second credit update with zero
counts and accepts descriptors and bursts from then on. Descriptors refused
at the closed gate (up to 128 per port, one block RAM for all four) are
completed with PORT_DOWN from the host side between the port's reset and the
gate's opening, so they follow the port's own completions.

``IRQ_CAUSE`` records the port going down and coming back, and ``STATUS``
bits 7:4 show which ports accept traffic. A port that comes up for the first
time after a bus reset does not set the port-up cause.

Receive clock and link monitors
-------------------------------

The management block watches each PHY's receive clock and link and reports
both in ``STATUS`` (bits 11:8 and 15:12). Each receive clock drives a 5-bit
divider whose top bit toggles every 16 cycles (128 ns at 125 MHz). The toggle
passes a ``sync_bit`` into ``mgmt_clk``, and a counter there restarts at every
change. When 100 management cycles (2 us) pass without a change, the clock is
reported absent, and the first change after that reports it present again.
A toggle lasts more than six management cycles, so none is missed. The
divider is reset only by the power reset, through a ``reset_sync`` of its own
clock, and never by the port's receive reset, because the monitor must keep
running while the receive side is held in reset.

A port's link is up while its ``phy_int_n`` pin is high, the last answered
MDIO poll of its PHY found the link status bit set, and the PHY has not
missed three polls in a row since (see the interface document for the poll
period and the bounds). Each MDIO master keeps a 2-bit count of missed polls
per PHY, and the third miss pulses ``poll_lost`` when the polled link was
up. The management block turns each pulse into a flip of
``poll_loss_toggle[p]``, kept under ``mgmt_power_rst``, and ``host_regs``
counts the changes it sees through a ``sync_bit`` in ``POLL_LOSSES``. The
pin passes a ``sync_bit`` into ``mgmt_clk`` and is combined with the poll
result in a register there, so the level that crosses into the host clock
never glitches. A real PHY raises its interrupt for other events as well and
holds it until the cause register is read over MDIO, so the pin alone would
be a simplification for the testbench.

Both levels cross into the host clock through one more ``sync_bit`` each
before they reach ``STATUS``. After a management or power reset both read
zero until the monitor has seen a toggle and the pin has been sampled, which
takes under 0.3 us.

Each level also starts a port drop. The monitor arms itself once it has seen
the clock present or the link up since its last reset, so a management reset
alone drops nothing. A lost clock keeps its cause (``clock_lost[p]``) until
the clock has been present again for 100 management cycles (2 us). That
register also holds the port's receive reset, so the receive side leaves
reset only on a clock that has run for 2 us. A lost link keeps its cause
(``link_lost[p]``) while the link is down, that is while the pin is low, the
last answered poll found the link status bit clear, or the PHY has missed
three polls in a row.

PHY reset
---------

The four ``phy_rst_n`` pins move together. They go low at the next
management clock edge after the board reset or the loss of lock of either
PLL (``mgmt_power_rst``), and they rise 512 management cycles (10.24 us)
after that reset has been released, when bit 9 of a 10-bit counter sets. A
management reset alone leaves them high, so it never takes the links down.
Link polling starts with the release.

The length is a figure of our own choice and not a PHY's requirement, because
no PHY has been chosen yet. We wanted a pulse far longer than the few
nanoseconds a reset input needs to be recognized, that is cheap to count,
and that lets every testbench case reach traffic within microseconds of
lock. A PHY that needs a longer pulse gets it from a wider counter. The time
a PHY needs from power-up to the end of its reset is the board's to give,
through its power-on reset on ``sys_rst_n``. Both must be checked against
the data sheet of the chosen PHY.

Handshake crossings
-------------------

``handshake_sync`` and ``four_phase_sync`` keep their request, acknowledgment
and both synchronizers under the power reset of their own side
(``*_power_rst``), so only the board reset and PLL lock clear them. The
domain reset of a side (``src_rst``, ``dst_rst``) does three things only: the
source offers nothing (``src_ready`` low), the destination shows nothing and
clears its output word, and the destination's acknowledgment does not move.
A word counts as taken at the clock edge that ends its ``dst_valid`` cycle,
and only when ``dst_rst`` is low there. A word shown in the cycle that a
destination reset begins is therefore shown again after the release. The
four-phase cell also waits for ``dst_ready``, which the MDIO side takes from
its master (no host command outstanding and no result waiting) and the flash
side from ``flash_spi`` (``command_ready``, idle with nothing pending).

The table gives the instance of each crossing in ``nic_top`` and the domain
resets of its two sides. A testbench places a reset inside a handshake by
forcing the request net of that domain while the cell's ``request`` or its
``ack`` is high.

=====================================================  ====================  ====================
Instance                                               Source reset          Destination reset
=====================================================  ====================  ====================
``host_interface.lane[p].frames_crossing``             ``port_tx_rst[p]``    ``host_lane_rst[p]``
``host_interface.lane[p].mac_crossing``                ``host_lane_rst[p]``  ``core_rst``
``host_interface.lane[p].limit_crossing``              ``host_lane_rst[p]``  ``core_rst``
``host_interface.select_crossing``                     ``host_rst``          ``core_rst``
``host_interface.binding_crossing``                    ``core_rst``          ``host_rst``
``host_interface.inject_crossing``                     ``host_rst``          ``cfg_core_rst``
``host_interface.ecc_crossing``                        ``core_rst``          ``host_rst``
``management_block.mdio_side[s].command_crossing``     ``mgmt_host_rst``     ``mgmt_rst``
``management_block.mdio_side[s].result_crossing``      ``mgmt_power_rst``    ``mgmt_host_rst``
``management_block.flash_command_crossing``            ``mgmt_host_rst``     ``mgmt_rst``
``management_block.flash_result_crossing``             ``mgmt_power_rst``    ``mgmt_host_rst``
=====================================================  ====================  ====================

The MDIO and flash result crossings have the power reset on their source
side because the result of a management reset is sent while that reset is
still held. It comes from a register of its own (``result_held`` and
``result_word`` on each MDIO side, ``flash_held`` and ``flash_word_out`` for
the flash), which the management reset loads with the no-answer or aborted
result and the tag of the last command taken, so busy in ``MDIO_STATUS`` and
``FLASH_STATUS`` has cleared before the host can write the next command. The
result that the MDIO master or the flash controller makes after the reset is
dropped, because no command is outstanding then.

The commands carry their tag in their top two bits (``mdio_command[28:27]``,
``flash_command[48:47]``) and the results return it in theirs
(``mdio_result[18:17]``, ``flash_result[69:68]``). ``host_regs`` keeps the tag
of its last launch per side and accepts a result only with that tag, while
busy and with the launch no longer waiting.

Registers without reset
-----------------------

A register takes a reset only when a wrong value after reset could be seen.
State machines, valid flags, pointers, counters and every register the host
can read keep their reset. A data register that is read only while a valid
flag with a reset is high loses it, because its contents don't matter until
that flag rises, and every register it would leave in a reset net or a clock
enable term makes the reset net longer and the enable slower. The checksum,
FCS, GHASH and CRC32C accumulators reload with their clear at the start of
each frame or record, so they need no reset either.

The table lists the data registers without reset by module, with the flag
that qualifies each. Registers marked (new) lost their reset, or were added
without one, in the commits that added this section. The others were already
built this way.

====================  ==========================================================  ==================================================
Module                Registers without reset                                     Qualified by
====================  ==========================================================  ==================================================
``host_parser``       ``data``, ``checked_data``, ``message_type``, ``port``,     ``valid``, ``in_message`` and the header decode
                      ``message_address``, ``control_write``, ``stamp``,
                      ``beat_index``
``host_parser``       ``reg_address``, ``reg_data``, ``desc_entry``,              ``reg_write``, ``reg_read``, ``desc_write``,
                      ``stage_entry``, ``refused_entry``                          ``stage_write``, ``desc_refused``
``host_regs``         write targets (``target_*``)                                ``reg_write``
``host_regs``         configuration write fields (``context_slot``,               ``reg_write``
                      ``context_conn``, ``context_word``)
``host_regs``         ``key_update_value``                                        ``read_select``
``host_regs``         ``flash_word`` (new)                                        ``flash_word_valid``
``host_regs``         ``flash_launch``                                            ``flash_waiting``
``host_upstream``     ``chosen``, ``chosen_select``, ``chosen_header``,           ``chosen_go``
                      ``chosen_payload``, ``chosen_length``, ``credit_index``,
                      ``rx_index``
``host_upstream``     ``pending_beats``, ``rx_port`` (new), ``rx_port_select``     ``active`` and ``streaming``
                      (new)
``host_upstream``     ``stage_beat``, ``out_data``, ``out_parity``                 ``stage_valid``, ``out_ivalid`` (zero between beats)
``record_packer``     ``ws_data``, ``ws_count``, ``ws_last``, ``ws_abandon``       ``ws_valid``
                      (new: they load whenever the stage can take a beat)
``record_packer``     ``pt_buffer``, ``ct_buffer``, ``tag_buffer``                ``pt_hold``, ``ct_full``, ``tag_full``
``record_packer``     per-record fields (``current``, ``record_end``,             ``out_state`` and ``in_state``
                      ``to_first``, ``to_end``, ``ct_left``, ``raw_left``)
``pdu_builder``       per-job fields (``current``, ``data_left``,                 ``state`` (loaded when a job is taken)
                      ``header_crc``, ``zero_left``, ``skip_left``)
``tx_sequencer``      cached context words (``cached_*``), the taken descriptor   the sequencer state
``aes_cipher``        round state and round keys                                  the slot valid bits, ``expanding``
``aes_gcm``           record fields, ``j0_keystream``, ``tag``                    ``record_active``, ``tag_valid``
``ghash``             ``accumulator`` (new), ``remaining``, table                  ``clear`` at each record start, ``busy``
``eth_fcs``           ``state`` (new)                                             ``clear`` with the first byte of a frame
``inet_checksum``     ``total`` (new)                                             ``clear`` with the first word
``rgmii_rx``          ``data`` (new)                                              ``data_valid``
``rx_mac``            ``byte_data``                                               ``byte_valid``
``segmenter``         ``hold_data``, ``hold_count``, ``hold_last``,               ``hold_valid``
                      ``hold_abandon``
``segmenter``         run and segment fields, ``pending_ack``,                    ``state``, ``pending_valid``
                      ``pending_window``
``ctx_channel``       ``main_data``, ``skid_data``                                ``main_valid``, ``skid_valid``
``ctx_store``         issue, EBR, select, syndrome and correction stage fields    the stage valid bits (``array_valid`` to
                                                                                  ``fix_valid``, ``rsp_valid``)
``port_fifo``,        data registers                                              ``out_valid``, ``read_valid``, ``spare_full``
``port_skid``
====================  ==========================================================  ==================================================

Some registers hold data and still keep their reset. ``data_crc`` in
``pdu_builder`` runs on across the jobs of one PDU and leaves the port as
``crc_state`` into the context store, so an unknown value after reset could
reach a context word. ``tx_data`` and the line registers of ``tx_mac`` drive
the RGMII pins, which the four-state run checks. In ``host_regs`` the MAC
addresses, the MDIO and flash read data, ``flash_address`` and the command
registers can be read by the host.

The four-state run (``make fourstate``) is the check that no unknown value
from a register without reset reaches an output after reset.

Known issues
------------

* Release 1.2 (run P, commit b806bb4's RTL) meets every clock at its
  allowance target on all four seeds, but the committed seed keeps only
  0.009 ns beyond the host clock's target (``runs/pnr-full.md``). Run O's
  seed 3 missed the host target on the credit registers' synchronous clear
  from a lane's queue state, and the receive target on port 0's receive
  copy placed far from its loads.
* The lane copies of the host reset follow the host interface's lane
  logic, which the placer spreads down the centre column, so each still
  reaches from the top rows to the bottom of the die.
* The PLL, SoC and skew figures of the allowances are assumed (Clock
  margins).
