# nextpnr-ecp5 pre-place script: keeps each side's two ports on its own half of the die
# Ports 0 and 1 have their PHY pins on the lower left edge, ports 2 and 3 on the lower right.
# Grid of the 85k is 126 x 95 (x0, y0, x1, y1, inclusive)
REGIONS = {
    "left_ports": (1, 1, 63, 94),
    "right_ports": (64, 1, 125, 94),
}
PORTS = (("lane[0].", "left_ports"), ("lane[1].", "left_ports"),
         ("lane[2].", "right_ports"), ("lane[3].", "right_ports"))
PINS = (".receive.pins", ".back_end.pins")
# The context channels of nic_top's lane loop run from a port to the context store in the
# middle and stay free. Constrained with their port, the static placer's strict
# legalisation did not end once the comparisons with constants were in LUTs (run U), and
# without them it legalised in 15 s (runs/pnr-full.md, run W).
FREE_PARTS = ("request_channel.", "response_channel.")
# The transmit pins pack into I/O logic named after their pads, so only the receive pins keep fabric cells to find.
EXPECTED_PINS = ".receive.pins"
FREE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "USRMCLK")

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

constrained = {port: 0 for port, _ in PORTS}
pins_seen = {port: 0 for port, _ in PORTS}
for name, cell in ctx.cells:
    for port, region in PORTS:
        if not name.startswith(port):
            continue
        if any(name.startswith(port + part) for part in FREE_PARTS):
            break
        pins = [pattern for pattern in PINS if pattern in name]
        if EXPECTED_PINS in name:
            pins_seen[port] += 1
        if not pins and cell.type not in FREE_TYPES:
            ctx.constrainCellToRegion(name, region)
            constrained[port] += 1
        break

# A renamed instance would leave a port unconstrained or pull its pins into the region, so stop.
problems = ["no cell matches %s*" % port for port, count in constrained.items() if count == 0]
problems += ["no cell matches %s*%s*" % (port, EXPECTED_PINS) for port, count in pins_seen.items() if count == 0]
for region in REGIONS:
    if sum(constrained[port] for port, side in PORTS if side == region) == 0:
        problems.append("region %s gets no cells" % region)
for port, count in constrained.items():
    print("floorplan: %d cells of %s* constrained to their side" % (count, port))
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
