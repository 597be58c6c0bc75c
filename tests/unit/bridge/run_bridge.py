#!/usr/bin/env python3
"""Fabric reset test of ahb_bridge, in which a reset asserted inside the setup window of a fabric_clk edge
must never make the core start an access on a word mixed from two transfers."""

import argparse
import concurrent.futures
import random
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "unit_bridge"
sys.path.insert(0, str(HERE))

import bridge_bench  # noqa: E402
from bridge_bench import Scenario, Transfer  # noqa: E402
from gate_sim import NetlistError  # noqa: E402

MUTANT_TEXT = "if (words_held) begin"
MUTANT_REPLACEMENT = "if (1'b1) begin"

MAIN_OFFSETS_PS = [0.0, 28.3, 56.5, 84.8, 113.0, 141.3, 169.6, 197.8]
RANDOM_SCENARIOS = 8
RANDOM_SEED = 2034


def scenarios():
    read = Transfer(0, 0x300, False)
    write = Transfer(1, 0x108, True, 0x00000406)
    cases = [
        Scenario("read 0x300, write 0x108 back to back", [8, read, write, 4], 2, MAIN_OFFSETS_PS, 1),
        Scenario("read 0x300, two idle cycles, write 0x108", [8, read, 2, write, 4], 3, MAIN_OFFSETS_PS, 2),
    ]

    rng = random.Random(RANDOM_SEED)
    for number in range(RANDOM_SCENARIOS):
        addresses = rng.sample(range(0, 0xFF8, 4), 8)
        program = [8]
        target = None
        for position in range(6):
            roll = rng.random()
            addr = addresses[position]
            if roll < 0.08:
                transfer = Transfer(position, addr, rng.random() < 0.5, rng.getrandbits(32), select=False)
            elif roll < 0.16:
                transfer = Transfer(position, addr | 2, rng.random() < 0.5, rng.getrandbits(32),
                                    size=rng.choice([1, 2]))
            else:
                transfer = Transfer(position, addr, rng.random() < 0.5, rng.getrandbits(32))
            program.append(transfer)
            if position >= 2 and transfer.legal and (target is None or rng.random() < 0.4):
                target = len(program) - 1
            gap = rng.choice([0, 0, 0, 1, 2])
            if gap:
                program.append(gap)
        if target is None:
            program.append(Transfer(6, addresses[6], True, rng.getrandbits(32)))
            target = len(program) - 1
        program.append(4)
        offsets = [round(rng.uniform(0, 904.2), 1) for _ in range(2)]
        recovery = (0xFFC, rng.getrandbits(32))
        cases.append(Scenario(f"random {number + 1}", program, target, offsets, 100 + number,
                              quiet_data=rng.getrandbits(32), recovery=recovery,
                              hold=bridge_bench.RESET_HOLD + rng.choice([0, 0, 1, 3])))
    return cases


def check(bridge, folder):
    """Runs every scenario on one bridge file and returns a summary that a pool can pass back."""
    started = time.time()
    try:
        netlist = bridge_bench.load_bridge(bridge, ROOT / "rtl", folder)
        fabric = [e for e in netlist.elements if e.domain == "fabric"]
        core = [e for e in netlist.elements if e.domain == "core"]
        shape = (f"{len(netlist.elements)} storage bits, {len(fabric)} on fabric_clk "
                 f"({sum(e.kind == 'flop' for e in fabric)} flops, {sum(e.kind == 'latch' for e in fabric)} "
                 f"gate latches), {len(core)} on core_clk")
        groups = {}
        for scenario in scenarios():
            group = "main" if not scenario.name.startswith("random") else "random"
            for offset in scenario.offsets:
                tally = bridge_bench.run_scenario(netlist, scenario, offset)
                groups.setdefault(group, bridge_bench.Tally()).add(tally)
    except (NetlistError, OSError) as error:
        return {"error": str(error), "seconds": time.time() - started}
    except Exception:
        return {"error": "crash\n" + traceback.format_exc(), "seconds": time.time() - started}
    return {"shape": shape, "groups": groups, "seconds": time.time() - started}


def counts(tally):
    return (f"{tally.edges} fault edges, {tally.trials} trials, {tally.accesses} accesses started, "
            f"{tally.mixed} mixes, {tally.repeated} repeats, {tally.recovery} recovery misses"
            + (f", {tally.plain} failures without fault" if tally.plain else ""))


def describe(result, verbose):
    if "error" in result:
        return [f"  cannot run: {result['error']}"]
    lines = [f"  netlist: {result['shape']}"]
    for group, tally in result["groups"].items():
        lines.append(f"  {group}: {counts(tally)}")
    runs = [run for tally in result["groups"].values() for run in tally.runs]
    examples = [e for tally in result["groups"].values() for e in tally.examples]
    mixes = [e for e in examples if "word" in e]
    notes = [e for e in examples if "note" in e]

    if mixes:
        scenario_runs = {(run["scenario"], run["offset"]) for run in runs}
        mixed_runs = {(run["scenario"], run["offset"]) for run in runs if run["mixed"]}
        edges = {}
        for run in runs:
            if run["mixed"]:
                edges[run["relative"]] = edges.get(run["relative"], 0) + 1
        spread = ", ".join(f"{edge:+d} in {count}" for edge, count in sorted(edges.items()))
        lines.append(f"  mixes in {len(mixed_runs)} of {len(scenario_runs)} scenario runs, with the fault at "
                     f"address phase edge {spread}")
        example = mixes[0]
        lines.append(f"  first: {example['scenario']}, offset {example['offset']} ps, fault at {example['edge']}, "
                     f"an edge that without the fault changes {example['moves']}")
        lines.append(f"    {example['lanes']} of {example['trials']} resolutions start a mixed access, for example "
                     f"the core takes {example['word']}")
        lines.append(f"    held bits {example['sources']}")
        lines.append(f"    {example['resolution']}")
    for note in notes[:1]:
        lines.append(f"  {note['scenario']}, offset {note['offset']} ps, fault at {note['edge']}: {note['note']}")

    if verbose:
        for run in runs:
            how = "all" if run["exhaustive"] else "random"
            lines.append(f"    {run['scenario']:40s} {run['offset']:6.1f} ps  {run['edge']:36s} "
                         f"{len(run['elements']):3d} elements {run['lanes']:5d} trials ({how:6s}) "
                         f"starts {run['accesses']:5d} mixes {run['mixed']:5d} repeats {run['repeated']:4d} "
                         f"recovery {run['recovery']:3d}  changes {run['moves']}")
    return lines


def passed(result):
    if "error" in result:
        return False
    return all(tally.failures == 0 and tally.edges > 0 and tally.accesses > 0 for tally in result["groups"].values())


def caught(result):
    """A bad input is caught when every run of the two main scenarios finds a mix."""
    if "error" in result or "main" not in result["groups"]:
        return False
    runs = result["groups"]["main"].runs
    scenario_runs = {(run["scenario"], run["offset"]) for run in runs}
    mixed_runs = {(run["scenario"], run["offset"]) for run in runs if run["mixed"]}
    return bool(scenario_runs) and mixed_runs == scenario_runs


def old_bridge():
    path = HERE / "ahb_bridge_request_with_load.sv"
    if not path.is_file():
        return None, f"{path} missing, old bridge not built"
    return path, None


def mutant_bridge(source):
    folder = BUILD / "mutant"
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(source).read_text()
    found = text.count(MUTANT_TEXT)
    if found != 1:
        return None, f"'{MUTANT_TEXT}' found {found} times in {source}, expected once"
    path = folder / "ahb_bridge.sv"
    path.write_text(text.replace(MUTANT_TEXT, MUTANT_REPLACEMENT))
    return path, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bridge", help="test this bridge file alone instead of rtl/ahb_bridge.sv and the self-test")
    parser.add_argument("--verbose", action="store_true", help="list every fault edge")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    started = time.time()

    # part name, bridge file, why it is missing, whether it must pass, build folder
    current = ROOT / "rtl" / "ahb_bridge.sv"
    if args.bridge:
        parts = [(f"bridge {args.bridge}", Path(args.bridge).resolve(), None, True, "given")]
    else:
        old, old_reason = old_bridge()
        mutant, mutant_reason = mutant_bridge(current)
        parts = [
            ("current bridge rtl/ahb_bridge.sv", current, None, True, "current"),
            ("self-test, bridge that raises the request with the load", old, old_reason, False, "old"),
            (f"self-test, '{MUTANT_TEXT}' made '{MUTANT_REPLACEMENT}'", mutant, mutant_reason, False, "mutant"),
        ]

    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        futures = {}
        for name, bridge, reason, _, folder in parts:
            if bridge is None:
                results[name] = {"error": reason}
            else:
                futures[pool.submit(check, str(bridge), BUILD / folder)] = name
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                results[futures[future]] = {"error": f"worker failed: {error!r}"}

    ok = True
    for name, bridge, reason, must_pass, _ in parts:
        result = results[name]
        if must_pass:
            good = passed(result)
            verdict = "no mixed or repeated access, every recovery transfer completed" if good else "check fails"
        else:
            good = caught(result)
            verdict = "check fails, as it must" if good else "check misses the mix in some run of the main scenarios"
        if "error" in result:
            verdict = "check cannot run"
        ok &= good
        print(f"{'PASS' if good else 'FAIL'} {name}: {verdict}")
        for line in describe(result, args.verbose):
            print(line)
    print(f"RESULT {'PASS' if ok else 'FAIL'} ({time.time() - started:.1f} s)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
