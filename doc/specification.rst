Specification
=============

The image takes NVMe/TCP transmit work off a storage target's host SoC. The
host posts descriptors and plaintext for each connection over a 64-bit bus.
For each of four gigabit ports the image builds the NVMe/TCP PDUs with their
CRC32C digests, packs the PDU byte stream into TLS 1.3 application-data
records under AES-128-GCM, cuts the records into TCP/IPv4 segments with their
checksums and sends the frames over RGMII. Received frames go to the host
unchanged. The host's TCP stack keeps every acknowledgment, timer and
retransmit decision, so the image holds only what it needs to frame, encrypt
and number the bytes.

The formats seen at the pins and registers are in the interface document.
This document says what the image does with them, and the wire stream it
produces is a pure function of the order in which the host posts
descriptors. The reference model in ``model/`` computes that function.

Transmit path
-------------

Every port has its own pipeline in the 93.75 MHz core domain, fed from two
host-domain queues and feeding a frame buffer in the 125 MHz transmit domain.

===================  =======  ================================================
Unit                 Width    Job
===================  =======  ================================================
Descriptor queue     64 bit   host-to-core crossing, 128 descriptors
Staging FIFO         64 bit   host-to-core crossing, 2,048 beats (16 KB)
                              and one register in front
Sequencer            --       takes descriptors in order, reads and writes the
                              connection's context, decides record lengths,
                              issues completions
PDU builder          32 bit   PDU headers, header digest, data, data digest
Record packer        32 bit   record header, inner content type, tag slot
AES-GCM              128 bit  CTR keystream and GHASH, fills the tag slot
Segmenter            32 bit   cuts segments at MSS, Ethernet, IPv4 and TCP
                              headers and checksums
Segment buffer       32/8     core-to-transmit crossing by whole frames
TX MAC               8 bit    preamble, FCS, gap, RGMII output
===================  =======  ================================================

Runs
~~~~

A port takes its descriptors strictly in queue order. A run is a maximal
sequence of consecutive accepted data descriptors (START and CONT) and
CONTROL descriptors of one connection on one port. A run ends after a data
descriptor with the flush flag, after a CONTROL that carries the flush flag,
is an alert or switches the key, and before any of the following: a data
descriptor or CONTROL of another connection, an OPEN, CLOSE, RESUME, RETX or
RAW descriptor of any connection, or a descriptor other than an ACK that
fails its checks. An ACK
never ends a run, whether it passes its checks or fails them. A failing
ACK completes with its own error code and, where the interface document's
error table says so, fails its own connection. When that is the run's own
connection, the run's next data descriptor fails with CONN_FAILED and the
run ends before it. When no descriptor follows and no flush was given, the
port waits, so the host sets the flush flag on the last descriptor it has
for a connection.

A RETX descriptor is a run of its own, and so is a RAW descriptor. Runs leave
the port in queue order, and the frames of one run are never interleaved with
those of another.

PDUs
~~~~

Each START descriptor begins a PDU with a 24-byte header: an 8-byte common
header followed by the 16 PSH bytes copied from the descriptor. The common
header is filled in as follows, with the multi-byte fields little-endian as
NVMe/TCP requires.

=======  ========  ==========================================================
Byte     Field     Value
=======  ========  ==========================================================
0        PDU-type  from the descriptor
1        FLAGS     descriptor flags with bit 0 (HDGSTF) set to the header
                   digest enable and bit 1 (DDGSTF) set when the data digest
                   is enabled and DATAL is not zero
2        HLEN      24
3        PDO       0 when DATAL is zero, else 24 plus 4 with a header digest
4-7      PLEN      24 + 4 (header digest) + DATAL + 4 (data digest)
=======  ========  ==========================================================

The PDU stream of a START descriptor is the header, the header digest when
enabled, and its ``bytes`` data bytes. A CONT descriptor adds its ``bytes``
data bytes. The descriptor that carries the last data byte of a PDU also
adds the data digest when it is enabled. A PDU with DATAL zero is complete in
its START descriptor and has no data digest.

Both digests are CRC32C (polynomial 0x1EDC6F41, reflected, initial value and
final xor 0xFFFFFFFF), sent least significant byte first. The header digest
covers the 24 header bytes and the data digest all DATAL data bytes of the
PDU, across descriptors and runs. Between descriptors the CRC register,
before the final xor, and the data bytes left are kept in context word 10.

Records
~~~~~~~

A run's PDU stream is cut into TLS 1.3 application-data records. A record of
content length L has the wire form

=========================  ================================================
Bytes                      Contents
=========================  ================================================
0-4                        0x17 0x03 0x03 and (L + 17) big-endian
5 to L + 5                 AES-128-GCM ciphertext of the L content bytes
                           followed by the inner content type (0x17, or
                           that of a control record)
L + 6 to L + 21            authentication tag
=========================  ================================================

so it takes L + 22 bytes on the wire. The five header bytes are the
additional authenticated data. The nonce is the connection's static IV xor
the 64-bit record sequence number, right-aligned in 12 bytes, as in TLS 1.3.

Record lengths are decided by the sequencer from the descriptors alone,
before any of the record's plaintext is read. It keeps the open record's
length b and the number d of descriptors that have put at least one byte
into it, and treats each accepted data descriptor as follows, with M the
connection's maximum record content length and N = 32.

1. The descriptor's PDU stream bytes are added to the open record. Whenever b
   reaches M, the record is committed with length M and a new one is opened.
2. If the run ends after this descriptor, an open record with b > 0 is
   committed.
3. Otherwise, if d has reached N, the open record is committed.

N is below the queue depth of 128, so a queue full of small descriptors
still commits a record and drains. For example, a run of one START with
DATAL 4,096, header and data digests on and M = 16,384 gives one record of
24 + 4 + 4,096 + 4 = 4,128 content bytes, 4,150 bytes on the wire.

When a record commits, the sequencer writes the next sequence number to word
8 and the advanced snd_nxt to word 9 before any of its bytes enters the
cipher. A record completion follows once the segment that holds the
record's last wire byte has been committed to the segment buffer, or once
the record has been abandoned. A record reported without the abandoned flag
therefore lies whole in committed segments, which the MAC sends even across
a port drop. A record that has been started is never renumbered, so a
(key, nonce) pair never covers two different plaintexts.

Segments
~~~~~~~~

The records of a run, in order, form the run's wire stream. It is cut into
TCP payloads of exactly MSS bytes, counted from the start of the run, and the
last payload ends with the run. While the run waits for a descriptor, the
last four bytes of its latest record (the last four of its tag) wait until
its next record commits or the run ends, and so does a segment that holds
any of them. A segment whose bytes all lie before them leaves during the
wait. Segment boundaries are independent of record boundaries, so a record,
its header or its tag may straddle segments.

Each segment is sent in one Ethernet II frame with a 20-byte IPv4 header and
a 20-byte TCP header without options. When the connection's tag present bit
is set (word 6 bit 23), an 802.1Q tag follows the source MAC, so the headers
take 58 bytes instead of 54.

=========================  ================================================
Field                      Value
=========================  ================================================
Destination MAC            word 4
Source MAC                 PORT_MAC register of the port, as the run
                           took it when it began
TPID, TCI (tagged only)    0x8100, word 4 bits 15:0
EtherType                  0x0800
IPv4 version, IHL          0x45
DSCP, ECN                  word 6 bits 31:26, and 0 (Not-ECT)
Total length               40 + payload
Identification             0
Flags, fragment offset     0x4000 (don't fragment)
TTL                        64
Protocol                   6
Header checksum            RFC 791 one's complement
Source, destination        word 5
TCP ports                  word 6
Sequence number            snd_nxt at the run's start + offset of the
                           payload's first byte in the run
Ack number, window         word 7 as it stands for this segment, see below
Data offset                5
Flags                      ACK (0x10), and PSH (0x08) on the run's last
                           segment
Checksum                   RFC 793 one's complement over the pseudo-header,
                           the TCP header and the payload
Urgent pointer             0
=========================  ================================================

A frame shorter than 60 bytes is padded with zeros to 60 before the FCS.
The padding is not counted in the IPv4 total length. The rule is the same
for tagged frames, because IEEE 802.3 lets a tagged frame carry 42 bytes of
client data, so a tagged segment of 1 payload byte leaves as 59 bytes plus
one of padding. The MSS stays at most 1,460 and the IPv4 packet at most
1,500 bytes, so a tagged frame is at most 1,522 bytes with its FCS, inside
a 2,048-byte slot of the segment buffer.

The payload of a tagged frame starts at byte 58 of its slot instead of 54,
which is the same 2-byte offset within a 32-bit word, so the payload path
and the checksum byte lanes are those of an untagged frame. Only the
payload's first slot word and the header's word count depend on the run's
tag bit. The TOS byte enters the IPv4 header checksum when the segmenter
takes the run entry, so the header word path gains one word and a select
bit but no adder. The TCP checksum does not cover the tag or the TOS byte,
and the FCS covers both. A retransmit reads the same words as the first
transmission, so it carries the same tag and TOS byte.

Acknowledgments
~~~~~~~~~~~~~~~

An ACK descriptor writes word 7 of its connection and applies at its place
in the queue. For the connection's run in progress, or the next run if none
is in progress, let E be the run offset, in wire bytes, just past what the
data descriptors taken before the ACK have fixed: past their last PDU stream
byte while the open record holds bytes, or past the tag of the last record
when their last byte closed it (E is 0 if none were taken). The second case
matters because a closed record's type byte and tag can leave before the ACK
is taken. Every segment of that run whose payload starts at an offset of E or
more carries the new values, and the segments before it carry the old ones.
Later runs carry the latest values. An ACK for another connection than the
run's own does not change the run.

Completions
~~~~~~~~~~~

A data descriptor's completion reports snd_nxt after the records that commit
before the run's next data descriptor is taken, including a record that the
run's end commits. It also carries the builder's digests, so it leaves only
once the builder has passed the descriptor's bytes. While the open record
still holds bytes of the run's latest data descriptor, the port can't know
snd_nxt yet, so that descriptor's completion is held until two things have
happened. The next data descriptor of the run or a CONTROL of its connection
has been taken, or the run has ended, and the record that holds the
descriptor's last bytes has committed (at M, at the N-th contributor, before
a CONTROL's record, or at the run's end). An ACK is never held, whether it
passes its checks or fails them. It is completed at once, ahead of the
completion of every data descriptor whose bytes the open record holds, and a
passing ACK reports snd_nxt as it found it, without the open record. A run
without flush can therefore take any number of ACKs, of its own connection or
another, without filling the completion queue, however many data descriptors
its open record holds.

For example, a START without flush, two ACKs and a CONT with flush complete
in the order ACK, ACK, START, CONT. A START without flush, an ACK and a CONT
without flush complete the ACK only, and the START stays held until the
record that holds its last bytes commits. A START and a CONT without flush,
400 ACKs and a CONT with flush complete as the 400 ACKs, then the START and
the two CONTs, because the open record holds bytes of both. An ACK taken
after a data descriptor that closed its record exactly (by reaching M or by
the N-th contributor) holds nothing back and completes in queue order. The
formats and the order rules
of all completion kinds are in the interface document.

Retransmits
~~~~~~~~~~~

A RETX descriptor carries one record's content, its sequence number, its
first TCP sequence number and the key generation it was sent under, and the
wire byte range [first, end) to send, with 0 <= first < end <= L + 22. The
image rebuilds the record's wire form exactly, with the nonce of the given
sequence number, and sends only the requested range, cut every MSS bytes from
first, with the TCP sequence number of the record's first byte plus the
offset. The last segment has PSH. A RETX writes nothing back to the context.
Acknowledgment and window come from word 7.

Only a range that reaches the tag needs the whole record encrypted, because
the tag covers every ciphertext block. A range that ends before the tag
(end <= L + 6) is served from the cipher blocks it touches. The counter
starts at the block that holds the range's first ciphertext byte, block
(first - 5) / 16 rounded down, or block 0 when first lies in the header, and
stops after the block that holds the range's last byte. GHASH and E(K, J0)
are skipped. The PDU builder drops the plaintext outside those blocks at the
staging width, one 8-byte beat per cycle, which works because a block
boundary is always a beat boundary. The wire bytes are the same as from a
full re-encryption. For example, with L = 16,362 and the range [8,192,
9,652), the cipher runs blocks 511 to 602, 92 of the record's 1,023, and the
builder drops 1,022 beats before them and 840 after.

Control records
~~~~~~~~~~~~~~~

A CONTROL descriptor asks for one TLS control record in the connection's
stream: a close_notify or other alert (inner content type 21) or a
handshake message such as a KeyUpdate (22). Its burst carries the record's
content, and the sequencer takes it like a START with a burst of its own.
The record's length is the descriptor's byte count, known when the
descriptor is taken, so the record-length decision gains no late input.

When a CONTROL passes its checks, the sequencer first ends the connection's
open data record as a flush would: a record that holds bytes is committed,
and the completion that it held is sent. The control record then follows as
a record of its own, with the content and its inner content type byte,
sealed under the connection's key with the next TLS sequence number, placed
at snd_nxt and cut into segments like any record. Its record completion
carries the CONTROL's descriptor sequence number and its type, and the
CONTROL's own completion follows the released one, with the snd_nxt past
the control record. The control content is not part of the PDU stream. A
PDU in progress stays in progress, its data digest runs on across the
control record, and the next data descriptor puts its bytes into a new
record, so a PDU may straddle a control record. The count d of the next
record starts from zero.

The run ends after an alert, after a switching CONTROL and after a CONTROL
with the flush flag. Otherwise the run goes on, and data descriptors and
further CONTROLs of the connection may follow. For an ACK inside the run,
the control record counts like a record closed exactly, so E lies past its
tag.

The commit of an alert also sets the alert-sent bit of word 9, written with
the words of that commit. From then on START, CONT and CONTROL fail with
ALERT_SENT, while ACK, RETX, RESUME and CLOSE are taken as usual. A drop and
RESUME keep the bit, so after a drop that abandoned the alert or the records
before it, the host resumes the connection and retransmits those records
with RETX, alert included, and a START still fails. Only CLOSE, and the
OPEN that may follow it, clear the bit.

For example, a connection with M = 1,000 and both digests on, opened at
snd_nxt S, that sends a START of a 1,500-byte C2HData PDU without flush and
then a close_notify commits records 0 and 1 with 1,000 and 532 content
bytes, then the alert as record 2 of 2 content bytes (24 bytes on the wire)
at S + 1,576. The START completes first with snd_nxt S + 1,576, and the
CONTROL then with S + 1,600.

Key switch
~~~~~~~~~~

A CONTROL of type 22 with the switch flag changes the connection's key at
its record. The record itself, normally a KeyUpdate, is sealed under the old
key, and every later record under the key of the named slot, from TLS
sequence number 0 on. The switch has three parts: the slot check when the
CONTROL is taken, the exchange when its record commits, and the release
once the old key is no longer needed.

The slot check runs with the descriptor's other checks, before anything of
the CONTROL is committed. It fails the CONTROL with SLOT_HELD while the
connection still holds a slot, with SLOT_ECC when a word of the slot has an
uncorrectable error, with SLOT_EMPTY when the slot is not loaded and with
SLOT_BOUND when it is bound. Each of these fails the connection, ends the
run before the CONTROL like any failing descriptor, and leaves the slot as
it was, so no KeyUpdate reaches the wire.

When the check passes, the open data record commits as for any CONTROL.
The KeyUpdate's commit then carries the exchange in place of the plain
write of words 8 and 9, and the store performs it as one locked step. The
sequencer hands the KeyUpdate to the packer only when the store reports the
exchange complete, so none of its bytes enters the cipher before the
context holds the new key. The exchange first reads the slot and the
connection's words 0 to 3 and 9, and fails without writing anything when
the slot is no longer loaded (SLOT_EMPTY or SLOT_BOUND, after a write or
another port's switch since the check) or a word has an uncorrectable error
(SLOT_ECC, or ECC_ERROR for the connection's words). The CONTROL then fails
and its KeyUpdate is not sealed. It is not committed either, so it uses no
sequence number and gets no record completion. Otherwise it writes, in this order:

====  ==============================================  ===================================
Step  Write                                           A cut after this step leaves
====  ==============================================  ===================================
1     word 9: snd_nxt past the KeyUpdate, old         the mark, so every later descriptor
      generation, slot fields, switching mark set     but CLOSE fails with EXCHANGE_CUT
2     slot word 3: bytes 8 to 11 of the old IV,       a slot that no other switch can take
      bound, connection, old generation
3     slot words 0 to 2: old key and IV               the same
4     words 0 to 2, and word 3 bits 63:32: new key    the same
      and IV, the rest of word 3 unchanged
5     word 8: 0                                       the same
6     word 9: mark clear, generation + 1              the switch, complete
====  ==============================================  ===================================

The writes are whole words, and only a loss of PLL lock can cut the step.
A drop waits for the port's context channel to drain and for every response
the port expects, the exchange's report included. An SoC or core reset
drops every port in the same way and resets the store's pipeline only while
all four ports are held (clock and reset plan, Resets), and an injection or
scrubber step waits for the lock. A cut before step 1 has landed leaves the old key and sequence number,
and the KeyUpdate, which never entered the cipher, is not on the wire. A cut
after step 6 leaves the new key at sequence 0, and the KeyUpdate, sealed
under the old key at a sequence number that the old key never uses again,
is on the wire or abandoned. A cut in between leaves the mark, and the
connection fails at its next descriptor. Its KeyUpdate was never sealed
either, and its words may hold parts of both keys, so the host closes it
and opens it again only after writing a new key. Step 2 comes before the
new key is copied anywhere, so a slot whose key has reached a connection is
bound and never loaded, and no two connections can take the same key from
it. So no key and sequence number pair is ever sealed twice with different
content.

Words 8 and 9 keep a single writer, the port, and the exchange is its
write-back. While an exchange is outstanding, the sequencer's copy of word 9
carries the mark, and it takes the final word only from the store's report,
so no write of the port can clear the mark of an exchange that has not
reported.

After a lock loss during a switch, the host learns the outcome from the
connection's next completion that reports a key generation (a RESUME with
status 0, or an ACK): the old generation means the switch did not happen
and the CONTROL can be posted again, the new generation means it is
complete and the KeyUpdate is retransmitted as a record of the previous
generation, and EXCHANGE_CUT means it was cut. An SoC or core reset that
comes during the exchange finds it complete, because the port drains first,
and the connection's KeyUpdate is then abandoned with the port's drop like
any record.

The sequencer takes no further descriptor while its exchange is
outstanding. The switching CONTROL ends its run, and the next data
descriptor starts a new run, which loads the new key and sequence number like any run start.
The CONTROL's completion reports the new generation.

A drop never cuts the exchange, because the sequencer finishes the
descriptor it is working on. A drop before the CONTROL is taken completes
it with PORT_DOWN and changes nothing. A drop after its commit abandons the
KeyUpdate like any record: its record completion reports it abandoned, with
the old generation and type 22. Whether the connection goes port down
depends, as for any flushed run, on whether the sequencer had ended the run
when the drop came, and the RESUME's status tells (0 or NOT_PORT_DOWN).
Either way the connection keeps the new generation and the slot, and the
host retransmits the KeyUpdate with a RETX of the previous generation. Like
a data descriptor taken before the drop, a CONTROL whose record has
committed completes with status 0 and the new generation, also when the
drop finds its burst not yet consumed. So its completion, the KeyUpdate's
record completion and the generation that the RESUME reports all tell that
the switch happened.

A RETX whose key generation is one below the connection's (modulo 256)
while the connection holds a slot is a RETX of the previous generation. It
reads the key and IV from the slot at its run start and fails with SLOT_ECC
on an uncorrectable error in the slot. Without such an error it fails with
STALE_GENERATION when the slot's word 3 does not name the connection and
that generation as bound, which can only follow a cut switch. Any other generation but the
connection's own fails with STALE_GENERATION, as before.

The slot is released in order with the connection's descriptors, by an ACK
with the release flag, which the host posts once every record of the
previous generation is acknowledged, and by CLOSE. A register write could
overtake a RETX still queued behind a long run, so there is none. A release
clears word 9's slot fields and empties the slot if it is bound to the
connection, and it leaves a slot bound to another connection alone (only a
cut switch leaves word 9 naming such a slot). An ACK without a slot ignores
the flag. After the release a RETX of the previous generation fails with
STALE_GENERATION.

Sixty-four slots serve 1,024 connections because a slot is bound only from
a switch until the old generation's records are acknowledged, normally a
few round trips. A host that finds no loaded slot falls back to sealing the
KeyUpdate itself (interface document, Control records).

Record limit
~~~~~~~~~~~~

Every record completion carries the key update due flag when its TLS
sequence number is at least ``RECORD_LIMIT`` (2^24 after reset), so the
host learns in time to switch. AES-GCM allows 2^24.5 full-size records
under one key (RFC 8446, section 5.5), and the image enforces that. A START
or CONT that would put a byte into an application-data record with TLS
sequence number 23,726,566 (the first above 2^24.5) or more fails with
RECORD_LIMIT, and the connection fails before any byte of that record is
committed. The sequencer finds this at the take from the open record's
fill, M, the sequence number and the descriptor's stream length. The run
ends before the descriptor, and its open record, which has a lower number,
commits as usual. CONTROL and RETX are exempt, so the KeyUpdate that the
flag asks for can always be sent.

For example, after an OPEN at TLS sequence 23,726,565 with M = 1,000 and
both digests on, a START of 900 data bytes (932 stream bytes) passes and
its flush commits record 23,726,565, and a following START fails with
RECORD_LIMIT. A START of 1,500 bytes in its place would also fail, because
its last 532 bytes would reach record 23,726,566.

Cost
~~~~

The host interface gains the CONTROL kind and the slot and limit registers,
the context store the slot array, its checks and the exchange, the
sequencer the CONTROL path and the limit check, the packer a type byte from
the record's entry and the completion unit two fields. The slot array is 64
slots of four 72-bit words, 18,432 bits. It takes two EBRs (198 of 208) and
not one, because a single EBR writes at most 36 bits a cycle and a slot word
must be written whole (Context store). Out of context the store grows by
1,414 LUTs and 769 flip-flops (commit c07d0be against the release 1.2 RTL)
and each port by about 1,050 LUTs, most of them the sequencer's new checks
and the record limit's exact path. The whole image grows from 73,232 to
79,152 TRELLIS_COMB (run P of release 1.2 against run R of release 1.3), 95 %
of the device, where the plan expected 1,000 to 2,000 LUTs.
The AES-GCM engine is unchanged, because it loads a key for every run
already. A KeyUpdate record takes the engine for E(K, J0) and one counter
block, about 21 core cycles, and the run that follows a switch loads its
key again, about 110 cycles, against the 20 core cycles that its 27 bytes
take on the wire. One switch in the life of a key costs a port about 1.4 us.

Raw frames
~~~~~~~~~~

A RAW descriptor's burst is a complete Ethernet frame without FCS, 14 to
1,518 bytes, with or without an 802.1Q tag. It is sent unchanged, padded to
60 bytes if shorter, with its FCS, between the runs before and after it. A
frame longer than 1,514 bytes must carry TPID 0x8100 at bytes 12 and 13. One
that doesn't is refused like a burst that disagrees with its descriptor
(`Burst mismatch`_), with RAW_UNTAGGED, and none of it reaches the wire.

Open, close and resume
~~~~~~~~~~~~~~~~~~~~~~

===========  ==================  ==============================================
Descriptor   Allowed from        Effect
===========  ==================  ==============================================
OPEN         closed              words 7 to 10 from the descriptor, state
                                 open, error code 0, key generation + 1,
                                 PDU state idle, alert-sent bit, slot fields
                                 and switching mark clear
CLOSE        open, failed,       state closed, PDU state idle, alert-sent
             port down           bit and switching mark clear, key slot
                                 released
RESUME       port down           state open, PDU state from the descriptor,
                                 sequence number, snd_nxt, key generation,
                                 alert-sent bit and key slot kept
===========  ==================  ==============================================

OPEN also checks that M is 1 to 16,384 and MSS 1 to 1,460 (BAD_CONFIG),
and that a present 802.1Q tag does not carry VID 0xFFF (BAD_VLAN). The
same checks run again on the words loaded at every run start, data run or
RETX, after the ECC check. A configuration write that raced an OPEN can be
applied after the OPEN read its words and before its write-back, while the
connection is still closed, and only the run-start check sees it. A
failing run-start check is handled like an uncorrectable error in the run's
words: the descriptor gets BAD_CONFIG or BAD_VLAN, the connection fails
with that code, and nothing of the run is sent. The
host writes a connection's configuration, key included, only while it is
closed. It changes the key of an open connection by a key switch (`Key
switch`_), or, when no key slot is free, by draining, closing, writing the
new key and opening at sequence 0.

Burst mismatch
~~~~~~~~~~~~~~

When a START, CONT, CONTROL, RETX or RAW descriptor's burst header disagrees with it
in byte count or connection, the builder learns of it only when the burst
header reaches the front of the staging FIFO. The descriptor's record has
already been committed by then and may have been partly sent. The image
never sends a valid tag for data the host did not supply, so it abandons the
record.

1. The run's wire stream is cut at the offset P where the failing
   descriptor's PDU stream bytes would have begun. Segments that end at or
   before P have been sent and stand. The segment that holds P, if it started
   before P, is dropped, and nothing of the run from P on is sent.
2. Record lengths and sequence numbers stay as the descriptors decided them,
   because the sequencer may have taken the rest of the run before the
   builder found the mismatch. The run goes on to its normal end, its later
   descriptors count toward its records but send nothing. Every record
   whose wire bytes reach past P is reported with the abandoned flag, and so
   is a record that ends before P in the segment that step 1 drops, because
   its end never reaches the wire. The segmenter starts no further run until
   such records have been reported.
3. The descriptor is completed with BURST_MISMATCH and the later descriptors
   of the run with CONN_FAILED. When the run ends the connection goes to the
   failed state with BURST_MISMATCH.
4. Every burst of the run from the failing one on is discarded by its
   header's payload beat count, and the port goes on with the next
   descriptor.

The peer never gets the abandoned record's tag, so it can't accept any byte
of it.

Descriptor checks
~~~~~~~~~~~~~~~~~

The checks and their order are in the interface document's error table. A
START whose ``bytes`` exceed DATAL, or a CONT whose ``bytes`` exceed the data
bytes left, fails with BAD_LENGTH. A START or CONT with zero bytes and
nothing else to add (a CONT of 0 bytes) fails with BAD_LENGTH. A CONT of 1
to 4,096 bytes with no PDU in progress fails with PDU_SEQUENCE, because
BAD_LENGTH compares it with the data bytes left only while a PDU is in
progress. A descriptor that fails ends the run before it, unless it is an ACK (see `Runs`_). The
records already committed from earlier descriptors are finished normally.

A CLOSE is the only way back for a connection whose word 3 or 9 has an
uncorrectable error, because the store accepts configuration writes only
while word 9 reads closed and without error. So a CLOSE is never failed with
ECC_ERROR, and with such an error it also skips the two checks that read
those words (WRONG_PORT and NOT_OPEN). It writes word 9 back from the fields
it read, with the state closed (interface document, Error codes). The store
encodes both words that the CLOSE writes afresh, so the scrubber and later
reads find words 9 and 10 clean.

Context store
-------------

The store holds 1,024 connections of eleven words and 64 key slots of four
words. It sits in the core domain with one read port and one write port and
serves five requesters (the four ports and the configuration path) through a
round-robin arbiter, with three register stages in each channel direction.
Requests of one requester are served in order, and a read returns every write
granted before it. A port issues the next run's reads after it has issued the
previous run's write-backs into the same in-order channel, so no bypass is
needed. Every descriptor, not only the first of a run, waits until the store
has finished as many configuration writes as its stamp says, because an OPEN
that overtook a key write would open the connection on the old key. Every
finished configuration write counts, refused ones included, so a refused
write can't leave the ports waiting for a count that never comes. The arbiter
grants at most one request a cycle, so the EBR never sees a read and a write
of one address in the same cycle. It makes its round-robin choice a cycle
ahead from the registered requests, and the requester it grants in a cycle
is left out of the next choice, because that requester's next request is not
known yet. So different requesters are served back to back and one
requester at most every other cycle, which keeps every port at line rate in
the full set.

Every request passes one pipeline: issue, encode, EBR array, EBR output
register, word select, syndrome and correction. A read's response leaves the
store 7 cycles after its grant. A read reads one address of all eleven word
banks and of the slot array. The word select stage keeps the word asked for
among the eleven banks, and the choice between that word and the slot
array's is made at the syndrome stage, which keeps the slot array's two EBRs
off the word select.

Key slots
~~~~~~~~~

The key slots are a twelfth bank of the same pipeline, 256 words of 72 bits
at address 4 × slot + word, held in two EBRs. Each EBR is used as 512 × 36
with its upper half empty, and together they read or write a whole slot word
in one cycle like a context word bank. One EBR would hold the 18,432 bits,
but its 36-bit ports would need two cycles for every slot word. A write could
then be cut between its two halves by a lock loss, which the key switch
excludes (Key switch), and every slot access would hold the arbiter for a
second cycle. A word of zeros has zero check bits, so the slots read as empty
and clean after configuration.

A port sends four kinds of request, named in the operation field of its
request channel:

==============  ====  ================================  ==================================
Operation       Code  Fields                            Store action and answer
==============  ====  ================================  ==================================
CTX_WORD        0     connection, word, write, data     reads the word, or writes words 7
                                                        to 10; a read is answered with
                                                        the corrected word
CTX_SLOT_READ   1     slot in connection bits 5:0,      reads the slot word and answers
                      word in bits 1:0                  with the corrected word
CTX_EXCHANGE    2     connection, final word 9 in the   the key switch as one locked
                      data, slot in data bits 5:0       step, answered with a status
CTX_RELEASE     3     connection, slot in data bits     empties the slot if it is bound
                      5:0                               to the connection, no answer
==============  ====  ================================  ==================================

Every answer carries the uncorrectable flag, which is set only for a read.
The slot check of a switching CONTROL and the key read of a RETX of the
previous generation are slot reads. A slot write from the configuration
path is a locked read-check-write of the slot's word 3. It is refused while
the slot is bound. A write of word 0, 1 or 2 first writes word 3 as empty,
keeping its bits 63:32 and setting the word's written bit in bits 2:0, and
then its own word in the next cycle, so a cut between the two leaves an empty
slot and never a loaded one with half a key. A write of word 3 is accepted
only with all three written bits set. It takes bits 63:32 from the host and
writes the state as loaded with the other fields clear.

The exchange reads the connection's words 3, 0, 1 and 2, slot words 0 to 3
and word 9, one a cycle from its grant, which is the order in which its
writes use them, and decides as the last read reaches the correction stage,
15 cycles after the grant. It fails with ECC_ERROR, SLOT_ECC, SLOT_EMPTY or
SLOT_BOUND, checked in that order as in the descriptor checks, and a slot in
state 3 counts as bound. A failure writes
nothing, and its answer leaves the store 17 cycles after the grant. A pass
writes the eleven words of the key switch's six steps one a cycle: word 9
with the mark, slot word 3, slot words 0 to 2, connection words 0 to 3, word
8 and word 9 as the port gave it, with the mark cleared. They are issued in
cycles 16 to 26 after the grant, the array takes the last one in cycle 28,
and the answer (status 0) leaves in cycle 30. So a request that the port
sends after the answer reads the new key. A release reads slot word 3 and
writes it as zero (empty) only if it is bound to the connection in the
request. The slot write and the release take word 3's state and connection
as stored even when the word has an uncorrectable error, because nothing
else writes a slot and refusing them would leave the slot unusable. Both
write the word clean.

Every write of a slot's word 3, except an error injection, also writes its
state, connection and generation into a copy of 64 entries in LUT RAM, which
the host reads as ``SLOT_BINDING`` through ``SLOT_SELECT``. A scrubber
correction writes the same fields again, and a slot that an injection has
corrupted shows its last written binding.

Locked steps
~~~~~~~~~~~~

A locked step grants nothing else from its first read until its last write
has been issued, and nothing is chosen in the cycle of its grant:

=============================  =====================  ========================
Step                           Cycles from the grant  Cost ahead of a waiting
                               to the last write      port
=============================  =====================  ========================
port word or slot read         not locked             1
configuration write, slot      7                      9
word 3 write, release
slot write of word 0 to 2      8                      10
exchange                       26 (16 when it fails)  28 (18)
scrubber visit, injection      7                      9, or 8
=============================  =====================  ========================

The cost counts the cycle in which the step is chosen, its grant and the
locked cycles. A port's request costs one cycle, because its grant overlaps
the next choice. A scrubber visit costs nine when it becomes due in a cycle
in which a port is granted, because no choice is made in that cycle. When it
becomes due with no grant in flight, or during another locked step, it is
granted at once or in the first cycle after that step and costs eight.

Wait bound
~~~~~~~~~~

A port waits at the arbiter from the first cycle its request is valid there
(or from the cycle after its previous grant, if the next request is already
waiting) until its grant. Round robin serves each of the other four
requesters at most once ahead of it, the one chosen before the request
arrived included, and the waiting port's own choice adds one cycle, because
the grant follows the choice by a cycle.

Without exchanges, releases and slot writes, a port waits at most 22 cycles:
1 + 3 + 9 + 9 for its own choice, the other three ports, a configuration
write and one scrubber visit. The scrubber comes at most once, because a
wait this short holds one of its 64-cycle periods at most. The bound is
reached when the wait starts in a cycle with no grant chosen for it, so that
the first cycle of the wait is a choice and not another requester's grant.
For example, port 0 is granted alone, its next request is waiting, port 1 is
chosen in the first cycle of the wait, the scrubber becomes due as port 1 is
granted, and ports 2 and 3 and a configuration write follow the scrubber.
The wait stops at 21 in two other cases. A scrubber visit that falls due
with no grant in flight is granted at once and costs eight. A requester
chosen in the cycle of the port's previous grant is granted in the wait's
first cycle, which then does the work of the port's own choice.

With all four ports switching at once, the longest wait comes behind the
port's own exchange. Its next request waits through the exchange's 26
locked cycles, then behind the exchanges of the other three ports (28 each)
and a slot write of word 0 to 2 (10), and its own choice adds one: 26 +
84 + 10 + 1 = 121 cycles. The scrubber becomes due every 64 cycles, so a
wait of 121 + 8k cycles holds k = 3 visits at most (four would need 192
cycles between the first and the last). Every visit falls into a lock or a
grant that makes no choice and costs eight, so the bound is 121 + 24 = 145
cycles. A plain request in place of an exchange would let one visit cost
nine but would take 27 cycles off the wait.

For example, port 0's exchange is granted in cycle 0, with the scrubber due
in the same cycle, and its next request waits from cycle 1:

===========  ===============================================
Cycles       Store
===========  ===============================================
1 to 26      port 0's exchange, locked
27 to 34     scrubber visit due in cycle 0
35 to 62     port 1's exchange, chosen in cycle 35
63 to 90     port 2's exchange, scrubber due in cycle 64
91 to 98     scrubber visit
99 to 126    port 3's exchange
127 to 136   slot write of word 0, scrubber due in cycle 128
137 to 144   scrubber visit
145          port 0 chosen, granted in cycle 146
===========  ===============================================

The port then has waited 145 cycles. Leaving the requester just granted out
of the next choice never delays another requester, because the next one in
round-robin order is chosen in its place. The three register stages of the
port's request channel lie in front of the arbiter, so a request that enters
an empty channel is granted within 148 cycles. An error injection through
ECC_INJECT locks the store like the scrubber and adds nine cycles to every
wait it falls into, which only tests do. The longer bound costs the ports
little, because switches are rare.

Errors and scrubbing
~~~~~~~~~~~~~~~~~~~~

A read corrects a single-bit error on the fly. Only the scrubber writes a
correction back, as one read-correct-write that grants nothing else until
its write is done. A double-bit error in a word that a descriptor's ECC check
covers fails it with ECC_ERROR, except a CLOSE (`Descriptor checks`_),
unless a check ranked before ECC_ERROR in the interface document's error
table already fails on the word as read. For example, when bit 30 or 31 of
word 3 (the port field) is flipped so that it names another port, the
descriptor fails with WRONG_PORT and the connection stays as it was.

The scrubber runs while it is enabled by CONTROL bit 9. Every write of
CONTROL sets the enable to its bit 9, and an SoC reset clears it. It visits
words 0 to 10 of connection 0, then those of connection 1 and so on, and
goes on after connection 1,023 with the 256 words of the key slots, slot 0
word 0 to slot 63 word 3, before it starts over at connection 0. A visit is
due every 64 core cycles (0.683 us) while the enable is set, the first one
as soon as the enable arrives after a store reset, so a pass over the store
(11,520 words) takes 737,280 core cycles (7.86 ms). A visit waits for a
grant already chosen, a locked step in progress and any waiting injection,
and one that waits longer than 64 cycles absorbs the next, so under load the
scrubber can only fall behind that pace. A store reset (SoC or core reset) sends it back to connection 0
word 0, and while disabled it keeps its place.

ECC_COUNT counts only what the scrubber finds (interface document,
Registers). The ports and the configuration path do not count, because how
often they load a word depends on the traffic and not on the errors stored.
A case can therefore predict the count from the errors it injects and the
scrubber's visits. For example, a case that injects a single-bit error into
word 10 of connection 3 and another into word 2 of connection 0, and then
enables the scrubber for the first time since a store reset, reads 2 in bits
31:0 once 44 visits (about 30 us) have passed, provided that nothing writes
either word in between. A double-bit error in one of those words would count
one in bits 63:32 instead, and once more on every pass.

A configuration write is served as a locked read-check-write of word 9. It
is applied only while the connection is closed and only to words 0 to 6,
else it is refused.

Resets and port drop
--------------------

A port drop resets one port's core pipeline, segment buffer, TX MAC and
receive side. The management domain starts it on loss of the port's receive
clock (no edge for 2 us), on link loss (the PHY's interrupt pin, its polled
link status bit, or three MDIO polls in a row that the PHY did not answer),
or on the CONTROL register's drop bit. The host side first refuses the
port's bursts from the next burst header on, so no beat enters a queue whose
reader is in reset, and only then does the reset reach the port. The
sequencer ends the run it holds as a run end would: its open record is
closed at the end of the last descriptor taken and committed. The wire
stream is cut, with the same cut as a burst mismatch, at the first byte not
yet committed to the segment buffer, and every record whose wire bytes reach
past the cut is reported with the abandoned flag. Each connection's
committed stream therefore ends at a descriptor boundary. Every descriptor
still queued is completed with PORT_DOWN, and each open connection named by
the abandoned run or a queued data descriptor moves to the port-down state.
Other ports and every other connection keep running and keep their context.

A START, CONT or CONTROL that the sequencer took before the drop has had
its effect on the stream, because its bytes lie in committed records. It
completes with status 0, and its snd_nxt and key generation are those after
the records committed for it, including the one the drop committed. Its
digests, and flag bits 0 and 1, are zero when its completion had not yet
taken the builder's result at the drop, because the data path's reset
discards that result. The host then takes the digests from its own copy of
the PDU. A RETX or RAW descriptor whose completion still waits
for the data path completes with PORT_DOWN, because it wrote nothing to the
context and is simply posted again. The context of a connection that the
drop set port down holds the next TLS sequence number in word 8 and, in
word 9, snd_nxt past the last committed record. Word 10 is not written at
the drop, because the builder's CRC register is lost with the data path,
and the RESUME sets it.

The protocol models fixed the order of a drop. The host side closes the
port's gate, the port's context channel drains into the store, any pending
connection failure is written, and the port's reset is held until every
context read it issued has come back. Only then is the port reset, and the
port-down marking is written after the port's last write-back. The gate stays
closed until the host writes a port-up command (CONTROL bits 7:4), which it
does once every descriptor it posted to the port has completed. Every
descriptor whose effect was already applied completes with its own code
(data descriptors and CONTROLs as above, OPEN, CLOSE, RESUME and ACK), and
the rest complete with PORT_DOWN. After the drop report, the first
credit update with zero counts, the host must learn which connections on the
port are port down. Word 9 can't be read over the register bus, so the host
sends RESUME to every connection that had a data descriptor posted since it
last held every completion of the port. A port-down connection is resumed,
and one that the drop did not reach completes the RESUME with NOT_PORT_DOWN
and keeps its context, so the connection is open afterwards either way.

After the port-up the host recovers each connection in this order, in one
stream of descriptors.

1. RESUME with the PDU state at the end of the connection's last descriptor
   that completed with status 0: in D0, the data CRC register before the
   final xor (0xFFFFFFFF when no data byte of the PDU has been sent) and the
   data bytes left.
2. RETX of every record reported abandoned, in sequence number order, each
   with its own sequence number, first TCP sequence number, key generation
   and inner content type, its whole content rebuilt from the descriptors
   whose bytes it holds, and the range [0, L + 22) or the part of it that
   the peer has not acknowledged.
3. The descriptors that completed with PORT_DOWN, posted again, then new
   work. A PDU cut between descriptors goes on with CONT, and one that the
   drop found complete is followed by a new START.

For example, connection A on port 2 is opened at snd_nxt 1,000 and TLS
sequence 0, with M = 100, MSS 1,460 and both digests. A START of a PDU with
DATAL 58 and its 58 bytes (90 stream bytes) and a START of a PDU with DATAL
100 and no data (28 stream bytes) are posted without flush. Record 0 commits
at stream byte 100, byte 10 of the second header, and the run waits. A drop
then commits the other 18 bytes as record 1 (TLS sequence 1, TCP sequence
1,122, 40 wire bytes), and because the run's only segment was still open,
both records are reported abandoned. The first START has completed before
the drop with snd_nxt 1,000, and the second completes with status 0,
snd_nxt 1,162 and no header digest. The host resumes A with CRC register
0xFFFFFFFF and 100 data bytes left, retransmits records 0 and 1, and sends
the PDU's data with a CONT of 100 bytes, which opens record 2 at TCP
sequence 1,162.

As built, a drop runs in four steps, and each step waits for the one before.

1. The host side closes the gate. A descriptor refused there is completed
   with PORT_DOWN by the host side itself, after the port's own completions.
2. The port waits 32 core cycles, so that a descriptor that reached its
   queue before the gate closed is taken in bus order with the drop.
3. The port resets its data path from the PDU builder to the segmenter at
   once. The segment buffer keeps the frames already in it and the MAC sends
   them, so the wire stream is cut at the first byte not yet committed to the
   buffer. A RETX or RAW descriptor whose completion still waits for the
   data path completes with PORT_DOWN, and a START, CONT or CONTROL with
   status 0. Every committed record not yet reported is reported now, with
   the abandoned flag unless the segment that holds its last wire byte is
   already in the segment buffer. The sequencer finishes the descriptor it is working
   on, then commits the open record of the run it holds, as at a run end,
   and marks that run's connection port down if it is open. It marks the
   connection of every data descriptor it takes from the queue from now on
   in the same way and completes that descriptor with PORT_DOWN.
4. Once the sequencer is idle, its context channel and the completion FIFO
   are empty and the segment buffer has been sent, all for 64 cycles, the
   port's reset asserts in every domain. It is held for at least 64 core
   cycles and for as long as the cause lasts (a link that is still down, or a
   receive clock that has not run for 2 us).

A run counts as in flight when the sequencer has not yet ended it at the
drop, which includes a flushed run whose data is still in the cipher. A
drop of a few microseconds therefore sets such a connection port down even
though all its records were committed. Whether a drop catches a run that the
host has already flushed is a matter of timing, and only the completions
tell. As after a burst mismatch, the peer never gets the tag of a record
reported abandoned, so it accepts none of that record's bytes until the host
sends it again with RETX.

An SoC reset (``host_rst_n``) clears the bus interface and register file,
and drops all four ports as above, because a half-received burst in a staging
FIFO would otherwise hand later plaintext to the wrong descriptor. The image
keeps ``hb_ready`` low and sends no credit update until the queues of every
port have been drained, reset and opened again. Only then does ``hb_ready``
rise, and after it each port sends one credit update with its current
counts, so the host never sees a count of a queue from before the reset
(interface document, Credits).

No port accepts a transfer while the logic behind it is in reset. The
table gives what a reset of each clock domain alone does.

============  ==============================================================
Domain reset  Effect
============  ==============================================================
host          bus interface and register file cleared, all ports dropped,
              credits restart at zero, no credit update until ``hb_ready``
              has risen and then one per port with its current counts, no
              port-up command needed
core          every port dropped, context store contents kept
tx (port p)   port p dropped
rx (port p)   receive side of port p cleared, frames in flight lost,
              transmit side untouched
mgmt          MDIO and flash controllers idle, a command in progress cut
              short, monitors and counts of missed polls restart, no port
              dropped by the reset itself, ``POLL_LOSSES`` kept
PLL lock      every domain reset at once without a drop, because the core
              clock may have stopped. Queued descriptors and records in
              flight are lost without completions, the context store
              contents are kept, and the host restarts as after its own
              reset.
============  ==============================================================

Crossing FIFOs are never reset from one side alone. Their reset is a
handshake: the writer stops at a burst boundary, both sides acknowledge, both
pointers clear together, and the FIFO reopens only after both releases have
been synchronized back.

Drain time-out
~~~~~~~~~~~~~~

A drop only resets the port once it has drained, and the drain needs the
host to take the port's completions off the bus. A host that stops granting
the bus would hold the port out of reset for good, and with it a lost link
or receive clock. The drop therefore has a time-out. When the port has not
drained 2^22 core cycles (44.74 ms) after its data path was flushed (step 3
above), the reset goes ahead without it.

The time-out has to be longer than any drain of a host that keeps to the
interface, whatever its grant delays. A port owes at most 400 messages at
the flush: one completion for each of the 128 descriptors its queue holds,
128 entries of its completion queue, 128 record completions in its ledger
and 16 messages in the completion crossing. The descriptors refused at the
gate, up to 128 (interface document, Credits), are not part of the drain.
The host side completes them from its own queue, and only after the port's
queues have been reset, so they can't hold the port out of reset. They
share the port's completion slot in the arbiter and add nothing to a
round. The upstream arbiter serves its 14 sources round robin, so each of
these messages waits for at most one round. A round carries at most four
completions of 3 beats, one configuration completion of 3 beats, four
credit updates of 2 beats, a register read of 2 beats and four received
frames of at most 513 beats (the 4 KB receive FIFO), 2,077 beats in all.
At the interface's limit every tenure of at least 256 beats waits 256
cycles for its grant and about 9 more for the turnaround, so 2,077 beats
take at most 9 tenures of 521 host cycles, 4,689 cycles or 37.5 us. The 400
messages then take at most 15.0 ms, and the 49 us of the segment buffer and
the drop's own steps add little. The time-out leaves a factor of two over
that, and a legitimate drain never reaches it. The refused completions
follow in at most another 4.8 ms (128 rounds) before the gate can open,
which the time-out does not cover and need not.

At the time-out the port's context channel stops taking requests, so a
write is never cut halfway. Once the channel has been empty for 64 core
cycles, every context read the port issued has been answered and the reset
asserts as in step 4, held for at least 64 core cycles and while the cause
lasts. The time-out sets bit 12 + ``p`` of ``IRQ_CAUSE`` and counts in
``DRAIN_TIMEOUTS`` (interface document, Registers). The count keeps its
value through an SoC reset, so a host that comes back from its own reset
can still see that a time-out happened.

The reset throws away whatever the drain had not finished:

* the completions not yet sent on the bus (the port's completion queue, its
  ledger and the completion crossing), descriptor and record completions
  alike,
* the descriptors still in the port's queue, which get no completion at all,
* the port-down marking of connections that the sequencer had not reached,
  and the failure codes it had not yet written.

Context words already written stay as they are, and every write is whole.
A record's sequence number and snd_nxt are written before its first byte
enters the cipher, so the context never falls behind the records that were
started, and no nonce is used twice. Descriptors refused at the gate are
still completed with PORT_DOWN by the host side. An SoC reset held for
longer than the time-out loses the completions of its drained descriptors
in the same way, and the host has no use for them after its own reset.

After the reset the port returns as after any drop: the drop report, the
port-up command, the second credit update. The host gets none of the lost
completions, and no marker stands in for them. It must treat every
descriptor it posted to the port and holds no completion for as failed, and
every connection named by such a descriptor as lost, because the
connection's record sequence number and snd_nxt may have moved past the
last values its completions reported. RESUME can't repair that. The host
closes such a connection with CLOSE, ends the TCP connection on the wire and
opens it again only under a new key. Connections on the port that had no
descriptor outstanding are not affected.

The length is set by the parameter ``DRAIN_TIMEOUT_BITS`` of ``nic_top``,
22 by default, and the time-out is 2 to that power in core cycles. The
top-level testbench runs at about 56 us of simulated time per second
(``smoke_reset_host`` at commit c237dbc), so a time-out at the full length
takes about 800 s. The smoke set may therefore set the parameter to 16
(65,536 core cycles, 699 us), and to no other value, while the full set
runs at the default and holds at least one case that reaches the time-out.
A case whose drop is legitimate must not reach the time-out at either
length. The count, the channel stop and the reset sequence are the same
logic at either width.

Words in flight at a one-sided reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the FIFOs, a few words cross between clock domains one at a time
through a handshake cell: the register values and counters that
``handshake_sync`` carries, the error injection, and the MDIO and flash
commands and results that ``four_phase_sync`` carries. The state of these
handshakes (request, acknowledgment and their synchronizers) is cleared only
by a reset that reaches both sides at once (board reset or PLL lock). A
reset of one side alone never moves the handshake, so a word is never taken
twice and never withdrawn halfway:

* A source reset does not withdraw a word it has already handed to the
  handshake. That word is delivered exactly once, and the source offers its
  next word only after the handshake has returned.
* A destination in reset takes no word. A word that arrives during the
  reset waits and is taken once, after the release. A word taken before the
  reset is never taken again.
* A command crossing is taken only when the unit behind it can start it, so
  commands run in the order written and none overwrites another.

What that means for each word is in the table. An MDIO or flash command
enters its handshake 5 host cycles after the host clock edge that samples
the write's data beat, or later when it waits behind a command from before
an earlier SoC reset. An SoC reset until then finds it still in the register
file, clears it with busy, and it never runs. Within 6 host cycles of that
edge either outcome is free. The MDIO and flash commands
carry a 2-bit tag that their result returns, and the register file accepts
only the result of the command it launched last, so the result of a command
from before an SoC reset never lands on a command written after it. Two bits
are enough because at most three commands of one side are in flight, from
their launch to their result at the register file. The command crossing, the
MDIO master (or the flash controller) and the result crossing hold one each,
because the crossing takes a command only when the master has handed on its
last result. The last launch's tag therefore differs from that of every older
result still on its way.

=====================  ==================  ===========================================  ===========================================
Crossing               Word                Reset of the source side                     Reset of the destination side
=====================  ==================  ===========================================  ===========================================
frames sent x4         level (count),      tx (port drop): the count restarts at        host: ``PORT_COUNT`` reads zero until the
(tx to host)           sent again          zero, which the host sees at most 20 host    next word, at most 20 host cycles after the
                                           cycles after the release                     release
port MAC x4            level (register),   host: the register clears and the core       core: every port is held in reset, and the
(host to core)         sent again          gets zero                                    value is back before any port can start a
                                                                                        run
record limit x4        level (register),   host (SoC): the register returns to 2^24,    core: the ports' input reads zero while
(host to core)         sent again          which reaches the ports at most 0.13 us      every port is held in reset. The value is
                                           after the release                            back at most 0.13 us after the release,
                                                                                        before any port can seal a record
slot select            level (register),   host (SoC): the register clears and the      core: the store's input reads zero (slot 0)
(host to core)         sent again          store gets slot 0                            until the next word, at most 0.13 us after
                                                                                        the release, so ``SLOT_BINDING`` can show
                                                                                        slot 0 for up to 0.25 us and the store's
                                                                                        own delay after the release
slot binding           level (copy),       core: the copy keeps the last word and       host: ``SLOT_BINDING`` reads zero until the
(core to host)         sent again          moves on after the release. The slots        next word, at most 0.12 us after the
                                           keep their contents                          release
ECC counters           level (counts),     core, SoC: the counts restart at zero with   host: ``ECC_COUNT`` and ``ECC_INJECTED``
(core to host)         sent again          the store, except the injection count        read zero until the next word
ECC injection          command             SoC: an injection in the handshake is        SoC or core (the store's reset): it waits
(host to core)                             applied once. Injections still queued in     and is applied once after the release.
                                           the register file are discarded              Injections queued in the store are
                                                                                        discarded. ``ECC_INJECTED`` counts only
                                                                                        those applied
MDIO command x2        command             SoC: a command in the handshake runs once,   mgmt: a command not yet taken runs once
(host to mgmt)                             and its result is ignored. One still in the  after the release. A frame the reset cut
                                           register file is cleared and never runs      reports no answer, and runs no more
MDIO result x2         result              mgmt: a result in the handshake is           SoC: it is delivered after the release and
(mgmt to host)                             delivered. One not yet handed over is        ignored, because busy was cleared
                                           replaced by the reset's no-answer result
flash command          command             SoC: a command in the handshake runs once,   mgmt: a command not yet taken runs once
(host to mgmt)                             and its result is ignored. One still in the  after the release. A command the reset cut
                                           register file is cleared and never runs      reports aborted, and runs no more. A page
                                                                                        program whose words the reset emptied
                                                                                        reports aborted without selecting the flash
flash program words    queue (FIFO)        SoC: the queue and its count clear. A        mgmt: the queue empties. Words written until
(host to mgmt)                             page program running stops at its next       the host sees it close are counted and lost,
                                           word. One that reaches the controller        later ones are dropped until it reopens. A
                                           later finds no words and ends aborted        start with the old count reports aborted
flash result           result              mgmt: a result in the handshake is           SoC: it is delivered after the release and
(mgmt to host)                             delivered. One not yet handed over is        ignored
                                           replaced by the reset's aborted result
poll losses x4         level (toggle)      mgmt: the toggle keeps its level through     SoC: the count and its synchronizer keep
(mgmt to host)                             the reset, so no loss is added or lost       running, and a loss during the reset counts
=====================  ==================  ===========================================  ===========================================

The flash program words and the poll losses do not cross in a handshake
cell. The words go through a FIFO with the reset handshake of every FIFO,
and each loss of a port's polled link flips a toggle that passes a two-flop
synchronizer. They are in the table because a command and a count depend on
them.

For example, a page program whose 32 words are queued can be started in the
few host cycles after a management reset asserts, before ``FLASH_STATUS``
shows the count back at zero. The start carries a count of 32, the reset has
emptied the queue, and busy is set. The command reaches the controller after
the release, waits 640 ns for a word that never comes and completes with
the aborted bit, which clears busy. The flash sees no command, and the host
queues the words again and repeats the start.

An SoC reset that comes while an MDIO read is in the handshake clears busy
at once. The read still runs on the bus. If the host
writes a new command right after the release, that command waits until
the read's frame has ended, and the read's result, which comes back first,
carries the old tag and is dropped. ``MDIO_STATUS`` then shows only the new
command's result. A command written while the previous one still holds the
handshake keeps busy set until it has been handed over, and is never
refused for that reason.

An ECC injection is a test aid, and the host knows whether one was lost by
comparing ``ECC_INJECTED`` with the count of injections it wrote. That
count keeps its value through every reset but the board reset and PLL
lock.

Management and boot
-------------------

The management domain runs MDIO at 2.5 MHz on one bus per side, watches each
port's receive clock and link, sequences the resets and runs the flash
controller. A port's link is up while its PHY interrupt pin is high, the
last answered MDIO poll of its PHY found the link status bit set and the PHY
has not missed three polls in a row since, and a loss of any of them drops
the port. A PHY that stops answering MDIO therefore takes its port down
within 548 us, even when its receive clock keeps running, and each such loss
counts in ``POLL_LOSSES``. The interface document gives the PHY addresses,
the frame timing, the poll period and the bounds of that delay.

The configuration flash is 16 MB (128 Mbit) with 24-bit addresses and holds
three regions.

==================  =====================  ==========================  ===================
Region              Addresses              Contents                    Written by
==================  =====================  ==========================  ===================
golden              0x000000 to 0x3FFFFF   golden image                production only
update              0x400000 to 0xFEFFFF   update image                flash controller
jump sector         0xFF0000 to 0xFFFFFF   jump to the golden image    production only
==================  =====================  ==========================  ===================

The golden image is packed with the update region's base (0x400000) as its
next boot address (``ecppack --bootaddr``), so after power-up the device
loads the update. When the update's bitstream is bad, the ECP5 falls back to
the jump command in the last sector and loads the golden image, so a
half-written update never leaves the board dead. The golden region takes an
image of up to 4 MB and the update region one of up to 12 MB.

The flash controller refuses every program or erase outside the update
region and the flash then sees no command, which keeps the golden image and
the jump sector safe from the host. A refused command sets a status bit. A
reboot is a 20 us low pulse on PROGRAMN from the CONTROL register. The
device's own fallback from a bad update to the golden image needs a board
and has not been run.

Flash image
~~~~~~~~~~~

``make flash-image`` (``flow/flash_image.sh``) builds the production image of
the flash. It packs the golden configuration with ``ecppack --compress
--bootaddr 0x400000`` and the update configuration with ``ecppack
--compress``, and ``flow/flash_image.py`` lays out the 16 MB file. Each
bitstream starts 256 bytes into its region behind 0xFF bytes, as ecpmulti
places them, and the last 256 bytes of the flash hold the jump record.

=========  ======================================================================
Bytes      Jump record
=========  ======================================================================
0-15       0xFF
16-19      preamble 0xFF 0xFF 0xBD 0xB3
20-23      0xFF
24-31      CTRL0 write of zero (0x22, then seven zero bytes)
32-39      JUMP (0x7E 0x00 0x00 0x00), SPI read opcode 0x03, address 0x000000
40-255     0xFF
=========  ======================================================================

This is the record that Project Trellis writes for ``ecpmulti --golden``. We
do not run ecpmulti itself, because it places the primary image at the base
and the golden one above it, takes no golden address of zero, and
re-serializes every bitstream without compression.

``flow/check_flash_image.py`` then reads the image back. For each region it
compares the embedded bitstream byte for byte with its input, requires the
padding and the rest of the region to be 0xFF, and parses the bitstream: the
preamble, the IDCODE of the LFE5U-85F (0x41113043), every frame CRC, and
CTRL0. From the configuration frames, compressed or not, it decodes the
BOOTADDR word of tile EFB1_PICB1 and requires the golden image to carry the
multi-boot flag (CTRL0 bit 20) and a BOOTADDR of 0x40, the update base in
64 KB units. It checks the jump record byte for byte and requires the rest of
the jump sector to be 0xFF. Its tests build tiny synthetic bitstreams and
fail on each kind of damage.

Without arguments the target builds both images from ``flow/flash_standin.sv``,
a counter on the LED pins placed and routed for the LFE5U-85F-8BG381, with a
different count step in each image. ``flow/flash_image.sh GOLDEN.config
UPDATE.config`` takes routed configurations instead, such as the one from
``make full``. Neither the device's fallback to the golden image nor its
reading of the jump record has been run, because both need a board. The
placement of the jump in the last 256 bytes follows ecpmulti, and we have
not checked it against the ECP5 and ECP5-5G sysCONFIG Usage Guide (Dual Boot
and Multi-Boot).

Unit interfaces
---------------

The units inside a port talk over valid/ready channels. A transfer happens
on a rising edge of ``core_clk`` with valid and ready both high. Byte
streams are 32 bits wide with the first byte in bits 31:24 and a byte count
of 1 to 4, with the bytes left-aligned. The full port list of each unit is
in its RTL.

Sequencer to segmenter, one entry per run:

=============  =====  =======================================================
Field          Bits   Meaning
=============  =====  =======================================================
kind           2      0 TLS run, 1 retransmit range, 2 raw frame
dst_mac        48     destination MAC
src_ip         32     IPv4 source
dst_ip         32     IPv4 destination
src_port       16     TCP source port
dst_port       16     TCP destination port
sequence       32     TCP sequence number of the run's first wire byte
ack            32     ack number at the run's start
window         16     window at the run's start
mss            11     MSS
tag            4      run number modulo 16, matched by the acknowledgment updates
tci            16     802.1Q tag control information, word 4 bits 15:0
tag_present    1      word 6 bit 23, ignored for a raw frame
dscp           6      word 6 bits 31:26 (the ECN bits are not carried)
=============  =====  =======================================================

The configuration checks run in the sequencer's check stage on the words it
has just loaded. Only an OPEN and the first descriptor of a data run or a
RETX load the context, so those are the descriptors checked. A data
descriptor inside a run uses the words its run started with. The ECC check
covers all eleven words for data descriptors and RETX, words 3, 4, 6 and 9
for an OPEN, because words 4 and 6 hold the tag fields that it checks, and
words 3 and 9 for every other kind. An uncorrectable error in word 4 or 6
therefore fails an OPEN with ECC_ERROR.

The segmenter folds the TOS byte into the IPv4 checksum when it takes the
run entry. It keeps a run constant of the TOS byte beside the flags word
(0x00TT4000 for TOS 0xTT), which the checksum accumulator adds in place of
the fixed flags term, so the header word path gains no adder. The TPID
check of a raw frame is made in the PDU builder while the frame's second
8-byte beat leaves. Bytes 0 to 11 have gone towards the segmenter by then,
and the abandon beat that follows drops the open frame there, the same way
as after a burst mismatch.

Sequencer to segmenter, acknowledgment updates inside a run: offset E (32
bits, in the run's wire bytes), ack number and window, in queue order.

Packer to segmenter, the wire stream: data (32), count (3), last (end of
run), and abandon (the run is cut at this point and the open segment is
dropped).

Budgets
-------

Line rate
~~~~~~~~~

A full segment carries 1,460 payload bytes in 1,538 byte times on the wire
(preamble and delimiter 8, Ethernet 14, IPv4 20, TCP 20, FCS 4, gap 12).
One port therefore carries 125 MB/s x 1,460 / 1,538 = 118.7 MB/s of TCP
payload, which is 1.27 bytes per 93.75 MHz core cycle, or one 16-byte cipher
block every 12.6 core cycles. The 32-bit byte paths can move 4 bytes a
cycle, so only the cipher works near its limit.

A tagged segment takes 4 byte times more, 1,542 in all, so a port with
every connection tagged carries 125 MB/s x 1,460 / 1,542 = 118.35 MB/s of
payload, one cipher block every 12.7 core cycles. The segmenter writes one
more header word per frame, well inside its 4 bytes a cycle.

Cipher
~~~~~~

The cipher produces one block per 10.5 cycles: two blocks in flight, each
taking ten rounds of two half-round stages, and one cycle to turn round.
The table puts that against the cycles the wire gives for the two workloads
of the requirements. A 4 KB read is one C2HData PDU of 4,096 bytes and a
CapsuleResp, with both digests on. A 128 KB read is one C2HData PDU of
131,072 bytes and a CapsuleResp, in records of 16,384 bytes.

=================================  ============  =============
Quantity                           4 KB read     128 KB read
=================================  ============  =============
PDU stream bytes                   4,156         131,132
Records                            1             9
TCP payload bytes                  4,178         131,330
Segments                           3             90
Wire byte times                    4,412         138,350
Core cycles available              3,309         103,763
Cipher blocks (with E(K, J0))      261           8,213
Cipher cycles at 10.5 per block    2,741         86,237
Run overhead (context, key, tag)   about 110     about 110
Cipher load                        86 %          83 %
Wire byte times, tagged            4,424         138,710
Core cycles available, tagged      3,318         104,033
Cipher load, tagged                86 %          83 %
=================================  ============  =============

Tags lower the cipher's load slightly (85.9 % against 86.2 % with 4 KB
reads, 83.0 % against 83.2 % with 128 KB), because the wire gives more
cycles for the same records. The context store's traffic and word count do
not change, because words 4 and 6 are already read for every run.

Host bus
~~~~~~~~

The bus carries 64 bits at 125 MHz, 8 Gb/s. With all four ports at line rate
on 4 KB reads, the plaintext is 4 x 118.7 MB/s x 4,096 / 4,178 = 465 MB/s
(3.72 Gb/s). Received traffic of 1 Gb/s on the wire is at most 1.0 Gb/s on
the bus. Descriptors (two of 32 bytes per read), completions (three of 24
bytes per read) and credit updates add about 0.12 Gb/s. The total is about
4.9 Gb/s, matching the requirements.

Received frames of 64 bytes are the costliest case, because every frame adds
a header beat. At 1 Gb/s that is 1.49 million frames a second of 9 beats,
0.86 Gb/s, and with grant turnarounds of at most 4 idle cycles per 256
beats the bus stays about 60 % busy.

Interface timing
~~~~~~~~~~~~~~~~

Every external interface runs at 125 MHz and is budgeted at the image's pins.
The figures of the PHY, the SoC and the board are assumed and must be checked
against the chosen parts.

=====================================  ==============  ======================================
Figure                                 Value           Source
=====================================  ==============  ======================================
RXD valid before RXC at the image      1.0 ns min      RGMII Version 2.0, Timing Specifics,
(TsetupR)                                              PHY internal delay on, assumed
RXD valid after RXC at the image       1.0 ns min      same
(TholdR)
TXD to TXC skew leaving the image      within          same, transmitter without delay
(TskewT)                               0.5 ns
Clock period (Tcyc)                    7.2 to 8.8 ns   same
Clock duty cycle                       45 to 55 %      same
Board skew within a port               0.1 ns          assumed, for layout to hold
SoC clock to output                    1.0 to 3.0 ns   assumed
SoC input setup and hold               2.0 ns, 1.0 ns  assumed
Host bus flight time each way,         0.5 to 1.0 ns   assumed
clock skew included
=====================================  ==============  ======================================

We could not read the External Switching Characteristics table of the ECP5
and ECP5-5G Family Data Sheet, so the device figures come from the timing
model that is installed with the tools, the Project Trellis ECP5 database,
speed grade 8 timing. It gives each cell's delays and checks as a small
range, and the budgets take the worse end. Every device figure below is the
timing model's and none is the data sheet's. ``python3 flow/io_budget.py``
reads them from the installed database and prints the arithmetic of this
section. It fails when an entry is missing. The numbers here are its output
at commit b985854.

=============================  =========================================  ==============  =====================
Figure                         Project Trellis ECP5 database, speed        Value (ns)      Used by
                               grade 8 timing, cell
=============================  =========================================  ==============  =====================
LVCMOS25 pad to fabric         ``PIO:IOTYPE=LVCMOS25``, PAD to PADDI      0.826 to 0.876  RGMII receive
LVCMOS25 pad pulse width       ``PIO:IOTYPE=LVCMOS25``, PAD width         2.500           RGMII receive
LVCMOS25 fabric to pad         ``PIO:IOTYPE=LVCMOS25``, PADDO to PAD      1.736 to 1.766  RGMII transmit
LVCMOS18 pad to fabric         ``PIO:IOTYPE=LVCMOS18``, PAD to PADDI      1.145 to 1.237  host bus inputs
LVCMOS18 fabric to pad         ``PIO:IOTYPE=LVCMOS18``, PADDO to PAD      1.441 to 1.734  host bus outputs
LVCMOS18 enable to pad         ``PIO:IOTYPE=LVCMOS18``, PADDT to PAD      1.750 to 2.027  host bus turnaround
IDDRX1F setup and hold         ``IOLOGIC:MODE=IDDRX1F``, DI to CLK        0.305, 0.197    RGMII receive, host
                                                                                          bus inputs
IDDRX1F clock pulse width      ``IOLOGIC:MODE=IDDRX1F``, CLK width        2.000           RGMII receive
ODDRX1F clock to output        ``IOLOGIC:MODE=ODDRX1F``, CLK to IOLDO     0.739 to 0.743  RGMII transmit, host
                                                                                          bus outputs
IREG setup and hold            ``IOLOGIC:MODE=IREG``, DI to CLK           0.317, 0.258    comparison only
OREG clock to output           ``IOLOGIC:MODE=OREG``, CLK to IOLDO        1.018           comparison only
TSREG clock to output          ``IOLOGIC:MODE=TSREG``, CLK to IOLTO       0.763           comparison only
=============================  =========================================  ==============  =====================

The database has one set of I/O logic figures, which we also apply to the
SIOLOGIC cells of the top banks that carry the host bus. It checks
``IDDRX1F`` on the rising clock edge only, and we take the falling-edge
capture to need the same setup and hold. The database has no entry for
``DELAYG``, the clock buffers or the PLL, so four terms stay open and each
budget gives the bound that closes it (see `Open device terms`_).

nextpnr does not check these paths either. Its routed SDF gives every pad a
fixed 50 ps into the I/O logic and 100 ps out of it, every I/O register a
setup of 100 ps and a hold of zero, and the primary clock network no delay
at all (``routed_s1.sdf`` of run F, ``runs/pnr-full.md``). None of the
placed-and-routed figures carries the pad and I/O register delays above.

RGMII receive
"""""""""""""

RXC enters on a PCLKT pin and reaches the ``IDDRX1F`` cells of its bank
through the primary clock network. Every RXD and RX_CTL input passes a
``DELAYG`` in ``SCLK_CENTERED`` mode on its way to its ``IDDRX1F``. At the
pins each bit is stable from 0.9 ns before to 0.9 ns after each RXC edge,
which is TsetupR and TholdR less the board skew. Clock and data cross pads
of the same type, so the pad delay drops out up to its 0.050 ns spread. Let
x be the clock's delay from its pad to the ``IDDRX1F`` less the data's delay
in the ``DELAYG`` (tINS - tDEL). Then

* setup margin = 0.9 - 0.305 - 0.050 + x = 0.545 ns + x,
* hold margin = 0.9 - 0.197 - 0.050 - x = 0.653 ns - x,

and the receive budget closes for -0.545 ns <= x <= 0.653 ns. Without the
delay, x is the whole insertion delay of the primary network, and the hold
closes only if that is at most 0.653 ns. The centered mode exists to take
the insertion delay back out, which is how the ECP5 and ECP5-5G High-Speed
I/O Interface technical note builds its GDDRX1_RX.SCLK.Centered interface.
nextpnr-ecp5 0.11.1 packs each ``DELAYG`` with its ``IDDRX1F`` into one I/O
logic site and sets the mode as 39 taps of the input delay. Neither the
insertion delay nor the delay of 39 taps is in the database, so the budget
stays open on x.

Until commit cf511ca, synthesis gave every ``DELAYG`` an explicit
``DEL_VALUE`` of 0, and nextpnr takes an explicit value over the mode's tap
count. Every bitstream built before it, run F included, therefore has no
delay on the receive inputs, and its receive budget rests on the insertion
delay alone (``runs/input-delay.md``).

The shortest RXC pulse, 45 % of 7.2 ns or 3.24 ns, clears the ``IDDRX1F``
clock's 2.0 ns and the pad's 2.5 ns minimum width by 0.74 ns.

RGMII transmit
""""""""""""""

TXC and TXD leave ``ODDRX1F`` cells on ``tx_clk`` in the same bank, TXC with
D0 = 1 and D1 = 0, so the clock and the data leave aligned at the pins. Both
take the ``ODDRX1F`` clock to output (0.739 to 0.743 ns) and the LVCMOS25
pad (1.736 to 1.766 ns), so TXD and TX_CTL move within 0.034 ns of TXC, plus
the skew s of ``tx_clk`` between the port's six I/O logic cells. RGMII
wants the data within TskewT of TXC at the PHY, so

* skew margin = 0.5 - 0.1 - 0.034 - s = 0.366 ns - s,

and the budget closes for s <= 0.366 ns. The database has no figure for s,
so the budget stays open on it. The PHY's internal delay then moves TXC
into the eye, and its own setup and hold at that point are the PHY's
figures.

Host bus
""""""""

The host bus is a common-clock transfer with every register in an I/O cell,
an ``IDDRX1F`` whose rising-edge sample is used on each input and an
``ODDRX1F`` with D0 = D1 on each output. The UR PLL takes its feedback after
the clock tree, so the host clock reaches the I/O logic a time y after the
``host_clk`` pin edge, where y holds the PLL's input path, its static phase
offset and any difference between the tree to its feedback and the tree to
the I/O cells. None of these is in the database. At 8 ns a cycle the budget
is as follows.

=====================  ============================================  ==============
Path                   Arithmetic (ns)                               Margin (ns)
=====================  ============================================  ==============
SoC to image, setup    8.0 - (3.0 + 1.0) - 1.237 - 0.305 + y         2.458 + y
SoC to image, hold     (1.0 + 0.5) + 1.145 - 0.197 - y               2.448 - y
Image to SoC, setup    8.0 - y - 0.743 - 1.734 - 1.0 - 2.0           2.523 - y
Image to SoC, hold     y + 0.739 + 1.441 + 0.5 - 1.0                 1.680 + y
=====================  ============================================  ==============

The bus closes for -1.680 ns <= y <= 2.448 ns. With the PLL's compensation
working, y is close to zero and the smallest margin is the image-to-SoC
hold at about 1.7 ns.

The output enables are fabric flip-flops, not I/O registers, and the bus
turnaround gives them two cycles (see the interface document), so they are
not in this budget. Their pad adds at most 2.027 ns from PADDT to the route
from the flip-flop. The I/O registers in use also suit the bus better than
the plain ones would. The ``ODDRX1F`` gives 0.743 ns clock to output where
an ``OREG`` gives 1.018 ns, and the ``IDDRX1F`` needs 0.197 ns of hold where
an ``IREG`` needs 0.258 ns.

Open device terms
"""""""""""""""""

These terms are missing from the database. Each keeps the bound that closes
its budget until a data sheet figure or a measurement replaces it.

==============================================  ======================  =====================
Term                                            Used by                 Bound
==============================================  ======================  =====================
x, RXC insertion delay less the ``DELAYG``      RGMII receive           -0.545 to 0.653 ns
delay in ``SCLK_CENTERED`` mode
s, ``tx_clk`` skew between one port's I/O       RGMII transmit          at most 0.366 ns
logic cells
y, host clock at the I/O logic after the        host bus                -1.680 to 2.448 ns
``host_clk`` pin edge
Primary clock skew                              hold check margin       below 0.359 ns
==============================================  ======================  =====================

The last row is the margin of the SDF hold check of the full flow, which
sees no clock skew at all. Its bound is the worst hold slack of the full run
of commit d523221 (``runs/hold-check.md``).

Queues and buffers
~~~~~~~~~~~~~~~~~~

=====================  ===================  ===================================
Queue                  Size                 Reason
=====================  ===================  ===================================
Descriptor queue       128 per port         well above N = 32, so DR-04 can't
                                            stop a port, in 2 EBR (512 x 72,
                                            four beats a descriptor)
Staging FIFO           2,048 beats (16 KB)  two 4 KB bursts in flight plus
                                            about 4 us of credit round trip
                                            (475 bytes at line rate), in 8 EBR
Segment buffer         8 KB                 four full frames, so a tag that
                                            straddles two segments holds the
                                            first one without stalling, in 4
                                            EBR
Receive FIFO           4 KB                 32.8 us at 1 Gb/s, against a
                                            grant latency of 256 cycles
                                            (2.05 us) and one image tenure
                                            (about 2.1 us)
Completion FIFO        32 messages          LUT RAM
=====================  ===================  ===================================

Each side of the receive FIFO sees the other side's pointer late, and both
bounds follow from how late. The writer compares the read pointer after two
synchronizer stages and a decode register in ``rx_clk``, so its room check can
miss the reads of the last three to four receive clock cycles, at most four
words (32 bytes). It may then drop a frame that would just have fitted, but it
can't overwrite a word that has not been read. The reader keeps whether a
committed word waits in a register, which compares the write pointer after its
two synchronizer stages with its own read pointer, so it starts on a frame
three to four host cycles (24 to 32 ns) after the frame's commit. It can't
read a word that was not committed, because the write pointer only moves at a
commit and the register compares with the read pointer as it will be after the
read under way. The register adds one host cycle to what the synchronizer
costs, which is small against the 2.05 us grant latency that sets the FIFO's
size, so the 4 KB above still holds.

The requirements' table puts 40 RAMs in the context store. The eleven-word
layout of DR-10 needs 44, and the external figure that counts is the device's
208 EBR, so we keep 44.
