#!/usr/bin/env python3
"""Four-state reset check of the pimc_top and pimc_branch gate netlists in Icarus Verilog."""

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

import asap7_models  # noqa: E402
import netlist  # noqa: E402

RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
TOP_NETLIST = RESULTS / "pimc_top" / "base" / "1_2_yosys.v"
BRANCH_NETLIST = RESULTS / "pimc_branch" / "base" / "1_2_yosys.v"
SRAM_MODEL = ROOT / "rtl" / "macros" / "fakeram_256x64.v"
BUILD = ROOT / "build" / "own_sim" / "reset_xcheck"
PRINTED_FLOPS = 20

# state that must come out of reset known, by RTL module and register; each must be found in the netlist
REQUIRED = [
    ("R store", "givens_engine", {"diag_store", "cross_store_re", "cross_store_im"}),
    ("active W", "weight_bank", {"active"}),
    ("W accumulator", "adapt_engine", {"weight_re", "weight_im"}),
    ("branch register fields", "branch_regs", {"adapt_en", "delay", "read_offset", "forget_shift", "mu_shift",
                                               "delta", "clear"}),
    ("spine register fields", "top_regs", {"basis_shift", "status"}),
    ("bridge handshake", "ahb_bridge", {"ahb_hreadyout", "ahb_hresp", "pending", "req", "core_active", "ack"}),
]

# each bad case must end in failure
SELF_TESTS = [
    ("bank clock gate of u_branch1.u_regs shut through reset", ["+gate_shut"]),
    ("reset port of u_branch2 stuck inactive", ["+branch_reset_stuck"]),
]


def flops_of(modules, rtl_reset, rtl_all, rtl_aliases):
    """Every flop under pimc_top with its path, RTL module, register and whether the RTL resets it."""
    flops = []
    for path, inst, parent in netlist.walk(modules, "pimc_top"):
        if not netlist.FLOP.match(inst.cell):
            continue
        module = netlist.rtl_module(parent)
        register = netlist.register_name(inst.name)
        if module not in rtl_all:
            raise netlist.NetlistError(f"{'.'.join(path)}: module {parent} has no RTL source")
        if register not in rtl_all[module]:
            register = rtl_aliases[module].get(register, register)
        if register in rtl_reset[module]:
            kind = "reset"
        elif register in rtl_all[module]:
            kind = "plain"
        else:
            kind = "unmatched"
        output = "QN" if "QN" in inst.pins else "Q"
        flops.append((path, output, module, register, kind))
    return flops


def hierarchical(path, pin):
    return "dut." + ".".join(netlist.reference(part) for part in path) + "." + pin


def display_name(path):
    return ".".join(path).replace("\\", "")


def write_checks(flops, target):
    reset = [flop for flop in flops if flop[4] == "reset"]
    lines = [
        "task check_reset_flops;",
        "  input [8*40-1:0] stage;",
        "  integer unknown;",
        "  begin",
        "    unknown = 0;",
    ]
    for path, pin, _, _, _ in reset:
        lines.append(
            f"    if (^{hierarchical(path, pin)} === 1'bx) begin unknown = unknown + 1; "
            f"if (unknown <= {PRINTED_FLOPS}) $display(\"XCHECK FAIL at %0.1f ps: %0s: {display_name(path)} unknown\", "
            f"$realtime, stage); end"
        )
    lines += [
        "    failures = failures + unknown;",
        f"    $display(\"XCHECK %0s: %0d of {len(reset)} reset flops unknown\", stage, unknown);",
        "  end",
        "endtask",
        "",
    ]

    groups = collections.OrderedDict()
    for path, pin, module, register, kind in flops:
        key = (display_name(path[:-1]), register, kind)
        groups.setdefault(key, []).append((path, pin))
    lines += ["task count_unknown_flops;", "  integer unknown;", "  begin"]
    for (scope, register, kind), members in groups.items():
        lines.append("    unknown = 0;")
        for path, pin in members:
            lines.append(f"    if (^{hierarchical(path, pin)} === 1'bx) unknown = unknown + 1;")
        lines.append(
            f"    if (unknown) $display(\"XCHECK UNKNOWN %0d of {len(members)} {kind} {scope} {register}\", unknown);"
        )
    lines += ["  end", "endtask", ""]
    target.write_text("\n".join(lines))
    return len(reset)


def prepare(args):
    inputs = [Path(args.top_netlist), Path(args.branch_netlist), SRAM_MODEL, HERE / "reset_tb.v"]
    for path in inputs:
        if not path.is_file():
            sys.exit(f"reset_xcheck: missing input {path}")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    model_files, known = asap7_models.write_models(build)
    missing = asap7_models.missing_models(inputs[:2], known | {"fakeram_256x64", "pimc_branch"})
    if missing:
        sys.exit(f"reset_xcheck: no model for {', '.join(missing[:10])}")

    modules = netlist.read_modules(inputs[:2])
    for name in ("pimc_top", "pimc_branch"):
        if name not in modules:
            sys.exit(f"reset_xcheck: module {name} not found in the netlists")
    if not any(inst.cell == "pimc_branch" for inst in modules["pimc_top"]):
        sys.exit("reset_xcheck: pimc_top instantiates no pimc_branch")
    rtl_all, rtl_reset, rtl_aliases = netlist.rtl_registers(ROOT / "rtl")
    flops = flops_of(modules, rtl_reset, rtl_all, rtl_aliases)
    checked = write_checks(flops, build / "flops.vh")
    kinds = collections.Counter(flop[4] for flop in flops)
    print(f"reset_xcheck: {len(flops)} flops, {kinds['reset']} reset in RTL, {kinds['plain']} without reset, "
          f"{kinds['unmatched']} not matched to an RTL register")

    for label, module, names in REQUIRED:
        count = sum(1 for flop in flops if flop[2] == module and flop[3] in names and flop[4] == "reset")
        found = {flop[3] for flop in flops if flop[2] == module and flop[3] in names}
        if count == 0 or found != names:
            sys.exit(f"reset_xcheck: {label}: registers {', '.join(sorted(names - found)) or '?'} of {module} "
                     f"have no reset flop in the netlist")
        print(f"reset_xcheck: {label}: {count} flops checked")

    # reset registers that no flop carries, for the record
    seen = {(flop[2], flop[3]) for flop in flops}
    used = {flop[2] for flop in flops}
    lost = sorted(f"{module}.{name}" for module in used for name in rtl_reset.get(module, ()) if (module, name) not in seen)
    if lost:
        print(f"reset_xcheck: reset registers with no flop of that name in the netlist: {', '.join(lost)}")

    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(build / "reset_tb.vvp"), "-s", "reset_tb", "-I", str(build),
               str(HERE / "reset_tb.v"), str(inputs[0]), str(inputs[1]), str(SRAM_MODEL)]
    command += [str(path) for path in model_files]
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
    compile_log.write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[:20]))
        sys.exit(f"reset_xcheck: iverilog failed, see {compile_log}")
    print(f"reset_xcheck: compiled in {time.time() - started:.0f} s")
    return build, checked


def simulate(build, plusargs, name, timeout):
    """Run one case, return whether it passed, its problems and its summary lines."""
    log = build / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(build / "reset_tb.vvp")] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        return False, [f"simulation timed out after {timeout} s"], [], time.time() - started
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    problems = [line for line in lines if line.startswith("XCHECK FAIL")]
    for line in lines:
        if re.search(r"\b(ERROR|Error|error):|Unable to|not found|VVP error", line):
            problems.append(line)
    verdict = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAILED")]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if not verdict:
        problems.append("simulation ended without a verdict")
    passed = not problems and verdict == ["XCHECK PASS"]

    summary = [line for line in lines
               if line.startswith("XCHECK") and not line.startswith(("XCHECK UNKNOWN", "XCHECK FAIL"))]
    unknown = collections.Counter()
    for line in lines:
        if line.startswith("XCHECK UNKNOWN"):
            words = line.split()
            unknown[words[5]] += int(words[2])
    summary.append("flops unknown at the end: " + ", ".join(
        f"{unknown[kind]} {label}" for kind, label in
        (("reset", "reset in RTL"), ("plain", "without reset"), ("unmatched", "not matched to RTL"))))
    return passed, problems, summary, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=str(TOP_NETLIST))
    parser.add_argument("--branch-netlist", default=str(BRANCH_NETLIST))
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each compile or run")
    parser.add_argument("--core-cycles", type=int, default=24, help="core_rst_n low time in core cycles")
    parser.add_argument("--self-test", action="store_true", help="also run the bad cases, each of which must fail")
    args = parser.parse_args()

    started = time.time()
    try:
        build, _ = prepare(args)
    except netlist.NetlistError as error:
        sys.exit(f"reset_xcheck: {error}")

    cases = [("nominal", [f"+core_cycles={args.core_cycles}"])]
    if args.self_test:
        cases += [(f"self_test_{index}", plusargs) for index, (_, plusargs) in enumerate(SELF_TESTS)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda case: simulate(build, case[1], case[0], args.timeout), cases))

    passed, problems, summary, seconds = results[0]
    for line in summary:
        print(f"  {line}")
    for line in problems[:40]:
        print(f"  {line}")
    print(f"reset_xcheck: nominal run {'passed' if passed else 'FAILED'} in {seconds:.0f} s")
    status = 0 if passed else 1

    for (title, _), (bad_passed, bad_problems, bad_summary, seconds) in zip(SELF_TESTS, results[1:]):
        print(f"reset_xcheck: self-test, {title}")
        for line in bad_problems[:4]:
            print(f"  {line}")
        for line in bad_summary:
            if "reset flops unknown" in line or "FAILED" in line:
                print(f"  {line}")
        if bad_passed:
            print("reset_xcheck: self-test case passed but must fail")
            status = 1
        else:
            print(f"reset_xcheck: self-test case failed as it must ({seconds:.0f} s)")

    print(f"reset_xcheck: {'PASS' if status == 0 else 'FAIL'} ({time.time() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
