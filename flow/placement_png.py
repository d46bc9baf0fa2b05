#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit, with the regions, the reset copies and a legend."""
import ast
import os
import re
import struct
import sys
import zlib
import json

WIDTH, HEIGHT, SCALE = 128, 96, 4
LEGEND_WIDTH = 236
WHITE, BLACK = (255, 255, 255), (0, 0, 0)

# Unit of a cell from its hierarchical name
GROUPS = [
    (r"^lane\[(\d)\]\.transmit\.cipher", "cipher"),
    (r"^lane\[(\d)\]\.transmit", "front end"),
    (r"^lane\[(\d)\]\.back_end", "back end"),
    (r"^lane\[(\d)\]\.receive", "receive"),
    (r"^lane\[(\d)\]\.(request|response)_channel", "channels"),
    (r"^context_store", "context store"),
    (r"^host_interface", "host interface"),
]
PORT_GROUPS = ["cipher", "front end", "back end", "receive", "channels"]
SHADES = {"cipher": 1.0, "front end": 0.78, "back end": 0.58, "receive": 0.42, "channels": 0.25}
PORT_COLOURS = [(230, 60, 60), (240, 160, 40), (60, 120, 230), (60, 190, 90)]
FIXED_COLOURS = {"context store": (150, 60, 200), "host interface": (90, 90, 90), "other": (200, 200, 200)}

# 5 x 7 glyphs for the legend
FONT = {
    " ": ["....."] * 7,
    "a": [".....", ".....", ".###.", "....#", ".####", "#...#", ".####"],
    "b": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."],
    "c": [".....", ".....", ".###.", "#....", "#....", "#...#", ".###."],
    "d": ["....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"],
    "e": [".....", ".....", ".###.", "#...#", "#####", "#....", ".###."],
    "f": ["..##.", ".#..#", ".#...", "###..", ".#...", ".#...", ".#..."],
    "g": [".....", ".....", ".####", "#...#", ".####", "....#", ".###."],
    "h": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "i": ["..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."],
    "k": ["#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."],
    "l": [".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"],
    "n": [".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "o": [".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."],
    "p": [".....", ".....", "####.", "#...#", "####.", "#....", "#...."],
    "r": [".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."],
    "s": [".....", ".....", ".####", "#....", ".###.", "....#", "####."],
    "t": [".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."],
    "u": [".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"],
    "v": [".....", ".....", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "x": [".....", ".....", "#...#", ".#.#.", "..#..", ".#.#.", "#...#"],
    "y": [".....", "#...#", "#...#", ".####", "....#", "#...#", ".###."],
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."],
}


def group_colour(group, port=None):
    if group in FIXED_COLOURS:
        return FIXED_COLOURS[group]
    return tuple(int(255 - (255 - c) * SHADES[group]) for c in PORT_COLOURS[port])


def colour(name):
    for pattern, group in GROUPS:
        match = re.match(pattern, name)
        if match:
            return group_colour(group, int(match.group(1)) if match.groups() else None)
    return FIXED_COLOURS["other"]


def floorplan_regions():
    """Region rectangles, read from the REGIONS literal of the pre-place script, which needs nextpnr to run."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")
    with open(path) as handle:
        tree = ast.parse(handle.read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REGIONS" for target in node.targets):
            return ast.literal_eval(node.value)
    sys.exit("placement_png: no REGIONS in %s" % path)


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, fill):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.pixels[y][x] = fill

    def outline(self, x0, y0, x1, y1, fill):
        self.box(x0, y0, x1, y0 + 1, fill)
        self.box(x0, y1 - 1, x1, y1, fill)
        self.box(x0, y0, x0 + 1, y1, fill)
        self.box(x1 - 1, y0, x1, y1, fill)

    def text(self, x, y, string, scale=2):
        for character in string:
            for row, bits in enumerate(FONT[character]):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                 y + (row + 1) * scale, BLACK)
            x += 6 * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_legend(canvas, left, regions=True):
    row_height, swatch = 22, 16
    swatch_left = left + 116
    y = 10
    canvas.text(left, y, "port")
    for port in range(4):
        canvas.text(swatch_left + port * 28 + 2, y, str(port))
    y += row_height
    for group in PORT_GROUPS:
        canvas.text(left, y, group)
        for port in range(4):
            x = swatch_left + port * 28
            canvas.box(x, y - 1, x + swatch, y - 1 + swatch, group_colour(group, port))
        y += row_height
    y += row_height // 2
    for group in ("context store", "host interface", "other"):
        canvas.box(left, y - 1, left + swatch, y - 1 + swatch, FIXED_COLOURS[group])
        canvas.text(left + 24, y, group)
        y += row_height
    if regions:
        canvas.outline(left, y - 1, left + swatch, y - 1 + swatch, BLACK)
        canvas.text(left + 24, y, "region")
        y += row_height
    copy_mark(canvas, left + swatch // 2, y - 1 + swatch // 2)
    canvas.text(left + 24, y, "reset copy")


def copy_mark(canvas, x, y):
    canvas.box(x - 4, y - 4, x + 5, y + 5, BLACK)
    canvas.box(x - 2, y - 2, x + 3, y + 3, WHITE)


def main():
    # --no-regions leaves out the outlines of flow/floorplan.py, for a run placed without it
    args = [arg for arg in sys.argv[1:] if arg != "--no-regions"]
    regions = len(args) == len(sys.argv) - 1
    if len(args) != 2:
        sys.exit("usage: placement_png.py [--no-regions] ROUTED_JSON OUTPUT_PNG")
    netlist, output = args
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    module = modules.get("nic_top") or modules.get("top")
    if module is None:
        sys.exit("placement_png: no top module in the netlist")

    # Colour of each tile by majority of its cells
    votes = {}
    copies = []
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        tile = (int(match.group(1)), int(match.group(2)))
        if "reset_copy" in cell.get("attributes", {}):
            copies.append(tile)
        counts = votes.setdefault(tile, {})
        key = colour(name.lstrip("\\"))
        counts[key] = counts.get(key, 0) + 1
    if not placed:
        sys.exit("placement_png: no placed cells (NEXTPNR_BEL) in the netlist")

    canvas = Canvas(WIDTH * SCALE + LEGEND_WIDTH, HEIGHT * SCALE)
    for (x, y), counts in votes.items():
        fill = max(counts, key=counts.get)
        canvas.box(x * SCALE, y * SCALE, x * SCALE + SCALE - 1, min(y * SCALE + SCALE - 1, HEIGHT * SCALE), fill)

    # Region outlines around the tiles they contain
    for x0, y0, x1, y1 in (floorplan_regions().values() if regions else ()):
        canvas.outline(x0 * SCALE - 1, y0 * SCALE - 1, (x1 + 1) * SCALE, (y1 + 1) * SCALE, BLACK)

    # reset copies drawn over the tiles
    for x, y in copies:
        copy_mark(canvas, x * SCALE + SCALE // 2, y * SCALE + SCALE // 2)

    canvas.box(WIDTH * SCALE, 0, WIDTH * SCALE + 1, HEIGHT * SCALE, BLACK)
    draw_legend(canvas, WIDTH * SCALE + 12, regions)
    canvas.write_png(output)
    print(f"placement_png: {placed} placed cells in {len(votes)} tiles, {len(copies)} reset copies")


if __name__ == "__main__":
    main()
