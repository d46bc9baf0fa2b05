Verification
============

A test case is a short text file in ``tests/cases/`` that says what the host
does. The reference model turns it into two files: a stimulus, which the
top-level testbench replays on the host bus and the PHY receive pins, and the
expected output, which is the exact frames each port must send and the
upstream messages the host must get. The testbench writes what it saw into a
capture file, and the comparison fails on any difference. A separately
written receiver model then reads the capture, reassembles TCP, checks every
checksum, decrypts and authenticates every record, checks both digests and
returns the PDUs, which must equal the ones the case submitted.

==========================  =========================  ====================
File                        Written by                 Read by
==========================  =========================  ====================
``tests/cases/NAME.case``   hand or generator          model, receiver
``NAME.stim``               model                      testbench
``NAME.exp``                model                      comparison
``NAME.cap``                testbench                  comparison, receiver
``NAME.races``              model                      ``run_case.sh``
==========================  =========================  ====================

Case files
----------

A case file is a list of lines. A ``#`` starts a comment, and blank lines are
ignored. Each line is a keyword followed by positional arguments and
``key=value`` pairs. Numbers are decimal unless they start with ``0x``.
Lines are carried out in order, and each names the connection it acts on.
The port comes from the connection's binding unless ``port=`` overrides it.

Plaintext bytes come from a seed. Byte k of a descriptor's data is
``(x_k >> 16) & 0xFF``, where ``x_0`` is the seed and
``x_k = (1103515245 * x_(k-1) + 12345) mod 2^32``. A line without ``seed=``
uses its own line number in the file as the seed.

Setup
~~~~~

``port P mac=HEX12``
  writes PORT_MAC of port P.

``conn C port=P key=HEX32 iv=HEX24 dmac=HEX12 sip=A.B.C.D dip=A.B.C.D sport=N dport=N mss=N maxrec=N hdgst=0|1 ddgst=0|1 [tag=0|1] [vid=N] [pcp=N] [dei=0|1] [dscp=N] [ecn=N]``
  writes words 0 to 6 of connection C, in that order. The 802.1Q and DSCP
  fields default to 0. Word 4 bits 15:0 get ``pcp << 13 | dei << 12 | vid``
  and word 6 gets ``tag`` in bit 23, ``dscp`` in bits 31:26 and ``ecn`` in
  bits 25:24, so a case can write a tag control word with the tag absent,
  or ECN bits that the image must ignore.

``cfg C word=W data=HEX16``
  writes one context word, for refused-write tests.

``slot S key=HEX32 iv=HEX24``
  writes words 0 to 3 of key slot S, in that order, which leaves the slot
  loaded. ``slotcfg S word=W data=HEX16`` writes one slot word, for
  refused writes and writes that empty a slot.

``reg ADDR data=HEX16 [busy]`` and ``read ADDR``
  write and read any register. ``busy`` marks a write of MDIO_COMMAND or of
  a flash register that the case sends while the side or the controller is
  still busy with the command before it, so that it starts nothing.

Descriptors
~~~~~~~~~~~

``open C seq=N snd=N ack=N win=N``, ``close C``, ``resume C crc=HEX8 left=N``

``start C type=N datal=N bytes=N [flags=N] [psh=HEX32] [flush] [seed=S] [burst=N] [burstconn=C2] [deliver=0]``
  begins a PDU. ``psh`` defaults to the CCCID (C), DATAO 0 and DATAL fields
  of a C2HData PDU. ``burst`` and ``burstconn`` make the burst disagree with
  the descriptor. ``deliver=0`` tells the receiver that this PDU must not
  arrive whole, because the case makes it fail.

``cont C bytes=N [flush] [seed=S] [burst=N] [burstconn=C2]``

``ack C ack=N win=N [release]``
  ``release`` sets the flag that releases the connection's key slot.

``control C type=21|22 content=HEX [switch=S] [flush] [burst=N] [burstconn=C2]``
  posts a CONTROL with the content as its burst. ``switch=S`` sets the
  switch flag with slot S. A close_notify is ``type=21 content=0100`` and a
  KeyUpdate ``type=22 content=1800000100`` (or ``...01`` with
  update_requested). Malformed CONTROLs (type, length, switch on an alert)
  are written with ``desc C kind=9``.

``retx C seq=N [tcp=N] [gen=N] [first=N] [end=N] [type=N]``
  reposts the content of record ``seq`` of connection C as the model
  produced it earlier in the case. ``tcp`` and ``gen`` default to the
  record's own values and the range to the whole record. ``seq`` and
  ``gen`` together name the record, so a record of the previous generation
  is named with its own ``gen``. ``type`` is the value of D1 bits 15:8 and
  defaults to 0 for an application-data record and to the record's type
  for a control record.

``raw C bytes=N [seed=S] [tci=HEX4] [tpid=HEX4]``
  sends a frame to the broadcast address with EtherType 0x88B5 and seeded
  payload, on C's port. With ``tci`` the frame carries ``tpid`` (0x8100
  unless given) and the TCI at bytes 12 to 15, ahead of the EtherType. The
  frame is cut to ``bytes``.

``tls C type=21|22 content=HEX seq=N snd=N``
  sends a TLS record that the host seals under C's key, as an alert (21) or
  a handshake message (22) with the given content, in a RAW frame built as
  the image builds a segment of C (interface, Control records, the procedure for a host that seals a record itself).
  ``seq`` and ``snd`` are the TLS sequence number and snd_nxt that the host
  reads from its completions, and the model refuses the line unless they
  are the connection's next.

``desc C kind=N [bytes=N] [flush] [d0=HEX16] [d1=HEX16] [d2=HEX16]``
  sends a descriptor field by field, for malformed ones.

Events and control
~~~~~~~~~~~~~~~~~~

``wait N``
  the host sends nothing on its control stream for N host cycles.

``drain``
  the host waits until every descriptor sent so far has its completion.

``frames P N``
  fails the case unless port P has begun exactly N frames, counted from the
  start of the case, when the descriptor of the next line leaves the host.
  The next line must be a descriptor. A case shows with it which frames
  leave before a descriptor is posted and which only after it (testbench
  document, Frame counts).

``rx P bytes=N [seed=S] [badfcs] [tci=HEX4]``
  the PHY of port P sends a frame of N bytes, FCS included. With ``tci`` the
  frame carries TPID 0x8100 and the TCI at bytes 12 to 15.

``event NAME [args]``
  a testbench event: ``host_reset``, ``core_reset``, ``tx_reset P``,
  ``rx_reset P``, ``mgmt_reset``, ``port_drop P``, ``link_down P``,
  ``link_up P``, ``mdio_link_down P``, ``mdio_link_up P``, ``phy_silent P``,
  ``phy_answer P``, ``rx_clock_stop P us=N``,
  ``ecc_inject C word=W bit=B [bit2=B2]``,
  ``ecc_inject_slot S word=W bit=B [bit2=B2]``, ``parity_error``,
  ``parity_up``. ``host_reset cycles=N`` holds ``host_rst_n`` low for N host
  cycles (1 to 400) instead of 32, and ``host_reset ns=N`` for N ns (1 to
  255). ``link_down P after=NS`` takes the pin
  low NS after port P's next descriptor has left while the host goes on
  posting the descriptors that directly follow the line, which the model
  then places in the drop's window (testbench document, Events). An event
  may carry ``at=burst:P:K``,
  which holds it until the K-th payload beat of the next burst on port P has
  been sent, to land it in the middle of a burst. ``at=exchange:P:K`` holds
  a ``host_reset``, ``core_reset``, ``core_pll_loss`` or ``host_pll_loss``
  and asserts it in the cycle in which the context store issues the write
  of step K (1 to 6) of port P's next key switch exchange (specification,
  Key switch). K = 0 aims at the exchange's first read. A lock loss reaches
  the store in that cycle and cuts that write and every later one, so K = 0
  and 1 leave the old key and no mark, K = 2 and more the mark, and K = 3
  and more a bound slot. An SoC or core reset drains the ports first, so
  the exchange completes, and the case fails if its reset reaches the store
  before step 6 has been issued. The case fails when no
  exchange of port P comes. ``link_down`` takes the
  PHY's interrupt pin low and clears the link in its status register.
  ``mdio_link_down`` clears only the register bit, so the image can see the
  loss only by polling. ``phy_silent`` makes PHY P stop answering MDIO, its
  link left up, so that the image loses the link only by missing three polls
  in a row, and ``phy_answer`` makes it answer again. Neither may carry
  ``at``. The host takes ``phy_silent`` as a drop of port P at once, as it
  does ``mdio_link_down``, so the case must not post to port P until
  ``phy_answer`` and the port's return. ``parity_error`` gives the host's next beat bad
  parity, and ``parity_up`` the next beat the host receives from the image.
  Each must directly follow a ``drain`` and a wait long enough for the frames
  to leave. After ``parity_error`` the bad beat is the header of the next
  ``read``, and only further reads, which get no answer either, and ``wait``
  lines may come before an ``event host_reset``. After ``parity_up`` exactly
  one ``read`` follows, whose answer carries the bad beat. The host then
  resets the bus by itself, and the case goes on from a ``drain``.
  ``core_pll_loss``, ``host_pll_loss``, ``context_save`` and
  ``context_compare [except=C1,C2]`` complete the list, together with the
  testbench's own ``upstream_hold``, ``upstream_release``,
  ``completions_lost P``, ``rate_watch P``, ``rate_check``,
  ``mgmt_reset_mdc ns=N``, ``register_baseline`` and
  ``handshake_reset CROSSING[:INDEX] domain=D [stage=K] [align=NS]``, which
  the testbench document describes. A core or tx reset takes stage 1 or 2 of
  a toggle handshake, or none. It also describes ``port_drop P
  behind=descriptor|burst``, which sends one message of the port right behind
  the drop's CONTROL write.

  A drop while the host is held by ``upstream_hold`` runs into the drain
  time-out. The model then counts it in ``DRAIN_TIMEOUTS`` and ``IRQ_CAUSE``
  and takes every connection with a descriptor since the port's last
  ``drain`` as lost, so that only CLOSE may follow for it. The case must keep
  the hold until the time-out has reset the port. A ``handshake_reset`` of a
  command or result crossing acts in the model after the next write that
  starts its handshake, and a management reset in stage 2 or later of an
  MDIO or flash command cuts that command (no answer, or aborted).

  ``first`` on ``host_reset``, ``mgmt_reset`` and the lock-loss events, and
  ``first=P`` on the other resets and drops, make the testbench place the
  next transfer behind the reset in the first cycle after the reset ends and
  fail the case if it can't: the next host message, the next write of an
  MDIO or flash register after ``mgmt_reset``, port P's next descriptor, or,
  for ``rx_reset`` and ``rx_clock_stop``, PHY P's next frame. An
  ``rx_clock_stop`` long enough to drop the port places the frame and the
  descriptor. P must be the event's own port except on ``core_reset``. The
  case must have that transfer next in line, so the lines after the event
  start with it. A lock-loss event acts like ``host_reset`` in the model.

  ``context_compare`` fails the case if any context word of a connection
  not listed in ``except`` differs from what ``context_save`` found.

``tb KEY=VALUE``
  testbench settings: ``stall=PERCENT`` (host idle beats),
  ``grant=CYCLES`` (grant latency, up to the interface limit of 256),
  ``rxppm=P:PPM``, ``drift=P:PPM`` (receive clock offset and its swing),
  ``hostppm=PPM``, ``timeout_us=N``, ``mdio_writes=S:N`` (the number of MDIO
  writes that must reach a PHY on side S), ``drain_timeout_bits=N`` (the
  drain time-out the case was written for, which the build must have). For
  the flash and the reboot: ``protect=FIRST:LAST`` (a flash byte range in
  which any program or erase fails the case, one line per range),
  ``flash_commands=N`` (the number of commands the flash must see in the
  whole case, so 0 means CSN never falls) and ``programn=N`` (the number of
  PROGRAMN pulses, 0 when not given). Two settings name a window that the
  case's timing must hit, so that a timing change fails the case instead of
  leaving it untested: ``mdc_spread=N`` (every one of N equal parts of the
  MDC period holds at least one management reset) and ``tag_window=N`` (port
  0's drops meet a record completion of its packer before, in and after the
  cycle of their arrival, each within N core cycles). ``register_check=1``
  compares every register read after a reset with the reset values of the
  interface document, and fails the case when ECC_COUNT, DRAIN_TIMEOUTS or
  POLL_LOSSES was zero before every reset of some kind, and ``irq_meets=N`` needs N IRQ_CAUSE writes that
  meet a new cause of the same bit (testbench document, Register check).
  ``rx_cuts=N`` needs N receive resets that land on a received-frame
  message on the host bus (testbench document, Receive reset on the bus).
  ``store_aim=N`` builds two waits of port 0 at the context store's bound
  from the Nth finished configuration write, and ``ecc_preload=N`` starts
  both ECC_COUNT fields at N from the scrubber's first enable (testbench
  document). ``ack_limit=N`` fails the case when an ACK has no completion N
  host cycles after the credit update that counted it as taken, and
  ``drop_updates=1`` when a drop of a port brings other than two zero-count
  credit updates. ``refused=N`` needs exactly N completions of descriptors
  refused at a closed gate, and a refused queue that held all N at once
  (testbench document, Refused descriptors).

MDIO and flash transfers are started by ``reg`` lines that write the MDIO and
flash registers, and their results are read with ``read`` lines. The case
must leave a ``wait`` long enough for the frame or command to end before it
reads the result, because the model predicts the registers as they stand
once every transfer has ended. An MDIO frame can take up to 78 us
including the polls ahead of it, and a flash command up to 167 us plus the
flash's own program or erase time.

A ``reg`` line that starts a flash command (FLASH_COMMAND with bit 24) and
directly follows an ``event mgmt_reset`` without ``first`` is placed in the
few host cycles between the reset and the clearing of the word count. The
model gives the start the count from before the reset, so a page program
ends aborted, and the testbench places the start there and fails the case
if it lands anywhere else (testbench document, Events).

Stimulus files
--------------

The stimulus is a list of lines, each a letter and fields in hex. The
testbench's host model keeps a control stream and one burst stream per
port. It sends each burst only after its descriptor, and sends a descriptor
no later than the first cycle in which its burst waits for credit, which is
the latest order the interface allows.

=========================  ====================================================
Line                       Meaning
=========================  ====================================================
``D P B0 B1 B2 B3``        descriptor for port P, on the control stream
``B P N B0 ... BN``        plaintext burst of N+1 beats for port P's burst
                           stream
``R B0 B1``                register write, control stream
``Q B0``                   register read, control stream
``W N``                    control stream idle for N cycles
``S``                      control stream waits for every completion due
``G P N``                  port P must have begun N frames when the next
                           descriptor leaves
``E NAME ARGS``            testbench event, when the control stream gets here
``X P HEX``                frame that PHY P sends to the image, FCS included
``C KEY VALUE``            testbench setting
``H P I C S J``            port P's data descriptor I (connection C, sequence
                           number S) has its completion held by the open
                           record, which descriptor J commits. Descriptors are
                           counted per port from 0 in stimulus order.
=========================  ====================================================

Expected and capture files
--------------------------

Both are lists of lines in the same form, so they can be compared directly.

=========================  ====================================================
Line                       Meaning
=========================  ====================================================
``T P HEX``                frame sent by port P, destination address to FCS
``M B0 B1 ...``            upstream message, header beat first
``F P TEXT``               RGMII fault seen at port P (capture only)
``D DOMAIN INDEX N``       aimed core or tx reset that dropped its ports N
                           times (capture only, read by the model's second
                           pass)
=========================  ====================================================

The comparison splits upstream messages by kind. Frames of each port must
match in order. Completions must match in order per port and per completion
kind, received frames in order per port, and register read data in order.
A drain time-out opens a window in which the port's frames and both kinds of
completion may stop at any item, because what had not left when the host
stopped granting is lost. In the window of a receive reset, a received
frame may also arrive cut, with every beat from the cut on zero and the
header and earlier beats as expected. Credit updates are not compared one by one,
because their timing is free, but the last one of each port must show every
descriptor and beat taken. Any ``F`` line fails the case.

The testbench ends a case when every descriptor has its completion and no
frame has started on any port for 20 us, and fails it at ``timeout_us``.

Configuration writes racing an OPEN
-----------------------------------

One outcome that the interface leaves free changes the wire. A configuration
write sent after an OPEN of the same connection lands in one of three places,
and the case can't decide which. It can be applied before the OPEN reads the
connection's words, applied after that read but before the OPEN's write-back
(the connection is still closed then), or refused once the OPEN has written
the connection open. Its kind 0xE completion shows 0 for the first two and
CONFIG_REFUSED for the third. The two applied orders differ only when the new
value fails the configuration checks (BAD_CONFIG or BAD_VLAN). Landed before
the read, it fails the OPEN itself, which leaves the connection closed.
Landed after it, the OPEN passes on the old words and the first run start
fails with the code instead. The OPEN's own completion tells the two apart.

A write races an OPEN when it goes to words 0 to 6 of a connection whose last
OPEN was posted after the last ``drain`` and passed its checks. The first
model run predicts every such write as refused and lists them in
``NAME.races`` (write index, connection, word). When that file exists,
``run_case.sh`` runs the model a second time with ``--outcomes NAME.cap``.
This run reads the status of every configuration completion and every
descriptor completion in the capture. It refuses each racing write whose
status is CONFIG_REFUSED and applies each whose status is 0. When the words
with an applied write fail the configuration checks and the OPEN completed
with that code, the model places the write, and every applied write before
it, ahead of the OPEN's read and fails the OPEN. Otherwise it places the
write after the read, and the run-start check catches a failing value. It
then writes ``NAME.exp`` again. The comparison checks every frame under the
key that the reported outcome implies, so a record sealed under any other key
fails it, and every completion of the connection under the order the model
chose.

The receiver model reads the same completions from the capture and places
each racing write by the same rule, so it expects the same runs as the
model. It reads the kind 0xE completion of every configuration
write and the completion of every OPEN, counted per port and connection in
capture order. The table gives what the receiver then expects of the run
that follows the OPEN.

=====================  ===========================  ===============================
Write's completion     OPEN's completion            Receiver expects
=====================  ===========================  ===============================
CONFIG_REFUSED         0, next key generation       the run's PDUs under the old
                                                    words (old VID, TOS or MSS)
0, words pass checks   0, next key generation       the run's PDUs under the new
                                                    words (a new key, for example)
0, words fail a check  that check's code            nothing, and the OPEN uses no
                                                    key generation
0, words fail a check  0, next key generation       nothing, because the run-start
                                                    check fails the run
=====================  ===========================  ===============================

A START after such a failure needs no ``deliver=0``, and any PDU of that
connection which arrives fails the case. The receiver also fails the case
when a racing write or its OPEN has no completion, when a write's status is
neither 0 nor CONFIG_REFUSED, and when an OPEN that writes raced and that
passed reports another status or another key generation than the one the
receiver counts for it. Every other OPEN is held to its completion too, as
described under Completions at the receiver. Note that the receiver does not read
``NAME.races``.
It takes the outcomes from the capture itself, so that it stays usable on a
capture without a model run.

The second run fails, and the case with it, when

* the capture has no completion for a racing write, or the completion names
  another connection or word,
* the status is neither 0 nor CONFIG_REFUSED,
* a write reported as applied comes after a data descriptor of the same
  OPEN, which the model can't place before it,
* a write reported as applied comes after another write racing the same OPEN
  that was refused, because the store serves one connection's writes in
  order,
* the capture has no completion for the OPEN, or the OPEN's status is not
  the one its racing writes give in either order (for example BAD_CONFIG
  where the only applied write set VID 0xFFF, or BAD_VLAN where the write was
  refused),
* an applied write fails the OPEN but the connection has another descriptor
  between the OPEN and the write, whose completion the model has already
  written,
* the stimulus it would write differs from the one the testbench ran,
  apart from its ``H`` lines.

A case must therefore post each racing write before the connection's first
data descriptor, and a write that may fail the OPEN before any other
descriptor of the connection. The model rejects a racing write to word 3
that changes the port binding, because the OPEN's port and its WRONG_PORT
check depend on it, and a case with racing writes that resets the host,
which may lose completions. A write that follows an OPEN refused by its own
checks (ECC_ERROR, BAD_CONFIG or BAD_VLAN) before the next ``drain`` is
predicted applied after it. The model fails the case when that write, landed
before the OPEN's read, would have given the OPEN another status. For example,
``cx_key_write_racing_open`` writes key word 0 from 0 to 70 host cycles after
each OPEN. With the RTL of commit d523221 the image applied the 54 writes sent
up to 53 cycles after the OPEN and refused the other 17, and every record
matched the key its completion implies. A write of VID 0xFFF to word 4 of a
tagged connection 20 cycles after its OPEN gives one of three captures: the
write refused and the run sent, the write applied and the OPEN failed with
BAD_VLAN, or the write applied, the OPEN passed and the START failed with
BAD_VLAN. The model accepts each of them and nothing else.

Port drops behind a flushed run
-------------------------------

A drop can land while a run that the host has already flushed is still in
the cipher, or after that run has ended. In the first case the connection
goes port down, and in the second it stays open. An ACK queued behind the
run is likewise applied before the drop or completed with PORT_DOWN and not
applied. The case can't time this, so the model again takes the outcome
from the capture, through the same ``NAME.races`` file and second run.

A connection is undecided after a drop when one of its data descriptors was
posted since the port's last ``drain`` and its run had ended in the model.
The first pass predicts it open and every ACK in the window applied. The
second pass settles an undecided connection at its next descriptor on the
port, other than OPEN and CLOSE, which behave the same either way. A RESUME
that completed with 0 shows it was port down and one with NOT_PORT_DOWN that
it stayed open. Any other kind was port down if it completed with PORT_DOWN.
An ACK whose completion has PORT_DOWN is taken as refused at the drop and
changes nothing. A case that wants the connection back after such a drop
therefore posts RESUME, and a RETX of every record of the run, since the
drop may have cut them.

The second run fails, and the case with it, when

* the capture has no completion for the settling descriptor,
* a settling RESUME completed with a status other than 0 or NOT_PORT_DOWN,
* the connection is reported open although the drop completed one of its
  data descriptors in the window with PORT_DOWN, because such a descriptor
  was still in the data path and its run in flight,
* an ACK completed with PORT_DOWN outside a drop window, or an ACK of the
  port was applied after an earlier one was refused,
* the case also resets the host, which may lose completions.

A connection with no data descriptor in the window, or whose run had no end
or lost its burst to the drop, is not undecided, so the model predicts its
state and the comparison checks it. For example, ``cx_drop_after_commit``
drops port 0 400 host cycles after a flushed 1,056-byte record and an ACK.
With the RTL of commit f977017 the drop caught the run, the RESUME completed
with 0, the ACK with PORT_DOWN, and the next record carried sequence 1 at
the TCP sequence after record 0 with the old acknowledgment.

The receiver model reads the record completions of the capture too. For
each connection it finds the first record reported abandoned, and the
stream may stop at that record's first byte but no earlier, so the PDUs
from there on may be missing. An abandoned record that arrives with a valid
tag fails the case, unless a RETX of it was sent (see below).

Without a record reported abandoned, a stream may stop short in three cases
only. A PDU marked ``deliver=0`` whose START passed, and whose run a later
descriptor ended by failing, lies in records that the run's end commits and
sends whole. The stream may end inside that PDU at a record's end, but only
after every byte that its passing descriptors gave, and those bytes must be
the submitted ones. For example, a START of 100 of 150 data bytes followed
by a CONT of 60 that fails with BAD_LENGTH leaves 128 of the PDU's 182
bytes, and 90 would fail the case. A lock loss after the OPEN loses records
in flight without completions, and a drain time-out throws away the port's
unsent completions, the abandoned ones too, so after either the stream may
stop anywhere. The receiver assumes the second wherever the port's
completions may be lost (a drop while the host grants no bus, a silent PHY,
``completions_lost``). A hole, a partial record or a partial PDU header
fails the case in every other connection, ``deliver=0`` or not.

The receiver model keeps one stream per port, VLAN and 4-tuple, and counts
untagged frames as a VLAN of their own, because connections on two VLANs of
one port may share a 4-tuple. A segment must carry the TCI and the TOS byte
(DSCP << 2, ECN bits zero) of the connection whose stream it joins, so a
frame with another connection's tag or TOS byte fails the case. The tag is
stripped before reassembly. Frames to the broadcast address are taken as
raw frames, and each must equal a ``raw`` line of its port, apart from the
source MAC, in the order of the lines. A line refused with BAD_LENGTH or
RAW_UNTAGGED has no frame and fails its connection, so the case marks the
later PDUs of that connection ``deliver=0``. A ``raw`` line whose frame
never arrives is not reported, because a drop or a failed connection can
keep it off the wire.

Completions at the receiver
---------------------------

The receiver reads every descriptor completion and every record completion
in the capture. Descriptor completions are counted per kind, port and
connection in capture order and paired with the case's lines in the same
order. The receiver predicts each status from its own reading of the case
and holds the wire to what the completions report.

For an OPEN it predicts the status from its own reading of the case, with
the checks in the order of the interface's error table: WRONG_PORT when
``port=`` names another port than the binding, ALREADY_OPEN while the
connection is open or failed, then BAD_CONFIG or BAD_VLAN, and otherwise 0
with the connection's next key generation. The first OPEN of a connection
gets generation 1. A failed OPEN must report generation 0, because a failed
descriptor completes with C1 zero, and one that passed must report the
snd_nxt it carried. A drop of one port leaves the context store as it was,
so an OPEN after it is predicted like any other, and the descriptor right
behind a drop write (``behind=descriptor``) must complete with PORT_DOWN.
Some OPENs can't be predicted from the case alone:

* one on another port than the binding,
* one after a reset that reaches the context store (a host, core, handshake
  or management reset, a lock loss or a parity event),
* one on a port whose completions can be lost, after a silent PHY, lost
  completions or a drop while the host holds the bus,
* one of a connection with an injected ECC error, until the host has
  written again every word that holds a double-bit error and that an OPEN
  reads (a CLOSE writes word 9, and a configuration write its own word).
  After a CLOSE over a bad word 9 the OPEN's key generation is taken from
  its completion.

When the completion of such an OPEN differs from the prediction, the
receiver takes the reported status, and with status 0 the reported
generation, and prints a note for it. An OPEN that writes race is placed as
described under Configuration writes racing an OPEN. Any other difference,
and a missing completion where the receiver can predict the OPEN, fails the
case.

A RETX's status is predicted in the order of the error table: WRONG_PORT,
BAD_CONTROL for a ``type`` other than 0, 21, 22 or 23, NOT_OPEN,
CONN_FAILED, then STALE_GENERATION when the generation it names is neither
the connection's nor, while the connection holds a key slot, the one before
it, BAD_RANGE when ``first`` is not below ``end`` or ``end`` lies past the
record's content length plus 22, SLOT_ECC for a RETX of the previous
generation whose slot has an injected double-bit error, the code of a racing
write that landed after the OPEN's read, and BURST_MISMATCH. Without
``gen`` the RETX names the record of the generation the connection had when
the line was posted, or else the newest record completion with its
sequence number. A RETX with
any code but WRONG_PORT, NOT_OPEN and CONN_FAILED fails its connection, as
it does in the image. Where the receiver can't predict the status (a drop or
reset of the port after the connection's OPEN or before the next drain, an
injected ECC error, a RETX behind a drop write or one whose record has no
record completion) it follows the completion and prints a note. A CLOSE is
predicted whatever an injection left in the connection's words, because it
never fails with ECC_ERROR. An injection does not hide WRONG_PORT either,
because that check ranks ahead of ECC_ERROR and compares the port field as
read. The receiver keeps the port field bits (word 3 bits 31:30) that each
double-bit injection into word 3 flips until word 3 is written again, and
predicts WRONG_PORT for any descriptor but CLOSE on another port than the
field names as read. In ``smoke_ecc_port_field``, for example, bits 30 and
39 turn port 3 into port 2, so the START and the ACK of connection 71 on
port 3 must complete with WRONG_PORT. A RETX
completed with an error sends nothing. A RETX completed with status 0 must
send wire bytes ``first`` to ``end`` of its record at TCP sequence
``tcp + first``, under the key generation it names (interface,
Descriptor). Its completion reports the connection's generation, which for
a RETX of the previous generation is one more than the generation it names.
When the line leaves out ``tcp`` or ``end``,
the receiver takes them from the record completion of that record, with
``end`` at the content length plus 22. It then looks on the RETX's port for
a run of segments of the incarnation that spans exactly this range and that
no other RETX has taken. The runs of one connection are taken in the order
of the RETX lines. For example, ``retx 1 seq=0 first=400 end=900`` on a
record whose first TCP sequence is S, with MSS 300, leaves as two segments,
at S + 400 with 300 bytes and at S + 700 with 200 bytes. The receiver
takes any run of segments that starts at S + 400 and ends at S + 900.

The range must repeat bytes that arrived before it, because the first
transmission left the port ahead of the RETX. A range that arrives for the
first time is accepted, with a note, only when the original may be
missing, that is when the record is reported abandoned or a drop or reset
reached the port after the connection's OPEN. Every segment that repeats
bytes of its incarnation must belong to the range of a RETX reported sent,
so a copy that no such RETX asks for fails the case, and that includes a
copy sent behind a RETX completed with an error.

A RETX may also repost a record of an earlier incarnation under the
current generation, as the RETX rounds of the racing cases do. When the
named generation has no record with that sequence number, the receiver
takes the newest earlier incarnation that has one. The frames then equal
that record's, so the range is looked for in that incarnation's stream.

START, CONT, ACK, CLOSE, CONTROL and RAW lines, and ``tls`` lines, which
post a RAW, get their status predicted the same way. A START or CONT gets
BAD_LENGTH for a byte count the PDU can't take, NOT_OPEN, the code of a
racing write for the first data descriptor after the OPEN, CONN_FAILED,
ALERT_SENT after a passing alert, PDU_SEQUENCE, RECORD_LIMIT, and
BURST_MISMATCH for a ``burst`` or ``burstconn`` that disagrees. A START or
CONT that fails with ALERT_SENT or RECORD_LIMIT needs no ``deliver=0``,
because its PDU is not expected. A RAW gets BAD_LENGTH, NOT_OPEN,
CONN_FAILED, BURST_MISMATCH and RAW_UNTAGGED in that order. After a drop or
reset of the port, the descriptors of that port posted since the last
``drain`` and every later one are not predicted, because the drop may reach
them in the queue, and they are counted as such. The receiver prints a note
for each of them whose status differs from its prediction. One followed
with an error code sends nothing, except that a data descriptor followed
with PORT_DOWN may belong to a run that the drop cut after some records
committed, so its PDU may arrive or not. A CONTROL that passes its checks
and completes with PORT_DOWN committed its record when a record completion
of its type carries its descriptor sequence number under the connection's
key generation, and that record may then arrive or be abandoned. For a
switching CONTROL the key generation of the next RESUME tells the same, and
the two must agree.

A CONTROL gets WRONG_PORT, BAD_LENGTH for a content outside 1 to 16,384
bytes, BAD_CONTROL (a type other than 21 or 22, an alert that is not 2
bytes or carries ``switch``, a handshake message longer than the maximum
record length of word 3), NOT_OPEN, the code of a racing write, CONN_FAILED,
ALERT_SENT, then for a switching CONTROL SLOT_HELD, SLOT_ECC (an
``ecc_inject_slot`` with ``bit2``, until the word is written again),
SLOT_EMPTY and SLOT_BOUND, and BURST_MISMATCH. The receiver keeps each
slot's state and the written bits of words 0 to 2 from the slot writes, the
switches, the releasing ACKs and the CLOSEs. Every slot write must get a
kind 0xE completion that names the slot and 0x100 + w. Its status is
CONFIG_REFUSED while the slot is bound or its word 3 has an uncorrectable
error, and for a word 3 write unless words 0 to 2 were all written since
the slot was last loaded, bound or released. Otherwise it is 0.

A write posted after a switching CONTROL that names its slot, before the
next ``drain``, lands before or after the exchange, and the CONTROL's
completion tells which. A switch that passed leaves the slot bound, so such
a write must be refused. A switch whose checks pass by the case but which
completes with SLOT_EMPTY, SLOT_BOUND, SLOT_ECC or ECC_ERROR is followed, and
a later write of words 0 to 2 (accepted), a switch of another connection to
the slot or an injection must explain it before the next ``drain``. A
release and a later write of the same slot between two ``drain`` lines may
land in either order, so that write is followed from its completion, except
a word 3 write without the three written bits, which is refused either way.

The record limit is predicted from two bounds on the TLS sequence number of
the record that a data descriptor's last byte goes into. Both count records
of the maximum length from the OPEN's sequence number, close the open
record at a flush and at a CONTROL, and count each control record. The upper
bound also closes the open record at the end of every descriptor, as a run's
end would. A descriptor whose lower bound reaches 23,726,566 gets
RECORD_LIMIT, one whose upper bound stays below it passes, and one in
between is followed from its completion with a note. For example, after an
OPEN at TLS sequence 23,726,565 with a maximum record length of 1,000, a
flushed 900-byte START passes and any START after it gets RECORD_LIMIT.

A completion that passed, of a START, CONT, ACK, CLOSE or CONTROL of a
connection that no drop, reset or injected error reaches, must report the
connection's key generation (the new one from a switching CONTROL on) and a
snd_nxt at the end of one of its records on the wire (or the OPEN's snd_nxt
when none has left). A PDU marked ``deliver=0`` changes nothing here,
because snd_nxt only moves when a record commits. Records that a record
completion reports abandoned count as ends too. The snd_nxt of a
connection's completions never goes backwards, and a CLOSE reports the end
of the connection's last record. A record
completion carries the descriptor sequence number of the data descriptor
after which the record committed, and a control record the sequence number
of its CONTROL, so a START, CONT or CONTROL must report exactly the end of
the last record named by it or by an earlier data descriptor or CONTROL of
the connection. A CONTROL therefore reports the end of its own record. For
example, in ``smoke_retransmit`` the 1,800-byte START of
connection 1 fills record 0, which ends at S + 1,022, and the capsule's
START closes record 1, so the START reports S + 1,022 and the capsule
S + 1,904, although both are record ends.

The descriptor sequence numbers are checked too. Every descriptor completion
must carry the descriptor's place in its port's queue modulo 256, counted
from the start of the case, on a port that no drop or reset has reached.

Every record completion must name the TLS sequence number, the content
length, the key generation and the inner content type of the record that
the wire carries at its first TCP sequence number. A completion whose TCP
sequence falls inside a record of the wire fails the case, and so does one
without the abandoned flag whose record never arrives whole, drops and burst
mismatches included, and whether or not a PDU of the connection is marked
``deliver=0``. A record that lies beyond an abandoned record that was never
sent again is looked for where its completion puts it, and it must arrive
whole there and open under its key generation and TLS sequence number.
This holds across host and core resets too, because they drop the ports
and a drop still sends every segment committed to the buffer. Of the
resets, only a lock loss after the OPEN excuses the check, because it
resets every domain without a drop and loses records in flight. Where two
incarnations of a connection share a key generation the check is skipped
as well, because the receiver places record completions by generation and
can't tell the two apart. Every record of the wire must have a record
completion, unless a drop, reset or injected error reaches the connection.
The key update due flag must be set exactly when the TLS sequence number is
at least ``RECORD_LIMIT``. The limit in force for a connection is taken to be the last value written before its
OPEN (2^24 when none is), and a flag is checked only where that value and
every value written later agree on it.

A ``tls`` line expects its record at the place in the stream that its
``seq`` and ``snd`` name. The receiver opens the record with the TLS
sequence number it counts there, so a record sealed under another sequence
number fails its tag, and then checks its content type, content and TCP
sequence number against the line. The record's content is not part of the
PDU stream. A record that follows a close_notify on the same incarnation,
and a ``tls`` record that never arrives, fail the case. A KeyUpdate that
the host seals itself is followed by a CLOSE, the new key in the ``conn``
line and an OPEN at TLS sequence 0, which the receiver reads as a new
incarnation like any other.

Control records at the receiver
-------------------------------

The receiver opens the records of an incarnation in stream order, each
under the key of its generation and the next TLS sequence number of that
generation. A ``control`` line that passes its checks puts a control record
in the incarnation's list, with the number of PDU stream bytes that the
data descriptors before it carry (header, header digest, data and the data
digest of a finished PDU). A record whose inner content type is 23 adds its
content to the PDU stream. Any other record must be the next control record
of the list, with the line's type and content, and it must follow exactly
that many PDU stream bytes. Its content is not part of the PDU stream, so a
PDU may straddle it. Behind a switching control record every later record
of the incarnation opens under the slot's key and IV, as the latest
``slot`` line before the ``control`` line wrote them, from TLS sequence 0,
and the generation steps. The record completions of both generations belong
to the one incarnation.

For example, in ``smoke_control_key_update`` (interface, Control records)
the receiver opens records 0 and 1 of the C2HData PDU under the first key,
then record 2 at S + 1,576, which must hold the KeyUpdate with inner type
22, and then the CapsuleResp at S + 1,603 as record 0 under the slot's key.

The walk stops, and the case fails, at

* a record that fails its tag under the key and sequence number due there,
  with the key generation and sequence number that do open it when one of
  the incarnation's keys does within a few numbers, so a record sealed under
  the old key after a switch, or under a sequence number other than 0, is
  named as such,
* a record of type 23 where a control record is due, that is after the PDU
  stream bytes the ``control`` line follows,
* a control record where application data is due, or one whose type or
  content differs from the next ``control`` line,
* any record after an alert record of the incarnation, because the image
  seals nothing after an alert and a retransmitted copy adds no bytes to the
  stream,
* a header or length field that no record can have.

A control line whose record never arrives fails the case unless the
connection's records are reported abandoned from there on, or a lock loss
or a loss of the port's completions reaches the incarnation. A CONTROL that
a drop or reset leaves unpredicted (see Completions at the receiver) is
followed from its completion, and its record may then be missing. A
retransmitted record of the previous generation, the KeyUpdate included,
has the bytes of its first
copy, because it is sealed again under the old key with its own sequence
number, so it is checked as a copy like any RETX range.

The receiver also keeps, for each key and nonce, a digest of the first
plaintext sealed under it. A second record under the same key and nonce
with other content fails the case when both belong to one incarnation, a
key switch included. Across two OPENs the host itself chose the key and the
first sequence number, so there the receiver only prints a note.

The receiver prints one line for each, for example

.. code-block:: text

   OPENs: 2 passed and 0 failed as predicted, 0 followed from the completion, 0 without a completion
   RETXs: 2 sent and found on the wire (0 of them as the first copy), 1 completed with an error, 0 without a completion
   RETX status: 3 as predicted, 0 followed from the completion
   descriptors: 9 completed as predicted, 0 not predicted, 14 sequence numbers checked; snd_nxt: 10 checked; record completions: 5 checked against the wire, 5 due flags checked; host records: 1 found
   control records: 2 of 2 found (0 not predicted); slot writes: 4 as predicted, 0 followed from the completion, 0 without a completion; exchange cuts: 0 checked

Some things are still left to the comparison with the model. The receiver
does not check the descriptor sequence numbers after a drop or reset of the
port, the digests in C0, or the snd_nxt of a RETX or of a connection that a
drop reaches. A RETX completed with an error whose record never reached the wire
could send bytes that arrive as a first copy, and the receiver would not
notice. Every descriptor after a store reset is followed from its
completion, so a reset aimed into a key switch exchange (``at=exchange:P:K``)
is checked only through the later completions of the switching connection
that do not report PORT_DOWN. For a lock loss the first of them decides.
With K of 2 or more word 9 holds the switching mark, so that completion must
report EXCHANGE_CUT (or belong to a CLOSE). With K of 0 or 1 nothing was
written, so it must not report EXCHANGE_CUT, and if it passed it must report
the old generation. A host or core reset finds the switch complete whatever
K is, so the receiver takes the new generation, the bound slot and the
KeyUpdate as a record under the old key that may be abandoned. The RESUME
after it may report 0 or NOT_PORT_DOWN, and the first completion that passes
must report the new generation.

Completions are paired with case lines by their order per port, connection
and kind. A host reset or lock loss loses the completions of the
descriptors it finds waiting, so the receiver places it in the capture at
the port's first credit update with zero counts after the completions of
the last ``drain``. The descriptors posted since that drain keep only the
completions found before that update, and later descriptors pair from there
on. OPEN and RETX completions are still paired by order alone. The receiver
does not check the RETX descriptor's inner type
against the record, which shows only as bytes that differ from the first
copy, nor the ``SLOT_BINDING`` register, nor the due flag of records sealed
while a new ``RECORD_LIMIT`` value crosses to the core.
