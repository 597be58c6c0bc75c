#!/usr/bin/env python3
"""Runs the unit test on single-edit copies of rtl/, each of which must fail."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
OUT = ROOT / "build" / "unit_branch" / "mutants"

MUTANTS = [
    ("rounding", "fir_engine.sv", "ROUND = 22'd8192", "ROUND = 22'd8191", "edge_taps3"),
    ("est_phase", "frame_ctrl.sv", "phase_six = (phase == 4'd6)", "phase_six = (phase == 4'd7)", "d4_taps3"),
    ("read_index", "hist_mem.sv", "(wptr + read_offset)", "(wptr + read_offset + 8'd1)", "d4_taps3"),
    ("zero_rule", "hist_mem.sv", "+ 10'd3 < {1'b0, delay}", "+ 10'd2 < {1'b0, delay}", "d256_taps3"),
    ("fill_limit", "hist_mem.sv", "fill != 9'd511", "fill != 9'd300", "d256_taps3"),
    ("collision", "hist_mem.sv", "assign write = write_pending & ~read;", "assign write = write_pending;", "gaps_taps3"),
    ("bank_take", "weight_bank.sv", "load = phase_one & (", "load = (", "d4_taps3"),
    ("clear_bank", "weight_bank.sv", "if (rst | zero_pending) begin", "if (rst) begin", "d4_taps3"),
    ("snap_fill", "frame_ctrl.sv", "{1'b0, fill} >= {1'b0, delay}", "{1'b0, fill} > {1'b0, delay}", "edge_taps3"),
    ("snap_count", "frame_ctrl.sv", "frame_count == 3'd7", "frame_count == 3'd6", "d4_taps3"),
    ("err_frame", "frame_ctrl.sv", "err_frames == 2'd2", "err_frames == 2'd1", "d4_taps3"),
    ("imag_sign", "fir_engine.sv", "half_sum[3][1] << 8, half_carry[3][1] << 8, 35'd0);",
     "half_sum[3][1] << 8, half_carry[3][1] << 8, 35'd1);", "d4_taps2"),
    ("booth_two", "fir_engine.sv", "(~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit])",
     "(~bits[2*digit+2] & bits[2*digit+1] & ~bits[2*digit])", "products"),
    ("booth_offset", "fir_engine.sv", "(35'd85 << 18)", "(35'd84 << 18)", "products"),
    ("carry", "fir_engine.sv", "re_acc_carry <= re_low_total[21:20];", "re_acc_carry <= 2'd0;", "d256_taps4"),
    ("top_carry", "fir_engine.sv", "re_top_carry + 15'(re_low[20])", "re_top_carry", "d4_taps3"),
    ("est_saturate", "fir_engine.sv", "sum[39:29] == {11{sum[39]}}", "sum[39:30] == {10{sum[39]}}", "edge_taps4"),
    ("clean_saturate", "canceller.sv", "value[16] == value[15]", "1'b1", "d4_taps3"),
    ("delay_clamp", "branch_regs.sv", "delay_value = 9'd256;", "delay_value = 9'd255;", "gaps_taps3"),
    ("forget_clamp", "branch_regs.sv", "forget_value = 4'd8;", "forget_value = 4'd9;", "d4_taps3"),
    ("rdata_hold", "branch_regs.sv", "cfg_rdata <= 32'd0;\n    end\n  end", "cfg_rdata <= cfg_rdata;\n    end\n  end", "d4_taps3"),
    ("weight_q", "branch_regs.sv", "address[0] ? weight[17:0] : weight[35:18]",
     "address[0] ? weight[35:18] : weight[17:0]", "d4_taps3"),
]


def main():
    missed = 0
    for name, file, old, new, case in MUTANTS:
        tree = OUT / name
        if tree.exists():
            shutil.rmtree(tree)
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        path = tree / "rtl" / file
        text = path.read_text()
        if text.count(old) != 1:
            print(f"MISS {name}: substitution does not match {file} exactly once")
            missed += 1
            continue
        path.write_text(text.replace(old, new))
        result = subprocess.run(
            [sys.executable, str(HERE / "run_branch.py"), case, "--rtl", str(tree), "--out", str(tree / "build")],
            capture_output=True, text=True, timeout=1200)
        (tree / "run.log").write_text(result.stdout + result.stderr)
        failing = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("MISS")]
        if result.returncode == 0:
            print(f"MISS {name}: unit test passed the mutant")
            missed += 1
        else:
            print(f"caught {name} ({case}): {failing[0][:110] if failing else result.stdout.splitlines()[-1]}")
    print(f"{len(MUTANTS) - missed} of {len(MUTANTS)} mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
