#!/usr/bin/env python3
"""Share of SLVT cells in pimc_branch, pimc_top and the flat design."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
LIMIT_PCT = 32.0
BRANCHES = 4
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
STANDARD = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SRAM_MACROS = ("fakeram_256x64",)
PARTITION = "pimc_branch"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}

# every instance of the database, as "cell MASTER COUNT" lines
DUMP_ODB = """
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
puts "design [$block getName]"
foreach inst [$block getInsts] {
  incr count([[$inst getMaster] getName])
}
foreach master [lsort [array names count]] {
  puts "cell $master $count($master)"
}
puts done
"""


class Failed(Exception):
    pass


def kind_of(master):
    if master in SRAM_MACROS:
        return "sram"
    if master == PARTITION:
        return "partition"
    if master.startswith(PHYSICAL) and "_ASAP7_75t_" in master:
        return "physical"
    match = STANDARD.match(master)
    if not match:
        raise Failed(f"cell {master} has no known flavour")
    return FLAVOURS[match.group(2)]


def netlist_masters(path, design):
    """Instance count of each master in a flat structural netlist of one module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    masters, modules = Counter(), []
    statement = []
    for token in tokens:
        if token == "endmodule" and not statement:
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            modules.append(statement[1])
        elif head in DECLARATIONS:
            pass
        elif len(statement) >= 4 and TOKEN.fullmatch(statement[1]) and statement[2] == "(" \
                and statement[-2] == ")" and head not in ("(", ")", ",", "#"):
            masters[head] += 1
        else:
            raise Failed(f"{path}: unparsed statement {' '.join(statement[:12])}")
        statement = []
    if statement:
        raise Failed(f"{path}: unterminated statement {' '.join(statement[:12])}")
    if modules != [design]:
        raise Failed(f"{path}: expected the single module {design}, found {modules}")
    return masters


def database_masters(path, design, out):
    env = {**os.environ, "SLVT_ODB": str(path)}
    script = out / "dump_masters.tcl"
    script.write_text(DUMP_ODB)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Failed(f"openroad timed out on {path}")
    if result.returncode != 0:
        raise Failed(f"openroad failed on {path}: {result.stderr.strip()[-500:]}")
    masters, name, done = Counter(), None, False
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["design"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["cell"] and len(words) == 3 and words[2].isdigit():
            masters[words[1]] += int(words[2])
        elif words == ["done"]:
            done = True
    if not done or name != design:
        raise Failed(f"{path}: the dump of design {name} did not finish")
    return masters


def read_level(path, design, out):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing input {path}")
    if path.suffix == ".odb":
        masters = database_masters(path, design, out)
    elif path.suffix == ".v":
        masters = netlist_masters(path, design)
    else:
        raise Failed(f"{path}: neither a netlist (.v) nor a database (.odb)")
    counts = Counter()
    for master, count in masters.items():
        counts[kind_of(master)] += count
    if not masters:
        raise Failed(f"{path}: no instances")
    return counts


def share(counts):
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if not cells:
        raise Failed("no standard cells with a flavour")
    return 100.0 * counts["SLVT"] / cells, cells


def check(branch_path, top_path, out, limit=LIMIT_PCT):
    """Report lines and failures."""
    out.mkdir(parents=True, exist_ok=True)
    branch = read_level(branch_path, "pimc_branch", out)
    top = read_level(top_path, "pimc_top", out)
    failures = []
    if branch["partition"]:
        failures.append(f"pimc_branch holds {branch['partition']} pimc_branch instances")
    if top["partition"] != BRANCHES:
        failures.append(f"pimc_top holds {top['partition']} pimc_branch instances, expected {BRANCHES}")
    flat = Counter()
    for kind, count in top.items():
        if kind != "partition":
            flat[kind] += count
    for kind, count in branch.items():
        flat[kind] += top["partition"] * count

    columns = ["SLVT", "LVT", "RVT", "SRAM", "sram", "partition", "physical"]
    lines = [f"{'level':12}" + "".join(f"{name:>10}" for name in columns) + f"{'cells':>10}{'SLVT %':>9}"]
    for name, counts in (("pimc_branch", branch), ("pimc_top", top), ("flat", flat)):
        percent, cells = share(counts)
        lines.append(f"{name:12}" + "".join(f"{counts[column]:10d}" for column in columns)
                     + f"{cells:10d}{percent:9.2f}")
        if percent > limit:
            failures.append(f"{name}: SLVT is {percent:.2f}% of {cells} cells (at most {limit:g}%)")
    lines.append("SRAM is the kit's SRAM flavour. sram and partition count macros, physical counts tap, fill"
                 " and decap cells. None of these three is in the cells column.")
    return lines, failures


def write_netlist(path, module, cells):
    body = [f"module {module} (a, y);", " input a;", " output y;", " wire n;"]
    for number, master in enumerate(cells):
        body.append(f" {master} \\u_{number}/x  (.A(a), .Y(n));")
    body.append("endmodule")
    path.write_text("\n".join(body) + "\n")


def self_test(out):
    folder = out / "self_test"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    good_branch = ["BUFx2_ASAP7_75t_SL"] * 3 + ["INVx1_ASAP7_75t_R"] * 5 + ["INVx2_ASAP7_75t_L"] * 2 \
        + ["fakeram_256x64"] * 2 + ["TAPCELL_ASAP7_75t_R"] * 6
    good_top = ["BUFx2_ASAP7_75t_R"] * 9 + ["BUFx2_ASAP7_75t_SL"] + [PARTITION] * 4
    cases = {
        "over_limit": (good_branch + ["BUFx2_ASAP7_75t_SL"] * 2, good_top),
        "unknown_cell": (good_branch + ["mystery_cell"], good_top),
        "three_partitions": (good_branch, good_top[:-1]),
    }
    branch, top = folder / "branch.v", folder / "top.v"
    write_netlist(branch, "pimc_branch", good_branch)
    write_netlist(top, "pimc_top", good_top)
    lines, failures = check(branch, top, folder)
    if failures:
        print("self-test: the intact netlists fail:\n  " + "\n  ".join(failures))
        return 1

    missed = []

    def expect(name, branch_file, top_file):
        try:
            failures = check(branch_file, top_file, folder)[1]
        except Failed as error:
            failures = [str(error)]
        if failures:
            print(f"self-test: {name} fails as expected: {failures[0]}")
        else:
            missed.append(name)

    for name, (branch_cells, top_cells) in cases.items():
        write_netlist(folder / f"{name}_branch.v", "pimc_branch", branch_cells)
        write_netlist(folder / f"{name}_top.v", "pimc_top", top_cells)
        expect(name, folder / f"{name}_branch.v", folder / f"{name}_top.v")
    broken = folder / "unparsed_branch.v"
    broken.write_text(branch.read_text().replace(" wire n;", " wire n;\n always @(a) y = a;"))
    expect("unparsed", broken, top)
    cut = folder / "cut_branch.v"
    cut.write_text(branch.read_text()[:-40])
    expect("truncated", cut, top)
    expect("missing_file", folder / "no_such.v", top)
    expect("wrong_module", top, top)

    if missed:
        print(f"self-test: FAIL, no failure for {', '.join(missed)}")
        return 1
    print("self-test: PASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch", default=str(RESULTS / "pimc_branch" / "repair" / "6_final.v"),
                        help="pimc_branch netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=str(RESULTS / "pimc_top" / "base" / "6_final.v"),
                        help="pimc_top netlist (.v) or database (.odb)")
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "slvt"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    out = Path(args.out).resolve()
    try:
        if args.self_test:
            return self_test(out)
        lines, failures = check(args.branch, args.top, out)
    except Failed as error:
        print(f"check_slvt: FAIL: {error}")
        return 1
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_slvt: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
