#!/usr/bin/env python3
"""Derive the pimc_top floorplan (die, partitions, channels, die pins, grid) and write it as Tcl."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE = 0.054
ROW = 0.27

SPINE_MIN = 30.0
CHANNEL_MAX = 12.0
ROW_HALO = 2.0

# die to core: a little on the partitions' outer edges, room for pin escape at the pin edges
MARGIN_X = 20 * SITE
MARGIN_Y = 8 * ROW

# cell area grows with scan flops (about 13%) and with repair, the tree and hold buffers (about 24%)
GROWTH = 1.13 * 1.24
UTILIZATION = 0.60

# horizontal track pitches in nm, on which a partition's east-edge pins must land in the spine
PIN_TRACKS = {"M4": 48, "M6": 64}

PIN_LENGTH = 0.4
PIN_CLEARANCE = 0.1
PIN_INSET = 1.0
TRACK_STEP = 2
LAYERS = {"M5": {"offset": 0.012, "pitch": 0.048, "width": 0.024},
          "M7": {"offset": 0.016, "pitch": 0.064, "width": 0.032}}

# grid: width, spacing between the VDD and VSS stripe, pitch and offset from the core origin
STRIPES = {"M5": (0.12, 0.072, 5.4, 0.300),
           "M6": (0.288, 0.096, 5.4, 0.513),
           "M7": (0.544, 4.856, 10.8, 2.700),
           "M8": (1.6, 9.2, 21.6, 4.000),
           "M9": (1.6, 9.2, 21.6, 4.000)}

# basis generation, the tx input stage and the sample strobes, sized to fit the south half of the
# spine, beside the tx pins. No region holds them there: the placer fences a region against every
# other cell, the input buffers and the south partitions' stages included.
SOUTH_UNITS = ["u_basis", "u_tx_in", "u_accept"]

# instance, side of the spine, level, orientation
PARTITIONS = [("u_branch0", "west", "south", "R0"),
              ("u_branch1", "west", "north", "R0"),
              ("u_branch2", "east", "south", "MY"),
              ("u_branch3", "east", "north", "MY")]


def snap(value, step):
    """The first multiple of step at or above value."""
    return round(math.ceil(value / step - 1e-9) * step, 3)


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+pimc_branch\b(.*?)END\s+pimc_branch\b", text, re.S)
    if not macro:
        sys.exit(f"floorplan: no MACRO pimc_branch in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    width, height = float(size[1]), float(size[2])

    # signal pins: which edge of the R0 outline, on which layers, and the window they span
    edges, layers, ys = {}, set(), []
    for _, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", macro[1], re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        layers |= set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin):
            x0, y0, x1, y1 = map(float, rect)
            if abs(x1 - width) < 0.01:
                edge = "east"
            elif abs(x0) < 0.01:
                edge = "west"
            elif abs(y0) < 0.01:
                edge = "south"
            elif abs(y1 - height) < 0.01:
                edge = "north"
            else:
                edge = "inside"
            edges[edge] = edges.get(edge, 0) + 1
            ys.append((y0 + y1) / 2)
    if not ys:
        sys.exit(f"floorplan: no signal pins in {path}")
    return width, height, edges, layers, (min(ys), max(ys))


def read_areas(path):
    """Standard-cell area of the spine, and of each unit, from yosys' hierarchical statistics."""
    text = Path(path).read_text()
    total = re.findall(r"Chip area for top module '\\?pimc_top':\s*([\d.eE+]+)", text)
    macros = re.findall(r"^\s*\d+\s+([\d.eE+]+)\s+pimc_branch\s*$", text, re.M)
    if not total or not macros:
        sys.exit(f"floorplan: no hierarchical area of pimc_top and its partitions in {path} (synthesised before the partition's views?)")
    hierarchy = text[text.rfind("=== design hierarchy ==="):]
    units = {name: float(area) for area, name in re.findall(r"^\s*1\s+([\d.eE+]+)\s+\S+\$pimc_top\.(u_\w+)\s*$", hierarchy, re.M)}
    return float(total[-1]) - float(macros[-1]), units


def read_ports(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+pimc_top\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: no module pimc_top in {path}")
    ports = []
    for low, high, names in re.findall(r"^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module[1], re.M):
        for name in (word.strip() for word in names.split(",")):
            if low:
                first, last = sorted((int(low), int(high)))
                ports += [f"{name}[{bit}]" for bit in range(first, last + 1)]
            else:
                ports.append(name)
    return ports


def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def edge_orders():
    """West to east. Streams 0 and 1 belong to the west partitions, 2 and 3 to the east ones."""
    scan_west = bits("scan_in", 3, 10) + bits("scan_out", 3, 10)
    scan_east = bits("scan_in", 11, 18) + bits("scan_out", 11, 18)
    south = (bits("rx_data", 0, 63) + scan_west + bits("tx_data", 0, 63)
             + ["tx_valid", "rx_valid", "core_rst_n", "core_clk", "scan_mode", "scan_en"]
             + bits("scan_in", 0, 2) + bits("scan_out", 0, 2)
             + bits("tx_data", 64, 127) + scan_east + bits("rx_data", 64, 127))
    ahb = (["ahb_hsel"] + bits("ahb_haddr", 0, 11) + bits("ahb_htrans", 0, 1) + ["ahb_hwrite"] + bits("ahb_hsize", 0, 2)
           + ["ahb_hready", "ahb_hreadyout", "ahb_hresp"] + bits("ahb_hwdata", 0, 31) + bits("ahb_hrdata", 0, 31))
    north = bits("clean_data", 0, 63) + ["fabric_rst_n", "fabric_clk"] + ahb + ["clean_valid"] + bits("clean_data", 64, 127)
    return {"south": south, "north": north}


def stripe_spans(layer, start, end, core_x0):
    width, spacing, pitch, offset = STRIPES[layer]
    spans = []
    x = core_x0 + offset
    while x < end:
        for left in (x, x + width + spacing):
            if left + width > start and left < end:
                spans.append((left, left + width))
        x += pitch
    return spans


def pin_slots(start, end, core_x0):
    """Every other track of M5 and M7, clear of the supply stripes on the same layer."""
    slots = []
    for layer, track in LAYERS.items():
        blocked = stripe_spans(layer, start, end, core_x0)
        reach = track["width"] / 2 + PIN_CLEARANCE
        index = math.ceil((start - track["offset"]) / track["pitch"])
        index += index % TRACK_STEP
        while True:
            x = round(track["offset"] + index * track["pitch"], 3)
            if x > end:
                break
            if not any(left - reach < x < right + reach for left, right in blocked):
                slots.append((x, layer))
            index += TRACK_STEP
    return sorted(slots)


def spread(names, slots):
    # evenly over the spine, so that no stretch of the edge is denser than it must be
    step = (len(slots) - 1) / max(1, len(names) - 1)
    return [(name, slots[round(index * step)]) for index, name in enumerate(names)]


def write(path, text):
    # unchanged files keep their time, so the flow reruns the floorplan only when the plan moves
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else
                          (f"{item:.3f}" if isinstance(item, float) else str(item)) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-lef", required=True)
    parser.add_argument("--synth-stat", required=True, help="yosys statistics of the synthesised spine")
    parser.add_argument("--netlist", required=True, help="synthesised netlist, for the port list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    branch_width, branch_height, branch_edges, pin_layers, window = read_lef(args.branch_lef)
    if set(branch_edges) != {"east"}:
        sys.exit(f"floorplan: partition pins must all be on the east edge of its R0 outline, found {branch_edges}")
    if not pin_layers <= PIN_TRACKS.keys():
        sys.exit(f"floorplan: partition pins on {sorted(pin_layers)}, tracks are known for {sorted(PIN_TRACKS)}")
    # the partition's pins sit on its own tracks, so its origin goes on a common multiple of their pitches
    macro_grid = math.lcm(*(PIN_TRACKS[layer] for layer in pin_layers)) / 1000
    cell_area, unit_areas = read_areas(args.synth_stat)
    if missing := [unit for unit in SOUTH_UNITS if unit not in unit_areas]:
        sys.exit(f"floorplan: no area for {missing} in {args.synth_stat}")
    ports = read_ports(args.netlist)
    orders = edge_orders()
    placed = [name for names in orders.values() for name in names]
    if sorted(placed) != sorted(ports):
        unplaced = sorted(set(ports) - set(placed))
        unknown = sorted(set(placed) - set(ports))
        sys.exit(f"floorplan: die pins and ports differ, unplaced {unplaced[:8]}, unknown {unknown[:8]}")

    # partitions stacked on each side, as close to the core's edges as their pin tracks allow, and a
    # channel between them that keeps both row halos
    core_y0 = MARGIN_Y
    south_y = snap(core_y0, macro_grid)
    north_y = snap(south_y + branch_height + 2 * ROW_HALO, macro_grid)
    channel = round(north_y - (south_y + branch_height), 3)
    if channel > CHANNEL_MAX:
        sys.exit(f"floorplan: channel {channel} um is over {CHANNEL_MAX} um")
    core_y1 = round(core_y0 + snap(north_y + branch_height - core_y0, ROW), 3)
    core_height = core_y1 - core_y0

    # spine: the widest of the minimum, the cells' need, the south units' need below the channel
    # and the die pins' slots
    south_area = sum(unit_areas[unit] for unit in SOUTH_UNITS)
    needs = {"minimum": SPINE_MIN,
             "cells": cell_area * GROWTH / UTILIZATION / core_height + 2 * ROW_HALO,
             "south units": south_area * GROWTH / UTILIZATION / (south_y + branch_height - core_y0) + 2 * ROW_HALO}
    bound = max(needs, key=needs.get)
    counts = {edge: len(names) for edge, names in orders.items()}
    core_x0 = MARGIN_X
    spine = snap(needs[bound], 4 * SITE)
    while True:
        spine_x0 = round(core_x0 + branch_width, 3)
        spine_x1 = round(spine_x0 + spine, 3)
        slots = pin_slots(spine_x0 + PIN_INSET, spine_x1 - PIN_INSET, core_x0)
        if len(slots) >= max(counts.values()):
            break
        spine = round(spine + 4 * SITE, 3)
        bound = "pins"
    core_x1 = round(core_x0 + snap(spine_x1 + branch_width - core_x0, SITE), 3)
    die_width = round(core_x1 + MARGIN_X, 3)
    die_height = round(core_y1 + MARGIN_Y, 3)

    partitions = [(name, core_x0 if side == "west" else spine_x1, south_y if level == "south" else north_y, orient)
                  for name, side, level, orient in PARTITIONS]
    channels = [(core_x0, south_y + branch_height, spine_x0, north_y),
                (spine_x1, south_y + branch_height, core_x1, north_y)]

    # each partition's pin window, where its stream stages belong
    windows = [(name, round(y + window[0], 3), round(y + window[1], 3)) for name, x, y, orient in partitions]

    # die pins
    pins, spans = [], {}
    for edge, names in orders.items():
        assigned = spread(names, slots)
        y = 0.0 if edge == "south" else die_height
        for name, (x, layer) in assigned:
            pins.append((name, layer, x, y, LAYERS[layer]["width"], PIN_LENGTH))
        spans[edge] = (assigned[0][1][0], assigned[-1][1][0])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write(out / "floorplan.mk",
          f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
          f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
    lines = [f"set ::top_plan(partitions) {tcl_list(partitions)}",
             f"set ::top_plan(channels) {tcl_list(channels)}",
             f"set ::top_plan(windows) {tcl_list(windows)}",
             f"set ::top_plan(pins) {tcl_list(pins)}"]
    lines += [f"set ::top_plan(stripes,{layer}) {tcl_list(stripe)}" for layer, stripe in STRIPES.items()]
    write(out / "floorplan.tcl", "\n".join(lines) + "\n")

    # derived numbers
    rows = [("die", f"{die_width:.3f} x {die_height:.3f} um"),
            ("core", f"{core_x0:.3f} {core_y0:.3f} to {core_x1:.3f} {core_y1:.3f} um"),
            ("partition outline", f"{branch_width:.3f} x {branch_height:.3f} um, pins on {' '.join(sorted(pin_layers))}, window y {window[0]:.2f} to {window[1]:.2f} um"),
            ("spine", f"x {spine_x0:.3f} to {spine_x1:.3f} um, {spine:.3f} um wide, set by the {bound}"),
            ("spine for cells", f"{needs['cells']:.1f} um, for {cell_area:.0f} um2 synthesised x {GROWTH:.2f} at {UTILIZATION:.0%} of the rows, and {2 * ROW_HALO:g} um of row halos"),
            ("spine for south units", f"{needs['south units']:.1f} um, for {south_area:.0f} um2 of {' '.join(SOUTH_UNITS)} below the channel"),
            ("channel", f"{channel:.3f} um, y {south_y + branch_height:.3f} to {north_y:.3f} um, blocked to cells"),
            ("pin slots", f"{len(slots)} on M5 and M7 in the spine"),
            ("south pins", f"{counts['south']}, x {spans['south'][0]:.3f} to {spans['south'][1]:.3f} um"),
            ("north pins", f"{counts['north']}, x {spans['north'][0]:.3f} to {spans['north'][1]:.3f} um")]
    rows += [(name, f"{orient} at {x:.3f} {y:.3f} um") for name, x, y, orient in partitions]
    rows += [(f"{name} pin window", f"y {y0:.3f} to {y1:.3f} um") for name, y0, y1 in windows]
    text = "\n".join(f"{name:22} {value}" for name, value in rows) + "\n"
    write(out / "plan.txt", text)
    print(text, end="")


if __name__ == "__main__":
    main()
