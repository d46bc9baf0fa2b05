Top-level testbench
===================

The top-level testbench runs ``nic_top`` under Verilator with ``--timing``.
It reads a stimulus file written by the reference model, plays it on the host
bus and on the receive pins of the four PHYs, and writes everything the image
sends into a capture file. The formats of both files are in the verification
document. The comparison against the expected output and the receiver model
run afterwards, outside the simulation.

Structure
---------

======================================  ==============================================
File                                    Contents
======================================  ==============================================
``tb/top/tb_top.sv``                    clocks, resets, stimulus reader, host bus
                                        model, events, capture writer, end of case
``tb/top/tb_rgmii_phy.sv``              one PHY: receive clock, frames to the image,
                                        decoding of the transmit pins
``tb/top/tb_bb_probe.sv``               drive monitor bound into every ``BB`` cell
``tb/top/tb_mdio_phy.sv``               management registers of the two PHYs on one
                                        MDIO bus, with the MDC and MDIO timing checks
``tb/top/tb_spi_flash.sv``              configuration flash with its command log and
                                        SPI timing checks, and the probe bound into
                                        ``USRMCLK`` that carries its clock
``tb/top/tb_reset_checks.sv``           reset checks bound into the crossing cells,
                                        transmit pin check, context shadow
``tb/top/tb_store_wait.sv``             wait of every port at the context store,
                                        bound into ``ctx_store``
``tb/top/tb_direct_checks.sv``          gate check bound into ``host_parser``, and
                                        configuration order check bound into
                                        ``ctx_store``
``tb/top/tb_bound_checks.sv``           ledger hold, drain length, commands in flight,
                                        retransmit window, key update register and
                                        record completion checks, bound into the RTL
``tb/top/tb_port_rules.sv``             rules of the transmit port: the hand-over of
                                        lost records, word 7 writes, snd_nxt notices
                                        and the order of releases after ACKs, bound
                                        into ``tx_port`` and ``tx_sequencer``
``tb/top/tb_register_resets.sv``        register values after every reset, and the
                                        watch of IRQ_CAUSE writes in ``host_regs``
``tb/top/tb_stopped_clock.sv``          crossing cells at a lost receive clock or
                                        PLL lock, before any clock edge
``tb/top/tb_receive_cut.sv``            receive resets that land on a frame
                                        message on the host bus
``tb/top/tb_store_aim.sv``              waits aimed at the store's bound, bound into
                                        ``ctx_store``
``tb/top/tb_exchange_order.sv``         order of every key exchange's writes, bound
                                        into ``ctx_store``
``tb/top/tb_ecc_preload.sv``            ECC_COUNT fields set near saturation, bound
                                        into ``ctx_store``
``tb/top/tb_irq_check.sv``              ``hb_irq`` against IRQ_CAUSE and IRQ_ENABLE,
                                        bound into ``host_regs``
``tb/top/tb_reset_checks_plants.sv``    planted faults for the reset checks
``tb/top/tb_reset_checks_plants.sh``    runs every planted fault and its check
``tb/models/ecp5_prims.sv``             EHXPLLL, ODDRX1F, IDDRX1F, BB, DELAYG,
                                        USRMCLK and DCCA models
``tb/top/run_case.sh``                  model, simulation, comparison and receiver for
                                        one case
======================================  ==============================================

``tb/top/run_case.sh tests/cases/NAME.case`` runs the reference model, the
simulation, ``model/compare.py`` and the receiver model, and leaves every file
in ``build/tb/cases/NAME/``. For a case with configuration writes racing an
OPEN it runs the model a second time on the capture's outcomes before the
comparison, as the verification document describes. It fails if any step
fails or is missing. The simulation binary is built once into ``build/tb/obj`` and rebuilt only when
the content of a testbench or RTL file or the Verilator flags change.
``run_case.sh --build`` only builds. The build uses two jobs and ``-O1``, and
the drain time-out of 699 us described under `Drain time-out`_. The
simulation binary takes ``+stim=FILE`` and ``+cap=FILE``. ``+trace`` prints
every host-bus beat and, for every grant, the host clock cycle in which the
image starts to drive the data lines and the cycle of its first beat, counted
from the edge at which ``hb_grant`` rises. ``+grant=N`` replaces the case's
grant latency. Both can be given through ``TB_SIM_ARGS``.

Clocks and resets
-----------------

================  ==========  ================================================
Clock             Nominal     Source in the testbench
================  ==========  ================================================
``ref_clk_25``    25 MHz      exact
``host_clk``      125 MHz     offset by ``hostppm`` (default -40 ppm)
``rgmii_rxc[p]``  125 MHz     PHY p, offset by ``rxppm`` (defaults +50, -50,
                              +80, -80 ppm) plus a triangular swing of
                              ``drift`` ppm (default 20) with a 40 us period
================  ==========  ================================================

Every clock edge is placed at an absolute time computed from the accumulated
period, so rounding to the 1 ps precision never adds up. With the defaults
every receive clock stays within the Ethernet limit of 100 ppm. The
``ppm_handshake_*`` cases of the full set run every handshake case with the
host clock at +100 or -100 ppm, the limits of the interface document, and
each receive clock at +100 or -100 ppm without drift.

``sys_rst_n`` is released after 1 us and ``host_rst_n`` after 150 host
cycles. The PHY models send nothing while the image holds ``phy_rst_n`` low.

Primitive models
----------------

The PLL model measures the period of its input on every phase-detector edge
and re-anchors its VCO there, so the outputs follow a drifting host clock
without phase error. The output frequency is the input frequency times
``CLKFB_DIV`` times the divider of the feedback output, divided by
``CLKI_DIV`` and the output's own divider. The feedback output rises exactly
on the input edge (zero-delay feedback), and the other outputs keep their
``CPHASE``/``FPHASE`` offset from it. ``LOCK`` rises after 16 phase-detector
edges and falls with ``RST``. With the image's settings the model gives 125,
93.75 and 50 MHz from the reference and 125 MHz on the host clock.

=============  ===========================================================
Primitive      Model
=============  ===========================================================
ODDRX1F        D0 and D1 are taken at the rising edge of SCLK. D0 is shown
               while SCLK is high and D1 while it is low.
IDDRX1F        D is taken on both edges, and the pair (rising sample,
               following falling sample) appears on Q0 and Q1 at the next
               rising edge. An input register built from it is one cycle
               later than a plain flip-flop.
BB             T high releases the pad, and O always follows the pad.
DELAYG         no delay
USRMCLK        accepts its clock, which drives nothing in the testbench
DCCA           the enable is taken while the clock is low
=============  ===========================================================

RST of the DDR cells acts at once, not at the next clock edge.

Host bus model
--------------

The host acts once per host cycle. It samples the image outputs at the
falling edge of ``host_clk`` and drives its own outputs 1 ns after the next
rising edge, which models a registered SoC port with a clock-to-out delay and
keeps every sample free of races with the image's PLL-generated clock.

The stimulus is split into a control stream (descriptors, register writes and
reads, waits, drains, events and received frames, in file order) and one
burst stream per port. Every cycle in which the host owns the bus, sees
``hb_ready`` high and is not stalling, it either continues the message in
flight or starts the next one. Register writes produced by events go first,
within the register-write limit, and the control stream waits behind them.
Otherwise the control stream and the four burst streams take turns.

Descriptors go as late as the interface allows. A descriptor that has a burst
leaves only when every earlier burst of its port has been sent, and its own
burst is offered next. The descriptor is therefore on the bus no later than
the first cycle in which its burst waits for staging credit, and the image
never sees a burst before its descriptor. A descriptor without a burst leaves
as soon as the control stream reaches it.

================================  ==========================================
Limit                             Host rule
================================  ==========================================
Descriptor queue                  at most 128 outstanding per port
Staging FIFO                      at most 2,049 beats outstanding per port,
                                  header beats included
Register writes                   at most 16 outstanding. A context write is
                                  outstanding until its kind 0xE completion,
                                  any other write for 64 cycles.
Register reads                    at most 16 outstanding
================================  ==========================================

Outstanding counts are the host's sent counts minus the taken counts of the
latest credit update, modulo 2^16.

``stall`` sets the percentage of cycles in which the host sends an idle beat
instead of a data beat. The draws come from a xorshift generator with a fixed
seed, so a case replays exactly. Idle beats may fall inside a message. The
data lines carry random data with correct parity on idle beats.

When the host sees ``hb_req`` high it waits ``grant`` cycles (0 to 256, default
8), then stops driving the data lines and raises ``hb_grant`` in the same
cycle, even in the middle of a message, which it finishes after it gets the
bus back. It drops ``hb_grant`` in the cycle after it sees ``hb_req`` low and
drives the data lines again from the next cycle.

Checks
------

Every check writes an ``F`` line into the capture, which fails the case. The
port field is the port number for RGMII faults, ``H`` for the host bus and
``-`` for the case itself. The simulation also exits with a non-zero status
when any ``F`` line was written.

==========================================  ================================
Fault                                       Seen by
==========================================  ================================
image drives a host-bus pad while the host  BB probe, every falling edge
drives it
``hb_ivalid`` high without a grant          host model
a completion with status BAD_KIND whose     host model
kind is not 0 (the host counts it as a
descriptor completion whatever its kind)
even byte parity wrong on a received beat   host model
planted upstream parity error not seen      host model
``hb_ready`` still high or ``hb_irq`` low   host model
64 cycles after a beat with bad parity
``hb_req`` dropped inside a message         host model
upstream message of an unknown type         host model
credit update that takes more descriptors   host model, from the first
or staging beats than the host has sent     ``hb_ready`` after a bus reset
(a dropped port's zero updates aside,
because its counts restart at the drop)
credit update begun after a bus reset and   host model, after every bus
before ``hb_ready`` rose, a port's first    reset and the board reset
update after the rise that counts more
than the host has sent since, or none
within 1,000 host cycles of the rise
message behind a drop write not sent in     host model
the next cycle
not exactly 72 BB cells under the host      host model, once after reset
interface (so the drive check cannot run)
TX_ER asserted, with or without TX_EN       PHY model
preamble not 7 bytes of 0x55, or SFD not    PHY model
0xD5
fewer than 12 idle byte times between       PHY model
frames
event not supported or not parsed           event handler
transfer after a ``first`` event not        host model, or the event
placed in the first cycle allowed, or its   handler
reset not seen in time
``timeout_us`` reached                      end-of-case monitor
MDC or MDIO timing, or a malformed frame    MDIO model (port ``A`` or ``B``)
a zero on MDIO in a read of a silent PHY    MDIO model (port ``A`` or ``B``)
flash start after ``mgmt_reset`` outside    event handler
the window before the word count clears
SPI timing, a program or erase without      flash model (port ``S``)
write enable or in a protected range, a
command during a program or erase, an
unsupported opcode, a command count other
than ``flash_commands``
not exactly one ``USRMCLK`` cell (so the    flash probe, once after reset
flash has no clock)
a PROGRAMN low pulse other than 20 us, or   PROGRAMN monitor
a pulse count other than ``programn``
a port's wait at the context store above    store wait check
the specification's bound
a handshake reset outside its named stage   event handler
or handshake, or on a busy port (aimed)
a window of ``tb mdc_spread`` or ``tb       end-of-case monitor
tag_window`` missed, or one drop of port
0 outside ``tag_window``
a descriptor or burst header of a port      gate check, bound into
taken after a drop write for it and before  ``host_parser``
the port's accepting level has fallen and
risen again
fewer headers refused at the closed gate    end-of-case monitor
than messages sent behind a drop write
a configuration write below word 7          configuration order check,
applied while the testbench's copy of the   bound into ``ctx_store``
connection's word 9 is not closed, or
refused while it is closed (no double
error)
a register read that differs from the       register check
reset values of the interface document,
or a reset that no read followed
(``tb register_check=1``)
an IRQ_CAUSE bit cleared by a write in the  register check
cycle of its new cause, or fewer such
meetings than ``tb irq_meets``
a crossing cell's reset or reset-gated      stopped clock check
output not at its reset value 10 ps after
a lost receive clock or PLL lock
fewer receive resets on a frame message on  receive cut check
the bus than ``tb rx_cuts``
an ACK without its completion ``tb          host model
ack_limit`` host cycles after the credit
update that first counted it as taken
a drop of a port that brought other than    host model, at the port's next
two zero-count credit updates (``tb         drop and at the end of the case
drop_updates=1``)
a START or CONT completion, other than      host model, from the model's
PORT_DOWN, before the descriptor that       ``H`` lines
commits the record holding its last bytes
has been sent (a drop or host reset ends
the check for descriptors already sent)
``hb_ready`` not low after a ``host_reset   host model
ns=N`` pulse, or not high again 2,500 host
cycles after it
a port that has begun another number of     host model, from the model's
frames than a ``frames`` line gives when    ``G`` lines
the descriptor after it leaves
a completion of a refused descriptor with   host model, and at the end of
C0 or C1 not zero, an own completion of     the case
the port after a refused one, or other
than ``tb refused`` refused completions
or a refused queue that never held them
all
==========================================  ================================

The drive check counts BB cells whose instance path contains ``host``
(``+hb_scope=NAME`` changes the string), so the MDIO pads are left out. It
starts after the first release of ``host_rst_n``, because Verilator has no
model of the configuration-time reset of the I/O registers.

The PHY model samples the transmit pins 2 ns after each ``rgmii_txc`` edge,
which stands for the PHY's internal delay. It writes a ``T`` line with the
bytes from the destination address to the FCS. The FCS itself is left to the
comparison.

Reset checks
------------

The specification forbids any port to accept a transfer while the logic behind
it is in reset. ``run_case.sh`` binds a checker into every instance of
``async_fifo``, ``handshake_sync``, ``four_phase_sync``, ``segment_buffer``
and ``rx_fifo``, so each of them in the crossing document is covered without
naming it, and adds checks at the pins. The binds of the four-phase
checker and of the delivery checker are in ``tb_reset_checks.sv`` itself.
Each checker writes one ``F`` line, with its instance path, the first time it
fires.

===================  ================================  ============================================
Crossing or pin      Transfer                          Reset that forbids it
===================  ================================  ============================================
``async_fifo``       ``wr_valid`` and ``wr_ready``     ``wr_rst`` or ``rd_rst``
``async_fifo``       ``rd_valid`` and ``rd_ready``     ``rd_rst`` or ``wr_rst``
``handshake_sync``   ``src_valid`` and ``src_ready``   ``src_rst``
``handshake_sync``   ``dst_valid``                     ``dst_rst``
``four_phase_sync``  ``src_valid`` and ``src_ready``   ``src_rst``
``four_phase_sync``  ``dst_valid``                     ``dst_rst``
``segment_buffer``   write or commit                   ``core_rst`` or ``tx_rst``
``segment_buffer``   read or frame release             ``tx_rst`` or ``core_rst``
``rx_fifo``          byte or frame end                 ``rx_rst`` or ``host_rst``
``rx_fifo``          ``up_valid`` and ``up_ready``     ``host_rst`` or ``rx_rst``
``hb_ready``         high                              the bus interface's reset, from the fourth
                                                       host cycle on
``hb_ready``         falling                           any time but the bus interface's reset
                                                       (and the 16 host cycles after one of at
                                                       most 4) and a parity error
credit update        header beat                       the bus interface's reset, from the fourth
                                                       host cycle until ``hb_ready`` is high
``rgmii_tx_ctl``     TX_EN high                        the port's transmit reset, from the third
                                                       edge on
===================  ================================  ============================================

A reset is counted from the second clock edge at which the checker sees it.
Every reset asserts asynchronously, so at the first edge a registered ready
can't have fallen yet, and the unit behind it takes its reset branch at that
same edge. The pin checks allow for the output registers in the same way. A
handshake whose source offers a word in every cycle (``src_valid`` tied high,
as on the MAC and frame counters) samples a level, and a sample lost in reset
is replaced by the next one, so its source side is checked only once
``src_valid`` has been seen low. A handshake word may be taken while the
destination is in reset, because it waits in the cell until the release.

The delivery checker, bound into both handshake cells, counts the words
taken at the source and the words delivered at the destination, where a word
is delivered at the edge that ends its ``dst_valid`` cycle with ``dst_rst``
low. A new word taken before the last was delivered prints ``one was
lost``, and a delivery past the taken count prints ``delivered twice``. Each
count restarts with the power reset of its own side.

The reset nets the pin checks watch are named to the build by
``run_case.sh``. The bus interface's reset is taken as ``host_rst_n`` low or
the host synchronizer's output, never one of its copies, because the
promises these checks hold are made at the pins and a copy that asserted late
would move the check with it. With ``TB_FORCE_NETS=none`` the checks are left
out, and ``run_case.sh`` says so in its output.

Two more checks in ``tb_reset_tree_checks.sv`` watch the reset tree itself.
One is bound into every ``reset_copy`` and fires if the copy is still low
0.1 ns after its cause rises, which a copy that waited for a clock edge would
be, and which a stopped clock would make permanent. The other compares the
copies of one source at every falling host and core clock edge (for example
``host_rst``, ``host_lane_rst[p]`` and ``mgmt_host_rst``), since they have
the same depth and must be equal.

``tb/top/tb_reset_checks_plants.sh`` builds the testbench with
``TB_PLANTS=1`` into ``build/tb-plants`` and runs one case per planted fault
with ``+plant=NAME``. Most plants force the transfer of one row of the table
during a reset. The others lengthen a wait at the context store, spoil the
aim of a handshake reset, open the gate behind a drop write, apply a
configuration write whatever word 9 says or hide the record completions
from the tag window, or break one of the argued bounds or the transmit
port's rules, and the script
fails unless the matching check prints its line. It first runs every case it
uses without a plant, and fails if any check fires there.

========================  ===================================  ===========================================
Plant                     Case                                 Fault
========================  ===================================  ===========================================
``fifo_write``            ``smoke_reset_host``                 write into port 0's staging FIFO in the
                                                               third cycle of its reset
``fifo_read``             ``smoke_reset_host``                 read from the same FIFO
``handshake``             ``smoke_reset_host``                 ECC injection word taken in a host reset
``handshake_deliver``     ``smoke_reset_core``                 ECC injection word delivered in a core
                                                               reset
``handshake_twice``       ``smoke_reset_host``                 port 0's frame count shown again in the
                                                               cycle after a delivery
``four_phase``            ``smoke_reset_host``                 MDIO command of side A taken in a host
                                                               reset
``four_phase_deliver``    ``smoke_reset_mgmt``                 flash command delivered in a management
                                                               reset
``four_phase_twice``      ``smoke_mdio_registers``             MDIO command of side A shown again in the
                                                               cycle after its delivery
``segment_write``         ``smoke_reset_host``                 segment buffer write of port 0
``segment_read``          ``smoke_reset_host``                 segment buffer read of port 0
``receive_write``         ``smoke_reset_rx``                   receive FIFO byte of port 0
``receive_read``          ``smoke_reset_rx``                   receive FIFO beat sent up
``ready``                 ``smoke_reset_host``                 ``hb_ready`` held high through the reset
``ready_early``           ``smoke_reset_host``                 ``hb_ready`` raised for three cycles as
                                                               the reset ends
``credit_early``          ``smoke_reset_host``                 credit updates let go as the reset ends,
                                                               before the port queues are reset
``pulse_no_fall``         ``smoke_host_reset_pulses``          ``hb_ready`` held high through the 24 ns
                                                               ``host_rst_n`` pulse until the image raises
                                                               its own ready again
``transmit``              ``smoke_reset_host``                 TX_EN of port 0 raised in its reset
``context``               ``smoke_link_flap``                  stray write of connection 2, word 2
``staging_overrun``       ``smoke_retransmit_mid_16k``         port 0's staging reader stopped, and the
                                                               host allowed three beats above the limit
``store_wait``            ``smoke_mixed_ports``                port 0's request hidden from the store's
                                                               arbiter for 23 cycles from the start of
                                                               a wait
``aim_wrong_stage``       ``smoke_handshake_frames``           every aimed tx reset aimed at the other
                                                               stage than the one named
``aim_wrong_stage_core``  ``smoke_handshake_mac``              the same for the aimed core resets
``reset_unheld``          ``smoke_handshake_inject``           the control stream not held for the core
                                                               reset, so the injection crosses before it
``gate_open``             ``smoke_drop_gate_burst``            the parser's ``closing`` bits held at zero,
                                                               so a drop write shuts the gate only
                                                               through the register file's level
``config_while_open``     cx_config_write_racing_close         every configuration write below word 7
                                                               applied, whatever word 9 says
``tag_hidden``            ``cx_drop_at_tag_delays``            port 0's record completions hidden
                                                               from the packer's output
``ledger_late``           ``smoke_link_flap``                  port 2's ledger push seen by the
                                                               sequencer as landing eight cycles after
                                                               its commit instead of one
``records_lost_zero``     ``smoke_mismatch_drops_record_end``  port 0's lost-record count from the
                                                               segmenter held at zero, the fault of
                                                               DR-123
``loss_late``             ``smoke_mismatch_drops_record_end``  port 0's segmenter sees ``loss_pending``
                                                               a cycle late
``loss_ignored``          ``smoke_mismatch_drops_record_end``  port 0's lost-record reports held and
                                                               ``loss_pending`` hidden from the
                                                               segmenter until it takes a run
``word7_cont``            ``smoke_acks``                       port 0's commits inside a CONT write
                                                               word 7 in place of word 8
``notice_generation``     ``smoke_acks``                       port 0's first snd_nxt notice carries
                                                               the next key generation
``release_early``         ``smoke_straddle_commit_held``       port 2 releases every data entry taken
                                                               two cycles after the first ACK that
                                                               passes some
``drain_stuck``           ``smoke_mixed_ports``                port 0 never reported drained, so its
                                                               drain at bring-up runs to the time-out
``command_pileup``        ``smoke_mdio_registers``             MDIO side A launching every write, taking
                                                               every command and keeping every result
``result_tag_wrong``      ``smoke_mdio_registers``             MDIO side A's results all carrying tag 3
``window_overrun``        ``smoke_retransmit_windows``         port 0's sequencer not waiting for an
                                                               idle builder, and the builder held off a
                                                               retransmit's window for 3 us
``register_value``        ``smoke_register_resets``            IRQ_ENABLE comes out of the SoC reset as
                                                               0x10
``drain_timeouts_soc``    ``smoke_register_resets``            DRAIN_TIMEOUTS cleared by the SoC reset
``poll_losses_mgmt``      ``smoke_register_resets``            POLL_LOSSES cleared by the management
                                                               reset
``ecc_count_tx``          ``smoke_register_resets``            both ECC_COUNT fields cleared by port 0's
                                                               transmit reset
``irq_cause_meet``        ``smoke_irq_cause_meets``            the first bit that a write meets is lost
                                                               in the next cycle
``stopped_copy_rx``       ``smoke_clock_loss_first``           port 3's receive FIFO sees its receive
                                                               reset only at the next receive clock edge
``stopped_copy_pll``      ``smoke_pll_loss_core``              port 0's staging FIFO sees its host-side
                                                               reset only at the next host clock edge
``cut_uncounted``         ``smoke_rx_reset_on_bus``            no landing of a receive reset on a frame
                                                               message is counted
``store_lock_long``       ``smoke_store_wait_bound``           nothing chosen in the cycle after the
                                                               first aim's configuration write, so
                                                               the lock holds a cycle longer
``store_aim_off``         ``smoke_store_wait_bound``           the aimed wait started a cycle late
                                                               against the scrubber's timer
``store_aim_early``       ``smoke_store_wait_bound``           the held injection let go a cycle early
                                                               in the second aimed wait
``irq_never``             ``smoke_ecc_count_saturation``       the image's interrupt register held low
========================  ===================================  ===========================================

The staging check watches every port's spare register in front of the
staging RAM and prints ``staging check`` when a beat arrives while the
register is full and the RAM is full too, which loses that beat. It is built
with the reset checks. The credit rule should make this impossible, including
right after a reset or a drop, because the credits restart with the pointers.
``staging_overrun`` fires it at the 2,050th beat. A second plant,
``staging_full``, is no fault. It stops port 0's staging reader while the
2,049 beats of the 16 KB record's burst arrive, so that the RAM and the
register fill exactly, and the script fails unless the case then passes with
every check quiet.

The plants are forces in the testbench, not copies of RTL files, so
``make mutants`` does not run them.

Register check
--------------

``tb_register_resets`` reads the data of every register read off the host
bus pins and keeps, per address, the resets seen since its last read: the
board reset or a PLL lock loss, the SoC reset (``host_rst``), the core,
management, transmit and receive resets, each from its reset net. A read
after one or more resets is checked against the reset values of the
interface document (Registers, Reset values), which the module holds as a
table typed from that document. A register that one of the resets clears
must read its reset value, and any other must read what it read the last
time, with IRQ_CAUSE bits ``4 + p`` and ``8 + p`` added for each drop of
port ``p``. A case therefore reads every register right before a reset and
again once the dropped ports are back, with nothing but a ``wait`` in
between, and
``tb register_check=1`` turns the check on. The case fails when a reset was
seen and no read followed it. The log gives every checked value, for
example ``register check: PORT_MAC 1 reads 000002004e490101 after the tx 1,
rx 1 reset``.

``ECC_COUNT``, ``DRAIN_TIMEOUTS`` and ``POLL_LOSSES`` are kept through most
resets, so a reset that wrongly cleared them would pass while they are zero.
The check therefore also fails the case when one of these three was zero at
the read before every reset of some kind, for example ``register check:
POLL_LOSSES was zero before every management reset``. A read with no earlier
read (after the board reset at power-up) does not count. The case moves all
three before its resets (``register_counters`` in ``generate.py``). PHY 2 falls
silent and port 0 is dropped while the host holds the bus, so port 2 counts
one poll loss and port 0 one drain time-out in the smoke build's 2^16 core
cycles (the cases name ``drain_timeout_bits=16``, so a build with the image's
own time-out fails them). Then a single-bit and a double-bit error are injected into connection
0, the scrubber is enabled for 3,000 host cycles, which visits connection 0
once, and disabled again, so neither field moves between the reads. Both
drops reset their ports while counts and IRQ_CAUSE bits change, so the case
ends the setup with ``event register_baseline``. The check then forgets the
resets seen so far and takes the next read of each register without a check,
and it logs the kinds it dropped.

``smoke_register_resets`` checks the board reset, a transmit and a receive
reset of each port, the management, core and SoC resets. After the core
reset the double-bit word is written again and only a single-bit error is
scrubbed, so the SoC reset meets the corrected field nonzero and the
uncorrectable field at zero. ``smoke_register_resets_ecc`` has both fields
nonzero before an SoC reset. It found IRQ_CAUSE bit 1 set after that reset,
from the count's return to zero at the store's reset, which no longer sets
the bit. ``smoke_register_resets_pll`` moves the counters before each of
its lock losses, a core PLL and a host PLL one. Its IRQ_ENABLE keeps only the
parity bit, so that ``hb_irq`` is low at the lock losses. With ``hb_irq``
high, the core PLL's lock loss came in the same time step as a fall of the
host clock, at which the irq check samples, and the check took the reset one
cycle late and failed a pin that had gone low at the right edge.

=============================  =====  ========  ===========  ==========
Case (commit 5d1c276)          Reads  Checks    Simulated    Wall time
=============================  =====  ========  ===========  ==========
``smoke_register_resets``      495    396       1,490 us     31 s
``smoke_register_resets_pll``  165    99        2,327 us     41 s
``smoke_register_resets_ecc``  99     66        1,175 us     20 s
=============================  =====  ========  ===========  ==========

The wall times are for single runs of ``run_case.sh``, three at a time on a
shared machine. ``MDIO_STATUS`` of side 0 and ``PORT_COUNT`` bits 31:0 stay
zero in these cases.

A watcher bound into ``host_regs`` counts the IRQ_CAUSE writes whose ones
meet a new cause of the same bit in the same host cycle, and checks that
the bit is set in the next cycle. ``tb irq_meets=N`` fails the case with
fewer than N meetings. ``smoke_irq_cause_meets`` sends a write every fourth
host cycle, the register-write limit, around four port drops, and each
drop's port-down cause meets one.

Stopped clock check
-------------------

Every reset asserts from its cause without a clock edge, also while its
clock is stopped after a lost receive clock or PLL lock. ``tb_stopped_clock``
binds a watcher into every ``async_fifo``, ``handshake_sync``,
``four_phase_sync``, ``segment_buffer`` and ``rx_fifo``. At every rise of
the cause it expects, 10 ps later, each reset input of the cell high and
each output that the reset gates at its reset value: the ready of a
handshake source, the hold of both sides of the receive FIFO's reset
handshake, and the ready into the receive FIFO. The cause of
a lock loss is ``sys_rst_n`` low or either lock net low, and that of a
receive clock loss is ``clock_lost[p]`` of the management block, which only
the receive FIFO of port ``p`` watches. A check across a clock edge of the
cell proves nothing and is passed over, and a watcher that saw a cause and
never checked one fails the case. The power-up reset is not a cause.

Registered outputs are not watched, because every unit takes its reset
synchronously. While the receive clock is stopped, the receive side's
write pointer, its reset request and the drop toggle keep their last value
until the clock runs again, and the host side's own reset holds its view
of them. In the smoke set at commit b969078, ``smoke_pll_loss_core`` and
``smoke_pll_loss_host`` check 43 cells each, ``smoke_register_resets_pll``
86 over its two lock losses, and the three receive clock loss cases one
each, with no check passed over for a clock edge. Since the receive FIFO's
ready is watched at a receive clock loss too (commit 9bea495), those three
cases make two checks each (``bash tb/top/run_set.sh smoke 4`` at 330fad0).

Receive reset on the bus
------------------------

A receive reset that comes while a received-frame message of its port is
on the host bus cuts the frame, and the image finishes the message with
zero beats up to its header's length. A watcher bound into
``host_upstream`` counts these landings and logs each, and ``tb
rx_cuts=N`` fails the case with fewer. The comparison accepts such a
message in the reset's window when its header and the beats before the
cut equal the expected frame's and every later beat is zero.
``smoke_rx_reset_on_bus`` puts four resets 1,625 to 1,700 host cycles
behind a 1,518-byte frame, and three land, with 94, 70 and 44 zero beats,
in the smoke set at commit b969078.

Context comparison
------------------

A drop must leave every connection it does not name with its context. A
shadow module bound into each of the eleven word banks of the context store
keeps a copy of its 1,024 words from the bank's write port, check bits
included. ``context_save`` copies every shadow, and ``context_compare``
compares every word of every connection, except those the event lists, with
the saved copy and writes an ``F`` line for each connection that changed (at
most four per bank). Each bank answers at its next clock edge, and the case
fails unless all eleven have answered within 1 us. A case saves once the
other ports have drained, and compares after the drop and a ``drain``, with
no traffic on the other ports in between, so that any change is the drop's.

Wait at the context store
-------------------------

``tb_store_wait``, bound into ``ctx_store`` with the reset checks, counts for
every port the cycles in which its request is valid at the arbiter and not
granted, from the first such cycle to the grant. A request already waiting
behind a grant starts its count in the cycle after that grant. The count
restarts when the store is in reset, the request goes away (a port drop) or
``tb_store_aim`` hides it from the arbiter. The allowance of each wait is
built from the specification's figures (section Context store). It starts at
22 cycles and grows by the extra cost of every longer locked step that holds
the store during the wait, whether granted in the wait or still locked as it
starts: 27 cycles for another port's exchange and 8 for its release, 26 and
7 for the port's own, 1 for a slot write of word 0 to 2, and 9 for every
scrubber visit after the first and for every error injection. Apart from
the injections the allowance is capped at the bound of 145 cycles with four
ports switching, which the sum would pass by three in the arrangement of
that bound, because it counts every further scrubber visit at nine cycles
where that arrangement makes them cost eight. The check writes one
``F`` line, ``store wait: ... port P not granted after N cycles, the bound
is B``, at the first cycle past the allowance, so a grant that never comes
fails as well. At the end of the simulation it prints the largest wait and
the number of grants of each port, for example ``store wait: port 0 largest
3 cycles over 86 grants, bound 22 without locked steps of the ports, 145
with them`` in ``smoke_mixed_ports``. The figures of the sets are in
``runs/store-wait.md``.

Loads alone seldom bring every requester to the store together, so a case can
build the worst wait with ``tb store_aim=N``. From the cycle in which the
store has finished N configuration writes, ``tb_store_aim`` hides each
requester from the arbiter as its request arrives (it forces the valid
outputs of the ports' request channels and of the configuration slice low)
and holds back any queued injection (it forces ``inject_pending`` low). It
does not force the arbiter's ``valid`` vector, because the plant
``store_wait`` forces that vector, and Verilator keeps a single forced
expression for each signal of the build, so the plant's would take the
place of the aim's. The aim installs its forces again in every cycle,
because the coverage build did not re-evaluate a forced expression when only
the aim's mask had changed. Once all four ports and a configuration write wait,
and the scrubber's timer stands at 62, it shows port 0 alone, so that port 0
is granted with nothing chosen behind it, and shows everything in the next
cycle, the first of port 0's next wait. Ports 1 to 3, the scrubber (due as
port 1 is granted) and the configuration write then go ahead of port 0. The
second aim starts gathering as the first one lands, so that the
configuration write queued behind the first one is hidden as it arrives. It
does the same and lets the held injection go in the cycle of port 2's grant. The aims must
end in waits of exactly 22 and 31 cycles, or the case fails with ``store
aim: ... port 0 waited N cycles, aimed at M``. It also fails if a step does
not land as planned or if nothing has gathered within 50,000 core cycles.

Order of the key exchange
-------------------------

``tb_exchange_order``, bound into ``ctx_store`` in every case, follows every
exchange from its grant. Each write that reaches the issue stage must be the
next of the eleven writes of the key switch (specification, Key switch), to
the expected word of the connection or the slot, and the checker compares
the fields it can know from the request: the mark and the old generation in
the first word 9, the bound state, connection and old generation in slot
word 3, zero in word 8 and the final word 9 without the mark. No port,
configuration write, scrubber visit or injection may be granted from the
exchange's grant until its last write is at the issue stage. A failed
exchange must write nothing, and the answer of a passing one must leave at
least three cycles after its last write is issued, so that the array has
taken the write. In the top-level build a store reset that comes before the
eleventh write is at the issue stage is a fault unless a PLL lock net or
the board reset (``sys_rst_n``) is low in that cycle, because a host or core
reset drains every port before it reaches the store. A fault writes
``exchange order: ... connection C slot S: ...``. At the end it prints the
number of exchanges written in order, failed without a write and cut by a
store reset. The unit testbench has no lock nets and drives the store's
reset itself, so there the cut is only counted.

No top-level case sends an exchange yet, because the sequencer does not send
the slot operations. The unit testbench ``tb/unit/ctx_store`` drives them at
the store directly (slot writes and reads, passing and failing exchanges,
releases, slot injections, the scrubber's slot visits, the binding copy and
four ports switching at once). It also places port 0's next request behind
its own exchange, three other exchanges and a slot write of word 0, with the
scrubber's timer at each of its 64 values, and requires the longest of those
waits to be the specification's 145 cycles. ``tb_store_wait`` is bound
there as well. Four plants of the unit testbench, chosen with
``UNIT_ARGS=+plant=NAME``, show the checks firing: ``exchange_mark`` clears
the mark of step 1 and ``exchange_swap`` jumps the writes from step 3 to
step 6, which the exchange order check catches, ``lock_long`` chooses
nothing in the cycle after port 1's exchange in the arrangement of the
bound, so port 0 waits 146 cycles and the store wait check fires, and
``bank_meet`` gives the banks a read and a slot write in one cycle, which
the store's own assertion stops.

Interrupt pin
-------------

``tb_irq_check``, bound into ``host_regs`` with the reset checks, samples
``hb_irq`` in the middle of every cycle of the image's host clock and compares
it with the OR of IRQ_CAUSE and IRQ_ENABLE two cycles earlier, or low if the
bus interface was in reset then, as the interface document gives it
(Registers). The two cycles are the interrupt register and the output DDR
cell.
It starts with the first reset and writes one ``F`` line, ``irq check: ...
hb_irq is B, IRQ_CAUSE ... give E``, at the first difference. At the end it
prints the cycles compared, the cycles with the pin high and its rises.

ECC_COUNT preload
-----------------

A case with ``tb ecc_preload=N`` has ``tb_ecc_preload`` set both fields of
ECC_COUNT in the store to N in the cycle after the scrubber's first enable,
and the model starts both fields from N at that enable. That brings the
saturation at 2^32 - 1 within a few errors. From then on the testbench prints
each error the scrubber finds with both fields after it.

Frame counts
------------

The capture keeps the order of each port's frames but not their times, so a
``frames P N`` line of the case (a ``G`` line of the stimulus) is what
relates a frame to the host's descriptors. The host model counts the frames
whose first byte port P's PHY model has taken, the frame still on the wire
included, and compares the count with N in the host cycle in which the
descriptor of the next line starts on the bus. The log gives every count,
for example ``frame count: port 0 had begun 6 frames when descriptor 8 of
port 0 left the host``, with the descriptors counted per port from 0 as in
the ``H`` lines. A ``G`` line with no descriptor after it stops the
simulation at load.

``smoke_segment_wait_tag_end`` uses it for the wait of a record's last four
bytes (specification, Segments). Each of five connections on port 0 commits
a record of 122 wire bytes with a START and waits 30 us for its CONT, with
MSS 117 to 121. The count right before the CONT must have grown by one with
MSS 117 and 118, whose first segment ends before byte 118, and by none with
MSS 119 to 121. A copy of the case that expects 0 frames before the first
CONT and 7 before the third fails with ``port 0 had begun 1 frames ... the
case expects 0`` and ``had begun 6 frames ... the case expects 7``. The check
says nothing about frames that leave between the descriptor's start on the
bus and its take by the port.

Argued bounds
-------------

Six more bounds that the design argues are checked on every cycle by
modules in ``tb/top/tb_bound_checks.sv``, bound into the RTL with the reset
checks. Each writes one ``F`` line when its bound is broken and prints its
figures at the end of the simulation.

========================  =================  ==================================================
Check                     Bound into         Fails when
========================  =================  ==================================================
``tb_ledger_hold``        ``tx_sequencer``   a commit is held for a cycle only because the
                                             ledger's push of the last commit is still on its
                                             way in (``ledger hold: port P commit held ...``)
``tb_drain_bound``        ``resets``         a drain ends by the time-out, or lasts 2^21 core
                                             cycles or more, while the host granted the bus
                                             throughout it (``drain bound: port P ...``)
``tb_command_flight``     ``management``     more than three MDIO commands of one side, or
                                             flash commands, are in flight, or a result
                                             carries another tag than the command it
                                             names (``command flight: ...``)
``tb_window_hold``        ``record_packer``  a record reaches the packer's idle input side
                                             while a retransmit's window is still untaken
                                             (``window hold: ...``)
``tb_key_update_bounds``  ``host_if``        a port's ``record_limit`` or the store's
                                             ``binding_select`` differs from its register
                                             more than 4 host and 9 core cycles after a
                                             change or reset (after an SoC reset, after
                                             the last port's queue reset), or
                                             ``SLOT_BINDING``'s copy
                                             from ``binding_value`` more than 9 host and 4
                                             core cycles after one, with 1 % for drifting
                                             clocks (``key update bound: ...``)
``tb_record_late``        ``tx_port`` and    a record completion is not loaded into the
                          ``segmenter``,     port's completion register within 3, 5 or 7
                          from ``tb_top``    cycles of its record's landing or loss, its
                                             abandon by the packer, or its abandon by a
                                             drop, or is loaded before either
                                             (``record late: port P ...``)
========================  =================  ==================================================

The k-th launch of a side carries tag k mod 4. A result names the last
command that the management side took when the result was loaded, which after
a management reset can be a command already answered. The commands from the
one named by the latest result at the register file to the last launch count
as in flight, at every launch and at every result.

The record check counts a port's records in ledger order and takes their
landings from the segmenter's own takes, commits and cuts, not from its
landed and lost counts. Its cycles start after the later of the record's
landing or abandon and the load of the record before it, and only cycles in
which the completion register can load are counted, so a host that holds
its completions back is not judged. The three bounds are derived stage by
stage in ``runs/repair-faults.md``.

A drain is counted from the cycle the port's drop sequencer enters its drain
state, which is the flush of the port's data path, to the cycle it leaves it.
A drain during which the case held the upstream (``upstream_hold``) is
measured but not judged, because only the time-out can end it. The limit of
2^21 core cycles is half the image's own time-out, the factor of two that the
specification derives for a host that keeps to the interface, and the smoke
build's shorter time-out is caught by the first condition. The end-of-case
lines give the figures, for example ``ledger hold: port 2 6 commits, closest
7 cycles apart, 0 cycles held by the late push`` and ``drain bound: port 2 2
drains, 0 cut, longest 97 core cycles with the bus granted, 0 with it held``
in ``smoke_link_flap``. The figures of the sets and the plants that make each
check fire are in ``runs/bound-checks.md``.

Rules of the transmit port
--------------------------

Four rules that cuts of the transmit port rest on are checked on every cycle
of every case by modules in ``tb/top/tb_port_rules.sv``, bound into the RTL
with the reset checks. Each writes one ``F`` line when its rule is broken and
prints its figures at the end of the simulation.

=====================  ================  ===================================================
Check                  Bound into        Fails when
=====================  ================  ===================================================
``tb_loss_handover``   ``tx_port``       the segmenter's ``loss_pending`` is low in the
                                         cycle after it reported lost records, or it takes
                                         a run or opens a segment while a lost record it
                                         reported has not been reported by the port
                                         (``loss handover: port P ...``)
``tb_word7_writes``    ``tx_sequencer``  a port writes word 7 for a descriptor other than
                                         ACK or OPEN, for a drop's port-down mark, for
                                         another connection, with other values than its
                                         descriptor's, or twice (``word 7 check: ...``)
``tb_notice_match``    ``tx_sequencer``  a snd_nxt notice names another descriptor than the
                                         oldest data entry without one, or carries another
                                         connection or key generation than that entry had
                                         when it was pushed, or an entry other than START
                                         or CONT waits for a notice (``notice check: ...``)
``tb_release_order``   ``tx_sequencer``  a commit that moves ``data_released`` comes fewer
                                         than four cycles after the push of an ACK that
                                         passes data entries (``release order: ...``)
=====================  ================  ===================================================

The port reports a lost record when its ledger head pops with ``head_lost``.
The loss check reads ``loss_pending`` at the segmenter's input, so a force
or a register in between is seen. A commit is taken to be the cycle before
``data_released`` changes, which is the cycle of ``commit_push``. The figures
of the smoke set and the plants are in ``runs/repair-faults.md``.

Receive side
------------

An ``X`` line queues a frame for its PHY when the control stream reaches it.
The PHY sends the 7-byte preamble, the SFD and the frame on its own drifting
clock, with 12 idle byte times after every frame. The data change on the
PHY's internal clock and ``rgmii_rxc`` follows 2 ns later, which stands for the
PHY's receive clock delay and centres the data on both edges.

Events
------

An ``E`` line runs when the control stream reaches it. An event line ending
in ``burst P K`` is held instead until the K-th payload beat of the next burst
of port P in the file has been sent. The control stream stops after that
burst's descriptor until the event has fired, so nothing written after the
event line reaches the bus before the event.

=====================  =========================================================
Event                  Action
=====================  =========================================================
``host_reset``         ``host_rst_n`` low for 32 cycles, or for N cycles (1 to
                       400) with ``cycles=N``. The host drops the
                       message in flight, the bursts of descriptors it has
                       already sent and every count, then waits for
                       ``hb_ready``. With ``ns=N`` the pin is low for N ns
                       instead, see `Short SoC reset pulses`_.
``port_drop P``        register write of CONTROL with bit P
``link_down P``        ``phy_int_n[P]`` low, and PHY P holds its frames. With
                       ``after=NS`` see `Link loss the host does not
                       foresee`_.
``link_up P``          ``phy_int_n[P]`` high
``mdio_link_down P``   the link status in PHY P's BMSR low, ``phy_int_n[P]``
                       left high, and PHY P holds its frames
``mdio_link_up P``     the BMSR link status of PHY P high again
``phy_silent P``       PHY P stops answering MDIO, its link left up
``phy_answer P``       PHY P answers MDIO again
``rx_clock_stop``      ``rgmii_rxc[P]`` held for N us (arguments P N). A frame
                       in flight is lost.
``ecc_inject``         register write of ECC_INJECT (arguments C W B B2)
``ecc_inject_slot``    register write of ECC_INJECT with bit 14 set and the slot
                       in bits 9:4 (arguments S W B B2)
``parity_error``       inverts parity bit 0 of the next beat the host sends,
                       then expects ``hb_ready`` low and ``hb_irq`` high within
                       64 cycles
``parity_up``          inverts parity bit 0 of the next upstream beat as the
                       host samples it. The host's parity check must see it.
                       The host then drops the rest of the grant and, once the
                       image has given the bus back, resets it as for
                       ``host_reset``.
``core_reset``,        forces the image's request net of that domain
``mgmt_reset``,        (``core_reset_request``, ``mgmt_reset_request``,
``tx_reset P``,        ``tx_reset_request[P]``, ``rx_reset_request[P]``) high for
``rx_reset P``         200 ns. The nets are named to the build by ``run_case.sh``,
                       and a build without them fails the event as unsupported.
``core_pll_loss``,     forces the lock output of that PLL (``core_locked``,
``host_pll_loss``      ``host_locked``) low for 1 us while its clocks run on.
                       The host treats it like ``host_reset`` without driving
                       the pin, stays quiet for 160 cycles and then waits for
                       ``hb_ready``.
``context_save``,      save and compare the context store (``context_compare``
``context_compare``    lists the connections left out), see `Context
                       comparison`_
``upstream_hold``,     the host stops granting the bus, and grants it again
``upstream_release``   after the release, see `Drain time-out`_
``completions_lost``   the host counts every descriptor of port P that has no
                       completion yet as failed (argument P)
``rate_watch P``,      opens a line-rate window on port P, and ``rate_check``
``rate_check``         closes every open window and checks it
``mgmt_reset_mdc``     ``mgmt_reset`` placed N ns after a fall of MDC on side 0
                       (argument N)
``register_baseline``  the register check forgets the resets seen so far, see
                       `Register check`_
``handshake_reset``    a reset of one side placed inside a crossing's
                       handshake (arguments crossing, index, domain, stage
                       and an optional alignment), see `Resets inside a
                       handshake`_
=====================  =========================================================

An event may end in ``first`` (host, lock-loss and management resets) or
``first P`` (the others, before any ``burst P K``). The testbench then places
the next transfer behind the reset in the first cycle that allows it, and
fails the case if it can't.

====================================  ============================================
Event                                 Transfer placed
====================================  ============================================
``host_reset``, ``core_pll_loss``,    the next message of the control stream, in
``host_pll_loss``                     the first cycle in which the host owns the
                                      bus and sees ``hb_ready`` high again
``mgmt_reset``                        the next message of the control stream,
                                      which must be a write of ``MDIO_COMMAND``
                                      (either side), ``FLASH_COMMAND`` or
                                      ``FLASH_DATA``, in the first cycle the host
                                      owns the bus after it has seen the
                                      management reset (``mgmt_rst``) assert and
                                      release
``rx_reset``                          PHY P's next frame, whose first preamble
                                      nibble is taken at the first ``rgmii_rxc``
                                      edge after the receive reset of port P ends
``rx_clock_stop``                     the same frame, and for a stop of 2 us or
                                      more also port P's next descriptor as below
others                                port P's next descriptor, which must be at
                                      the head of the control stream, in the
                                      first cycle the host owns the bus after
                                      the zero credit update that brings the port
                                      back
====================================  ============================================

Stall beats are skipped in that cycle. The frames PHY P had queued before
the event go out as usual and are lost in the reset, and the later ones wait
until the receive reset (``rx_rst[P]``, named to the build by ``run_case.sh``)
has asserted and released. An ``rx_reset`` with ``first`` holds its request
for at least 200 ns and until the earlier frames have left the wire, because
a frame still being sent at the release would keep the next one off it. The
case fails if the reset has not come and gone within 20 us, or if no frame is
waiting at the release. The placed frame lies outside the model's window of
the reset, so it must arrive.

A ``mgmt_reset`` with ``first`` holds every bus message of the control stream
from the event until the release, so that no write reaches the management
crossings while the reset is on. Waits, frames
and events of the stream still run in that time, so a ``wait`` shorter than
the reset (about 30 host cycles) is used up before the release. The case
fails if the reset has not come and gone within 2,500 host cycles, and a
build without ``mgmt_rst`` named to it fails the event.

A ``mgmt_reset`` without ``first`` whose next line writes FLASH_COMMAND with
the start bit aims that start at the few host cycles between the reset and
the clearing of the host side's word count. The host holds the start until
MDC on both sides has just fallen with the flash clock low, sends it, and
forces the reset 3 host cycles after the start's data beat. With release 1.0
the write then takes about 5.5 host cycles from its data beat to the
register file and the count clears 4.5 cycles after the reset, so the start
lands about 2.5 cycles after the reset and 2 before the clear. The present
RTL lands it at the same time.
``+flash_window_delay=N`` sets another delay. A check watches the start at
the flash command crossing (``flash_command_crossing``) and fails the case
unless it arrives after the reset, with the reset still held and a word
count that is not zero, which is the count it had before the reset. The log
gives the count and the time from the reset, for example ``start with a word
count of 2 reached the crossing 28.5 ns after the management reset`` in
``smoke_flash_command_after_mgmt_reset``. The check needs the reset checks'
build, and the netlist build fails it.

A drop makes the port complete its queued descriptors with PORT_DOWN and
refuse later bursts. For every event that drops a port (``port_drop``,
``link_down``, ``mdio_link_down``, ``tx_reset``, ``core_reset`` for all
ports and ``rx_clock_stop`` of 2 us or more) the host throws away the bursts of descriptors it has
already sent, finishes a burst in flight, and holds the port's descriptors
and bursts. The first credit update with both counts zero is the drop
report. Once every descriptor it posted to the port has its completion, the
host writes the port's port-up bit in CONTROL, and the next update with both
counts zero announces the port's return. It then restarts the port's counts
at zero. A CONTROL write with drop bits in a plain ``reg`` line counts as a
drop of those ports in the same way. A port-up bit in a plain ``reg`` line
takes the place of the host's own write, so the host writes none for that
drop. Written before the drop report, it makes the host take the report as
such and wait for the next zero update as the return. A case must bring a
port back (``link_up`` or ``mdio_link_up``) before it posts to it again.

With ``tb drop_updates=1`` the host counts the zero-count credit updates of
each drop of a port, from the drop to the port's next drop or the end of the
case, and fails the case for every drop that brought other than two. An
update that the host takes as the first after a bus reset is not counted.
The log gives each update's distance from the drop write, for example
``port 1: zero-count credit update 2 of drop 1, 299 host cycles after the
drop`` in ``smoke_drop_early_port_up`` at commit c4c88df, and the fault names
the cycle of the port-up write. That case drops idle port 1 five times, with
the host's own port-up first and then with the case's own 0, 50, 100 and 200
host cycles after the drop write.

A ``port_drop`` can instead put one message of the port on the bus in the
host cycle right after the CONTROL write's data beat, which is the first
header that the closed gate must refuse. With ``behind=descriptor`` in the
case (``E port_drop P behind D``) it is the next descriptor line, which must
follow the event directly. The host sends it whatever the gate and credits,
waits for its completion and throws its burst away. With ``behind=burst``
(``behind B``) it is the burst of the port's latest descriptor, which must
come just before the event with only ``wait`` lines between. That burst is
held from the start of the case until the write has gone. The host skips its
stall draw in that cycle and holds back a grant that falls due until the
message has started, and the case fails if the message can't go in that
cycle. The log gives both host cycles, for example ``port 0: burst header
sent in host cycle 8999, right behind the drop write's data beat in cycle
8998`` in ``smoke_drop_gate_burst`` at commit adfb3d2, and ``+trace`` shows
the beats. The model predicts a refused
descriptor's completion as PORT_DOWN with sequence number zero and C0 and C1
zero, outside the drop's window, and runs a descriptor whose burst was refused
without its data, so none of its bytes may reach the wire. The host does not
count a refused burst as sent, so a credit update that counts any of its beats
as taken fails the case.

ACK completions
~~~~~~~~~~~~~~~

An ACK is never held behind a data completion (interface, Completion), but
it can wait in the port's descriptor queue, and the host can't see that
wait. With ``tb ack_limit=N`` the host therefore measures each ACK from the
first credit update whose taken count includes it, and fails the case with
``ack check: port P has no ACK completion N host cycles after a credit
update showed the ACK taken`` when its completion has not come by then. At
the end it prints the longest such time of each port. The ACKs of a port
are completed in their own order, so the host pairs them by order. A drop
of the port or a bus reset ends the measurement of the ACKs sent before it.
``smoke_acks_held_data`` uses 1,000 cycles. With only the START held (the
same case without the first CONT) the longest was 77 cycles at ea38bea
(commit 96d1f83, ``run_case.sh`` on a case kept outside the tree).

Link loss the host does not foresee
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``event link_down P after=NS`` takes ``phy_int_n[P]`` low NS after port P's
next descriptor has left, so the loss lands among the descriptors that
directly follow the event line. The host does not hold them and goes on
sending them within its credits. It takes the drop as it does any other
from the next line of the case that is not a descriptor, or from the drop
report if that comes first. The model applies the drop behind those
descriptors, so each of them may be taken or completed with PORT_DOWN, and
the capture decides the ACKs among them as after any drop. The case must
end before the first MDIO poll round (about 139 us from power-up), because
that poll reads the latched link status and drops the port again.
``smoke_link_loss_refused_acks`` sends 60 ACKs with the loss 600 ns after
the first, of which ea38bea takes 22 before the gate closes.

Refused descriptors
~~~~~~~~~~~~~~~~~~~

A descriptor that meets a closed gate completes with PORT_DOWN, a sequence
number of zero and C0 and C1 zero, after the port's own completions
(interface, Credits). The host model counts a descriptor completion as
refused when it has that status and sequence number and the port's last own
completion did not carry 255, since the port's own first completion after a
reset also carries zero. It fails the case with ``refused check: port P
completed refused descriptor N with C0 ... and C1 ..., expected zero`` or
``refused check: port P completed its own descriptor (...) after N refused
ones``, the first time either happens on a port. The port's return and a bus
reset start the count of own completions again. A refused completion that
came after the second update would leave the host waiting for it before the
port-up write, so the case would time out.

With ``tb refused=N`` the case must bring exactly N refused completions, and
the reset checks' build also reads each port's refused queue inside
``host_if`` and needs one that held all N at once. The log gives both, for
example ``refused check: port 1 128 refused completions, at most 128 entries
in its refused queue`` in ``smoke_link_loss_refused_full``. That case sends
150 ACKs behind the loss, of which 0877cb5 takes 22, so the other 128 use
the host's whole credit and fill the queue before the port's reset lets the
first of them out. With 128 refused descriptors outstanding, the ACK after
the port's return has no credit until the second update gives it back, and
it is then taken like any other descriptor. A 129th descriptor at a closed gate
needs a host beyond its credit, which the interface document does not cover,
and no case sends one.

Short SoC reset pulses
~~~~~~~~~~~~~~~~~~~~~~

The host drives ``host_rst_n`` from a register, so a pulse is a whole number
of host cycles. ``event host_reset ns=N`` forces the pin low for N ns (1 to
255) instead, starting 0.5 ns after a rising edge of the core clock, so a
pulse below 10 ns falls between two core clock edges. The host stays quiet
for 16 cycles and then waits for ``hb_ready`` as after its own reset. The
case fails when the host has not seen ``hb_ready`` low by the time it sees
it high, or when it is not high again 2,500 host cycles (20 us) after the
event. In the second case the host then resets the bus with a reset of 32
cycles, so that the rest of the case runs and each pulse is judged. The
log gives the recovery, for example ``hb_ready high 251 host cycles after
the 24.0 ns pulse`` in ``smoke_host_reset_pulses``. The event takes neither
``first`` nor ``at``.

Drain time-out
~~~~~~~~~~~~~~

The drain time-out of the image is 2^22 core cycles (45 ms), which no smoke
case could afford. ``run_case.sh`` therefore builds ``nic_top`` with
``DRAIN_TIMEOUT_BITS`` set to 16 (699 us), the one other value the
specification allows, and ``run_set.sh`` keeps that build for the smoke set
alone. Every other set gets the image's own time-out, built into
``obj-default`` beside ``obj`` so that the two builds do not replace each
other. ``TB_DRAIN_TIMEOUT_BITS`` chooses for a single case, and ``none``
keeps the image's default, as the netlist build does. A case that reaches
the time-out names the length it was written for with ``tb
drain_timeout_bits=N``, and the testbench stops at load when the build has
another.

Between ``upstream_hold`` and ``upstream_release`` the host raises no
``hb_grant``, whatever the image requests, so completions, credit updates
and read data wait inside the image. A port dropped in that time can't
drain, and only the time-out resets it. The host still sends downstream
within the credit it holds. After a time-out the host gets none of the
completions the port still owed, so the case writes ``completions_lost P``
once it has read ``DRAIN_TIMEOUTS``, and the host then stops waiting for them
and writes the port-up bit at the drop report as usual. The end of a case
waits for the release.

A line-rate window fails the case unless the port started at least two
frames in it and no gap in it, counted from the window's start or the end of
the last frame, was longer than the 12 byte times of the minimum gap. The
log gives the time at which each port's transmit reset asserts and releases
(``port P reset asserted``), so a case can show that the window covered it.
``smoke_drain_timeout`` holds the bus from before the drop of port 0 until
after the time-out, and its window on ports 1 to 3 runs from before the
time-out to the first descriptor of port 0 after the port's return.

Resets inside a handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

A module bound into every ``handshake_sync`` and ``four_phase_sync`` reports
the stage of its handshake from the cell's request and acknowledgment and
their synchronized copies. The event names the crossing by its entry in the
crossing document, the side by its clock domain, and the stage.

===================  =====  ===============  ===============
Crossing             Index  Source domain    Destination
===================  =====  ===============  ===============
``frames``           port   ``tx``           ``host``
``mac``              port   ``host``         ``core``
``inject``           0      ``host``         ``core``
``ecc``              0      ``core``         ``host``
``mdio_command``     side   ``host``         ``mgmt``
``mdio_result``      side   ``mgmt``         ``host``
``flash_command``    0      ``host``         ``mgmt``
``flash_result``     0      ``mgmt``         ``host``
===================  =====  ===============  ===============

=====  ==========================================  ===========================
Stage  Toggle handshake (``handshake_sync``)       Four-phase handshake
=====  ==========================================  ===========================
1      word offered and not yet taken              request up, not yet
                                                   acknowledged
2      word taken, acknowledgment on its way back  request acknowledged
3      (none)                                      request down, acknowledgment
                                                   still up
4      (none)                                      acknowledgment down, not
                                                   yet seen by the source
=====  ==========================================  ===========================

An SoC or management reset asserts at once. The event waits, polling every
0.5 ns, until the handshake is in the stage asked for and then takes
``host_rst_n`` low for 32 host cycles as ``host_reset`` does, or forces the
management reset request for 200 ns. On a command or result crossing the
event is written before the register write that starts the handshake, and
it waits up to 200 us. A management reset also waits for both MDC pins to be
in the first 160 ns of a low phase and the flash clock to be low. MDC runs
all the time and its pin lags the master's register by one management
cycle, so a reset at any other moment cuts a high phase short, which the
MDIO model reports as a fault of its own. An alignment of A ns holds the
next message of the control stream until A ns after a fall of MDC on side
0, which puts a command's stage 2, 3 or 4 into a low phase (300, 300 and 250
ns in the smoke cases).

A core or tx reset can't be placed the same way, because it comes through a
drop and asserts only once the port has drained, about 1.1 us after the
request. We aim it instead. The specification defines a reset of the core or
tx domain alone as a drop (every port, or port p), and the drop's order (gate
closed, port drained, reset) is what keeps a word from entering logic in
reset, so a testbench reset that forced ``core_rst`` or ``port_tx_rst[P]``
past the drop would test a reset that the image never makes. The event
therefore keeps the drop and times its request.

With a stage of 1 or 2 the event first drops the port (or, for a core reset,
every port) once from a core edge of a known phase and measures the time to
the domain's reset. Core edges fall 0, 2.67 or 5.33 ns after a tx edge
(phases 0, 1 and 2), because the PLL makes three core cycles of four tx
cycles. Once the port is back, the event records the stage of the handshake
for 1.5 us with a 0.05 ns poll and finds its period, the shortest distance
between two starts of stage 1 by which every recorded change repeats within
0.3 ns. The pattern repeats because the host clock keeps its phase to the
PLL's clocks for many microseconds (40 ppm). The period is rounded to a
whole number of tx cycles (8 ns), as every period of these crossings is one
(48 ns for ``frames``, 64 ns for ``mac``, 160 ns for ``ecc``). The search
folds a landing up to 4.4 us ahead back into the record, and the poll's 0.05
ns error in a measured period would add up to several nanoseconds over those
70 to 90 periods. The event then takes the first core edge of a measured
phase whose delay ends inside the named stage, at least 1 ns from a change
that another clock makes (a change made by that same core edge is safe,
because the reset follows that edge's registers), and requests the second
drop there. The search looks at 300 core edges. The reset must be seen
asserted in the named stage. The control stream waits from the event to its
end.

An aimed event makes two to four drops, and the model is told how many. At
the end of the event the testbench writes ``D DOMAIN INDEX N`` into the
capture, and ``run_case.sh`` runs the model a second time on the capture,
as it does for racing writes, with N drops applied at the event. The second
pass fails when the capture reports another number of aimed events than the
case has, another domain or index, or fewer than one drop. We chose this
over one drop per event because a single drop would have to land without a
measurement of its own. The delay from a drop to the domain's reset moves by
a core cycle with the host clock's phase (below), and a stage can be as
short as 8 ns, so an unmeasured drop misses it. Each extra drop finds the
ports idle, because the event fails the case if a port it drops has a
descriptor without its completion or a burst on the bus. The model's
prediction is then the same for one drop as for N, which its own tests
show, and the second pass makes it say so for every case instead of relying
on that argument.

The delay turned out not to be fixed. From a core edge of phase 0 it was
107 or 108 core cycles (1,141.35 or 1,152.05 ns), and two drops from edges
of the same phase a few microseconds apart did not always take the same one.
The change follows the host clock's drift against the core clock. With
``tb hostppm=0`` every drop of ``smoke_handshake_frames`` took 108 cycles.
A drop that lands in another stage is therefore taken as a new measurement of
its phase and the event aims again.

A drop lands on an edge of the phase it left from (108 cycles) or of the
phase before it (107 cycles), and a stage shorter than 21.3 ns holds the
edges of two phases at most, so the edges of one phase may never land in it.
When no edge of a measured phase does, the next phase (0, then 1, then 2)
gets a measuring drop of its own and the search starts again over the edges
of every measured phase. Every drop restarts the handshake, which can then
take its words on other core edges than before, so the phases measured
earlier are tried again against the pattern recorded after the latest drop.
For stage 2 of ``mac 3`` in ``smoke_handshake_mac``, for example, the words
are taken on a phase 1 edge and stage 2 holds that edge and the next, so
phase 0 at 108 cycles and phase 1 at 107 cycles both land on phase 0 edges,
and only phase 2 at 107 cycles reaches the stage. The event fails the case
when six drops have not landed in the named stage, when the pattern does not
repeat in eight records, or when the delay of one phase moves by more than
one core cycle. The log gives every drop's delay and stage, for example ``tx
reset landed in stage 2 of frames 0 (aimed, drop 3, phase 1, pattern period
48.00 ns, delay 1152.05 ns)``.

Without a stage, a core or tx reset is requested at once and the control
stream waits until the domain's reset asserts, so the message after the
event reaches the crossing while the reset is held. This is how
``smoke_handshake_inject`` sends its injection into a store in reset. The
event fails the case unless the handshake is busy as the reset asserts or
becomes busy while it is held.

A host or management reset fails its case if it finds its stage only in a
later handshake than the first one started after the event, because that
is another command's or result's handshake than the one the case names.
This catches an MDC alignment that stops putting a stage into a low phase
of MDC.

The event fails the case if the stage is never reached, if the domain's
reset (the bus interface's reset as above, ``core_rst``, ``mgmt_rst`` or
``port_tx_rst[P]``, named to the build) does not follow, or if a core or tx reset finds the handshake
idle throughout. The log names the stage each reset landed in.

Resets inside a key switch exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event line ending in ``exchange P K`` (``at=exchange:P:K`` in the case)
aims a ``host_reset``, ``core_reset``, ``core_pll_loss`` or
``host_pll_loss`` at step K of port P's next key switch exchange. The
stimulus must have a CONTROL of port P with the switch flag after the event,
and the testbench stops at load if it has none. The control stream stops
after that CONTROL until the event has fired, so nothing written after it
reaches the bus before the reset.

The probe watches the issue stage of ``ctx_store`` (``issue_valid``,
``issue_write``, ``issue_word``, ``issue_conn`` and bit 27 of
``issue_code``) at 0.1 ns after every core clock edge, and the store's
``rst`` at the falling edge. Every read and write of the store spends
exactly one cycle in that stage before its banks, and the store's reset is
synchronous, so a reset that is high in a cycle cuts what the stage holds
in that cycle and everything behind it. The steps are recognized by what
the specification gives of them, with C the connection named in the
CONTROL's header.

====  =======================================================================
Step  Cycle of the issue stage
====  =======================================================================
0     the read after port P's grant of a request for C whose write data has
      word 9's slot bit (7) set and the switching mark (27) clear, which
      only the exchange's request carries
1     the write of word 9 of C with the switching mark set
2     the first write after step 1
3     the second write after step 1
4     the first write of words 0 to 3 of C after step 1
5     the first write of word 8 of C after step 1
6     the first write of word 9 of C after step 1
====  =======================================================================

Steps 2 and 3 write the slot, so the case must name a slot whose number is
not the connection's, and the event fails when a write of C's words 0 to 3
comes before them. Step 0 also needs the grant, which the probe takes from
the store's ``req_valid``, ``req_ready``, ``req_conn`` and ``req_wdata``.

Every aimed reset is asserted in the cycle that holds step K, right after
the edge that brought it there. A lock loss is forced low on the lock net,
and a core reset is forced on its request net. A host reset takes
``host_rst_n`` low at the next host clock edge, since the pin is driven in
the host domain.

A lock loss resets the store at once, without a clock edge, so it must reach
the store in the cycle of step K and cuts that write and every later one.
A host or core reset goes through the drop of every port, and the store is
reset only once all four ports have drained (clock and reset plan, Resets).
Port P can't drain while its sequencer waits for the exchange's report, so
such a reset must not reach the store inside the exchange. It fails the
case when the store's reset is high in any cycle from step K until step 6's
write has been at the issue stage, and otherwise the log gives how many
core cycles after step 6 it landed (``exchange: core_reset asserted in step
K of port P's exchange (connection C) reached the context store N cycles
after step 6``). This checks the specification's claim that only a loss of
PLL lock can cut the exchange.

The event also fails the case when a lock loss reaches the store in any
other cycle than the one of step K, when no exchange of port P comes within
200 us, or when the reset has not reached the store 20 us after it was
asserted. For a lock loss the log gives the step it landed in and the
connection (``exchange: core_pll_loss reached the context store in step K of
port P's exchange (connection C)``).

Windows of the other timed cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases hit a window through waits in the case, and each names the window
with a setting that is checked at the end of the case.

``tb mdc_spread=N`` logs the phase of MDC on side 0 at every management reset
(time since the last rise of MDC over its period) and fails the case unless
each of N equal parts of the period holds at least one reset.
``smoke_mgmt_reset_mdc_phases`` uses 4, so each half of the high phase and
each half of the low phase must see a reset.

``tb tag_window=N`` logs, for every drop of port 0 while ``hb_ready`` is
high, the core cycle of the nearest record completion its packer hands over
(``record_done_push``) within 16 core cycles of the cycle the drop arrives at
the port (``port_drop[0]``). Every drop must meet one within N cycles, and
the case fails for each drop that does not and unless one falls before, one
in and one after that cycle. The power-up drop, which comes before
``hb_ready`` first rises, is not counted. ``cx_drop_at_tag_delays`` uses 3.
A drop that arrives two or more cycles before the tag flushes the packer with
the tag inside, so no completion follows it and the reachable window is from
3 cycles after the completion to 1 cycle before it. The case places each
drop by its wait after the ACK (907 to 912 host cycles), chosen from runs
that mapped the wait to the offset, and the check is what tells when a
timing change moves a drop out (``runs/aimed-resets.md``).

``tb mdio_writes=S:N`` fails the case unless exactly N MDIO writes reached a
PHY on side S, which shows a write that ran twice or not at all. The flash
has ``flash_commands`` for the same purpose.

MDIO PHYs
---------

Each side has one ``tb_mdio_phy`` with the two PHYs of its ports at
addresses 1 and 2. Both sample MDIO on the rising edge of MDC, and a PHY
drives its read data 300 ns after the rising edge, which is the latest that
the interface allows. An address with no PHY is left to the pull-up.

A PHY made silent by ``phy_silent`` neither drives MDIO nor takes a frame,
so a read of it shows the pull-up in the second turnaround bit and in every
data bit, a write is not applied, and its latched link status is not
cleared. The model checks that such a read shows only ones, which would
catch the image or the other PHY driving the bus. Silence is taken when a
frame's register address has been received, so a frame already addressed
when the event comes is answered to its end. The log marks every frame of a
silent PHY.

A port dropped for its silent PHY stays in reset while its link is down, so
its drop report comes only when the link returns. A management reset
restarts the polled link up, so the port then reports its drop, comes back
once the host has written its port-up bit, and drops again after three more
missed polls, whose report waits for the PHY to answer. The host follows
this for a ``mgmt_reset`` event that finds a silent PHY's port already down.
It takes the port's next return as the start of the second drop, keeps the
port's messages held and writes the port-up bit again at the second report.
A ``mgmt_reset`` that finds a silent PHY whose port is not down yet fails
the case, because the host can't tell which drop report comes first.

========  =========================  ==========================================
Register  Name                       Model
========  =========================  ==========================================
0         BMCR                       reset value 0x1140, written bits kept, the
                                     reset bit (15) clears itself
1         BMSR                       0x7949, bit 5 with the link, bit 2 the
                                     link status that latches low
2, 3      PHY ID                     0x0A11, and 0x5C10 plus the port number
16 to 19  scratch                    read and write
others                               read as zero, writes ignored
========  =========================  ==========================================

The link status bit goes low whenever the case takes the link down, and
stays low until a read, after which it shows the link again (IEEE 802.3,
Clause 22, 22.2.4.2.13 Link Status).

The model checks every frame. MDC must have a period of at least 400 ns and
be high and low for at least 160 ns each (IEEE 802.3, Clause 22, MDC, the
management data clock). Every bit that the image drives must be
stable from 180 ns before the rising edge of MDC to 220 ns after it, the
figures of the interface document, less 1 ns. The preamble must be at least
32 ones, the start field 01, the op 01 or 10, and the turnaround of a write
10. Every frame is written to the simulation log.

Configuration flash
-------------------

``tb_spi_flash`` is a 16 MB SPI NOR flash in mode 0 that answers read (0x03),
read status (0x05) with WIP and WEL, read JEDEC ID (0x9F, bytes EF 40 18),
write enable (0x06), write disable (0x04), page program (0x02, which wraps
inside its 256-byte page and only clears bits), 4 KB erase (0x20) and 64 KB
erase (0xD8). It starts erased. A page program takes 20 us, a 4 KB erase 30
us and a 64 KB erase 50 us, far less than a real part, so that a case can
wait them out. Its clock is taken from the ``USRMCLK`` cell by a probe bound
into it, because the clock has no user pin.

The model writes every command it sees into the simulation log and fails
the case on any of the following:

* a clock period below 80 ns or a clock phase below 40 ns while selected,
* CSN falling less than 40 ns before the first clock rise, rising less than
  80 ns after the last one, or staying high less than 160 ns between two
  commands,
* MOSI set up less than 40 ns before a rising edge or held less than 40 ns
  after it,
* CSN changing while the clock is high (not mode 0), or HOLD low while the
  flash is selected,
* a command that does not end on a byte boundary, an unsupported opcode, or
  any command but a status read during a program or erase,
* a page program or erase without write enable, or one whose page or block
  overlaps a ``protect`` range of the case,
* a command count other than ``flash_commands``, when the case gives one.

``tb/top/check_models.sh`` (part of ``make units``) drives both models
alone from ``tb/top/tb_models_check.sv``. It sends one good MDIO write and
read and one good write enable and page program, which must raise no fault,
and then one broken waveform or command for each check above, each of which
must raise its own fault. It also reads and writes a silent PHY, which must
drive nothing, answer no read and keep its register, reads the other PHY of
the side meanwhile, reads the silent PHY with MDIO driven low, which must
raise the silent-read fault, and reads it again once it answers.

Reboot
------

The testbench measures every low pulse of ``programn_drive`` from power-up
on, so that a pin that comes up low before the image's reset also counts. A
pulse must last 20 us within 40 ns, and the number of pulses must equal the
case's ``programn`` setting (0 by default). The time from the CONTROL write
to the falling edge is written to the log.

Stimulus conventions
--------------------

Every number in the stimulus is hex, with an optional ``0x`` and, for the
ppm settings, a leading minus sign. Lines starting with ``#`` are comments.
``C`` lines take effect from time zero wherever they appear, because the
clocks depend on them, and ``rxppm`` and ``drift`` take the port as their
first field (``C rxppm 1 5a``). ``protect`` takes the first and the last byte
address (``C protect ff0000 ffffff``). A line the reader does not understand stops
the simulation with an error before time zero.

End of case
-----------

The case ends when the stimulus has been carried out, every descriptor,
configuration write and register read has its answer, no event is pending,
no PHY has a frame left, and for 20 us no frame has started on any port, no
received frame has ended and no upstream message has arrived. It fails at
``timeout_us`` (default 1000).

Speed
-----

The whole image simulates at about 75 to 125 us of simulated time per wall
second on one core. The figure comes from ``tb/top/run_case.sh`` on the case
``full_4k_reads`` with ``tb timeout_us=3000`` put in front, on 21 December 2026
at commit 711334b with the RTL and testbench not yet committed: 1,456 us in
14.5 s in a first run and in 19.5 s in a second run on a busier machine.
Smoke cases take about a second each. The build takes about a minute with two
jobs.

The reset checks and the context shadow cost about a third of that speed.
At commit f2e612f, run side by side on 21 December 2026, ``full_4k_reads``
(1,458 us) took 19.5 s with them and 14.4 s with ``TB_FORCE_NETS=none``.

Coverage, netlist and four-state runs
-------------------------------------

The smoke set of ``make sim-smoke`` runs on a build with Verilator's line
coverage, and ``make coverage`` merges the coverage files of its cases with
``verilator_coverage`` and counts the lines of ``rtl/`` that ran at least
once (``flow/line_coverage.py``). It fails below 90 %, on a missing coverage
file of a case that is not a listed miss, and on any line of the merged data
it can't parse. A failing case ends in ``$fatal`` and writes no coverage, so
a listed miss without a file is left out and named. Verilator counts
statement blocks, and a line holds the highest count of the blocks on it.

``make gate-smoke`` runs one smoke case (``smoke_mixed_ports`` unless
``GATE_CASE`` names another) on the synthesized netlist. Yosys writes the
netlist of ``make synth`` as Verilog, with the bidirectional pads turned back
into ``BB`` cells, and the simulation takes the cell models that come with
Yosys (``common_sim.vh``, ``ccu2c_sim.vh``) where they are installed, with
``tb/models/dp16kd.sv`` for the block RAM, whose Yosys model is a black box.
That model covers the three shapes synthesis uses (x9, x18 and x36) and stops
the simulation on any other. The run has no forced reset nets and no reset
checks, because the netlist keeps none of their names. A build takes 20 to
35 minutes.

``make fourstate`` (``flow/fourstate.sh``) elaborates the RTL with Yosys and
writes it as plain Verilog, in which every register starts unknown, and runs
it in Icarus with ``tb/fourstate/tb_fourstate.sv``. The board reset lasts
1 us and the SoC reset 2 us, the host drives idle zeros while it holds no
grant, and every output pin is sampled on both host clock edges from 20 us
to 40 us. An unknown value, or a high impedance on a pin that is not
bidirectional, fails the run. The script then runs again with
``+plant_unknown``, which forces the ready register of the host bus unknown
for 6 us, and fails unless that run fails.

Not modelled
------------

* Contention on MDIO between the image and a PHY, because Verilator is
  two-state. The MDIO model only checks that the first turnaround bit of a
  read is high.
* The flash's write-protect pin and its status register protection bits.
  ``flash_wpn`` is not checked, and HOLD only while the flash is selected.
* PHY interrupts are levels that follow ``link_down`` and ``link_up``. The PHY
  model keeps its receive clock running while it is in reset or the link is
  down.
* Wire delays and skew: every pin changes at a clock edge or at the PHY's
  2 ns delay.
* The DDR cells' reset is taken to be asynchronous, so a reset asserted in
  mid-frame can cut a byte between its two nibbles, which the PHY model
  reports as TX_ER.
* Verilator is two-state, so an undriven bus reads as zero and contention is
  found only through the BB probes, not through X values.
* DELAYG has no delay and DCCA takes its enable while the clock is low.
