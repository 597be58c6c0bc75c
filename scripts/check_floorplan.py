#!/usr/bin/env python3
"""Hold the pimc_branch floorplan, placement and flow settings to their targets."""

import argparse
import copy
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUMPER = ROOT / "flow" / "common" / "dump_layout.tcl"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "pimc_branch" / "base"

UTILIZATION = 54.0
# the partition's outline, fixed from the RTL freeze on
OUTLINE = (163.296, 166.320)
UTILIZATION_TOLERANCE = 1.0
SRAM = "fakeram_256x64"
SRAM_ORIENT = "MY"
PIN_LAYERS = {"M4", "M6"}
SUPPLY_PIN_LAYER = "M6"
ROUTING_LAYERS = ("M2", "M6")
CHAINS = 4
CLOCK_PORT = "core_clk"
CLOCK_MIDDLE_UM = 1.0
HALO_UM = 1.0
PARTIAL_DENSITY_MAX = 60.0
BAND_FRACTION = 0.75
WEST_UNITS = ["*adapt*", "*givens*"]
DONT_USE_REQUIRED = ["DFFHQx4_ASAP7_75t_*"]

# partition ports by interface, bus names without their index
INTERFACES = [
    ("control", ["core_clk", "core_rst_n", "scan_en"]),
    ("scan", ["scan_in", "scan_out"]),
    ("basis", ["basis_valid", "basis_data"]),
    ("rx", ["rx_valid", "rx_data"]),
    ("clean", ["clean_valid", "clean_data"]),
    ("register", ["cfg_*"]),
]

RECORDS = {
    "die": 4, "core": 4, "inst": 9, "mpin": 6, "scan": 3, "flop": 2, "port": 9,
    "blockage": 6, "swire": 3,
}
MAKE_ASSIGNMENT = re.compile(r"^(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(=|:=|\?=|\+=)\s*(.*)$")
MAKE_EXPORT = re.compile(r"^export(\s+[A-Za-z_][A-Za-z0-9_]*)+\s*$")
MAKE_RULE = re.compile(r"^[A-Za-z0-9_.%/$() -]+:([^=].*)?$")
# conditionals and includes of a make file with rules; an assignment inside a conditional is read
# as if the condition held
MAKE_DIRECTIVE = re.compile(r"^-?(ifeq|ifneq|ifdef|ifndef|else|endif|include)(\s|$)")


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, group, message):
        self.items.append(f"{group}: {message}")


def plain(name):
    return name.replace("\\", "")


def interface_of(port):
    base = re.sub(r"\[[0-9]+\]$", "", port)
    for interface, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return interface
    return None


def read_dump(path):
    """Records of a dump_layout.tcl file; an unknown or short line is an error."""
    records = {kind: [] for kind in RECORDS}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if not words or words[0] not in RECORDS or len(words) != RECORDS[words[0]] + 1:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        records[words[0]].append(words[1:])
    for kind in ("die", "core"):
        if len(records[kind]) != 1:
            raise ValueError(f"{path}: expected one '{kind}' record")
    return records


def read_make(path, rules):
    """Assignments of a make file; any other line is an error unless rules are allowed."""
    values = {}
    lines = Path(path).read_text().splitlines()
    continued = False
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        follows = continued
        continued = line.endswith("\\")
        if follows or not stripped or stripped.startswith("#"):
            continue
        match = MAKE_ASSIGNMENT.match(line)
        if match:
            name, operator, value = match.group(2), match.group(3), match.group(4).strip()
            if operator == "+=" and name in values:
                values[name] += " " + value
            elif operator != "?=" or name not in values:
                values[name] = value
            continue
        if MAKE_EXPORT.match(line) or (rules and (line.startswith("\t") or MAKE_RULE.match(line)
                                             or MAKE_DIRECTIVE.match(line))):
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    return values


def dump_odb(odb, out):
    if not Path(odb).is_file():
        raise FileNotFoundError(f"no database {odb}")
    if not DUMPER.is_file():
        raise FileNotFoundError(f"no dumper {DUMPER}")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", str(DUMPER)],
        env={**os.environ, "DUMP_ODB": str(odb), "DUMP_OUT": str(out)},
        capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not Path(out).is_file():
        raise RuntimeError(f"dump of {odb} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def box(words):
    return tuple(float(value) for value in words)


def check_settings(config, flow, failures):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        failures.fail("layers", f"routing layers {low}..{high}, expected {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    if config.get("FLOORPLAN_UTILIZATION") != f"{UTILIZATION:g}":
        failures.fail("utilization", f"FLOORPLAN_UTILIZATION is {config.get('FLOORPLAN_UTILIZATION')}")
    dont_use = flow.get("BRANCH_DONT_USE", "").split()
    for cell in DONT_USE_REQUIRED:
        if cell not in dont_use:
            failures.fail("scan", f"{cell} (no scan twin) is not in BRANCH_DONT_USE")


def check_outline(config, records, failures, outline):
    setting = tuple(float(value) for value in config.get("FLOORPLAN_OUTLINE", "").split())
    if setting != outline:
        failures.fail("outline", f"FLOORPLAN_OUTLINE is {setting or 'unset'}, expected {outline[0]} {outline[1]}")
    x0, y0, x1, y1 = box(records["die"][0])
    if abs((x1 - x0) - outline[0]) > 1e-3 or abs((y1 - y0) - outline[1]) > 1e-3:
        failures.fail("outline", f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, expected {outline[0]} x {outline[1]}")


def check_utilization(records, failures):
    x0, y0, x1, y1 = box(records["core"][0])
    area = sum((box(inst[3:7])[2] - box(inst[3:7])[0]) * (box(inst[3:7])[3] - box(inst[3:7])[1])
               for inst in records["inst"])
    utilization = 100 * area / ((x1 - x0) * (y1 - y0))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.fail("utilization", f"{utilization:.2f}% at the floorplan, target {UTILIZATION}%"
                      f" +- {UTILIZATION_TOLERANCE}")
    return utilization


def check_pins(records, failures):
    die = box(records["die"][0])
    signals = {}
    supplies = {}
    for name, direction, kind, layer, *shape, source in records["port"]:
        x0, y0, x1, y1 = box(shape)
        if kind in ("POWER", "GROUND"):
            supplies.setdefault(name, {}).setdefault(layer, 0)
            supplies[name][layer] += 1
            continue
        if name in signals:
            failures.fail("pins", f"{name} has more than one shape")
        signals[name] = (y0 + y1) / 2
        if abs(x1 - die[2]) > 1e-3:
            failures.fail("pins", f"{name} is not on the east edge (x {x0:.3f}..{x1:.3f})")
        if layer not in PIN_LAYERS:
            failures.fail("pins", f"{name} on {layer}, expected {sorted(PIN_LAYERS)}")
    for name, layers in sorted(supplies.items()):
        if set(layers) != {SUPPLY_PIN_LAYER}:
            failures.fail("pins", f"supply {name} has pins on {layers}, expected {SUPPLY_PIN_LAYER} only")
    if not signals:
        failures.fail("pins", "no signal pins")
        return

    clock = signals.get(CLOCK_PORT)
    middle = (die[1] + die[3]) / 2
    if clock is None or abs(clock - middle) > CLOCK_MIDDLE_UM:
        failures.fail("pins", f"{CLOCK_PORT} at y {clock}, expected within {CLOCK_MIDDLE_UM} um of {middle:.3f}")

    # each interface in one run along the edge; scan pins in adjacent in/out pairs
    order = [name for name, _ in sorted(signals.items(), key=lambda item: -item[1])]
    runs = []
    for name in order:
        interface = interface_of(plain(name))
        if interface is None:
            failures.fail("pins", f"{name} belongs to no interface")
            continue
        if interface != "scan" and (not runs or runs[-1] != interface):
            runs.append(interface)
    for interface in set(runs):
        if runs.count(interface) > 1:
            failures.fail("pins", f"interface {interface} is split along the edge")
    for position, name in enumerate(order):
        match = re.fullmatch(r"scan_in\[(\d+)\]", plain(name))
        if match:
            partner = f"scan_out[{match.group(1)}]"
            neighbours = {plain(other) for other in order[max(0, position - 1):position + 2]}
            if partner not in neighbours:
                failures.fail("pins", f"{plain(name)} is not beside {partner}")


def check_macros(records, failures):
    die = box(records["die"][0])
    srams = [inst for inst in records["inst"] if inst[1] == SRAM]
    if len(srams) != 2:
        failures.fail("macros", f"{len(srams)} {SRAM} instances, expected 2")
        return []
    pins = {}
    for inst, pin, *shape in records["mpin"]:
        pins.setdefault(inst, []).append(box(shape))
    edges = []
    for name, master, kind, *rest in srams:
        x0, y0, x1, y1 = box(rest[:4])
        orient, status = rest[4], rest[5]
        if orient != SRAM_ORIENT:
            failures.fail("macros", f"{name} is {orient}, expected {SRAM_ORIENT}")
        if status not in ("FIRM", "LOCKED", "COVER"):
            failures.fail("macros", f"{name} is {status}, not fixed")
        west = [shape for shape in pins.get(name, []) if shape[2] < x1 - 1e-3]
        if not pins.get(name) or west:
            failures.fail("macros", f"{name}: {len(west)} signal pins not on its east edge")
        edges.append("north" if abs(y1 - die[3]) < 1e-3 else "south" if abs(y0 - die[1]) < 1e-3 else "none")
    if sorted(edges) != ["north", "south"]:
        failures.fail("macros", f"SRAMs flush with {edges}, expected one north and one south")
    if abs(box(srams[0][3:7])[0] - box(srams[1][3:7])[0]) > 1e-3:
        failures.fail("macros", "the SRAMs are not in one column")
    return [box(sram[3:7]) for sram in srams]


def check_keepouts(records, srams, failures):
    blockages = [(box(words[:4]), words[4], float(words[5])) for words in records["blockage"]]
    for x0, y0, x1, y1 in srams:
        halo = [shape for shape, kind, density in blockages
                if kind == "hard" and density == 0.0
                and shape[0] <= x0 - HALO_UM and shape[2] >= x1 + HALO_UM
                and shape[1] <= max(y0 - HALO_UM, records_die_y(records, 0))
                and shape[3] >= min(y1 + HALO_UM, records_die_y(records, 1))]
        if not halo:
            failures.fail("keepouts", f"no hard blockage of {HALO_UM} um around the SRAM at {x0:.3f} {y0:.3f}")
    if len(srams) == 2:
        low, high = sorted(srams, key=lambda shape: shape[1])
        channel = [shape for shape, kind, density in blockages
                   if 0.0 < density <= PARTIAL_DENSITY_MAX
                   and shape[1] <= low[3] + HALO_UM * 2 and shape[3] >= high[1] - HALO_UM * 2
                   and shape[0] <= low[0] and shape[2] >= low[2]]
        if not channel:
            failures.fail("keepouts", "no partial blockage over the channel between the SRAMs")


def records_die_y(records, top):
    die = box(records["die"][0])
    return die[3] if top else die[1]


def check_scan(records, failures):
    flops = {name: (clock, source) for name, clock, source in records["scan"]}
    for name, clock in records["flop"]:
        failures.fail("scan", f"{name} is not a scan flop")
    if not flops:
        failures.fail("scan", "no scan flops")
        return
    following = {}
    unconnected = 0
    for name, (clock, source) in flops.items():
        if source == "-":
            unconnected += 1
            continue
        if source in following:
            failures.fail("scan", f"{source} feeds two scan inputs")
        following[source] = name
    if unconnected:
        failures.fail("scan", f"{unconnected} scan inputs are unconnected")
    outputs = {plain(words[0]): words[8] for words in records["port"] if plain(words[0]).startswith("scan_out")}

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        source = f"port:scan_in[{chain}]"
        clocks = set()
        length = 0
        while source in following and length <= len(flops):
            name = following[source]
            seen.add(name)
            clocks.add(flops[name][0])
            length += 1
            source = f"inst:{name}"
        end = outputs.get(f"scan_out[{chain}]")
        if length == 0:
            failures.fail("scan", f"scan_in[{chain}] drives no chain")
        elif end != source:
            failures.fail("scan", f"chain {chain} ends at {source}, but scan_out[{chain}] is driven by {end}")
        if len(clocks) > 1:
            failures.fail("scan", f"chain {chain} mixes clock domains {sorted(clocks)}")
        lengths.append(length)
    extra = [plain(name) for name in outputs if not re.fullmatch(r"scan_out\[[0-9]+\]", name)]
    if len(outputs) != CHAINS or extra:
        failures.fail("scan", f"{len(outputs)} scan outputs, expected {CHAINS} port pairs")
    missing = len(flops) - len(seen)
    if missing:
        failures.fail("scan", f"{missing} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        failures.fail("scan", f"unbalanced chains {lengths}")
    return lengths


def check_layers(records, failures):
    order = [f"M{index}" for index in range(1, 10)]
    top = order.index(ROUTING_LAYERS[1])
    for net, layer, count in records["swire"]:
        if layer in order and order.index(layer) > top:
            failures.fail("layers", f"{net} has wires on {layer}, above {ROUTING_LAYERS[1]}")
    for words in records["port"]:
        if words[3] in order and order.index(words[3]) > top:
            failures.fail("layers", f"pin {words[0]} on {words[3]}, above {ROUTING_LAYERS[1]}")


def check_bands(records, srams, failures):
    if len(srams) != 2:
        return
    column_west = min(shape[0] for shape in srams)
    column_east = max(shape[2] for shape in srams)
    counts = {"west": [0, 0], "east": [0, 0]}
    for name, master, kind, *rest in records["inst"]:
        if kind != "CORE" or rest[5] in ("NONE", "UNPLACED"):
            continue
        name = plain(name)
        if "/" not in name:
            continue
        unit = name.split("/")[0]
        band = "west" if any(fnmatch.fnmatchcase(unit, pattern) for pattern in WEST_UNITS) else "east"
        x = (float(rest[0]) + float(rest[2])) / 2
        inside = x < column_east if band == "west" else x > column_west
        counts[band][0] += inside
        counts[band][1] += 1
    for band, (inside, total) in counts.items():
        if total and inside / total < BAND_FRACTION:
            failures.fail("bands", f"{inside} of {total} {band} unit cells in the {band} band,"
                          f" expected {BAND_FRACTION:.0%}")


def run_checks(floorplan, placed, config, flow, outline=OUTLINE):
    failures = Failures()
    check_settings(config, flow, failures)
    check_outline(config, floorplan, failures, outline)
    utilization = check_utilization(floorplan, failures)
    check_pins(placed, failures)
    srams = check_macros(placed, failures)
    check_keepouts(placed, srams, failures)
    lengths = check_scan(placed, failures)
    check_layers(placed, failures)
    check_bands(placed, srams, failures)
    return failures, utilization, lengths


def synthetic():
    """A small layout that meets every target, for the self-test."""
    die = ["0", "0", "100", "100"]
    lines = ["die " + " ".join(die), "core 0 0.54 100 99.46"]
    lines += ["inst u_hist/ram_a fakeram_256x64 BLOCK 40 58 56.72 100 MY FIRM",
              "inst u_hist/ram_b fakeram_256x64 BLOCK 40 0 56.72 42 MY FIRM"]
    lines += ["mpin u_hist/ram_a rd_out[0] 56.696 60 56.72 60.024",
              "mpin u_hist/ram_b rd_out[0] 56.696 2 56.72 2.024"]
    lines += ["blockage 38 56 58.72 100 hard 0.0", "blockage 38 0 58.72 44 hard 0.0",
              "blockage 38 44 58.72 56 hard 50.0"]
    names = ["scan_in[0]", "scan_out[0]", "scan_in[1]", "scan_out[1]", "basis_valid", "scan_en",
             "core_clk", "core_rst_n", "rx_valid", "clean_valid", "cfg_sel",
             "scan_in[2]", "scan_out[2]", "scan_in[3]", "scan_out[3]"]
    flops = []
    for chain in range(CHAINS):
        for index in range(3):
            name = f"u_fir/r{chain}_{index}" if chain < 2 else f"u_adapt/r{chain}_{index}"
            x = 80 if chain < 2 else 20
            source = f"port:scan_in[{chain}]" if index == 0 else f"inst:{flops[-1]}"
            flops.append(name)
            lines.append(f"inst {name} SDFHx1_ASAP7_75t_R CORE {x} {10 * chain + index} {x + 1.35} "
                         f"{10 * chain + index + 0.27} R0 PLACED")
            lines.append(f"scan {name} core_clk {source}")
    for position, name in enumerate(names):
        y = 86.0 - 6 * position
        direction = "OUTPUT" if "out" in name else "INPUT"
        source = "-"
        if name.startswith("scan_out"):
            chain = int(name[9])
            source = f"inst:{flops[3 * chain + 2]}"
        layer = "M4" if position % 2 else "M6"
        lines.append(f"port {name} {direction} SIGNAL {layer} 99.7 {y:.3f} 100 {y + 0.03:.3f} {source}")
    lines += ["port VDD INOUT POWER M6 0 10 100 10.288 -", "port VSS INOUT GROUND M6 0 11 100 11.288 -",
              "swire VDD M6 4", "swire VSS M5 4"]
    floorplan = ["die " + " ".join(die), "core 0 0.54 100 99.46",
                 "inst a SDFHx1_ASAP7_75t_R CORE 0 0 5347.08 1 R0 NONE"]
    config = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M6", "FLOORPLAN_UTILIZATION": "54",
              "FLOORPLAN_OUTLINE": "100 100"}
    flow = {"BRANCH_DONT_USE": "SDFL* DFFHQx4_ASAP7_75t_*"}
    return floorplan, lines, config, flow


def self_test():
    """Meets every target when intact, and fails each target when it is broken."""
    with tempfile.TemporaryDirectory() as folder:
        def records(lines, name):
            path = Path(folder) / name
            path.write_text("\n".join(lines) + "\n")
            return read_dump(path)

        floorplan, placed, config, flow = synthetic()
        square = (100.0, 100.0)
        failures, _, _ = run_checks(records(floorplan, "fp"), records(placed, "pl"), config, flow, square)
        if failures.items:
            print("self-test: the intact case fails:\n  " + "\n  ".join(failures.items))
            return 1

        def swap(old, new):
            return [line.replace(old, new) for line in placed]

        cases = {
            "pins": [("port basis_valid INPUT SIGNAL M6 50 99.97 50.03 100 -"
                      if line.startswith("port basis_valid") else line) for line in placed],
            "macros": swap("56.72 100 MY FIRM", "56.72 100 R0 FIRM"),
            "scan": swap("scan u_adapt/r2_1 core_clk", "scan u_adapt/r2_1 fabric_clk"),
            "keepouts": [line for line in placed if "hard 50.0" not in line],
            "layers": swap("swire VSS M5", "swire VSS M7"),
            "bands": [line.replace(" 21.35 ", " 91.35 ") for line in swap("CORE 20 ", "CORE 90 ")],
        }
        missed = []
        for group, lines in cases.items():
            failures, _, _ = run_checks(records(floorplan, "fp"), records(lines, group), config, flow, square)
            if not any(item.startswith(group + ":") for item in failures.items):
                missed.append(group)
            else:
                print(f"self-test: broken {group} fails as expected: {failures.items[0]}")
        broken = copy.deepcopy(config)
        broken["MAX_ROUTING_LAYER"] = "M7"
        failures, _, _ = run_checks(records(floorplan, "fp"), records(placed, "pl"), broken, flow, square)
        if not any(item.startswith("layers:") for item in failures.items):
            missed.append("settings")
        failures, _, _ = run_checks(records(floorplan, "fp"), records(placed, "pl"), config, flow, (120.0, 100.0))
        if not any(item.startswith("outline:") for item in failures.items):
            missed.append("outline")
        else:
            print(f"self-test: broken outline fails as expected: {failures.items[0]}")

        for name, text in (("unparsed", "\n".join(placed) + "\ninst half a line\n"),):
            try:
                (Path(folder) / name).write_text(text)
                read_dump(Path(folder) / name)
                missed.append(name)
            except ValueError as error:
                print(f"self-test: {name} input fails as expected: {error}")
        if main_exit(["--floorplan", str(Path(folder) / "missing.odb"), "--placed", "x", "--config", "x",
                      "--flow-mk", "x"]) == 0:
            missed.append("missing file")
        else:
            print("self-test: a missing file fails as expected")
    if missed:
        print(f"self-test: no failure for broken {', '.join(missed)}")
        return 1
    print("self-test: PASS")
    return 0


def main_exit(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default=str(RESULTS / "2_1_floorplan.odb"),
                        help="database at the floorplan, before taps")
    parser.add_argument("--placed", default=str(RESULTS / "3_3_place_gp.odb"),
                        help="database after global placement and scan stitching")
    parser.add_argument("--config", default=str(ROOT / "flow" / "pimc_branch" / "config.mk"))
    parser.add_argument("--flow-mk", default=str(ROOT / "flow" / "flow.mk"),
                        help="the make targets, for the flow's command-line settings")
    parser.add_argument("--keep", help="folder for the dumps")
    parser.add_argument("--self-test", action="store_true", help="only the self-test")
    args = parser.parse_args(argv)
    if args.self_test:
        return self_test()

    try:
        for path in (args.floorplan, args.placed, args.config, args.flow_mk):
            if not Path(path).is_file():
                raise FileNotFoundError(f"no file {path}")
        config = read_make(args.config, rules=False)
        flow = read_make(args.flow_mk, rules=True)
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(args.keep or folder)
            folder.mkdir(parents=True, exist_ok=True)
            dump_odb(args.floorplan, folder / "floorplan.dump")
            dump_odb(args.placed, folder / "placed.dump")
            floorplan = read_dump(folder / "floorplan.dump")
            placed = read_dump(folder / "placed.dump")
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1

    failures, utilization, lengths = run_checks(floorplan, placed, config, flow)
    print(f"utilization at the floorplan: {utilization:.2f}%")
    print(f"scan chains: {lengths}")
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_floorplan: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


def main():
    argv = sys.argv[1:]
    if "--self-test" in argv:
        return main_exit(argv)
    # the check proves on its own cases that it can fail before it judges the layout
    if self_test() != 0:
        print("check_floorplan: FAIL: the self-test failed")
        return 1
    return main_exit(argv)


if __name__ == "__main__":
    sys.exit(main())
