#!/usr/bin/env python3
"""Sum of the partition's and the top's static drop on each rail."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "build" / "signoff"
RAILS = ("VDD", "VSS")
LIMIT_PCT = 2.5
SHARES = {"pimc_branch": 0.5, "pimc_top": 2.0}
DROP = re.compile(r"^([-+]?[0-9.]+(?:[eE][-+]?\d+)?) % \(at most ([0-9.eE+-]+)\)")
# figures carry five significant digits in the item text
AGREEMENT = 1e-4


class Failed(Exception):
    pass


def drops(path, design):
    """Worst drop of each rail in percent, from the ir check of a signoff report."""
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failed(f"{path}: not JSON ({error})")
    if report.get("top") != design:
        raise Failed(f"{path}: report of {report.get('top')!r}, expected {design}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise Failed(f"{path}: no ir check (was it run?)")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[5:]
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Failed(f"{path}: {name} has no figure: {item.get('text')!r}")
        found[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Failed(f"{path}: no drop for {', '.join(missing)}")
    extra = sorted(set(found) - set(RAILS))
    if extra:
        raise Failed(f"{path}: drops of unexpected nets {', '.join(extra)}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise Failed(f"{path}: no figure ir_drop_pct")
    if abs(worst - max(found.values())) > AGREEMENT * max(1.0, abs(worst)):
        raise Failed(f"{path}: ir_drop_pct {worst} is not the worst rail drop {max(found.values())}")
    return found, ir.get("status")


def check(branch_path, top_path, limit=LIMIT_PCT):
    branch, branch_status = drops(branch_path, "pimc_branch")
    top, top_status = drops(top_path, "pimc_top")
    lines = [f"{'rail':6}{'pimc_branch %':>15}{'pimc_top %':>12}{'sum %':>9}{'limit %':>9}"]
    failures = []
    for rail in RAILS:
        total = branch[rail] + top[rail]
        lines.append(f"{rail:6}{branch[rail]:15.4f}{top[rail]:12.4f}{total:9.4f}{limit:9.2f}")
        if total > limit:
            failures.append(f"{rail}: {branch[rail]:.4g}% + {top[rail]:.4g}% = {total:.4g}% (at most {limit:g}%)")
    for design, figures, status in (("pimc_branch", branch, branch_status), ("pimc_top", top, top_status)):
        over = [rail for rail in RAILS if figures[rail] > SHARES[design]]
        note = f", over its share on {', '.join(over)}" if over else ""
        lines.append(f"{design}: ir check {status}, share {SHARES[design]:g}%{note}")
    return lines, failures


def fabricated(design, vdd, vss, status="pass"):
    items = [{"name": f"drop/{rail}", "status": status,
              "text": f"{value:.5g} % (at most {SHARES[design]:g}), 1 mV at u_x (1, 2)"}
             for rail, value in (("VDD", vdd), ("VSS", vss))]
    return {"version": 1, "name": design, "top": design, "verdict": "PASS",
            "figures": {"ir_drop_pct": max(vdd, vss), "ir_drop_mv": 1.0},
            "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}


def self_test(out):
    folder = out / "self_test"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    def write(name, report):
        path = folder / f"{name}.json"
        path.write_text(report if isinstance(report, str) else json.dumps(report, indent=1))
        return path

    branch = write("branch", fabricated("pimc_branch", 0.31, 0.27))
    top = write("top", fabricated("pimc_top", 1.62, 1.48))
    lines, failures = check(branch, top)
    if failures:
        print("self-test: the intact reports fail:\n  " + "\n  ".join(failures))
        return 1

    no_vss = fabricated("pimc_top", 1.62, 1.48)
    no_vss["checks"]["ir"]["items"].pop()
    unmeasured = fabricated("pimc_branch", 0.31, 0.27)
    unmeasured["checks"]["ir"]["items"][0]["text"] = "no value was measured (got None)"
    no_figure = fabricated("pimc_top", 1.62, 1.48)
    del no_figure["figures"]["ir_drop_pct"]
    no_ir = fabricated("pimc_branch", 0.31, 0.27)
    del no_ir["checks"]["ir"]
    cases = {
        "over_limit_sum": (branch, write("top_high", fabricated("pimc_top", 2.3, 1.48))),
        "missing_rail": (branch, write("no_vss", no_vss)),
        "unmeasured_rail": (write("unmeasured", unmeasured), top),
        "missing_figure": (branch, write("no_figure", no_figure)),
        "no_ir_check": (write("no_ir", no_ir), top),
        "not_json": (write("broken", '{"checks": '), top),
        "swapped": (top, branch),
        "missing_file": (folder / "no_such.json", top),
    }
    missed = []
    for name, (branch_file, top_file) in cases.items():
        try:
            failures = check(branch_file, top_file)[1]
        except Failed as error:
            failures = [str(error)]
        if failures:
            print(f"self-test: {name} fails as expected: {failures[0]}")
        else:
            missed.append(name)
    if missed:
        print(f"self-test: FAIL, no failure for {', '.join(missed)}")
        return 1
    print("self-test: PASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("branch", nargs="?", default=str(SIGNOFF / "pimc_branch" / "report.json"))
    parser.add_argument("top", nargs="?", default=str(SIGNOFF / "pimc_top" / "report.json"))
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "ir_sum"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    try:
        if args.self_test:
            return self_test(Path(args.out).resolve())
        lines, failures = check(args.branch, args.top)
    except Failed as error:
        print(f"check_ir_sum: FAIL: {error}")
        return 1
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_ir_sum: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
