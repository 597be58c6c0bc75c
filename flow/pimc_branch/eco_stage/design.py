#!/usr/bin/env python3
"""The design files of both levels for the patched copy of the sources."""
import argparse
import json
import os
import pathlib

# twelve runs at most: the frozen runs that reach the changed registers, then the leak runs
RUNS = [
    "+test=workload",
    "+test=regs_access +seed=2",
    "+test=core_reset +seed=3",
    "+test=fabric_reset +seed=4",
    "+test=leak_regs +seed=3",
    "+test=leak_decay +seed=4",
    "+test=leak_workload_8",
    "+test=leak_events +start_offset=1",
    "+test=leak_timing +event_land=1 +seed=2",
    "+test=leak_timing_late +event_land=-6 +seed=5",
    "+test=leak_core_reset +case=workload +samples=800 +seed=6",
    "+test=leak_fabric_reset +case=leak_workload_8 +samples=800 +seed=9",
]

PATCHED = ("rtl", "tb", "tests", "model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True, help="folder of the design files")
    arguments = parser.parse_args()

    root = pathlib.Path(os.path.abspath(arguments.root))
    source = pathlib.Path(os.path.abspath(arguments.source))

    # inside the project the copy is named from its root, as signoff reads every path
    base = os.path.relpath(source, root) if source.is_relative_to(root) else str(source)

    def moved(path):
        if path.split("/", 1)[0] in PATCHED:
            moved_path = f"{base}/{path}"
            if not (root / moved_path).exists():
                raise SystemExit(f"design: {moved_path} is missing from the patched copy")
            return moved_path
        return path

    runs = (source / "tb" / "runs.txt").read_text().split("\n")
    missing = [run for run in RUNS if run not in runs]
    if missing:
        raise SystemExit(f"design: runs missing from the patched tb/runs.txt: {missing}")

    # both levels run the same bench, on the patched copy
    for level in ("pimc_branch", "pimc_top"):
        design = json.loads((root / "designs" / f"{level}.json").read_text())
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench[key]]
        # the bench runs from the project's root, so the patched copy's cases are named by +cases
        bench["plusargs"] = [f"{run} +cases={base}/tests/cases" for run in RUNS]
        design["model"] = moved(design["model"])
        (pathlib.Path(arguments.out) / f"{level}.json").write_text(json.dumps(design, indent=2) + "\n")

    # the frozen bench, unchanged, on the patched RTL and its netlists
    design = json.loads((root / "designs" / "pimc_branch.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    (pathlib.Path(arguments.out) / "pimc_branch_frozen_bench.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
