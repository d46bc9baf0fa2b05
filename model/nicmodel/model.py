"""Case interpreter: runs the host's actions through the image and records the stimulus
and the expected output. Descriptors take effect the moment they are posted, which is
exact because the wire stream depends only on the posting order. Events whose effect
depends on timing (port drops, resets) mark the affected output as a window."""

from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from . import messages
from .case import CaseError, parse_number, plaintext
from .context import (CLOSED, CRC_IDLE, FAILED, OPEN, PORT_DOWN, SLOT_BOUND_STATE, SLOT_EMPTY_STATE,
                      SLOT_STORE_BASE, Context, Flow, KeySlot, OpenRace, config_status,
                      config_words)
from .crc import crc32, crc32c, crc32c_update
from .frames import ACK as TCP_ACK, PSH as TCP_PSH, tcp_frame, with_fcs
from .management import Management
from .scrubber import Scrubber
from .port import (MAX_DESCRIPTORS_PER_RECORD, RECORD_LIMIT_RESET, Output, Port, Run, add_stream,
                   commit, end_run, send_segments)
from .tls import (ALERT, HANDSHAKE, INNER_TYPE, RECORD_OVERHEAD, default_psh, nonce, pdu_header,
                  seal_record)

START, CONT, ACK, OPEN_KIND, CLOSE, RESUME, RETX, RAW, CONTROL = range(1, 10)

BAD_KIND = 0x01
WRONG_PORT = 0x02
BAD_LENGTH = 0x03
NOT_OPEN = 0x04
ALREADY_OPEN = 0x05
CONN_FAILED = 0x06
PORT_DOWN_CODE = 0x07
PDU_SEQUENCE = 0x08
STALE_GENERATION = 0x09
BAD_RANGE = 0x0A
BURST_MISMATCH = 0x0B
ECC_ERROR = 0x0C
CONFIG_REFUSED = 0x0D
BAD_CONFIG = 0x0E
NOT_PORT_DOWN = 0x0F
BAD_VLAN = 0x10
RAW_UNTAGGED = 0x11
BAD_CONTROL = 0x12
ALERT_SENT = 0x13
EXCHANGE_CUT = 0x14
SLOT_HELD = 0x15
SLOT_ECC = 0x16
SLOT_EMPTY = 0x17
SLOT_BOUND = 0x18
RECORD_LIMIT = 0x19

KEEPS_CONTEXT = {WRONG_PORT, ALREADY_OPEN, NOT_PORT_DOWN, CONN_FAILED}
MAX_DATA = 4096
RAW_UNTAGGED_LIMIT = 1514
RAW_LIMIT = 1518
RESERVED_VID = 0xFFF
MAX_RECORD = 16384
# first TLS sequence number above 2^24.5, which no application-data record may use
HARD_RECORD_LIMIT = 23726566
RETX_TYPES = {0, ALERT, HANDSHAKE, INNER_TYPE}
# completion flag bits 0 and 1, header and data digest valid
DIGEST_FLAGS = 0x3
SLOT_COUNT = 64

# Context words that an OPEN reads, and so checks for uncorrectable errors. START, CONT,
# CONTROL and RETX read every word, every other kind words 3 and 9.
OPEN_ECC_WORDS = {3, 4, 6, 9}
OTHER_ECC_WORDS = {3, 9}

REG_ID = 0x000000
REG_STATUS = 0x000001
REG_IRQ_CAUSE = 0x000002
REG_IRQ_ENABLE = 0x000003
REG_CONTROL = 0x000004
REG_CFG_ACCEPTED = 0x000005
REG_ECC_COUNT = 0x000006
REG_ECC_INJECT = 0x000007
REG_DRAIN_TIMEOUTS = 0x000008
REG_ECC_INJECTED = 0x000009
REG_RECORD_LIMIT = 0x00000A
REG_SLOT_SELECT = 0x00000B
REG_SLOT_BINDING = 0x00000C
REG_PORT_MAC = 0x000010
REG_PORT_COUNT = 0x000018
REG_POLL_LOSSES = 0x000024
CONTEXT_BASE = 0x800000
SLOT_BASE = 0x900000
ID_VALUE = 0x4E564D45544C5331
STORED_REGISTERS = {0x20, 0x21, 0x30, 0x31, 0x32}
BUSY_REGISTERS = {0x20, 0x21, 0x30, 0x31, 0x32}

DROP_EVENTS = {"port_drop", "link_down", "mdio_link_down", "tx_reset", "rx_clock_stop"}
PORT_EVENTS = DROP_EVENTS | {"rx_reset", "link_up", "mdio_link_up", "rate_watch", "completions_lost",
                             "phy_silent", "phy_answer"}
MDIO_SILENCE_EVENTS = {"phy_silent", "phy_answer"}
LOCK_EVENTS = {"core_pll_loss", "host_pll_loss"}
# testbench checks and host behaviour that change nothing the model predicts
CONTEXT_EVENTS = {"context_save", "context_compare", "upstream_hold", "upstream_release", "rate_watch",
                  "rate_check", "completions_lost", "mgmt_reset_mdc", "register_baseline"}
BUS_EVENTS = {"host_reset"} | LOCK_EVENTS
EVENTS = PORT_EVENTS | BUS_EVENTS | CONTEXT_EVENTS | {"core_reset", "mgmt_reset", "ecc_inject", "parity_error",
                                                      "parity_up", "handshake_reset",
                                                      "ecc_inject_slot"}
# resets that can be aimed at a step of a key switch exchange
EXCHANGE_EVENTS = {"host_reset", "core_reset"} | LOCK_EVENTS
EXCHANGE_STEPS = 6

# registers whose writes start a command or result handshake
HANDSHAKE_REGISTERS = {"inject": 0x07, "mdio_command": 0x20, "mdio_result": 0x20, "flash_command": 0x30,
                       "flash_result": 0x30}

# crossing handshakes: instances and the domain on each side
HANDSHAKES = {
    "frames": (4, ("tx", "host")),
    "mac": (4, ("host", "core")),
    "inject": (1, ("host", "core")),
    "ecc": (1, ("core", "host")),
    "mdio_command": (2, ("host", "mgmt")),
    "mdio_result": (2, ("mgmt", "host")),
    "flash_command": (1, ("host", "mgmt")),
    "flash_result": (1, ("mgmt", "host")),
}
# lines the host may give while its bus waits for a reset after a parity error
BUS_FAULT_LINES = {"wait", "read", "event"}


TPID_BYTES = b"\x81\x00"
BURST_OPTIONS = {"seed", "burst", "burstconn", "port"}
DESCRIPTOR_LINES = {"open", "close", "resume", "start", "cont", "ack", "retx", "raw", "desc",
                    "tls", "control"}
SYNTAX = {
    # keyword: positional count, options, flags
    "port": (1, {"mac"}, set()),
    "conn": (1, {"port", "key", "iv", "dmac", "sip", "dip", "sport", "dport", "mss", "maxrec",
                 "hdgst", "ddgst", "tag", "vid", "pcp", "dei", "dscp", "ecn"}, set()),
    "cfg": (1, {"word", "data"}, set()),
    "slot": (1, {"key", "iv"}, set()),
    "slotcfg": (1, {"word", "data"}, set()),
    "reg": (1, {"data"}, {"busy"}),
    "read": (1, set(), set()),
    "open": (1, {"seq", "snd", "ack", "win", "port"}, set()),
    "close": (1, {"port"}, set()),
    "resume": (1, {"crc", "left", "port"}, set()),
    "start": (1, {"type", "datal", "bytes", "flags", "psh", "deliver"} | BURST_OPTIONS, {"flush"}),
    "cont": (1, {"bytes"} | BURST_OPTIONS, {"flush"}),
    "ack": (1, {"ack", "win", "port"}, {"release"}),
    "retx": (1, {"seq", "tcp", "gen", "first", "end", "type"} | BURST_OPTIONS, set()),
    "control": (1, {"type", "content", "switch"} | BURST_OPTIONS, {"flush"}),
    "raw": (1, {"bytes", "tci", "tpid"} | BURST_OPTIONS, set()),
    "tls": (1, {"type", "content", "seq", "snd", "port"}, set()),
    "desc": (1, {"kind", "bytes", "d0", "d1", "d2"} | BURST_OPTIONS, {"flush"}),
    "wait": (1, set(), set()),
    "drain": (0, set(), set()),
    "frames": (2, set(), set()),
    "rx": (1, {"bytes", "seed", "tci"}, {"badfcs"}),
    "event": (3, {"us", "word", "bit", "bit2", "at", "first", "except", "domain", "stage", "align", "ns",
                  "behind", "cycles", "after"},
              {"first"}),
    "tb": (0, {"stall", "grant", "rxppm", "drift", "hostppm", "timeout_us", "protect",
               "flash_commands", "programn", "mdio_writes", "drain_timeout_bits", "mdc_spread",
               "tag_window", "register_check", "irq_meets", "rx_cuts", "store_aim", "ecc_preload",
               "ack_limit", "drop_updates", "refused"}, set()),
}


# tag and DSCP keys of a conn line, with their largest values
TAG_FIELDS = {"tag": 1, "vid": 0xFFF, "pcp": 7, "dei": 1, "dscp": 63, "ecn": 3}


def validate(line):
    count, options, flags = SYNTAX[line.keyword]
    if len(line.args) > count:
        line.fail(f"unexpected argument {line.args[count]!r}")
    for key in line.options:
        if key not in options:
            line.fail(f"unknown option {key}=")
    for flag in line.flags:
        if flag not in flags:
            line.fail(f"unexpected flag {flag}")


def drops_port(name, fields, number):
    if name in ("host_reset", "core_reset") or name in LOCK_EVENTS:
        return True
    if name == "rx_clock_stop" and fields[1] < 2:
        return False
    return name in DROP_EVENTS and fields[0] == number


def hex_field(value):
    return f"-{-value:x}" if value < 0 else f"{value:x}"


def beats_text(beats):
    return " ".join(f"{beat:016x}" for beat in beats)


def completion_kind(kind):
    """Kind field of a descriptor completion, 0 for an unknown kind."""
    return kind if 1 <= kind <= 9 else 0


def pass_held(port, run):
    """An ACK, failing or not, completes at once, ahead of every data descriptor completion
    whose bytes the open record holds, and reports snd_nxt without that record."""
    if run is not None and run.held:
        held = port.descriptor_completions.index(run.held[0])
        port.descriptor_completions.insert(held, port.descriptor_completions.pop())


class Burst:
    def __init__(self, connection, data):
        self.connection = connection
        self.data = data


class Model:
    def __init__(self):
        self.contexts = {}
        self.ports = [Port(p) for p in range(4)]
        self.stimulus = []
        self.config_completions = []
        self.register_data = []
        self.config_accepted = 0
        self.read_tag = 0
        self.irq_cause = 0
        self.irq_enable = 0
        self.scrubber = Scrubber()
        self.injections = 0
        self.drain_timeouts = [0, 0, 0, 0]
        self.poll_losses = [0, 0, 0, 0]
        self.upstream_held = False
        self.lost = set()
        self.pending_handshake = None
        self.management = Management(self.ports)
        self.windows = 0
        self.warnings = []
        self.outcomes = None
        self.config_writes = 0
        self.races = []
        self.descriptor_outcomes = None
        self.posted = {}
        self.drop_races = []
        self.refused_acks = []
        self.host_resets = 0
        # descriptors posted since the last drain, and those a host reset or lock loss met
        # still waiting for their completions, which it may have lost
        self.undrained = set()
        self.maybe_lost = set()
        self.bus_fault = None
        self.refused_bursts = set()
        self.refuse_next = None
        self.aimed_drops = None
        self.aimed = []
        self.slots = [KeySlot(number, self.scrubber) for number in range(SLOT_COUNT)]
        self.slot_select = 0
        self.record_limit = RECORD_LIMIT_RESET
        self.exchange_event = None
        # switching CONTROLs since the last drain, per slot, as (port, context)
        self.recent_switches = {}
        self.slot_races = []
        self.switch_races = []
        self.injection_races = []
        self.exchange_failures = []
        self.record_outcomes = None
        # KeyUpdates of switches that a host or core reset found, as
        # (port, connection, TLS sequence number, abandoned or None before the capture)
        self.drained_switches = []
        # a link loss with after=, applied behind the descriptors that follow its line
        self.unseen_loss = None
        # a frames line, checked as the descriptor right behind it leaves the host
        self.frame_count = None

    def context(self, number):
        if not 0 <= number < 1024:
            raise CaseError(f"connection {number} out of range")
        if number not in self.contexts:
            self.contexts[number] = Context(number)
            self.contexts[number].scrubber = self.scrubber
        return self.contexts[number]

    # case lines

    def run_case(self, lines):
        self.find_refused_bursts(lines)
        for line in lines:
            handler = getattr(self, "line_" + line.keyword, None)
            if handler is None:
                line.fail("unknown keyword")
            validate(line)
            if self.refuse_next is not None and line.keyword not in DESCRIPTOR_LINES:
                line.fail("a drop with behind=descriptor must be directly followed by the descriptor")
            if self.frame_count is not None:
                if line.keyword not in DESCRIPTOR_LINES:
                    line.fail(f"the frames line {self.frame_count.number} must be directly "
                              "followed by a descriptor")
                self.frame_count = None
            if self.bus_fault is not None and line.keyword not in BUS_FAULT_LINES:
                line.fail(f"only wait, read and event may follow {self.bus_fault}")
            if self.unseen_loss is not None and line.keyword not in DESCRIPTOR_LINES:
                self.apply_unseen_loss()
            handler(line)
            self.scrubber.line(line.keyword, line.keyword in DESCRIPTOR_LINES)
            if self.management.count_window is not None and self.management.count_window[1] is not line:
                self.management.count_window = None
        if self.bus_fault is not None:
            raise CaseError(f"{self.bus_fault} is never followed by the host reset it needs")
        if self.frame_count is not None:
            raise CaseError(f"line {self.frame_count.number}: frames is not followed by a "
                            "descriptor")
        if self.unseen_loss is not None:
            self.apply_unseen_loss()
        for port in self.ports:
            if port.pending_event is not None:
                raise CaseError(f"event held for a burst on port {port.number} never fired")
            if port.pending_exchange is not None:
                raise CaseError(f"event held for a key switch exchange on port {port.number} "
                                "never fired")
            if port.run is not None:
                self.warnings.append(f"port {port.number}: run of connection "
                                     f"{port.run.context.number} never ended")
                end_run(port, stalled=True)
        for context in self.contexts.values():
            self.end_open_race(context)
        self.end_switch_races()
        if self.aimed_drops is not None and len(self.aimed_drops) != len(self.aimed):
            raise CaseError(f"the capture reports {len(self.aimed_drops)} aimed resets, the case "
                            f"has {len(self.aimed)}")
        if (self.races or self.slot_races or self.switch_races or self.injection_races) \
                and self.host_resets:
            raise CaseError("a host reset may lose configuration completions, so a case with "
                            "writes racing an OPEN or a key switch must not reset the host")
        if any(race[:3] in self.maybe_lost for race in self.drop_races):
            raise CaseError("a host reset may lose descriptor completions, so a drop outcome "
                            "must not be taken from a connection's descriptors of a kind "
                            "that a host reset found waiting for a completion")
        for completion in self.refused_acks:
            if completion.window is None or completion.window[1] != "drop":
                raise CaseError("an ACK completed with PORT_DOWN although no port drop could "
                                "have reached it")
        return self

    def find_refused_bursts(self, lines):
        """A drop with behind=burst gets the burst of the port's latest descriptor right behind
        its CONTROL write, so the gate refuses it. That descriptor, posted just before with only
        waits since, then runs without its data."""
        binding = {}
        for index, line in enumerate(lines):
            if line.keyword == "conn" and line.args and "port" in line.options:
                binding[parse_number(line.args[0], line)] = parse_number(line.options["port"], line)
            if line.keyword != "event" or line.options.get("behind") != "burst":
                continue
            before = index - 1
            while before >= 0 and lines[before].keyword == "wait":
                before -= 1
            found = lines[before] if before >= 0 else None
            carries = found is not None and found.keyword in DESCRIPTOR_LINES and found.args and (
                found.keyword in ("retx", "raw") or parse_number(found.options.get("bytes", "0"), found))
            port = None
            if carries:
                connection = parse_number(found.args[0], found)
                port = parse_number(found.options["port"], found) if "port" in found.options \
                    else binding.get(connection)
            if not carries or len(line.args) < 2 or port != parse_number(line.args[1], line):
                line.fail("behind=burst must follow a descriptor with a burst on the same port, "
                          "with only wait lines between")
            self.refused_bursts.add(id(found))

    def port_arg_text(self, text, line):
        number = parse_number(text)
        if not 0 <= number < 4:
            line.fail("port out of range")
        return number

    def port_arg(self, line, index=0):
        number = line.number_arg(index, "port")
        if not 0 <= number < 4:
            line.fail("port out of range")
        return number

    def line_port(self, line):
        number = self.port_arg(line)
        self.register_write(REG_PORT_MAC + number, line.hex_int("mac", 12))

    def line_conn(self, line):
        number = line.number_arg(0, "connection")
        tagging = {}
        for key, limit in TAG_FIELDS.items():
            tagging[key] = line.integer(key, 0)
            if not 0 <= tagging[key] <= limit:
                line.fail(f"{key}= must be 0 to {limit}")
        words = config_words(
            line.hex_bytes("key", 16), line.hex_bytes("iv", 12), line.integer("port"),
            line.integer("hdgst", 0), line.integer("ddgst", 0), line.integer("maxrec"),
            line.integer("mss"), line.hex_bytes("dmac", 6), line.address("sip"),
            line.address("dip"), line.integer("sport"), line.integer("dport"), **tagging)
        for word, value in enumerate(words):
            self.register_write(CONTEXT_BASE + 16 * number + word, value)

    def line_cfg(self, line):
        number = line.number_arg(0, "connection")
        self.register_write(CONTEXT_BASE + 16 * number + line.integer("word"),
                            line.hex_int("data", 16))

    def line_slot(self, line):
        number = self.slot_arg(line)
        key, iv = line.hex_bytes("key", 16), line.hex_bytes("iv", 12)
        words = [int.from_bytes(key[:8], "big"), int.from_bytes(key[8:], "big"),
                 int.from_bytes(iv[:8], "big"), int.from_bytes(iv[8:], "big") << 32]
        for word, value in enumerate(words):
            self.register_write(SLOT_BASE + 4 * number + word, value)

    def line_slotcfg(self, line):
        number = self.slot_arg(line)
        word = line.integer("word")
        if not 0 <= word <= 3:
            line.fail("word= must be 0 to 3")
        self.register_write(SLOT_BASE + 4 * number + word, line.hex_int("data", 16))

    def slot_arg(self, line, index=0):
        number = line.number_arg(index, "slot")
        if not 0 <= number < SLOT_COUNT:
            line.fail("slot out of range")
        return number

    def line_reg(self, line):
        address = line.number_arg(0, "address")
        if "busy" in line.flags:
            # written while the side or the flash controller is still busy with the write before
            if address not in BUSY_REGISTERS:
                line.fail("busy is for MDIO_COMMAND, FLASH_COMMAND, FLASH_ADDRESS and FLASH_DATA")
            value = line.hex_int("data", 16)
            self.stimulus.append("R " + beats_text(messages.register_write(address, value)))
            self.management.write(address, value, busy=True)
            return
        self.register_write(address, line.hex_int("data", 16))

    def line_read(self, line):
        address = line.number_arg(0, "address")
        tag = self.read_tag
        self.read_tag = (tag + 1) & 0xFF
        self.stimulus.append("Q " + beats_text(messages.register_read(address, tag)))

        # a read that carries or answers a bad beat gets no data
        if self.bus_fault == "parity_error":
            return
        if self.bus_fault == "parity_up":
            self.bus_fault = None
            self.apply_event("host_reset", [])
            return
        self.register_data.append(Output(messages.register_data(address, tag,
                                                                self.register_value(address))))

    def line_wait(self, line):
        cycles = line.number_arg(0, 'cycles')
        self.stimulus.append(f"W {cycles:x}")
        self.scrubber.wait(cycles)

    def line_frames(self, line):
        port = self.port_arg(line)
        count = line.number_arg(1, "frame count")
        if count < 0:
            line.fail("frame count below zero")
        self.stimulus.append(f"G {port:x} {count:x}")
        self.frame_count = line

    def line_drain(self, line):
        # the last descriptor of an open run is completed only once the run's end is known
        for port in self.ports:
            if port.run is not None:
                line.fail(f"port {port.number} has a run without its end, so its last "
                          "completion never comes")
        self.stimulus.append("S")
        self.undrained = set()
        self.end_switch_races()
        for port in self.ports:
            port.mark()
        for context in self.contexts.values():
            self.end_open_race(context)
            context.refused_open = None
            context.open_unconfirmed = False
            context.close_unconfirmed = False

    def line_tb(self, line):
        for key, value in line.options.items():
            fields = [hex_field(parse_number(part, line)) for part in value.split(":")]
            self.stimulus.append(f"C {key} " + " ".join(fields))
            if key == "ecc_preload":
                self.scrubber.preload = parse_number(value, line)
                if not 0 < self.scrubber.preload <= 0xFFFFFFFF:
                    line.fail("ecc_preload= must be 1 to 2^32 - 1")
        if line.args or line.flags:
            line.fail("tb takes KEY=VALUE pairs only")

    def line_rx(self, line):
        number = self.port_arg(line)
        count = line.integer("bytes")
        if not 64 <= count <= 1522:
            line.fail("received frame must be 64 to 1,522 bytes")
        body = plaintext(line.seed(), count - 4)
        if "tci" in line.options:
            body = body[:12] + TPID_BYTES + line.hex_bytes("tci", 2) + body[16:]
        fcs = crc32(body)
        bad = "badfcs" in line.flags
        if bad:
            fcs ^= 0xFFFFFFFF
        frame = body + fcs.to_bytes(4, "little")
        self.stimulus.append(f"X {number:x} {frame.hex()}")
        self.ports[number].received.append(Output(messages.received_frame(number, frame, bad)))

    def line_event(self, line):
        if not line.args:
            line.fail("missing event name")
        name = line.args[0]
        if name not in EVENTS:
            line.fail(f"unknown event {name}")
        if name == "handshake_reset":
            self.handshake_reset(line)
            return
        fields = []
        port = None
        if name in PORT_EVENTS:
            port = self.port_arg(line, 1)
            fields.append(port)
        if name == "rx_clock_stop":
            fields.append(line.integer("us"))
        if name == "mgmt_reset_mdc":
            fields.append(line.integer("ns"))
        if "cycles" in line.options:
            if name != "host_reset" or "at" in line.options:
                line.fail("cycles= is for a host_reset without at=")
            fields.append(line.integer("cycles"))
            if not 1 <= fields[-1] <= 400:
                line.fail("a host reset lasts 1 to 400 host cycles")
        if name == "ecc_inject":
            fields += [line.number_arg(1, "connection"), line.integer("word"),
                       line.integer("bit"), line.integer("bit2", 0xFF)]
        if name == "ecc_inject_slot":
            fields += [self.slot_arg(line, 1), line.integer("word"), line.integer("bit"),
                       line.integer("bit2", 0xFF)]
            if not 0 <= fields[1] <= 3:
                line.fail("a key slot has words 0 to 3")
        if name == "context_compare" and "except" in line.options:
            for item in line.options["except"].split(","):
                fields.append(int(item, 0))
                if not 0 <= fields[-1] < 1024:
                    line.fail("connection out of range in except=")
        if len(line.args) != 1 + int(port is not None or name in ("ecc_inject", "ecc_inject_slot")):
            line.fail(f"wrong number of arguments for {name}")
        if self.bus_fault is not None and not (self.bus_fault == "parity_error"
                                               and name == "host_reset"):
            line.fail(f"only a host reset may follow {self.bus_fault}")
        if name in ("parity_error", "parity_up"):
            # The bad beat must land on the next read, so nothing else may be in flight.
            if "at" in line.options:
                line.fail(f"{name} takes no at=")
            self.stimulus.append(f"E {name}")
            self.bus_fault = name
            return
        text = f"E {name} " + " ".join(hex_field(v) for v in fields)
        if "after" in line.options:
            self.link_loss_after(line, name, fields, text)
            return
        if name == "host_reset" and "ns" in line.options:
            width = line.integer("ns")
            if not 0 < width < 256 or "first" in line.flags or "at" in line.options:
                line.fail("ns= on host_reset is a pulse of 1 to 255 ns, without first or at=")
            text = text.strip() + f" pulse {width:x}"
        behind = line.options.get("behind")
        if behind is not None:
            if name != "port_drop" or behind not in ("descriptor", "burst") \
                    or "first" in line.options or "at" in line.options:
                line.fail("behind=descriptor|burst is for a port_drop without first= or at=")
            self.stimulus.append(text + (" behind D" if behind == "descriptor" else " behind B"))
            self.apply_event(name, fields)
            if behind == "descriptor":
                self.refuse_next = (port, line)
            return
        # the testbench places the next transfer in the first cycle after the reset
        if "first" in line.flags:
            if name not in BUS_EVENTS | {"mgmt_reset"}:
                line.fail(f"first without a port on {name}")
            text = text.strip() + " first"
        if "first" in line.options:
            if name not in PORT_EVENTS - {"link_up", "phy_answer"} and name != "core_reset":
                line.fail(f"first= on {name}")
            text = text.strip() + f" first {self.port_arg_text(line.options['first'], line):x}"
        at = line.options.get("at")
        if at is not None and name in MDIO_SILENCE_EVENTS:
            line.fail(f"{name} acts over several poll periods and can't be aimed with at=")
        if at is not None and at.startswith("exchange:"):
            self.aim_at_exchange(line, name, fields, text, at)
            return
        if at is not None:
            parts = at.split(":")
            if len(parts) != 3 or parts[0] != "burst":
                line.fail("at= must be burst:P:K or exchange:P:K")
            held_port, beat = int(parts[1], 0), int(parts[2], 0)
            text += f" burst {held_port:x} {beat:x}"
            self.stimulus.append(text.replace("  ", " ").strip())
            self.ports[held_port].pending_event = (name, fields, beat, line)
            return
        self.stimulus.append(text.strip())
        count = len(self.management.flash_queue)
        self.apply_event(name, fields)
        if name == "mgmt_reset" and "first" not in line.flags:
            self.management.count_window = (count, line)

    def link_loss_after(self, line, name, fields, text):
        """The link falls a set time after the port's next descriptor has left, and the host
        goes on posting until the drop report, so the descriptors that directly follow the
        event are in the drop's window, taken or completed with PORT_DOWN."""
        delay = line.integer("after")
        if name != "link_down" or delay <= 0 or "first" in line.options or "at" in line.options:
            line.fail("after=NS is for a link_down without first= or at=")
        if self.unseen_loss is not None:
            line.fail("a link loss with after= is already waiting for its descriptors")
        self.stimulus.append(text.strip() + f" after {delay:x}")
        self.unseen_loss = (name, fields, line, len(self.stimulus))

    def apply_unseen_loss(self):
        name, fields, line, position = self.unseen_loss
        self.unseen_loss = None
        if not any(entry.startswith(f"D {fields[0]:x} ") for entry in self.stimulus[position:]):
            line.fail(f"a link loss with after= needs descriptors of port {fields[0]} right behind it")
        self.apply_event(name, fields)

    def aim_at_exchange(self, line, name, fields, text, at):
        """The testbench holds the reset until the store of port P would issue the write of
        step K of its next key switch exchange, or its first read for K = 0."""
        if name not in EXCHANGE_EVENTS:
            line.fail("at=exchange is for host_reset, core_reset and the lock losses")
        parts = at.split(":")
        try:
            held_port, step = int(parts[1], 0), int(parts[2], 0)
        except (IndexError, ValueError):
            line.fail("at= must be exchange:P:K")
        if len(parts) != 3 or not 0 <= held_port < 4 or not 0 <= step <= EXCHANGE_STEPS:
            line.fail(f"at=exchange:P:K needs a port 0 to 3 and a step 0 to {EXCHANGE_STEPS}")
        if self.ports[held_port].pending_exchange is not None:
            line.fail(f"an event already waits for port {held_port}'s next exchange")
        text += f" exchange {held_port:x} {step:x}"
        self.stimulus.append(text.replace("  ", " ").strip())
        self.ports[held_port].pending_exchange = (name, fields, step, line)

    def handshake_reset(self, line):
        # event handshake_reset CROSSING[:INDEX] domain=D [stage=K]
        if len(line.args) != 2 or set(line.options) - {"domain", "stage", "align"} or line.flags:
            line.fail("handshake_reset takes CROSSING[:INDEX] domain=D [stage=K] [align=NS]")
        crossing, _, index_text = line.args[1].partition(":")
        index = int(index_text, 0) if index_text else 0
        if crossing not in HANDSHAKES or not 0 <= index < HANDSHAKES[crossing][0]:
            line.fail(f"unknown handshake {line.args[1]}")
        domain = line.options.get("domain")
        if domain not in HANDSHAKES[crossing][1]:
            line.fail(f"{crossing} has no {domain} side")
        stage = line.integer("stage", 0)
        if domain in ("core", "tx") and stage > 2:
            line.fail("a core or tx reset is aimed at stage 1 or 2 of a toggle handshake, or 0 for any")
        if not 0 <= stage <= 4:
            line.fail("stage must be 0 to 4")
        if self.bus_fault is not None:
            line.fail(f"only a host reset may follow {self.bus_fault}")
        align = line.integer("align", -1)
        if align != -1 and (domain != "mgmt" or not 0 <= align < 400):
            line.fail("align= is for a management reset, 0 to 399 ns after an MDC fall")
        self.stimulus.append(f"E handshake_reset {crossing} {index:x} {domain} {stage:x}"
                             + (f" {align:x}" if align >= 0 else ""))
        # On a command or result crossing the reset waits in the testbench for the handshake
        # of the next write to the crossing's register, so here it acts after that write.
        register = HANDSHAKE_REGISTERS.get(crossing)
        if register is not None:
            if self.pending_handshake is not None:
                line.fail("a handshake reset is already waiting for its register write")
            self.pending_handshake = (register + index, domain)
            # A management reset that finds the command taken cuts it, earlier it runs after.
            if domain == "mgmt" and crossing in ("mdio_command", "flash_command") and stage >= 2:
                self.management.cut_next(crossing, index)
            return
        # An aimed core or tx reset drops its ports once or more, and the capture tells how
        # many times. The testbench keeps those ports idle, so every drop after the first
        # finds nothing left to cut.
        drops = 1
        if domain in ("core", "tx") and stage:
            if self.aimed_drops is not None:
                if len(self.aimed) >= len(self.aimed_drops):
                    line.fail("the capture reports fewer aimed resets than the case has")
                reported = self.aimed_drops[len(self.aimed)]
                if reported[:2] != (domain, index) or reported[2] < 1:
                    line.fail(f"the capture reports the aimed reset as {reported[0]} {reported[1]} "
                              f"with {reported[2]} drops")
                drops = reported[2]
            self.aimed.append((domain, index, drops))
        for _ in range(drops):
            self.handshake_domain_reset(domain, index)

    def handshake_domain_reset(self, domain, index):
        if domain == "host":
            self.apply_event("host_reset", [])
        elif domain == "core":
            self.apply_event("core_reset", [])
        elif domain == "tx":
            self.apply_event("tx_reset", [index])

    # descriptor lines

    def descriptor_port(self, line, context):
        return line.integer("port", context.binding)

    def data_burst(self, line, connection, data):
        if "burst" in line.options:
            data = plaintext(line.seed(), line.integer("burst"))
        return Burst(line.integer("burstconn", connection), data)

    def line_start(self, line):
        connection = line.number_arg(0, "connection")
        context = self.context(connection)
        datal = line.integer("datal")
        count = line.integer("bytes")
        psh = line.hex_bytes("psh", 16, default_psh(connection, datal))
        d0 = ((line.integer("type", 7) & 0xFF) << 56) | ((line.integer("flags", 0) & 0xFF) << 48) \
            | (datal & 0xFFFFFFFF)
        data = plaintext(line.seed(), count)
        burst = self.data_burst(line, connection, data) if count else None
        self.post(line, context, START, "flush" in line.flags, count, d0,
                  int.from_bytes(psh[:8], "big"), int.from_bytes(psh[8:], "big"), data, burst)

    def line_cont(self, line):
        connection = line.number_arg(0, "connection")
        count = line.integer("bytes")
        data = plaintext(line.seed(), count)
        burst = self.data_burst(line, connection, data) if count else None
        self.post(line, self.context(connection), CONT, "flush" in line.flags, count, 0, 0, 0,
                  data, burst)

    def line_ack(self, line):
        d0 = ((line.integer("ack") & 0xFFFFFFFF) << 32) | ((line.integer("win") & 0xFFFF) << 16) \
            | int("release" in line.flags)
        self.post(line, self.context(line.number_arg(0, "connection")), ACK, False, 0, d0)

    def line_open(self, line):
        d0 = line.integer("seq") & 0xFFFFFFFFFFFFFFFF
        d1 = (line.integer("snd") & 0xFFFFFFFF) << 32
        d2 = ((line.integer("ack") & 0xFFFFFFFF) << 32) | ((line.integer("win") & 0xFFFF) << 16)
        self.post(line, self.context(line.number_arg(0, "connection")), OPEN_KIND, False, 0,
                  d0, d1, d2)

    def line_close(self, line):
        self.post(line, self.context(line.number_arg(0, "connection")), CLOSE, False, 0)

    def line_resume(self, line):
        d0 = (line.hex_int("crc", 8) << 32) | (line.integer("left") & 0xFFFFFFFF)
        self.post(line, self.context(line.number_arg(0, "connection")), RESUME, False, 0, d0)

    def line_retx(self, line):
        connection = line.number_arg(0, "connection")
        context = self.context(connection)
        sequence = line.integer("seq")
        named = line.integer("gen") if "gen" in line.options else None
        found = context.record(sequence, named)
        if found is None:
            line.fail(f"connection {connection} has no record {sequence} yet")
        content, first_tcp, generation, inner_type = found
        first = line.integer("first", 0)
        end = line.integer("end", len(content) + RECORD_OVERHEAD)
        retx_type = line.integer("type", 0 if inner_type == INNER_TYPE else inner_type)
        if not 0 <= retx_type <= 0xFF:
            line.fail("type= must fit in 8 bits")
        d1 = ((line.integer("tcp", first_tcp) & 0xFFFFFFFF) << 32) \
            | ((line.integer("gen", generation) & 0xFF) << 16) | (retx_type << 8)
        d2 = ((first & 0xFFFF) << 48) | ((end & 0xFFFF) << 32)
        burst = self.data_burst(line, connection, content)
        self.post(line, context, RETX, False, len(content), sequence, d1, d2, content, burst)

    def line_control(self, line):
        connection = line.number_arg(0, "connection")
        context = self.context(connection)
        inner_type = line.integer("type")
        if inner_type not in (ALERT, HANDSHAKE):
            line.fail("type= must be 21 (alert) or 22 (handshake), other types go on a desc line")
        text = line.options.get("content", "")
        if text.lower().startswith("0x"):
            text = text[2:]
        content = line.hex_bytes("content", max(len(text.replace("_", "")) // 2, 1))
        if len(content) > 0xFFFF:
            line.fail("content= longer than a descriptor's byte count can say")
        d0 = inner_type << 56
        if "switch" in line.options:
            if inner_type != HANDSHAKE:
                line.fail("switch= is for a handshake message, an alert with it goes on a desc line")
            d0 |= (1 << 55) | (self.slot_arg_option(line, "switch") << 48)
        self.post(line, context, CONTROL, "flush" in line.flags, len(content), d0, 0, 0, content,
                  self.data_burst(line, connection, content))

    def slot_arg_option(self, line, key):
        number = line.integer(key)
        if not 0 <= number < SLOT_COUNT:
            line.fail(f"{key}= must be a slot 0 to {SLOT_COUNT - 1}")
        return number

    def line_raw(self, line):
        connection = line.number_arg(0, "connection")
        context = self.context(connection)
        count = line.integer("bytes")
        port = self.ports[self.descriptor_port(line, context)]
        header = b"\xff" * 6 + port.src_mac()
        if "tci" in line.options:
            header += line.hex_bytes("tpid", 2, TPID_BYTES) + line.hex_bytes("tci", 2)
        elif "tpid" in line.options:
            line.fail("tpid= needs tci=")
        header += b"\x88\xb5"
        frame = (header + plaintext(line.seed(), max(count - len(header), 0)))[:count]
        self.post(line, context, RAW, False, count, 0, 0, 0, frame,
                  self.data_burst(line, connection, frame))

    def line_tls(self, line):
        """A record the host seals in software and sends as a RAW frame, as it does for an
        alert or a KeyUpdate. The case gives the TLS sequence number and snd_nxt that the host
        reads from its completions, and they must be the connection's."""
        connection = line.number_arg(0, "connection")
        context = self.context(connection)
        inner_type = line.integer("type")
        content = line.hex_bytes("content", len(line.options.get("content", "")) // 2)
        sequence = line.integer("seq")
        snd_nxt = line.integer("snd") & 0xFFFFFFFF
        if inner_type not in (21, 22) or not content:
            line.fail("type= must be 21 (alert) or 22 (handshake), with content=")
        if context.state == OPEN and (sequence, snd_nxt) != (context.tls_sequence,
                                                             context.snd_nxt):
            line.fail(f"the connection's next record is {context.tls_sequence} at TCP "
                      f"{context.snd_nxt}, not {sequence} at {snd_nxt}")
        port = self.ports[self.descriptor_port(line, context)]
        header = bytes([0x17, 0x03, 0x03]) + (len(content) + 17).to_bytes(2, "big")
        sealed = AESGCM(context.key).encrypt(nonce(context.iv, sequence),
                                             content + bytes([inner_type]), header)
        frame = tcp_frame(Flow(context, port.src_mac()), snd_nxt, context.ack, context.window,
                          TCP_ACK | TCP_PSH, header + sealed)[:-4]
        self.post(line, context, RAW, False, len(frame), 0, 0, 0, frame,
                  self.data_burst(line, connection, frame))

    def line_desc(self, line):
        connection = line.number_arg(0, "connection")
        count = line.integer("bytes", 0)
        data = plaintext(line.seed(), count)
        burst = self.data_burst(line, connection, data) if count else None
        self.post(line, self.context(connection), line.integer("kind"), "flush" in line.flags,
                  count, line.hex_int("d0", 16, 0), line.hex_int("d1", 16, 0),
                  line.hex_int("d2", 16, 0), data, burst)

    def post(self, line, context, kind, flush, count, d0=0, d1=0, d2=0, data=b"", burst=None):
        number = self.descriptor_port(line, context)
        if not 0 <= number < 4:
            line.fail("port out of range")
        port = self.ports[number]
        if context.number in self.lost:
            if kind != CLOSE:
                line.fail(f"connection {context.number} was lost at a drain time-out, and only "
                          "CLOSE may follow")
            self.lost.discard(context.number)
        beats = messages.descriptor(number, context.number, kind, flush, count, d0, d1, d2)
        self.stimulus.append(f"D {number:x} " + beats_text(beats))
        index = port.posted
        port.posted += 1
        if burst is not None:
            burst_beats = messages.burst(number, burst.connection, burst.data)
            self.stimulus.append(f"B {number:x} {len(burst_beats) - 1:x} " + beats_text(burst_beats))

        # A descriptor right behind a drop write meets the closed gate. The host side completes
        # it with PORT_DOWN and sequence number zero, after the drop's own completions, and
        # the host throws its burst away.
        if self.refuse_next is not None:
            if self.refuse_next[0] != number:
                line.fail(f"the descriptor behind the drop must be for port {self.refuse_next[0]}")
            self.refuse_next = None
            port.descriptor_completions.append(Output(messages.completion(
                number, context.number, completion_kind(kind), PORT_DOWN_CODE, 0, count)))
            return

        held = None
        if burst is not None and port.pending_event is not None:
            held = port.pending_event
            port.pending_event = None
            if held[2] > len(burst_beats) - 1 or held[2] < 1:
                held[3].fail("at= beat is outside the next burst on that port")
        cut = (held is not None and drops_port(held[0], held[1], number)) or id(line) in self.refused_bursts
        port.taking = index
        self.take(port, context, kind, flush, count, d0, d1, d2, data, burst, cut)
        port.taking = None
        if self.exchange_event is not None:
            name, fields = self.exchange_event
            self.exchange_event = None
            self.apply_event(name, fields)
        if held is not None:
            self.apply_event(held[0], held[1])

    # sequencer

    def check(self, port, context, kind, count, d0, d1, d2):
        if not 1 <= kind <= 9:
            return BAD_KIND
        # a CLOSE that finds word 3 or 9 unreadable checks neither binding nor state
        unread = kind == CLOSE and context.bad_words & OTHER_ECC_WORDS
        if context.binding_as_read != port.number and not unread:
            return WRONG_PORT
        if kind == START:
            bad = count > MAX_DATA or count > (d0 & 0xFFFFFFFF)
        elif kind == CONT:
            bad = count == 0 or count > MAX_DATA or (context.pdu_active and count > context.left)
        elif kind == RETX:
            bad = not 1 <= count <= 16384
        elif kind == RAW:
            bad = not 14 <= count <= RAW_LIMIT
        elif kind == CONTROL:
            bad = not 1 <= count <= MAX_RECORD
        else:
            bad = count != 0
        if bad:
            return BAD_LENGTH
        if kind == CONTROL:
            inner_type, switch = d0 >> 56, (d0 >> 55) & 1
            if inner_type == ALERT:
                bad = count != 2 or switch
            else:
                bad = inner_type != HANDSHAKE or count > context.max_record
            if bad:
                return BAD_CONTROL
        if kind == RETX and (d1 >> 8) & 0xFF not in RETX_TYPES:
            return BAD_CONTROL
        if context.state == CLOSED and kind != OPEN_KIND and not unread:
            return NOT_OPEN
        if kind == OPEN_KIND and context.state != CLOSED:
            return ALREADY_OPEN
        if context.state == FAILED and kind != CLOSE:
            return CONN_FAILED
        if context.state == PORT_DOWN and kind not in (CLOSE, RESUME):
            return PORT_DOWN_CODE
        if context.alert_sent and kind in (START, CONT, CONTROL):
            return ALERT_SENT
        if (kind == START and context.pdu_active) or (kind == CONT and not context.pdu_active):
            return PDU_SEQUENCE
        return 0

    def check_late(self, context, kind, count, d0, d1, d2):
        previous = False
        if kind == RETX:
            generation = (d1 >> 16) & 0xFF
            previous = context.slot is not None and generation == (context.generation - 1) & 0xFF
            if generation != context.generation and not previous:
                return STALE_GENERATION
            first, end = d2 >> 48, (d2 >> 32) & 0xFFFF
            if first >= end or end > count + RECORD_OVERHEAD:
                return BAD_RANGE
        if kind in (START, CONT, RETX, CONTROL):
            read = set(range(11))
        else:
            read = OPEN_ECC_WORDS if kind == OPEN_KIND else OTHER_ECC_WORDS
        if context.bad_words & read and kind != CLOSE:
            return ECC_ERROR
        if context.switching and kind != CLOSE:
            return EXCHANGE_CUT
        # Data descriptors check the words again, because a write that raced the OPEN may
        # have landed after the OPEN read them. Within a run they can't change.
        if kind in (OPEN_KIND, START, CONT, RETX, CONTROL):
            code = config_status(context.words)
            if code:
                return code
        if kind == RESUME and context.state != PORT_DOWN:
            return NOT_PORT_DOWN
        if kind == CONTROL and (d0 >> 55) & 1:
            slot = self.slots[(d0 >> 48) & 0x3F]
            if context.slot is not None:
                return SLOT_HELD
            if slot.bad_words:
                return SLOT_ECC
            if slot.state == SLOT_EMPTY_STATE:
                return SLOT_EMPTY
            if slot.state == SLOT_BOUND_STATE:
                return SLOT_BOUND
        if previous and self.slots[context.slot].bad_words:
            return SLOT_ECC
        return 0

    def reaches_record_limit(self, port, context, kind, count, d0):
        """A START or CONT that would put a byte into a record numbered at or above the hard
        limit, found from the open record's fill and the descriptor's stream length."""
        run = port.run
        fill = len(run.open) if run is not None and run.context is context else 0
        length = count
        if kind == START:
            datal = d0 & 0xFFFFFFFF
            length += 24 + 4 * int(context.header_digest)
            finishes, has_data = count == datal, datal > 0
        else:
            finishes, has_data = count == context.left, True
        if finishes and has_data and context.data_digest:
            length += 4
        last = context.tls_sequence + (fill + length - 1) // context.max_record
        return last >= HARD_RECORD_LIMIT

    def fail(self, port, context, code):
        if context.state == OPEN and context.binding_as_read == port.number \
                and code not in KEEPS_CONTEXT:
            context.state = FAILED
            context.error = code
            context.switching = False
            context.wrote(9)

    def take(self, port, context, kind, flush, count, d0, d1, d2, data, burst, dropped):
        sequence = port.sequence
        port.sequence = (sequence + 1) & 0xFF
        port.descriptors_taken += 1
        if burst is not None:
            port.beats_taken += 1 + len(messages.pack(burst.data))
        key = (port.number, context.number, kind)
        ordinal = self.posted.get(key, 0)
        self.posted[key] = ordinal + 1
        self.undrained.add(key)
        if context.open_race is not None:
            context.open_race.later = True

        # a drop that may or may not have caught this connection's run is settled by the
        # connection's next descriptor, whose completion shows the state it found
        if context.drop_undecided is not None and context.state == OPEN \
                and context.binding == port.number and kind not in (OPEN_KIND, CLOSE):
            if self.settle_drop(port, context, kind, ordinal):
                context.state = PORT_DOWN
                context.wrote(9)
            context.drop_undecided = None

        # checks in the order of the error table
        status = self.check(port, context, kind, count, d0, d1, d2)
        if not status:
            status = self.check_late(context, kind, count, d0, d1, d2)
        if not status and kind in (START, CONT) \
                and self.reaches_record_limit(port, context, kind, count, d0):
            status = RECORD_LIMIT
        if kind == CONTROL and (d0 >> 55) & 1:
            status = self.switch_outcome(port, context, (d0 >> 48) & 0x3F, ordinal, status)
        # run boundary
        run = port.run
        continues = (not status and kind in (START, CONT, CONTROL) and run is not None
                     and run.context is context)
        if kind != ACK and not continues:
            self.finish_run(port)

        completion = Output(messages.completion(port.number, context.number, completion_kind(kind),
                                                status, sequence, count))
        completion.descriptor = port.taking
        port.descriptor_completions.append(completion)
        if status:
            self.fail(port, context, status)
            if kind == OPEN_KIND and status in (ECC_ERROR, BAD_CONFIG, BAD_VLAN):
                context.refused_open = status
            if kind == ACK:
                pass_held(port, run)
            return
        if kind == ACK and self.ack_refused_at_drop(port, ordinal, key):
            # taken after a drop had started, so it changes nothing
            completion.value[0] |= PORT_DOWN_CODE << 24
            self.refused_acks.append(completion)
            return
        if kind in (START, CONT, CONTROL):
            port.touched.setdefault(context, []).append((kind, ordinal))

        if kind in (START, CONT, RETX, CONTROL):
            context.used_since_open = True

        # effect by kind
        mismatch = burst is not None and (len(burst.data) != count
                                          or burst.connection != context.number)
        code = BURST_MISMATCH if mismatch else 0
        if kind == RAW and not code and count > RAW_UNTAGGED_LIMIT \
                and burst.data[12:14] != TPID_BYTES:
            code = RAW_UNTAGGED
        if kind in (START, CONT):
            code = self.data_descriptor(port, context, kind, flush, d0, d1, d2, data, completion,
                                        sequence, mismatch, dropped)
        elif kind == CONTROL:
            code = self.control(port, context, flush, d0, data, sequence, mismatch, dropped)
        elif kind == RETX:
            if not (mismatch or dropped):
                self.retransmit(port, context, d0, d1, d2, data)
        elif kind == RAW:
            if not (code or dropped):
                port.send(with_fcs(data))
        elif kind == ACK:
            context.ack = d0 >> 32
            context.window = (d0 >> 16) & 0xFFFF
            context.wrote(7)
            if run is not None and run is port.run and run.context is context:
                run.acks.append((run.last_end, context.ack, context.window))
            if d0 & 1:
                self.release(context)
            pass_held(port, run)
        elif kind == OPEN_KIND:
            self.end_open_race(context)
            context.open_race = OpenRace(context.snapshot(), completion, port.number, ordinal)
            context.refused_open = None
            context.tls_sequence = d0
            context.snd_nxt = d1 >> 32
            context.ack = d2 >> 32
            context.window = (d2 >> 16) & 0xFFFF
            context.state = OPEN
            context.error = 0
            context.alert_sent = False
            context.switching = False
            context.slot = None
            context.generation = (context.generation + 1) & 0xFF
            context.crc = CRC_IDLE
            context.left = 0
            context.wrote(7, 8, 9, 10)
            context.open_unconfirmed = True
            context.used_since_open = False
            context.drop_undecided = None
        elif kind == CLOSE:
            if 9 in context.bad_words:
                self.close_as_read(context)
            context.state = CLOSED
            context.close_unconfirmed = True
            context.drop_undecided = None
            context.crc = CRC_IDLE
            context.left = 0
            context.alert_sent = False
            context.switching = False
            self.release(context)
            context.wrote(9, 10)
        elif kind == RESUME:
            context.state = OPEN
            context.crc = d0 >> 32
            context.left = d0 & 0xFFFFFFFF
            context.wrote(9, 10)

        # completion state after the descriptor
        if kind != RAW:
            completion.value[2] = (completion.value[2] & (0xFF << 56)) \
                | (context.generation << 48) | (context.snd_nxt << 16)

        if dropped:
            if context.state == OPEN:
                context.state = PORT_DOWN
                context.wrote(9)
        elif code:
            completion.value[0] |= code << 24
            completion.value[1] = 0
            completion.value[2] = 0
            if kind not in (START, CONT, CONTROL):
                self.fail(port, context, code)

    def data_descriptor(self, port, context, kind, flush, d0, d1, d2, data, completion, sequence,
                        mismatch, dropped):
        run = port.run
        if run is None:
            run = port.run = Run(context, Flow(context, port.src_mac()))
        # PDU stream
        stream = bytearray()
        flags = 0
        header_digest = data_digest = 0
        has_data = True
        if kind == START:
            datal = d0 & 0xFFFFFFFF
            has_data = datal > 0
            header = pdu_header(d0 >> 56, (d0 >> 48) & 0xFF,
                                d1.to_bytes(8, "big") + d2.to_bytes(8, "big"), datal,
                                context.header_digest, context.data_digest)
            stream += header
            if context.header_digest:
                header_digest = crc32c(header)
                stream += header_digest.to_bytes(4, "little")
                flags |= 1
            context.crc = CRC_IDLE
            context.left = datal
        context.crc = crc32c_update(context.crc, data)
        context.left -= len(data)
        stream += data
        if context.left == 0:
            flags |= 4
            if context.data_digest and has_data:
                data_digest = context.crc ^ 0xFFFFFFFF
                stream += data_digest.to_bytes(4, "little")
                flags |= 2
            context.crc = CRC_IDLE
        context.wrote(10)

        # records, decided by the descriptors alone even after a mismatch
        cut = run.next_content_offset()
        run.committer = sequence
        run.patch = [completion]
        completion.value[1] = (header_digest << 32) | data_digest
        completion.value[2] = flags << 56
        code = 0
        if run.cut is not None:
            code = CONN_FAILED
        elif mismatch or dropped:
            run.cut = cut
            run.cut_by_drop = dropped
            code = BURST_MISMATCH
        add_stream(port, run, stream)

        if flush:
            self.finish_run(port)
        elif run.contributors >= MAX_DESCRIPTORS_PER_RECORD:
            commit(port, run)
        if run.open:
            run.held.append(completion)
        return code

    def ack_refused_at_drop(self, port, ordinal, key):
        """An ACK in a drop's window is applied or refused, and its completion tells which."""
        if self.descriptor_outcomes is None:
            return False
        statuses = self.descriptor_outcomes.get(key, [])
        refused = ordinal < len(statuses) and statuses[ordinal] == PORT_DOWN_CODE
        if ordinal >= len(statuses) and port.refused_ack:
            raise CaseError(f"the capture has no completion for ACK {ordinal} of connection {key[1]} "
                            f"on port {key[0]}, posted behind an ACK refused at a drop")
        if not refused and port.refused_ack:
            raise CaseError(f"ACK {ordinal} of connection {key[1]} on port {key[0]} was applied "
                            "after an earlier ACK of the port was refused at a drop")
        port.refused_ack = port.refused_ack or refused
        return refused

    def settle_drop(self, port, context, kind, ordinal):
        """True when the image reports the connection port down after the drop."""
        number = context.number
        taken = context.drop_undecided
        if self.descriptor_outcomes is None:
            # predicted open, as if the run had left before the drop
            self.drop_races.append((port.number, number, kind, ordinal, None))
            return False
        statuses = self.descriptor_outcomes.get((port.number, number, kind), [])
        if ordinal >= len(statuses):
            raise CaseError(f"the capture has no completion for descriptor {ordinal} of kind "
                            f"{kind} of connection {number}, which settles a port drop")
        status = statuses[ordinal]
        if kind == RESUME:
            if status not in (0, NOT_PORT_DOWN):
                raise CaseError(f"RESUME of connection {number} after a port drop completed "
                                f"with status {status:#04x}, neither 0 nor NOT_PORT_DOWN")
            down = status == 0
        else:
            down = status == PORT_DOWN_CODE
        # a data descriptor that the drop completed with PORT_DOWN was still in the data path,
        # so its run was in flight
        caught = False
        for data_kind, index in taken:
            reported = self.descriptor_outcomes.get((port.number, number, data_kind), [])
            caught = caught or reported[index:index + 1] == [PORT_DOWN_CODE]
        if caught and not down:
            raise CaseError(f"connection {number} is reported open after the port drop, but the "
                            "drop completed one of its data descriptors with PORT_DOWN")
        self.drop_races.append((port.number, number, kind, ordinal, down))
        return down

    def finish_run(self, port):
        run = end_run(port)
        if run is not None and run.cut is not None and not run.cut_by_drop:
            self.fail(port, run.context, BURST_MISMATCH)
        return run

    def control(self, port, context, flush, d0, content, sequence, mismatch, dropped):
        """Ends the open data record as a flush would, then seals the content as a record of
        its own in the same run. A KeyUpdate with the switch flag carries the exchange."""
        inner_type, switch = d0 >> 56, bool((d0 >> 55) & 1)
        run = port.run
        if run is None:
            run = port.run = Run(context, Flow(context, port.src_mac()))
        if run.open:
            commit(port, run)
        # the completion the open record held is released with it
        run.patch = []
        code = 0
        if run.cut is not None:
            code = CONN_FAILED
        elif mismatch or dropped:
            run.cut = len(run.wire) + 5
            run.cut_by_drop = dropped
            code = BURST_MISMATCH

        slot = self.slots[(d0 >> 48) & 0x3F] if switch else None
        aimed = None
        if slot is not None and port.pending_exchange is not None:
            if port.pending_exchange[0] in LOCK_EVENTS:
                self.cut_exchange(port, context, slot, len(content))
                return PORT_DOWN_CODE
            aimed = port.pending_exchange
            port.pending_exchange = None

        run.committer = sequence
        run.open = bytearray(content)
        commit(port, run, inner_type)
        if inner_type == ALERT:
            context.alert_sent = True
        if slot is not None:
            self.exchange(context, slot)

        # A host or core reset drains the port first, so the switch completes and the drop
        # finds the KeyUpdate in the cipher or gone. Abandoned or not, the CONTROL has ended
        # the run, so the drop leaves the connection undecided like any flushed run.
        if aimed is not None:
            self.exchange_event = aimed[:2]
            record = run.records[-1]
            if self.switch_abandoned(port, context, record, aimed[0]):
                run.cut = record.start
                run.cut_by_drop = True
        if flush or switch or inner_type == ALERT:
            self.finish_run(port)
        return code

    def switch_outcome(self, port, context, number, ordinal, status):
        """A write, an injection or another port's switch that the case posts behind a
        switching CONTROL can reach the slot before the exchange. The first pass predicts
        them behind it. The second follows a failed exchange that the capture reports, and
        the next drain checks that a later line explains it."""
        recent = self.recent_switches.get(number, [])
        if status == SLOT_BOUND and any(other[0] is not port for other in recent):
            self.switch_races.append((port.number, context.number, ordinal))
        if status:
            return status
        recent = self.recent_switches.setdefault(number, recent)
        # an aimed reset may lose the completion, and the case leaves the slot alone
        if self.descriptor_outcomes is None or port.pending_exchange is not None:
            recent.append((port, context))
            return status
        reported = self.descriptor_outcomes.get((port.number, context.number, CONTROL), [])
        if ordinal >= len(reported):
            raise CaseError(f"the capture has no completion for CONTROL {ordinal} of connection "
                            f"{context.number}, which switches to slot {number}")
        if reported[ordinal] in (SLOT_EMPTY, SLOT_BOUND, SLOT_ECC):
            self.exchange_failures.append([number, reported[ordinal], port.number,
                                           context.number, False])
            return reported[ordinal]
        recent.append((port, context))
        # another port's switch the store served first finds this one bound
        for failure in self.exchange_failures:
            if failure[:2] == [number, SLOT_BOUND] and failure[2] != port.number:
                failure[4] = True
        return status

    def end_switch_races(self):
        for number, code, port, connection, explained in self.exchange_failures:
            if not explained:
                raise CaseError(f"the capture reports the key switch of connection {connection} "
                                f"on port {port} failed with {code:#04x}, which no later write, "
                                f"injection or switch of slot {number} explains")
        self.exchange_failures = []
        self.recent_switches = {}

    def exchange(self, context, slot):
        """The slot takes the old key, IV and generation, and the connection the new key at
        TLS sequence 0 and the next generation."""
        old, new = list(context.words[:4]), list(slot.words)
        high = 0xFFFFFFFF << 32
        slot.words = old[:3] + [(old[3] & high) | (SLOT_BOUND_STATE << 30)
                                | (context.number << 16) | (context.generation << 8)]
        slot.wrote(0, 1, 2, 3)
        context.words[:3] = new[:3]
        context.words[3] = (new[3] & high) | (old[3] & 0xFFFFFFFF)
        context.tls_sequence = 0
        context.generation = (context.generation + 1) & 0xFF
        context.slot = slot.number
        context.switching = False
        context.wrote(0, 1, 2, 3, 8, 9)

    def switch_abandoned(self, port, context, record, name):
        """Whether the drop of a host or core reset abandoned the KeyUpdate of a switch it
        found, predicted abandoned and taken from the record completion in the capture."""
        sequence = record.completion.value[1]
        generation = (record.completion.value[2] >> 16) & 0xFF
        if self.record_outcomes is None:
            self.drained_switches.append((port.number, context.number, sequence, None))
            return True
        flags = self.record_outcomes.get((port.number, context.number, sequence, generation), [])
        if not flags:
            if name != "host_reset":
                raise CaseError(f"the capture has no record completion for the KeyUpdate of "
                                f"connection {context.number}, which a {name} found in its exchange")
            # a host reset may lose the completion
            abandoned = True
        else:
            abandoned = bool(flags[0])
        self.drained_switches.append((port.number, context.number, sequence, abandoned))
        return abandoned

    def cut_exchange(self, port, context, slot, length):
        """A store reset aimed at step K of the exchange cuts that write and every later one,
        so steps 1 to K - 1 have landed. The KeyUpdate never enters the cipher, and the run
        is still in flight when the reset drops the port."""
        name, fields, step, _ = port.pending_exchange
        port.pending_exchange = None
        landed = max(step - 1, 0)
        old, new = list(context.words[:4]), list(slot.words)
        high = 0xFFFFFFFF << 32
        if landed >= 1:
            context.snd_nxt = (context.snd_nxt + length + RECORD_OVERHEAD) & 0xFFFFFFFF
            context.switching = True
            context.slot = slot.number
            context.wrote(9)
        if landed >= 2:
            slot.words[3] = (old[3] & high) | (SLOT_BOUND_STATE << 30) | (context.number << 16) \
                | (context.generation << 8)
            slot.wrote(3)
        if landed >= 3:
            slot.words[:3] = old[:3]
            slot.wrote(0, 1, 2)
        if landed >= 4:
            context.words[:3] = new[:3]
            context.words[3] = (new[3] & high) | (old[3] & 0xFFFFFFFF)
            context.wrote(0, 1, 2, 3)
        if landed >= 5:
            context.tls_sequence = 0
            context.wrote(8)
        self.exchange_event = (name, fields)

    def close_as_read(self, context):
        """A CLOSE writes an uncorrectable word 9 back with its fields as read, the injected
        data bits flipped, and releases the slot that those fields name."""
        flips = context.flips.get(9, 0)
        context.snd_nxt ^= flips >> 32
        context.error ^= (flips >> 16) & 0xFF
        context.generation ^= (flips >> 8) & 0xFF
        held = (context.slot is not None) != bool(flips & 0x80)
        named = ((context.slot or 0) ^ flips) & 0x3F
        slot = self.slots[named]
        if held and slot.state == SLOT_BOUND_STATE and slot.connection == context.number:
            slot.release()
        context.slot = None

    def release(self, context):
        """Clears word 9's slot fields, and empties the slot only if it is bound to this
        connection."""
        if context.slot is None:
            return
        slot = self.slots[context.slot]
        if slot.state == SLOT_BOUND_STATE and slot.connection == context.number:
            slot.release()
        context.slot = None
        context.wrote(9)

    def retransmit(self, port, context, d0, d1, d2, content):
        first, end = d2 >> 48, (d2 >> 32) & 0xFFFF
        key, iv = context.key, context.iv
        if (d1 >> 16) & 0xFF != context.generation:
            slot = self.slots[context.slot]
            key, iv = slot.key, slot.iv
        inner_type = (d1 >> 8) & 0xFF or INNER_TYPE
        wire = seal_record(key, iv, d0, content, inner_type)[first:end]
        ack, window = context.ack, context.window
        send_segments(port, Flow(context, port.src_mac()), wire, context.mss,
                      (d1 >> 32) + first, lambda offset: (ack, window))

    # registers and events

    def register_write(self, address, value):
        self.stimulus.append("R " + beats_text(messages.register_write(address, value)))
        if address >= SLOT_BASE:
            self.slot_write(address, value)
        elif address >= CONTEXT_BASE:
            self.config_write(address, value)
        elif REG_PORT_MAC <= address < REG_PORT_MAC + 4:
            self.ports[address - REG_PORT_MAC].mac = value & 0xFFFFFFFFFFFF
        elif address == REG_IRQ_CAUSE:
            self.irq_cause &= ~value
            if value & 0x2:
                self.scrubber.clear_irq()
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0xFFF3
        elif address == REG_CONTROL:
            self.scrubber.set_enable(bool(value & (1 << 9)))
            for number in range(4):
                if value & (1 << number):
                    self.drop([self.ports[number]])
        elif address == REG_ECC_INJECT:
            self.injections += 1
            if value & (1 << 14):
                self.inject_slot((value >> 4) & 0x3F, value & 0xF, (value >> 56) & 0xFF,
                                 (value >> 48) & 0xFF)
            else:
                if (value >> 48) & 0xFF != 0xFF:
                    self.context((value >> 4) & 0x3FF).bad_words.add(value & 0xF)
                self.inject_error((value >> 4) & 0x3FF, value & 0xF, (value >> 56) & 0xFF,
                                  (value >> 48) & 0xFF)
        elif address == REG_RECORD_LIMIT:
            self.set_record_limit(value & 0xFFFFFFFF)
        elif address == REG_SLOT_SELECT:
            self.slot_select = value & 0x3F
        elif self.management.owns(address):
            self.management.write(address, value)
        self.handshake_written(address, value)

    def handshake_written(self, address, value):
        if self.pending_handshake is not None and self.pending_handshake[0] == address and \
                (address != 0x30 or value & (1 << 24)):
            domain = self.pending_handshake[1]
            self.pending_handshake = None
            self.handshake_domain_reset(domain, 0)

    def set_record_limit(self, value):
        self.record_limit = value
        for port in self.ports:
            port.record_limit = value

    def slot_write(self, address, value):
        """A configuration write of a key slot word, refused while the slot is bound and for
        word 3 unless words 0 to 2 were written since the slot last held a key."""
        offset = address - SLOT_BASE
        if offset >= 4 * SLOT_COUNT:
            return
        number, word = offset >> 2, offset & 3
        slot = self.slots[number]
        index = self.config_writes
        self.config_writes += 1
        self.config_accepted += 1
        status = CONFIG_REFUSED
        if slot.state != SLOT_BOUND_STATE and slot.host_write(word, value):
            status = 0
        if number in self.recent_switches:
            status = self.slot_race(index, number, word, value, status)
        self.config_completions.append(Output(messages.completion(0, number, 0xE, status, 0,
                                                                  0x100 + word)))

    def slot_race(self, index, number, word, value, status):
        """A slot write behind a switching CONTROL of that slot lands before the exchange or
        is refused. The model takes the outcome the capture reports. A word 3 write is refused
        either way, because the loaded slot the switch takes has none of words 0 to 2 written
        since it was loaded."""
        reported = status
        if self.outcomes is not None:
            if index >= len(self.outcomes):
                raise CaseError(f"the capture has no completion for configuration write {index}, "
                                f"which races a switch to slot {number}")
            if self.outcomes[index][:2] != (number, 0x100 + word):
                raise CaseError(f"configuration completion {index} names {self.outcomes[index][:2]}, "
                                f"the write was to slot {number} word {word}")
            reported = self.outcomes[index][2]
        if reported != status:
            raise CaseError(f"slot write {index} completed with {reported:#04x}, which the "
                            "switch outcome the model follows does not allow")
        if not reported and word < 3:
            for failure in self.exchange_failures:
                if failure[:2] == [number, SLOT_EMPTY]:
                    failure[4] = True
        self.slot_races.append((index, number, word, not reported))
        return reported

    def inject_slot(self, number, word, bit, second):
        if word >= 4:
            return
        if second != 0xFF:
            self.slots[number].bad_words.add(word)
            if number in self.recent_switches:
                self.injection_races.append((number, word))
            for failure in self.exchange_failures:
                if failure[:2] == [number, SLOT_ECC]:
                    failure[4] = True
        if bit < 72:
            flipped = {bit} ^ ({second} if second != 0xFF else set())
            self.scrubber.inject(SLOT_STORE_BASE + number, word, flipped)

    def config_write(self, address, value):
        number, word = (address - CONTEXT_BASE) >> 4, address & 0xF
        if number >= 1024:
            return
        context = self.context(number)
        index = self.config_writes
        self.config_writes += 1
        self.config_accepted += 1
        status = 0
        if word <= 6 and context.state != CLOSED and context.open_unconfirmed:
            applied = self.race_outcome(index, number, word, value)
        elif word <= 6 and context.state == CLOSED and context.close_unconfirmed:
            applied = self.race_outcome(index, number, word, value, "CLOSE")
        else:
            applied = word <= 6 and context.state == CLOSED
            if applied and context.refused_open is not None:
                self.check_refused_open(context, index, word, value)
        if applied:
            context.words[word] = value
            context.wrote(word)
        else:
            status = CONFIG_REFUSED
        self.config_completions.append(Output(messages.completion(0, number, 0xE, status, 0, word)))

    def race_outcome(self, index, number, word, value, descriptor="OPEN"):
        # The interface lets such a write land before the OPEN or be refused, and one behind
        # a CLOSE land after it or be refused. Without a capture we predict the refusal, with
        # one we take the outcome the image reported.
        context = self.context(number)
        if word == 3 and descriptor == "OPEN" and (value ^ context.words[3]) & (0x3 << 30):
            raise CaseError(f"configuration write {index} racing an OPEN changes the port "
                            "binding, which decides the OPEN's port")
        applied = False
        if self.outcomes is not None:
            if index >= len(self.outcomes):
                raise CaseError(f"the capture has no completion for configuration write "
                                f"{index}, which races an {descriptor} of connection {number}")
            connection, reported_word, status = self.outcomes[index]
            if (connection, reported_word) != (number, word):
                raise CaseError(f"configuration completion {index} names connection "
                                f"{connection} word {reported_word}, the write was to "
                                f"connection {number} word {word}")
            if status not in (0, CONFIG_REFUSED):
                raise CaseError(f"configuration write {index} racing an {descriptor} completed with "
                                f"status {status:#04x}, neither 0 nor CONFIG_REFUSED")
            applied = status == 0
        if applied and descriptor == "OPEN" and context.used_since_open:
            raise CaseError(f"configuration write {index} was applied before the OPEN, but "
                            "the model has already used that OPEN's context for data")
        self.races.append((index, number, word, applied))
        if descriptor == "OPEN":
            self.place_open_race(context, index, word, value, applied)
        return applied

    def place_open_race(self, context, index, word, value, applied):
        """An applied write landed before the OPEN read the words or between that read and
        the OPEN's write-back. Only the OPEN's own status tells the two apart, and only when
        the write makes the configuration checks fail."""
        race = context.open_race
        race.writes += 1
        if not applied:
            race.refused = True
            return
        if race.refused:
            raise CaseError(f"configuration write {index} of connection {context.number} was "
                            "applied after an earlier write racing the same OPEN was refused")
        words = list(context.words)
        words[word] = value
        code = config_status(words)
        if not code or self.open_reported(context, race) != code:
            return

        # landed before the read, so the OPEN failed and left the connection closed
        if race.later:
            raise CaseError(f"configuration write {index} fails the OPEN of connection "
                            f"{context.number}, but the model has already taken a later "
                            "descriptor of that connection")
        context.restore(race.saved)
        context.open_unconfirmed = False
        race.completion.value[0] |= code << 24
        race.completion.value[2] = 0
        race.code = code

    def check_refused_open(self, context, index, word, value):
        """A write behind an OPEN that its own checks refused could land before the OPEN's
        read. We predict it after, so a value that would change the OPEN's status can't be
        placed."""
        words = list(context.words)
        words[word] = value
        status = ECC_ERROR if (context.bad_words - {word}) & OPEN_ECC_WORDS else config_status(words)
        if status != context.refused_open:
            raise CaseError(f"configuration write {index} follows an OPEN of connection "
                            f"{context.number} refused with {context.refused_open:#04x}, and "
                            "landing before it would change that OPEN's status")

    def open_reported(self, context, race):
        statuses = (self.descriptor_outcomes or {}).get((race.port, context.number, OPEN_KIND), [])
        if race.ordinal >= len(statuses):
            raise CaseError(f"the capture has no completion for OPEN {race.ordinal} of connection "
                            f"{context.number}, which writes race")
        return statuses[race.ordinal]

    def end_open_race(self, context):
        race, context.open_race = context.open_race, None
        if race is None or not race.writes or self.descriptor_outcomes is None:
            return
        reported = self.open_reported(context, race)
        if reported != race.code:
            raise CaseError(f"OPEN {race.ordinal} of connection {context.number} completed with "
                            f"status {reported:#04x}, which neither order of its {race.writes} "
                            "racing configuration writes explains")

    def inject_error(self, connection, word, bit, second):
        if word < 11 and bit < 72:
            flipped = {bit} ^ ({second} if second != 0xFF else set())
            self.scrubber.inject(connection, word, flipped)
            if second != 0xFF:
                context = self.context(connection)
                context.flips[word] = context.flips.get(word, 0) ^ sum(1 << b for b in flipped if b < 64)

    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            value = 0x3
            for port in self.ports:
                up = port.link and port.clock
                value |= (int(up) << (4 + port.number)) | (int(port.clock) << (8 + port.number)) \
                    | (int(port.link) << (12 + port.number))
            return value
        if address == REG_IRQ_CAUSE:
            return self.irq_cause | (self.scrubber.irq() << 1)
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_CFG_ACCEPTED:
            return self.config_accepted & 0xFFFF
        if address == REG_ECC_COUNT:
            return self.scrubber.register()
        if address == REG_DRAIN_TIMEOUTS:
            return sum((count & 0xFF) << (8 * number) for number, count in enumerate(self.drain_timeouts))
        if address == REG_POLL_LOSSES:
            return sum((count & 0xFF) << (8 * number) for number, count in enumerate(self.poll_losses))
        if address == REG_ECC_INJECTED:
            return self.injections & 0xFFFF
        if address == REG_RECORD_LIMIT:
            return self.record_limit
        if address == REG_SLOT_SELECT:
            return self.slot_select
        if address == REG_SLOT_BINDING:
            return self.slots[self.slot_select].words[3] & 0xC3FFFF00
        if REG_PORT_MAC <= address < REG_PORT_MAC + 4:
            return self.ports[address - REG_PORT_MAC].mac
        if REG_PORT_COUNT <= address < REG_PORT_COUNT + 4:
            return (self.ports[address - REG_PORT_COUNT].frames_sent & 0xFFFFFFFF) << 32
        if self.management.owns(address):
            return self.management.read(address)
        return 0

    def drop(self, ports, kind="drop", mark_down=True):
        # A drop while the host grants nothing can't drain, and the case must hold the bus
        # until the time-out has reset the port. What had not left by then is lost.
        timeout = self.upstream_held and kind == "drop"
        if timeout:
            kind = "timeout"
        self.windows += 1
        window = (self.windows, kind)
        for port in ports:
            if timeout:
                self.drain_timeouts[port.number] += 1
                self.irq_cause |= 1 << (12 + port.number)
                self.lost.update(context.number for context in port.touched)
                if port.run is not None:
                    self.lost.add(port.run.context.number)
            # The builder holds the bytes of the open record until the packer has its length,
            # so no descriptor with bytes there has finished, and its digests are zero.
            if port.run is not None:
                for item in port.run.held:
                    item.value[1] = 0
                    item.value[2] &= ~(DIGEST_FLAGS << 56)
            run = end_run(port, stalled=True, dropped=True)
            if run is not None:
                if run.context.state == OPEN and mark_down:
                    run.context.state = PORT_DOWN
                    run.context.wrote(9)
                # these completions may leave before or after the drop
                for item in [record.completion for record in run.records] + run.patch + run.held:
                    if item.window is None:
                        item.window = window

            # a run that ended before the drop may still have been in the cipher
            for context, taken in port.touched.items():
                if context.state == OPEN and context.binding == port.number and mark_down:
                    context.drop_undecided = taken
            for item in port.descriptor_completions[port.marks[1]:]:
                header = item.value[0]
                if (header >> 32) & 0xF == ACK and not (header >> 24) & 0xFF:
                    self.drop_races.append((port.number, (header >> 48) & 0x3FF, ACK, None, None))
            port.open_window(window)
            port.mark()
            port.frames_sent = 0
            port.sequence = 0
            port.descriptors_taken = 0
            port.beats_taken = 0
            self.irq_cause |= 1 << (4 + port.number)
            if port.link and port.clock:
                self.irq_cause |= 1 << (8 + port.number)

    def phy_silent(self, port):
        """The third missed poll in a row takes the polled link down. It counts in POLL_LOSSES
        when the polled link was up until then, and drops the port when its link was up."""
        if port.silent:
            raise CaseError(f"PHY of port {port.number} is already silent")
        was_up = port.link
        if port.phy_link:
            self.poll_losses[port.number] += 1
        port.silent = True
        if was_up:
            self.drop([port])

    def mgmt_reset_polls(self):
        # Every polled value restarts up, so a PHY that is still silent brings its link up
        # until three more polls have gone unanswered.
        for port in self.ports:
            if not port.silent:
                continue
            self.poll_losses[port.number] += 1
            if port.pin and port.clock:
                self.irq_cause |= 1 << (8 + port.number)
                self.drop([port])

    def apply_event(self, name, fields):
        if name == "upstream_hold":
            self.upstream_held = True
        elif name == "upstream_release":
            self.upstream_held = False
        if name in CONTEXT_EVENTS:
            return
        if name in LOCK_EVENTS:
            self.injections = 0
            self.drain_timeouts = [0, 0, 0, 0]
            self.poll_losses = [0, 0, 0, 0]
        if name == "host_reset" or name in LOCK_EVENTS:
            self.host_resets += 1
            self.maybe_lost.update(self.undrained)
            self.bus_fault = None
            # A lock loss resets every domain at once without a drop, so no port-down
            # marking is written and the run's connection stays open.
            self.drop(self.ports, "host", mark_down=name not in LOCK_EVENTS)
            for port in self.ports:
                port.mac = 0
            self.set_record_limit(RECORD_LIMIT_RESET)
            self.slot_select = 0
            self.config_accepted = 0
            self.scrubber.store_reset(soc=True)
            self.irq_cause = 0
            self.irq_enable = 0
            self.management.reset()
            if name in LOCK_EVENTS:
                self.mgmt_reset_polls()
        elif name == "core_reset":
            self.scrubber.store_reset(soc=False)
            self.drop(self.ports)
            # the write stamp restarts with the store's count of finished writes
            self.config_accepted = 0
        elif name == "mgmt_reset":
            # the word queue empties with the management side, and its count with it
            self.management.flash_queue = []
            self.mgmt_reset_polls()
        elif name in DROP_EVENTS:
            port = self.ports[fields[0]]
            if name == "link_down":
                port.pin = False
            if name in ("link_down", "mdio_link_down"):
                port.phy_link = False
            if name == "rx_clock_stop" and fields[1] < 2:
                return
            self.drop([port])
        elif name in ("link_up", "mdio_link_up"):
            port = self.ports[fields[0]]
            if name == "link_up":
                port.pin = True
            port.phy_link = True
            if port.link:
                self.irq_cause |= 1 << (8 + port.number)
        elif name == "phy_silent":
            self.phy_silent(self.ports[fields[0]])
        elif name == "phy_answer":
            port = self.ports[fields[0]]
            port.silent = False
            if port.link:
                self.irq_cause |= 1 << (8 + port.number)
        elif name == "rx_reset":
            self.windows += 1
            port = self.ports[fields[0]]
            port.open_window((self.windows, "drop"), streams={3})
            port.marks[3] = len(port.received)
        elif name == "ecc_inject":
            self.injections += 1
            connection, word, bit, second = fields
            if second != 0xFF:
                self.context(connection).bad_words.add(word)
            self.inject_error(connection, word, bit, second)
            self.handshake_written(REG_ECC_INJECT, 0)
        elif name == "ecc_inject_slot":
            self.injections += 1
            self.inject_slot(*fields)
            self.handshake_written(REG_ECC_INJECT, 0)
