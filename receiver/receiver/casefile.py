"""Case file reader: what the host submitted, split into connection incarnations."""

import ipaddress
from collections import defaultdict
from dataclasses import dataclass, field


class CaseError(Exception):
    pass


WORD_MASK = (1 << 32) - 1
MAX_DESCRIPTOR_BYTES = 4096
RECORD_OVERHEAD = 22

# raw frames, lengths without FCS
BROADCAST = b"\xff" * 6
TPID = b"\x81\x00"
ETHERTYPE_RAW = b"\x88\xb5"
MIN_FRAME = 60
MIN_RAW = 14
MAX_UNTAGGED = 1514
MAX_RAW = 1518

# descriptor kinds
START, CONT, ACK, OPEN, CLOSE, RESUME, RETX, RAW, CONTROL = range(1, 10)

# status codes of the configuration checks and of a refused write
CHECK_CODES = {"BAD_CONFIG": 0x0E, "BAD_VLAN": 0x10}
CONFIG_REFUSED, ECC_ERROR = 0x0D, 0x0C
WRONG_PORT, BAD_LENGTH, NOT_OPEN, ALREADY_OPEN = 0x02, 0x03, 0x04, 0x05
CONN_FAILED, PORT_DOWN, PDU_SEQUENCE = 0x06, 0x07, 0x08
STALE_GENERATION, BAD_RANGE, BURST_MISMATCH, RAW_UNTAGGED = 0x09, 0x0A, 0x0B, 0x11
NOT_PORT_DOWN = 0x0F
BAD_CONTROL, ALERT_SENT, EXCHANGE_CUT, SLOT_HELD, SLOT_ECC = 0x12, 0x13, 0x14, 0x15, 0x16
SLOT_EMPTY, SLOT_BOUND, RECORD_LIMIT = 0x17, 0x18, 0x19

# codes that leave the context as it was
KEEPS_CONTEXT = {0, WRONG_PORT, NOT_OPEN, ALREADY_OPEN, CONN_FAILED, NOT_PORT_DOWN}

# lines that post one descriptor, with its kind (desc gives its own)
QUEUED = {"start": START, "cont": CONT, "ack": ACK, "open": OPEN, "close": CLOSE,
          "resume": RESUME, "retx": RETX, "raw": RAW, "tls": RAW, "control": CONTROL,
          "desc": None}

# TLS inner content types
ALERT, HANDSHAKE, APPLICATION_DATA = 21, 22, 23
MAX_CONTROL = 16384

# key slots: states of word 3 and the first register word of the KEY_SLOT space
SLOTS = 64
EMPTY, LOADED, BOUND = 0, 1, 2
KEY_WORDS = {0, 1, 2}

# codes with which a switch that passed its slot check can still fail in its exchange
EXCHANGE_CODES = {ECC_ERROR, SLOT_ECC, SLOT_EMPTY, SLOT_BOUND}
KEY_SLOT_BASE = 0x900000
REG_RECORD_LIMIT = 0x00000A
DEFAULT_RECORD_LIMIT = 1 << 24

# the first TLS sequence number above 2^24.5 full-size records (RFC 8446, section 5.5)
HARD_LIMIT = 23726566

# events after which the receiver no longer predicts an OPEN of the port
DISTURBING_PORT = {"tx_reset", "rx_reset", "port_drop", "link_down", "rx_clock_stop",
                   "phy_silent", "mdio_link_down", "completions_lost"}
DISTURBING_ALL = {"host_reset", "core_reset", "core_pll_loss", "host_pll_loss",
                  "handshake_reset", "mgmt_reset", "mgmt_reset_mdc", "parity_error",
                  "parity_up"}
# resets that can be aimed at an exchange and cut it, where the others drain the ports first
LOCK_LOSSES = {"core_pll_loss", "host_pll_loss"}
# resets of the bus interface, which lose the completions still to come
BUS_RESETS = LOCK_LOSSES | {"host_reset"}
REG_CONTROL, REG_ECC_INJECT = 0x4, 0x7

EVENTS = {
    "host_reset", "core_reset", "tx_reset", "rx_reset", "mgmt_reset",
    "port_drop", "link_down", "link_up", "rx_clock_stop", "ecc_inject", "parity_error",
    "parity_up", "mdio_link_down", "mdio_link_up", "core_pll_loss", "host_pll_loss",
    "context_save", "context_compare", "handshake_reset", "upstream_hold", "upstream_release",
    "rate_watch", "rate_check", "completions_lost", "mgmt_reset_mdc", "phy_silent", "phy_answer",
    "ecc_inject_slot", "register_baseline",
}

# after these a port's completions may be lost or its connections may have been caught mid-run
LOSING_PORT = {"completions_lost", "phy_silent"}


def parse_number(text):
    try:
        if text.lower().startswith("0x"):
            return int(text[2:], 16)
        return int(text, 10)
    except ValueError:
        raise CaseError(f"bad number {text!r}") from None


def parse_hex(text, length):
    if len(text) != 2 * length:
        raise CaseError(f"expected {2 * length} hex digits, got {text!r}")
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise CaseError(f"bad hex {text!r}") from None


def seeded_bytes(seed, count):
    value = seed & WORD_MASK
    out = bytearray(count)
    for index in range(count):
        out[index] = (value >> 16) & 0xFF
        value = (1103515245 * value + 12345) & WORD_MASK
    return bytes(out)


@dataclass
class Config:
    """Context words 0 to 6 of one connection."""

    words: list = field(default_factory=lambda: [0] * 7)

    @property
    def key(self):
        return self.words[0].to_bytes(8, "big") + self.words[1].to_bytes(8, "big")

    @property
    def iv(self):
        return self.words[2].to_bytes(8, "big") + (self.words[3] >> 32).to_bytes(4, "big")

    @property
    def port(self):
        return (self.words[3] >> 30) & 0x3

    @property
    def header_digest(self):
        return (self.words[3] >> 29) & 1

    @property
    def data_digest(self):
        return (self.words[3] >> 28) & 1

    @property
    def max_record(self):
        return (self.words[3] >> 13) & 0x7FFF

    @property
    def mss(self):
        return self.words[3] & 0x7FF

    @property
    def destination_mac(self):
        return (self.words[4] >> 16).to_bytes(6, "big")

    @property
    def tci(self):
        return self.words[4] & 0xFFFF

    @property
    def tagged(self):
        return bool((self.words[6] >> 23) & 1)

    @property
    def vlan(self):
        """VID of the connection's tag, or None when it sends untagged frames."""
        return self.tci & 0xFFF if self.tagged else None

    @property
    def tos(self):
        # ECN is reserved in the context, so the wire always carries Not-ECT
        return ((self.words[6] >> 26) & 0x3F) << 2

    @property
    def source_ip(self):
        return (self.words[5] >> 32).to_bytes(4, "big")

    @property
    def destination_ip(self):
        return (self.words[5] & WORD_MASK).to_bytes(4, "big")

    @property
    def source_port(self):
        return (self.words[6] >> 48) & 0xFFFF

    @property
    def destination_port(self):
        return (self.words[6] >> 32) & 0xFFFF

    @property
    def four_tuple(self):
        return (self.source_ip, self.destination_ip, self.source_port, self.destination_port)

    @property
    def stream_key(self):
        return (self.port, self.vlan, self.four_tuple)

    def problem(self):
        """Error name of the configuration checks at OPEN and run start, or None."""
        if not 1 <= self.max_record <= 16384 or not 1 <= self.mss <= 1460:
            return "BAD_CONFIG"
        if self.tagged and self.vlan == 0xFFF:
            return "BAD_VLAN"
        return None


@dataclass
class Pdu:
    """One submitted PDU as the host described it."""

    line: int
    pdu_type: int
    flags: int
    psh: bytes
    data_length: int
    deliver: bool
    data: bytearray = field(default_factory=bytearray)
    optional: bool = False


@dataclass
class HostRecord:
    """A TLS record that the host seals in software and sends as a RAW frame."""

    line: int
    inner_type: int
    content: bytes
    sequence: int
    snd_nxt: int
    found: bool = False


@dataclass
class Epoch:
    """The records of one key generation within an incarnation."""

    generation: int
    key: bytes
    iv: bytes
    sequence: int


@dataclass
class ControlRecord:
    """A control record that a CONTROL line asks for. offset is the count of PDU stream
    bytes before it, None when a descriptor ahead of it has no predicted outcome, and an
    optional record may be missing because its CONTROL was not predicted."""

    line: int
    inner_type: int
    content: bytes
    switch: bool
    offset: int
    optional: bool = False
    found: bool = False
    epoch: int = None


@dataclass
class KeySlot:
    words: list = field(default_factory=lambda: [0] * 4)
    state: int = EMPTY
    connection: int = None
    generation: int = 0
    ecc: set = field(default_factory=set)
    touched: int = None
    released: int = None
    uncertain: str = None
    written: set = field(default_factory=set)
    written_unknown: str = None

    def clear_written(self):
        """Loading, binding and releasing clear the written bits of words 0 to 2."""
        self.written = set()
        self.written_unknown = None

    @property
    def key(self):
        return self.words[0].to_bytes(8, "big") + self.words[1].to_bytes(8, "big")

    @property
    def iv(self):
        return self.words[2].to_bytes(8, "big") + (self.words[3] >> 32).to_bytes(4, "big")


@dataclass
class Limit:
    """TLS sequence number and fill of the open record, for the record limit."""

    sequence: int
    fill: int = 0

    def last(self, count, size):
        return self.sequence + (self.fill + count - 1) // size

    def add(self, count, size, close):
        total = self.fill + count
        self.sequence += total // size
        self.fill = total % size
        if close and self.fill:
            self.sequence += 1
            self.fill = 0

    def close(self):
        if self.fill:
            self.sequence += 1
            self.fill = 0


@dataclass
class Incarnation:
    """One connection from a successful OPEN to its CLOSE."""

    connection: int
    line: int
    config: Config
    tls_sequence: int
    snd_nxt: int
    pdus: list = field(default_factory=list)
    failed: bool = False
    pdu_open: Pdu = None
    generation: int = 0
    retransmitted: set = field(default_factory=set)
    open_port: int = 0
    open_ordinal: int = 0
    race_code: str = None
    race_reported: bool = False
    dropped: bool = False
    host_records: list = field(default_factory=list)
    epochs: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    stream_bytes: int = 0
    offsets_known: bool = True
    alert_sent: bool = False
    held_slot: int = None
    low: Limit = None
    high: Limit = None

    @property
    def current_generation(self):
        return self.epochs[-1].generation if self.epochs else self.generation

    @property
    def generations(self):
        return [epoch.generation for epoch in self.epochs] or [self.generation]


@dataclass
class Connection:
    number: int
    config: Config = field(default_factory=Config)
    current: Incarnation = None
    incarnations: list = field(default_factory=list)
    open_unconfirmed: bool = False
    close_unconfirmed: bool = False
    open_refused: str = None
    generation: int = 0


@dataclass
class Retransmit:
    """One retx line, with the completion that the capture gives it."""

    line: int
    connection: int
    port: int
    sequence: int
    tcp: int
    generation: int
    first: int
    end: int
    current: Incarnation
    disturbed: int
    reported: object = None
    bound: bool = True
    failed: bool = False
    burst_mismatch: bool = False
    unsure: str = None
    predicted: int = None
    inner_type: int = 0
    connection_generation: int = None


@dataclass
class ExchangeClaim:
    """A switch that passed its slot check by the case but failed in its exchange by its
    completion. A later slot write, switch or injection must explain it before the next
    drain."""

    line: int
    connection: int
    slot: int
    code: int
    explained: bool = False


@dataclass
class Slot:
    """A descriptor's place in its port's queue, which its completion reports modulo 256."""

    line: int
    kind: int
    port: int
    connection: int
    ordinal: int
    number: int
    valid: bool = True


@dataclass
class Posted:
    """A descriptor line with the status the receiver predicts for its completion, or the
    reason it can't (unsure)."""

    line: int
    kind: int
    connection: int
    port: int
    predicted: int
    incarnation: Incarnation
    unsure: str = None
    reported: object = None
    generation: int = None

    @property
    def status(self):
        """The status the case goes on with: the completion's where the receiver follows it."""
        if self.unsure is not None and self.reported is not None:
            return self.reported.status
        return self.predicted


class Case:
    def __init__(self):
        self.connections = {}
        self.port_macs = {port: set() for port in range(4)}
        self.raw_frames = {port: [] for port in range(4)}
        self.problems = []
        self.notes = []
        self.configured = set()
        self.retransmits = []
        self.posted = []
        self.slots = []
        self.disturbances = defaultdict(list)
        self.ecc_lines = defaultdict(list)
        self.pll_losses = []
        self.completion_losses = defaultdict(list)
        self.open_counts = defaultdict(int)
        self.record_limits = [(0, DEFAULT_RECORD_LIMIT)]
        self.slot_counts = defaultdict(int)
        self.slot_writes = []
        self.exchange_checks = 0

    def connection(self, number):
        if not 0 <= number < 1024:
            raise CaseError(f"connection {number} out of range")
        return self.connections.setdefault(number, Connection(number))

    def incarnations(self):
        found = []
        for connection in self.connections.values():
            found.extend(connection.incarnations)
        return sorted(found, key=lambda incarnation: incarnation.line)


def arguments_keys(tokens):
    return [token.split("=", 1)[0] for token in tokens if "=" in token]


def split_fields(tokens, allowed, flags=()):
    positional, named, present = [], {}, set()
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            if key not in allowed:
                raise CaseError(f"unknown field {key!r}")
            named[key] = value
        elif token in flags:
            present.add(token)
        else:
            positional.append(token)
    return positional, named, present


def require(named, keys):
    missing = [key for key in keys if key not in named]
    if missing:
        raise CaseError("missing " + ", ".join(missing))


def one_positional(positional):
    if len(positional) != 1:
        raise CaseError(f"expected one positional argument, got {len(positional)}")
    return parse_number(positional[0])


def ipv4(text):
    try:
        return int(ipaddress.IPv4Address(text))
    except ValueError:
        raise CaseError(f"bad IPv4 address {text!r}") from None


def optional(named, key, largest):
    value = parse_number(named.get(key, "0"))
    if not 0 <= value <= largest:
        raise CaseError(f"{key}={value} outside 0 to {largest}")
    return value


def config_words(named):
    require(named, ["port", "key", "iv", "dmac", "sip", "dip", "sport", "dport", "mss",
                    "maxrec", "hdgst", "ddgst"])
    key = parse_hex(named["key"], 16)
    iv = parse_hex(named["iv"], 12)
    word3 = (int.from_bytes(iv[8:], "big") << 32
             | (parse_number(named["port"]) & 0x3) << 30
             | (parse_number(named["hdgst"]) & 1) << 29
             | (parse_number(named["ddgst"]) & 1) << 28
             | (parse_number(named["maxrec"]) & 0x7FFF) << 13
             | (parse_number(named["mss"]) & 0x7FF))
    tci = optional(named, "pcp", 0x7) << 13 | optional(named, "dei", 1) << 12 \
        | optional(named, "vid", 0xFFF)
    return [
        int.from_bytes(key[:8], "big"),
        int.from_bytes(key[8:], "big"),
        int.from_bytes(iv[:8], "big"),
        word3,
        int.from_bytes(parse_hex(named["dmac"], 6), "big") << 16 | tci,
        ipv4(named["sip"]) << 32 | ipv4(named["dip"]),
        (parse_number(named["sport"]) & 0xFFFF) << 48
        | (parse_number(named["dport"]) & 0xFFFF) << 32
        | optional(named, "dscp", 0x3F) << 26 | optional(named, "ecn", 0x3) << 24
        | optional(named, "tag", 1) << 23,
    ]


def default_psh(connection, data_length):
    # C2HData layout: CCCID, reserved, DATAO, DATAL, reserved, little-endian
    return (connection.to_bytes(2, "little") + bytes(2) + bytes(4)
            + data_length.to_bytes(4, "little") + bytes(4))


class CaseReader:
    def __init__(self, outcomes=None, open_completions=None, retx_completions=None,
                 completions=None, records=(), config_completions=None, credits=None):
        self.case = Case()
        self.credits = credits
        self.undrained = defaultdict(list)
        self.pairing_floor = defaultdict(int)
        # every port's first update follows the rise of hb_ready after configuration
        for port, updates in (credits or {}).items():
            if updates:
                self.pairing_floor[port] = updates[0][0]
        self.outcomes = outcomes or []
        self.config_completions = config_completions
        self.key_slots = [KeySlot() for _ in range(SLOTS)]
        self.open_completions = open_completions or {}
        self.retx_completions = retx_completions or {}
        self.completions = completions or {}
        self.records = defaultdict(list)
        for record in records:
            self.records[(record.connection, record.generation)].append(record)
        self.posted_counts = defaultdict(int)
        self.store_disturbed = None
        self.port_lost = {}
        self.gate_next = None
        self.upstream_held = False
        self.since_drain = defaultdict(list)
        self.queue = defaultdict(int)
        self.queue_counts = defaultdict(int)
        self.numbering_lost = set()
        self.writes = 0
        self.opens = defaultdict(int)
        self.retx_counts = defaultdict(int)
        self.raced = {}
        self.open_checks = []
        self.port_disturbed = {}
        self.ecc_disturbed = {}
        self.ecc_words = defaultdict(set)
        self.ecc_single = set()
        # port field bits that a double-bit error in word 3 leaves flipped, per connection
        self.port_flips = {}
        self.generation_doubt = {}
        self.limit_unsure = None
        self.exchange_aims = {}
        self.aimed = []
        self.claims = []
        self.claimed_records = set()

    # key slots

    def write_slot(self, number, word, value, line):
        """A slot write. The completion of a switching CONTROL that names the slot tells on
        which side of its exchange a later write landed, so only a release posted since the
        last drain or a reset of the store leaves the outcome open, and then the receiver
        follows the completion. A lone word 3 write is refused on either side of a switch or
        release, because both leave the written bits clear."""
        if not 0 <= number < SLOTS or not 0 <= word < 4:
            raise CaseError(f"slot {number} word {word} out of range")
        slot = self.key_slots[number]
        index = self.writes
        self.writes += 1
        predicted = self.slot_status(slot, word)
        lone = word == 3 and not KEY_WORDS <= slot.written
        unsure = None
        if self.store_disturbed is not None:
            unsure = f"a reset at line {self.store_disturbed} reaches the context store"
        elif slot.uncertain is not None:
            unsure = slot.uncertain
        elif word == 3 and slot.written_unknown is not None:
            unsure = slot.written_unknown
        elif 3 in slot.ecc:
            # the store takes word 3's fields as it reads them, errors and all (specification,
            # Context store)
            unsure = "the slot's word 3 has an uncorrectable error"
        elif slot.released is not None and not lone:
            unsure = f"line {slot.released} releases the slot before the next drain"
        self.case.slot_writes.append((line, number, word, predicted, unsure))
        where = f"slot write of line {line} (slot {number}, word {word})"
        counts = self.case.slot_counts
        fields = self.config_completions
        reported = fields[index] if fields is not None and index < len(fields) else None
        status = predicted
        if reported is None:
            if fields is not None and unsure is None:
                self.case.problems.append(f"{where}: the capture has no completion for it")
            counts["without completion"] += 1
        else:
            if reported[1:] != (number, 0x100 + word):
                self.case.problems.append(
                    f"{where}: its completion names connection {reported[1]} word "
                    f"0x{reported[2]:x}, a slot write gives {number} and 0x{0x100 + word:x}")
            if reported[0] == predicted:
                counts["as predicted"] += 1
            elif unsure is not None:
                counts["followed"] += 1
                self.case.notes.append(f"{where}: status 0x{reported[0]:02x}, the receiver "
                                       f"predicts 0x{predicted:02x}, but {unsure}, so it "
                                       f"follows the completion")
            else:
                self.case.problems.append(f"{where}: status 0x{reported[0]:02x}, the case "
                                          f"gives 0x{predicted:02x}")
            status = reported[0]
        if status != 0:
            return

        slot.words[word] = value
        slot.ecc.discard(word)
        slot.connection = None
        if word == 3:
            slot.state = LOADED
            slot.clear_written()
        else:
            slot.state = EMPTY
            slot.written.add(word)
            if slot.uncertain is not None:
                slot.written_unknown = slot.uncertain
        slot.uncertain = None

        # a word of the key that lands before a switch's exchange empties the slot for it
        if word < 3:
            self.explain(number, SLOT_EMPTY)

    @staticmethod
    def slot_status(slot, word):
        """CONFIG_REFUSED while the slot is bound, and for a word 3 write unless words 0 to 2
        were all written since the slot last held a key."""
        if slot.state == BOUND:
            return CONFIG_REFUSED
        if word == 3 and not KEY_WORDS <= slot.written:
            return CONFIG_REFUSED
        return 0

    def explain(self, slot, code, connection=None):
        for claim in self.claims:
            if claim.slot == slot and claim.code == code and claim.connection != connection:
                claim.explained = True

    def check_claims(self):
        for claim in self.claims:
            if not claim.explained:
                self.case.problems.append(
                    f"line {claim.line} (conn {claim.connection}): its switch fails with "
                    f"0x{claim.code:02x} in the exchange, which no slot write, switch or "
                    f"injection of slot {claim.slot} posted after it before the next drain "
                    f"explains")
        self.claims = []

    def do_slot(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"key", "iv"})
        require(named, ["key", "iv"])
        number = one_positional(positional)
        key = parse_hex(named["key"], 16)
        iv = parse_hex(named["iv"], 12)
        words = [int.from_bytes(key[:8], "big"), int.from_bytes(key[8:], "big"),
                 int.from_bytes(iv[:8], "big"), int.from_bytes(iv[8:], "big") << 32]
        for word, value in enumerate(words):
            self.write_slot(number, word, value, line)

    def do_slotcfg(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"word", "data"})
        require(named, ["word", "data"])
        self.write_slot(one_positional(positional), parse_number(named["word"]),
                        int.from_bytes(parse_hex(named["data"], 8), "big"), line)

    def release(self, incarnation, line):
        if incarnation is None or incarnation.held_slot is None:
            return
        slot = self.key_slots[incarnation.held_slot]
        if slot.state == BOUND and slot.connection == incarnation.connection:
            slot.state = EMPTY
            slot.connection = None
            slot.clear_written()
        slot.touched = line
        slot.released = line
        incarnation.held_slot = None

    # context writes and descriptor checks

    def write_config(self, number, word, value):
        connection = self.case.connection(number)
        index = self.writes
        self.writes += 1
        if word > 6:
            return
        if connection.current is None:
            # a write racing a CLOSE counts only if the image applied it
            if connection.close_unconfirmed and not (index < len(self.outcomes)
                                                     and self.outcomes[index] == 0):
                return
            connection.config.words[word] = value
            if 9 not in self.ecc_words[number]:
                self.rewritten(number, {word}, self.writes)
        elif connection.open_unconfirmed:
            self.race_open(connection, index, word, value)

    def open_status(self, incarnation):
        statuses = self.open_completions.get((incarnation.open_port, incarnation.connection), [])
        if incarnation.open_ordinal < len(statuses):
            return statuses[incarnation.open_ordinal]
        return None

    def race_open(self, connection, index, word, value):
        """A write racing an OPEN, placed by its own completion and the OPEN's.

        An applied write whose words fail the configuration checks landed before the OPEN's
        read when the OPEN reports that check's code, so the OPEN failed and nothing is
        expected. Otherwise it landed after the read, and the run-start check fails the
        connection's first run. A refused write leaves the old words on the wire.
        """
        incarnation = connection.current
        where = f"configuration write {index} racing the OPEN of line {incarnation.line}"
        self.raced[id(incarnation)] = incarnation
        if index >= len(self.outcomes):
            self.case.problems.append(f"{where}: the capture has no completion for it")
            return
        if self.outcomes[index] == CONFIG_REFUSED:
            return
        if self.outcomes[index] != 0:
            self.case.problems.append(f"{where}: status 0x{self.outcomes[index]:02x}, neither "
                                      f"0 nor CONFIG_REFUSED")
            return
        connection.config.words[word] = value
        incarnation.config.words[word] = value
        problem = incarnation.config.problem()
        if problem is None:
            return
        reported = self.open_status(incarnation)
        if reported is None:
            self.case.problems.append(f"{where}: the capture has no completion for the OPEN")
            self.fail(incarnation)
            return
        if reported[0] != CHECK_CODES[problem]:
            self.fail(incarnation)
            incarnation.race_code = problem
            return
        if incarnation.pdus:
            self.case.problems.append(f"{where}: fails the OPEN with {problem}, but a data "
                                      f"descriptor of the connection came before it")
        del self.raced[id(incarnation)]
        incarnation.dropped = True
        connection.incarnations.pop()
        connection.generation = (connection.generation - 1) & 0xFF
        connection.current = None
        connection.open_unconfirmed = False
        connection.open_refused = problem

    def check_opens(self):
        """Every OPEN that passed must report status 0 and the generation counted for it."""
        for incarnation in self.open_checks:
            if incarnation.dropped:
                continue
            reported = self.open_status(incarnation)
            raced = id(incarnation) in self.raced
            if reported is None:
                self.case.problems.append(f"OPEN of line {incarnation.line}: the capture has "
                                          f"no completion for it"
                                          + (", and writes race it" if raced else ""))
            elif reported != (0, incarnation.generation):
                cause = "its racing writes give" if raced else "the case gives"
                self.case.problems.append(
                    f"OPEN of line {incarnation.line}: status 0x{reported[0]:02x} and key "
                    f"generation {reported[1]}, {cause} status 0 and "
                    f"generation {incarnation.generation}")
            else:
                self.case.open_counts["passed as predicted"] += 1

    def unsure_open(self, number, port, bound):
        """Why the receiver can't predict this OPEN, or None.

        A drop of the port alone leaves the context store as it was, so an OPEN after it is
        predicted as usual. A reset of the store, a drain time-out that loses completions
        and an injected ECC error are not.
        """
        if not bound:
            return "it names another port than the binding"
        if self.store_disturbed is not None:
            return f"a reset at line {self.store_disturbed} reaches the context store"
        if port in self.port_lost:
            return f"completions of port {port} can be lost after line {self.port_lost[port]}"
        if number in self.ecc_disturbed:
            return f"an ECC error is injected at line {self.ecc_disturbed[number]}"
        return None

    def unsure_descriptor(self, number, port, incarnation, kind=None):
        """Why the receiver can't predict a descriptor other than OPEN, or None. CLOSE is
        never failed with ECC_ERROR, so an injected error leaves a CLOSE with a completion
        predicted."""
        if port in self.port_disturbed:
            return f"a drop or reset at line {self.port_disturbed[port]} reaches port {port}"
        if number in self.ecc_disturbed and kind != CLOSE and port == self.port_as_read(number):
            return f"an ECC error is injected at line {self.ecc_disturbed[number]}"
        return None

    # double-bit errors that later writes remove

    def injected(self, number, word, double, bits=()):
        if double:
            self.ecc_words[number].add(word)
            if word == 3 and len(set(bits)) == 2:
                mask = sum(1 << (bit - 30) for bit in bits if bit in (30, 31))
                self.port_flips[number] = self.port_flips.get(number, 0) ^ mask
        else:
            self.ecc_single.add(number)

    def port_as_read(self, number):
        """WRONG_PORT ranks ahead of ECC_ERROR, so it compares the port field as read, with
        the bits of a double-bit error in word 3 still flipped."""
        return self.case.connection(number).config.port ^ self.port_flips.get(number, 0)

    def rewritten(self, number, words, line):
        """Words written whole again. Once every double-bit word that an OPEN reads is
        gone, the OPEN and what follows are predicted again. The OPEN writes words 7 to 10
        itself. A word 9 written by CLOSE may keep any key generation, so the next OPEN's
        generation is taken from its completion."""
        bad = self.ecc_words[number]
        if 3 in words:
            self.port_flips.pop(number, None)
        if not words & bad:
            return
        if 9 in words:
            self.generation_doubt[number] = line
        bad.difference_update(words)
        if number in self.ecc_disturbed and number not in self.ecc_single \
                and not bad - {7, 8, 10}:
            del self.ecc_disturbed[number]
            bad.clear()

    def gated(self, port):
        """True for the descriptor right behind a drop write, which meets the closed gate."""
        if self.gate_next is None:
            return False
        if self.gate_next != port:
            raise CaseError(f"the descriptor behind the drop must be for port {self.gate_next}")
        self.gate_next = None
        return True

    def post(self, kind, number, port, predicted, incarnation, line):
        """Record a descriptor line with its completion and the status predicted for it."""
        ordinal = self.posted_counts[(kind, port, number)]
        self.posted_counts[(kind, port, number)] += 1
        found = self.completions.get(kind, {}).get((port, number), [])
        unsure = self.unsure_descriptor(number, port, incarnation,
                                        kind if ordinal < len(found) else None)
        if predicted == PORT_DOWN:
            unsure = None
        posted = Posted(line, kind, number, port, predicted, incarnation, unsure,
                        found[ordinal] if ordinal < len(found) else None,
                        incarnation.current_generation if incarnation is not None else None)
        self.case.posted.append(posted)
        self.since_drain[port].append(posted)
        self.undrained[port].append(posted)
        return posted

    def restart_pairing(self, line):
        """A host reset or lock loss loses the completions of the descriptors it finds
        queued or in the port. The first zero-count credit update of the port after the
        completions of the last drain places the reset in the capture, so the descriptors
        posted since that drain keep only the completions found before the update, and the
        descriptors posted later pair from there on."""
        if self.credits is None:
            return
        for port, pending in self.undrained.items():
            if not pending:
                continue
            floor = self.pairing_floor[port]
            marker = next((number for number, descriptors, beats in self.credits.get(port, [])
                           if number > floor and descriptors == 0 and beats == 0), None)
            if marker is None:
                raise CaseError(f"no credit update of port {port} with zero counts after "
                                f"capture line {floor} places the reset of line {line}")
            for kind, number in dict.fromkeys((posted.kind, posted.connection)
                                              for posted in pending):
                key = (kind, port, number)
                found = self.completions.get(kind, {}).get((port, number), [])
                before = sum(item.capture_line < marker for item in found)
                mine = [posted for posted in pending
                        if (posted.kind, posted.connection) == (kind, number)]
                first = self.posted_counts[key] - len(mine)
                for ordinal, posted in enumerate(mine, start=first):
                    posted.reported = found[ordinal] if ordinal < before else None
                self.posted_counts[key] = max(before, first)
            self.pairing_floor[port] = marker
            pending.clear()

    def disturb(self, port, line):
        """A drop or reset of the port. Descriptors posted since the last drain may still be
        queued when it lands, so their completions can't be predicted either."""
        self.port_disturbed[port] = line
        self.case.disturbances[port].append(line)
        for posted in self.since_drain[port]:
            if isinstance(posted, Slot):
                posted.valid = False
            elif posted.unsure is None and posted.predicted != PORT_DOWN:
                posted.unsure = f"a drop or reset at line {line} reaches port {port} " \
                                f"before the next drain"
        self.since_drain[port] = []
        self.numbering_lost.add(port)

    def take_slot(self, keyword, arguments, line):
        """Number a descriptor line in its port's queue. A drop restarts the count at a
        moment the case can't place, so the port's later numbers are not predicted."""
        positional, named, _ = split_fields(arguments, set(arguments_keys(arguments)),
                                            {"flush", "first", "busy"})
        if not positional:
            return
        number = parse_number(positional[0])
        port = self.port_of(self.case.connection(number), named)
        kind = parse_number(named.get("kind", "0")) if keyword == "desc" \
            else QUEUED[keyword]
        if not 0 <= port < 4 or self.gate_next is not None:
            return
        ordinal = self.queue_counts[(kind, port, number)]
        self.queue_counts[(kind, port, number)] += 1
        slot = Slot(line, kind, port, number, ordinal, self.queue[port] & 0xFF,
                    port not in self.numbering_lost)
        self.queue[port] += 1
        if 1 <= kind <= 9:
            self.case.slots.append(slot)
            self.since_drain[port].append(slot)

    def target(self, number, named, close=False):
        """Connection a descriptor names, and False when WRONG_PORT leaves it untouched. A
        CLOSE skips WRONG_PORT when word 3 is unreadable."""
        connection = self.case.connection(number)
        if "port" in named and parse_number(named["port"]) != connection.config.port:
            return connection, False
        if not close and self.port_as_read(number) != connection.config.port:
            return connection, False
        return connection, True

    def open(self, number, named, sequence, snd_nxt, line, count=0):
        connection, bound = self.target(number, named)
        config = connection.config
        port = parse_number(named["port"]) if "port" in named else config.port
        ordinal = self.opens[(port, number)]
        self.opens[(port, number)] += 1
        statuses = self.open_completions.get((port, number), [])
        reported = statuses[ordinal] if ordinal < len(statuses) else None
        unsure = self.unsure_open(number, port, bound)
        where = f"OPEN of line {line}"

        # Checks run in the order of the interface's error table. An OPEN that carries bytes
        # gets BAD_LENGTH, as the reference model chooses (Choices the documents leave open).
        if self.gated(port):
            predicted = PORT_DOWN
        elif not bound:
            predicted = WRONG_PORT
        elif count:
            predicted = BAD_LENGTH
        elif connection.current is not None:
            predicted = ALREADY_OPEN
        elif config.problem():
            predicted = CHECK_CODES[config.problem()]
        else:
            predicted = 0

        if predicted:
            # a failed descriptor completes with C1 zero, so its generation reads 0
            if reported == (predicted, 0):
                self.case.open_counts["failed as predicted"] += 1
            elif reported is None and unsure is None:
                self.case.problems.append(f"{where}: the capture has no completion for it")
            elif reported is None:
                self.case.open_counts["without completion"] += 1
                self.case.notes.append(f"{where}: no completion, and {unsure}, so the "
                                       f"receiver keeps its own reading")
            elif unsure is None:
                self.case.problems.append(
                    f"{where}: status 0x{reported[0]:02x} and key generation {reported[1]}, "
                    f"the case gives status 0x{predicted:02x}")
            elif reported[0] == 0:
                self.case.open_counts["followed"] += 1
                self.case.notes.append(
                    f"{where}: the receiver predicts status 0x{predicted:02x}, but {unsure}, "
                    f"so it follows the completion and opens generation {reported[1]}")
                if connection.current is not None:
                    connection.current.pdu_open = None
                self.begin(connection, line, sequence, snd_nxt, port, ordinal, reported[1])
                return
            else:
                self.case.open_counts["followed"] += 1
                self.case.notes.append(
                    f"{where}: status 0x{reported[0]:02x}, the receiver predicts "
                    f"0x{predicted:02x}, but {unsure}, so it follows the completion")
            if bound and connection.current is None:
                connection.open_refused = None
            return

        connection.open_refused = None
        generation = (connection.generation + 1) & 0xFF
        doubt = self.generation_doubt.pop(number, None) if bound else None
        if doubt is not None and unsure is None and reported is not None \
                and reported[0] == 0 and reported[1] != generation:
            self.case.notes.append(
                f"{where}: key generation {reported[1]}, the receiver counts {generation}, "
                f"but the CLOSE before it rewrote a word 9 with a double-bit error, so it "
                f"follows the completion")
            generation = reported[1]
        followed = unsure is not None and reported is not None and reported != (0, generation)
        if followed:
            self.case.open_counts["followed"] += 1
            if reported[0] != 0:
                self.case.notes.append(
                    f"{where}: status 0x{reported[0]:02x}, the receiver predicts 0, but "
                    f"{unsure}, so it follows the completion and expects nothing")
                connection.open_refused = f"0x{reported[0]:02x}"
                return
            self.case.notes.append(
                f"{where}: key generation {reported[1]}, the receiver counts {generation}, "
                f"but {unsure}, so it follows the completion")
            generation = reported[1]
        elif unsure is not None and reported is None:
            self.case.open_counts["without completion"] += 1
            self.case.notes.append(f"{where}: no completion, and {unsure}, so the receiver "
                                   f"keeps its own reading")
            followed = True
        incarnation = self.begin(connection, line, sequence, snd_nxt, port, ordinal,
                                 generation)
        if not followed:
            self.open_checks.append(incarnation)

    def begin(self, connection, line, sequence, snd_nxt, port, ordinal, generation):
        incarnation = Incarnation(connection.number, line, Config(list(connection.config.words)),
                                  sequence, snd_nxt & WORD_MASK)
        connection.current = incarnation
        connection.incarnations.append(incarnation)
        connection.generation = generation
        incarnation.generation = generation
        # the first generation's key stays in the config, which a racing write may change
        incarnation.epochs = [Epoch(generation, None, None, sequence)]
        incarnation.low, incarnation.high = Limit(sequence), Limit(sequence)
        incarnation.open_port, incarnation.open_ordinal = port, ordinal
        connection.open_unconfirmed = True
        return incarnation

    def close(self, number, named, line, count=0):
        connection, bound = self.target(number, named, close=True)
        port = self.port_of(connection, named)
        if self.gated(port):
            self.post(CLOSE, number, port, PORT_DOWN, connection.current, line)
            return
        status = WRONG_PORT if not bound else BAD_LENGTH if count \
            else NOT_OPEN if connection.current is None else 0
        self.post(CLOSE, number, port, status, connection.current, line)
        if status == BAD_LENGTH and connection.current is not None:
            self.fail(connection.current)
        if status == 0:
            self.release(connection.current, line)
            self.rewritten(number, {9}, line)
            connection.current.pdu_open = None
            connection.current = None
            connection.close_unconfirmed = True

    def fail(self, incarnation):
        incarnation.failed = True
        incarnation.pdu_open = None

    def burst_mismatch(self, number, named, count):
        if "burst" in named and parse_number(named["burst"]) != count:
            return True
        return "burstconn" in named and parse_number(named["burstconn"]) != number

    def port_of(self, connection, named):
        return parse_number(named["port"]) if "port" in named else connection.config.port

    def stream_length(self, incarnation, kind, count, data_length=None):
        """PDU stream bytes that a passing START or CONT adds: header and header digest,
        data, and the data digest when it finishes a PDU with data."""
        config = incarnation.config
        if kind == START:
            pdu_data, left = data_length, data_length - count
            length = 24 + 4 * config.header_digest + count
        else:
            pdu = incarnation.pdu_open
            pdu_data, left = pdu.data_length, pdu.data_length - len(pdu.data) - count
            length = count
        if left == 0 and pdu_data and config.data_digest:
            length += 4
        return length

    def limit_status(self, incarnation, length):
        """RECORD_LIMIT when the stream bytes reach a record at the hard limit. Records close
        at the maximum length, at a flush and at a CONTROL in the lower bound, and also at
        every descriptor's end in the upper bound. Between the two the receiver can't tell."""
        size = incarnation.config.max_record
        if not 1 <= size <= MAX_CONTROL:
            return 0, None
        if incarnation.low.last(length, size) >= HARD_LIMIT:
            return RECORD_LIMIT, None
        if incarnation.high.last(length, size) >= HARD_LIMIT:
            return 0, f"its bytes reach TLS sequence {incarnation.low.last(length, size)} " \
                      f"to {incarnation.high.last(length, size)}, where records may close " \
                      f"at the run's end"
        return 0, None

    def data_status(self, kind, number, named, count, data_length=None):
        """Status of a START (data_length given) or CONT by the order of the error table, and
        the reason when the record limit leaves it open."""
        connection, bound = self.target(number, named)
        incarnation = connection.current
        pdu = incarnation.pdu_open if incarnation is not None else None
        if not bound:
            return WRONG_PORT
        if kind == START:
            if count > MAX_DESCRIPTOR_BYTES or count > data_length:
                return BAD_LENGTH
        elif count == 0 or count > MAX_DESCRIPTOR_BYTES \
                or pdu is not None and count > pdu.data_length - len(pdu.data):
            return BAD_LENGTH
        if incarnation is None:
            return NOT_OPEN
        if incarnation.race_code is not None and not incarnation.race_reported:
            incarnation.race_reported = True
            return CHECK_CODES[incarnation.race_code]
        if incarnation.failed:
            return CONN_FAILED
        if incarnation.alert_sent:
            return ALERT_SENT
        if (kind == START) == (pdu is not None):
            return PDU_SEQUENCE
        status, self.limit_unsure = self.limit_status(
            incarnation, self.stream_length(incarnation, kind, count, data_length))
        if status:
            return status
        if self.burst_mismatch(number, named, count):
            return BURST_MISMATCH
        return 0

    def data_passed(self, incarnation, posted, length, flush):
        """Stream bytes and record-limit bounds after a data descriptor that passed."""
        if posted.unsure is not None:
            incarnation.offsets_known = False
        incarnation.stream_bytes += length
        size = incarnation.config.max_record
        if 1 <= size <= MAX_CONTROL:
            incarnation.low.add(length, size, flush)
            incarnation.high.add(length, size, True)

    def follow_limit(self, posted):
        if posted.unsure is None and self.limit_unsure is not None:
            posted.unsure = self.limit_unsure
        self.limit_unsure = None

    def start(self, number, named, line, present=()):
        require(named, ["type", "datal", "bytes"])
        connection, bound = self.target(number, named)
        incarnation = connection.current
        data_length = parse_number(named["datal"])
        count = parse_number(named["bytes"])
        psh = parse_hex(named["psh"], 16) if "psh" in named else default_psh(number, data_length)
        if named.get("deliver", "1") not in ("0", "1"):
            raise CaseError("deliver must be 0 or 1")
        pdu = Pdu(line, parse_number(named["type"]) & 0xFF,
                  parse_number(named.get("flags", "0")) & 0xFF, psh, data_length,
                  named.get("deliver", "1") == "1")
        port = self.port_of(connection, named)
        gated = self.gated(port)
        status = PORT_DOWN if gated else self.data_status(START, number, named, count,
                                                          data_length)
        posted = self.post(START, number, port, status, incarnation, line)
        self.follow_limit(posted)
        if gated:
            return
        if not bound or incarnation is None:
            # an OPEN that a racing write failed expects nothing, without deliver=0
            if pdu.deliver and not (bound and connection.open_refused):
                self.case.problems.append(
                    f"line {line}: START on a closed or foreign connection lacks deliver=0")
            return
        if incarnation.race_code is not None:
            return
        # like a racing write's code, these need no deliver=0: the PDU is not expected
        if posted.status in (ALERT_SENT, RECORD_LIMIT) and not incarnation.failed:
            self.fail(incarnation)
            return

        # A followed error sends nothing, but PORT_DOWN can also end a run cut by a drop
        # after some of its records committed, so that PDU may still arrive.
        if posted.unsure is not None and posted.status == PORT_DOWN:
            pdu.optional = True
        elif posted.unsure is not None and posted.status:
            if posted.status not in KEEPS_CONTEXT:
                self.fail(incarnation)
            return
        incarnation.pdus.append(pdu)
        if incarnation.failed:
            return
        if count > data_length or count > MAX_DESCRIPTOR_BYTES \
                or incarnation.pdu_open is not None:
            self.fail(incarnation)
            return
        if self.burst_mismatch(number, named, count):
            self.fail(incarnation)
            return
        self.data_passed(incarnation, posted,
                         self.stream_length(incarnation, START, count, data_length),
                         "flush" in present)
        seed = parse_number(named["seed"]) if "seed" in named else line
        pdu.data += seeded_bytes(seed, count)
        if len(pdu.data) < data_length:
            incarnation.pdu_open = pdu

    def cont(self, number, named, line, present=()):
        require(named, ["bytes"])
        connection, bound = self.target(number, named)
        incarnation = connection.current
        port = self.port_of(connection, named)
        gated = self.gated(port)
        status = PORT_DOWN if gated else self.data_status(CONT, number, named,
                                                          parse_number(named["bytes"]))
        posted = self.post(CONT, number, port, status, incarnation, line)
        self.follow_limit(posted)
        if gated:
            return
        if not bound or incarnation is None or incarnation.failed:
            return
        if posted.status in (ALERT_SENT, RECORD_LIMIT):
            self.fail(incarnation)
            return
        if posted.unsure is not None and posted.status == PORT_DOWN \
                and incarnation.pdu_open is not None:
            incarnation.pdu_open.optional = True
        elif posted.unsure is not None and posted.status:
            if posted.status not in KEEPS_CONTEXT:
                self.fail(incarnation)
            return
        pdu = incarnation.pdu_open
        count = parse_number(named["bytes"])
        if pdu is None or count == 0 or count > MAX_DESCRIPTOR_BYTES \
                or count > pdu.data_length - len(pdu.data) \
                or self.burst_mismatch(number, named, count):
            self.fail(incarnation)
            return
        self.data_passed(incarnation, posted, self.stream_length(incarnation, CONT, count),
                         "flush" in present)
        seed = parse_number(named["seed"]) if "seed" in named else line
        pdu.data += seeded_bytes(seed, count)
        if len(pdu.data) == pdu.data_length:
            incarnation.pdu_open = None

    # line dispatch

    def line(self, number, text):
        tokens = text.split("#", 1)[0].split()
        if not tokens:
            return
        keyword, arguments = tokens[0], tokens[1:]
        handler = getattr(self, "do_" + keyword, None)
        if handler is None:
            raise CaseError(f"unknown keyword {keyword!r}")
        if keyword in QUEUED:
            self.take_slot(keyword, arguments, number)
        handler(arguments, number)

    def do_port(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"mac"})
        require(named, ["mac"])
        port = one_positional(positional)
        if not 0 <= port < 4:
            raise CaseError(f"port {port} out of range")
        self.case.port_macs[port].add(parse_hex(named["mac"], 6))

    def do_conn(self, arguments, line):
        positional, named, _ = split_fields(arguments, {
            "port", "key", "iv", "dmac", "sip", "dip", "sport", "dport", "mss", "maxrec",
            "hdgst", "ddgst", "tag", "vid", "pcp", "dei", "dscp", "ecn"})
        number = one_positional(positional)
        words = config_words(named)
        self.case.configured.add(Config(words).four_tuple)
        for word, value in enumerate(words):
            self.write_config(number, word, value)

    def do_cfg(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"word", "data"})
        require(named, ["word", "data"])
        self.write_config(one_positional(positional), parse_number(named["word"]),
                          int.from_bytes(parse_hex(named["data"], 8), "big"))

    def do_reg(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"data"}, {"busy"})
        require(named, ["data"])
        address = one_positional(positional)
        value = int.from_bytes(parse_hex(named["data"], 8), "big")
        if 0x10 <= address <= 0x13:
            self.case.port_macs[address - 0x10].add((value & 0xFFFFFFFFFFFF).to_bytes(6, "big"))
        elif 0x800000 <= address < 0x800000 + 16 * 1024:
            offset = address - 0x800000
            self.write_config(offset // 16, offset % 16, value)
        elif KEY_SLOT_BASE <= address < KEY_SLOT_BASE + 4 * SLOTS:
            self.write_slot((address - KEY_SLOT_BASE) // 4, (address - KEY_SLOT_BASE) % 4, value,
                            line)
        elif address == REG_RECORD_LIMIT:
            self.case.record_limits.append((line, value & WORD_MASK))
        elif address == REG_CONTROL:
            for port in range(4):
                if value >> port & 1:
                    self.disturb(port, line)
                    if self.upstream_held:
                        self.port_lost[port] = line
                        self.case.completion_losses[port].append(line)
        elif address == REG_ECC_INJECT:
            self.ecc_disturbed[(value >> 4) & 0x3FF] = line
            self.injected((value >> 4) & 0x3FF, value & 0xF, (value >> 48) & 0xFF != 0xFF,
                          (value >> 56, (value >> 48) & 0xFF))
            self.case.ecc_lines[(value >> 4) & 0x3FF].append(line)

    def do_read(self, arguments, line):
        positional, _, _ = split_fields(arguments, set())
        one_positional(positional)

    def do_open(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"seq", "snd", "ack", "win", "port"})
        require(named, ["seq", "snd", "ack", "win"])
        self.open(one_positional(positional), named, parse_number(named["seq"]),
                  parse_number(named["snd"]), line)

    def do_close(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"port"})
        self.close(one_positional(positional), named, line)

    def do_resume(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"crc", "left", "port"})
        require(named, ["crc", "left"])
        parse_hex(named["crc"], 4)
        number = one_positional(positional)
        connection = self.case.connection(number)
        port = self.port_of(connection, named)
        if self.gated(port):
            self.post(RESUME, number, port, PORT_DOWN, connection.current, line)
            return
        posted = self.post(RESUME, number, port, 0, connection.current, line)
        posted.unsure = posted.unsure or "the receiver does not predict a RESUME"

    def do_start(self, arguments, line):
        positional, named, present = split_fields(arguments, {
            "type", "datal", "bytes", "flags", "psh", "seed", "burst", "burstconn", "deliver",
            "port"}, {"flush"})
        self.start(one_positional(positional), named, line, present)

    def do_cont(self, arguments, line):
        positional, named, present = split_fields(arguments, {"bytes", "seed", "burst",
                                                              "burstconn", "port"}, {"flush"})
        self.cont(one_positional(positional), named, line, present)

    def ack(self, number, named, line, count=0, release=False):
        connection, bound = self.target(number, named)
        incarnation = connection.current
        port = self.port_of(connection, named)
        if self.gated(port):
            status = PORT_DOWN
        elif not bound:
            status = WRONG_PORT
        elif count:
            status = BAD_LENGTH
        elif incarnation is None:
            status = NOT_OPEN
        else:
            status = CONN_FAILED if incarnation.failed else 0
        posted = self.post(ACK, number, port, status, incarnation, line)
        if status == BAD_LENGTH and incarnation is not None:
            self.fail(incarnation)
        if release and posted.status == 0:
            self.release(incarnation, line)

    def do_ack(self, arguments, line):
        positional, named, present = split_fields(arguments, {"ack", "win", "port"},
                                                  {"release"})
        require(named, ["ack", "win"])
        self.ack(one_positional(positional), named, line, release="release" in present)

    def do_retx(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"seq", "tcp", "gen", "first", "end",
                                                        "port", "seed", "burst", "burstconn",
                                                        "type"})
        require(named, ["seq"])
        number = one_positional(positional)
        connection, bound = self.target(number, named)
        port = parse_number(named["port"]) if "port" in named else connection.config.port
        ordinal = self.retx_counts[(port, number)]
        self.retx_counts[(port, number)] += 1
        statuses = self.retx_completions.get((port, number), [])

        def given(key):
            return parse_number(named[key]) if key in named else None

        current = connection.current if bound else None
        race_code = None
        if current is not None and current.race_code is not None and not current.race_reported:
            race_code = current.race_code
            current.race_reported = True
        retransmit = Retransmit(
            line, number, port, parse_number(named["seq"]), given("tcp"), given("gen"),
            parse_number(named.get("first", "0")), given("end"), current,
            self.port_disturbed.get(port),
            statuses[ordinal] if ordinal < len(statuses) else None, bound,
            current is not None and current.failed,
            "burst" in named or "burstconn" in named and given("burstconn") != number,
            self.unsure_descriptor(number, port, current))
        retransmit.inner_type = given("type")
        if current is not None:
            retransmit.connection_generation = current.current_generation
        if self.gated(port):
            retransmit.unsure = "it meets the gate closed by the drop before it"
        else:
            retransmit.predicted, unsure = self.predict_retransmit(retransmit, connection,
                                                                   race_code)
            retransmit.unsure = retransmit.unsure or unsure

        # a refused RETX fails the connection like any other descriptor
        if retransmit.unsure is None:
            code = retransmit.predicted
        else:
            code = retransmit.reported.status if retransmit.reported is not None else 0
        if code not in KEEPS_CONTEXT and current is not None:
            self.fail(current)
        self.case.retransmits.append(retransmit)
        self.since_drain[port].append(retransmit)

    def predict_retransmit(self, retransmit, connection, race_code):
        """Status of a RETX by the order of the error table, or None with the reason when the
        receiver can't tell. The record's length and generation come from the newest record
        completion of that sequence number."""
        if retransmit.unsure is not None:
            return None, retransmit.unsure
        if not retransmit.bound:
            return WRONG_PORT, None
        if retransmit.inner_type not in (None, 0, ALERT, HANDSHAKE, APPLICATION_DATA):
            return BAD_CONTROL, None
        current = retransmit.current
        if current is None:
            return NOT_OPEN, None
        if retransmit.failed and race_code is None:
            return CONN_FAILED, None
        record, generation = self.named_record(connection, retransmit)
        if record is None:
            return None, "no record completion names the record"
        if retransmit.generation is not None:
            generation = retransmit.generation

        # the previous generation is still served while the connection holds a slot
        previous = current.held_slot is not None \
            and generation == (current.current_generation - 1) & 0xFF
        if generation != current.current_generation and not previous:
            return STALE_GENERATION, None
        end = retransmit.end if retransmit.end is not None else record.length + RECORD_OVERHEAD
        if retransmit.first >= end or end > record.length + RECORD_OVERHEAD:
            return BAD_RANGE, None
        if previous:
            slot = self.key_slots[current.held_slot]
            if slot.uncertain is not None:
                return None, slot.uncertain
            if slot.ecc:
                return SLOT_ECC, None

        # a write that raced the OPEN and landed after its read fails the first run
        if race_code is not None:
            return CHECK_CODES[race_code], None
        if retransmit.burst_mismatch:
            return BURST_MISMATCH, None
        return 0, None

    def named_record(self, connection, retransmit):
        """Newest record completion with the RETX's sequence number, looked for in the
        generation it names first, and that generation."""
        wanted = retransmit.generation if retransmit.generation is not None \
            else retransmit.connection_generation
        for incarnation in reversed(connection.incarnations):
            generations = list(reversed(incarnation.generations))
            if wanted in generations:
                generations.remove(wanted)
                generations.insert(0, wanted)
            for generation in generations:
                found = [item for item in self.records[(incarnation.connection, generation)]
                         if item.sequence == retransmit.sequence]
                if found:
                    return found[-1], generation
        return None, None

    def do_control(self, arguments, line):
        positional, named, present = split_fields(arguments, {
            "type", "content", "switch", "burst", "burstconn", "port"}, {"flush"})
        require(named, ["type", "content"])
        if len(named["content"]) % 2:
            raise CaseError("content= needs whole bytes")
        content = parse_hex(named["content"], len(named["content"]) // 2)
        switch = parse_number(named["switch"]) if "switch" in named else None
        if switch is not None and not 0 <= switch < SLOTS:
            raise CaseError(f"switch={switch} outside 0 to {SLOTS - 1}")
        self.control(one_positional(positional), named, parse_number(named["type"]), content,
                     switch, "flush" in present, line)

    def control_status(self, connection, bound, named, inner_type, count, switch):
        """Status of a CONTROL by the order of the error table."""
        incarnation = connection.current
        config = incarnation.config if incarnation is not None else connection.config
        if not bound:
            return WRONG_PORT
        if not 1 <= count <= MAX_CONTROL:
            return BAD_LENGTH
        if inner_type not in (ALERT, HANDSHAKE) \
                or inner_type == ALERT and (count != 2 or switch is not None) \
                or inner_type == HANDSHAKE and count > config.max_record:
            return BAD_CONTROL
        if incarnation is None:
            return NOT_OPEN
        if incarnation.race_code is not None and not incarnation.race_reported:
            incarnation.race_reported = True
            return CHECK_CODES[incarnation.race_code]
        if incarnation.failed:
            return CONN_FAILED
        if incarnation.alert_sent:
            return ALERT_SENT
        if switch is not None:
            slot = self.key_slots[switch]
            if incarnation.held_slot is not None:
                return SLOT_HELD
            if slot.ecc:
                return SLOT_ECC
            if slot.state == EMPTY:
                return SLOT_EMPTY
            if slot.state == BOUND:
                return SLOT_BOUND
        if self.burst_mismatch(connection.number, named, count):
            return BURST_MISMATCH
        return 0

    def control(self, number, named, inner_type, content, switch, flush, line, count=None):
        """A CONTROL line, or a desc of kind 9 (content None), which never passes."""
        connection, bound = self.target(number, named)
        incarnation = connection.current
        port = self.port_of(connection, named)
        count = len(content) if content is not None else count
        if self.gated(port):
            status = PORT_DOWN
        else:
            status = self.control_status(connection, bound, named, inner_type, count, switch)
        posted = self.post(CONTROL, number, port, status, incarnation, line)
        aimed = drained = False
        if switch is not None and port in self.exchange_aims and incarnation is not None:
            step, event, name = self.exchange_aims.pop(port)
            self.aimed.append((step, event, name, posted, incarnation.current_generation))
            aimed = True
            drained = name not in LOCK_LOSSES
            if name in BUS_RESETS:
                self.restart_pairing(event)
        if switch is not None and self.key_slots[switch].uncertain is not None \
                and posted.unsure is None and status in (SLOT_ECC, SLOT_EMPTY, SLOT_BOUND, 0):
            posted.unsure = self.key_slots[switch].uncertain
        if switch is not None and self.key_slots[switch].touched is not None \
                and posted.unsure is None:
            posted.unsure = f"line {self.key_slots[switch].touched} switches to or releases " \
                            f"slot {switch} before the next drain"

        # a write, switch or injection posted after it may still reach the slot first
        if switch is not None and posted.unsure is None and status == 0 \
                and posted.reported is not None and posted.reported.status in EXCHANGE_CODES:
            posted.unsure = f"a slot write, switch or injection posted after it may reach " \
                            f"slot {switch} before its exchange"
            self.claims.append(ExchangeClaim(line, number, switch, posted.reported.status))
        status = posted.status
        if not bound or incarnation is None:
            return
        if status not in KEEPS_CONTEXT and status != PORT_DOWN:
            self.fail(incarnation)
            return

        # the drop that completes it with PORT_DOWN may come on a later line
        decided = False
        dropped = posted.reported is not None and posted.reported.status == PORT_DOWN \
            and (status == 0 or status == PORT_DOWN and posted.unsure is not None)
        if dropped and content is not None and not aimed:
            decided = self.committed_at_drop(posted, incarnation, inner_type, switch)
            if not decided:
                return
        elif status != 0 and not (drained and status == PORT_DOWN):
            return
        # a lock loss that lost the CONTROL's completion cut its exchange, whose outcome the
        # next completions tell
        if aimed and not drained and posted.reported is None:
            return
        if content is None:
            raise CaseError("desc of kind 9 that passes carries content the receiver "
                            "can't predict")

        # the open record commits first, and the control record takes the next number
        for limit in (incarnation.low, incarnation.high):
            limit.close()
            limit.sequence += 1
        if posted.unsure is not None:
            incarnation.offsets_known = False
        incarnation.controls.append(ControlRecord(
            line, inner_type, content, switch is not None,
            incarnation.stream_bytes if incarnation.offsets_known else None,
            posted.unsure is not None or decided))
        if inner_type == ALERT:
            incarnation.alert_sent = True
        if switch is None:
            return

        # the slot takes the old key and the connection the slot's, from sequence 0
        slot = self.key_slots[switch]
        old = incarnation.current_generation
        generation = (old + 1) & 0xFF
        incarnation.epochs.append(Epoch(generation, slot.key, slot.iv, 0))
        incarnation.controls[-1].epoch = len(incarnation.epochs) - 1
        slot.state, slot.connection, slot.generation = BOUND, number, old
        slot.clear_written()
        slot.touched = line
        if posted.unsure is not None and not decided:
            slot.uncertain = f"the switch of line {line} has no predicted outcome"
        self.explain(switch, SLOT_BOUND, number)
        incarnation.held_slot = switch
        incarnation.low, incarnation.high = Limit(0), Limit(0)
        connection.generation = generation
        posted.generation = generation

    def committed_at_drop(self, posted, incarnation, inner_type, switch):
        """Whether a CONTROL that completed with PORT_DOWN committed its record before the
        drop. Its record completion tells (its type and descriptor sequence number, under
        the connection's generation), and for a switch so does the generation that the next
        RESUME reports. Where both are there they must agree."""
        where = f"line {posted.line} (conn {posted.connection})"
        old = incarnation.current_generation
        record = None
        if posted.reported is not None:
            for item in self.records[(posted.connection, old)]:
                if id(item) not in self.claimed_records \
                        and getattr(item, "inner_type", APPLICATION_DATA) == inner_type \
                        and item.number == posted.reported.number:
                    record = item
                    break
        if record is not None:
            self.claimed_records.add(id(record))
        if switch is None:
            if record is not None:
                self.case.notes.append(f"{where}: completes with PORT_DOWN, and record "
                                       f"{record.sequence} of type {inner_type} names it, so "
                                       f"its record committed before the drop")
            return record is not None

        new = (old + 1) & 0xFF
        resumes = self.completions.get(RESUME, {}).get((posted.port, posted.connection), [])
        ordinal = self.posted_counts[(RESUME, posted.port, posted.connection)]
        resumed = resumes[ordinal] if ordinal < len(resumes) else None
        if resumed is not None and resumed.status != 0:
            resumed = None
        if resumed is not None and resumed.generation not in (old, new):
            self.case.problems.append(f"{where}: the RESUME after its drop reports key "
                                      f"generation {resumed.generation}, neither the old "
                                      f"{old} nor the new {new}")
            resumed = None
        switched = record is not None
        if record is None and resumed is not None and resumed.generation == new:
            switched = True
            if posted.port not in self.port_lost:
                self.case.problems.append(f"{where}: the RESUME after its drop reports the new "
                                          f"key generation {new}, but no record completion "
                                          f"of its KeyUpdate is in the capture")
        elif record is not None and resumed is not None and resumed.generation == old:
            self.case.problems.append(f"{where}: the record completion of its KeyUpdate "
                                      f"(record {record.sequence}) shows the switch, but the "
                                      f"RESUME after its drop reports the old key generation "
                                      f"{old}")
        self.case.notes.append(
            f"{where}: completes with PORT_DOWN, and "
            + (f"record {record.sequence} of type 22 names it" if record is not None
               else "no record completion names it")
            + (f", and the RESUME after the drop reports key generation {resumed.generation}"
               if resumed is not None else "")
            + (", so the switch happened" if switched else ", so there was no switch"))
        return switched

    def check_exchanges(self):
        """A reset aimed at step K of a key switch exchange. A host or core reset drains the
        port first, so the switch completes whatever K is. A lock loss cuts the step. Up to
        step 1 it cuts every write, so the connection keeps its old key and generation. From
        step 2 on word 9 holds the switching mark, so the connection's next descriptor but
        CLOSE that the port takes fails with EXCHANGE_CUT. Descriptors that meet the port
        down don't count."""
        for step, event, name, control, generation in self.aimed:
            where = f"the {name} of line {event}, aimed at step {step} of the exchange of " \
                    f"line {control.line}"
            later = [posted for posted in self.case.posted
                     if posted.incarnation is control.incarnation
                     and posted.line >= control.line and posted.reported is not None
                     and posted.reported.status != PORT_DOWN]
            if name not in LOCK_LOSSES:
                self.check_drained_exchange(where, [posted for posted in later
                                                    if posted is not control],
                                            (generation + 1) & 0xFF)
                continue
            if not later:
                self.case.notes.append(f"{where}: no later completion of the connection "
                                       f"tells how it ended")
                continue
            first = later[0]
            reported = first.reported
            what = f"line {first.line} (conn {first.connection}) completes with status " \
                   f"0x{reported.status:02x}"
            self.case.exchange_checks += 1
            if step >= 2 and first.kind != CLOSE and reported.status != EXCHANGE_CUT:
                self.case.problems.append(f"{where}: {what}, but the switching mark makes "
                                          f"it EXCHANGE_CUT")
            elif step < 2 and reported.status == EXCHANGE_CUT:
                self.case.problems.append(f"{where}: {what}, but a cut there writes nothing")
            elif step < 2 and reported.status == 0 and first.kind != CLOSE \
                    and reported.generation != generation:
                self.case.problems.append(f"{where}: {what} and key generation "
                                          f"{reported.generation}, but a cut there keeps "
                                          f"generation {generation}")

    def check_drained_exchange(self, where, later, generation):
        """The switch is complete and the drop leaves the connection port down or open, so
        its RESUME completes with 0 or NOT_PORT_DOWN. The first completion after the
        CONTROL's own that passes reports the new generation."""
        for posted in later:
            reported = posted.reported
            what = f"line {posted.line} (conn {posted.connection}) completes with status " \
                   f"0x{reported.status:02x}"
            if posted.kind == RESUME and reported.status == NOT_PORT_DOWN:
                continue
            self.case.exchange_checks += 1
            if reported.status != 0:
                self.case.problems.append(f"{where}: {what}, but the switch completes and "
                                          f"the drop leaves the connection port down or open")
            elif posted.kind != RAW and reported.generation != generation:
                self.case.problems.append(f"{where}: {what} and key generation "
                                          f"{reported.generation}, but the switch completes "
                                          f"with generation {generation}")
            return
        self.case.notes.append(f"{where}: no later completion of the connection tells how "
                               f"it ended")

    def do_raw(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"bytes", "seed", "port", "tci", "tpid"})
        require(named, ["bytes"])
        number = one_positional(positional)
        connection = self.case.connection(number)
        port = parse_number(named["port"]) if "port" in named else connection.config.port
        count = parse_number(named["bytes"])
        seed = parse_number(named["seed"]) if "seed" in named else line

        # frame as posted, source MAC left zero
        if "tci" in named:
            tpid = parse_hex(named.get("tpid", "8100"), 2)
            header = tpid + parse_hex(named["tci"], 2) + ETHERTYPE_RAW
        elif "tpid" in named:
            raise CaseError("tpid needs tci")
        else:
            header = ETHERTYPE_RAW
        frame = BROADCAST + bytes(6) + header
        frame = (frame + seeded_bytes(seed, max(0, count - len(frame))))[:count]

        if self.raw_status(number, named, port, count, frame, line) == 0:
            self.case.raw_frames[port].append(frame + bytes(max(0, MIN_FRAME - count)))

    def raw_status(self, number, named, port, count, frame, line):
        """Every refused line leaves no frame. BAD_LENGTH and RAW_UNTAGGED also fail an open
        connection, and WRONG_PORT, NOT_OPEN and CONN_FAILED leave it as it is."""
        connection, bound = self.target(number, named)
        incarnation = connection.current
        if self.gated(port):
            status = PORT_DOWN
        elif not bound:
            status = WRONG_PORT
        elif not MIN_RAW <= count <= MAX_RAW:
            status = BAD_LENGTH
        elif incarnation is None:
            status = NOT_OPEN
        elif incarnation.failed:
            status = CONN_FAILED
        elif "burst" in named or "burstconn" in named \
                and parse_number(named["burstconn"]) != number:
            status = BURST_MISMATCH
        elif count > MAX_UNTAGGED and frame[12:14] != TPID:
            status = RAW_UNTAGGED
        else:
            status = 0
        self.post(RAW, number, port, status, incarnation, line)
        if status in (BAD_LENGTH, BURST_MISMATCH, RAW_UNTAGGED) and incarnation is not None:
            self.fail(incarnation)
        return status

    def do_tls(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"type", "content", "seq", "snd",
                                                        "port"})
        require(named, ["type", "content", "seq", "snd"])
        number = one_positional(positional)
        connection = self.case.connection(number)
        port = self.port_of(connection, named)
        content = parse_hex(named["content"], len(named["content"]) // 2)
        inner_type = parse_number(named["type"])
        if not content or inner_type not in (ALERT, HANDSHAKE):
            raise CaseError("tls needs type=21 or 22 and a content= of whole bytes")
        record = HostRecord(line, inner_type, content, parse_number(named["seq"]),
                            parse_number(named["snd"]) & WORD_MASK)

        # the frame's length decides only BAD_LENGTH, and a host record never comes near it
        tagged = connection.config.vlan is not None
        count = 14 + 4 * tagged + 40 + 5 + len(content) + 17
        frame = BROADCAST + bytes(6) + (TPID if tagged else b"")
        if self.raw_status(number, named, port, count, frame, line) == 0:
            connection.current.host_records.append(record)

    def do_desc(self, arguments, line):
        positional, named, present = split_fields(arguments, {"kind", "bytes", "d0", "d1",
                                                              "d2", "port", "burst",
                                                              "burstconn"}, {"flush"})
        require(named, ["kind"])
        number = one_positional(positional)
        kind = parse_number(named["kind"])
        count = parse_number(named.get("bytes", "0"))
        beats = [int.from_bytes(parse_hex(named.get(f"d{index}", "0" * 16), 8), "big")
                 for index in range(3)]
        if kind in (START, CONT, RETX, RAW):
            raise CaseError(f"desc of kind {kind} carries data the receiver can't predict")
        if kind == CONTROL:
            switch = (beats[0] >> 48) & 0x3F if beats[0] >> 55 & 1 else None
            self.control(number, named, beats[0] >> 56, None, switch, "flush" in present, line,
                         count)
        elif kind == OPEN:
            self.open(number, named, beats[0], beats[1] >> 32, line, count)
        elif kind == CLOSE:
            self.close(number, named, line, count)
        elif kind == ACK:
            self.ack(number, named, line, count, release=bool(beats[0] & 1))
        elif kind == RESUME:
            connection = self.case.connection(number)
            self.posted_counts[(RESUME, self.port_of(connection, named), number)] += 1
        else:
            # unknown kinds and byte counts the kind can't have fail the connection
            connection, bound = self.target(number, named)
            if bound and connection.current is not None:
                self.fail(connection.current)

    def do_wait(self, arguments, line):
        positional, _, _ = split_fields(arguments, set())
        one_positional(positional)

    def do_frames(self, arguments, line):
        positional, _, _ = split_fields(arguments, set())
        if len(positional) != 2 or not 0 <= parse_number(positional[0]) < 4:
            raise CaseError("frames needs a port and a frame count")

    def do_drain(self, arguments, line):
        if arguments:
            raise CaseError("drain takes no arguments")
        for connection in self.case.connections.values():
            connection.open_unconfirmed = False
            connection.close_unconfirmed = False
            connection.open_refused = None
        for slot in self.key_slots:
            slot.touched = None
            slot.released = None
        self.check_claims()
        self.since_drain.clear()
        for port, pending in self.undrained.items():
            for posted in pending:
                if posted.reported is not None:
                    self.pairing_floor[port] = max(self.pairing_floor[port],
                                                   posted.reported.capture_line)
            pending.clear()

    def do_rx(self, arguments, line):
        positional, named, _ = split_fields(arguments, {"bytes", "seed", "tci"}, {"badfcs"})
        require(named, ["bytes"])
        if "tci" in named:
            parse_hex(named["tci"], 2)
        one_positional(positional)

    def do_event(self, arguments, line):
        if not arguments or arguments[0] not in EVENTS:
            raise CaseError(f"unknown event {' '.join(arguments)!r}")
        positional, _, _ = split_fields(arguments[1:], {
            "at", "us", "word", "bit", "bit2", "first", "except", "domain", "stage", "align",
            "ns", "behind", "cycles", "after"}, {"first"})
        name = arguments[0]
        if name in LOCK_LOSSES:
            self.case.pll_losses.append(line)
        aim = next((token[3:] for token in arguments[1:] if token.startswith("at=")), None)
        if aim is not None and aim.startswith("exchange"):
            parts = aim.split(":")
            if name not in ("host_reset", "core_reset", "core_pll_loss", "host_pll_loss") \
                    or len(parts) != 3 or not 0 <= parse_number(parts[1]) < 4 \
                    or not 0 <= parse_number(parts[2]) <= 6:
                raise CaseError(f"at={aim} needs a store reset or lock loss, a port and a "
                                f"step of 0 to 6")
            self.exchange_aims[parse_number(parts[1])] = (parse_number(parts[2]), line, name)
        if name == "upstream_hold":
            self.upstream_held = True
        elif name == "upstream_release":
            self.upstream_held = False
        if name in DISTURBING_ALL:
            self.store_disturbed = line
            for port in range(4):
                self.disturb(port, line)
            if name in BUS_RESETS and (aim is None or not aim.startswith("exchange")):
                self.restart_pairing(line)
        elif name in DISTURBING_PORT and positional:
            port = parse_number(positional[0])
            self.disturb(port, line)
            if name in LOSING_PORT or self.upstream_held:
                self.port_lost[port] = line
                self.case.completion_losses[port].append(line)
            if "behind=descriptor" in arguments:
                self.gate_next = port
        elif name == "ecc_inject_slot" and positional:
            slot = parse_number(positional[0])
            if not 0 <= slot < SLOTS:
                raise CaseError(f"slot {slot} out of range")
            named = dict(token.split("=", 1) for token in arguments[1:] if "=" in token)
            if "bit2" in named:
                self.key_slots[slot].ecc.add(parse_number(named.get("word", "0")))
                self.explain(slot, SLOT_ECC)
        elif name == "ecc_inject" and positional:
            self.ecc_disturbed[parse_number(positional[0])] = line
            named = dict(token.split("=", 1) for token in arguments[1:] if "=" in token)
            self.injected(parse_number(positional[0]), parse_number(named.get("word", "0")),
                          "bit2" in named, (parse_number(named.get("bit", "0")),
                                            parse_number(named.get("bit2", "255"))))
            for claim in self.claims:
                if claim.code == ECC_ERROR and claim.connection == parse_number(positional[0]):
                    claim.explained = True
            self.case.ecc_lines[parse_number(positional[0])].append(line)

    def do_tb(self, arguments, line):
        for token in arguments:
            key = token.split("=", 1)[0]
            if "=" not in token or key not in {"stall", "grant", "rxppm", "drift", "hostppm",
                                                "timeout_us", "protect", "flash_commands",
                                                "programn", "mdio_writes", "drain_timeout_bits",
                                                "mdc_spread", "tag_window",
                                                "register_check", "irq_meets", "rx_cuts", "store_aim",
                                                "ecc_preload", "ack_limit", "drop_updates", "refused"}:
                raise CaseError(f"unknown testbench setting {token!r}")


def read_case(path, outcomes=None, open_completions=None, retx_completions=None,
              completions=None, records=(), config_completions=None, credits=None):
    """outcomes: status of every configuration write in order, as the capture reports them.
    open_completions: (status, generation) of the OPENs per (port, connection) in order.
    retx_completions: the same for the RETX descriptors.
    completions: every descriptor completion, per kind and (port, connection).
    records: every record completion.
    config_completions: (status, connection, word) of every configuration write in order.
    credits: every credit update, per port in capture order."""
    reader = CaseReader(outcomes, open_completions, retx_completions, completions, records,
                        config_completions, credits)
    with open(path, encoding="ascii") as handle:
        for number, text in enumerate(handle, start=1):
            try:
                reader.line(number, text)
            except CaseError as error:
                raise CaseError(f"{path}:{number}: {error}") from None
    reader.check_opens()
    reader.check_exchanges()
    reader.check_claims()
    return reader.case
