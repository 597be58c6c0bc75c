#!/usr/bin/env python3
"""Verilator unit test of pimc_branch against branch_model, with an adaptation stub."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True

import branch_model  # noqa: E402

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_branch"
RESET_CYCLES = 8
STIM_WIDTH = 780

RTL = [
    "rtl/clk_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/macros/fakeram_256x64.v",
    "rtl/frame_ctrl.sv",
    "rtl/hist_mem.sv",
    "rtl/regressor.sv",
    "rtl/weight_bank.sv",
    "rtl/fir_engine.sv",
    "rtl/canceller.sv",
    "rtl/branch_regs.sv",
    "rtl/pimc_branch.sv",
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

  // weights and completion strobes come from the testbench
  assign w_done = tb_pimc_branch.stub_w_done;
  assign w_acc = tb_pimc_branch.stub_w_acc[TAPS*144-1:0];

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      updates <= 16'd0;
    end else if (w_done) begin
      updates <= updates + 16'd1;
    end
  end

endmodule
"""

TRACE_FIELDS = [
    "cycle", "clean_valid", "clean_data", "cfg_rdata", "frame_start", "read", "write",
    "address", "unwritten", "fill", "taps", "weights", "est", "error", "snap_take",
    "err_take", "clear", "adapt_en", "delay", "forget_shift", "mu_shift", "delta", "updates",
]


def random_word(rng, bits=16, extremes=0.05):
    if rng.random() < extremes:
        return rng.choice([-(1 << (bits - 1)), (1 << (bits - 1)) - 1])
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def random_basis(rng, extremes=0.05):
    word = 0
    for k in range(4):
        term_i = random_word(rng, extremes=extremes) & 0xFFFF
        term_q = random_word(rng, extremes=extremes) & 0xFFFF
        word |= ((term_i << 16) | term_q) << (32 * k)
    return word


def random_bank(rng, taps, magnitude):
    bank = 0
    for index in range(4 * taps):
        w_i = rng.randrange(-magnitude, magnitude)
        w_q = rng.randrange(-magnitude, magnitude)
        bank |= (((w_i & 0x3FFFF) << 18) | (w_q & 0x3FFFF)) << (36 * index)
    return bank


def choice_bank(rng, taps, values):
    bank = 0
    for index in range(4 * taps):
        w_i = rng.choice(values)
        w_q = rng.choice(values)
        bank |= (((w_i & 0x3FFFF) << 18) | (w_q & 0x3FFFF)) << (36 * index)
    return bank


class Stimulus:
    def __init__(self, length):
        self.cycles = [
            {"core_rst_n": 1, "rx_valid": 0, "rx_data": 0, "basis_valid": 0, "basis_data": 0,
             "cfg_sel": 0, "cfg_write": 0, "cfg_addr": 0, "cfg_wdata": 0, "w_done": 0, "w_acc": 0}
            for _ in range(length)
        ]
        for c in range(RESET_CYCLES):
            self.cycles[c]["core_rst_n"] = 0

    def access(self, cycle, addr, write=False, data=0):
        s = self.cycles[cycle]
        if s["cfg_sel"]:
            raise RuntimeError(f"two accesses in cycle {cycle}")
        s.update(cfg_sel=1, cfg_write=int(write), cfg_addr=addr, cfg_wdata=data & 0xFFFFFFFF)

    def free(self, cycle):
        return not self.cycles[cycle]["cfg_sel"]

    def weights(self, cycle, bank):
        self.cycles[cycle]["w_done"] = 1
        for c in range(cycle, len(self.cycles)):
            self.cycles[c]["w_acc"] = bank

    def write_hex(self, folder):
        lines = []
        for s in self.cycles:
            value = (s["core_rst_n"] | s["rx_valid"] << 1 | s["rx_data"] << 2 | s["basis_valid"] << 34
                     | s["basis_data"] << 35 | s["cfg_sel"] << 163 | s["cfg_write"] << 164
                     | s["cfg_addr"] << 165 | s["cfg_wdata"] << 171 | s["w_done"] << 203
                     | s["w_acc"] << 204)
            lines.append(f"{value:0{STIM_WIDTH // 4}x}")
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")
        (folder / "length.hex").write_text(f"{len(self.cycles):08x}\n")


def stream(stim, rng, first, frames, spacing, rx_only=0.0, tx_only=0.0, extremes=0.05):
    """Samples at the partition: rx at P, basis at P + 13. Returns the rx cycles."""
    cycle = first
    rx_cycles = []
    for _ in range(frames):
        if cycle + 14 >= len(stim.cycles):
            break
        kind = "both"
        roll = rng.random()
        if roll < rx_only:
            kind = "rx"
        elif roll < rx_only + tx_only:
            kind = "tx"
        if kind in ("both", "rx"):
            stim.cycles[cycle]["rx_valid"] = 1
            stim.cycles[cycle]["rx_data"] = ((random_word(rng) & 0xFFFF) << 16) | (random_word(rng) & 0xFFFF)
            rx_cycles.append(cycle)
        if kind in ("both", "tx"):
            stim.cycles[cycle + 13]["basis_valid"] = 1
            stim.cycles[cycle + 13]["basis_data"] = random_basis(rng, extremes)
        cycle += spacing(rng)
    return rx_cycles


def register_traffic(stim, rng, start, end, every, writes=True):
    """Random reads of the whole page, with occasional writes of the clamped fields."""
    cycle = start
    while cycle < end:
        if stim.free(cycle):
            if writes and rng.random() < 0.25:
                addr = rng.choice([2, 3, 5, 4, 0x20 + rng.randrange(32), rng.randrange(6, 32)])
                data = rng.choice([rng.randrange(1 << 32), rng.randrange(16), rng.randrange(1 << 16)])
                stim.access(cycle, addr, True, data)
            else:
                stim.access(cycle, rng.randrange(64))
        cycle += rng.randrange(1, every)


def case_stream(name, taps, seed, delay, frames, gaps, extra, extremes=0.05):
    rng = random.Random(seed)
    spacing = (lambda r: 9) if not gaps else (lambda r: r.choice([9, 9, 9, 10, 12, 13, 14, 15, 16, 20, 31]))
    length = 60 + frames * (9 if not gaps else 16) + 40
    stim = Stimulus(length)

    # configuration before the first sample
    stim.access(12, 1, True, delay)
    stim.access(14, 2, True, 0x0000_0305)
    stim.access(16, 3, True, 100)
    stim.access(18, 0, True, 1)
    for c, addr in enumerate([0, 1, 2, 3, 4, 5]):
        stim.access(20 + c, addr)
    stim.weights(30, random_bank(rng, taps, 1 << 10))

    rx_cycles = stream(stim, rng, 40, frames, spacing,
                       rx_only=0.05 if gaps else 0.0, tx_only=0.05 if gaps else 0.0, extremes=extremes)
    extra(stim, rng, rx_cycles, taps)
    register_traffic(stim, rng, 40, length - 4, 30)
    return stim


def d4_events(stim, rng, rx, taps):
    # update completing exactly in phase 1, then one in phase 2, then a large bank
    stim.weights(rx[100] + 2, random_bank(rng, taps, 1 << 11))
    stim.weights(rx[150] + 3, random_bank(rng, taps, 1 << 17))
    stim.weights(rx[200] + 8, random_bank(rng, taps, 1 << 9))
    # clear in the middle of a job and again between phase 0 and the snapshot
    stim.access(rx[230] + 4, 0, True, 3)
    stim.weights(rx[250] + 5, random_bank(rng, taps, 1 << 10))
    stim.access(rx[262] + 0, 0, True, 3)
    stim.access(rx[280] + 5, 0, True, 1)
    # clear pulse in phase 0: that frame is not counted
    stim.access(rx[290] - 1, 0, True, 3)


def d256_events(stim, rng, rx, taps):
    stim.weights(rx[300] + 2, random_bank(rng, taps, 1 << 12))
    stim.access(rx[420] + 6, 0, True, 0)
    stim.access(rx[470] + 6, 0, True, 1)


def gap_events(stim, rng, rx, taps):
    # delay changes, including the cycle just before a read
    stim.access(rx[60] + 3, 1, True, 5)
    stim.access(rx[90] - 1, 1, True, 11)
    stim.access(rx[120] - 2, 1, True, 3)
    stim.access(rx[180] + 4, 1, True, 300)
    stim.access(rx[250] + 4, 1, True, 9)
    stim.weights(rx[70] + 1, random_bank(rng, taps, 1 << 13))
    stim.weights(rx[200], random_bank(rng, taps, 1 << 10))
    stim.access(rx[140] + 7, 0, True, 3)


def edge_events(stim, rng, rx, taps):
    # rounding ties first, then full-scale weights on full-scale words
    ties = [0, 0, 0, 0, 0, 0, 0, 8192, -8192, 16384]
    stim.weights(rx[2] + 4, choice_bank(rng, taps, ties))
    stim.weights(rx[120] + 1, choice_bank(rng, taps, [-(1 << 17), (1 << 17) - 1]))
    stim.weights(rx[200] + 1, choice_bank(rng, taps, [-(1 << 17), (1 << 17) - 1, 0, 1, -1]))


CASES = {
    "d4_taps3": dict(taps=3, seed=11, delay=4, frames=320, gaps=False, extra=d4_events),
    "d256_taps3": dict(taps=3, seed=12, delay=256, frames=640, gaps=False, extra=d256_events),
    "gaps_taps3": dict(taps=3, seed=13, delay=7, frames=400, gaps=True, extra=gap_events),
    "d4_taps2": dict(taps=2, seed=21, delay=4, frames=320, gaps=False, extra=d4_events),
    "d256_taps4": dict(taps=4, seed=41, delay=256, frames=640, gaps=False, extra=d256_events),
    "gaps_taps4": dict(taps=4, seed=43, delay=7, frames=400, gaps=True, extra=gap_events),
    "edge_taps3": dict(taps=3, seed=31, delay=11, frames=300, gaps=False, extra=edge_events),
    "edge_taps4": dict(taps=4, seed=44, delay=10, frames=300, gaps=False, extra=edge_events, extremes=1.0),
}


def build(taps, sources, folder, top="tb_pimc_branch"):
    folder.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", top, "-Mdir", str(folder / "obj"), "-o", "sim",
    ] + ([f"-GTAPS={taps}"] if taps else []) + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"verilator build failed, see {folder / 'build.log'}")
    return folder / "obj" / "sim"


def parse_trace(path, length):
    rows = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != len(TRACE_FIELDS):
            raise RuntimeError(f"unparsed trace line: {line[:80]}")
        row = {"cycle": int(parts[0])}
        for name, text in zip(TRACE_FIELDS[1:], parts[1:]):
            row[name] = int(text, 16)
        rows.append(row)
    if len(rows) != length:
        raise RuntimeError(f"trace has {len(rows)} cycles, expected {length}")
    return rows


def compare(rows, want, first):
    misses = {}
    for row in rows:
        c = row["cycle"]
        if c < first:
            continue
        for name in TRACE_FIELDS[1:]:
            expect = want[name][c]
            if name == "address":
                if not (want["read"][c] or want["write"][c]):
                    continue
            if row[name] != expect:
                misses.setdefault(name, []).append((c, row[name], expect))
    return misses


def run_case(name, spec, sim, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stim = case_stream(name, **spec)
    stim.write_hex(folder)
    want = branch_model.expected(stim.cycles, spec["taps"], RESET_CYCLES)
    result = subprocess.run([str(sim)], cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        return False, [f"simulation failed, see {folder / 'sim.log'}"]
    rows = parse_trace(folder / "trace.txt", len(stim.cycles))
    misses = compare(rows, want, RESET_CYCLES + 2)
    notes = []
    starts = want["_starts"]
    jobs = want["_jobs"]
    notes.append(f"{len(starts)} frames, {len(want['_snapshots'])} snapshots, "
                 f"{sum(1 for j in jobs if j)} nonzero estimates, "
                 f"{sum(1 for w in want['_read_words'] if w)} nonzero history reads")
    collisions = sum(1 for c in range(len(stim.cycles)) if want["read"][c] and c > 0
                     and stim.cycles[c - 2]["basis_valid"])
    notes.append(f"{collisions} history writes moved by a read, {sum(want['clear'])} clears, "
                 f"fill reaches {max(want['fill'])}, {sum(1 for v in want['cfg_rdata'] if v)} nonzero reads")
    saturated = sum(1 for j in jobs for v in (j >> 16, j & 0xFFFF) if v in (0x7FFF, 0x8000))
    notes.append(f"{saturated} saturated estimate components")
    for signal, items in misses.items():
        notes.append(f"MISS {signal}: {len(items)} cycles, first " +
                     ", ".join(f"c{c} got {g:x} want {w:x}" for c, g, w in items[:3]))
    return not misses, notes


def run_products(rtl_root, out):
    """Every 16-bit factor against twelve weights, and all extreme combinations."""
    sources = [rtl_root / "rtl/clk_gate.sv", rtl_root / "rtl/fir_engine.sv",
               HERE / "ICGx1_ASAP7_75t_R.sv", HERE / "tb_fir_products.sv"]
    sim = build(None, sources, out / "products", top="tb_fir_products")
    result = subprocess.run([str(sim)], cwd=out / "products", capture_output=True, text=True, timeout=600)
    (out / "products" / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("CHECKED", "MISS"))]
    ok = result.returncode == 0 and "DONE" in result.stdout and "CHECKED 787057 operand pairs, 0 errors" in result.stdout
    return ok, lines[:4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, default all")
    parser.add_argument("--rtl", default=str(ROOT), help="tree holding rtl/ (for mutation runs)")
    parser.add_argument("--out", default=str(BUILD), help="build folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stub = out / "adapt_engine_stub.sv"
    stub.write_text(STUB)
    rtl_root = Path(args.rtl)
    sources = [rtl_root / f for f in RTL] + [stub, HERE / "ICGx1_ASAP7_75t_R.sv", HERE / "tb_pimc_branch.sv"]
    for source in sources:
        if not source.exists():
            print(f"FAIL missing source {source}")
            return 1

    selected = args.cases or list(CASES) + ["products"]
    sims = {}
    failed = 0
    for name in selected:
        if name == "products":
            try:
                ok, notes = run_products(rtl_root, out)
            except Exception as error:
                ok, notes = False, [f"error: {error}"]
            print(f"{'PASS' if ok else 'FAIL'} {name}")
            for note in notes:
                print(f"    {note}")
            failed += 0 if ok else 1
            continue
        if name not in CASES:
            print(f"FAIL unknown case {name}")
            failed += 1
            continue
        spec = CASES[name]
        try:
            if spec["taps"] not in sims:
                sims[spec["taps"]] = build(spec["taps"], sources, out / f"taps{spec['taps']}")
            ok, notes = run_case(name, spec, sims[spec["taps"]], out / name)
        except Exception as error:
            ok, notes = False, [f"error: {error}"]
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        for note in notes:
            print(f"    {note}")
        failed += 0 if ok else 1
    print(f"{len(selected) - failed} of {len(selected)} cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
