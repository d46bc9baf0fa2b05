"""The pre-place script keeps each port on its side, leaves the pins and the shared units free, and refuses a netlist it can't match."""
import os

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "floorplan.py")


class Cell:
    def __init__(self, kind):
        self.type = kind


class Context:
    """Stands in for nextpnr's ctx with just what the script uses."""

    def __init__(self, names):
        self.cell_map = {name: Cell(kind) for name, kind in names}
        self.regions, self.constraints = {}, {}

    @property
    def cells(self):
        return list(self.cell_map.items())

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, name, region):
        assert region in self.regions
        assert name not in self.constraints, "a cell can be in one region only"
        self.constraints[name] = region


def run(names):
    ctx = Context(names)
    exec(compile(open(SCRIPT).read(), SCRIPT, "exec"), {"ctx": ctx})
    return ctx.constraints


def test_ports_keep_to_their_side():
    constraints = run([
        ("lane[0].transmit.cipher.round", "TRELLIS_FF"),
        ("lane[1].receive.fifo.byte_index", "TRELLIS_FF"),
        ("lane[2].back_end.mac.state_LUT4_Z", "TRELLIS_COMB"),
        ("lane[3].receive.fifo.memory", "DP16KD"),
        ("lane[3].receive.pins.data_cell[0].capture", "TRELLIS_FF"),
        ("lane[2].back_end.pins.txc", "IOLOGIC"),
        ("host_interface.lane[2].descriptors.read_pointer", "TRELLIS_FF"),
        ("context_store.bank[0].storage.word", "TRELLIS_FF"),
    ])
    assert constraints == {
        "lane[0].transmit.cipher.round": "left_ports",
        "lane[1].receive.fifo.byte_index": "left_ports",
        "lane[2].back_end.mac.state_LUT4_Z": "right_ports",
        "lane[3].receive.fifo.memory": "right_ports",
    }


def test_sides_split_the_die():
    ctx = Context([("lane[0].x", "TRELLIS_FF"), ("lane[3].x", "TRELLIS_FF")])
    exec(compile(open(SCRIPT).read(), SCRIPT, "exec"), {"ctx": ctx})
    left, right = ctx.regions["left_ports"], ctx.regions["right_ports"]
    assert left[2] + 1 == right[0]
    assert (left[0], right[2]) == (1, 125)
