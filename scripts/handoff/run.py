#!/usr/bin/env python3
"""Hand-off views of the frozen and the ECO design at both levels."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build"
RESULTS = BUILD / "flow" / "results" / "asap7"
ECO_RESULTS = BUILD / "eco" / "flow" / "results" / "asap7"
SESSION = HERE / "views.tcl"
LIBS_MAKE = HERE / "libs.mk"

CORNERS = ("SS", "TT", "FF")
FLOW_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
SESSION_TIMEOUT_S = 3600

# design: level: (flow results, sign-off folder)
SOURCES = {
    "frozen": {
        "pimc_branch": (RESULTS / "pimc_branch" / "repair", BUILD / "signoff" / "pimc_branch"),
        "pimc_top": (RESULTS / "pimc_top" / "base", BUILD / "signoff" / "pimc_top"),
    },
    "eco": {
        "pimc_branch": (ECO_RESULTS / "pimc_branch" / "eco", BUILD / "signoff" / "pimc_branch_eco"),
        "pimc_top": (RESULTS / "pimc_top" / "eco", BUILD / "signoff" / "pimc_top_eco"),
    },
}
SDC = {"pimc_branch": ROOT / "constraints" / "pimc_branch.sdc", "pimc_top": ROOT / "constraints" / "pimc_top.sdc"}


class Failed(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failed(f"missing input {path}")
    return Path(path)


def liberty_lists():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise Failed("FLOW_HOME is not set")
    result = subprocess.run(["make", "-s", "-f", str(LIBS_MAKE), "print"], capture_output=True, text=True,
                            timeout=120, env={**os.environ, "FLOW_HOME": flow})
    if result.returncode != 0:
        raise Failed(f"{LIBS_MAKE.name}: make failed: {result.stderr.strip()[-500:]}")
    lists = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] not in CORNERS:
            raise Failed(f"{LIBS_MAKE.name}: unparsed line {line!r}")
        lists[words[0]] = [need(lib) for lib in words[1:]]
    if set(lists) != set(CORNERS):
        raise Failed(f"{LIBS_MAKE.name}: corners {sorted(lists)}, expected {list(CORNERS)}")
    sram = need(Path(flow) / "platforms" / "asap7" / "lib" / "NLDM" / "fakeram_256x64.lib")
    return {corner: files + [sram] for corner, files in lists.items()}


def session(level, corner, task, odb, spef, libs, out):
    log = out / "logs" / f"{level}_{task}_{corner}.log"
    env = {**os.environ, "HANDOFF_CORNER": corner, "HANDOFF_TASK": task, "HANDOFF_DESIGN": level,
           "HANDOFF_OUT": str(out / level), "HANDOFF_ODB": str(odb), "HANDOFF_SPEF": str(spef),
           "HANDOFF_LIBS": " ".join(str(lib) for lib in libs), "HANDOFF_SDC": str(SDC[level])}
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", str(SESSION)],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failed(f"{level} {task} {corner}: timed out, see {log}")
    if result.returncode != 0:
        raise Failed(f"{level} {task} {corner}: openroad exited with {result.returncode}, see {log}")
    text = log.read_text(errors="replace")
    if "[ERROR" in text:
        raise Failed(f"{level} {task} {corner}: error in {log}")


def build_design(design, out, libs, parallel):
    """Copies the layout, netlist and parasitics, and writes the models and SDC; returns the file list."""
    (out / "logs").mkdir(parents=True, exist_ok=True)
    written = []
    jobs = []
    for level, (results, signoff) in SOURCES[design].items():
        folder = out / level
        folder.mkdir(parents=True, exist_ok=True)
        odb = need(results / "6_final.odb")
        copies = {results / "6_final.gds": f"{level}.gds", results / "6_final.v": f"{level}.v"}
        for corner in CORNERS:
            copies[signoff / "parasitics" / f"{corner}.spef"] = f"{level}_{corner}.spef"
        if level == "pimc_branch":
            # the partition's models and abstract are those that its top was built and signed off with
            copies[results / "pimc_branch.lef"] = "pimc_branch.lef"
            for corner in CORNERS:
                copies[results / f"pimc_branch_{FLOW_CORNER[corner]}.lib"] = f"pimc_branch_{corner}.lib"
        for source, name in copies.items():
            shutil.copyfile(need(source), folder / name)
            written.append((folder / name, source))
        for corner in CORNERS:
            corner_libs = list(libs[corner])
            if level == "pimc_top":
                branch = SOURCES[design]["pimc_branch"][0]
                corner_libs.append(need(branch / f"pimc_branch_{FLOW_CORNER[corner]}.lib"))
            tasks = list(MODES) + (["model"] if level == "pimc_top" else [])
            for task in tasks:
                jobs.append((level, corner, task, odb, folder / f"{level}_{corner}.spef", corner_libs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = [pool.submit(session, *job, out) for job in jobs]
        errors = [str(future.exception()) for future in futures if future.exception()]
    if errors:
        raise Failed("; ".join(errors))
    for level in SOURCES[design]:
        folder = out / level
        expected = [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
        if level == "pimc_top":
            expected += [f"pimc_top_{corner}.lib" for corner in CORNERS] + ["pimc_top.lef"]
        for name in expected:
            path = need(folder / name)
            if path.stat().st_size == 0:
                raise Failed(f"empty output {path}")
            written.append((path, SESSION))
    return written


def write_manifest(out, design, written):
    lines = [f"# hand-off views of the {design} design, written by scripts/handoff/run.py", "# file  source"]
    for path, source in sorted(written, key=lambda item: str(item[0])):
        lines.append(f"{path.relative_to(out)}  {Path(source).relative_to(ROOT) if str(source).startswith(str(ROOT)) else source}")
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")


def self_test(out):
    """Runs the frozen design's collection against an empty build folder: it must fail on the first input."""
    saved = dict(SOURCES["frozen"])
    try:
        SOURCES["frozen"] = {level: (out / "no_results", out / "no_signoff") for level in saved}
        try:
            build_design("frozen", out / "self_test", {corner: [] for corner in CORNERS}, 1)
        except Failed as error:
            if "missing input" not in str(error):
                raise Failed(f"self-test: unexpected failure {error}")
            print(f"self-test: missing inputs fail as expected ({error})")
            return
        raise Failed("self-test: a missing database did not fail")
    finally:
        SOURCES["frozen"] = saved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(BUILD / "handoff"))
    parser.add_argument("--designs", nargs="+", default=["frozen"], choices=sorted(SOURCES))
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out = Path(args.out)
    try:
        if args.self_test:
            self_test(out)
            return 0
        libs = liberty_lists()
        for design in args.designs:
            folder = out / design
            if folder.exists():
                shutil.rmtree(folder)
            written = build_design(design, folder, libs, args.parallel)
            write_manifest(folder, design, written)
            print(f"handoff: {design}: {len(written)} files in {folder}, listed in {folder / 'MANIFEST'}")
    except Failed as error:
        print(f"handoff: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
