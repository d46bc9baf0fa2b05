#!/usr/bin/env python3
"""Prints the I/O timing budgets of the specification from the speed grade 8 cell timing of the Trellis database."""
import argparse
import json
import os
import sys

from devicedb import database_path

SPEED = "speed_8"

# Device figures: name, cell entry, kind, pins. Each is read as its smallest and largest value in ps.
DEVICE = [
    ("pad_in_25", "PIO:IOTYPE=LVCMOS25", "IOPath", ("PAD", "PADDI")),
    ("pad_width_25", "PIO:IOTYPE=LVCMOS25", "width", ("PAD",)),
    ("pad_out_25", "PIO:IOTYPE=LVCMOS25", "IOPath", ("PADDO", "PAD")),
    ("pad_in_18", "PIO:IOTYPE=LVCMOS18", "IOPath", ("PAD", "PADDI")),
    ("pad_out_18", "PIO:IOTYPE=LVCMOS18", "IOPath", ("PADDO", "PAD")),
    ("pad_enable_18", "PIO:IOTYPE=LVCMOS18", "IOPath", ("PADDT", "PAD")),
    ("iddr_setup", "IOLOGIC:MODE=IDDRX1F", "setup", ("DI", "CLK")),
    ("iddr_hold", "IOLOGIC:MODE=IDDRX1F", "hold", ("DI", "CLK")),
    ("iddr_width", "IOLOGIC:MODE=IDDRX1F", "width", ("CLK",)),
    ("oddr_out", "IOLOGIC:MODE=ODDRX1F", "IOPath", ("CLK", "IOLDO")),
    ("ireg_setup", "IOLOGIC:MODE=IREG", "setup", ("DI", "CLK")),
    ("ireg_hold", "IOLOGIC:MODE=IREG", "hold", ("DI", "CLK")),
    ("oreg_out", "IOLOGIC:MODE=OREG", "IOPath", ("CLK", "IOLDO")),
    ("tsreg_out", "IOLOGIC:MODE=TSREG", "IOPath", ("CLK", "IOLTO")),
]

# Figures of the PHY, the SoC and the board, all assumed (specification, Interface timing), in ns
ASSUMED = {
    "rgmii_setup": 1.0,      # TsetupR, PHY internal delay on
    "rgmii_hold": 1.0,       # TholdR
    "rgmii_skew": 0.5,       # TskewT, either sign
    "rgmii_period_min": 7.2,
    "rgmii_duty_min": 0.45,
    "board_skew": 0.1,       # within one RGMII group
    "soc_out_min": 1.0,
    "soc_out_max": 3.0,
    "soc_setup": 2.0,
    "soc_hold": 1.0,
    "flight_min": 0.5,
    "flight_max": 1.0,
    "period": 8.0,
}


class MissingFigure(Exception):
    pass


def cells_path():
    base = os.path.dirname(os.path.dirname(os.path.dirname(database_path())))
    return os.path.join(base, "ECP5", "timing", SPEED, "cells.json")


def read_figure(cells, entry, kind, pins):
    if entry not in cells:
        raise MissingFigure(f"no cell entry {entry}")
    values = []
    for arc in cells[entry]:
        if kind == "IOPath" and arc.get("type") == "IOPath" and (arc.get("from_pin"), arc.get("to_pin")) == pins:
            values += arc["rising"] + arc["falling"]
        elif kind in ("setup", "hold") and arc.get("type") == "SetupHold" and arc.get("pin") == pins[0] \
                and arc.get("clock") == ["posedge", pins[1]]:
            values += arc[kind]
        elif kind == "width" and arc.get("type") == "Width" and arc.get("clock", [None, None])[1] == pins[0]:
            values += arc["width"]
    if not values:
        raise MissingFigure(f"cell {entry} has no {kind} {'/'.join(pins)}")
    return min(values) / 1000.0, max(values) / 1000.0


def device_figures(cells):
    return {name: read_figure(cells, entry, kind, pins) for name, entry, kind, pins in DEVICE}


def budgets(device, assumed=ASSUMED):
    """Margins in ns. Each is a constant plus or minus one term the database lacks."""
    result = {}

    # RGMII receive: x = tINS - tDEL, the clock network delay from the RXC pad to the
    # IDDRX1F clock less the DELAYG delay, both from PADDI
    window_before = assumed["rgmii_setup"] - assumed["board_skew"]
    window_after = assumed["rgmii_hold"] - assumed["board_skew"]
    pad_spread = device["pad_in_25"][1] - device["pad_in_25"][0]
    result["rx_setup"] = window_before - device["iddr_setup"][1] - pad_spread
    result["rx_hold"] = window_after - device["iddr_hold"][1] - pad_spread
    shortest_pulse = assumed["rgmii_duty_min"] * assumed["rgmii_period_min"]
    result["rx_pulse"] = shortest_pulse - max(device["iddr_width"][1], device["pad_width_25"][1])

    # RGMII transmit: TXD against TXC, both ODDRX1F into LVCMOS25 pads of one bank
    cell_spread = (device["oddr_out"][1] - device["oddr_out"][0]) + (device["pad_out_25"][1] - device["pad_out_25"][0])
    result["tx_skew_cells"] = cell_spread
    result["tx_skew"] = assumed["rgmii_skew"] - assumed["board_skew"] - cell_spread

    # Host bus: y = tPLL, the host clock at the I/O logic after the host_clk pin edge
    arrival_max = assumed["soc_out_max"] + assumed["flight_max"]
    arrival_min = assumed["soc_out_min"] + assumed["flight_min"]
    result["host_in_setup"] = assumed["period"] - arrival_max - device["pad_in_18"][1] - device["iddr_setup"][1]
    result["host_in_hold"] = arrival_min + device["pad_in_18"][0] - device["iddr_hold"][1]
    result["host_out_setup"] = assumed["period"] - device["oddr_out"][1] - device["pad_out_18"][1] \
        - assumed["flight_max"] - assumed["soc_setup"]
    result["host_out_hold"] = device["oddr_out"][0] + device["pad_out_18"][0] + assumed["flight_min"] \
        - assumed["soc_hold"]
    return result


def report(device, margins, cells_keys=()):
    lines = [f"Project Trellis ECP5 database, {SPEED.replace('_', ' grade ')} timing (ps read as ns)", ""]
    for name, entry, kind, pins in DEVICE:
        low, high = device[name]
        arc = "->".join(pins) if kind == "IOPath" else "/".join(pins)
        lines.append(f"  {name:14s} {entry:22s} {kind:6s} {arc:12s} {low:6.3f} to {high:6.3f}")
    absent = [entry for entry in ("DELAYG", "DCC", "PCLK", "EHXPLLL") if not any(entry in key for key in cells_keys)]
    lines.append("  no entry for " + ", ".join(absent) if absent else "")
    lines += [
        "",
        "RGMII receive, x = tINS - tDEL (not in the database)",
        f"  setup margin = {margins['rx_setup']:.3f} + x",
        f"  hold margin  = {margins['rx_hold']:.3f} - x",
        f"  closes for {-margins['rx_setup']:.3f} <= x <= {margins['rx_hold']:.3f}",
        f"  clock pulse margin = {margins['rx_pulse']:.3f}",
        "",
        "RGMII transmit, s = clock skew between the port's I/O logic cells (not in the database)",
        f"  cell and pad spread = {margins['tx_skew_cells']:.3f}",
        f"  skew margin = {margins['tx_skew']:.3f} - s, closes for s <= {margins['tx_skew']:.3f}",
        "",
        "Host bus, y = host clock at the I/O logic after the host_clk pin edge (not in the database)",
        f"  SoC to image setup margin = {margins['host_in_setup']:.3f} + y",
        f"  SoC to image hold margin  = {margins['host_in_hold']:.3f} - y",
        f"  image to SoC setup margin = {margins['host_out_setup']:.3f} - y",
        f"  image to SoC hold margin  = {margins['host_out_hold']:.3f} + y",
    ]
    low = -min(margins["host_in_setup"], margins["host_out_hold"])
    high = min(margins["host_in_hold"], margins["host_out_setup"])
    lines.append(f"  closes for {low:.3f} <= y <= {high:.3f}")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", help="cells.json of the speed grade (default: the installed database)")
    options = parser.parse_args(arguments)
    try:
        path = options.cells or cells_path()
        with open(path) as handle:
            cells = json.load(handle)
        device = device_figures(cells)
    except (MissingFigure, OSError, ValueError) as error:
        print(f"io_budget: {error}", file=sys.stderr)
        return 2
    print(f"io_budget: {path}")
    print("\n".join(report(device, budgets(device), cells.keys())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
