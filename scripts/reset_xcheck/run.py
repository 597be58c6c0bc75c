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
import proof  # noqa: E402

RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
TOP_NETLIST = RESULTS / "pimc_top" / "base" / "1_2_yosys.v"
BRANCH_NETLIST = RESULTS / "pimc_branch" / "base" / "1_2_yosys.v"
SRAM_MODEL = ROOT / "rtl" / "macros" / "fakeram_256x64.v"
BUILD = ROOT / "build" / "own_sim" / "reset_xcheck"
PRINTED_FLOPS = 20
PROOF_LIMIT = 64
PROOF_TIMEOUT = 60

# state that must come out of reset known, by RTL module and register; each must be found in the netlist
REQUIRED = [
    ("R store", "givens_engine", {"diag_store", "cross_store_re", "cross_store_im"}),
    ("active W", "weight_bank", {"active"}),
    ("W accumulator", "adapt_engine", {"weight_re", "weight_im"}),
    ("branch register fields", "branch_regs", {"adapt_en", "delay", "read_offset", "forget_shift", "mu_shift",
                                               "delta", "clear"}),
    ("spine register fields", "top_regs", {"basis_shift", "status"}),
    ("bridge handshake", "ahb_bridge", {"ahb_hreadyout", "ahb_hresp", "pending", "req", "words_held",
                                                   "core_active", "ack"}),
]

# each bad case must end in failure, the last one on a copy of the partition netlist in which the D cone
# of the flop named below is rebuilt with its reset signal tied low
SELF_TESTS = [
    ("bank clock gate of u_branch1.u_regs shut through reset", ["+gate_shut"]),
    ("reset port of u_branch2 stuck inactive", ["+branch_reset_stuck"]),
    ("rst cut from the D cone of qr_age[1][1] in u_adapt", []),
]
MISSING_RESET = ("adapt_engine", "qr_age[1][1]", "rst")

Flop = collections.namedtuple("Flop", "path output module register kind instance parent")


def flops_of(modules, rtl_reset, rtl_all, rtl_aliases):
    """Every flop under pimc_top with its path, RTL module, register, whether the RTL resets it, its
    instance and the netlist module that holds it."""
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
        flops.append(Flop(path, output, module, register, kind, inst, parent))
    return flops


def resets_of(flops, modules, rtl_reset):
    """Reset of each reset flop by path, or the reason it cannot be told."""
    resets = {}
    for flop in flops:
        if flop.kind != "reset":
            continue
        try:
            resets[flop.path] = proof.reset_of(modules[flop.parent], flop.instance,
                                               rtl_reset[flop.module][flop.register])
        except proof.SetupError as error:
            resets[flop.path] = str(error)
    return resets


def hierarchical(path, pin):
    return "dut." + ".".join(netlist.reference(part) for part in path) + "." + pin


def net_reference(scope, net):
    """A net of the module at scope as a hierarchical reference."""
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", net)
    return hierarchical(scope, netlist.reference(netlist.plain(match[1])) + (match[2] or ""))


def display_name(path):
    return ".".join(path).replace("\\", "")


def write_checks(flops, resets, target):
    reset = [flop for flop in flops if flop.kind == "reset"]

    # clock edges with the reset condition at 1, by flop group
    # only a known 0 to a known 1 counts, as a gated clock may leave X before its first edge
    edges = collections.OrderedDict()
    for flop in reset:
        spec = resets[flop.path]
        if isinstance(spec, proof.Reset):
            key = (flop.path[:-1], flop.instance.pins.get("CLK"), spec.condition)
            edges.setdefault(key, (len(edges), flop.path, spec))
    lines = [
        f"localparam integer PROOF_LIMIT = {PROOF_LIMIT};",
        f"integer reset_edges [0:{max(len(edges), 1) - 1}];",
        f"reg clock_low [0:{max(len(edges), 1) - 1}];",
        "integer edge_group;",
        "",
        "initial begin",
        f"  for (edge_group = 0; edge_group < {len(edges)}; edge_group = edge_group + 1) begin",
        "    reset_edges[edge_group] = 0;",
        "    clock_low[edge_group] = 1'b0;",
        "  end",
        "end",
        "",
    ]
    for (scope, _, _), (group, path, spec) in edges.items():
        clock = hierarchical(path, "CLK")
        condition = proof.IDENTIFIER.sub(lambda match: net_reference(scope, spec.nets[match[0]]), spec.condition)
        lines += [
            f"always @({clock}) begin",
            f"  if ({clock} === 1'b1 && clock_low[{group}] && ({condition}) === 1'b1) "
            f"reset_edges[{group}] = reset_edges[{group}] + 1;",
            f"  clock_low[{group}] = {clock} === 1'b0;",
            "end",
        ]

    lines += [
        "",
        "task check_reset_flops;",
        "  input [8*40-1:0] stage;",
        "  integer unknown;",
        "  begin",
        "    unknown = 0;",
    ]
    for index, flop in enumerate(reset):
        spec = resets[flop.path]
        group = edges[(flop.path[:-1], flop.instance.pins.get("CLK"), spec.condition)][0] \
            if isinstance(spec, proof.Reset) else None
        count = f"reset_edges[{group}]" if group is not None else "-1"
        lines.append(
            f"    if (^{hierarchical(flop.path, flop.output)} === 1'bx) begin unknown = unknown + 1; "
            f"if (unknown <= PROOF_LIMIT) $display(\"XCHECK RESET FLOP {index} unknown at %0s: "
            f"{display_name(flop.path)}, %0d clock edges in reset\", stage, {count}); end"
        )
    lines += [
        "    unknown_flops = unknown;",
        "    unknown_seen = unknown_seen + unknown;",
        f"    $display(\"XCHECK %0s: %0d of {len(reset)} reset flops unknown\", stage, unknown);",
        "  end",
        "endtask",
        "",
    ]

    groups = collections.OrderedDict()
    for flop in flops:
        key = (display_name(flop.path[:-1]), flop.register, flop.kind)
        groups.setdefault(key, []).append((flop.path, flop.output))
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
    return reset


def write_missing_reset(modules, cells, source, target):
    """Copy of the partition netlist in which the D cone of one flop is rebuilt with its reset signal tied
    low, for the self-test."""
    rtl, register, signal = MISSING_RESET
    found = [(module, inst) for module in modules.values() if netlist.rtl_module(module.name) == rtl
             for inst in module.instances if re.sub(r"\$_[A-Z0-9_]+_$", "", inst.name) == register]
    if len(found) != 1:
        raise netlist.NetlistError(f"self-test: {len(found)} flops {register} in {rtl}")
    module, flop = found[0]
    gates, _ = proof.cone([flop.pins["D"]], proof.drivers(module, cells))

    # copy every gate that sees the signal, with the signal tied low
    renamed = {}
    copied = []
    growing = True
    while growing:
        growing = False
        for gate in gates:
            outputs = cells[gate.cell][1]
            if gate in copied or not any(net == signal or net in renamed for pin, net in gate.pins.items()
                                         if pin not in outputs):
                continue
            copied.append(gate)
            for pin in outputs:
                if gate.pins.get(pin):
                    renamed[gate.pins[pin]] = f"missing_reset_{len(renamed)}"
            growing = True
    if flop.pins["D"] not in renamed:
        raise netlist.NetlistError(f"self-test: the D cone of {flop.name} does not see {signal}")

    def written(net):
        if net == signal:
            return "1'b0"
        if net in renamed:
            return renamed[net]
        return net + " " if net.startswith("\\") and " " not in net else net

    text = Path(source).read_text()
    header = re.search(rf"^module\s+\\?{re.escape(module.name)}\s*\(", text, re.M)
    if not header:
        raise netlist.NetlistError(f"self-test: module {module.name} not found in {source}")
    ports = text.index(";", header.end()) + 1
    end = text.index("\nendmodule", ports)
    instance = re.compile(rf"\\?{re.escape(flop.name)}\s*\(.*?\);", re.S).search(text, ports, end)
    wired = re.sub(r"\.D\([^)]*\)", f".D({renamed[flop.pins['D']]})", instance[0])
    wires = "".join(f"\n  wire {net};" for net in renamed.values())
    gates = "".join(f"\n  {gate.cell} missing_reset_g{number} ("
                    + ", ".join(f".{pin}({written(net)})" for pin, net in gate.pins.items() if net) + ");"
                    for number, gate in enumerate(copied))
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:ports] + wires + text[ports:instance.start()] + wired + text[instance.end():end]
                      + gates + text[end:])
    return len(copied)


def compile_bench(vvp, include, netlists, model_files, timeout):
    log = vvp.parent / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(vvp), "-s", "reset_tb", "-I", str(include), str(HERE / "reset_tb.v")]
    command += [str(path) for path in netlists] + [str(SRAM_MODEL)] + [str(path) for path in model_files]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    log.write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[:20]))
        sys.exit(f"reset_xcheck: iverilog failed, see {log}")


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
    cells = asap7_models.combinational_cells(model_files)

    modules = netlist.read_modules(inputs[:2])
    for name in ("pimc_top", "pimc_branch"):
        if name not in modules:
            sys.exit(f"reset_xcheck: module {name} not found in the netlists")
    if not any(inst.cell == "pimc_branch" for inst in modules["pimc_top"].instances):
        sys.exit("reset_xcheck: pimc_top instantiates no pimc_branch")
    rtl_all, rtl_reset, rtl_aliases = netlist.rtl_registers(ROOT / "rtl")
    flops = flops_of(modules, rtl_reset, rtl_all, rtl_aliases)
    resets = resets_of(flops, modules, rtl_reset)
    checked = write_checks(flops, resets, build / "flops.vh")
    kinds = collections.Counter(flop.kind for flop in flops)
    print(f"reset_xcheck: {len(flops)} flops, {kinds['reset']} reset in RTL, {kinds['plain']} without reset, "
          f"{kinds['unmatched']} not matched to an RTL register")

    for label, module, names in REQUIRED:
        count = sum(1 for flop in flops if flop.module == module and flop.register in names and flop.kind == "reset")
        found = {flop.register for flop in flops if flop.module == module and flop.register in names}
        if count == 0 or found != names:
            sys.exit(f"reset_xcheck: {label}: registers {', '.join(sorted(names - found)) or '?'} of {module} "
                     f"have no reset flop in the netlist")
        print(f"reset_xcheck: {label}: {count} flops checked")

    # reset registers that no flop carries, for the record
    seen = {(flop.module, flop.register) for flop in flops}
    used = {flop.module for flop in flops}
    lost = sorted(f"{module}.{name}" for module in used for name in rtl_reset.get(module, ()) if (module, name) not in seen)
    if lost:
        print(f"reset_xcheck: reset registers with no flop of that name in the netlist: {', '.join(lost)}")

    benches = [(build / "reset_tb.vvp", inputs[:2])]
    cases = [("nominal", [f"+core_cycles={args.core_cycles}"], benches[0][0], modules)]
    if args.self_test:
        cases += [(f"self_test_{index}", plusargs, benches[0][0], modules)
                  for index, (_, plusargs) in enumerate(SELF_TESTS[:-1])]
        copy = build / "missing_reset" / "pimc_branch.v"
        gates = write_missing_reset(modules, cells, inputs[1], copy)
        print(f"reset_xcheck: self-test netlist {copy}, {gates} gates copied with {MISSING_RESET[2]} tied low")
        benches.append((copy.parent / "reset_tb.vvp", [inputs[0], copy]))
        cases.append((f"self_test_{len(SELF_TESTS) - 1}", SELF_TESTS[-1][1], benches[1][0],
                      {**modules, **netlist.read_modules([copy])}))

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(benches)) as pool:
        list(pool.map(lambda bench: compile_bench(bench[0], build, bench[1], model_files, args.timeout), benches))
    print(f"reset_xcheck: compiled in {time.time() - started:.0f} s")
    return build, cases, checked, resets, cells


def simulate(build, vvp, plusargs, name, timeout):
    """Run one case, return whether the simulation passed, its problems, its summary lines, the reset
    flops listed unknown at each stage as index to clock edges in reset, the unknown count by stage and
    the run time."""
    log = build / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(vvp)] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        return False, [f"simulation timed out after {timeout} s"], [], {}, {}, time.time() - started
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    problems = [line for line in lines if line.startswith("XCHECK FAIL")]
    for line in lines:
        if re.search(r"\b(ERROR|Error|error):|Unable to|not found|VVP error", line):
            problems.append(line)
    verdict = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK PROOF NEEDED", "XCHECK FAILED"))]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if not verdict:
        problems.append("simulation ended without a verdict")
    passed = not problems and len(verdict) == 1 and not verdict[0].startswith("XCHECK FAILED")

    unknown, counts = {}, {}
    for line in lines:
        match = re.match(r"XCHECK RESET FLOP (\d+) unknown at (.*?): \S+, (-?\d+) clock edges in reset$", line)
        if match:
            unknown.setdefault(match[2], {})[int(match[1])] = int(match[3])
        match = re.match(r"XCHECK (.*?): (\d+) of \d+ reset flops unknown$", line)
        if match:
            counts[match[1]] = int(match[2])

    summary = [line for line in lines
               if line.startswith("XCHECK") and not line.startswith(("XCHECK UNKNOWN", "XCHECK FAIL", "XCHECK RESET"))]
    kinds = collections.Counter()
    for line in lines:
        if line.startswith("XCHECK UNKNOWN"):
            words = line.split()
            kinds[words[5]] += int(words[2])
    summary.append("flops unknown at the end: " + ", ".join(
        f"{kinds[kind]} {label}" for kind, label in
        (("reset", "reset in RTL"), ("plain", "without reset"), ("unmatched", "not matched to RTL"))))
    return passed, problems, summary, unknown, counts, time.time() - started


def judge(outcome, checked, resets, modules, cells, work, timeout):
    """Verdict on the reset flops a case left unknown, each of which passes only when it was unknown
    from the first check on, saw a clock edge with its reset asserted and has its reset value proved.
    Return whether all passed and the lines to print."""
    _, _, _, unknown, counts, _ = outcome
    if not any(counts.values()):
        return True, []
    stages = list(counts)
    first = unknown.get(stages[0], {})
    failed, crowded = [], []
    if counts[stages[0]] > PROOF_LIMIT:
        names = ", ".join(display_name(checked[index].path) for index in list(first)[:4])
        return False, [f"{counts[stages[0]]} reset flops unknown at {stages[0]}, more than the {PROOF_LIMIT} "
                       f"that are proved, first {names}"]
    late = set(first)
    for stage in stages[1:]:
        later = [index for index in unknown.get(stage, {}) if index not in late]
        late.update(later)
        if counts[stage] > PROOF_LIMIT:
            crowded.append(f"{counts[stage]} reset flops unknown at {stage}, more than the {PROOF_LIMIT} "
                           f"that are proved")
        else:
            failed += [(checked[index], f"known at {stages[0]}, unknown at {stage}") for index in later]

    targets, waiting = {}, []
    for index, edges in first.items():
        flop = checked[index]
        spec = resets[flop.path]
        if not isinstance(spec, proof.Reset):
            failed.append((flop, f"its reset cannot be told, {spec}"))
        elif edges <= 0:
            failed.append((flop, f"no clock edge with {spec.condition} at 1"))
        else:
            module = modules[flop.parent]
            instance = next(inst for inst in module.instances if inst.name == flop.instance.name)
            targets.setdefault((module.name, instance.name), (module, instance, spec))
            waiting.append(flop)

    started = time.time()
    verdicts, sizes = proof.prove(list(targets.values()), cells, work, timeout) if targets else ({}, {})
    seconds = time.time() - started
    proved = []
    for flop in waiting:
        verdict = verdicts[(flop.parent, flop.instance.name)]
        if verdict == "proved":
            proved.append(flop)
        else:
            failed.append((flop, f"not proved, {verdict}"))

    lines = list(crowded)
    for flop, reason in failed[:PRINTED_FLOPS]:
        lines.append(f"{display_name(flop.path)} unknown after reset, {reason}")
    if len(failed) > PRINTED_FLOPS:
        lines.append(f"{len(failed) - PRINTED_FLOPS} more reset flops unknown after reset and not proved")
    if proved:
        gates = sorted(sizes[key] for key in targets if verdicts[key] == "proved")
        names = ", ".join(display_name(flop.path) for flop in proved[:4])
        more = f" and {len(proved) - 4} more" if len(proved) > 4 else ""
        lines.append(f"{len(proved)} reset flops stay unknown only through four-state pessimism and are proved "
                     f"reset ({len(gates)} cones of {gates[0]} to {gates[-1]} gates, {seconds:.1f} s): {names}{more}")
    return not failed and not crowded, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=str(TOP_NETLIST))
    parser.add_argument("--branch-netlist", default=str(BRANCH_NETLIST))
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each compile or run")
    parser.add_argument("--proof-timeout", type=int, default=PROOF_TIMEOUT, help="seconds for each reset proof")
    parser.add_argument("--core-cycles", type=int, default=24, help="core_rst_n low time in core cycles")
    parser.add_argument("--self-test", action="store_true", help="also run the bad cases, each of which must fail")
    args = parser.parse_args()

    started = time.time()
    try:
        build, cases, checked, resets, cells = prepare(args)
    except netlist.NetlistError as error:
        sys.exit(f"reset_xcheck: {error}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda case: simulate(build, case[2], case[1], case[0], args.timeout), cases))

    verdicts = []
    for (name, _, _, modules), outcome in zip(cases, results):
        proved, lines = judge(outcome, checked, resets, modules, cells, build / "proof" / name, args.proof_timeout)
        verdicts.append((outcome[0] and proved, lines))

    passed, problems, summary = results[0][:3]
    for line in summary:
        print(f"  {line}")
    for line in problems[:40]:
        print(f"  {line}")
    for line in verdicts[0][1]:
        print(f"reset_xcheck: {line}")
    print(f"reset_xcheck: nominal run {'passed' if verdicts[0][0] else 'FAILED'} in {results[0][-1]:.0f} s")
    status = 0 if verdicts[0][0] else 1

    for (title, _), outcome, (bad_passed, lines) in zip(SELF_TESTS, results[1:], verdicts[1:]):
        print(f"reset_xcheck: self-test, {title}")
        for line in outcome[1][:4]:
            print(f"  {line}")
        for line in outcome[2]:
            if "reset flops unknown" in line or "FAILED" in line:
                print(f"  {line}")
        for line in lines[:5]:
            print(f"  {line}")
        if bad_passed:
            print("reset_xcheck: self-test case passed but must fail")
            status = 1
        else:
            print(f"reset_xcheck: self-test case failed as it must ({outcome[-1]:.0f} s)")

    print(f"reset_xcheck: {'PASS' if status == 0 else 'FAIL'} ({time.time() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
