#!/usr/bin/env python3
"""Build and run the spine unit tests in Verilator, with a stand-in for pimc_branch."""

import argparse
import concurrent.futures
import os
import re
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "unit_spine"

SPINE_RTL = ["pimc_top", "basis_gen", "complex_mult", "real_mult", "carry_save_tree", "stream_pipe", "port_capture", "ahb_bridge", "cfg_bus", "cfg_stage",
             "top_regs", "reset_ctrl", "sample_accept", "sync_2ff", "clk_gate"]

CORE_PERIOD_PS = 904.2
FABRIC_PERIOD_PS = 2034.5

# The stand-in and the cell model live only in the build folder, never next to the RTL.
ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

BRANCH_STAND_IN = """\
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
  // third reset stage, pins registered, clean = rx three cycles later, 64 plain registers
  logic         reset;
  logic         rx_valid_q;
  logic [31:0]  rx_data_q;
  logic         sub_valid;
  logic [31:0]  sub_data;
  logic         cfg_sel_q;
  logic         cfg_write_q;
  logic [5:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [31:0]  regs [64];

  always_ff @(posedge core_clk) reset <= ~core_rst_n;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
      sub_valid <= 1'b0;
      clean_valid <= 1'b0;
      cfg_sel_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_rdata <= 32'd0;
      for (int i = 0; i < 64; i++) regs[i] <= 32'd0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_data_q <= rx_data;
      sub_valid <= rx_valid_q;
      sub_data <= rx_data_q;
      clean_valid <= sub_valid;
      clean_data <= sub_data;
      cfg_sel_q <= cfg_sel;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      if (cfg_sel_q && cfg_write_q) regs[cfg_addr_q] <= cfg_wdata_q;
      cfg_rdata <= (cfg_sel_q && !cfg_write_q) ? regs[cfg_addr_q] : 32'd0;
    end
  end

  assign scan_out = scan_in;

  logic unused;
  assign unused = scan_en ^ (^basis_data) ^ basis_valid;
endmodule
"""

# test name, fabric clock offsets in ps
TESTS = [
    ("ahb", [0, 300]),
    ("basis", [0]),
    ("accept", [0]),
    ("set_clear", [0, 500]),
    ("reset", [0]),
    ("clean_and", [0]),
    ("scan", [0]),
    ("latency", [0, 57, 113, 170, 226, 283, 340, 396, 453, 509, 566, 622, 679, 735, 792, 848]),
    ("fabric_reset", [0, 113, 226, 339, 452, 565, 678, 791]),
    ("core_reset", [0, 150, 300, 450, 600, 750]),
]

# each mutant must make its test fail
MUTANTS = [
    ("round_constant", "basis_gen.sv", "(34'd1 << frame_shift) >> 1", "(34'd1 << frame_shift) >> 2", "basis"),
    ("conjugate", "basis_gen.sv", ".CONJ (1'b1)", ".CONJ (1'b0)", "basis"),
    ("holdoff", "sample_accept.sv", "tx_holdoff <= 4'd8;", "tx_holdoff <= 4'd7;", "accept"),
    ("set_priority", "top_regs.sv", "(status & ~status_clear) | status_set", "(status | status_set) & ~status_clear",
     "set_clear"),
    ("hold_reset", "ahb_bridge.sv", "    if (hold_load) begin\n      hold_addr",
     "    if (fabric_reset) begin\n      hold_addr <= '0;\n      hold_write <= 1'b0;\n      hold_wdata <= '0;\n"
     "    end else if (hold_load) begin\n      hold_addr", "fabric_reset"),
    ("read_word_reset", "ahb_bridge.sv", "    if (rdata_load) begin\n      rdata_hold",
     "    if (core_reset) begin\n      rdata_hold <= '0;\n    end else if (rdata_load) begin\n      rdata_hold",
     "core_reset"),
    ("request_order", "ahb_bridge.sv", "      end else if (~req & ~ack_seen) begin\n        req <= 1'b1;",
     "      end else if (~req) begin\n        req <= 1'b1;", "ahb"),
    ("stale_request", "ahb_bridge.sv", "closing <= 1'b1;\n      ack <= 1'b0;", "closing <= 1'b0;\n      ack <= 1'b0;",
     "core_reset"),
    ("reset_depth", "reset_ctrl.sv", "local_rst_n <= spine_rst_n;", "local_rst_n <= first_rst_n;", "reset"),
]


def write_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ICGx1_ASAP7_75t_R.sv").write_text(ICG_MODEL)
    (folder / "pimc_branch.sv").write_text(BRANCH_STAND_IN)


def build(rtl, obj, models, log):
    sources = [str(rtl / f"{name}.sv") for name in SPINE_RTL]
    sources += [str(models / "ICGx1_ASAP7_75t_R.sv"), str(models / "pimc_branch.sv"), str(HERE / "spine_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "spine_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ps/1fs", "--unroll-count", "1",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", str(obj), "-o", "spine_tb"] + sources
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=obj.parent)
    if result.returncode != 0:
        sys.exit(f"verilator build failed, see {log}")
    return obj / "spine_tb"


def branch_taps():
    """Default TAPS of the real partition, which CONFIG must report."""
    text = (ROOT / "rtl" / "pimc_branch.sv").read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", text)
    if not match:
        sys.exit("run_spine: no TAPS default found in rtl/pimc_branch.sv")
    return int(match.group(1))


def run_one(binary, test, offset, vectors, log, timeout=900):
    command = [str(binary), f"+test={test}", f"+offset={offset}", f"+vectors={vectors}", f"+seed={offset + 7}",
               f"+taps={branch_taps()}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "FAIL time-out of the simulator process\n"
    Path(log).write_text(output)
    passed = re.search(rf"^PASS {re.escape(test)} checks=(\d+)", output, re.M) is not None
    failed = re.search(r"^(FAIL|ERROR)", output, re.M) is not None
    return passed and not failed, output


def summarize_latency(outputs):
    writes = []
    write_ps = []
    reads = []
    for output in outputs:
        for match in re.finditer(r"^LAT write cycles=(\d+) ps=([\d.]+)", output, re.M):
            writes.append(int(match.group(1)))
            write_ps.append(float(match.group(2)))
        for match in re.finditer(r"^LAT read ps=([\d.]+) fabric_cycles=(\d+)", output, re.M):
            reads.append((float(match.group(1)), int(match.group(2))))
    behind = [int(m.group(1)) for output in outputs
              for m in re.finditer(r"^LAT behind ps=[\d.]+ fabric_cycles=(\d+)", output, re.M)]
    if not writes or not reads or not behind:
        return None
    read_ps = [r[0] for r in reads]
    read_fabric = [r[1] for r in reads]
    return {
        "write_samples": len(writes),
        "write_cycles": (min(writes), max(writes)),
        "write_ns": (min(write_ps) / 1000, max(write_ps) / 1000),
        "read_samples": len(reads),
        "read_ns": (min(read_ps) / 1000, max(read_ps) / 1000),
        "read_core_cycles": (min(read_ps) / CORE_PERIOD_PS, max(read_ps) / CORE_PERIOD_PS),
        "read_fabric_cycles": (min(read_fabric), max(read_fabric)),
        "read_data_core_cycles": ((min(read_ps) - FABRIC_PERIOD_PS) / CORE_PERIOD_PS,
                                  (max(read_ps) - FABRIC_PERIOD_PS) / CORE_PERIOD_PS),
        "write_histogram": {c: writes.count(c) for c in sorted(set(writes))},
        "read_fabric_histogram": {c: read_fabric.count(c) for c in sorted(set(read_fabric))},
        "read_mean_ns": statistics.mean(read_ps) / 1000,
        "read_behind_write_fabric_cycles": {c: behind.count(c) for c in sorted(set(behind))},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="run only these tests")
    parser.add_argument("--no-mutants", action="store_true")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    models = BUILD / "models"
    write_models(models)

    vectors = BUILD / "basis_vectors.hex"
    bad_vectors = BUILD / "basis_vectors_corrupt.hex"
    subprocess.run([sys.executable, str(HERE / "basis_ref.py"), str(vectors)], check=True)
    subprocess.run([sys.executable, str(HERE / "basis_ref.py"), str(bad_vectors), "--corrupt", "200"], check=True,
                   stdout=subprocess.DEVNULL)

    binary = build(ROOT / "rtl", BUILD / "obj", models, BUILD / "build.log")
    logs = BUILD / "logs"
    if logs.exists():
        shutil.rmtree(logs)
    logs.mkdir()

    jobs = []
    for test, offsets in TESTS:
        if args.only and test not in args.only:
            continue
        for offset in offsets:
            jobs.append((test, offset))

    results = {}
    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, binary, test, offset, vectors, logs / f"{test}_{offset}.log"): (test, offset)
                   for test, offset in jobs}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            results[key], outputs[key] = future.result()

    failures = 0
    print("test            runs  pass")
    for test, offsets in TESTS:
        keys = [(test, o) for o in offsets if (test, o) in results]
        if not keys:
            continue
        passed = sum(results[k] for k in keys)
        failures += len(keys) - passed
        print(f"{test:15s} {len(keys):4d}  {passed:4d}")
        for key in keys:
            if not results[key]:
                print(f"  FAIL offset {key[1]} ps, log {logs / f'{key[0]}_{key[1]}.log'}")

    for key, output in outputs.items():
        if key[0] == "core_reset":
            match = re.search(r"^INFO core reset: .*$", output, re.M)
            if match:
                print(f"  offset {key[1]}: {match.group(0)[5:]}")

    latency = summarize_latency([o for k, o in outputs.items() if k[0] == "latency"])
    if latency:
        print("latency")
        for name, value in latency.items():
            print(f"  {name}: {value}")

    # negative checks: each must fail
    negatives = 0
    if not args.only:
        ok, _ = run_one(binary, "basis", 0, bad_vectors, logs / "negative_corrupt_vector.log")
        print(f"negative corrupt_vector: {'caught' if not ok else 'MISSED'}")
        negatives += 0 if not ok else 1
    if not args.no_mutants and not args.only:
        for name, file_name, old, new, test in MUTANTS:
            rtl = BUILD / "mutants" / name
            if rtl.exists():
                shutil.rmtree(rtl)
            shutil.copytree(ROOT / "rtl", rtl, ignore=shutil.ignore_patterns("macros"))
            text = (rtl / file_name).read_text()
            if old not in text:
                print(f"negative {name}: pattern not found")
                negatives += 1
                continue
            (rtl / file_name).write_text(text.replace(old, new, 1))
            mutant_binary = build(rtl, BUILD / "mutants" / f"{name}_obj", models, BUILD / "mutants" / f"{name}.log")
            ok, _ = run_one(mutant_binary, test, 0, vectors, logs / f"negative_{name}.log")
            shutil.rmtree(BUILD / "mutants" / f"{name}_obj", ignore_errors=True)
            print(f"negative {name}: {'caught' if not ok else 'MISSED'}")
            negatives += 0 if not ok else 1

    total = failures + negatives
    print("RESULT", "PASS" if total == 0 else f"FAIL ({failures} failing runs, {negatives} missed negatives)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
