"""TCP reassembly, TLS record opening and NVMe/TCP PDU parsing per incarnation."""

import hashlib
from dataclasses import dataclass, field

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from .checksums import crc32c

SEQUENCE_SPACE = 1 << 32
ALERT = 21
APPLICATION_DATA = 23
RECORD_HEADER = 5
PDU_HEADER = 24
MAX_STREAM = 1 << 26


def record_nonce(iv, sequence):
    padded = sequence.to_bytes(len(iv), "big")
    return bytes(a ^ b for a, b in zip(iv, padded))


def open_record(key, iv, sequence, header, body):
    """Decrypt one record; return the inner plaintext, or None when the tag fails."""
    try:
        return AESGCM(key).decrypt(record_nonce(iv, sequence), bytes(body), bytes(header))
    except InvalidTag:
        return None


@dataclass
class Group:
    """Contiguous segments of one connection, ending at PSH or where another frame cuts in."""

    key: tuple
    port: int
    sequence: int
    data: bytearray = field(default_factory=bytearray)
    segments: list = field(default_factory=list)

    @property
    def next_sequence(self):
        return (self.sequence + len(self.data)) % SEQUENCE_SPACE


def group_segments(items):
    """Split one port's checked frames into groups."""
    groups = []
    current = None
    for item in items:
        if not hasattr(item, "four_tuple"):
            current = None
            continue
        if current is None or item.key != current.key \
                or item.sequence != current.next_sequence:
            current = Group(item.key, item.port, item.sequence)
            groups.append(current)
        current.data += item.payload
        current.segments.append(item)
        if item.push:
            current = None
    return groups


@dataclass
class Opened:
    """One record of the stream, opened under the key its place gives it."""

    position: int
    length: int
    generation: int
    sequence: int
    inner_type: int
    content: bytes
    key: bytes
    nonce: bytes
    host: object = None
    control: object = None


def describe_content(inner_type, content):
    return f"type {inner_type} content {bytes(content[:8]).hex()}" \
           + ("..." if len(content) > 8 else "")


class Walker:
    """Records of the contiguous prefix in stream order. A record opens under the key of its
    generation and the next TLS sequence number. Behind a switching control record the next
    generation starts at its own first number, and behind an alert nothing may follow."""

    def __init__(self, stream):
        incarnation = stream.incarnation
        self.stream = stream
        self.epochs = incarnation.epochs or [None]
        self.epoch = 0
        self.sequence = incarnation.tls_sequence
        self.position = 0
        self.control = 0
        self.content = 0
        self.records = []
        self.problems = []
        self.stop = None
        self.tail = None
        self.closed_by = None
        self.hosts = {record.sequence: record for record in incarnation.host_records}

    def key(self, epoch):
        config = self.stream.incarnation.config
        item = self.epochs[epoch]
        return (config.key, config.iv) if item is None or item.key is None \
            else (item.key, item.iv)

    def generation(self):
        item = self.epochs[self.epoch]
        return self.stream.incarnation.generation if item is None else item.generation

    def where(self):
        label = f"conn {self.stream.incarnation.connection} " \
                f"(open at line {self.stream.incarnation.line})"
        generation = f" of generation {self.generation()}" if len(self.epochs) > 1 else ""
        return f"{label}: record {self.sequence}{generation} at offset {self.position}"

    def diagnose(self, header, body):
        """Which other key and sequence number open a record that failed, if any."""
        for epoch in range(len(self.epochs)):
            key, iv = self.key(epoch)
            start = self.epochs[epoch].sequence if self.epochs[epoch] is not None \
                else self.sequence
            for sequence in sorted({*range(max(0, self.sequence - 4), self.sequence + 5),
                                    *range(start, start + 5)}):
                if (epoch, sequence) == (self.epoch, self.sequence):
                    continue
                if open_record(key, iv, sequence, header, body) is not None:
                    generation = self.epochs[epoch].generation if self.epochs[epoch] \
                        else self.stream.incarnation.generation
                    return f", but it opens under key generation {generation} at TLS " \
                           f"sequence {sequence}"
        return ""

    def due(self):
        """The next control record that the case places at this point of the PDU stream."""
        controls = self.stream.incarnation.controls
        for control in controls[self.control:]:
            if control.offset is not None and control.offset <= self.content \
                    and not control.optional:
                return control
            if not control.optional:
                return None
        return None

    def match(self, inner_type, content):
        """Index of the control line this record answers, skipping controls that may be
        missing, or None."""
        controls = self.stream.incarnation.controls
        for index in range(self.control, len(controls)):
            control = controls[index]
            if control.inner_type == inner_type and control.content == bytes(content):
                return index
            if not control.optional:
                return None
        return None

    def advance(self, limit):
        data = self.stream.data
        while self.stop is None and self.position < limit:
            self.tail = None
            position = self.position
            if position + RECORD_HEADER > limit:
                self.tail = f"{self.where()}: partial record header"
                return
            header = data[position:position + RECORD_HEADER]
            length = int.from_bytes(header[3:5], "big")
            if header[0] != 0x17 or header[1:3] != b"\x03\x03":
                self.stop = f"{self.where()}: header {bytes(header).hex()}"
                return
            if not 17 < length <= self.stream.max_length():
                self.stop = f"{self.where()}: length field {length} outside 18 to " \
                            f"{self.stream.max_length()}"
                return
            if position + RECORD_HEADER + length > limit:
                self.tail = f"{self.where()}: {limit - position} of " \
                            f"{RECORD_HEADER + length} bytes arrived"
                return
            body = data[position + RECORD_HEADER:position + RECORD_HEADER + length]
            key, iv = self.key(self.epoch)
            inner = open_record(key, iv, self.sequence, header, body)
            if inner is None:
                self.stop = f"{self.where()}: authentication failed under key generation " \
                            f"{self.generation()} at TLS sequence {self.sequence}" \
                            + self.diagnose(header, body)
                return
            if self.closed_by is not None:
                self.stop = f"{self.where()}: follows the alert of line {self.closed_by} on " \
                            f"the same incarnation, and it is no copy of earlier bytes"
                return
            plain = bytes(inner).rstrip(b"\x00")
            if not plain:
                self.stop = f"{self.where()}: inner plaintext of zeros only"
                return
            inner_type, content = plain[-1], plain[:-1]
            record = Opened(position, length, self.generation(), self.sequence, inner_type,
                            content, key, record_nonce(iv, self.sequence))
            due = self.due()
            following = None
            if inner_type == APPLICATION_DATA:
                if due is not None and due.offset == self.content:
                    self.stop = f"{self.where()}: inner content type 23, but the control " \
                                f"record of line {due.line} " \
                                f"({describe_content(due.inner_type, due.content)}) is due " \
                                f"after {self.content} PDU stream bytes"
                    return
                self.content += len(content)
            elif self.epoch == 0 and self.sequence in self.hosts:
                record.host = self.hosts[self.sequence]
                if record.host.inner_type == ALERT and record.host.content[1:2] == b"\x00":
                    self.closed_by = record.host.line
            else:
                index = self.match(inner_type, content)
                if index is None:
                    wanted = due or next((control for control in
                                          self.stream.incarnation.controls[self.control:]
                                          if not control.optional), None)
                    found = f"{self.where()}: {describe_content(inner_type, content)}, "
                    if wanted is None:
                        self.stop = found + "where application data is due, because no " \
                                            "control or tls line of the case puts a record here"
                    elif wanted.offset is None or wanted.offset == self.content:
                        self.stop = found + f"where the control record of line {wanted.line} " \
                            f"({describe_content(wanted.inner_type, wanted.content)}) is due"
                    else:
                        self.stop = found + f"where application data is due, because the " \
                            f"next control record, of line {wanted.line}, follows " \
                            f"{wanted.offset} PDU stream bytes and {self.content} have arrived"
                    return
                control = self.stream.incarnation.controls[index]
                record.control = control
                control.found = True
                self.control = index + 1
                if control.offset is not None and control.offset != self.content:
                    self.problems.append(
                        f"{self.where()}: the control record of line {control.line} follows "
                        f"{self.content} PDU stream bytes, the case posts it after "
                        f"{control.offset}")
                if inner_type == ALERT:
                    self.closed_by = control.line
                if control.switch:
                    following = control.epoch
            self.records.append(record)
            self.position = position + RECORD_HEADER + length
            if following is not None:
                self.epoch = following
                self.sequence = self.epochs[following].sequence
            else:
                self.sequence += 1


class Stream:
    """Byte stream of one incarnation, offsets counted from its initial snd_nxt."""

    def __init__(self, incarnation):
        self.incarnation = incarnation
        self.data = bytearray()
        self.have = bytearray()
        self.high = 0
        self.walker = Walker(self)

    def offset(self, sequence):
        offset = (sequence - self.incarnation.snd_nxt) % SEQUENCE_SPACE
        return offset if offset < SEQUENCE_SPACE // 2 else None

    def conflicts(self, offset, data):
        end = min(offset + len(data), self.high)
        if end <= offset or self.data[offset:end] == data[:end - offset]:
            return []
        return [position for position in range(offset, end)
                if self.have[position] and self.data[position] != data[position - offset]]

    def contiguous(self):
        try:
            return self.have.index(0)
        except ValueError:
            return len(self.have)

    def fit(self, offset, data):
        """0 for a clean fit, 1 for a fit that leaves a hole, None for no fit."""
        if offset is None or offset + len(data) > MAX_STREAM or self.conflicts(offset, data):
            return None
        if offset > self.high:
            return 1
        if offset < self.high:
            return 0

        # appending: a run starts at a record boundary, so its first record must open
        if self.contiguous() < offset:
            return 0
        walker = self.walker
        walker.advance(offset)
        if walker.stop is not None or walker.position != offset:
            return 0
        if len(data) < RECORD_HEADER:
            return 0
        length = int.from_bytes(data[3:5], "big")
        if bytes(data[:3]) != b"\x17\x03\x03" or not 17 < length <= self.max_length():
            return None
        if len(data) < RECORD_HEADER + length:
            return 0
        key, iv = walker.key(walker.epoch)
        opened = open_record(key, iv, walker.sequence, data[:RECORD_HEADER],
                             data[RECORD_HEADER:RECORD_HEADER + length])
        return 0 if opened is not None else None

    def why_not(self, offset, data):
        """The key and sequence number that a record appended at offset was due under, and
        those that open it, when the walk has reached offset."""
        walker = self.walker
        if walker.stop is not None or walker.position != offset or len(data) < RECORD_HEADER:
            return ""
        length = int.from_bytes(data[3:5], "big")
        if len(data) < RECORD_HEADER + length:
            return ""
        return f" under key generation {walker.generation()} at TLS sequence " \
               f"{walker.sequence}" + walker.diagnose(data[:RECORD_HEADER],
                                                     data[RECORD_HEADER:RECORD_HEADER + length])

    def max_length(self):
        return self.incarnation.config.max_record + 17

    def new_record(self, offset):
        """TLS sequence of the record that an append at offset would begin, else None."""
        if offset is None or offset != self.high or self.contiguous() < offset:
            return None
        self.walker.advance(offset)
        if self.walker.stop is not None or self.walker.position != offset:
            return None
        return self.walker.sequence

    def insert(self, offset, data):
        end = offset + len(data)
        if end > len(self.data):
            grow = end - len(self.data)
            self.data += bytes(grow)
            self.have += bytes(grow)
        self.data[offset:end] = data
        self.have[offset:end] = b"\x01" * len(data)
        self.high = max(self.high, end)


@dataclass
class Received:
    pdu_type: int
    flags: int
    psh: bytes
    data: bytes
    offset: int


@dataclass
class Result:
    records: int = 0
    stream_bytes: int = 0
    content_bytes: int = 0
    pdus: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    opened: int = 0
    sequences: set = field(default_factory=set)
    records_at: dict = field(default_factory=dict)
    boundaries: list = field(default_factory=lambda: [0])
    host_records: int = 0
    controls: int = 0
    remarks: list = field(default_factory=list)
    partial: Received = None
    partial_note: str = None
    stops_inside: object = None
    stream: object = None


def open_records(stream, result, label, nonces=None):
    """Open every record of the contiguous prefix; return the content stream. nonces maps
    each key and nonce of the run to the digest of the first plaintext sealed under it."""
    incarnation = stream.incarnation
    limit = stream.contiguous()
    result.stream_bytes = limit
    if limit < stream.high:
        result.notes.append(f"{label}: stream stops at a hole at offset {limit} "
                            f"of {stream.high}")
    walker = stream.walker
    walker.advance(limit)
    content = bytearray()
    for record in walker.records:
        end = record.position + RECORD_HEADER + record.length
        where = f"{label}: record {record.sequence} of generation {record.generation} at " \
                f"offset {record.position}"
        if nonces is not None:
            check_nonce(nonces, record, where, incarnation, result)
        if record.host is not None:
            host_record(record.host, record, stream, result, where)
            continue
        result.sequences.add((record.generation, record.sequence))
        result.records_at[record.position] = (record.sequence, record.length - 17,
                                              record.generation, record.inner_type)
        result.boundaries.append(end)
        if record.control is not None:
            result.controls += 1
            continue
        content += record.content
        result.records += 1
    result.errors.extend(walker.problems)
    if walker.stop is not None:
        result.errors.append(walker.stop)
    elif walker.tail is not None:
        result.notes.append(walker.tail)
    result.opened = walker.position
    for record in incarnation.host_records:
        if not record.found and record.sequence >= walker.sequence:
            result.notes.append(f"{label}: TLS record of line {record.line} (content type "
                                f"{record.inner_type}, sequence {record.sequence}) never arrived")
    for control in incarnation.controls:
        if not control.found and not control.optional:
            result.notes.append(f"{label}: control record of line {control.line} "
                                f"({describe_content(control.inner_type, control.content)}) "
                                f"never arrived")
    return content


def lies_whole(stream, offset, length, generation, sequence):
    """Whether the record of length content bytes that a completion places at offset, beyond
    the records that the walk opened, arrived whole and opens under the key of its generation
    at its TLS sequence number. A record behind an abandoned one that was never sent again
    lies there."""
    end = offset + RECORD_HEADER + length + 17
    if end > len(stream.have) or not all(stream.have[offset:end]):
        return False
    header = bytes(stream.data[offset:offset + RECORD_HEADER])
    if header != b"\x17\x03\x03" + (length + 17).to_bytes(2, "big"):
        return False
    walker = stream.walker
    for epoch, item in enumerate(walker.epochs):
        if (stream.incarnation.generation if item is None else item.generation) == generation:
            key, iv = walker.key(epoch)
            return open_record(key, iv, sequence, header,
                               stream.data[offset + RECORD_HEADER:end]) is not None
    return False


def check_nonce(nonces, record, where, incarnation, result):
    """Fail a record whose key and nonce sealed another plaintext before in the same
    incarnation. An OPEN names its key and first TLS sequence number, so a reuse across two
    OPENs is the case's own choice and only noted."""
    digest = hashlib.sha256(bytes([record.inner_type]) + record.content).digest()
    first = nonces.setdefault((record.key, record.nonce), (digest, where, incarnation))
    if first[0] == digest:
        return
    message = f"{where}: sealed under the key and nonce of {first[1]} with another plaintext"
    if first[2] is incarnation:
        result.errors.append(message)
    else:
        result.remarks.append(message + ", which the case's OPEN asks for")


def host_record(expected, record, stream, result, where):
    """Check a record that the host sealed itself against its tls line."""
    problems = []
    if record.inner_type != expected.inner_type or record.content != expected.content:
        problems.append(f"content {record.content.hex()} of type {record.inner_type}, the tls "
                        f"line sends {expected.content.hex()} of type {expected.inner_type}")
    snd_nxt = (stream.incarnation.snd_nxt + record.position) % SEQUENCE_SPACE
    if snd_nxt != expected.snd_nxt:
        problems.append(f"at TCP sequence {snd_nxt}, the tls line gives {expected.snd_nxt}")
    if problems:
        result.errors.append(f"{where}: record of the tls line {expected.line}: "
                             + ", ".join(problems))
        return False
    expected.found = True
    result.host_records += 1
    return True


def parse_pdus(content, incarnation, result, label):
    config = incarnation.config
    position = 0
    while position < len(content):
        if position + PDU_HEADER > len(content):
            result.notes.append(f"{label}: partial PDU header at content offset {position}")
            return False
        header = content[position:position + PDU_HEADER]
        pdu_type, flags, header_length, data_offset = header[0], header[1], header[2], header[3]
        pdu_length = int.from_bytes(header[4:8], "little")
        where = f"{label}: PDU at content offset {position}"
        header_digest = flags & 1
        data_digest = (flags >> 1) & 1
        data_length = pdu_length - PDU_HEADER - 4 * header_digest - 4 * data_digest
        problems = []
        if header_length != PDU_HEADER:
            problems.append(f"HLEN {header_length}")
        if data_length < 0:
            result.errors.append(f"{where}: PLEN {pdu_length} too short for its digests")
            return False
        if header_digest != config.header_digest:
            problems.append(f"HDGSTF {header_digest} with header digest "
                            f"{'on' if config.header_digest else 'off'}")
        if data_digest != (config.data_digest and data_length > 0):
            problems.append(f"DDGSTF {data_digest} with data digest "
                            f"{'on' if config.data_digest else 'off'} and DATAL {data_length}")
        expected_offset = 0 if data_length == 0 else PDU_HEADER + 4 * header_digest
        if data_offset != expected_offset:
            problems.append(f"PDO {data_offset}, expected {expected_offset}")
        if problems:
            result.errors.append(f"{where}: " + ", ".join(problems))
        if position + pdu_length > len(content):
            note = f"{where}: {len(content) - position} of {pdu_length} bytes arrived"
            result.notes.append(note)
            start = position + PDU_HEADER + 4 * header_digest
            if start <= len(content):
                result.partial = Received(pdu_type, flags, bytes(header[8:24]),
                                          bytes(content[start:start + data_length]), position)
                result.partial_note = note
            return False

        cursor = position + PDU_HEADER
        if header_digest:
            digest = int.from_bytes(content[cursor:cursor + 4], "little")
            if crc32c(header) != digest:
                result.errors.append(f"{where}: header digest wrong")
            cursor += 4
        data = bytes(content[cursor:cursor + data_length])
        cursor += data_length
        if data_digest:
            digest = int.from_bytes(content[cursor:cursor + 4], "little")
            if crc32c(data) != digest:
                result.errors.append(f"{where}: data digest wrong")
        result.pdus.append(Received(pdu_type, flags, bytes(header[8:24]), data, position))
        position += pdu_length
    return True


def expected_flags(pdu, config):
    flags = pdu.flags & ~0x03 & 0xFF
    flags |= config.header_digest
    if config.data_digest and pdu.data_length > 0:
        flags |= 0x02
    return flags


def compare_pdus(incarnation, result, label, lost=False):
    """lost: the PDUs that did not arrive went down with an abandoned record.

    A PDU marked deliver=0 whose START passed but a later descriptor failed has its bytes up
    to that descriptor in records that the run's end commits, and those records are sent
    whole. So the stream may end inside such a PDU, after the last byte that its passing
    descriptors gave, and the PDU is then kept as result.stops_inside."""
    received = list(result.pdus)
    config = incarnation.config
    partial = result.partial
    for pdu in incarnation.pdus:
        where = f"{label}: PDU of line {pdu.line}"
        candidate = received[0] if received else None
        matches = candidate is not None and candidate.pdu_type == pdu.pdu_type \
            and candidate.flags == expected_flags(pdu, config) and candidate.psh == pdu.psh \
            and candidate.data == bytes(pdu.data) and len(pdu.data) == pdu.data_length
        if not pdu.deliver:
            if matches:
                result.errors.append(f"{where}: marked deliver=0 but arrived whole")
                received.pop(0)
            elif candidate is None and partial is not None and result.stops_inside is None \
                    and partial.pdu_type == pdu.pdu_type and partial.psh == pdu.psh \
                    and partial.flags == expected_flags(pdu, config) \
                    and partial.data == bytes(pdu.data) and len(pdu.data) < pdu.data_length:
                result.stops_inside = pdu
            continue
        if pdu.optional and not matches:
            result.remarks.append(f"{where}: did not arrive, and a descriptor of it completed "
                                f"with PORT_DOWN")
            continue
        if candidate is None:
            if lost:
                result.notes.append(f"{where}: lost with an abandoned record")
            else:
                result.errors.append(f"{where}: never arrived")
            continue
        received.pop(0)
        if matches:
            continue
        problems = []
        if candidate.pdu_type != pdu.pdu_type:
            problems.append(f"type {candidate.pdu_type}, submitted {pdu.pdu_type}")
        if candidate.flags != expected_flags(pdu, config):
            problems.append(f"flags 0x{candidate.flags:02x}, expected "
                            f"0x{expected_flags(pdu, config):02x}")
        if candidate.psh != pdu.psh:
            problems.append(f"PSH {candidate.psh.hex()}, submitted {pdu.psh.hex()}")
        if candidate.data != bytes(pdu.data):
            first = next((index for index, (a, b) in enumerate(zip(candidate.data, pdu.data))
                          if a != b), min(len(candidate.data), len(pdu.data)))
            problems.append(f"{len(candidate.data)} data bytes against {len(pdu.data)} "
                            f"submitted, first difference at byte {first}")
        result.errors.append(f"{where}: " + ", ".join(problems))
    for extra in received:
        result.errors.append(f"{label}: PDU at content offset {extra.offset} "
                             f"(type {extra.pdu_type}) was never submitted")
