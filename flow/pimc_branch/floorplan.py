#!/usr/bin/env python3
"""Derive the pimc_branch floorplan from the synthesized netlist and write it as Tcl."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

TOP = "pimc_branch"
SRAM = "fakeram_256x64"

# units west of the SRAM column, by instance name; every other unit is east of it
WEST_UNITS = ["*givens*", "*cordic*", "*qr*", "*adapt*"]

# grids in um
OUTLINE_Y = 2.16  # rows and M4 tracks, so the north SRAM's pins land on tracks
OUTLINE_X = 0.432  # sites and M5 tracks
CORE_MARGIN = 0.54  # two rows, so that the outer rails keep their vias
SRAM_HALO = 2.0
MIN_CHANNEL = 21.6  # between the two SRAMs

# M6 supply straps, as in pdn.tcl: width, spacing, pitch, offset
M6_STRAP = (0.288, 0.096, 5.4, 0.513)
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_SIZE = {"M4": (0.240, 0.024), "M6": (0.320, 0.032)}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter",
            "localparam", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """{module: [(cell type, instance name)]} of a structural netlist."""
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = MODULE.match(line)
        if match:
            current = plain(match.group(1))
            modules[current] = []
            continue
        if line.strip() == "endmodule":
            current = None
            continue
        match = INSTANCE.match(line)
        if current is not None and match and match.group(1) not in KEYWORDS:
            modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def scan_twin(master):
    """The scan flop that replaces a flop in scan_swap.tcl, or None."""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def leaves(module, modules, prefix=""):
    """(instance path, master) of every leaf cell below module."""
    for master, name in modules[module]:
        if master in modules:
            yield from leaves(master, modules, f"{prefix}{name}/")
        else:
            yield f"{prefix}{name}", master


def snap(value, grid, rounding=round):
    return rounding(value / grid - 1e-9) * grid


def unit_band(path):
    unit = path.split("/")[0] if "/" in path else ""
    return "west" if any(fnmatch.fnmatch(unit, pattern) for pattern in WEST_UNITS) else "east"


def m6_free(y):
    width, spacing, pitch, offset = M6_STRAP
    clearance = 0.064
    start = offset + math.floor((y - offset) / pitch) * pitch
    for base in (start - pitch, start, start + pitch):
        if base - clearance < y < base + 2 * width + spacing + clearance:
            return False
    return True


def pin_order():
    """Pins from north to south, grouped by interface; None marks a gap between groups."""
    def bus(name, width):
        return [f"{name}[{bit}]" for bit in reversed(range(width))]
    north = [f"scan_{kind}[{chain}]" for chain in (0, 1) for kind in ("in", "out")]
    north += [None] + bus("basis_data", 128) + ["basis_valid", None, "scan_en"]
    south = ["core_rst_n", None, "rx_valid"] + bus("rx_data", 32) + [None, "clean_valid"]
    south += bus("clean_data", 32) + [None, "cfg_sel", "cfg_write"] + bus("cfg_addr", 6)
    south += bus("cfg_wdata", 32) + [None] + bus("cfg_rdata", 32) + [None]
    south += [f"scan_{kind}[{chain}]" for chain in (2, 3) for kind in ("in", "out")]
    return north, south


def place_pins(width, height):
    north, south = pin_order()
    slots = max(len(north), len(south)) + 1
    pitch = (height / 2 - 2.0) / slots
    used = {"M4": [], "M6": []}
    pins = []

    def put(name, target, layer):
        offset, step = TRACKS[layer]
        track = round((target - offset) / step)
        for shift in sorted(range(-12, 13), key=abs):
            y = round(offset + (track + shift) * step, 4)
            if layer == "M6" and not m6_free(y):
                continue
            if all(abs(y - other) >= 2 * step for other in used[layer]):
                used[layer].append(y)
                pins.append((name, layer, round(width - PIN_SIZE[layer][0] / 2, 4), y))
                return
        sys.exit(f"floorplan: no track for pin {name} near y = {target:.3f}")

    put("core_clk", height / 2, "M6")
    for side, names in ((1, north[::-1]), (-1, south)):
        for index, name in enumerate(names, start=1):
            if name is not None:
                put(name, height / 2 + side * index * pitch, "M4" if index % 2 else "M6")
    return pins, pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent, at the floorplan")
    parser.add_argument("--aspect", type=float, default=1.0, help="height over width")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed die in um; the utilization is then measured, not set")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if TOP not in modules:
        sys.exit(f"floorplan: {TOP} not in {args.netlist}")

    # cells with their scan twins, macros, and cells by band
    cells = 0.0
    macros = 0.0
    sram_paths = []
    band_area = {"east": 0.0, "west": 0.0}
    band_units = {"east": set(), "west": set()}
    for path, master in leaves(TOP, modules):
        path = path.replace("\\", "")
        if master not in sizes:
            sys.exit(f"floorplan: no LEF for {master} ({path})")
        width, height = sizes[scan_twin(master) or master]
        if master == SRAM:
            macros += width * height
            sram_paths.append(path)
            continue
        cells += width * height
        band = unit_band(path)
        band_area[band] += width * height
        if "/" in path:
            band_units[band].add(path.split("/")[0])
    if len(sram_paths) != 2:
        sys.exit(f"floorplan: expected two {SRAM}, found {sram_paths}")

    # outline
    sram_width, sram_height = sizes[SRAM]
    if args.outline:
        width, height = args.outline
        if abs(snap(width, OUTLINE_X) - width) > 1e-6 or abs(snap(height, OUTLINE_Y) - height) > 1e-6:
            sys.exit(f"floorplan: outline {width} x {height} um is off the {OUTLINE_X} x {OUTLINE_Y} um grid")
        if height < 2 * sram_height + MIN_CHANNEL:
            sys.exit(f"floorplan: outline height {height} um holds no two SRAMs")
    else:
        core_area = (cells + macros) / (args.utilization / 100)
        height = max(snap(math.sqrt(core_area * args.aspect) + 2 * CORE_MARGIN, OUTLINE_Y),
                     snap(2 * sram_height + MIN_CHANNEL, OUTLINE_Y, math.ceil))
        width = snap(core_area / (height - 2 * CORE_MARGIN), OUTLINE_X)
    core_height = height - 2 * CORE_MARGIN
    utilization = 100 * (cells + macros) / (width * core_height)

    # SRAM column, placed so that both bands hold their cells at the same density
    column_width = sram_width + 2 * SRAM_HALO
    west_width = (width - column_width) * band_area["west"] / cells
    column_x = snap(min(max(west_width, 10.0), width - column_width - 20.0) + SRAM_HALO, OUTLINE_X)

    pins, pitch = place_pins(width, height)

    lines = [
        f"# from {args.netlist}",
        f"# cells {cells:.1f} um2 with scan flops, macros {macros:.1f} um2,"
        f" utilization {utilization:.2f}%",
        f"# band cells: east {band_area['east']:.1f} um2, west {band_area['west']:.1f} um2",
        f"set ::env(DIE_AREA) {{0 0 {width:.3f} {height:.3f}}}",
        f"set ::env(CORE_AREA) {{0 {CORE_MARGIN:.3f} {width:.3f} {height - CORE_MARGIN:.3f}}}",
        f"set ::branch_floorplan(utilization) {args.utilization}",
        f"set ::branch_floorplan(width) {width:.3f}",
        f"set ::branch_floorplan(height) {height:.3f}",
        f"set ::branch_floorplan(sram_halo) {SRAM_HALO}",
        f"set ::branch_floorplan(column) {{{column_x - SRAM_HALO:.3f} {column_x + sram_width + SRAM_HALO:.3f}}}",
        f"set ::branch_floorplan(west_units) {{{' '.join(sorted(band_units['west']))}}}",
        f"set ::branch_floorplan(east_units) {{{' '.join(sorted(band_units['east']))}}}",
        f"set ::branch_floorplan(sram_master) {SRAM}",
        f"set ::branch_floorplan(sram_x) {column_x:.3f}",
        f"set ::branch_floorplan(sram_y) {{{height - sram_height:.3f} 0.000}}",
        f"set ::branch_floorplan(sram_orient) MY",
        f"# pin pitch {pitch:.3f} um",
        "set ::branch_floorplan(pins) {",
    ]
    lines += [f"  {{{name} {layer} {x:.3f} {y:.3f} {PIN_SIZE[layer][0]} {PIN_SIZE[layer][1]}}}"
              for name, layer, x, y in pins]
    lines += ["}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"floorplan: {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%,"
          f" SRAM column at x = {column_x:.3f}")


if __name__ == "__main__":
    main()
