# nextpnr-ecp5 pre-place script: regions for the host interface, each port's receive side and TX MAC, and each side's ports
import collections

HOST_CLOCK = "$glbnet$host_clock"
CORE_CLOCK = "$glbnet$core_clk"
TX_CLOCK = "$glbnet$tx_clk"
RECEIVE_CLOCKS = ["$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port for port in range(4)]

# Grid of the 85k: logic in columns 2 to 124 and rows 2 to 93 (x0, y0, x1, y1, inclusive)
REGIONS = {
    "host": (44, 2, 118, 16),
    "receive0": (2, 39, 12, 49),
    "receive1": (2, 48, 12, 59),
    "receive2": (114, 39, 124, 49),
    "receive3": (114, 48, 124, 59),
    "transmit_mac0": (2, 73, 10, 84),
    "transmit_mac1": (2, 83, 10, 93),
    "transmit_mac2": (116, 73, 124, 84),
    "transmit_mac3": (116, 83, 124, 93),
    "left_ports": (1, 1, 63, 94),
    "right_ports": (64, 1, 125, 94),
}
CONSTRAINED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
SIDE = ["left_ports", "left_ports", "right_ports", "right_ports"]

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# The binding's iterators work in plain for loops only
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# Clock of every clocked cell
clock = {}
for name, cell in cells.items():
    for port_name, port in cell.ports:
        if port_name in ("CLK", "WCK", "CLKA") and port.net is not None:
            clock[name] = port.net.name
            break

# Unclocked logic takes the clock of the registers it feeds, or failing that of those feeding it
sinks = collections.defaultdict(list)
sources = collections.defaultdict(list)
for name, cell in cells.items():
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name != name:
            continue
        for user in net.users:
            sinks[name].append(user.cell.name)
            sources[user.cell.name].append(name)
for neighbours in (sinks, sources, sinks, sources):
    for name in cells:
        if name in clock:
            continue
        found = collections.Counter(clock[other] for other in neighbours[name] if other in clock)
        if found:
            clock[name] = found.most_common(1)[0][0]


# Block RAMs keep to their side only, because 196 of the 208 are in use and the small regions hold few or none
def region_of(name, cell_type, cell_clock):
    if cell_type == "DP16KD":
        if name.startswith("lane[") or name.startswith("host_interface.lane["):
            return SIDE[int(name[name.index("lane[") + len("lane[")])]
        return None
    if name.startswith("host_interface."):
        if cell_clock == HOST_CLOCK:
            return "host"
        if name.startswith("host_interface.lane[") and cell_clock == CORE_CLOCK:
            return SIDE[int(name[len("host_interface.lane[")])]
        return None
    if not name.startswith("lane["):
        return None
    port = int(name[len("lane[")])
    if name.startswith("lane[%d].receive." % port):
        if cell_clock == RECEIVE_CLOCKS[port]:
            return "receive%d" % port
        return None
    if name.startswith("lane[%d].back_end." % port) and cell_clock == TX_CLOCK:
        return "transmit_mac%d" % port
    return SIDE[port]


# Cells that nextpnr places together (carry chains, wide muxes, LUT RAM) share one region
parent = {name: name for name in cells}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


CLUSTER_INPUTS = ("FCI", "F1", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3")
for name, cell in cells.items():
    for port_name, port in cell.ports:
        if port.net is None or port.net.driver.cell is None or port.net.driver.cell.name != name:
            continue
        for user in port.net.users:
            if user.port in CLUSTER_INPUTS:
                parent[root(user.cell.name)] = root(name)

votes = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    if cell.type in CONSTRAINED_TYPES:
        region = region_of(name.lstrip("\\"), cell.type, clock.get(name))
        if region is not None:
            votes[root(name)][region] += 1

counts = collections.Counter()
for name, cell in cells.items():
    group = votes.get(root(name))
    if not group or cell.type not in CONSTRAINED_TYPES:
        continue
    region = group.most_common(1)[0][0]
    ctx.constrainCellToRegion(name, region)
    counts[(region, cell.type)] += 1

# A region left empty means the instance names no longer match, and the floorplan would do nothing
for region, (x0, y0, x1, y1) in REGIONS.items():
    print("floorplan: %-14s x %3d-%3d y %2d-%2d  %6d LUT cells %6d FF %5d LUT RAM %3d EBR" % (
        region, x0, x1, y0, y1, counts[(region, "TRELLIS_COMB")], counts[(region, "TRELLIS_FF")],
        counts[(region, "TRELLIS_RAMW")], counts[(region, "DP16KD")]))
empty = [region for region in REGIONS if not any(counts[(region, kind)] for kind in CONSTRAINED_TYPES)]
if empty:
    raise SystemExit("floorplan: no cells for region %s" % ", ".join(empty))
