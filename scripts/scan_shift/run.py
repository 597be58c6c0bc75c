#!/usr/bin/env python3
"""Scan shift simulation through every chain of the pimc_branch and pimc_top netlists."""

import argparse
import collections
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "reset_xcheck"))

import asap7_models  # noqa: E402
import chains  # noqa: E402

RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
BRANCH_NETLIST = RESULTS / "pimc_branch" / "repair" / "6_final.v"
TOP_NETLIST = RESULTS / "pimc_top" / "base" / "6_final.v"
PLACED_ODB = "3_3_place_gp.odb"
SRAM_MODEL = ROOT / "rtl" / "macros" / "fakeram_256x64.v"
BUILD = ROOT / "build" / "own_sim" / "scan_shift"
PARTITIONS = 4
PARTITION_CHAINS = 4
# top chains: 0 and 1 spine core, 2 spine fabric, 3 + 4k + c chain c of partition k
SPINE_CLOCKS = {0: "core_clk", 1: "core_clk", 2: "fabric_clk"}
SYNCHRONIZER = re.compile(r"(^|/)u_\w*sync/")


def partition_pins(pin):
    return pin.startswith("scan_in[") or pin in ("scan_en", "core_clk")


def write_placed(odb, target, timeout):
    """Netlist of a placed database, chains being stitched by global placement."""
    if not odb.is_file():
        sys.exit(f"scan_shift: missing {odb}")
    script = target.parent / f"{target.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=timeout)
    if result.returncode != 0 or not target.is_file():
        print(result.stdout[-2000:])
        sys.exit(f"scan_shift: openroad could not write {target}")
    return target


def check_flops(module, traced, label):
    """Every scan flop on exactly one chain, every other flop a synchronizer stage."""
    problems = []
    count = collections.Counter(traced)
    for name, times in count.items():
        if times > 1:
            problems.append(f"{label}: {name} is on {times} chains")
    scan = {inst.name for inst in module.scan_flops()}
    missing = sorted(scan - set(count))
    if missing:
        problems.append(f"{label}: {len(missing)} scan flops on no chain, first {', '.join(missing[:5])}")
    others = [inst for inst in module.instances
              if re.match(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_\w+$", inst.cell)]
    unexpected = [inst.name for inst in others if not SYNCHRONIZER.search(inst.name)]
    if unexpected:
        problems.append(f"{label}: {len(unexpected)} flops without scan outside the synchronizers, first "
                        f"{', '.join(unexpected[:5])}")
    return problems, len(scan), [inst.name for inst in others]


def trace_partition(module):
    results, traced, problems = {}, [], []
    for index in range(PARTITION_CHAINS):
        elements, flops, parity = chains.trace(module, f"scan_in[{index}]", f"scan_out[{index}]", {})
        roots = collections.Counter(module.clock_root(inst) for inst in elements)
        if set(roots) != {"core_clk"}:
            problems.append(f"pimc_branch chain {index}: clocks {dict(roots)}, core_clk expected")
        results[index] = (flops, parity)
        traced += [inst.name for inst in elements]
    more, total, others = check_flops(module, traced, "pimc_branch")
    return results, problems + more, total, others


def trace_top(module, partition):
    results, traced, problems = {}, [], []
    for index in range(3 + PARTITIONS * PARTITION_CHAINS):
        elements, flops, parity = chains.trace(module, f"scan_in[{index}]", f"scan_out[{index}]",
                                               {"pimc_branch": partition})
        if index in SPINE_CLOCKS:
            nested = [element for element in elements if isinstance(element, tuple)]
            roots = collections.Counter(module.clock_root(inst) for inst in elements if not isinstance(inst, tuple))
            if nested:
                problems.append(f"pimc_top chain {index}: passes through {nested[0][0].name}")
            if set(roots) != {SPINE_CLOCKS[index]}:
                problems.append(f"pimc_top chain {index}: clocks {dict(roots)}, {SPINE_CLOCKS[index]} expected")
            traced += [inst.name for inst in elements if not isinstance(inst, tuple)]
        else:
            branch, chain = divmod(index - 3, PARTITION_CHAINS)
            path = [(element[0].name, element[1]) if isinstance(element, tuple) else element.name
                    for element in elements]
            if path != [(f"u_branch{branch}", chain)]:
                problems.append(f"pimc_top chain {index}: runs through {path[:3]}, only u_branch{branch} "
                                f"chain {chain} expected")
        results[index] = (flops, parity)
    more, total, others = check_flops(module, traced, "pimc_top")
    return results, problems + more, total, others


def write_expectations(results, target, margin):
    count = len(results)
    lengths = [results[index][0] for index in range(count)]
    inverted = "".join(str(results[index][1]) for index in reversed(range(count)))
    fabric = "".join("1" if SPINE_CLOCKS.get(index) == "fabric_clk" and count > PARTITION_CHAINS else "0"
                     for index in reversed(range(count)))
    words = ", ".join(f"32'd{lengths[index]}" for index in reversed(range(count)))
    target.write_text(
        f"localparam integer CHAINS = {count};\n"
        f"localparam integer MARGIN = {margin};\n"
        f"localparam integer CYCLES = {max(lengths) + margin};\n"
        f"localparam [32*CHAINS-1:0] LENGTHS = {{{words}}};\n"
        f"localparam [CHAINS-1:0] INVERTED = {count}'b{inverted};\n"
        f"localparam [CHAINS-1:0] FABRIC = {count}'b{fabric};\n"
    )


def simulate(build, sources, top, timeout):
    """Compile and run one shift case; return whether it passed and its summary lines."""
    build.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(build / "scan_tb.vvp"), "-s", "scan_tb", "-I", str(build)]
    if top:
        command.append("-DTOP")
    command += [str(HERE / "scan_tb.v")] + [str(path) for path in sources]
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        (build / "compile.log").write_text(result.stdout)
        if result.returncode != 0:
            return False, result.stdout.splitlines()[:10] + ["iverilog failed"], time.time() - started
        result = subprocess.run(["vvp", "-n", str(build / "scan_tb.vvp")], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, [f"timed out after {timeout} s"], time.time() - started
    (build / "run.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    summary = [line for line in lines if line.startswith("SCAN")]
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAILED"))]
    passed = result.returncode == 0 and verdict == ["SCAN PASS"] and not any(
        line.startswith("SCAN FAIL ") for line in lines)
    if not verdict:
        summary.append("simulation ended without a verdict")
    return passed, summary, time.time() - started


def break_chain(module, partition_chain, target):
    """Copy of the partition netlist with the SI pin of the middle flop of one chain tied low."""
    elements, _, _ = chains.trace(module, f"scan_in[{partition_chain}]", f"scan_out[{partition_chain}]", {})
    victim = elements[len(elements) // 2]
    start, end = victim.span
    statement = module.text[start:end]
    broken = re.sub(r"\.SI\(\s*[^)]*?\s*\)", ".SI(1'b0)", statement, count=1)
    if broken == statement:
        raise chains.ChainError(f"no SI connection found on {victim.name}")
    Path(target).write_text(module.text[:start] + broken + module.text[end:])
    return victim.name, len(elements) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-netlist", default=str(BRANCH_NETLIST))
    parser.add_argument("--top-netlist", default=str(TOP_NETLIST))
    parser.add_argument("--placed", action="store_true",
                        help=f"write both netlists from {PLACED_ODB} into the build folder and use them")
    parser.add_argument("--design", choices=("pimc_branch", "pimc_top", "both"), default="both")
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--margin", type=int, default=64, help="bits compared on every chain beyond its length")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--self-test", action="store_true", help="also break one chain and show that it fails")
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    if args.placed:
        branch_path = write_placed(RESULTS / "pimc_branch" / "base" / PLACED_ODB, build / "pimc_branch_placed.v",
                                   args.timeout)
        top_path = write_placed(RESULTS / "pimc_top" / "base" / PLACED_ODB, build / "pimc_top_placed.v",
                                args.timeout) if args.design != "pimc_branch" else None
    else:
        branch_path = Path(args.branch_netlist)
        top_path = Path(args.top_netlist) if args.design != "pimc_branch" else None
    for path in (branch_path, top_path, SRAM_MODEL, HERE / "scan_tb.v"):
        if path is not None and not path.is_file():
            sys.exit(f"scan_shift: missing input {path}")

    model_files, known = asap7_models.write_models(build)
    netlists = [branch_path] + ([top_path] if top_path else [])
    missing = asap7_models.missing_models(netlists, known | {"fakeram_256x64", "pimc_branch"})
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(missing[:10])}")

    failures = []
    cases = []
    try:
        sram_ports = chains.ansi_ports(SRAM_MODEL)
        branch = chains.Module(branch_path, {"fakeram_256x64": sram_ports})
        if branch.name != "pimc_branch":
            sys.exit(f"scan_shift: {branch_path} holds {branch.name}, not pimc_branch")
        partition, problems, total, others = trace_partition(branch)
        failures += problems
        print(f"scan_shift: {branch_path}")
        print(f"  pimc_branch: {total} scan flops, chains " +
              ", ".join(f"{index}: {partition[index][0]} flops ({'inverting' if partition[index][1] else 'true'})"
                        for index in range(PARTITION_CHAINS)))
        if others:
            print(f"  pimc_branch: flops outside the chains: {', '.join(others)}")

        pruned_branch = build / "pimc_branch_shift.v"
        keep = chains.shift_cone(branch, {})
        chains.write_pruned(branch, keep, pruned_branch)
        print(f"  pimc_branch: shift cone keeps {len(keep)} of {len(branch.instances)} instances")
        if args.design in ("pimc_branch", "both"):
            (build / "branch").mkdir(exist_ok=True)
            write_expectations(partition, build / "branch" / "chains.vh", args.margin)
            cases.append(("pimc_branch", build / "branch", [pruned_branch, SRAM_MODEL] + model_files, False))

        if top_path:
            top = chains.Module(top_path, {"fakeram_256x64": sram_ports, "pimc_branch": chains.macro_ports_of(branch)})
            if top.name != "pimc_top":
                sys.exit(f"scan_shift: {top_path} holds {top.name}, not pimc_top")
            spine, problems, total, others = trace_top(top, partition)
            failures += problems
            print(f"scan_shift: {top_path}")
            print(f"  pimc_top: {total} spine scan flops, chains " +
                  ", ".join(f"{index}: {spine[index][0]}{'~' if spine[index][1] else ''}" for index in sorted(spine)))
            if others:
                print(f"  pimc_top: flops outside the chains: {', '.join(others)}")
            pruned_top = build / "pimc_top_shift.v"
            keep = chains.shift_cone(top, {"pimc_branch": partition_pins})
            chains.write_pruned(top, keep, pruned_top)
            print(f"  pimc_top: shift cone keeps {len(keep)} of {len(top.instances)} instances")
            (build / "top").mkdir(exist_ok=True)
            write_expectations(spine, build / "top" / "chains.vh", args.margin)
            cases.append(("pimc_top", build / "top", [pruned_top, pruned_branch, SRAM_MODEL] + model_files, True))

        if args.self_test:
            broken_path = build / "pimc_branch_broken.v"
            victim, position = break_chain(branch, 1, broken_path)
            print(f"scan_shift: self-test, SI of {victim} (flop {position} of pimc_branch chain 1) tied low "
                  f"in {broken_path}")
            broken = chains.Module(broken_path, {"fakeram_256x64": sram_ports})
            try:
                trace_partition(broken)
                failures.append("self-test: the broken chain traced without error")
            except chains.ChainError as error:
                print(f"  trace: {error}")
            pruned_broken = build / "pimc_branch_broken_shift.v"
            chains.write_pruned(broken, chains.shift_cone(broken, {}), pruned_broken)
            (build / "broken").mkdir(exist_ok=True)
            write_expectations(partition, build / "broken" / "chains.vh", args.margin)
            cases.append(("self-test", build / "broken", [pruned_broken, SRAM_MODEL] + model_files, False))
    except chains.ChainError as error:
        sys.exit(f"scan_shift: FAIL: {error}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda case: simulate(case[1], case[2], case[3], args.timeout), cases))
    for (name, _, _, _), (passed, summary, seconds) in zip(cases, results):
        print(f"scan_shift: {name} shift simulation {'passed' if passed else 'failed'} in {seconds:.0f} s")
        for line in summary[:30]:
            print(f"  {line}")
        if name == "self-test":
            if passed:
                failures.append("self-test: the broken chain passed the shift simulation")
        elif not passed:
            failures.append(f"{name}: shift simulation failed")

    for line in failures:
        print(f"scan_shift: FAIL: {line}")
    print(f"scan_shift: {'PASS' if not failures else 'FAIL'} ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
