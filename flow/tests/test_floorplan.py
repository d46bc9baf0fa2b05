"""The pre-place script sorts cells into regions by name and clock, keeps clusters together, and refuses a netlist it can't match."""
import os

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "floorplan.py")
HOST, CORE, TX = "$glbnet$host_clock", "$glbnet$core_clk", "$glbnet$tx_clk"


def receive_clock(port):
    return "$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port


class Ref:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, name):
        self.name, self.driver, self.users = name, Ref(None, None), []


class Port:
    def __init__(self):
        self.net = None


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.port_map = name, kind, {}

    @property
    def ports(self):
        return list(self.port_map.items())


class Context:
    """Stands in for nextpnr's ctx with just what the script uses."""

    def __init__(self):
        self.cell_map, self.nets, self.regions, self.constraints = {}, {}, {}, {}

    @property
    def cells(self):
        return list(self.cell_map.items())

    def cell(self, name, kind="TRELLIS_FF", clock=None):
        self.cell_map[name] = Cell(name, kind)
        if clock:
            self.connect(clock, "$gbuf", "CLKO", [(name, "CLKA" if kind == "DP16KD" else "CLK")])
        return name

    def connect(self, net_name, driver, driver_port, users):
        net = self.nets.setdefault(net_name, Net(net_name))
        if driver in self.cell_map:
            net.driver = Ref(self.cell_map[driver], driver_port)
            self.cell_map[driver].port_map.setdefault(driver_port, Port()).net = net
        for user, port in users:
            net.users.append(Ref(self.cell_map[user], port))
            self.cell_map[user].port_map.setdefault(port, Port()).net = net

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, name, region):
        assert name not in self.constraints, "a cell can be in one region only"
        self.constraints[name] = region


def every_region(ctx):
    """One clocked register per region, so that no region is empty."""
    ctx.cell("host_interface.parser.accept", clock=HOST)
    for port in range(4):
        ctx.cell("lane[%d].receive.mac.state" % port, clock=receive_clock(port))
        ctx.cell("lane[%d].back_end.mac.state" % port, clock=TX)
        ctx.cell("lane[%d].transmit.sequencer.state" % port, clock=CORE)


def run(ctx):
    exec(compile(open(SCRIPT).read(), SCRIPT, "exec"), {"ctx": ctx})
    return ctx.constraints


def test_regions_by_name_and_clock():
    ctx = Context()
    every_region(ctx)
    ctx.cell("lane[3].receive.fifo.byte_index", clock=receive_clock(3))
    ctx.cell("lane[3].receive.fifo.up_valid", clock=HOST)
    ctx.cell("lane[0].back_end.segmenter.count", clock=CORE)
    ctx.cell("host_interface.lane[2].descriptors.read_pointer", clock=CORE)
    ctx.cell("host_interface.cfg_done.read_pointer", clock=CORE)
    ctx.cell("lane[1].receive.fifo.memory", "DP16KD", clock=receive_clock(1))
    ctx.cell("context_store.bank[0].storage.word", clock=CORE)
    constraints = run(ctx)
    assert constraints["host_interface.parser.accept"] == "host"
    assert constraints["lane[3].receive.fifo.byte_index"] == "receive3"
    assert "lane[3].receive.fifo.up_valid" not in constraints
    assert constraints["lane[2].back_end.mac.state"] == "transmit_mac2"
    assert constraints["lane[0].back_end.segmenter.count"] == "left_ports"
    assert constraints["host_interface.lane[2].descriptors.read_pointer"] == "right_ports"
    assert "host_interface.cfg_done.read_pointer" not in constraints
    assert constraints["lane[1].receive.fifo.memory"] == "left_ports"
    assert "context_store.bank[0].storage.word" not in constraints


def test_logic_follows_the_register_it_feeds():
    ctx = Context()
    every_region(ctx)
    ctx.cell("host_interface.upstream.choice_LUT4_Z", "TRELLIS_COMB")
    ctx.cell("host_interface.upstream.choice", clock=HOST)
    ctx.connect("choice_next", "host_interface.upstream.choice_LUT4_Z", "F", [("host_interface.upstream.choice", "DI")])
    ctx.cell("lane[2].receive.fifo.word_room_LUT4_Z", "TRELLIS_COMB")
    ctx.cell("lane[2].receive.fifo.word_room", clock=receive_clock(2))
    ctx.connect("room_next", "lane[2].receive.fifo.word_room_LUT4_Z", "F", [("lane[2].receive.fifo.word_room", "DI")])
    constraints = run(ctx)
    assert constraints["host_interface.upstream.choice_LUT4_Z"] == "host"
    assert constraints["lane[2].receive.fifo.word_room_LUT4_Z"] == "receive2"


def test_carry_chain_keeps_one_region():
    ctx = Context()
    every_region(ctx)
    ctx.cell("lane[1].transmit.builder.count$CCU2_COMB0", "TRELLIS_COMB")
    ctx.cell("lane[1].transmit.builder.count$CCU2_COMB1", "TRELLIS_COMB")
    ctx.cell("$nextpnr_CCU2C_7$CCU2_COMB0", "TRELLIS_COMB")
    ctx.connect("carry_0", "lane[1].transmit.builder.count$CCU2_COMB0", "FCO",
                [("lane[1].transmit.builder.count$CCU2_COMB1", "FCI")])
    ctx.connect("carry_1", "lane[1].transmit.builder.count$CCU2_COMB1", "FCO", [("$nextpnr_CCU2C_7$CCU2_COMB0", "FCI")])
    constraints = run(ctx)
    assert constraints["$nextpnr_CCU2C_7$CCU2_COMB0"] == "left_ports"
    assert constraints["lane[1].transmit.builder.count$CCU2_COMB0"] == "left_ports"


def test_renamed_instance_is_refused():
    ctx = Context()
    every_region(ctx)
    del ctx.cell_map["host_interface.parser.accept"]
    ctx.cell("host.parser.accept", clock=HOST)
    with pytest.raises(SystemExit, match="no cells for region host"):
        run(ctx)
