"""Port state and the run: record commits, segment cutting and the abandon cut."""

from . import messages
from .frames import ACK, PSH, tcp_frame
from .tls import INNER_TYPE, RECORD_OVERHEAD, seal_record

MAX_DESCRIPTORS_PER_RECORD = 32
RECORD_LIMIT_RESET = 1 << 24


class Output:
    """One expected line. window is None for an exact line, else (number, kind)."""

    def __init__(self, value, window=None):
        self.value = value
        self.window = window
        self.descriptor = None


class Record:
    def __init__(self, start, length, completion):
        self.start = start
        self.end = start + length + RECORD_OVERHEAD
        self.completion = completion

    def abandon(self):
        self.completion.value[2] |= 1


class Run:
    def __init__(self, context, flow):
        self.context = context
        self.flow = flow
        self.mss = context.mss
        self.max_record = context.max_record
        self.start_snd = context.snd_nxt
        self.acks = [(0, context.ack, context.window)]
        self.wire = bytearray()
        self.open = bytearray()
        self.contributors = 0
        self.records = []
        self.last_end = 0
        self.committer = 0
        self.patch = []
        self.held = []
        self.cut = None
        self.cut_by_drop = False

    def next_content_offset(self):
        return len(self.wire) + 5 + len(self.open)

    def ack_at(self, offset):
        ack, window = self.acks[0][1:]
        for start, new_ack, new_window in self.acks:
            if start <= offset:
                ack, window = new_ack, new_window
        return ack, window


class Port:
    def __init__(self, number):
        self.number = number
        self.mac = 0
        self.run = None
        self.sequence = 0
        self.descriptors_taken = 0
        self.beats_taken = 0
        self.frames = []
        self.descriptor_completions = []
        self.record_completions = []
        self.received = []
        self.frames_sent = 0
        # link parts: the PHY's interrupt pin, its BMSR link bit, and whether it answers MDIO
        self.pin = True
        self.phy_link = True
        self.silent = False
        self.clock = True
        self.pending_event = None
        self.touched = {}
        self.refused_ack = False
        self.record_limit = RECORD_LIMIT_RESET
        self.pending_exchange = None
        # descriptors posted to the port, the one being taken, and the held completions
        # with the descriptor that commits their record, as (held, connection, sequence,
        # committer)
        self.posted = 0
        self.taking = None
        self.holds = []
        self.mark()

    @property
    def link(self):
        return self.pin and self.phy_link and not self.silent

    def streams(self):
        return [self.frames, self.descriptor_completions, self.record_completions, self.received]

    def mark(self):
        self.marks = [len(stream) for stream in self.streams()]
        # data descriptors taken since the last mark, per connection, as (kind, ordinal)
        self.touched = {}
        self.refused_ack = False

    def open_window(self, window, streams=None):
        for index, stream in enumerate(self.streams()):
            if streams is not None and index not in streams:
                continue
            for item in stream[self.marks[index]:]:
                if item.window is None:
                    item.window = window

    def send(self, frame):
        self.frames.append(Output(frame))
        self.frames_sent += 1

    def src_mac(self):
        return self.mac.to_bytes(6, "big")


def commit(port, run, inner_type=INNER_TYPE):
    """Commits the open record under the run's last committing descriptor."""
    context = run.context
    content = bytes(run.open)
    sequence = context.tls_sequence
    first_tcp = context.snd_nxt
    context.tls_sequence = (sequence + 1) & 0xFFFFFFFFFFFFFFFF
    context.snd_nxt = (first_tcp + len(content) + RECORD_OVERHEAD) & 0xFFFFFFFF
    context.wrote(8, 9)
    context.remember(sequence, content, first_tcp, inner_type)

    due = int(sequence >= port.record_limit)
    completion = Output(messages.completion(
        port.number, context.number, 0xF, 0, run.committer, len(content), sequence,
        (first_tcp << 32) | (context.generation << 16) | (inner_type << 8) | (due << 1)))
    port.record_completions.append(completion)
    start = len(run.wire)
    run.wire += seal_record(context.key, context.iv, sequence, content, inner_type)
    run.records.append(Record(start, len(content), completion))
    run.last_end = len(run.wire)
    run.open = bytearray()
    run.contributors = 0
    if port.taking is not None:
        for item in run.held:
            header = item.value[0]
            port.holds.append((item.descriptor, (header >> 48) & 0x3FF, (header >> 16) & 0xFF,
                               port.taking))
    run.held = []

    # completions held for the run's end show the record it commits
    for item in run.patch:
        item.value[2] = (item.value[2] & ~(0xFFFFFFFF << 16)) | (context.snd_nxt << 16)


def add_stream(port, run, stream):
    position = 0
    while position < len(stream):
        chunk = stream[position:position + run.max_record - len(run.open)]
        run.open += chunk
        run.contributors += 1
        position += len(chunk)
        if len(run.open) == run.max_record:
            commit(port, run)
    if run.open:
        run.last_end = run.next_content_offset()


def send_segments(port, flow, wire, mss, first_sequence, ack_at, limit=None, push=True):
    """Cuts wire every mss bytes and sends each segment that ends at or before limit."""
    for offset in range(0, len(wire), mss):
        payload = bytes(wire[offset:offset + mss])
        end = offset + len(payload)
        if limit is not None and end > limit:
            break
        ack, window = ack_at(offset)
        flags = ACK | (PSH if push and end == len(wire) else 0)
        port.send(tcp_frame(flow, first_sequence + offset, ack, window, flags, payload))


def end_run(port, cut=None, stalled=False, dropped=False):
    """Ends the port's TLS run. cut abandons everything from that wire offset on, and the
    segment that holds it if that segment started before it. A record stands only if all of
    it went out in segments that were sent. A stalled run never saw its end, so only its
    whole segments left. A drop commits the open record, whose bytes never reach the
    segmenter, and reports every record whose last segment was cut abandoned. At the end of
    a case those records are never reported."""
    run = port.run
    if run is None:
        return None
    port.run = None
    if stalled:
        cut = len(run.wire) - len(run.wire) % run.mss
        if run.cut is not None:
            cut = min(cut, run.cut)
        if dropped and run.open:
            commit(port, run)
    else:
        if run.open:
            commit(port, run)
        if cut is None:
            cut = run.cut

    send_segments(port, run.flow, run.wire, run.mss, run.start_snd, run.ack_at, cut,
                  push=not stalled)
    if cut is not None:
        # A record stands only if its last byte is in a segment that was sent. One that
        # ends before the cut in the segment the cut drops is lost and reported at once.
        sent_end = cut if cut >= len(run.wire) else cut - cut % run.mss
        for record in run.records:
            if record.end <= sent_end:
                continue
            if stalled and not dropped and record.end > cut:
                port.record_completions.remove(record.completion)
            else:
                record.abandon()
    return run
