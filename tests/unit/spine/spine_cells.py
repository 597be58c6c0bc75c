#!/usr/bin/env python3
"""Cell count of the spine in ASAP7 cells, per unit, with pimc_branch as a black box."""

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
OUT = ROOT / "build" / "unit_spine" / "cells"

UNITS = ["pimc_top", "basis_gen", "complex_mult", "real_mult", "carry_save_tree", "stream_pipe", "port_capture", "ahb_bridge", "cfg_bus", "cfg_stage", "top_regs", "reset_ctrl",
         "sample_accept", "sync_2ff", "clk_gate"]
LIBRARIES = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
# as in the platform configuration
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]

BLACKBOX = """\
(* blackbox *)
module pimc_branch #(
  parameter int TAPS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         basis_valid,
  input  logic [127:0] basis_data,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  output logic         clean_valid,
  output logic [31:0]  clean_data,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);
endmodule
"""


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = []
    for name in LIBRARIES:
        source = lib_dir / name
        if not source.exists():
            sys.exit(f"spine_cells: missing {source}")
        target = OUT / name.replace(".gz", "")
        if not target.exists():
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as handle:
                target.write_bytes(handle.read())
        libs.append(target)
    (OUT / "pimc_branch_blackbox.sv").write_text(BLACKBOX)

    sources = " ".join(str(ROOT / "rtl" / f"{unit}.sv") for unit in UNITS)
    liberty_args = " ".join(f"-liberty {lib}" for lib in libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    seq = [lib for lib in libs if "SEQ" in lib.name][0]
    # full adders mapped to FA and HA cells, as the platform's synthesis does
    adders = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "yoSys" / "cells_adders_R.v"
    if not adders.exists():
        sys.exit(f"spine_cells: missing {adders}")
    script = f"""\
{chr(10).join(f'read_liberty -lib {lib}' for lib in libs)}
read_slang --keep-hierarchy --top pimc_top {sources} {OUT / 'pimc_branch_blackbox.sv'}
hierarchy -top pimc_top
synth -top pimc_top
extract_fa
techmap -map {adders}
techmap
opt -fast -purge
dfflibmap -liberty {seq} {dont_use}
abc {liberty_args} {dont_use}
opt_clean -purge
tee -o {OUT / 'stat_hier.txt'} stat {liberty_args}
flatten
opt -full
opt_clean -purge
tee -o {OUT / 'stat_flat.txt'} stat {liberty_args}
"""
    (OUT / "spine_cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(OUT / "spine_cells.log"), "-s", str(OUT / "spine_cells.ys")],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        sys.exit(f"spine_cells: yosys failed, see {OUT / 'spine_cells.log'}")

    blocks = parse_stat((OUT / "stat_hier.txt").read_text())
    flat = parse_stat((OUT / "stat_flat.txt").read_text())
    if "pimc_top" not in blocks or "pimc_top" not in flat:
        sys.exit("spine_cells: no statistics parsed")

    def total(name):
        cells, flops, area, gates = blocks[name]["cells"], blocks[name]["flops"], blocks[name]["area"], blocks[name]["gates"]
        for sub, count in blocks[name]["subs"].items():
            sub_cells, sub_flops, sub_area, sub_gates = total(sub)
            cells += count * sub_cells
            flops += count * sub_flops
            area += count * sub_area
            gates += count * sub_gates
        return cells, flops, area, gates

    # one row per instance below the top, cells include the instance's own submodules
    print(f"{'instance':34s} {'cells':>7s} {'flops':>6s} {'ICGs':>5s} {'area um2':>9s}")
    for sub in blocks["pimc_top"]["subs"]:
        cells, flops, area, gates = total(sub)
        print(f"{sub.split('$', 1)[-1].replace('pimc_top.', ''):34s} {cells:7d} {flops:6d} {gates:5d} {area:9.1f}")
    for sub in blocks["basis_gen$pimc_top.u_basis"]["subs"]:
        if sub.startswith("complex_mult"):
            cells, flops, area, gates = total(sub)
            print(f"{'  ' + sub.split('$', 1)[-1].replace('pimc_top.', ''):34s} {cells:7d} {flops:6d} {gates:5d} {area:9.1f}")
    own = blocks["pimc_top"]
    print(f"{'pimc_top glue':34s} {own['cells']:7d} {own['flops']:6d} {own['gates']:5d} {own['area']:9.1f}")
    cells, flops, area, gates = total("pimc_top")
    print(f"{'spine, hierarchical':34s} {cells:7d} {flops:6d} {gates:5d} {area:9.1f}")
    top = flat["pimc_top"]
    print(f"{'spine, flattened':34s} {top['cells']:7d} {top['flops']:6d} {top['gates']:5d} {top['area']:9.1f}")
    print("pimc_branch instances are black boxes and not counted")


def parse_stat(text):
    blocks = {}
    parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    names = [parts[i].strip().lstrip("\\") for i in range(1, len(parts), 2)]
    for name, body in zip(names, parts[2::2]):
        if name == "design hierarchy":
            continue
        entry = {"cells": 0, "flops": 0, "gates": 0, "area": 0.0, "subs": {}}
        for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", body, re.M):
            count, area, kind = int(match.group(1)), match.group(2), match.group(3)
            if kind in ("cells", "submodules", "wires", "bits", "ports") or kind.endswith("bits"):
                continue
            if kind in names:
                entry["subs"][kind] = entry["subs"].get(kind, 0) + count
                continue
            if kind == "pimc_branch":
                continue
            entry["cells"] += count
            entry["area"] += float(area) if area != "-" else 0.0
            if "DFF" in kind or "DHL" in kind or "DLL" in kind:
                entry["flops"] += count
            if kind.startswith("ICG"):
                entry["gates"] += count
        blocks[name] = entry
    return blocks


if __name__ == "__main__":
    main()
