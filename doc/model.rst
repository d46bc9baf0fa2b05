Reference model
===============

The reference model is a Python package, ``model/nicmodel``, that reads a
test case and writes two files: the stimulus that the top-level testbench
replays on the host bus and the PHY receive pins, and the expected output,
which holds the exact frames of each port and the upstream messages the host
must receive. It needs Python 3.11 or later and nothing outside the standard
library, and it has its own AES-128, GHASH, AES-128-GCM, CRC32C, CRC-32 and
Internet checksum. The receiver model that decrypts and checks captured frames is a
separate program and shares no code with it.

.. code-block:: sh

   cd model
   python3 -m nicmodel ../tests/cases/smoke_acks.case --out ../build/model/out
   python3 compare.py ../build/model/out/smoke_acks.exp run/smoke_acks.cap
   python3 -m pytest -q tests

How it works
------------

The wire stream is a pure function of the order in which the host posts
descriptors, so the model does not simulate time. Each case line is carried
out the moment it is read. A descriptor is checked and applied to its port
straight away, the way the port's sequencer would take it from the head of
an empty queue. Each port keeps the run in progress, and the frames of a run
are cut and written when the run ends. A run ends at a flush, at the next
descriptor that does not continue it, or at a port drop.

=====================  ====================================================
Module                 Contents
=====================  ====================================================
``aes.py``             AES-128 encryption, S-box computed from its definition
``gcm.py``             GHASH with per-key byte tables, GCM for 96-bit IVs
``crc.py``             CRC32C with access to the raw register, CRC-32
``checksum.py``        one's complement sum and Internet checksum
``case.py``            case file parser, seeded plaintext generator
``context.py``         connection context, words 0 to 6, port-owned fields,
                       the configuration checks and the key slots
``tls.py``             PDU header, default PSH, record nonce, sealing with
                       any inner content type
``frames.py``          Ethernet, 802.1Q tag, IPv4 and TCP framing, padding and FCS
``port.py``            runs, record commits, segment cutting, abandon cut
``model.py``           case interpreter, descriptor checks, registers, events
``management.py``      MDIO and flash registers, the testbench PHYs and flash
``messages.py``        host bus header and beat packing
``expected.py``        writers of the ``.stim`` and ``.exp`` files
``outcomes.py``        configuration-write and descriptor outcomes read from a
                       capture
``compare.py``         expected output against a capture (outside the package)
=====================  ====================================================

For example, a START with DATAL 2,048 and 1,024 bytes, an ACK, and a CONT of
1,024 bytes with flush, on a connection with both digests, M = 1,000 and MSS
536, give a PDU stream of 24 + 4 + 1,024 bytes from the START. Record 0
commits at 1,000 bytes and the START's completion shows snd_nxt advanced by
1,022. The ACK is at E = 1,022 + 5 + 52 = 1,079, so the segments at run
offsets 0, 536 and 1,072 carry the old acknowledgment and those at 1,608 and
2,144 the new one. The CONT adds 1,028 bytes (data and DDGST), which fill
record 1 and leave 80 bytes for record 2, committed by the flush.
``model/tests/test_model_port.py`` contains this case.

Tags and DSCP
-------------

Each run and each retransmit builds its frames from the words the connection
holds when it is taken, so a retransmit carries the tag and TOS byte of the
first transmission. With word 6 bit 23 set, TPID 0x8100 and word 4 bits 15:0
go between the source MAC and the EtherType, and the IPv4 header moves to
byte 18. The TOS byte is word 6 bits 31:26 shifted left by two, and the ECN
bits of word 6 never reach the wire. A tagged frame is padded to 60 bytes
like any other, so a one-byte tagged segment leaves as 59 bytes, one zero
and the FCS. For example, a retransmit of byte 0 of a record on a connection
with PCP 5, VID 10 and DSCP 46 (EF) gives this frame ahead of its FCS:

.. code-block:: text

   02000000b000 020000000a00 8100 a00a 0800
   45b8 0029 0000 4000 4006 2615 0a000001 0a000002
   1144 c351 000003e8 00001388 5018 03e8 94db 0000
   17 00

The IPv4 sum over the header words is 0xD9EA, so its checksum is 0x2615.
``model/tests/test_model_tags.py`` holds these bytes, typed in, and checks
both checksums from them with its own arithmetic.

The configuration checks (BAD_CONFIG, then BAD_VLAN) run at OPEN after the
ECC check, and again for every START, CONT and RETX after theirs. The
specification asks for them at every run start, and the two are the same
because the words can't change within a run. They only fail there after a
write that raced the OPEN and landed after its read.

Choices the documents leave open
--------------------------------

The model makes the following choices where the interface and specification
allow more than one reading. Each choice is also a requirement on the RTL,
and a case that hits one of them shows it in the comparison.

==================================  =====================================================
Point                               Choice in the model
==================================  =====================================================
BAD_LENGTH against PDU_SEQUENCE     "More data than the PDU has left" applies only while a
                                    PDU is in progress. A CONT without one gets
                                    PDU_SEQUENCE, unless its byte count is 0 or above 4,096.
Bytes of ACK, OPEN, CLOSE, RESUME   must be 0, else BAD_LENGTH
Kinds exempt from state checks      CLOSE passes CONN_FAILED and PORT_DOWN. RESUME passes
                                    PORT_DOWN and is checked by NOT_PORT_DOWN last. RAW
                                    and RETX need an open connection like the others.
Record closed by the end of a run   It is committed by the run's last data descriptor.
                                    That descriptor's completion shows the advanced
                                    snd_nxt, and the record completion carries its
                                    sequence number. The RTL holds a data descriptor's
                                    completion until it knows whether the run ends after
                                    it. The model therefore refuses a ``drain`` while a
                                    run waits for its end, since the testbench would
                                    wait for that completion forever. An ACK taken while
                                    the open record holds bytes is moved ahead of the
                                    completion of every data descriptor with bytes in it
                                    and keeps the snd_nxt it found.
Failing ACK                         Never ends a run, like any other ACK, and is moved
                                    ahead of the held completions too. A failing ACK of the
                                    run's own connection fails the connection, so the
                                    run ends before its next data descriptor.
Burst mismatch                      Records are still decided by the descriptors alone,
                                    so the run goes on to its normal end and commits its
                                    records. The cut P is the wire offset of the failing
                                    descriptor's first PDU stream byte, so the header of a
                                    record opened by that descriptor is sent when a
                                    segment ends after it. The failing descriptor gets
                                    BURST_MISMATCH and the later ones of the run
                                    CONN_FAILED, all with C0 and C1 zero, and the
                                    connection fails when the run ends.
ECC_ERROR                           START, CONT and RETX read all eleven words, OPEN reads
                                    words 3, 4, 6 and 9 (``OPEN_ECC_WORDS`` in
                                    ``model.py``, the one place to change it), every
                                    other kind words 3 and 9. A double-bit error
                                    stays until the word is written whole (words 0 to 6
                                    by configuration writes, 7 by ACK and OPEN, 8 and 9
                                    by commits, OPEN, CLOSE and RESUME, 10 by data
                                    descriptors, OPEN, CLOSE and RESUME).
Checks that read a corrupt word     Earlier checks use the stored value as written,
                                    except WRONG_PORT, which compares the port field
                                    with the bits of ``Context.flips`` applied
                                    (``Context.binding_as_read``). An error that turns
                                    word 3 bits 31:30 into another port gives
                                    WRONG_PORT and leaves the context as it was.
                                    Cases inject double-bit errors only into words that
                                    the other earlier checks do not read (word 7 or 5),
                                    except ahead of a CLOSE.
CLOSE over a corrupt word 3 or 9    Skips WRONG_PORT, NOT_OPEN and ECC_ERROR. The
                                    model keeps the data bits that each double-bit
                                    injection flipped (``Context.flips``), and a CLOSE
                                    over a corrupt word 9 applies them to snd_nxt, the
                                    error code, the key generation and the slot fields,
                                    as the sequencer reads them, before it closes.
Configuration-write completion      port 0, the written connection or slot, sequence
                                    number 0, and bits 15:0 hold the word number (0 to
                                    15, or 0x100 + w for a slot). Any write in the
                                    context space or to slots 0 to 63 counts, and words
                                    7 to 15 are refused.
Register tags                       Reads carry tags 0, 1, 2 and so on in case order.
                                    Writes carry tag 0.
Port-down state                     The error code in word 9 is left unchanged.
Abandoned flag                      A record completion shows the final outcome. The
                                    flag is set on every record whose wire bytes reach
                                    past the last segment sent, which ends at the cut
                                    rounded down to the run's MSS. A record that ends
                                    before P in the dropped segment is abandoned too.
Source MAC of a segment             The port's PORT_MAC when the run began. An SoC
                                    reset clears the register after the drop has cut
                                    the run it finds.
RAW frame from ``raw``              Broadcast destination, the port's PORT_MAC at the
                                    time of posting as source, EtherType 0x88B5.
Frame from ``tls``                  A segment of the connection as the image would
                                    build it, with the ACK and window of its latest
                                    OPEN or ACK, sealed with the cryptography package's
                                    AES-GCM rather than the model's own, as a host does
                                    in software. The model's TLS sequence number and
                                    snd_nxt stay where they were.
RAW_UNTAGGED                        Checked on the burst's bytes 12 and 13, after the
                                    burst mismatch check, so a burst that disagrees
                                    with its descriptor gets BURST_MISMATCH. A RAW
                                    whose burst a drop refused is port down and gets
                                    no code of its own.
Tag fields without the tag bit      ``vid``, ``pcp`` and ``dei`` are written to word 4
                                    whatever ``tag`` says, and a VID of 0xFFF then
                                    fails nothing.
Read after a parity event           No data expected. ``parity_error`` leaves the
                                    reset to the case's ``host_reset``, and
                                    ``parity_up`` applies a host reset right after
                                    the read.
Write racing an OPEN or CLOSE       Predicted refused, and with ``--outcomes CAPTURE``
                                    taken from the capture's completion. An applied
                                    write counts as landed after the OPEN's read unless
                                    the OPEN's reported status needs it before, and
                                    after the CLOSE. A write races a CLOSE until the
                                    next ``drain``.
Write after a refused OPEN          Not a race. It is predicted applied after the OPEN,
                                    and the case fails when the value would have changed
                                    the OPEN's status had it landed first.
Descriptor behind a drop write      Completed with PORT_DOWN and sequence number zero,
                                    after the drop's window, with no other effect.
Burst behind a drop write           Its descriptor runs without the data, so none of it
                                    reaches the wire and the connection goes port down.
Command write marked ``busy``       MDIO_COMMAND and FLASH_COMMAND keep the value and start
                                    nothing, and a FLASH_DATA word is dropped.
Drop behind a flushed run           The connection is predicted open and every ACK in the
                                    window applied. With ``--outcomes CAPTURE`` the
                                    connection's next descriptor settles its state from
                                    its completion, and each ACK's own completion tells
                                    whether it was applied.
Words a CONTROL reads               All eleven, like START and CONT, and the
                                    configuration checks run for it too. A slot check
                                    fails with SLOT_ECC for a double-bit error in any of
                                    the slot's four words.
CONTROL burst mismatch or drop      The control record still commits, with its alert
                                    bit or its exchange, and the cut is its first
                                    content byte, so it is abandoned. The CONTROL gets
                                    BURST_MISMATCH and the connection fails at the run's
                                    end, or goes port down after a drop in its burst.
RETX completion's generation        The connection's own, also for a RETX of the
                                    previous generation, as for every descriptor but a
                                    data descriptor.
``RECORD_LIMIT`` write              Applies to every record committed after it, so a
                                    case waits 1 us before the records it checks.
Slot state after a release          State, connection and generation fields cleared,
                                    the IV bytes in word 3 kept.
``SLOT_BINDING`` read               The selected slot as it stands at the read, so a
                                    case waits 2 us after ``SLOT_SELECT`` and after the
                                    slot's last change.
==================================  =====================================================

Control records and key slots
-----------------------------

A CONTROL is taken like a START with a burst of its own. When it continues
the run of its connection, the model commits the open data record first and
drops the held completion from the run's patch list, so that completion keeps
the snd_nxt past the data record. The content is then committed as a record
of its own with the CONTROL's descriptor sequence number and its inner type,
and the run's ACK offset moves past its tag. An alert sets the alert-sent
bit, and the run ends after an alert, a switch or a flush. The PDU state
(word 10) is not touched, so the next data descriptor opens a new record and
the PDU goes on in it. Every record completion carries the inner type in C1
bits 15:8, 23 for a data record, and bit 1 when its sequence number is at
least ``RECORD_LIMIT``.

For example, on a connection with M = 1,000 and both digests, a START of a
1,500-byte PDU without flush followed by a switching KeyUpdate gives records
0 and 1 of 1,000 and 532 bytes, the KeyUpdate as record 2 at S + 1,576
under the old key, and the START's completion with S + 1,576. The CONTROL
completes with generation 2 and S + 1,603, and a CapsuleResp after it is
record 0 of the new key. ``model/tests/test_model_control.py`` opens both
records with the cryptography package.

Each of the 64 slots keeps its four words as stored. A write of word 0, 1 or
2 clears the state, connection and generation fields of word 3 and sets the
word's bit among bits 2:0. A write of word 3 is refused unless all three
bits are set, and otherwise keeps only its bits 63:32 and sets the state to
loaded with the bits clear. A write to a bound slot is refused.
A slot write is a configuration write for the stamp, ``CFG_ACCEPTED`` and
the write index that the second pass uses. The exchange swaps the key and
IV of the connection and the slot, binds the slot with the old generation,
sets the TLS sequence number to 0, steps the generation and names the slot
in word 9. A release by an ACK with bit 0 of D0 or by CLOSE empties a slot
bound to the connection, with the connection, generation and written bits
cleared, and always clears word 9's slot fields. Binding clears the bits too. ``SLOT_BINDING`` reads bits 31:30,
25:16 and 15:8 of the selected slot's word 3.

A RETX names its key by D1 bits 23:16. The connection's own generation seals
under its words, the previous one while word 9 names a slot under the slot's
key and IV, and any other fails with STALE_GENERATION. The inner type comes
from D1 bits 15:8, with 0 sealed as 23. A ``retx`` line picks the record by
``seq`` and ``gen`` when ``gen`` is one of those two generations. For any
other ``gen`` it takes the newest record with that sequence number, as
release 1.2 did, so the burst of a stale RETX is unchanged.

The record limit is checked for START and CONT last in the error table's
order. The last byte of the descriptor's stream lands in record
``n + (b + s - 1) // M``, with n the open record's sequence number, b its
fill (0 when the descriptor starts a run) and s the stream length, and the
descriptor fails when that is 23,726,566 or more.

Resets aimed at an exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset with ``at=exchange:P:K`` is held in the model until port P takes a
switching CONTROL that passes its checks. The open data record commits as
usual, and what follows depends on the reset.

A host or core reset drains the ports before it reaches the store, so the
exchange completes whatever K is. The KeyUpdate commits under the old key,
the slot is bound with the old generation and the connection has the new
key at sequence 0. The drop then finds the KeyUpdate in the cipher or
already sent, which the case can't time, so the model follows the capture
as for a drop behind a flushed run. The switching CONTROL has ended the
run either way, so the drop leaves the connection undecided, and its next
descriptor settles the state as after any flushed run (a RESUME with 0 means
port down, NOT_PORT_DOWN means open). The first run predicts the KeyUpdate
abandoned and the connection open. The second run takes the abandoned flag
of the KeyUpdate's record completion, found by port, connection, TLS
sequence number and generation, and cuts the run at the KeyUpdate when it
is set. A host reset may lose the record completion, and the model then
keeps the prediction. A host reset can also lose descriptor completions, so
the model refuses to settle a drop from a connection's descriptors of a kind
that a host reset met still waiting for completions. The second run fails when a core reset's KeyUpdate
has no record completion in the capture. In ``NAME.races`` each such
switch is a ``switch-drop P C seq N`` line.

A lock loss cuts the write of step K and every later one, so the writes of
steps 1 to K - 1 of the specification's exchange land. The KeyUpdate is
never sealed and the run is still in flight when the reset comes. A lock
loss resets every domain without a drop, so no port-down marking is written
and the connection stays open, here and after any lock loss. The CONTROL's
completion is expected with PORT_DOWN in the reset's window, which also lets
it be missing.

====  ======================================  ==================================
K     State after the reset                   Next descriptor but CLOSE
====  ======================================  ==================================
0, 1  old key, sequence number and snd_nxt,   taken as usual (RESUME passes
      slot loaded                             after a drop, NOT_PORT_DOWN
                                              after a lock loss)
2     mark, slot named in word 9, snd_nxt     EXCHANGE_CUT
      past the KeyUpdate, slot still loaded
3, 4  as 2, slot bound to the connection      EXCHANGE_CUT
      (with the old key from K = 4)
5     as 4, new key in words 0 to 3           EXCHANGE_CUT
6     as 5, TLS sequence number 0             EXCHANGE_CUT
====  ======================================  ==================================

A CLOSE after a cut empties the slot only when step 2 has landed (K of 3 or
more), so after K = 2 the slot stays loaded. The prediction of a lock loss is
exact once the testbench lands it in the cycle the case asks for, so nothing
of it is taken from the capture.

Races with a switch
~~~~~~~~~~~~~~~~~~~

A slot write, a double-bit injection into a slot or another port's
switching CONTROL that the case posts after a switching CONTROL of the same
slot that passed its checks, before the next ``drain``, can reach the slot
before the exchange. The first run predicts each of them behind the exchange
(the write refused, the later switch failing with SLOT_BOUND) and lists them
in ``NAME.races``. The
second run follows each switching CONTROL whose completion in the capture
reports SLOT_EMPTY, SLOT_BOUND or SLOT_ECC. The CONTROL then fails with that
code after its open data record has committed, and no KeyUpdate is sealed.
It takes the status of every racing write from the capture too. The second
run fails when

* a failure it followed is not explained before the next ``drain`` by an
  applied write of words 0 to 2 (SLOT_EMPTY), a switch of another port that
  took the slot (SLOT_BOUND) or a double-bit injection (SLOT_ECC),
* a write's status differs from the one the slot's state gives. A word 3
  write is refused on either side of the exchange, because the loaded slot
  that the switch takes has none of words 0 to 2 written since it was
  loaded.

Two orders are not followed. A slot write behind a switching CONTROL that
failed its slot check could land before the check and let it pass, and an
injection into the connection's own words could land before the exchange and
fail it with ECC_ERROR. The model predicts both behind the CONTROL, and a
case that needs either fails in the comparison.

Extensions to the formats
-------------------------

The verification document defines the case, stimulus, expected and capture
formats. The model adds the details below. Every field in a stimulus line
is hexadecimal without a prefix, and lines starting with ``#`` are comments
in all three files.

=====================================  ==============================================
Line                                   Meaning
=====================================  ==============================================
``W N``                                N is in host cycles, in hex
``E NAME FIELDS [burst P K]``          Fields in hex, in this order: ``tx_reset``,
                                       ``rx_reset``, ``port_drop``, ``link_down``,
                                       ``link_up``, ``mdio_link_down``,
                                       ``mdio_link_up``, ``phy_silent`` and
                                       ``phy_answer`` give P, ``rx_clock_stop`` gives P
                                       and the stop time in us, ``ecc_inject`` gives
                                       connection, word, bit and second bit (ff for
                                       none), ``ecc_inject_slot`` gives slot,
                                       word, bit and second bit. A trailing
                                       ``burst P K`` or ``exchange P K`` is the
                                       case's ``at=burst:P:K`` or
                                       ``at=exchange:P:K``.
``C KEY V1 [V2]``                      One line per ``tb`` setting. ``P:PPM`` and
                                       ``FIRST:LAST`` become two fields, and a
                                       negative value is written as ``-`` followed
                                       by hex.
``X P HEX``                            queued on PHY P when the control stream
                                       reaches it, sent with the minimum gap after
                                       the frames queued before it
``H P I C S J``                        written after every other stimulus line, one
                                       for each data descriptor completion held by
                                       the open record when a descriptor J commits
                                       that record. A commit by a drop or at the end
                                       of the case gives no line. The second pass
                                       leaves these lines out when it compares the
                                       stimulus, because a drop's outcome can change
                                       them.
``U P begin drop|host``, ``U P end``   expected output only, see below
``slot I S W OUTCOME``                 ``NAME.races`` only: configuration write I
                                       to word W of slot S behind a switch
``switch P C control N OUTCOME``       ``NAME.races`` only: the N-th CONTROL of
                                       connection C on port P found the slot bound
                                       by another port's switch
``inject slot S word W ...``           ``NAME.races`` only: a double-bit
                                       injection behind a switch
=====================================  ==============================================

Events and the host model
~~~~~~~~~~~~~~~~~~~~~~~~~

An event with ``burst P K`` is armed when the control stream reaches it, and
the control stream goes on. The event fires after payload beat K of the next
burst of port P that starts after arming. A case therefore puts such an event
just before the descriptor whose burst it targets, followed by a ``wait``.

After any event that drops a port, the testbench finishes the burst that the
port had already accepted. It discards the port's bursts that have not
started, and it holds every later message for that port until the port's
zero-count credit update arrives. After ``host_reset`` the testbench also
forgets the completions it was waiting for, because the reset may lose them,
so a later ``S`` waits only for completions of descriptors sent after it.

Windows for events whose cut depends on timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port drop, or a reset that drops ports, stops a port at a point that the
model can't know. The model therefore predicts each affected port as if the
drop had come as late as possible, and marks that port's output since the
last ``drain`` as a window. A window is written as ``U P begin KIND`` and
``U P end`` around the port's lines in each stream. The comparison matches
a window as follows, and every line outside a window must match exactly.

======================  ===================================================
Stream                  Lines allowed in the capture for a window
======================  ===================================================
frames                  any prefix of the window's frames
record completions      any prefix, the abandoned flag ignored
received frames         any prefix
descriptor completions  every line, each either as expected, as expected
                        with C0 and C1 bits 57:56 zero (digests lost in the
                        data path), or with status PORT_DOWN (sequence
                        number, C0 and C1 ignored).
                        In a ``host`` window a line may also be missing.
======================  ===================================================

For the window to be short and its end certain, a case must ``drain`` and
then ``wait`` long enough for the frames to leave before it posts the
traffic that the drop should interrupt. After the drop it must leave every
touched connection in a known state. Either it closes and reopens the
connection, which gives new sequence numbers, or it uses RESUME on a
connection that was certainly port down (its run had not ended, or the drop
landed inside its burst). The record completions of the run in flight at the
drop, and the completion held for its last descriptor, are always in the
window. Every data descriptor with bytes in the record that the drop commits
completes with zero digests and flag bits 0 and 1 clear, because the builder
holds those bytes until the packer has the record's length and so never
finishes the descriptor. The received frames of a port are also made a
window by ``rx_reset``.

A run still open at the end of a case gives a warning. The model then writes
the whole segments of its committed records, with no PSH, and treats the rest
as never sent. A record whose last byte lies past those segments gets no
record completion, because its completion waits for that segment.

At a drop the model commits the open record of the run in flight, as the
port does, before it cuts the run after its last whole segment. That
record and every record whose last byte lies past the cut are reported
abandoned.

Credit updates
~~~~~~~~~~~~~~

The expected output has one credit update per port, with the descriptors and
staging beats taken since the last reset or drop of that port. The comparison
requires the capture's last update of each port to equal it.

Comparison
~~~~~~~~~~

``model/compare.py NAME.exp NAME.cap`` splits both files into the streams
of the verification document and matches each stream. It prints one line
per stream that differs, naming the item, both line numbers and the first
differing byte of a frame with its header field (for example ``byte 40 (TCP
sequence number)``, or ``byte 44`` in a tagged frame), or the first differing
beat of a message. It exits
with 0 on a match, 1 on any difference or ``F`` line, and 2 when a file is
missing or holds a line it can't parse, including a message whose beat
count disagrees with its header.

What the model does not predict
-------------------------------

These parts are not modelled, and no generated case depends on them: the
IRQ_CAUSE bits present after power-up, the MDIO and flash registers while a
transfer is in progress and right after ``mgmt_reset`` (apart from the flash
start described below), the IRQ_CAUSE parity bit
(the bus ignores reads until the reset that clears it, so the testbench
checks ``hb_irq`` instead), receive FIFO overflow, frames cut short by an
RGMII error (bit 17 of a received-frame header) and PORT_COUNT after a drop.
A STATUS read assumes
that every PHY in the testbench has link, answers MDIO and has a running
receive clock unless an event removed them, and that a poll has run since.

The MDIO and flash registers are predicted as they stand once every frame
and command has ended, from the same PHY registers and flash contents as the
testbench models. A read of MDIO_STATUS returns the last read frame's data,
with bit 17 and 0xFFFF for an address with no PHY. A BMSR read shows the
current link, which holds once a poll has read the latched bit since the
last change, so a case reads BMSR only after waiting out a poll period. The
flash controller's checks (invalid, then protected outside 0x400000 to
0xFEFFFF) follow the interface's table, the flash's WIP is taken as clear,
and FLASH_DATA reads return the data of the last read command.

PHYs that stop answering
~~~~~~~~~~~~~~~~~~~~~~~~

``event phy_silent P`` makes PHY P stop answering MDIO, and ``event
phy_answer P`` makes it answer again. We keep three parts of a port's link
apart: the interrupt pin (``link_down``, ``link_up``), the BMSR link bit
(``mdio_link_down``, ``mdio_link_up`` and both of the former) and whether the
PHY answers. STATUS shows the link up only when all three are. Like
``mdio_link_down``, ``phy_silent`` acts at once in the model, and the drop
that follows three missed polls (159 to 548 us later) is a window. It counts
one in the port's POLL_LOSSES field when the PHY's link bit was up, and it
drops the port only when the link was up. ``phy_answer`` brings the link back
when the pin and the link bit are up, and then sets the port's port-up bit
in IRQ_CAUSE like ``mdio_link_up``. While a PHY is silent a host read of it
gives MDIO_STATUS 0x2FFFF and a host write to it is lost.

A management reset, or a PLL lock loss, during a silence sets every polled
value up again, so the silent PHY's link rises and then falls after three
more missed polls. The model counts that loss in POLL_LOSSES too, sets the
port-up bit and opens a second drop window. POLL_LOSSES keeps its value
through every reset but a lock loss, which clears it.

Flash start in a management reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FLASH_COMMAND or FLASH_DATA write on the case line right after ``event
mgmt_reset`` (without ``first``) is taken as written before the host side has
cleared the word count, which happens within 8 host cycles of the reset. A
word written there is lost. A start carries the count of words queued before
the reset, and the words are gone, so the controller never gets them. The
model checks the command against the carried count as usual. A refused
command with a count above zero also sets the aborted bit, a page program
that passes its checks ends with only the aborted bit and programs nothing,
and a command that needs no words runs. Any line in between, a ``wait`` for
example, puts the write after the clear, where a page program finds a count
of zero and is invalid. The testbench has to land the write inside the
window for this to hold.

ECC_COUNT and the scrubber
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECC_COUNT counts what the scrubber finds, so the model follows the
scrubber's position rather than the ports' reads. It visits store index
11 x connection + word, one visit every 682.67 ns (64 core cycles) while
CONTROL bit 9 is set. After the 11,264 connection words come the key slots,
slot s word w at index 11,264 + 4s + w, so a pass has 11,520 visits. The
model can't time the
case, so it keeps a lower and an upper bound on the visits made since the
last store reset:

* the lower bound grows only by ``wait`` lines while the store is idle, which
  it is from a ``drain`` until the next descriptor, and 2 visits are taken
  off it,
* the upper bound grows by every ``wait`` and by 2 us for every other line,
  has no limit once a descriptor or a ``drain`` behind one has been posted
  with the scrubber enabled, and gets 2 visits added for every enable and
  one more.

Every injected error is kept with the bounds at its injection, until the
word is written again (configuration write or port write-back) or injected
once more. A single-bit error counts one in bits 31:0 at its first visit and
is gone, and a double-bit error counts one in bits 63:32 at every visit. Two
injections into one word combine by their flipped bits, so two single-bit
errors make a double-bit one. When the bounds leave open whether a visit
has happened, a read of the count fails the case with the word named, and so
does a read of IRQ_CAUSE when the uncorrectable count is open. For example,
a single-bit error in word 10 of connection 3 (visit 43) and an enable
followed by ``wait 4000`` (32 us) gives at least 44 visits, so the read shows
1, while ``wait 3500`` leaves 39 to 47 visits and the case fails.
IRQ_CAUSE bit 1 is set when the uncorrectable count has grown since the
host last cleared the bit. A store reset sets the counts to zero without
setting it, and a core reset keeps a bit already set, because IRQ_CAUSE
sits on the host side. The ports' ECC_ERROR checks count nothing.

Test cases
----------

``tests/cases/generate.py`` writes every ``.case`` file and ``cases.tsv``.
The generated files are committed, and the test suite checks that running
the generator again gives the same files. The ``smoke`` set is meant for
CI, with a few kilobytes per case, short MSS and short maximum records so
that straddling happens early. The ``full`` set holds the long line-rate runs
with 4 KB and 128 KB reads. Each row of ``cases.tsv`` gives the purpose.
The generator puts ``deliver=0`` on every START whose PDU the case stops
from arriving whole, so that the receiver model knows which PDUs to expect.
A START behind a write racing its OPEN has none, because the receiver takes
that write's outcome from the capture (verification document, Configuration
writes racing an OPEN).

Tests
-----

``model/tests`` holds the pytest suite, with its common code in
``modeltest.py``. It needs pytest and, for the cross-checks only, the
cryptography package. The whole suite takes about 30 s, most of it in the
full-size cases. ``tests/fixtures`` holds the published vectors, one file
per source, with the citation on every line.

============================  =================================================
File                          Checks
============================  =================================================
``test_model_primitives.py``  AES-128, GHASH, GCM, CRC32C, CRC-32 and checksum
                              vectors, 40 random AES-GCM cross-checks against
                              the cryptography package
``test_model_port.py``        hand-computed port cases: record cut at M, N
                              descriptor commit, acknowledgment offsets, PSH
                              and sequence wrap, digests, retransmit ranges,
                              padding, check order, burst mismatch cut,
                              credits, drops, RESUME, ECC errors, stimulus
                              lines
``test_model_compare.py``     exact match, field names in the diff, missing
                              and unparsed input, windows, credit updates
``test_model_parity.py``      reads lost to parity events, the host reset
                              after ``parity_up``, sequences the testbench
                              can't carry out
``test_model_race.py``        writes racing an OPEN: both outcomes match, a
                              refused completion over a record under the new
                              key fails and so does the reverse, other statuses,
                              missing completions and unplaceable writes fail.
                              VID and MSS writes placed before and after the
                              OPEN's read, OPEN statuses that neither order
                              gives, a write applied after a refused one, writes
                              behind an OPEN its own checks refused
``test_model_tags.py``        a tagged one-byte segment typed in by hand with
                              both checksums worked out, words 4 and 6 from the
                              case keys, TOS without ECN, tag shift, priority
                              tag, padding of 1 to 6 byte segments, retransmit
                              headers, BAD_VLAN and its order, OPEN's ECC words,
                              RAW limits and RAW_UNTAGGED, tagged received frames
``test_model_drop.py``        drops behind a flushed run: each outcome matches
                              only its own capture, a refused ACK changes
                              nothing, other RESUME statuses, missing
                              completions, an open connection whose data the
                              drop refused and ACKs refused without a drop fail
``test_model_management.py``  silent PHYs: drop, POLL_LOSSES, link back, host
                              access, management reset and lock loss; flash
                              starts and words in a management reset's window
``test_model_control.py``     the specification's close_notify and KeyUpdate
                              examples opened with the cryptography package,
                              alert refusals, RETX of both generations and the
                              release, slot writes and ``SLOT_BINDING``, slot and
                              BAD_CONTROL codes, the record limit, resets aimed
                              at each exchange step, switch races in the second
                              run, case syntax errors
``test_model_scrubber.py``    the specification's example, reads the bounds
                              can't decide, passes, corrected errors once,
                              rewrites, combined injections, resets and
                              IRQ_CAUSE bit 1
``test_model_cases.py``       generated files current, every case runs, every
                              frame has a correct FCS, IPv4 and TCP checksum,
                              and the model's own output passes the comparison
============================  =================================================

Every comparison in the suite goes through one function. With
``NICMODEL_TEST_BAD=1`` that function corrupts each reference value before it
compares, and every test must then fail. This shows that no test passes
whatever its input.
