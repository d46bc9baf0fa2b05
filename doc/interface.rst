Interface
=========

This document gives everything the host SoC, the PHYs and the board see of the
image: pins, the host bus and its messages, descriptors, completions, the
register map and the context words. A testbench built from it alone must be
able to check the image. Rules of behaviour that sit behind these formats (runs,
records, segments, resets) are in the specification, and the wire format of the
frames is given there too.

All multi-byte fields on the host bus are big-endian within a 64-bit beat: bit
63 is the most significant bit of the beat, and byte 0 of a byte string is
bits 63:56. Reserved fields are sent as zero and ignored on receipt.

Pins
----

Sites and I/O standards are fixed in ``constraints/nic.lpf`` and checked
against the device database by ``flow/check_lpf.py``. The table gives the
function.

=================  =====  =====  ==================================================
Signal             Dir    Width  Function
=================  =====  =====  ==================================================
ref_clk_25         in     1      25 MHz board reference, PLL input
sys_rst_n          in     1      board reset, active low
host_clk           in     1      125 MHz host bus clock from the SoC, PLL input
host_rst_n         in     1      SoC reset of the bus interface, active low
hb_data            inout  64     host bus data
hb_parity          inout  8      even byte parity of hb_data
hb_hvalid          in     1      host beat valid
hb_grant           in     1      bus granted to the image
hb_req             out    1      image requests the bus
hb_ivalid          out    1      image beat valid
hb_ready           out    1      image accepts bursts
hb_irq             out    1      interrupt, level, active high
rgmii_txc[3:0]     out    4      RGMII transmit clock per port
rgmii_txd[3:0]     out    16     RGMII transmit data, 4 bits per port
rgmii_tx_ctl[3:0]  out    4      RGMII transmit control per port
rgmii_rxc[3:0]     in     4      RGMII receive clock per port
rgmii_rxd[3:0]     in     16     RGMII receive data, 4 bits per port
rgmii_rx_ctl[3:0]  in     4      RGMII receive control per port
phy_rst_n[3:0]     out    4      PHY reset, active low
phy_int_n[3:0]     in     4      PHY interrupt, active low
mdc[1:0]           out    2      MDIO clock, side A (ports 0, 1) and side B (2, 3)
mdio[1:0]          inout  2      MDIO data per side
led_n[3:0]         out    4      port link LEDs, active low
programn_drive     out    1      drives PROGRAMN low to reboot
flash_csn          out    1      configuration flash chip select
flash_mosi         out    1      flash data out (IO0)
flash_miso         in     1      flash data in (IO1)
flash_wpn          out    1      flash write protect, active low
flash_holdn        out    1      flash hold, active low
=================  =====  =====  ==================================================

The flash clock leaves through the USRMCLK primitive on the dedicated CCLK
pin and has no user pin.

Host bus
--------

Every host bus signal is sampled and driven on the rising edge of
``host_clk``. The image keeps every host bus input and output register in the
I/O cell, so the budget at the pins is a plain register-to-register transfer.

``host_clk`` must stay within 125 MHz +-100 ppm. This is the tolerance that
IEEE 802.3, Clause 35 gives the gigabit clocks (125 MHz +-0.01 %), which an
SoC's crystal usually meets because it clocks the SoC's own Ethernet ports
too. The image needs no frequency relation between ``host_clk`` and its other
clocks, because every crossing is asynchronous, and the bus has about 3 Gb/s
to spare at line rate on all four ports (Host bus in the specification), far
more than 200 ppm of 8 Gb/s. The handshake cases of the testbench run at
both ends of this range.

Ownership
~~~~~~~~~

The host owns ``hb_data`` and ``hb_parity`` unless it grants them to the
image. The turnaround is as follows.

1. The image raises ``hb_req`` while it has at least one whole upstream
   message queued.
2. The host stops driving the data lines and, in the same cycle or later,
   raises ``hb_grant``. It must do so within the grant latency of 256
   cycles after it first sees ``hb_req`` high.
3. The image drives the data lines from the second cycle after the first
   cycle in which it sees ``hb_grant`` high, so at least one cycle has no
   driver. It sends whole messages, with ``hb_ivalid`` high on every beat that
   carries data. Idle beats may appear between beats.
4. After at least 256 beats, or when it has nothing left, the image stops at
   a message boundary. In the cycle after its last beat it releases the data
   lines and drops ``hb_req``.
5. The host keeps ``hb_grant`` high until it sees ``hb_req`` low, then drops
   ``hb_grant`` and may drive the data lines from the following cycle.

While the host owns the bus it sends messages with ``hb_hvalid`` high on every
data beat. The image never stalls a host beat: flow control is by credits.
The host must not send a beat while it sees ``hb_ready`` low.

A parity error on any beat the image receives is fatal for the bus
interface. The image sets the parity cause in ``IRQ_CAUSE``, drops
``hb_ready`` and ignores every later beat until ``host_rst_n`` is asserted,
because a corrupt header would leave the burst framing unknown. Within 64
cycles of the bad beat ``hb_ready`` is low and the cause bit is set, so
``hb_irq`` is high if the bit is enabled.

A parity error on a beat the host receives is fatal too. The image keeps no
copy of an upstream message and can't send it again. The host therefore
drops the message and every later beat of the same grant, lets the grant
end as usual, and then asserts ``host_rst_n``. The image learns of the error
only through that reset.

Message header
~~~~~~~~~~~~~~

Every message in either direction starts with one header beat.

=======  ===============================================================
Bits     Field
=======  ===============================================================
63:60    message type
59:58    port
57:48    connection
47:36    payload beats that follow the header, 0 to 4095
35:0     type-specific
=======  ===============================================================

A receiver that does not trust a message can always skip it by the payload
beat count.

=====  ==========  ======================================  ==============
Type   Direction   Message                                 Payload beats
=====  ==========  ======================================  ==============
0x1    down        descriptor                              3
0x2    down        plaintext burst                         ceil(bytes/8)
0x3    down        register write                          1
0x4    down        register read                           0
0x8    up          received frame                          ceil(bytes/8)
0x9    up          completion                              2
0xA    up          credit update                           1
0xB    up          register read data                      1
=====  ==========  ======================================  ==============

A message type not in the table is treated like a parity error.

Credits
~~~~~~~

Each port has a descriptor queue of 128 descriptors and room for 2,049
staging beats, where a plaintext burst takes its header beat plus its payload
beats. The host keeps, per port, the number of descriptors and staging beats
it has sent, and the image reports in credit updates how many it has taken
out of each queue. The host may send a descriptor or a burst only if it then
has no more than 128 descriptors or 2,049 staging beats outstanding. Both
counts are kept modulo 2^16 and restart at zero at ``host_rst_n`` and at a
port drop. The image's counts restart when the port's queues are reset,
and the host restarts its own at the second update of the drop (below).

The staging limit is set by the largest burst. A RETX of a record of 16,384
content bytes (the TLS 1.3 maximum, RFC 8446, section 5.1) is a header beat
and 2,048 payload beats, and it can only be sent with nothing else
outstanding. The staging RAM holds 2,048 beats, and every beat passes one
register in front of it that keeps the beat while the RAM is full. The image
counts a beat as taken when it has left the RAM. Its credits therefore never
run ahead of the RAM's own view of its fill, so 2,049 outstanding beats fit
in the RAM and the register, and a beat never meets both full.

The image sends a credit update for a port whenever its counts have moved
since the last update it sent, with at most one update per port queued at a
time. An update carries the port's counts as they stand in the cycle in which
its header beat is sent.

Around a reset of the bus interface (``host_rst_n``, the board reset or a
loss of PLL lock) the updates wait for ``hb_ready``. The image resets the
queues of every port and raises ``hb_ready`` once all of them are open again.
From the fourth host cycle of the reset (after ``host_rst_n`` goes low, for
an SoC reset) until ``hb_ready`` is high, it begins no credit update, because
the counts of that time belong to queues that are about to be emptied. After
the rise every port requests the bus for one update at once, without the wait
for small movements, and that first update carries the port's current counts.
They restarted at zero with the reset, so they are zero unless the image has
already taken a descriptor or beat that the host sent after the rise. The
host has its full credits from the first cycle in which it sees ``hb_ready``
high and need not wait for these updates. For example, a host that sends four
descriptors to port 0 right after the rise may get a first update of port 0
with any descriptor count from 0 to 4, and never one from before the reset.

A port drop shows on the bus as two updates with zero counts. The first is
the drop report. It is sent once the port has completed every queued
descriptor, its reset has ended and its queues are empty. The port then
keeps refusing messages until the host writes the port's port-up bit in
CONTROL, which the host does once every descriptor it posted to the port has
its completion. The second update follows the port-up command, and the port
accepts descriptors and bursts from then on. The host then resumes each
connection, retransmits the records reported abandoned and posts again the
descriptors that completed with PORT_DOWN (`Completion (type 0x9)`_). A port-up written before the
drop report is kept, so the host may also write it as soon as it has every
completion. The gate then opens once the drop report has left, and the
second update follows it as usual, so every drop gives exactly two
updates. After an SoC reset the ports need no port-up command.

A descriptor that reaches a port while its gate is closed is completed with
PORT_DOWN, a descriptor sequence number of zero and C0 and C1 zero, after
the port's own completions and before the second update. A refused
descriptor is never taken from the queue, so it returns no credit, and a
host that keeps to its credits has at most 128 descriptors refused at a
port between a drop and its second update. The image keeps all 128 and
completes every one. A burst that reaches a closed gate is discarded by its
beat count.

Register writes and reads are not counted. The host must have no more than
16 register writes and 16 register reads outstanding, where a write is
outstanding until its completion or, outside the context and key slot
spaces, for 64 cycles after it is sent.

Ordering for the host
~~~~~~~~~~~~~~~~~~~~~~

Per port, descriptors and bursts form two in-order streams. The i-th burst of
a port belongs to the i-th descriptor of that port whose byte count is not
zero. The host sends each descriptor before its burst, and never holds a
descriptor back for lack of staging credit: a descriptor is sent no later
than the first cycle in which its burst waits for staging credit. Beyond
that, descriptors and bursts may interleave freely with each other and with
other ports' messages.

Register writes and descriptors travel by different paths inside the image.
Their order is kept by the configuration-write stamp described under
`Context space`_. The host writes a connection's configuration only after it
has the CLOSE completion, and it sends one burst for every descriptor with a
non-zero byte count, even after the connection has failed, because bursts
pair with descriptors by order.

Downstream messages
-------------------

Descriptor (type 0x1)
~~~~~~~~~~~~~~~~~~~~~

The header's type-specific bits are common to every descriptor kind.

=======  ============================================================
Bits     Field
=======  ============================================================
35:32    kind
31       flush
30:16    reserved
15:0     bytes carried by this descriptor's plaintext burst
=======  ============================================================

The three payload beats (D0, D1, D2) depend on the kind.

====  =======  =============================================================
Kind  Name     Payload
====  =======  =============================================================
1     START    D0[63:56] PDU type, D0[55:48] PDU flags, D0[31:0] PDU data
               length (DATAL). D1 and D2: PDU-specific header (PSH), 16 bytes.
2     CONT     none
3     ACK      D0[63:32] ack number, D0[31:16] window, D0[0] release
               the connection's key slot
4     OPEN     D0 TLS sequence number. D1[63:32] snd_nxt.
               D2[63:32] ack number, D2[31:16] window.
5     CLOSE    none
6     RESUME   D0[63:32] running data-digest CRC register, D0[31:0] PDU data
               bytes left
7     RETX     D0 TLS sequence number. D1[63:32] first TCP sequence number of
               the record, D1[23:16] key generation, D1[15:8] inner content
               type (0 or 23 application data, 21 alert, 22 handshake).
               D2[63:48] first wire byte to send, D2[47:32] end (one past
               the last wire byte). Bytes: the record's content length, 1 to
               16,384.
8     RAW      Bytes: frame length without FCS, 14 to 1,518.
9     CONTROL  D0[63:56] inner content type (21 alert, 22 handshake),
               D0[55] key switch, D0[53:48] key slot. Bytes: the record's
               content length, 2 for an alert, 1 up to the connection's
               maximum record content length for a handshake message.
====  =======  =============================================================

START carries the first part of a PDU: its header and the first ``bytes``
bytes of its data. CONT carries the next ``bytes`` bytes of the data of the
PDU in progress on its connection. ``bytes`` is at most 4,096 for START and
CONT. RETX carries a whole record's content (``bytes`` up to 16,384). RAW
carries a complete Ethernet frame without FCS, with or without an 802.1Q
tag. CONTROL carries the content of one TLS control record, which the image
seals in the connection's stream (specification, Control records). A RAW frame longer than 1,514 bytes must carry TPID 0x8100 at bytes 12
and 13, because an untagged frame of that length would leave above the
IEEE 802.3 limit of 1,518 bytes with its FCS. One that doesn't fails with
RAW_UNTAGGED and never reaches the wire. The flush flag is meaningful on
START, CONT and CONTROL only. A RETX from a host that predates CONTROL
carries zero in D1[15:8] and is taken as an application-data record, as
before.

Plaintext burst (type 0x2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The header's bits 15:0 give the byte count, and the port and connection
fields name the descriptor's port and connection. Bytes are packed from bit
63 of the first payload beat on, and the last beat is padded with zeros. A
burst whose byte count or connection disagrees with its descriptor is a burst
mismatch (error 0x0B). The image still consumes exactly the payload beats its
header announces.

Register write and read (types 0x3 and 0x4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 23:0 of the header hold the register word address and bits 31:24 a tag
that comes back in the read data. The port and connection fields are zero. A
write has one payload beat with the data.

Upstream messages
-----------------

Completion (type 0x9)
~~~~~~~~~~~~~~~~~~~~~

Every descriptor gets exactly one completion, every committed record gets a
record completion, and every configuration write gets one too. The header's
type-specific bits are the same for all three.

=======  ============================================================
Bits     Field
=======  ============================================================
35:32    kind: the descriptor kind (1-9), 0 for a descriptor of any
         other kind, 0xE configuration write, 0xF record
31:24    status: 0 for success, else an error code
23:16    descriptor sequence number of the port, modulo 256
15:0     bytes (descriptor), content length (record), word (configuration:
         w for context word w, 0x100 + w for word w of a key slot)
=======  ============================================================

=======  ==================  ===============================================
Kind     Beat                Contents
=======  ==================  ===============================================
1-9      C0                  [63:32] header digest, [31:0] data digest, as
                             they appear on the wire read as a little-endian
                             number
         C1                  [63:56] flags: bit 0 header digest valid, bit 1
                             data digest valid, bit 2 PDU finished by this
                             descriptor. [55:48] key generation. [47:16]
                             snd_nxt after the descriptor.
0xF      C0                  TLS sequence number
         C1                  [63:32] first TCP sequence number,
                             [23:16] key generation, [15:8] inner
                             content type (23, 21 or 22), [1] key update
                             due, [0] abandoned
0xE      C0, C1              zero
=======  ==================  ===============================================

The descriptor sequence number counts every descriptor the port has taken
from its queue since the port's last reset, so it restarts at zero at every
drop and at every reset that drops the port. A record completion carries the sequence number
of the data descriptor after which it committed: the one whose bytes filled
it, the N-th contributor, or the run's last data descriptor when the run's
end or a CONTROL closed it. A control record's completion carries its
CONTROL's own sequence number. In a data descriptor's completion, snd_nxt and the key
generation are the connection's after the records that commit before the
run's next data descriptor is taken, including a record that the run's end
commits. In every other descriptor completion they are the
connection's just after the descriptor was taken, so an ACK taken while a
record is open does not count it. For a CONTROL that is after its own
record, and after the key switch when it switches, so a switching CONTROL
reports the new generation and the snd_nxt just past its KeyUpdate record.
C0 of a CONTROL is zero and so are its flags. A failed descriptor, and a RAW
descriptor, have C0 and C1 zero.

The key update due flag is set in the completion of every record whose TLS
sequence number is at least the value of ``RECORD_LIMIT``, control records
included. With the default of 2^24 the first record that carries it is
record 16,777,216 of its key.

A record completion is sent once the segment that holds the record's last
wire byte has been committed to the segment buffer, or once the record has
been abandoned, so its abandoned flag is final. A record reported without
the flag reaches the wire whole, also when a drop follows.

At a port drop the port commits the open record of its run at the end of
the last descriptor it took and reports it abandoned. Every START, CONT and
CONTROL taken before the drop then completes with status 0, because its
bytes are in committed records, with snd_nxt past the records committed for
it. Its C0 and flag bits 0 and 1 are zero when it had not yet taken the
builder's result at the drop. A RETX or RAW descriptor still in the data path,
and every descriptor not yet taken, completes with PORT_DOWN. The host's
recovery after a drop is given in the specification (Resets and port
drop): RESUME, a RETX of every record reported abandoned, then the
descriptors that completed with PORT_DOWN and new work.

The descriptor completions of one port are in the order of their sequence
numbers, with one exception. The completion of the run's latest data
descriptor is held while the open record holds some of its bytes. It carries
the builder's digests, so it leaves only once both have happened: the next
data descriptor of the run or a CONTROL of its connection has been taken or
the run has ended, and the record that holds the descriptor's last bytes has
committed (specification, Completions). Every ACK, whether it passes its
checks or fails them, is completed ahead of the completions of all data
descriptors whose bytes the open record holds when the ACK is taken, however
many there are, and in the ACKs' own order. It is completed after every other
descriptor completion of the port taken before it.
Record completions of one port are in order, and configuration-write
completions are in the order of the writes. The order between a port's record completions and its descriptor
completions is free, and so is the order between ports.

Credit update (type 0xA)
~~~~~~~~~~~~~~~~~~~~~~~~

The header names the port. The payload beat holds, in [63:48], the
descriptors taken from the queue and, in [47:32], the staging beats taken,
both modulo 2^16. When updates are sent, around resets and port drops
included, is given under `Credits`_.

Received frame (type 0x8)
~~~~~~~~~~~~~~~~~~~~~~~~~

The header names the port. Its bits 15:0 hold the frame length from the
destination address through the FCS, bit 16 is set when the FCS was wrong and
bit 17 when the frame was cut short by an RGMII error. Frames are passed on
unchanged, FCS included.

Register read data (type 0xB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header repeats the address and tag of the read, and the payload beat
holds the data.

Error codes
-----------

=====  =====================  ==============================================
Code   Name                   Cause
=====  =====================  ==============================================
0x01   BAD_KIND               unknown descriptor kind
0x02   WRONG_PORT             connection bound to another port
0x03   BAD_LENGTH             byte count out of range for the kind, or more
                              data than the PDU has left
0x04   NOT_OPEN               descriptor other than OPEN on a closed connection
0x05   ALREADY_OPEN           OPEN on a connection that is not closed
0x06   CONN_FAILED            connection failed earlier, descriptor dropped
0x07   PORT_DOWN              port dropped, or connection in port-down state
0x08   PDU_SEQUENCE           START with a PDU in progress, or CONT without one
0x09   STALE_GENERATION       RETX key generation differs from the context
0x0A   BAD_RANGE              RETX range empty or past the record's end
0x0B   BURST_MISMATCH         burst length or connection differs from the
                              descriptor
0x0C   ECC_ERROR              uncorrectable error in the connection's context
0x0D   CONFIG_REFUSED         configuration write to a connection that is not
                              closed, or to a port-owned word
0x0E   BAD_CONFIG             maximum record length or MSS out of range, at
                              OPEN or at a run start
0x0F   NOT_PORT_DOWN          RESUME on a connection that is not port down
0x10   BAD_VLAN               tag present with VID 0xFFF, at OPEN or at a
                              run start
0x11   RAW_UNTAGGED           RAW frame longer than 1,514 bytes without
                              TPID 0x8100 at bytes 12 and 13
0x12   BAD_CONTROL            CONTROL with an inner content type other than
                              21 or 22, an alert that is not 2 bytes or
                              carries the switch flag, or a handshake message
                              longer than the maximum record content length;
                              RETX with an inner content type other than 0,
                              21, 22 or 23
0x13   ALERT_SENT             START, CONT or CONTROL after the connection
                              sent an alert
0x14   EXCHANGE_CUT           word 9 holds the switching mark of a key
                              switch that did not finish
0x15   SLOT_HELD              switching CONTROL on a connection that still
                              holds a key slot
0x16   SLOT_ECC               uncorrectable error in a word of the key slot
                              that a switching CONTROL or a RETX of the
                              previous generation reads
0x17   SLOT_EMPTY             switching CONTROL naming a slot without a key
0x18   SLOT_BOUND             switching CONTROL naming a slot bound to a
                              connection
0x19   RECORD_LIMIT           START or CONT that would put a byte into an
                              application-data record with TLS sequence
                              number 23,726,566 or more
=====  =====================  ==============================================

The checks of a descriptor run in the following order, and the first that
fails gives the code:

  BAD_KIND, WRONG_PORT, BAD_LENGTH, BAD_CONTROL, NOT_OPEN, ALREADY_OPEN,
  CONN_FAILED, PORT_DOWN, ALERT_SENT, PDU_SEQUENCE, STALE_GENERATION,
  BAD_RANGE, ECC_ERROR, EXCHANGE_CUT, BAD_CONFIG, NOT_PORT_DOWN, BAD_VLAN,
  SLOT_HELD, SLOT_ECC, SLOT_EMPTY, SLOT_BOUND, RECORD_LIMIT.

BURST_MISMATCH and RAW_UNTAGGED are found later, when the burst reaches the
builder, and CONFIG_REFUSED belongs to configuration writes. A CONT of 1 to
4,096 bytes with no PDU in progress fails with PDU_SEQUENCE, because
BAD_LENGTH compares it with the data bytes left only while a PDU is in
progress. The length of a
CONTROL must be 1 to 16,384 (BAD_LENGTH) before BAD_CONTROL looks at its type
and at the maximum record content length of word 3. The slot checks apply to
a CONTROL with the switch flag, and SLOT_ECC also to a RETX of the previous
generation (specification, Key switch).

A CLOSE closes the connection whatever words 3 and 9 hold, because the store
accepts configuration writes only once word 9 reads closed and without
error. EXCHANGE_CUT and ECC_ERROR are never given to a CLOSE, and when word
3 or 9 has an uncorrectable error a CLOSE skips WRONG_PORT and NOT_OPEN as
well, because their fields can't be trusted. It writes words 9 and 10 with
new check bits. Word 9 keeps snd_nxt, the error code and the key generation
as the CLOSE read them, and the CLOSE's completion reports them, so a
double-bit error that hits these fields carries into the completion and into
the next OPEN's key generation. The CLOSE releases the key slot that word 9
names as read. The store empties a slot only while it is bound to the
connection, so an error in the slot fields can leave the connection's slot
bound, which ``SLOT_BINDING`` shows. Word 3 keeps its error until the host
writes it again, and an OPEN before that fails with ECC_ERROR. For example,
after bits 2 and 50 of word 9 are flipped, a CLOSE completes with status 0
and snd_nxt bit 18 inverted, a configuration write is then accepted, and an
OPEN opens the next generation.

A failing descriptor on an open connection bound to the port moves the
connection to the failed state and stores the code in context word 9, except
for WRONG_PORT, ALREADY_OPEN, NOT_PORT_DOWN and CONN_FAILED, which leave the
context untouched. Its burst, if any, is discarded. A failure written to
word 9 clears the switching mark.

Control records
---------------

Two TLS records besides application data concern every connection. The host
ends each session with a close_notify alert (RFC 8446, section 6.1), and it
changes the traffic key with a KeyUpdate before the connection reaches the
AES-GCM limit of 2^24.5 full-size records under one key (RFC 8446, section
5.5). The image seals both in the connection's stream when the host posts a
CONTROL descriptor, and it can change the key at the KeyUpdate's place in
that stream. The host keeps the TLS handshake, derives every traffic key
(RFC 8446, sections 7.2 and 7.3) and only hands the image the content.

To end a session the host posts a CONTROL with inner content type 21 and the
2-byte alert 0x01 0x00 as its burst, then CLOSE once every record it needs
is acknowledged. Data descriptors may go directly before the CONTROL, and
the alert's record follows their last byte on the wire. After the alert the
connection refuses START, CONT and CONTROL with ALERT_SENT, and it still
takes ACK, RETX, RESUME and CLOSE, so the host can retransmit and resume as
usual.

To change the key the host first writes the next traffic key and static IV
into a free key slot (`Key slots`_), then posts a CONTROL with inner content
type 22, the switch flag, the slot number and the KeyUpdate message as its
burst (0x18 0x00 0x00 0x01 and request_update, 5 bytes). Data descriptors may
follow at once, in the same burst of descriptors. The image seals the
KeyUpdate under the old key as the next record, and from the next record on
it seals under the new key, starting at TLS sequence number 0. The
CONTROL's completion reports the new key generation. The slot then holds
the old key, so that a record of the old generation can still be
retransmitted with RETX. Once the peer has acknowledged every record of the
old generation, the host posts an ACK with the release flag, and the slot is
free again. CLOSE also frees it.

For example, a connection at snd_nxt S and TLS sequence 0, with a maximum
record length of 1,000 and both digests on, that sends a 1,500-byte
C2HData PDU, a switching CONTROL and a CapsuleResp commits records 0 and 1
of the PDU with 1,000 and 532 content bytes, the KeyUpdate as record 2 of
the old key (5 content bytes, 27 bytes on the wire) at S + 1,576, and the
CapsuleResp's 28 bytes as record 0 of the new key at S + 1,603
(``smoke_control_key_update``).

Each data record carries inner content type 23, each control record the
type of its CONTROL. A RETX names the type of the record it repeats in D1
bits 15:8, and a RETX with zero there is taken as application data, so a
host written for the release without CONTROL retransmits as before. The key
generation of a RETX selects its key: the connection's own, or the
previous one while the connection holds a slot.

A host can't always use CONTROL. When every key slot is bound, or its own
software seals a record the image does not know, it falls back to sealing
the record itself and ending the incarnation behind it:

#. Post the connection's last data descriptor with the flush flag and wait
   until every descriptor of the connection has its completion and every
   record its record completion. Without the flush the record stays open
   and holds the completion of its last data descriptor.
#. Take snd_nxt from the newest completion of the connection (C1 bits
   47:16). The next TLS sequence number is one more than that of the
   newest record completion (C0), or the OPEN's when no record has been
   committed since.
#. Seal the record under the connection's key and static IV, with the
   nonce of RFC 8446, section 5.3. The inner plaintext is the content
   followed by its content type (21 for an alert, 22 for a handshake
   message), and the header 0x17 0x03 0x03 with the length of the
   ciphertext and tag is the additional data. A close_notify is the
   content 0x01 0x00, and a KeyUpdate 0x18 0x00 0x00 0x01 followed by
   request_update, which makes records of 24 and 27 bytes on the wire.
#. Build the segment as the image does (specification, Segments): the
   connection's destination MAC, the port's PORT_MAC, the 802.1Q tag if
   word 6 sets it, an IPv4 header with the DSCP, identification 0, DF and
   TTL 64, and a TCP header with the connection's ports, sequence number
   snd_nxt, the acknowledgment and window of the connection's latest OPEN or
   ACK, flags ACK and PSH, and both checksums. Post it as a RAW descriptor
   for the connection on the connection's port. The connection must be
   open, and runs leave a port in queue order, so the record follows the
   connection's last segment on the wire.
#. After a close_notify, CLOSE the connection. After a KeyUpdate, CLOSE it,
   wait for the CLOSE's completion, write words 0 to 3 with the key and IV
   of the next application traffic secret (RFC 8446, sections 7.2 and
   7.3), word 3 with its other fields unchanged, and OPEN the connection with TLS sequence number 0 and snd_nxt
   advanced by the record's length on the wire.

For example, a connection opened at snd_nxt S and TLS sequence 0 that
sends a 1,500-byte C2HData PDU and a CapsuleResp with both digests on, with
a maximum record length of 1,000, commits records 0 and 1 with 1,000 and
560 content bytes and reports snd_nxt S + 1,604. The KeyUpdate is then
record 2 at TCP sequence S + 1,604, and the reopen names TLS sequence 0 and
snd_nxt S + 1,631 (``smoke_tls_key_update``).

The OPEN starts a new key generation. After it the host must not post a RETX for a record of
the old key, because it completes with STALE_GENERATION and fails the
connection. Such bytes, and any record the host sealed itself, are
retransmitted by the host as RAW frames that it builds in the same way.

Registers
---------

Registers are 64 bits wide and addressed by word. Reads of write-only
registers and of unused addresses return zero. Writes to read-only
registers and unused addresses are ignored. Bits that a row does not name
are ignored, and what they read back is free.

==========  ==============  ======  ========================================
Address     Name            Access  Contents
==========  ==============  ======  ========================================
0x000000    ID              RO      0x4E56_4D45_544C_5331
0x000001    STATUS          RO      [0] core PLL locked, [1] host PLL locked,
                                    [7:4] port up, [11:8] receive clock
                                    present, [15:12] PHY link (see
                                    `MDIO`_)
0x000002    IRQ_CAUSE       RW1C    [0] parity error, [1] uncorrectable
                                    context error, [7:4] port down,
                                    [11:8] port up, [15:12] drain
                                    time-out
0x000003    IRQ_ENABLE      RW      same bits as IRQ_CAUSE
0x000004    CONTROL         WO      [3:0] drop port, [7:4] port up,
                                    [8] reboot through PROGRAMN,
                                    [9] scrubber enable
0x000005    CFG_ACCEPTED    RO      [15:0] configuration writes accepted
0x000006    ECC_COUNT       RO      [63:32] uncorrectable, [31:0]
                                    corrected, both found by the
                                    scrubber (see below)
0x000007    ECC_INJECT      WO      [63:56] first bit, [55:48] second bit
                                    (0xFF for none), [14] key slot,
                                    [13:4] connection, or [9:4] slot
                                    when bit 14 is set, [3:0] word.
                                    Flips stored bits, for test.
0x000008    DRAIN_TIMEOUTS  RO      [8p+7:8p] drain time-outs of port p,
                                    modulo 256
0x000009    ECC_INJECTED    RO      [15:0] injections applied, modulo
                                    2^16
0x00000A    RECORD_LIMIT    RW      [31:0] records a key seals before
                                    record completions carry the key
                                    update due flag, 2^24 after reset
0x00000B    SLOT_SELECT     RW      [5:0] key slot shown in SLOT_BINDING
0x00000C    SLOT_BINDING    RO      selected slot: [31:30] state
                                    (0 empty, 1 loaded, 2 bound),
                                    [25:16] connection and [15:8] key
                                    generation it is bound to
0x000010+p  PORT_MAC        RW      [47:0] source MAC address of port p
0x000018+p  PORT_COUNT      RO      [63:32] frames sent, [31:0] receive
                                    frames dropped, port p
0x000020+s  MDIO_COMMAND    RW      side s: [31:30] op (1 write, 2 read),
                                    [25:21] PHY, [20:16] register,
                                    [15:0] write data. A write starts
                                    the frame.
0x000022+s  MDIO_STATUS     RO      side s: [17] no answer, [16] busy,
                                    [15:0] read data
0x000024    POLL_LOSSES     RO      [8p+7:8p] link losses of port p
                                    from missed polls, modulo 256 (see
                                    `Link polling`_)
0x000030    FLASH_COMMAND   RW      [7:0] SPI opcode, [16:8] length in
                                    bytes, [24] start (reads as zero)
0x000031    FLASH_ADDRESS   RW      [23:0] byte address
0x000032    FLASH_DATA      RW      write: next 8 bytes to program,
                                    read: data of the last read command
0x000033    FLASH_STATUS    RO      [0] busy, [1] protected, [2] invalid,
                                    [3] aborted, [13:8] words queued
0x800000+   CONTEXT         WO      connection c, word w at
                                    0x800000 + 16c + w, w = 0 to 6
0x900000+   KEY_SLOT        WO      slot s, word w at 0x900000 + 4s + w,
                                    s = 0 to 63, w = 0 to 3
==========  ==============  ======  ========================================

``hb_irq`` is high while any bit of ``IRQ_CAUSE`` is set together with its
bit in ``IRQ_ENABLE``. It shows the two registers as they were two host cycles
earlier, and it is low while the bus interface is in reset.

The port MAC registers are written only while the port has no run in
flight, which holds after a drop or before the first OPEN of any connection
bound to it. Their value crosses to the core domain by a handshake, and a
run takes its port's address once, when it begins, so all frames of a run
carry the same source MAC. An SoC reset clears ``PORT_MAC`` and
``RECORD_LIMIT`` at once, but each port's core-side copies keep the values
from before the reset until the port's queues have been reset by the drop
that the SoC reset starts. The run that the port holds at the reset
therefore frames and completes with the old values until the drop cuts it.

``DRAIN_TIMEOUTS``, ``ECC_INJECTED`` and ``POLL_LOSSES`` count from the
board reset or the last loss of PLL lock and keep their values through every
other reset, the management reset included. A host may reset the management
block to recover from a PHY that stopped answering, and it should still see
afterwards which ports lost their link to that silence, so ``POLL_LOSSES``
is kept like ``DRAIN_TIMEOUTS`` and not cleared with the missed-poll counts.
A drain time-out also sets its port's bit in ``IRQ_CAUSE``, which an SoC
reset clears. After a time-out the port's outstanding descriptors get no
completion (specification, Drain time-out). ``ECC_INJECTED`` counts an
injection when its write reaches the store, so an injection that a reset
discarded never counts, and none counts twice.

``RECORD_LIMIT`` crosses to the core domain by a handshake like the port MAC
registers. A record completion compares its sequence number with the limit
when the record has left the cipher, and it may then wait in the port's
completion queue for as long as the host holds the bus. So the rule is
given for the record: every record that takes a byte from a descriptor sent
1 us or more after the write's data beat is compared with the new value.
``SLOT_BINDING`` is a copy that the image refreshes continuously from the
context store. A read shows the selected slot as it stood at most 2 us
earlier, once 2 us have passed since the last write of ``SLOT_SELECT``. Both
bounds are derived in the clock domain crossing document (Register
handshakes). The slots themselves are described under `Key slots`_.

``ECC_COUNT`` counts what the scrubber finds in the context array and the
key slots, so the
figure depends on the errors stored and not on how often a connection is
used. When the scrubber reads a word with a single-bit error, it writes the
corrected word back and counts one in bits 31:0. The error is then gone, so
each one counts exactly once. When it reads a word with a double-bit error,
it leaves the word as it is and counts one in bits 63:32, and it counts that
word again at every later visit. Reads by the ports and by the
configuration path correct a single-bit error on the fly and find a
double-bit error, whose outcome is given under `Error codes`_, but neither
counts. An error in a
word that is written again before the scrubber reaches it disappears without
a count, and so does every error while the scrubber is disabled. Both
fields saturate at 2^32 - 1 and restart at zero with the context store (SoC
reset, core reset, board reset or PLL lock). ``IRQ_CAUSE`` bit 1 is set when
the uncorrectable field changes to a value other than zero, so its return to
zero with a store reset sets nothing. A saturated field no longer changes, so
from then on an uncorrectable error sets no bit. The order and pace of the scrubber's visits
are in the specification (Context store).

Reset values
~~~~~~~~~~~~

Every stored register reads zero after a reset that clears it, and a reset
not named in its row leaves it as it was. The board reset and a loss of
either PLL's lock clear every stored register. A reset of one port (its drop,
transmit reset or receive reset) never changes another port's registers.
A drop of port ``p`` sets ``IRQ_CAUSE`` bit ``4 + p``, and bit ``8 + p``
once the port accepts messages again after its port-up command, so a host
that reads ``IRQ_CAUSE`` after the port's return sees both. The gates that
open after an SoC reset, a board reset or a lock loss set no port-up cause.

================  ========================================  ========================================
Register          Cleared by, besides the board reset       Kept through
                  and a PLL lock loss
================  ========================================  ========================================
ID                never, reads 0x4E56_4D45_544C_5331
STATUS            not stored, reads 0xFFF3 once both PLLs
                  are locked and every port has its link
                  and receive clock
IRQ_CAUSE         SoC reset                                 core, management and port resets,
                                                            apart from the drop bits above
IRQ_ENABLE        SoC reset                                 core, management and port resets
CFG_ACCEPTED      SoC reset, core reset                     management and port resets
ECC_COUNT         SoC reset, core reset                     management and port resets
DRAIN_TIMEOUTS    none                                      every other reset
ECC_INJECTED      none                                      every other reset
POLL_LOSSES       none                                      every other reset
RECORD_LIMIT      SoC reset, to 2^24 and not to zero        core, management and port resets
SLOT_SELECT       SoC reset                                 core, management and port resets
SLOT_BINDING      not stored, a copy of the key slot        the slots keep their contents
                  named in SLOT_SELECT                      through every reset
PORT_MAC p        SoC reset                                 core, management and port resets
PORT_COUNT p      bits 63:32 by an SoC reset, a core        bits 63:32 through the management
                  reset and a drop of port p                reset, every receive reset and other
                                                            ports' drops
MDIO_COMMAND s    SoC reset                                 core, management and port resets
MDIO_STATUS s     SoC reset                                 core and port resets, and a
                                                            management reset of an idle side
FLASH_COMMAND     SoC reset                                 core, management and port resets
FLASH_ADDRESS     SoC reset                                 core, management and port resets
FLASH_DATA        SoC reset                                 core, management and port resets
FLASH_STATUS      SoC reset                                 core and port resets, and a
                                                            management reset of an idle
                                                            controller with no word queued
================  ========================================  ========================================

The key slots are not registers. Like the context words they keep their
contents through every reset, board reset and lock loss included, and
after configuration every slot is empty.

``CFG_ACCEPTED`` is the write stamp, and a core reset restarts it together
with the store's count of finished writes (clock and reset plan, Resets).
A management reset that cuts an MDIO frame or a flash command reports it as
`MDIO`_ and `Commands`_ describe. The write-only registers (``CONTROL``,
``ECC_INJECT`` and the context space) and every unused address read zero
at all times.

The specification gives no reset for ``PORT_COUNT`` bits 31:0, the count of
dropped receive frames. No case drops a received frame, so these bits are
not checked after a reset.

Context space
~~~~~~~~~~~~~

Each connection has eleven 64-bit words, stored with eight check bits of a
SECDED code. The host writes words 0 to 6 through the context space of the
register map and only while the connection is closed. The port owns words 7
to 10 and changes them only as descriptors direct.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
0      63:0   AES key, bytes 0 to 7
1      63:0   AES key, bytes 8 to 15
2      63:0   static IV, bytes 0 to 7
3      63:32  static IV, bytes 8 to 11
3      31:30  port binding
3      29     header digest enable
3      28     data digest enable
3      27:13  maximum record content length, 1 to 16,384
3      10:0   MSS, 1 to 1,460
4      63:16  destination MAC address
4      15:0   802.1Q tag control: PCP [15:13], DEI [12], VID [11:0]
5      63:32  IPv4 source address
5      31:0   IPv4 destination address
6      63:48  TCP source port
6      47:32  TCP destination port
6      31:26  DSCP
6      25:24  ECN (reserved)
6      23     802.1Q tag present
7      63:32  TCP ack number
7      31:16  TCP window
8      63:0   TLS record sequence number of the next record
9      63:32  TCP snd_nxt
9      31:29  state: 0 closed, 1 open, 2 failed, 3 port down
9      28     alert sent
9      27     switching mark
9      23:16  error code of the last failure
9      15:8   key generation
9      7      key slot held
9      5:0    key slot held, with the previous generation's key
10     63:32  running data-digest CRC register of the PDU in progress
10     31:0   PDU data bytes left
=====  =====  ============================================================

Words 4 and 6 give the connection's 802.1Q tag and DSCP. With the tag
present bit set, every frame of the connection carries TPID 0x8100 and the
tag control word between the source MAC and the EtherType. With it clear,
the tag control word is ignored and the frames are untagged. The TOS byte of
every IPv4 header is DSCP << 2. The ECN field is reserved and ignored, and
every segment is sent Not-ECT, because the segmenter never sets CWR and
would send retransmits with ECT, both of which RFC 3168 forbids of an ECN
sender. A tag with VID 0xFFF, which IEEE 802.1Q reserves, fails the
connection with BAD_VLAN. VID 0 with the tag present is a priority tag and
is sent. A host that writes these fields as zero gets untagged frames with
a TOS byte of zero.

The configuration checks (BAD_CONFIG, then BAD_VLAN) run at OPEN and again
on the words a port loads at the start of every run, after the ECC check. A
configuration write that races an OPEN (below) can be applied after the
OPEN has read its words, and the run-start check then catches what the
OPEN could not see.

Every configuration write gets a completion of kind 0xE, with status 0 or
CONFIG_REFUSED. The image counts the configuration writes it accepts from the
bus and stamps every descriptor with that count. A port reads a run's context
only once the context store has finished that many configuration writes,
refused ones included, so every write the host sent before a descriptor is
applied or refused before the descriptor takes effect. A configuration write
sent after an OPEN descriptor for the same connection races it: the write is
either applied before the open or refused, and its completion tells which.

Word 9 carries three fields of the control records. The alert-sent bit is
set by the commit of an alert record and cleared only by CLOSE, and OPEN
writes the whole word. A drop and RESUME keep it. The slot fields name the
key slot that holds the connection's previous key, from the key switch until
the release by an ACK or CLOSE. The switching mark is set while a key
switch rewrites the connection's words and is clear at every other time
(specification, Key switch).

Key slots
~~~~~~~~~

The store holds 64 key slots beside the context array, each of four 64-bit
words with eight check bits of the same SECDED code. The host writes them
through the ``KEY_SLOT`` space.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
0      63:0   AES key, bytes 0 to 7
1      63:0   AES key, bytes 8 to 15
2      63:0   static IV, bytes 0 to 7
3      63:32  static IV, bytes 8 to 11
3      31:30  state: 0 empty, 1 loaded, 2 bound
3      25:16  connection the slot is bound to
3      15:8   key generation of the key the slot holds, when bound
3      2:0    words 0 to 2 written since the slot was last loaded, bound or
              released
=====  =====  ============================================================

A write of word 0, 1 or 2 leaves the slot empty and sets that word's bit in
word 3. A write of word 3 loads the slot only when all three bits are set:
it takes bits 63:32 from the host, sets the state to loaded and clears the
other fields. Without all three bits it is refused with CONFIG_REFUSED. A
write to a bound slot is refused too. Loading, binding and releasing clear
the three bits, so every loaded key was written whole since the slot last
held one. The host writes words 0 to 3 in that order. Without the bits, a
write of words 0 to 2 refused while the slot was bound, then the release,
then an accepted write of word 3 would load the previous generation's key
again, and a later switch would seal sequence number 0 under it a second
time. Slot writes are configuration writes: each is counted in
``CFG_ACCEPTED``, stamps the descriptors sent after it and gets a kind 0xE
completion, whose header carries the slot in the connection field and
0x100 + w in bits 15:0. The space ends at 0x9000FF (slot 63, word 3). A
write above it is a write to an unused address, like one above 0x803FFF in
the context space. It is ignored, gets no completion and does not count in
``CFG_ACCEPTED``. An ``ECC_INJECT`` write with bit 14 set takes the slot
from bits 9:4 and the word from bits 1:0, and ignores bits 13:10 and 3:2.

A key switch binds a loaded slot to its connection and stores the
connection's old key, old IV and old generation in it. A release empties
the slot, and only a slot that is bound to the releasing connection. The
host can follow the pool from the completions, and ``SLOT_BINDING`` shows
any slot's word 3 fields (see `Registers`_).

RGMII
-----

Each port runs RGMII at 1,000 Mb/s. The image sends ``rgmii_txc`` edge-aligned
with the data from an ODDR cell and relies on the PHY's internal transmit
delay. Receive data is captured with IDDR cells on ``rgmii_rxc`` and relies
on the PHY's internal receive delay. Both delays are assumed figures of the
PHY, and the timing budgets are in the specification.

Frames leave with a 7-byte preamble, the start delimiter, the frame and its
FCS, and at least 12 idle byte times between frames. ``tx_ctl`` carries
TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge, and the
image never asserts TX_ER.

MDIO
----

Each side has its own clause 22 bus (IEEE 802.3, Clause 22, Management
functions and frame structure). Side A carries ports 0 and 1 and side B
ports 2 and 3. Port ``p`` sits at PHY address ``1 + p % 2`` on bus
``p / 2``. We keep away from address 0 because many PHYs answer it as a
broadcast address, which would put both PHYs of a side on the bus at once.

MDC is ``mgmt_clk`` divided by 20, 200 ns high and 200 ns low (2.5 MHz). It
runs all the time outside a management reset and holds its level during one,
so a reset never cuts a phase short. MDC, the MDIO
output and the MDIO input have their registers in the I/O cells on
``mgmt_clk``, and the output enable has a fabric register on the same edge.
The timing at the pins is given against MDC and holds to within the skew
between those registers.

===============================================  ==========================
Event                                            Time
===============================================  ==========================
MDIO (and its enable) changes                    20 ns after MDC falls
setup of MDIO driven by the image to MDC rise    180 ns
hold of MDIO driven by the image after MDC rise  220 ns
MDIO sampled by the image                        20 ns before MDC rises
PHY output delay the image allows                0 to 300 ns after MDC
                                                 rises, leaving 80 ns for
                                                 the board
===============================================  ==========================

We sample before the rise and not at it, so a PHY that answers fast after
its own rise can never violate our hold time.

Every frame starts with 32 preamble ones and has 64 bit times in all. The
image drives start (01), op, PHY address, register address and, in a write,
the turnaround (10) and data, all most significant bit first. In a read it
releases MDIO from the first turnaround bit on and samples the second
turnaround bit and the 16 data bits. A PHY that does not pull the second
turnaround bit low has not answered. Between frames MDIO is released for at
least one bit time, so the board must pull it up. One frame takes 26 us
including that idle bit.

A management reset cuts a frame in progress, and MDC keeps running, so a PHY
may still be counting the bits of the cut frame. After every management
reset MDIO therefore stays released for 65 bit times (26 us) before the next
frame starts, which lets the PHY finish the cut frame and then see a whole
preamble. A PHY can still complete a write that the reset cut, with ones
from the pull-up as its remaining data bits.

A write of ``MDIO_COMMAND`` with op 1 (write) or 2 (read) starts a frame
and sets busy in ``MDIO_STATUS``. Busy clears once the frame has ended. For
a read, ``MDIO_STATUS`` then holds the data and the no-answer bit, which is
set when the second turnaround bit was high. The data of a read with no
answer is what the bus showed (0xFFFF with the pull-up). A write of
``MDIO_COMMAND`` while busy, and a write with op 0 or 3, changes the
register but starts nothing. ``MDIO_STATUS`` keeps the data of the last
read until the next one ends. A write that ends normally clears the
no-answer bit, and one cut by a management reset sets it, with data 0xFFFF.

A management reset cuts a frame short and releases MDIO at once. The side
then reports one result with the no-answer bit set and data 0xFFFF, which
clears busy if the cut frame, or the command waiting for it, was the
host's last command. A command still on its way to the management domain
is not cut. It starts after the reset, and its own result clears busy. An
SoC reset clears busy at once. A command already on its way or running still
runs, exactly once, and its result is ignored. A command that the reset
finds still in the register file is cleared with it and never runs. That
holds for the first 5 host cycles after the edge that samples the write's
data beat (longer when the command waits behind one from before an earlier
SoC reset), so within 6 host cycles of that edge either outcome is free. A command written after the
SoC reset waits for it and then runs as usual, with busy set from the
write. The table of words in flight in the specification (Resets and port
drop) gives every case.

Link polling
~~~~~~~~~~~~

Each side reads the BMSR (register 1) of its two PHYs every 6,400
management cycles (128 us). A poll goes ahead of a waiting host command,
and a frame that has started is never cut, so a poll read starts at most
two frames (52 us) after its round begins. Each PHY is therefore read at
least every 180 us, and the link status that a read returns is at most
206 us old when it is applied.

The link status bit (bit 2) latches low (IEEE 802.3, Clause 22,
22.2.4.2.13 Link Status): it reads zero when the link has failed at any
time since the last read, and a read sets it again if the link is up. We
read it once per poll and take it as it is, so a flap between two polls
still counts as a link loss for one poll period.

A poll is answered when the PHY pulls the second turnaround bit low, and a
poll without that zero is a missed poll. The image keeps a count of missed
polls in a row for each PHY. One or two missed polls leave the polled link
status as it was, and the third in a row sets it to down. An answered poll
clears the count and sets the polled status to the link status bit it read,
so a PHY that answers again brings its link back with the first poll that
reads the bit as one. We need the count because a PHY that has lost its
management interface can keep its receive clock running, and the receive
clock monitor would then never see it. Host reads of a PHY that go
unanswered report no answer in ``MDIO_STATUS`` and do not count as missed
polls.

The third missed poll in a row counts one in the port's field of
``POLL_LOSSES`` when the polled status was up until then, whatever the
``phy_int_n`` pin shows. The polls that follow do not count, and neither
does a silence that begins after an answered poll has read the link status
bit as zero, because the polled status is down already. So each count is one
loss of the polled link, and the port drop that follows is the same as for
any other link loss. For example, a PHY that stops answering for 1 ms,
answers for 1 ms with its link up and then falls silent for another 1 ms
adds two to its port's field.

Reads of one PHY start 76 to 180 us apart, because a round starts every
128 us and a read starts at most 52 us into its round. The turnaround bit is
sampled 18.8 us after a read starts and the read ends 7.2 us later. So a
silence that covers fewer than three turnaround bits never changes the
link, which holds for every silence shorter than 152 us, and every silence
longer than 540 us covers three. The third missed read ends at most
3 x 180 + 26 - 18.8 = 547.2 us after the turnaround bit of the last answered
read, and the port's link falls and its drop cause is raised two management
cycles later. The quickest case, a silence that starts just before a
turnaround bit, takes the link down 2 x 76 + 7.2 = 159.2 us later. The 26 us
of idle bus after a management reset (see `MDIO`_) can add to the gap that
spans it.

After a management reset every polled value is up, every count of missed
polls is zero, and polling starts once the PHY reset has been released. A
PHY that stays silent across a management reset therefore takes its link
down again after three more missed polls, and that loss counts once more.

A port's link, reported in ``STATUS`` bits 15:12 and used as a port-drop
cause, is up only while all of these hold:

* its ``phy_int_n`` pin is high,
* the last answered poll of its PHY read the link status bit as one, and
* its PHY has not missed three polls in a row since that poll.

Flash
-----

The flash is a 16 MB (128 Mbit) SPI NOR part with 24-bit addresses, run in
SPI mode 0 with one data line each way. Its clock leaves through
``USRMCLK`` at ``mgmt_clk`` divided by 4 (12.5 MHz, 40 ns high and 40 ns
low). ``flash_wpn`` is held low and ``flash_holdn`` high.

==============================================  ==========================
Event                                           Time
==============================================  ==========================
CSN falls                                       40 ns before the first
                                                clock rise
MOSI changes                                    with the clock fall
MISO sampled                                    at the clock rise
CSN rises                                       80 ns after the last
                                                clock rise, or 100 ns or
                                                more when an SoC reset
                                                stops a page program
                                                (at a byte boundary,
                                                clock low)
CSN high between two commands                   at least 160 ns
==============================================  ==========================

These figures are at the registers. The ``USRMCLK`` path adds the delay of
the configuration clock pin to the clock alone.

Commands
~~~~~~~~

The host writes ``FLASH_ADDRESS`` if the command needs one, queues program
data in ``FLASH_DATA`` and then writes ``FLASH_COMMAND`` with the opcode,
the length in bytes and the start bit. Only these commands are sent:

======  ==================  =======  =========  ========  ==============
Opcode  Command             Address  Data       Length    Words queued
======  ==================  =======  =========  ========  ==============
0x03    read                yes      in         1 to 8    0
0x05    read status         no       in         1 to 8    0
0x9F    read JEDEC ID       no       in         1 to 8    0
0x06    write enable        no       none       0         0
0x04    write disable       no       none       0         0
0x02    page program        yes      out        1 to 256  ceil(length/8)
0x20    4 KB erase          yes      none       0         0
0xD8    64 KB erase         yes      none       0         0
======  ==================  =======  =========  ========  ==============

Every write of ``FLASH_DATA`` while the controller is not busy queues one
word of program data, up to 32 words. Byte ``i`` of a page program is byte
``i % 8`` of word ``i / 8``, and byte 0 of a word is bits 63:56. A word
written while busy, or beyond the 32nd, is dropped. ``FLASH_STATUS`` bits
13:8 count the queued words, and a start empties the queue whatever the
command.

A management reset empties the queue too. The host side learns of it when
the queue closes for its reset, within 8 host cycles (64 ns) of the reset's
assertion, and clears the count then. A word written before that is taken
and counted and is lost with the queue. A word written after it, until the
queue has reopened, is dropped and not counted. A start written before the
count has cleared carries the old count, and a start still on its way to the
management side when the reset comes needs words that the reset has
emptied. Neither of them waits for its words. Before it selects the flash,
the controller waits at most 32 management cycles (640 ns) for the first
word of a page program, and for each word that it must discard after
refusing a command. A page program whose first word does not come completes
with the aborted bit set, and CSN stays high throughout. A refused command
whose words do not come reports the aborted bit beside the invalid or
protected bit. Commands that need no words run as usual. The wait is long
enough because every word of a command is queued before its start. A word
reaches the controller at most 2 host cycles and 5 management cycles after
its write, and the start behind it needs at least 2 host cycles and 4
management cycles to reach the controller.

A read command fills bytes 0 to ``length - 1`` of the ``FLASH_DATA`` read
value, byte 0 in bits 63:56, and clears the rest. The value stays until the
next read command ends. The controller does not wait for a program or erase
to finish inside the flash. The host polls the status register (0x05) for
WIP.

A start sets busy and clears the protected, invalid and aborted bits of
``FLASH_STATUS``. A start while busy is ignored. Busy clears when the
command has left the flash, or at once when it is refused.

The aborted bit is set when a command is cut short. A management reset
raises CSN at once and then reports an aborted result, which clears busy if
the cut command was the host's last one. A start still on its way to the
management domain is not cut, and it runs after the reset, except that a
page program finds its words gone and completes aborted as described above.
An SoC reset clears busy and the word queue, and a page program already
running stops with CSN high at its next word, so the flash programs only the
bytes it has received. A page program that reaches the controller after the
queue has closed finds no words and ends aborted without selecting the
flash. Any other command that the SoC reset finds on its way or running
still runs, exactly once, and its result is ignored. A start still in the
register file is cleared with it and never runs, with the window given for
MDIO commands. A start written after
the SoC reset waits for it, with busy set from the write.

Write protection
~~~~~~~~~~~~~~~~

The controller refuses a command in one of two ways, and the flash then sees
nothing at all (CSN stays high). Queued words are discarded.

* Invalid: the opcode is not in the table, or the length or the number of
  queued words does not match its row. ``FLASH_STATUS`` bit 2 is set.
* Protected: a page program or erase whose address lies below the update
  region's base (0x400000) or in the last 64 KB sector (0xFF0000 and up).
  ``FLASH_STATUS`` bit 1 is set.

An invalid command is never also reported as protected. Both bounds are
64 KB aligned, so every byte that an erase (aligned down to its 4 KB or
64 KB boundary) or a page program (which wraps inside its 256-byte page)
touches lies on the same side of a bound as its address. Reads are allowed
anywhere.

A typical update of one page: write enable, erase the 64 KB block, poll
status until WIP is clear, write enable, queue 32 words, page program of
256 bytes, poll status, then read back 8 bytes at a time.

Reboot
------

A write of ``CONTROL`` with bit 8 set drives ``programn_drive`` low for
1,000 management cycles (20 us), starting within 0.2 us of the write. A
second request during the pulse is ignored. Once the device sees PROGRAMN
low it starts to configure and its user pins float, so on the board the
pulse can end early and PROGRAMN needs its own pull-up. The minimum low
pulse that PROGRAMN needs is not at hand, so 20 us is an assumed figure, to
be checked against the ECP5 and ECP5-5G sysCONFIG Usage Guide
(sysCONFIG pins, PROGRAMN).

Requests that meet
------------------

Many requests share an address or a resource inside the image: the context
store, a port's queues and gate, the register file, the two MDIO buses and
the flash controller. The tables below give, for every pair that can meet,
what the image does. Where the order is free, the row says what each order
gives and how the host can tell which one happened. The last column names the
smoke cases that exercise the row. A row marked "none" has no case and has
not been run. A case listed as a known miss fails on the present RTL.

Context store
~~~~~~~~~~~~~

The store serves one request a cycle through a single in-order pipeline, so
every read returns every write granted before it. A configuration write, a
scrubber step and an error injection each hold every other grant from their
read until their write has been issued (8 core cycles).

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Two configuration writes to one word
     - Applied in the order sent. The later value stays.
     - ``smoke_reopen_busy``
   * - Configuration write, then a descriptor of the same connection
     - The descriptor reads the context only after the store has finished
       the write, so it sees the write's outcome. A descriptor inside a run
       uses the words read at the start of the run. No write can have
       changed them, because the connection is open and the store refuses
       it.
     - ``cx_key_before_open``, ``smoke_config_during_run``
   * - OPEN, then a configuration write of the same connection before the
       OPEN's completion
     - Free. The write is applied before the OPEN takes effect, or refused
       with CONFIG_REFUSED. Its kind 0xE completion tells which.
     - ``cx_key_write_racing_open``
   * - Configuration write to a connection that is open, failed or port
       down, whether or not its descriptors are queued or running
     - Refused with CONFIG_REFUSED. The run in progress and every later run
       keep the stored words.
     - ``smoke_config_refused``, ``smoke_config_during_run`` (open
       connections only)
   * - CLOSE, then a configuration write of the same connection before the
       CLOSE's completion
     - Free. The store checks word 9 for the write and writes the word as
       one locked step. If the CLOSE has written word 9 by then, the write
       is applied, else it is refused. The kind 0xE completion tells which.
       A write is never applied while the connection is still open.
     - ``cx_config_write_racing_close`` (the completion against the
       reopened connection's frames, and the testbench's configuration
       order check of every write against the stored word 9)
   * - Configuration write to words 7 to 15
     - Refused with CONFIG_REFUSED in every state of the connection.
     - ``smoke_config_during_run``
   * - Port write-back and a scrubber correction of one word
     - A port write granted before the scrubber's read is read, checked and
       kept by the scrubber. One granted after it waits until the correction
       has been written and then replaces it. No write is lost.
     - ``cx_scrub_race``
   * - Port read and the scrubber on one word with a single-bit error
     - The read returns the corrected word either way. Only the scrubber
       writes the correction back, and only that write-back counts in
       ECC_COUNT, once. If the port writes the word before the scrubber
       reads it, the error is gone and nothing counts.
     - ``cx_scrub_race``, ``smoke_ecc`` (data only), ``smoke_ecc_count``
       (ECC_COUNT after a port read and after the scrubber),
       ``smoke_ecc_count_passes`` (several words, a port and a
       configuration write ahead of the scrubber, and a double-bit error
       over two passes with IRQ_CAUSE bit 1)
   * - Error injection and a port or configuration write of one word
     - Served one after the other. The injection flips the bits of the word
       as it is stored when the injection's own read is served, and a later
       write stores a clean word.
     - ``smoke_ecc``
   * - Requests of several ports and the configuration path in one cycle,
       on the same word bank or not
     - One request is granted per cycle, round robin over the four ports and
       the configuration path, after a waiting injection or scrubber step.
       Every request reads one address of all eleven banks or writes one
       word, so two requests never meet inside an EBR. A request only waits
       and never sees another port's data.
     - ``smoke_mixed_ports``, ``cx_key_before_open``,
       ``smoke_reopen_busy``, ``cx_back_to_back_runs``
   * - Descriptors of one connection on two ports
     - A connection is bound to one port. The other port completes the
       descriptor with WRONG_PORT and writes nothing.
     - ``cx_wrong_port_descriptor``
   * - Two flushed runs of one connection posted back to back
     - The second run's reads leave the port after the first run's
       write-backs, in the same in-order channel, so they return the
       written words.
     - ``cx_back_to_back_runs``

Key slots
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Slot write, then a switching CONTROL naming the slot
     - The CONTROL's stamp orders it after the write, so its checks see
       the written slot.
     - ``smoke_control_key_update``
   * - Switching CONTROL, then a write of the slot it names before the
       CONTROL's completion
     - Free. The switch reads the slot again in its exchange. A write of
       word 0 to 2 that lands before the exchange empties the slot, and the
       switch then fails with SLOT_EMPTY with no KeyUpdate on the wire. A
       write of word 3 alone is refused, because the slot's written bits
       are clear while it is loaded. A write that lands after the exchange
       is refused. The kind 0xE and the CONTROL's completions tell which.
     - ``smoke_slot_write_racing_switch``
   * - Write to a bound slot
     - Refused with CONFIG_REFUSED. The slot keeps the previous key.
     - ``smoke_slot_errors``
   * - Writes of words 0 to 2 refused while the slot is bound, the release
       by ACK, then the write of word 3
     - The word 3 write is refused, because the release cleared the
       written bits, and the slot stays empty.
     - ``smoke_slot_errors``
   * - Switching CONTROLs of two ports naming one slot
     - The first exchange the store serves binds the slot. The other finds
       the slot bound in its own exchange and fails with SLOT_BOUND, and
       its KeyUpdate is not sealed.
     - ``smoke_slot_two_ports``
   * - RETX of the previous generation queued behind a long run, and the
       ACK with the release flag posted after it
     - Taken in queue order, so the RETX is sealed under the slot's key
       before the ACK releases the slot.
     - ``smoke_control_retx_behind_run``
   * - ACK with the release flag, then a RETX of the previous generation
     - The RETX fails with STALE_GENERATION and fails the connection.
     - ``smoke_control_release``, ``smoke_control_second_switch``
   * - ACK with the release flag, then a write of the same slot before the
       ACK's completion
     - Free. A write that reaches the store before the release is refused,
       because the slot is still bound, and one after it is applied as for
       an empty slot. The kind 0xE completion tells which.
     - none. The receiver's unit tests take either order; the smoke cases
       drain between the release and the next write of the slot
       (``smoke_control_second_switch``)
   * - Release of a slot that is not bound to the releasing connection
     - Word 9's slot fields are cleared and the slot is left as it is.
       This happens only after a cut switch (specification, Key switch).
     - ``smoke_exchange_lock_loss``
   * - Switch and an SoC reset, core reset or lock loss during its
       exchange
     - An SoC or core reset drops the port first and finds the exchange
       complete. After a lock loss the connection keeps its old key and
       sequence number, has the new ones, or fails its next descriptor with
       EXCHANGE_CUT (specification, Key switch). No key and sequence number
       pair is sealed twice.
     - ``smoke_exchange_cut``, ``smoke_exchange_lock_loss``
   * - Scrubber step, injection or slot write and an exchange
     - Each is a locked step of the store and they are served one after
       the other. An injection that lands before the exchange's reads fails
       the switch with SLOT_ECC (slot) or ECC_ERROR (context key words).
     - ``smoke_slot_ecc``

Descriptors of one port
~~~~~~~~~~~~~~~~~~~~~~~

A port takes its descriptors in queue order, and the rules of runs, records
and acknowledgments are in the specification. The rows below are the cases
where a descriptor meets a run that is still open.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - ACK inside a run of its own connection
     - The run goes on. Segments from the run offset E on carry the new
       values (specification, Acknowledgments). The ACK completes at once,
       ahead of the held data descriptor completions.
     - ``smoke_acks``, ``cx_acks_fill_queue``, and in the full set
       ``full_acks_in_128k_run`` and
       ``full_acks_300_between_two_descriptors``
   * - Failing ACK inside a run
     - The run goes on, and the ACK completes with its own code. When the
       ACK failed the run's own connection, the run's next data descriptor
       fails with CONN_FAILED and the run ends before it.
     - ``smoke_failing_acks_in_run``
   * - ACK of another connection inside a run
     - Word 7 of that connection is written. The run does not change.
     - ``smoke_acks``
   * - CONTROL inside a run of its own connection
     - The open record is committed and the completion it held is sent,
       then the control record follows in the same run. The run goes on
       unless the CONTROL is an alert, switches the key or carries the
       flush flag. A PDU in progress continues in the next data record.
     - ``smoke_control_close_notify``, ``smoke_control_key_update``,
       ``smoke_control_in_run``
   * - RETX, OPEN, CLOSE, RESUME or RAW after a run without flush, or a
       CONTROL of another connection
     - The run ends before the descriptor and its open record is committed.
       The descriptor then takes effect as a run of its own or on its own
       connection. A RETX writes nothing back and takes the acknowledgment
       from word 7.
     - ``smoke_bad_descriptors`` and ``smoke_burst_mismatch`` (CLOSE),
       ``smoke_run_end_kinds`` (RETX, RAW, RESUME and OPEN)

Port gate and queues
~~~~~~~~~~~~~~~~~~~~

A drop closes the port's gate in the host domain before the port's reset
asserts. The CONTROL write closes it from the host clock cycle right after
the write's data beat. Every other cause closes it about five host cycles
after the drop sequencer has seen the cause. The order between a drop and the
work of the port is decided by when a message passes the gate.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - CONTROL drop write and a descriptor or burst header of the same port
       right behind it
     - The parser shuts the gate from the drop bits of the write's data
       beat, so a header in the very next cycle is already refused. A
       descriptor is completed with PORT_DOWN by the host side, with a
       descriptor sequence number of zero, and a burst is discarded by its
       beat count.
     - ``smoke_drop_gate_descriptor``, ``smoke_drop_gate_burst`` (a burst
       let through shows only in a credit update sent before the port's
       reset)
   * - Drop and a burst in progress on the bus
     - The host sends every beat. Beats that reach the staging queue before
       the port's reset may be used up to the cut of the run (specification,
       Resets and port drop), and the rest are discarded by the burst's beat
       count. No later descriptor gets any of them.
     - ``smoke_drop_mid_burst``, ``smoke_drop_first``,
       ``smoke_link_loss_mid_burst``, ``smoke_clock_loss_mid_burst``,
       ``smoke_reset_host_mid_burst``, ``cx_stale_burst_after_drop``
   * - Drop and a descriptor sent just before it
     - The descriptor is queued. If the port is idle it may be taken and
       carried out before the drop reaches the port, otherwise it is
       completed with PORT_DOWN. Its completion tells which.
     - ``cx_drop_with_read_in_flight``
   * - Drop and a run without flush
     - The open record is committed at the end of the last descriptor taken
       and reported abandoned with every record not yet in a committed
       segment. The run's data descriptors complete with status 0 and the
       connection goes port down.
     - ``smoke_link_flap`` and ``tag_drop_resume`` (one record landed and
       one cut, with the open record empty at the drop)
   * - Drop and a flushed run still in the port
     - Free. Either the drop catches the run and its connection goes port
       down, or the run has ended and the connection stays open. A RESUME
       afterwards completes with 0 or NOT_PORT_DOWN, which tells which.
       Either way a record whose segment was not yet committed is reported
       abandoned.
     - ``cx_drop_after_commit``, ``cx_drop_after_commit_delays``,
       ``cx_drop_at_tag_delays``
   * - Drop and an ACK, OPEN, CLOSE or RESUME queued behind a run
     - Free. The descriptor is applied before the drop and completes with
       its own code, or it is not applied and completes with PORT_DOWN.
     - ``cx_drop_after_commit`` and ``cx_drop_after_commit_delays`` (ACK
       only)
   * - Two drop causes of one port, such as a link loss during a drop by
       CONTROL
     - One drop. The port's reset is held while any cause lasts, and the
       drop report follows the release of the last one.
     - ``smoke_drop_two_causes``
   * - Port-up command and a drop that has not finished
     - A port-up written while the gate is closed is kept until the drop has
       finished and its drop report has left. One written while the gate is
       open is ignored, and so is a port-up bit written together with the
       drop bit of the same port.
     - drop cases (the testbench writes port-up after the last completion,
       before or after the drop report as the timing falls),
       ``smoke_config_during_run`` (open gate)
   * - Drop and a host that stops taking completions
     - The drain waits for the host for 2^22 core cycles (44.74 ms), then
       the port's reset goes ahead. The completions it still owed are lost,
       ``DRAIN_TIMEOUTS`` and the port's ``IRQ_CAUSE`` bit count the
       time-out, and the other ports run on (specification, Drain time-out).
     - ``smoke_drain_timeout`` (shortened time-out), ``full_drain_timeout``

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Register read, then a write of the same register
     - The read returns the value before the write.
     - ``smoke_config_during_run``
   * - Register write, then a read of the same register
     - The read returns the written value.
     - ``smoke_config_during_run``, ``smoke_raw_and_registers``
   * - IRQ_CAUSE write of one to a bit and a new cause of that bit in the
       same cycle
     - The new cause wins and the bit stays set.
     - ``smoke_irq_cause_meets`` (the port-down causes of four drops, each
       met by a write in the same cycle)
   * - PORT_MAC write while a run of the port is in flight
     - Not allowed (see `Registers`_). Every frame carries the address that
       its run took when it began. Runs that begin after the new value has
       crossed into the core domain carry it, and the run in flight keeps
       the old one.
     - none. The host must not make this request, and which run is the
       first to take the new value is a matter of timing that no model can
       predict byte for byte.
   * - ECC_INJECT writes less than 32 host cycles apart
     - Kept in order, up to 16, and passed to the store at least 32 host
       cycles apart.
     - ``cx_scrub_race``
   * - Scrubber enable and traffic
     - Every 64 core cycles the scrubber takes one 8-cycle locked step in
       the store. Requests wait behind it, and no outcome changes.
     - ``cx_scrub_race``
   * - RECORD_LIMIT write while records of the port are completing
     - A record completion formed before the new value has reached the
       port compares with the old one, and any later one with the new
       value. Every record that takes a byte from a descriptor sent 1 us or
       more after the write uses the new value (see `Registers`_).
     - none. The ``host_regs`` unit testbench checks the register, and no
       case changes the limit while records complete.
   * - SLOT_SELECT write, then a SLOT_BINDING read within 2 us
     - Free. The read shows the previously selected slot or the new one.
       After 2 us it shows the new one.
     - none. The ``host_regs`` unit testbench checks the register fields,
       and no case reads ``SLOT_BINDING`` while a slot is bound.

MDIO, flash and reboot
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Host MDIO command and a link poll of the same side
     - The poll goes first, and a frame that has started is never cut. The
       command waits behind at most the two frames of one poll round
       (52 us), apart from the idle time after a management reset.
     - ``smoke_mdio_registers``, ``smoke_reset_mgmt_first``
   * - Link poll of a PHY that does not answer
     - A missed poll. The third in a row takes the port's link down, counts
       once in POLL_LOSSES if the polled link was up, and starts a drop. A
       host read of that PHY in between reports no answer and changes
       neither the link nor the count.
     - ``smoke_phy_silent``
   * - MDIO_COMMAND write while the side is busy
     - The register takes the value and nothing starts. Busy and the result
       belong to the earlier command.
     - ``smoke_busy_commands`` (side A only)
   * - MDIO frame and a management reset
     - The frame is cut and MDIO released at once. MDC holds its level while
       the reset lasts, and after it a high phase lasts at least 400 ns and a
       low phase at least 200 ns, so no phase is cut short. The side reports one result with the no-answer bit and data 0xFFFF,
       which clears busy, and the next frame starts after 65 idle bit times.
     - ``smoke_reset_mgmt_first``, ``smoke_mgmt_reset_mdc_phases``
   * - MDIO command and an SoC reset
     - Busy clears at once. A command already in the handshake still runs
       once, and its result, which carries the old tag, is dropped. A
       command written after the release waits for that frame and then
       runs, and only its own result reaches ``MDIO_STATUS`` (specification,
       Words in flight at a one-sided reset).
     - ``smoke_handshake_mdio_command``, ``smoke_handshake_mdio_result``
   * - FLASH_COMMAND start while the controller is busy
     - Ignored. A FLASH_DATA write in that time is dropped, and a
       FLASH_ADDRESS write changes the register but not the running
       command, which took its address at the start.
     - ``smoke_busy_commands`` (the running command is a write enable,
       which has no address)
   * - Flash command and a management reset
     - CSN rises at once and an aborted result clears busy. A command not
       yet taken by the management side runs once after the release.
       Program words queued across the reset are lost, and the word count
       in ``FLASH_STATUS`` returns to zero with them. A page program started
       before the count has cleared, or still on its way at the reset,
       waits 640 ns at the controller for its first word and then completes
       aborted, with CSN high throughout (see `Commands`_).
     - ``smoke_handshake_flash``, ``smoke_flash_words_mgmt_reset``,
       ``smoke_flash_command_after_mgmt_reset`` (a start before the count
       has cleared; none for a start still on its way)
   * - Flash command and an SoC reset
     - Busy and the word queue clear at once. A page program stops with CSN
       high at its next word, so the flash programs only the bytes it has
       received. Any other command in the handshake runs once to its end,
       and its result, with the old tag, is dropped. A command written after
       the release waits for it.
     - ``smoke_handshake_flash``
   * - Reboot and a flash command or a program or erase inside the flash
     - There is no interlock. The PROGRAMN pulse starts within 0.2 us of the
       write, and the device stops everything once it starts to configure.
       The host must wait until busy is clear and the flash's own WIP bit is
       clear before it reboots. What the flash and the next boot do
       otherwise is not defined here.
     - none. The outcome is left undefined, and the testbench has no model
       of the device's reconfiguration, so no case can check it.
   * - Second reboot request during the pulse
     - Ignored.
     - ``smoke_reboot``
   * - Reboot and any other request in flight
     - Lost without a completion, because the device reconfigures.
     - none. The loss comes from the reconfiguration, which the testbench
       does not model. In simulation the image runs on through the pulse.

Order on the bus
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requests
     - Outcome
     - Checked by
   * - Upstream messages of different sources
     - The order between completions, received frames, credit updates and
       register read data is free, and so is the order between ports. Each
       source keeps its own order (see `Completion (type 0x9)`_).
     - every case, because the comparison checks each kind in order
   * - Received frame on the bus and a receive reset of its port
     - The message is finished with zero beats up to the length its header
       gave.
     - ``smoke_rx_reset_on_bus`` (three of four resets land on the message
       of a 1,518-byte frame)
