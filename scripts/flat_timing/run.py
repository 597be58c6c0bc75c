#!/usr/bin/env python3
"""Flat timing and clock insertion of pimc_top with its four pimc_branch copies."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
BRANCH = RESULTS / "pimc_branch" / "base"
# the partition's final results are those of the repair variant (flow/pimc_branch/route_repair.tcl)
BRANCH_FINAL = RESULTS / "pimc_branch" / "repair"
TOP = RESULTS / "pimc_top" / "base"
SESSION = HERE / "flat_timing.tcl"
DEV_VIEWS = HERE / "dev_views.tcl"
LIBS_MAKE = HERE / "libs.mk"

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
INSERTION_LIMIT_PS = 595.0
UNANNOTATED_MAX = 10
SRAM_PINS = 8
PATHS = 5
SESSION_TIMEOUT_S = 3600
DEV_ODBS = {"pimc_branch": BRANCH / "3_3_place_gp.odb", "pimc_top": TOP / "3_place.odb"}
DEV_WARNING = ("DEVELOPMENT RUN: placed databases with estimated parasitics and no clock tree, "
               "not a sign-off result")


class Failed(Exception):
    pass


def platform_dir():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise Failed("FLOW_HOME is not set")
    return Path(flow) / "platforms" / "asap7"


def liberty_lists():
    """Corner name to the platform's NLDM lists and the SRAM view, as its config.mk gives them."""
    platform = platform_dir()
    result = subprocess.run(["make", "-s", "-f", str(LIBS_MAKE), "print"], capture_output=True, text=True,
                            timeout=120, env={**os.environ, "FLOW_HOME": str(platform.parent.parent)})
    if result.returncode != 0:
        raise Failed(f"{LIBS_MAKE.name}: make failed: {result.stderr.strip()[-500:]}")
    lists = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] not in CORNERS:
            raise Failed(f"{LIBS_MAKE.name}: unparsed line {line!r}")
        lists[words[0]] = words[1:]
    sram = platform / "lib" / "NLDM" / "fakeram_256x64.lib"
    for corner in CORNERS:
        if corner not in lists:
            raise Failed(f"{LIBS_MAKE.name}: no list for the {corner} corner")
        lists[corner].append(str(sram))
        for lib in lists[corner]:
            if not Path(lib).is_file():
                raise Failed(f"missing Liberty file {lib}")
    return lists


def run_tool(command, env, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failed(f"{command[0]} exited with {result.returncode}, see {log}")


def dev_views(out, libs):
    """Netlists and estimated SPEF of the placed databases."""
    folder = out / "dev"
    folder.mkdir(parents=True, exist_ok=True)
    views = {}
    for design, odb in DEV_ODBS.items():
        if not odb.is_file():
            raise Failed(f"missing database {odb}")
        netlist, spef = folder / f"{design}.v", folder / f"{design}.spef"
        env = {**os.environ, "FLAT_LIBS": " ".join(libs), "PLATFORM_DIR": str(platform_dir()),
               "DEV_ODB": str(odb), "DEV_NETLIST": str(netlist), "DEV_SPEF": str(spef)}
        run_tool(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(DEV_VIEWS)],
                 env, folder / f"{design}.log", 1800)
        views[design] = (netlist, spef)
    return views


def run_session(mode, corner, inputs, libs, out, threads, timeout):
    folder = out / f"{mode}_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    env = {**os.environ, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": str(folder),
           "FLAT_PATHS": str(PATHS), "FLAT_LIBS": " ".join(libs),
           "FLAT_BRANCH_NETLIST": str(inputs["branch_netlist"]), "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
           "FLAT_BRANCH_SPEF": str(inputs["branch_spef"] or ""), "FLAT_TOP_SPEF": str(inputs["top_spef"] or ""),
           "FLAT_SDC": str(inputs["sdc"])}
    try:
        run_tool(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(SESSION)],
                 env, folder / "sta.log", timeout)
    except Failed as error:
        result = folder / "result.txt"
        stopped = [line[6:] for line in result.read_text().splitlines() if line.startswith("error ")] \
            if result.is_file() else []
        return folder, "; ".join(stopped + [str(error)])
    return folder, None


def read_result(path, mode, corner):
    """The session's result lines; anything unknown, missing or out of order is an error."""
    if not Path(path).is_file():
        raise Failed(f"no result file {path}")
    found = {"worst": {}, "violators": {}, "paths": {"setup": [], "hold": []}, "insertion": {}, "unclocked": {},
             "unannotated": None, "parasitics": None, "scan_enable": None, "done": False}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["session", mode, corner]:
        raise Failed(f"{path}: does not start with 'session {mode} {corner}'")
    try:
        for number, line in enumerate(lines[1:], start=2):
            words = line.split()
            if found["done"]:
                raise ValueError("text after 'done'")
            key = words[0] if words else ""
            if key == "error":
                raise Failed(f"{path}: session stopped: {line[6:]}")
            if key == "unannotated" and len(words) == 3:
                found["unannotated"] = (int(words[1]), int(words[2]))
            elif key == "parasitics" and words[1:] == ["none"]:
                found["parasitics"] = "none"
            elif key == "scan_enable" and len(words) == 4:
                found["scan_enable"] = tuple(int(word) for word in words[1:])
            elif key == "worst" and len(words) == 3 and words[1] in ("setup", "hold"):
                found["worst"][words[1]] = float(words[2])
            elif key == "violators" and len(words) == 3 and words[1] in ("setup", "hold"):
                found["violators"][words[1]] = int(words[2])
            elif key == "path" and len(words) == 5 and words[1] in ("setup", "hold"):
                found["paths"][words[1]].append((float(words[2]), words[3], words[4]))
            elif key == "insertion" and len(words) == 8:
                found["insertion"][(words[1], words[2])] = {
                    "count": int(words[3]), "max": float(words[4]), "max_pin": words[5],
                    "min": float(words[6]), "min_pin": words[7]}
            elif key == "unclocked" and len(words) == 3:
                found["unclocked"][words[1]] = int(words[2])
            elif key == "seconds" and len(words) == 2:
                found["seconds"] = int(words[1])
            elif key == "done" and len(words) == 1:
                found["done"] = True
            else:
                raise ValueError("unknown line")
    except (ValueError, IndexError) as error:
        raise Failed(f"{path}:{number}: unparsed line {line!r} ({error})")
    if not found["done"]:
        raise Failed(f"{path}: no 'done' line, the session ended early")
    for check in ("setup", "hold"):
        if check not in found["worst"] or check not in found["violators"] or not found["paths"][check]:
            raise Failed(f"{path}: no {check} slack, violator count or path")
    if (found["unannotated"] is None) == (found["parasitics"] is None):
        raise Failed(f"{path}: neither an annotation count nor 'parasitics none'")
    if mode == "shift" and found["scan_enable"] is None:
        raise Failed(f"{path}: no scan_enable line in shift mode")
    return found


def judge(found, limit, unannotated_max, needs_parasitics):
    """Failures of one session."""
    failures = []
    for check in ("setup", "hold"):
        if found["worst"][check] < 0:
            failures.append(f"{check} slack {found['worst'][check]:.1f} ps, "
                            f"{found['violators'][check]} violating endpoints")
        elif found["violators"][check]:
            failures.append(f"{check}: {found['violators'][check]} violating endpoints")
    if found["parasitics"] == "none":
        if needs_parasitics:
            failures.append("no parasitics were read")
    elif sum(found["unannotated"]) > unannotated_max:
        failures.append(f"{found['unannotated'][0]} unannotated and {found['unannotated'][1]} partially "
                        f"annotated drivers (at most {unannotated_max})")
    insertion = found["insertion"]
    core = [entry for (clock, kind), entry in insertion.items() if clock == "core_clk"]
    if ("core_clk", "flop") not in insertion:
        failures.append("no flop clock pin reached from core_clk")
    sram = insertion.get(("core_clk", "sram"), {"count": 0})["count"]
    if sram != SRAM_PINS:
        failures.append(f"{sram} SRAM clock pins reached from core_clk, expected {SRAM_PINS}")
    if ("fabric_clk", "flop") not in insertion:
        failures.append("no flop clock pin reached from fabric_clk")
    for entry in core:
        if entry["max"] > limit:
            failures.append(f"core_clk insertion {entry['max']:.1f} ps at {entry['max_pin']} (at most {limit:g})")
    for clock, kind in insertion:
        if kind == "other":
            failures.append(f"{insertion[(clock, kind)]['count']} clock pins of unknown cells on {clock}")
    for kind, count in found["unclocked"].items():
        failures.append(f"{count} {kind} clock pins reached by no clock")
    return failures


def summary_lines(results, limit):
    lines = [f"{'mode':6} {'corner':6} {'setup ps':>10} {'viol':>6} {'hold ps':>10} {'viol':>6} {'unannot':>8}"
             f" {'core max ps':>11} {'core min ps':>11} {'fabric max ps':>13}"]
    for (mode, corner), found in results.items():
        if found is None:
            lines.append(f"{mode:6} {corner:6} (no result)")
            continue
        core = [entry for (clock, _), entry in found["insertion"].items() if clock == "core_clk"]
        fabric = found["insertion"].get(("fabric_clk", "flop"))
        annotation = "-" if found["unannotated"] is None else str(sum(found["unannotated"]))
        top = max(core, key=lambda entry: entry["max"]) if core else None
        low = min(core, key=lambda entry: entry["min"]) if core else None
        lines.append(f"{mode:6} {corner:6} {found['worst']['setup']:10.1f} {found['violators']['setup']:6d}"
                     f" {found['worst']['hold']:10.1f} {found['violators']['hold']:6d} {annotation:>8}"
                     f" {top['max'] if top else float('nan'):11.1f} {low['min'] if low else float('nan'):11.1f}"
                     f" {fabric['max'] if fabric else float('nan'):13.1f}")
    lines.append("")
    for (mode, corner), found in results.items():
        if found is None:
            continue
        lines.append(f"{mode} {corner}:")
        for (clock, kind), entry in sorted(found["insertion"].items()):
            lines.append(f"  insertion {clock} {kind}: {entry['count']} pins, max {entry['max']:.1f} ps at "
                         f"{entry['max_pin']}, min {entry['min']:.1f} ps at {entry['min_pin']}")
        if found["scan_enable"]:
            lines.append(f"  scan_en: {found['scan_enable'][0]} ICG SE pins left free, {found['scan_enable'][1]}"
                         f" loads held at 1 and {found['scan_enable'][2]} at 0")
        for check in ("setup", "hold"):
            for slack, start, end in found["paths"][check]:
                lines.append(f"  {check} {slack:9.1f} ps  {start} -> {end}")
    lines.append(f"insertion limit from core_clk: {limit:g} ps")
    return lines


def flat_timing(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    libs = liberty_lists()
    if args.dev:
        print(DEV_WARNING)
        views = dev_views(out, libs["slow"])
        inputs = {"branch_netlist": views["pimc_branch"][0], "top_netlist": views["pimc_top"][0],
                  "branch_spef": views["pimc_branch"][1], "top_spef": views["pimc_top"][1]}
    else:
        inputs = {"branch_netlist": Path(args.branch_netlist), "top_netlist": Path(args.top_netlist),
                  "branch_spef": Path(args.branch_spef), "top_spef": Path(args.top_spef)}
        missing = [str(path) for path in inputs.values() if not path.is_file()]
        if missing:
            raise Failed("missing input " + ", ".join(missing))
    inputs["sdc"] = Path(args.sdc)
    if not inputs["sdc"].is_file():
        raise Failed(f"missing constraints {inputs['sdc']}")

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    threads = max(1, 4 // args.parallel)
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        jobs = {session: pool.submit(run_session, *session, inputs, libs[session[1]], out, threads, args.timeout)
                for session in sessions}
        for session, job in jobs.items():
            folder, error = job.result()
            name = " ".join(session)
            results[session] = None
            try:
                if error:
                    raise Failed(error)
                found = read_result(folder / "result.txt", *session)
                results[session] = found
                failures += [f"{name}: {text}" for text in judge(found, args.limit, args.unannotated_max, True)]
            except Failed as failure:
                failures.append(f"{name}: {failure}")

    lines = summary_lines(results, args.limit)
    if args.dev:
        lines.insert(0, DEV_WARNING)
    lines += [f"FAIL {text}" for text in failures]
    if args.dev:
        lines.append("flat_timing: DEVELOPMENT RUN, no verdict" + (" (and it fails)" if failures else ""))
    else:
        lines.append("flat_timing: " + ("FAIL" if failures else "PASS"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary in {out / 'summary.txt'}")
    if args.dev:
        return 3
    return 1 if failures else 0


def fabricated_result(mode):
    lines = [f"session {mode} slow", "unannotated 0 0"]
    if mode == "shift":
        lines.append("scan_enable 100 5000 0")
    lines += ["worst setup 12.5", "violators setup 0", "path setup 12.5 u_a/CLK u_b/D",
              "worst hold 3.0", "violators hold 0", "path hold 3.0 u_c/CLK u_d/D",
              "insertion core_clk flop 50000 540.0 u_branch0/u_x/CLK 420.0 u_spine/CLK",
              "insertion core_clk sram 8 530.0 u_branch1/u_hist/u_low/u_ram/clk 500.0 u_branch2/u_ram/clk",
              "insertion fabric_clk flop 60 80.0 u_bridge/a/CLK 60.0 u_bridge/b/CLK",
              "seconds 120", "done"]
    return lines


def self_test(out):
    folder = Path(out).resolve() / "self_test"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    missed = []

    def expect_failure(name, lines, limit=INSERTION_LIMIT_PS, mode="func"):
        path = folder / f"{name}.txt"
        path.write_text("\n".join(lines) + "\n")
        try:
            failures = judge(read_result(path, mode, "slow"), limit, UNANNOTATED_MAX, True)
        except Failed as error:
            failures = [str(error)]
        if failures:
            print(f"self-test: {name} fails as expected: {failures[0]}")
        else:
            missed.append(name)

    for mode in MODES:
        path = folder / f"intact_{mode}.txt"
        path.write_text("\n".join(fabricated_result(mode)) + "\n")
        failures = judge(read_result(path, mode, "slow"), INSERTION_LIMIT_PS, UNANNOTATED_MAX, True)
        if failures:
            print(f"self-test: the intact {mode} result fails: {failures}")
            return 1

    good = fabricated_result("func")
    expect_failure("tight_limit", good, limit=500.0)
    expect_failure("setup_violation", [line.replace("worst setup 12.5", "worst setup -4.0") for line in good])
    expect_failure("hold_violators", [line.replace("violators hold 0", "violators hold 3") for line in good])
    expect_failure("unannotated", [line.replace("unannotated 0 0", "unannotated 40 2") for line in good])
    expect_failure("no_parasitics", [line.replace("unannotated 0 0", "parasitics none") for line in good])
    expect_failure("no_sram", [line for line in good if " sram " not in line])
    expect_failure("no_fabric", [line for line in good if "fabric_clk" not in line])
    expect_failure("unclocked", good[:-1] + ["unclocked flop 12", "done"])
    expect_failure("crash", good[:-1])
    expect_failure("unparsed", good[:4] + ["Error: something odd"] + good[4:])
    expect_failure("session_error", good[:2] + ["error missing input /no/such.spef"])
    expect_failure("no_hold", [line for line in good if "hold" not in line])
    expect_failure("shift_without_scan_enable", [line.replace("session func", "session shift") for line in good],
                   mode="shift")

    # the real session on a missing SPEF, and on a time-out
    libs = liberty_lists()["slow"]
    stub = folder / "stub.v"
    stub.write_text("module pimc_branch ();\nendmodule\nmodule pimc_top ();\nendmodule\n")
    cases = {"missing_spef": ({"branch_spef": folder / "no_such.spef"}, 600),
             "time_out": ({"branch_spef": stub}, 1)}
    for name, (change, timeout) in cases.items():
        inputs = {"branch_netlist": stub, "top_netlist": stub, "top_spef": stub,
                  "sdc": ROOT / "constraints" / "pimc_top.sdc", **change}
        session_folder, error = run_session("func", "slow", inputs, libs, folder / name, 1, timeout)
        try:
            if error:
                raise Failed(error)
            judge(read_result(session_folder / "result.txt", "func", "slow"), INSERTION_LIMIT_PS,
                  UNANNOTATED_MAX, True)
            missed.append(name)
        except Failed as failure:
            print(f"self-test: {name} fails as expected: {failure}")

    if missed:
        print(f"self-test: FAIL, no failure for {', '.join(missed)}")
        return 1
    print("self-test: PASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-netlist", default=str(BRANCH_FINAL / "6_final.v"))
    parser.add_argument("--top-netlist", default=str(TOP / "6_final.v"))
    parser.add_argument("--branch-spef", default=str(BRANCH_FINAL / "6_final.spef"))
    parser.add_argument("--top-spef", default=str(TOP / "6_final.spef"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "pimc_top.sdc"))
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "flat_timing"))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--parallel", type=int, choices=(1, 2), default=2,
                        help="sessions at a time, sharing 4 threads")
    parser.add_argument("--limit", type=float, default=INSERTION_LIMIT_PS, help="core_clk insertion limit, ps")
    parser.add_argument("--unannotated-max", type=int, default=UNANNOTATED_MAX)
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT_S, help="seconds a session")
    parser.add_argument("--dev", action="store_true",
                        help="placed databases with estimated parasitics; never a pass")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    try:
        if args.self_test:
            return self_test(args.out)
        return flat_timing(args)
    except Failed as error:
        print(f"flat_timing: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
