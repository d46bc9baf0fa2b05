Clock domain crossings
======================

Every signal that leaves its clock domain goes through one of three cells from
``rtl/common``. ``async_fifo`` is a dual-clock FIFO with gray-coded pointers
and the reset handshake described in the clock and reset plan.
``handshake_sync`` carries a multi-bit word with a toggle request and a toggle
acknowledgment, and the source holds the word until the acknowledgment
returns. Its word register ``held`` follows the source's input while no
word is in flight and stops at the edge that takes a word, so its enable
comes from the cell's own request and synchronized acknowledgment. ``sync_bit`` and ``reset_sync`` are two-flop synchronizers for a
level. The table lists every crossing of ``host_if``, ``nic_top``, the
management block and the reset tree, with the cell-level synchronizers of
each FIFO and handshake counted separately. Entries marked ``x4`` exist once
per port. The crossings inside ``tx_back`` (segment buffer) and ``rx_back``
(receive FIFO) are part of those units and are not in this table.

The crossings of the MDIO and flash registers use ``four_phase_sync``. Its
request and acknowledgment both return low after every word, and it takes a
command only when the unit behind it is idle. In both handshake cells only
the power reset of a side clears the handshake, so a reset of one side alone
never repeats, withdraws or tears a word in flight. The clock and reset plan
describes the cells' reset behaviour, and the specification gives the outcome
for every word.

The reboot request is a level that the register file holds for 32 host
cycles (256 ns), so a ``sync_bit`` in ``mgmt_clk`` always sees it.

In ``async_fifo`` the data is written into the RAM in the source domain and
read from it in the destination domain, so only the pointers and the three
handshake levels pass through synchronizers. A FIFO of 2^a entries has
pointers of a + 1 bits.

A port drop adds a loop of single bits between the host and core clocks. The
drop causes enter the core through their own ``sync_bit`` (the command from
the register file, the link and receive clock levels from the management
block, the SoC reset from its stretch register in the host clock), and the port's sequencer state goes back to the
host clock to close the gate, whose level returns to the core before the
drain starts. The port's reset cause is a core register, so the port's
``reset_sync`` cells in the host and transmit clocks see one launching
flip-flop each. The receive reset also takes ``clock_lost[p]`` from the
management block, so its synchronizers see two launching flip-flops. Either
cause can only assert that reset or hold it longer, and the synchronizer
releases it on its own clock in every case. The request nets that the testbench forces
(``core_reset_request``, ``tx_reset_request[p]``) pass a ``sync_bit`` too and
are tied low in the image.

The ECC injection crossing carries the key slot flag, the connection (or
slot), the word and the two bit numbers of one ``ECC_INJECT`` write, and the
72-bit mask is expanded in the core domain. Writes wait in a 16-entry queue in the register file, and one
leaves at most every 32 host cycles (256 ns) once the handshake is idle. The
store needs at most 17 core cycles (181 ns) for one injection, 8 waiting for
a locked sequence to finish and 9 for its own, so its 4-entry queue only
absorbs the one-cycle jitter of the handshake and never fills. A host that
sends ECC_INJECT writes faster than one per 256 ns for long enough to fill
the register file's queue loses the writes that find it full, and the
simulation reports each one as an error.

======================================  =================  =================  ============================  =====
Crossing                                From               To                 Kind                          Width
======================================  =================  =================  ============================  =====
descriptor queue x4                     host clock         core_clk           async_fifo, EBR 512 x 68      68
descriptor write pointer x4             host clock         core_clk           gray pointer, two flops       10
descriptor read pointer x4              core_clk           host clock         gray pointer, two flops       10
staging FIFO x4                         host clock         core_clk           async_fifo, EBR 2048 x 65     65
staging write pointer x4                host clock         core_clk           gray pointer, two flops       12
staging read pointer x4                 core_clk           host clock         gray pointer, two flops       12
completion queue x4                     core_clk           host clock         async_fifo, LUT RAM 16 x 192  192
completion write pointer x4             core_clk           host clock         gray pointer, two flops       5
completion read pointer x4              host clock         core_clk           gray pointer, two flops       5
configuration writes                    host clock         core_clk           async_fifo, LUT RAM 16 x 79   79
configuration write pointer             host clock         core_clk           gray pointer, two flops       5
configuration read pointer              core_clk           host clock         gray pointer, two flops       5
configuration completions               core_clk           host clock         async_fifo, LUT RAM 32 x 16   16
configuration completion write pointer  core_clk           host clock         gray pointer, two flops       6
configuration completion read pointer   host clock         core_clk           gray pointer, two flops       6
FIFO writer request x15                 writer clock       reader clock       sync_bit                      1
FIFO reader request x15                 reader clock       writer clock       sync_bit                      1
FIFO reader acknowledgment x15          reader clock       writer clock       sync_bit                      1
port MAC x4                             host clock         core_clk           handshake_sync                48
record limit x4                         host clock         core_clk           handshake_sync                32
slot select                             host clock         core_clk           handshake_sync                6
slot binding                            core_clk           host clock         handshake_sync                20
frames sent x4                          tx_clk             host clock         handshake_sync                32
ECC counters                            core_clk           host clock         handshake_sync                80
ECC injection                           host clock         core_clk           handshake_sync                31
handshake request x16                   source clock       destination clock  sync_bit                      1
handshake acknowledgment x16            destination clock  source clock       sync_bit                      1
MDIO command x2                         host clock         mgmt_clk           four_phase_sync               29
MDIO result x2                          mgmt_clk           host clock         four_phase_sync               19
flash command                           host clock         mgmt_clk           four_phase_sync               49
flash result                            mgmt_clk           host clock         four_phase_sync               70
flash program words                     host clock         mgmt_clk           async_fifo, LUT RAM 32 x 64   64
flash word write pointer                host clock         mgmt_clk           gray pointer, two flops       6
flash word read pointer                 mgmt_clk           host clock         gray pointer, two flops       6
four-phase request x6                   source clock       destination clock  sync_bit                      1
four-phase acknowledgment x6            destination clock  source clock       sync_bit                      1
reboot request                          host clock         mgmt_clk           sync_bit                      1
scrubber enable                         host clock         core_clk           sync_bit                      1
core PLL lock                           PLL LL             host clock         sync_bit                      1
host PLL lock                           PLL UR             host clock         sync_bit                      1
port up x4                              host clock         mgmt_clk           sync_bit                      1
drop command x4                         host clock         core_clk           sync_bit                      1
drain time-out x4                       core_clk           host clock         sync_bit (toggle)             1
gate closed x4                          host clock         core_clk           sync_bit                      1
port dropping x4                        core_clk           host clock         sync_bit                      1
link lost x4                            mgmt_clk           core_clk           sync_bit                      1
receive clock lost x4                   mgmt_clk           core_clk           sync_bit                      1
SoC reset stretch                       host clock         core_clk           sync_bit                      1
receive clock toggle x4                 rx_clk[p]          mgmt_clk           sync_bit                      1
PHY interrupt x4                        pin                mgmt_clk           sync_bit                      1
receive clock present x4                mgmt_clk           host clock         sync_bit                      1
PHY link x4                             mgmt_clk           host clock         sync_bit                      1
link loss from missed polls x4          mgmt_clk           host clock         sync_bit (toggle)             1
host reset                              asynchronous       host clock         reset_sync                    1
SoC reset stretch                       asynchronous       host clock         reset_sync, three stages      1
configuration reset, host side          asynchronous       host clock         reset_sync                    1
configuration reset, core side          asynchronous       core_clk           reset_sync                    1
core reset                              asynchronous       core_clk           reset_sync                    1
management reset                        asynchronous       mgmt_clk           reset_sync                    1
management power reset                  asynchronous       mgmt_clk           reset_sync                    1
port reset, host side x4                asynchronous       host clock         reset_sync                    1
port reset, core side x4                asynchronous       core_clk           reset_sync                    1
port reset, transmit side x4            asynchronous       tx_clk             reset_sync                    1
receive reset x4                        asynchronous       rx_clk[p]          reset_sync                    1
receive reset, host side x4             asynchronous       host clock         reset_sync                    1
management power reset, core side       asynchronous       core_clk           reset_sync                    1
power reset, host side                  asynchronous       host clock         reset_sync                    1
power reset, transmit side              asynchronous       tx_clk             reset_sync                    1
receive clock divider reset x4          mgmt_clk           rx_clk[p]          reset_sync                    1
receive gate x4                         asynchronous       host clock         reset copy of two causes      1
======================================  =================  =================  ============================  =====

Register handshakes
-------------------

The register crossings (port MAC, record limit, slot select, slot binding,
frame counts and ECC counters) offer their word again as soon as the last
one has been taken, so the destination follows the source with a delay that
we can bound in cycles of the two clocks. A toggle passes a two-flop
synchronizer in at most three destination cycles, because the first flop
may resolve to the old level when the toggle arrives at its edge. Counting
from the source edge that takes a word in ``handshake_sync`` (the request
toggles and ``held`` keeps the word):

===================================  ===========================
Step                                 Cycles, at most
===================================  ===========================
request seen by the destination      3 destination
word in ``dst_data``                 1 destination
acknowledgment toggled               1 destination
acknowledgment seen by the source    3 source
next word taken                      1 source
===================================  ===========================

A word therefore reaches ``dst_data`` at most 4 destination cycles after it
was taken, and the source takes a new word at most every 5 destination and
4 source cycles. A host cycle is 8 ns and a core cycle 10.67 ns. A write
is in its register 5 host cycles after the I/O cell samples its data beat,
one cycle each for the I/O cell's output stage, the two parity stages, the
parser's output register and the register itself.

The port MAC and record limit crossings of a port offer no word from an SoC
reset until the port's queues have been reset, so the core keeps the values
from before the reset while the port finishes or cuts its run (interface
document, Registers). The bounds below then count from the queue reset.

``RECORD_LIMIT`` goes to each port through a cell of its own. In the worst
case the crossing loaded the old value at the very edge that wrote the
register, so the new one is loaded 5 core and 4 host cycles later and
reaches the port 4 core cycles after that. From the data beat that is 9
host and 9 core cycles, 168 ns. The completion unit compares a record's
sequence number with ``record_limit`` in the cycle that it forms the record
completion, with no register in between. A record that takes a byte from a
descriptor sent 1 us or more after the write forms its completion later still,
because the byte must first cross the descriptor queue and the cipher. That
leaves 832 ns (78 core cycles) of the interface's 1 us to spare.

``SLOT_SELECT`` reaches the store in the same way, at most 9 host and 9
core cycles after its data beat. We call L the number of core cycles the
store takes to show a change of the selection or of the selected slot on
``binding_value``. The binding crossing loads that value within 5 host and
4 core cycles and shows it to the register file 4 host cycles later, where
a read samples it at the end of its own cycle. For a read, then:

* the copy is at most 9 host and 4 + L core cycles (114.7 ns + L core
  cycles) behind the slot, because ``dst_data`` keeps one word until the
  next one arrives, and
* it shows the newly selected slot at most 18 host and 13 + L core cycles
  (282.7 ns + L core cycles) after the ``SLOT_SELECT`` data beat.

Both stay inside the interface's 2 us while L is at most 161 core cycles
(1.72 us). The clock tolerance of 100 ppm moves these figures by less than
0.1 ns. A reset on either side holds a handshake until its release, so
the figures count from the release when a reset falls inside them
(specification, Words in flight at a one-sided reset).

Every top-level case checks the parts from a register to its copy
(``tb_key_update_bounds``, testbench document). Simulation has no
metastability, so a toggle there always passes its synchronizer in two
destination cycles and the third cycle of the bound is never used.

Routed delays
-------------

nextpnr does not time a path between unrelated clocks, and ``set_false_path``
has no effect in it, so nothing in the place-and-route report bounds the
crossings above. ``flow/crossing_report.py`` does this from the routed netlist
and the SDF of the same run::

    python3 flow/crossing_report.py ROUTED.json ROUTED.sdf REPORT.json

The netlist and SDF come from ``nextpnr-ecp5 --write`` and ``--sdf``, and the
clock periods from the ``fmax`` constraints of the ``--report`` file. A period
can also be given as ``--clock NET=MHZ``, which takes precedence over the
report.

The script follows every path that starts at a register of one clock (a
flip-flop, an EBR output or an I/O register) and reaches, through LUTs, carry
cells and routing only, a register, EBR port or LUT-RAM write port clocked by
another. The clock of each cell is traced back through the clock buffers to its
PLL output or pin. The delay of a path is the launching register's
clock-to-output time plus every interconnect and cell delay on the way, all at
the slowest of the SDF's three values. Setup time at the capturing register is
not included. Each path is then sorted by the structure it ends in.

==========================  ===================================================  ==================================
Kind                        Recognized by                                        Bound
==========================  ===================================================  ==================================
single-bit synchronizer     a register without an enable whose output feeds      one destination period
                            only registers of its own clock, with exactly one
                            launching register
gray bus                    two or more such registers in one bus                the smaller of the two periods,
                                                                                 skew below the source period
handshake data              a register whose enable, or a LUT on its data path,  two destination periods
                            is within two LUTs and one register of a
                            synchronizer output, and whose launching registers
                            load only under an enable
reset                       the asynchronous reset of a register that takes a    one destination period
                            constant or the previous stage of its own chain, or
                            the OR of reset synchronizer outputs of its clock
                            whose causes include every cause of its own reset
                            (the receive gate's copy)
unsynchronized              anything else                                        always a violation
==========================  ===================================================  ==================================

The skew of a bus is the spread between the latest arrivals of its bits. The
gray bus takes the smaller period because a bus bounded only by the destination
period can spread by more than a source period when the destination is the
slower clock. The destination can then catch some bits of one code and the
rest of the code two steps later, which is a value the source never held. A
synchronizer fed through logic from two
launching registers is reported as a violation as well, because its input can
glitch.

Paths are grouped by the capturing bus, for example
``host_interface.lane[0].descriptors.queue.write_gray_meta`` for the write
pointer of a descriptor queue, and by the reset net for reset synchronizers.
The Markdown table gives each group's clocks, kind, bit count, latest arrival,
skew, bound and result, and one line follows per violation. The exit code is 1
on a violation and 2 when an input is missing or not understood: a file, a
clock period, a cell type, a delay for a connection or cell input on a path,
an SDF construct or a combinational loop.

``make full`` runs the script on the routed netlist, SDF and report of every
seed and keeps its output as ``build/full/crossing_sSEED.md``. A seed whose
report exits with 1 misses, and one whose report exits with 2, or leaves no
closing line, fails the whole run, because the check did not run. Paths
between registers of one clock root are not crossings, so the script leaves
them alone. Their hold is checked by ``flow/hold_check.py`` in the same flow
(``runs/hold-check.md``).

Some crossings are out of its sight:

* Signals from pins and from PLL lock outputs have no launching register, so
  the PLL lock synchronizers and the pin resets are not in the table. The
  SoC reset reaches the core from ``soc_stretch``, a host register, so it is
  a single-bit synchronizer group. On the packed image of commit eed36de
  (``make synth``, then ``nextpnr-ecp5 --pack-only --write --sdf``,
  nextpnr-ecp5 0.11.1, periods given as ``--clock``) the script lists
  ``reset_tree.soc_cause_sync.chain`` from the host clock into ``core_clk``
  among 280 groups, with no violation.
* Data written into a RAM in one domain and read in the other (every FIFO
  entry, segment buffer slot and frame length) is not a register path. Its
  safety rests on the pointer protocol, which is checked in simulation. The
  ``async_fifo`` unit testbench checks it alone with the parameters of the
  host side's completion FIFO, on drifting clocks and under resets of either
  side, of both and of one inside the other's handshake.
* That a multi-bit synchronized bus carries a gray code, and that a
  handshake source holds its word for the whole handshake, are inferred from
  the structure, not proven. The second is also checked in simulation:
  ``handshake_sync`` stops a top-level case when ``held`` differs from the
  word taken while that word is in flight, and the crossings unit testbench
  checks the same with an input that changes in every idle cycle.
* Clock-tree skew within a domain is not in the SDF (nextpnr writes zero for
  global clock routes).

The tests in ``flow/tests/test_crossing_report.py`` run it on two hand-written
netlist and SDF pairs in ``tests/cases/crossing``, one clean and one with a
skewed gray bus, a slow synchronizer input and a path into logic. They also
place two small designs of that folder. In ``gate_copy.sv`` a copy released
from the OR of two synchronizers is a reset group, and fails once it takes a
cause that neither sees. In ``soc_stretch.sv`` a reset pin held by a
three-stage register chain in one clock and sampled by a ``sync_bit`` chain
in the other is a single-bit synchronizer group, and the same pin sampled
raw is in no group at all.

Structural run on the packed image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the first routed image, we ran the script on the packed but unplaced
image (``nextpnr-ecp5 --pack-only --write --sdf`` with ``constraints/nic.lpf``,
nextpnr-ecp5 0.11.1, 2026-12-21, synthesized from the working tree on top of
commit 1ad961c), with the periods given as ``--clock``. The delays of an
unplaced netlist carry no routing, so that run only shows which crossings exist
and how they are recognized. It found 169 groups.

=======================  ======  ==========================================================
Kind                     Groups  Where
=======================  ======  ==========================================================
gray bus                 44      two pointers in each of the 14 ``async_fifo``, 4 segment
                                 buffers and 4 receive FIFOs
single-bit synchronizer  103     three per ``async_fifo``, two per ``handshake_sync``, four
                                 per ``crossing_reset``, the drop counters, scrubber enable
                                 and port up
handshake data           10      the ten ``handshake_sync`` cells
reset                    12      ``port_cause[p]`` into the core, transmit and receive
                                 reset synchronizers of each port
=======================  ======  ==========================================================

Every crossing in the table at the top of this document that starts at a
register appears, and nothing crosses into logic. Four groups fail:
``port_up[p]`` is ``port_accepting[p]`` in ``host_if``, an AND of ten host
clock registers, and it feeds the ``up_sync`` synchronizer of the management
block directly. Two of those registers changing in one host cycle can put a
short pulse on the synchronizer input. Today the synchronized level only
drives the port LEDs, so the effect is a flicker, but a port monitor built on
it would see a false drop. Registering ``port_accepting`` in the host domain
before it leaves would clear the violation.

First routed image
~~~~~~~~~~~~~~~~~~

The first fully routed image (floorplanned, seed 1, nextpnr-ecp5 0.11.1,
2026-12-21, same synthesized netlist) was written without an SDF. We
reloaded its routed JSON with ``--no-place --no-route --sdf`` to get one and
ran the script with that run's report. Reloading keeps every interconnect
delay, but gives carry-chain arcs up to 56 ps longer than the original run
does (compared on a small design), which only makes the figures larger. That
image misses its own targets on ``tx_clk`` and the host clock, which does not
affect the crossings.

=======================  ======  ==================  =================  =======================
Kind                     Groups  Latest arrival      Largest skew       Tightest bound
=======================  ======  ==================  =================  =======================
gray bus                 44      1.422 ns            0.643 ns           8.000 ns
single-bit synchronizer  103     1.711 ns (4.408 ns  not applicable     8.000 ns
                                 on ``up_sync``)
handshake data           10      2.074 ns            1.166 ns           16.000 ns
reset                    12      2.670 ns            not applicable     8.000 ns
=======================  ======  ==================  =================  =======================

Every group is within its bound. The same four ``up_sync`` groups fail for
the glitch described above, so the script exits with 1 on this image.

Run D, four seeds
~~~~~~~~~~~~~~~~~

We ran ``flow/full.sh`` of commit 8f7a676 on the four routed images of run
D (netlist of commit 914acae, ``runs/pnr-full.md``), with nextpnr replaced by
a stand-in that copied each seed's outputs of that run into place.
Each seed took about 36 s and 1.2 GB. All four found the same 185 groups
(115 single-bit synchronizers, 44 gray buses, 10 handshakes and 16 reset
synchronizers) and the same four violations, the ``up_sync`` glitch above,
which commit 16d672b removes after that netlist.

======  ======================  ======================  =====================  =============
Seed    Gray bus arrival, skew  Single-bit arrival      Handshake arrival      Reset arrival
                                (``up_sync``)
======  ======================  ======================  =====================  =============
1       1.768 ns, 0.857 ns      2.535 ns (5.290 ns)     2.554 ns               1.960 ns
2       1.774 ns, 0.949 ns      2.087 ns (5.047 ns)     2.591 ns               2.521 ns
3       2.229 ns, 1.315 ns      1.813 ns (5.084 ns)     2.350 ns               2.525 ns
4       2.068 ns, 1.293 ns      2.371 ns (4.869 ns)     2.123 ns               2.875 ns
======  ======================  ======================  =====================  =============

The tightest bounds are 8.000 ns (skew below 8.000 ns) for the gray buses
and single-bit synchronizers, 16.000 ns for the handshakes and 8.000 ns for
the resets, so every group is within its bound on every seed.

The full run of commit d523221 (``runs/hold-check.md``), which has the
registered ``port_up`` of commit 16d672b, found the same 185 groups and no
violation on any of its four seeds.

======  ======================  ==================  =================  =============
Seed    Gray bus arrival, skew  Single-bit arrival  Handshake arrival  Reset arrival
======  ======================  ==================  =================  =============
1       1.678 ns, 0.741 ns      1.663 ns            1.902 ns           2.612 ns
2       1.567 ns, 0.740 ns      1.600 ns            1.864 ns           2.537 ns
3       1.632 ns, 0.661 ns      1.796 ns            1.923 ns           2.008 ns
4       1.741 ns, 0.824 ns      1.634 ns            1.739 ns           2.339 ns
======  ======================  ==================  =================  =============
