#!/usr/bin/env python3
"""Lint and per-unit yosys cell count of pimc_branch, adapt_engine left out."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "unit_branch" / "static"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBS = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

UNITS = ["u_frame", "u_hist", "u_regressor", "u_weights", "u_fir", "u_canceller", "u_regs"]
RTL = [
    "rtl/clk_gate.sv", "rtl/sram_256x64.sv", "rtl/frame_ctrl.sv", "rtl/hist_mem.sv",
    "rtl/regressor.sv", "rtl/weight_bank.sv", "rtl/fir_engine.sv", "rtl/canceller.sv",
    "rtl/branch_regs.sv", "rtl/pimc_branch.sv",
]
LINT_ALLOWED = [
    r"Signal is not used: 'scan_in'",
    r"Bits of signal are not used: 'wdata'\[31:15\]",
    r"Bits of function variable are not used: 'sum'\[13:0\]",
]

STUB = """\
module adapt_engine #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 clear,
  input  logic                 snap_take,
  input  logic [TAPS*128-1:0]  snap_taps,
  input  logic                 err_take,
  input  logic [33:0]          err,
  input  logic [3:0]           forget_shift,
  input  logic [3:0]           mu_shift,
  input  logic [14:0]          delta,
  output logic                 w_done,
  output logic [TAPS*4*36-1:0] w_acc,
  output logic [15:0]          updates
);
  assign w_done = 1'b0;
  assign w_acc = '0;
  assign updates = '0;
endmodule
"""

ICG_MODEL = ROOT / "tests" / "unit" / "branch" / "ICGx1_ASAP7_75t_R.sv"


def lint(taps, tree):
    command = ["verilator", "--lint-only", "-Wall", f"-GTAPS={taps}", "--top-module", "pimc_branch",
               "rtl/macros/fakeram_256x64.v", str(ICG_MODEL), str(OUT / "adapt_engine.sv")] + RTL
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    if result.returncode != 0 and not (result.stdout + result.stderr).strip():
        return [f"verilator exited with {result.returncode}"]
    problems = []
    for line in (result.stdout + result.stderr).splitlines():
        if not line.startswith("%"):
            continue
        if "adapt_engine.sv" in line or line.startswith("%Error: Exiting due to"):
            continue
        if any(re.search(pattern, line) for pattern in LINT_ALLOWED):
            continue
        problems.append(line)
    return problems


def unpack_libs():
    folder = OUT / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for group in ["SIMPLE", "AO", "OA", "INVBUF"]:
        source = LIBS / f"asap7sc7p5t_{group}_RVT_SS_nldm_211120.lib.gz"
        if not source.exists():
            source = next(LIBS.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib.gz"))
        target = folder / source.name[:-3]
        if not target.exists():
            target.write_bytes(gzip.decompress(source.read_bytes()))
        names.append(target)
    return names


def yosys(taps, mapped, tree):
    seq = LIBS / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    lines = [
        f"read_liberty -lib {seq}",
        f"read_liberty -lib {LIBS / 'fakeram_256x64.lib'}",
        f"read_slang -GTAPS={taps} --top pimc_branch --keep-hierarchy --blackboxed-module adapt_engine "
        + " ".join(RTL + [str(OUT / "adapt_engine.sv")]),
        "hierarchy -top pimc_branch",
    ]
    if mapped:
        comb = unpack_libs()
        lines += [
            "synth -top pimc_branch -booth",
            "dfflegalize -cell $_DFF_P_ 01",
            f"dfflibmap -liberty {seq}",
            "abc -D 904 " + " ".join(f"-liberty {lib}" for lib in comb),
            "opt_clean",
        ]
    else:
        lines += ["synth -top pimc_branch"]
    tag = f"taps{taps}_{'asap7' if mapped else 'generic'}"
    stat_file = OUT / f"{tag}.json"
    lines += [f"tee -q -o {stat_file} stat -json"]
    script = OUT / f"{tag}.ys"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(OUT / f"{tag}.log"), str(script)],
                            cwd=tree, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed for {tag}, see {OUT / (tag + '.log')}")
    return json.loads(stat_file.read_text())


def per_unit(stat):
    modules = stat["modules"]
    top = next(m for m in modules if m.strip("\\") == "pimc_branch")
    counts = {}
    for unit in UNITS:
        head = [m for m in modules if m.endswith(f"pimc_branch.{unit}")]
        if len(head) != 1:
            raise RuntimeError(f"unit {unit} not found in the yosys statistics")
        total = modules[head[0]]["num_cells"]
        for member in modules:
            if f"pimc_branch.{unit}." in member:
                total += modules[member]["num_cells"]
        counts[unit] = total
    counts["top"] = modules[top]["num_cells"]
    blackboxes = {}
    for module in modules.values():
        for cell, number in module.get("num_cells_by_type", {}).items():
            if cell.strip("\\") in ("adapt_engine", "fakeram_256x64", "ICGx1_ASAP7_75t_R"):
                name = cell.strip("\\")
                blackboxes[name] = blackboxes.get(name, 0) + number
    return counts, blackboxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="*", default=[3])
    parser.add_argument("--no-map", action="store_true", help="generic cells only")
    parser.add_argument("--rtl", default=str(ROOT), help="tree holding rtl/")
    args = parser.parse_args()
    tree = Path(args.rtl)

    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "adapt_engine.sv").write_text(STUB)
    failed = False

    for taps in (2, 3, 4):
        problems = lint(taps, tree)
        print(f"{'PASS' if not problems else 'FAIL'} lint TAPS={taps}")
        for line in problems:
            print(f"    {line}")
        failed |= bool(problems)

    for taps in args.taps:
        for mapped in ([False] if args.no_map else [False, True]):
            try:
                counts, blackboxes = per_unit(yosys(taps, mapped, tree))
            except Exception as error:
                print(f"FAIL cell count TAPS={taps}: {error}")
                failed = True
                continue
            kind = "ASAP7 SS mapped" if mapped else "generic"
            total = sum(counts.values())
            print(f"cells TAPS={taps} {kind}: total {total}")
            for unit, number in counts.items():
                print(f"    {unit:12s} {number:7d}")
            print("    instances  " + ", ".join(f"{k.strip(chr(92))} {v}" for k, v in sorted(blackboxes.items())))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
