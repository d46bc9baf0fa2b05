"""Per-connection context: host-written words 0 to 6 and the port-owned fields."""

CLOSED, OPEN, FAILED, PORT_DOWN = 0, 1, 2, 3
CRC_IDLE = 0xFFFFFFFF


class Flow:
    """Addressing of one connection's segments."""

    def __init__(self, context, src_mac):
        self.dst_mac = context.dst_mac
        self.src_mac = src_mac
        self.src_ip = context.src_ip
        self.dst_ip = context.dst_ip
        self.src_port = context.src_port
        self.dst_port = context.dst_port
        self.tci = context.tci if context.tagged else None
        self.tos = context.dscp << 2


class Context:
    def __init__(self, number):
        self.number = number
        self.words = [0] * 7
        self.ack = 0
        self.window = 0
        self.tls_sequence = 0
        self.snd_nxt = 0
        self.state = CLOSED
        self.error = 0
        self.generation = 0
        self.crc = CRC_IDLE
        self.left = 0
        self.bad_words = set()
        # data bits flipped by the double-bit injections still stored, per word
        self.flips = {}
        self.records = {}
        self.open_unconfirmed = False
        self.close_unconfirmed = False
        self.used_since_open = False
        self.drop_undecided = None
        self.open_race = None
        self.refused_open = None
        self.scrubber = None
        # word 9 fields of the control records
        self.alert_sent = False
        self.switching = False
        self.slot = None

    # words 0 to 3
    @property
    def key(self):
        return self.words[0].to_bytes(8, "big") + self.words[1].to_bytes(8, "big")

    @property
    def iv(self):
        return self.words[2].to_bytes(8, "big") + (self.words[3] >> 32).to_bytes(4, "big")

    @property
    def binding(self):
        return (self.words[3] >> 30) & 0x3

    @property
    def binding_as_read(self):
        """The port field with the data bits of a double-bit error still flipped, which is
        what the WRONG_PORT check compares, because it ranks ahead of ECC_ERROR."""
        return ((self.words[3] ^ self.flips.get(3, 0)) >> 30) & 0x3

    @property
    def header_digest(self):
        return bool((self.words[3] >> 29) & 1)

    @property
    def data_digest(self):
        return bool((self.words[3] >> 28) & 1)

    @property
    def max_record(self):
        return (self.words[3] >> 13) & 0x7FFF

    @property
    def mss(self):
        return self.words[3] & 0x7FF

    # words 4 to 6
    @property
    def dst_mac(self):
        return (self.words[4] >> 16).to_bytes(6, "big")

    @property
    def tci(self):
        return self.words[4] & 0xFFFF

    @property
    def vid(self):
        return self.words[4] & 0xFFF

    @property
    def src_ip(self):
        return (self.words[5] >> 32).to_bytes(4, "big")

    @property
    def dst_ip(self):
        return (self.words[5] & 0xFFFFFFFF).to_bytes(4, "big")

    @property
    def src_port(self):
        return self.words[6] >> 48

    @property
    def dst_port(self):
        return (self.words[6] >> 32) & 0xFFFF

    @property
    def dscp(self):
        return (self.words[6] >> 26) & 0x3F

    @property
    def tagged(self):
        return bool((self.words[6] >> 23) & 1)

    @property
    def pdu_active(self):
        return self.left > 0

    def snapshot(self):
        saved = dict(vars(self))
        saved["bad_words"] = set(self.bad_words)
        saved["flips"] = dict(self.flips)
        return saved

    def restore(self, saved):
        for name, value in saved.items():
            if name not in ("words", "records", "open_race", "scrubber"):
                setattr(self, name, value)

    def wrote(self, *words):
        self.bad_words.difference_update(words)
        for word in words:
            self.flips.pop(word, None)
        if self.scrubber is not None:
            self.scrubber.rewritten(self.number, words)

    def remember(self, sequence, content, first_tcp, inner_type):
        key = (self.generation, sequence)
        self.records.pop(key, None)
        self.records[key] = (content, first_tcp, self.generation, inner_type)

    def record(self, sequence, generation=None):
        """The record that a RETX line names. A generation the connection can still send
        under, its own or the previous one while it holds a slot, picks that generation's
        record. Otherwise the newest record with the sequence number is taken, as release
        1.2 cases expect of a RETX that names a stale generation."""
        live = {self.generation}
        if self.slot is not None:
            live.add((self.generation - 1) & 0xFF)
        if generation in live and (generation, sequence) in self.records:
            return self.records[(generation, sequence)]
        found = [key for key in self.records if key[1] == sequence]
        return self.records[found[-1]] if found else None


def config_words(key, iv, port, header_digest, data_digest, max_record, mss, dst_mac,
                 src_ip, dst_ip, src_port, dst_port, tag=0, vid=0, pcp=0, dei=0, dscp=0, ecn=0):
    """Words 0 to 6 as the host writes them. The TCI goes into word 4 even when the tag
    bit is clear, and ECN into word 6 although the image never sends it."""
    return [
        int.from_bytes(key[:8], "big"),
        int.from_bytes(key[8:], "big"),
        int.from_bytes(iv[:8], "big"),
        (int.from_bytes(iv[8:], "big") << 32) | ((port & 3) << 30) | (int(header_digest) << 29)
        | (int(data_digest) << 28) | ((max_record & 0x7FFF) << 13) | (mss & 0x7FF),
        (int.from_bytes(dst_mac, "big") << 16) | ((pcp & 0x7) << 13) | ((dei & 1) << 12)
        | (vid & 0xFFF),
        (int.from_bytes(src_ip, "big") << 32) | int.from_bytes(dst_ip, "big"),
        (src_port << 48) | (dst_port << 32) | ((dscp & 0x3F) << 26) | ((ecn & 0x3) << 24)
        | ((tag & 1) << 23),
    ]


def config_status(words):
    """The configuration checks of OPEN and of every run start, in the error table's order."""
    word3, word4, word6 = words[3], words[4], words[6]
    max_record, mss = (word3 >> 13) & 0x7FFF, word3 & 0x7FF
    if not (1 <= max_record <= 16384 and 1 <= mss <= 1460):
        return 0x0E
    if (word6 >> 23) & 1 and word4 & 0xFFF == 0xFFF:
        return 0x10
    return 0


class OpenRace:
    """An OPEN posted since the last drain, and the configuration writes that race it."""

    def __init__(self, saved, completion, port, ordinal):
        self.saved = saved
        self.completion = completion
        self.port = port
        self.ordinal = ordinal
        self.later = False
        self.writes = 0
        self.refused = False
        self.code = 0


SLOT_EMPTY_STATE, SLOT_LOADED, SLOT_BOUND_STATE = 0, 1, 2
SLOT_STORE_BASE = 1024
# word 3 bits 2:0, words 0 to 2 written since the slot last held a key
SLOT_WRITTEN = 0x7


class KeySlot:
    """One of the 64 key slots: words 0 to 3 as stored."""

    def __init__(self, number, scrubber):
        self.number = number
        self.words = [0] * 4
        self.bad_words = set()
        self.scrubber = scrubber

    @property
    def state(self):
        return (self.words[3] >> 30) & 0x3

    @property
    def connection(self):
        return (self.words[3] >> 16) & 0x3FF

    @property
    def generation(self):
        return (self.words[3] >> 8) & 0xFF

    @property
    def key(self):
        return self.words[0].to_bytes(8, "big") + self.words[1].to_bytes(8, "big")

    @property
    def iv(self):
        return self.words[2].to_bytes(8, "big") + (self.words[3] >> 32).to_bytes(4, "big")

    def wrote(self, *words):
        self.bad_words.difference_update(words)
        self.scrubber.rewritten(SLOT_STORE_BASE + self.number, words)

    def host_write(self, word, value):
        """A word 0 to 2 empties the slot and sets its bit in word 3. Word 3 loads the slot
        with the IV's last bytes only when all three bits are set, and is refused (False)
        otherwise."""
        high = 0xFFFFFFFF << 32
        if word < 3:
            self.words[word] = value
            self.words[3] = (self.words[3] & high) | (self.words[3] & SLOT_WRITTEN) | (1 << word)
            self.wrote(word, 3)
        elif self.words[3] & SLOT_WRITTEN != SLOT_WRITTEN:
            return False
        else:
            self.words[3] = (value & high) | (SLOT_LOADED << 30)
            self.wrote(3)
        return True

    def release(self):
        self.words[3] &= 0xFFFFFFFF << 32
        self.wrote(3)
