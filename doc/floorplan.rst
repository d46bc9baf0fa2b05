Floorplan
=========

The image fills 94 % of the device's logic (78,549 TRELLIS_COMB, 49,079
TRELLIS_FF and 203 of 208 DP16KD at commit 7a0cc80, run AA of release 1.4;
79,389 at 2c91b47 in run Z, 80,423
TRELLIS_COMB at 7b32df8 in run Y, 82,306 at b859f5c in run S, 79,152 in run
R of release 1.3, 73,232 in run P of release 1.2 and 71,977 in run K of
release 1.0),
so where things go matters more than usual. We keep it simple: the two
ports of each side stay on their own half of the die, next to their PHY
pins, and the placer is free inside the half. The host interface along the
top and the context store in the middle EBR row are not constrained, and the
placer puts them on the centre line between the halves, where both sides
can reach them.

The context channels of each port (``lane[p].request_channel`` and
``lane[p].response_channel`` in ``nic_top``), which run from the port to the
context store in the middle, stay free. With the comparisons against
constants mapped into LUTs (``flow/const_compare.v``, which took 1,127 TRELLIS_COMB of carry cells out), nextpnr's static placer
did not end its strict legalisation when the channels were held in their
port's half (run U: 55 minutes on four seeds, and 20 minutes on seed 5
alone, against 16 s for run S's netlist), and the heap placer reported one of
a response channel's cells without a legal site. With the channels free the
same netlist legalised in 15 s, as it did with halves widened to overlap by
14 columns, and without any region in 36 s (``runs/pnr-full.md``, runs U and
W). Why a channel cell found no legal site in its half was not found.
Without any region the placement's wire grew by about a fifth and the
placer's clock estimates fell on every clock (run W), so the halves stay.
Widened to overlap, they placed run Y's netlist with more wire and routed it
more slowly than the plain halves (``runs/pnr-full.md``, run Y).

==========================  ========================  ========================
Region                      Contains                  Columns
==========================  ========================  ========================
``left_ports``              ports 0 and 1             1 to 63
``right_ports``             ports 2 and 3             64 to 125
free                        host interface, context   whole die
                            store, management, PLLs
==========================  ========================  ========================

A port here means everything under ``lane[p]`` in ``nic_top``: the transmit
front end with its cipher, the segmenter, segment buffer and TX MAC, the
receive side, 96,487 cells in all with the two context channels at
commit 1a1776d (placement-only run of the halves, ``runs/pnr-full.md`` run
F2). The RGMII I/O cells are left to their pins and the context channels
free.
``flow/floorplan.py`` sets the regions as a nextpnr pre-place script, and
``make full`` uses it, and ``flow/placement_png.py`` reads its table of
regions to draw their outlines (``--no-regions`` leaves them out, for a
placement made without the script). The script prints how many cells it
constrained, and it stops nextpnr when a port, a port's receive pins or a
side matches no cell, so a renamed instance cannot leave a side empty
unseen.

In the grid of the LFE5U-85F, logic tiles take columns 2 to 124 and rows 2
to 93, with eight LUTs and eight flip-flops each. Rows 10, 22, 34, 46, 58, 70
and 82 hold the DSP and block RAM rows and no logic. The host bus pins run
along row 0 from column 4 to 126 and down column 126 to row 38. The receive
pins of ports 0 and 1 sit in column 0 at rows 47 to 53, their transmit pins
at rows 77 to 89, and ports 2 and 3 mirror them in column 126.

Why halves and not the plan's quadrants
---------------------------------------

The plan split each side top to bottom, with staging, builder and cipher
rounds above and packer, GHASH, segmenter and MAC below, because one port
was estimated at 11,000 LUTs and two would overfill a lower quadrant. The
synthesized port is bigger than that, so a quadrant per unit group would be
overfull too. Keeping each port on its own side is what shortens the long
wires, and the placer does better than a hand split inside the half. The
first place and route with the halves brought the placer's core clock
estimate from 57.63 to 79.91 MHz and routed at 96.24 MHz (``runs/pnr-full.md``,
run B). That placement (its picture is no longer kept) put ports
0 and 2 in the upper halves of their sides and ports 1 and 3 in the
lower, with the host interface and context store between them.

Regions next to the pins, tried and taken out
----------------------------------------------

With the halves alone the placer spreads the host interface down the centre
and pulls each receive side up towards it. In a placement of seed 1 at
commit 1a1776d, the middle 80 % of the host interface's cells lie in rows 7
to 68, and those of each port's receive side in rows 4 to 27 (port 2 in
rows 20 to 52), while the receive pins are at rows 47 to 53
(its picture is no longer kept; the release picture is ``runs/placement-release-1.0-s1.png``).
The receive FIFO's read side belongs to the host clock and follows the
upstream arbiter, and the write side follows the FIFO.

Commit 4f9a772 tried small regions inside the halves, sorted by instance name
and by the clock of each cell's registers (a LUT took the clock of the
registers it feeds). Carry chains, wide muxes and LUT RAM went to one region
as a whole, and block RAMs kept to their side.

====================  ===============================  =========  ======  =========  =====  ========
Region                Contains                         Columns    Rows    LUT cells  FF     LUT fill
====================  ===============================  =========  ======  =========  =====  ========
``host``              host interface, host clock part  44-118     2-16    4,583      3,437  55 %
``receive0``          port 0, receive clock part       2-12       39-49   427        218    49 %
``receive1``          port 1, receive clock part       2-12       48-59   470        218    49 %
``receive2``          port 2, receive clock part       114-124    39-49   425        218    48 %
``receive3``          port 3, receive clock part       114-124    48-59   439        218    45 %
``transmit_mac0``     port 0, tx clock part            2-10       73-84   266        179    34 %
``transmit_mac1``     port 1, tx clock part            2-10       83-93   306        179    39 %
``transmit_mac2``     port 2, tx clock part            116-124    73-84   262        179    33 %
``transmit_mac3``     port 3, tx clock part            116-124    83-93   265        179    33 %
====================  ===============================  =========  ======  =========  =====  ========

Each region was sized to about twice its own LUT cells, because the die is
at 85 % on average and a region filled by its own logic would push the
neighbouring logic out. The cell counts are what the script printed in run
F2, and LUT fill is a region's own TRELLIS_COMB cells against its LUT sites. The host region sat a little right of the middle, because
more of the host pins and the host clock are on the right.

The regions did not place. nextpnr's static placer does not see regions in
its global placement and moves each constrained cell into its region only
when it legalises. With these regions the legaliser was still busy after 41
to 51 minutes on the three seeds that were stopped and after more than an
hour on the fourth, against about a minute for the halves, and HeAP gave up
on a receive side LUT (``runs/pnr-full.md``, run F2). We went back to the
halves. A region next to the pins needs a placer that honours it while
spreading, or cells that already sit near their region before legalising.

Fill
----

The table gives each unit's size from a synthesis of that unit alone at
commit 31e6b1c (``yosys read_slang``, ``synth_ecp5``, ``stat``), next to the
estimate of the requirements. LUTs counts LUT4 plus two for every carry cell
(CCU2C) and every 16 x 4 LUT RAM (TRELLIS_DPR16X4), which is what each takes
from the slices.

========================================  =====  ========  ========  =====  ========
Unit                                      Count  LUTs      Estimate  EBR    Estimate
========================================  =====  ========  ========  =====  ========
AES-128-GCM engine                        4      3,303     5,000     8      2
Port front end without the cipher         4      7,871     2,800     10     2
Segmenter, TX MAC and receive side        4      2,593     3,200     6      8
Context store                             1      1,818     2,500     44     40
Host interface with the staging FIFOs     1      6,637     3,500     40     40
========================================  =====  ========  ========  =====  ========

The estimates are the requirements' per-unit figures divided by the unit
count. The front end's estimate is the PDU builder and record packer lines
(1,600 and 1,200 LUTs a port), the back end's the segmenter and MAC lines
(1,200 and 2,000), and the staging FIFOs' 32 EBR sit in the host interface
here, because they are its crossing FIFOs. The front end's ten EBR hold its
internal job, record and completion queues.

The back end comes in under its estimate. The port front end (sequencer, PDU builder,
record packer and their queues) is nearly three times its estimate, and the
host interface nearly twice, which together account for the 71,018
TRELLIS_COMB of run B against the estimate of about 51,000. One side holds two ports
of about 13,700 LUTs each with their cipher, segmenter, MACs and channels,
27,500 of the half's 41,800, or 66 %, before the host interface and context
store that the placer puts on the centre line.

Where the front end and host interface spend their LUTs
--------------------------------------------------------

To find out why the two units are so far above their estimates, we
synthesized each with its first level of submodules kept apart
(``runs/size-front-end.md``, commit d523221). Kept apart, the totals come out
4 to 10 % above a flattened synthesis of the same commit (11,577 against
11,112 LUTs for a port with its cipher, 7,349 against 6,674 for the host
interface), but the split shows where the logic is.

==========================================  =====  =====  ===
Part (one port front end)                   LUTs   FF     EBR
==========================================  =====  =====  ===
Sequencer                                   2,629  1,393  0
PDU builder                                 2,005  410    0
Record packer                               1,938  1,609  0
Queues between the units                    1,271  2,006  9
Completion merge, slices and glue           410    475    0
==========================================  =====  =====  ===

The builder's CRC32C took about 1,280 of its LUTs, because each of its three
steps accepted 1 to 4 bytes and so held four xor networks. Only the last data
beat of a job can be short, so the builder now moves a short beat's bytes to
the low end of the word and folds every beat with one data step fixed at four
bytes (leading zero bytes leave a zero CRC unchanged). The state advances four
bytes a cycle for a full beat and one byte a cycle for a short one, and the
header digest uses the same state register and step as the data digest. This
took the builder from 2,326 to 1,501 LUTs (commit d2fc3df). The sequencer keeps
the whole descriptor (256 bits) and the connection's context (key, IV,
addresses and counters, about 600 bits) in registers, checks lengths and ranges
with 16 and 32-bit compares (245 carry cells), and selects the 64-bit word it
writes back. The packer places each 32-bit beat at any of 16 byte positions in
the cipher block with its byte mask. Until commit 6a76967 every LUT-RAM queue
held each entry's width twice in flip-flops, in its read and output
registers (see Duplicated storage below). The 64-entry
notice queue sits in two EBR a port (commit 005aa78), and the 64-entry
acknowledgment update queue, which cost 476 LUTs in LUT RAM, in three (commit
fa7a513).

With these changes a port with its cipher synthesizes alone to 10,535 LUTs
against 11,666 at commit 4285c8f, and the whole image to 63,489 LUTs
against 67,568, with 196 of the 208 EBR in use. Packed, the image takes 71,847
TRELLIS_COMB (85 %) against 77,254 (92 %) at commit 4285c8f
(``runs/size-front-end.md``).

==========================================  =====  =====  ===
Part (host interface)                       LUTs   FF     EBR
==========================================  =====  =====  ===
Upstream arbiter                            2,002  407    0
Staging FIFOs                               1,217  1,440  32
Descriptor queues                           1,164  2,480  8
Completion FIFOs                            840    292    0
Credit counters and stamps                  798    430    0
Register file                               744    466    0
Parser, configuration FIFOs, crossings      584    1,388  0
==========================================  =====  =====  ===

The arbiter chooses among 14 sources, 64 bits wide, and registers the
winner's header a cycle ahead through a 10-way select. A completion message
is 192 bits, and its payload is copied into two beat registers through a
4-way select (about 460 LUTs). The receive streams were selected twice, once
for the header and once for the stream. We now take a stream's header from
the stream's own select, which took the arbiter to 1,730 LUTs (commit
e568ffc). The descriptor queues collect four 68-bit entries into a 272-bit
descriptor on the core side, which the sequencer then copies again. The
credit counters build 16-bit running counts from 8 and 12-bit pointer
movements and subtract the last reported count in 16 bits.

The fixes of the long paths (``runs/ooc-long-paths.md``) add logic: a
three-entry output queue in every receive FIFO (154 LUTs a port) and a third
hold entry in every staging FIFO (78 LUTs a port), against 81 LUTs less in
each TX MAC and 272 less in the arbiter.

Later we took out what the host interface did not need (commit a60be32,
``runs/size-front-end.md``). The descriptor queue now reads its EBR straight
into the descriptor registers instead of through a two-entry hold queue, the
staging RAM writes from the register that now stands in front of it for
DR-33 instead of keeping a write register of its own, and the credit
counters count only the wraps of the pointers. A flattened synthesis of the
host interface went from 7,323 LUTs and 6,924 flip-flops at commit 4285c8f
to 6,863 and 6,519, with its 40 EBR unchanged.
The whole image went from 67,568 to 67,115 LUTs in synthesis (``make
synth``) and from 77,254 to 76,757 packed TRELLIS_COMB (``make pack``), and
its 184 EBR did not change.

Duplicated storage
------------------

Three kinds of storage held the same bits twice. We took out two of them and
kept the third, with the figures below from a flattened synthesis of
``tx_port`` with its cipher (``yosys`` with ``read_slang`` and
``synth_ecp5``, LUTs counted as above). The records are
``runs/size-front-end.md`` and ``runs/ooc-long-paths.md``.

==================================================  ========  ======  =====  ===
Change                                              Commit    LUTs    FF     EBR
==================================================  ========  ======  =====  ===
before                                              ffc1251   10,607  7,550  22
LUT-RAM queues read straight into the output        6a76967   10,624  6,769  22
register
retransmit window worked out once, in the packer    06bc8cf   10,444  6,688  22
sequencer reads the descriptor at the queue's head  1ada9c5   10,693  7,374  22
(taken back)
==================================================  ========  ======  =====  ===

A LUT-RAM queue now reads its head entry straight into its output register,
so it holds DEPTH + 1 entries instead of DEPTH + 2 and shows a push a cycle
earlier. The block-RAM queues keep both registers, because the EBR output is
too slow to use directly. The builder now takes the three values of a
retransmit window that it needs from the packer through a valid and taken
handshake.

The sequencer's copy of the descriptor costs flip-flops but no LUTs, because
it is loaded through the flip-flops' clock enables. Reading the descriptor at
the queue's head instead saved 208 flip-flops a port, but it also removed the
overlap of one descriptor's work with the next one's fetch, which costs up to
five core cycles a descriptor. Port 3 of ``full_rx_1g`` then fell to 99.95 %
of line rate, so the copy stays (commit d4d7f77).

Together the two changes that stayed took the packed image from 71,386 to
70,703 TRELLIS_COMB and from 46,167 to 42,719 flip-flops, with 196 EBR
(``make pack`` on the queue commits alone). The fill of the release is in the
table at the top of this document.

Release 1.0
-----------

Run K placed and routed release 1.0 (commit 0ca342d) with the halves
(``runs/pnr-full.md``) and met every clock, hold and the crossing report on
seeds 1, 2 and 4. ``runs/placement-release-1.0-s1.png`` shows seed 1, with
the two regions outlined and a legend of the unit colours. The two receive
stream slices in ``host_if``, the whole host interface and the context store
stay free.

Run I (commit 7c1f87d) missed the core clock on a path from port 3's PDU
builder into the read side of its staging FIFO in ``host_interface.lane[3]``.
That was first put down to the free staging cells and a floorplan change was
planned, but the routed cells were all in port 3's half: the path ran up and
down the half twice behind a 16-bit compare in five LUT levels. The compare
became a register instead (runs J and K), and the floorplan was not changed.
In run J the context store's arbiter was the longest core-clock path on every
seed; choosing its grant a cycle ahead (DR-45) fixed it in run K. The cells
of the store sit at the centre line in both runs.
