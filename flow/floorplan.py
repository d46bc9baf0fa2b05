# nextpnr-ecp5 pre-place script: keeps each side's two ports on its own half of the die
# Ports 0 and 1 have their PHY pins on the lower left edge, ports 2 and 3 on the lower right.

# Grid of the 85k: logic in columns 2 to 124 and rows 2 to 93 (x0, y0, x1, y1, inclusive)
REGIONS = {
    "left_ports": (1, 1, 63, 94),
    "right_ports": (64, 1, 125, 94),
}
SIDE = ["left_ports", "left_ports", "right_ports", "right_ports"]
PIN_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "USRMCLK")

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Everything under lane[p] but its RGMII I/O cells
counts = dict.fromkeys(REGIONS, 0)
for name, cell in ctx.cells:
    port = name[len("lane["):len("lane[0")]
    if cell.type in PIN_TYPES or port not in ("0", "1", "2", "3") or not name.startswith("lane[%s]." % port):
        continue
    if ".receive.pins" in name or ".back_end.pins" in name:
        continue
    region = SIDE[int(port)]
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

# A region left empty means the instance names no longer match, and the floorplan would do nothing
for region, count in counts.items():
    print("floorplan: %d cells constrained to %s" % (count, region))
empty = [region for region, count in counts.items() if not count]
if empty:
    raise SystemExit("floorplan: no cells for region %s" % ", ".join(empty))
