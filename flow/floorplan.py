# nextpnr-ecp5 pre-place script: keeps each side's two ports on its own half of the die
# Ports 0 and 1 have their PHY pins on the lower left edge, ports 2 and 3 on the lower right.
# Grid of the 85k is 126 x 95 (x0, y0, x1, y1, inclusive)
REGIONS = {
    "left_ports": (1, 1, 63, 94),
    "right_ports": (64, 1, 125, 94),
}

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

constrained = 0
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "USRMCLK"):
        continue
    for port, region in (("lane[0].", "left_ports"), ("lane[1].", "left_ports"),
                         ("lane[2].", "right_ports"), ("lane[3].", "right_ports")):
        if name.startswith(port) and ".receive.pins" not in name and ".back_end.pins" not in name:
            ctx.constrainCellToRegion(name, region)
            constrained += 1
            break
print("floorplan: %d cells constrained to their side" % constrained)
