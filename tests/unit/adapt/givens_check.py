#!/usr/bin/env python3
"""Random QR updates through the Givens engine against the reference."""
import argparse
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
MODEL = os.environ.get("PIMC_MODEL", os.path.join(ROOT, "model"))
sys.path.insert(0, MODEL)

import adapt  # noqa: E402

QR_SPAN = 175


def entry_cycle(start):
    cycle = start + 1
    while cycle % 4:
        cycle += 1
    return cycle


def snapshot_row(rng, style):
    words = []
    for _ in range(4):
        if style == "full":
            re = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
            im = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
        elif style == "zero":
            re, im = 0, 0
        elif style == "small":
            re, im = rng.randint(-200, 200), rng.randint(-200, 200)
        else:
            re, im = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        words.append((re, im))
    return adapt.input_row(words)


def build(rng, count):
    gaps = [72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 85, 86, 89, 90, 91,
            94, 95, 99, 103, 117, 121, 122, 126, 130, 131, 135, 136, 139, 140,
            144, 148, 175, 176, 180, 200, 288, 300]
    events = []
    cycle = 40
    slot = 0
    for n in range(count):
        if n:
            cycle += rng.choice(gaps) if rng.random() < 0.7 else rng.randint(72, 400)
        forget = rng.randint(2, 8)
        delta = rng.choice([16, 17, 64, 100, 1000, rng.randint(16, 32767), rng.randint(16, 300)])
        style = rng.choice(["full", "uniform", "uniform", "small", "zero"])
        events.append(("S", cycle, slot, forget, delta, snapshot_row(rng, style)))
        slot = (slot + 1) % 4
        if rng.random() < 0.04:
            events.append(("C", cycle + rng.randint(0, 250), rng.randint(16, 2000)))
    events.sort(key=lambda e: (e[1], 0 if e[0] == "S" else 1))
    return events


def expected(events):
    clears = [e for e in events if e[0] == "C"]
    timeline = []
    for e in events:
        if e[0] == "C":
            timeline.append((e[1], 1, e))
        else:
            t0 = entry_cycle(e[1])
            done = t0 + QR_SPAN
            if any(e[1] <= c[1] <= done for c in clears):
                continue
            timeline.append((done, 0, e))
    timeline.sort(key=lambda t: (t[0], t[1]))
    state = adapt.reset_state(64, 1)
    diag, upper = state["diag"], state["upper"]
    order = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    results = []
    for when, _, e in timeline:
        if e[0] == "C":
            state = adapt.reset_state(e[2], 1)
            diag, upper = state["diag"], state["upper"]
        else:
            diag, upper = adapt.givens_update(diag, upper, e[5], e[3], e[4])
            results.append((when + 1, e[2], list(diag), [tuple(upper[p]) for p in order]))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "unit_adapt", "givens", "Vgivens_engine"))
    parser.add_argument("--updates", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit_adapt", "givens_run"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    events = build(rng, args.updates)
    os.makedirs(args.work, exist_ok=True)
    stimulus = os.path.join(args.work, "stimulus.txt")
    result = os.path.join(args.work, "result.txt")
    last = max(e[1] for e in events) + 400
    with open(stimulus, "w") as f:
        for e in events:
            if e[0] == "S":
                flat = " ".join("%d %d" % w for w in e[5])
                f.write("S %d %d %d %d %s\n" % (e[1], e[2], e[3], e[4], flat))
            else:
                f.write("C %d %d\n" % (e[1], e[2]))
        f.write("E %d\n" % last)
    if os.path.exists(result):
        os.remove(result)
    subprocess.run([args.bench, stimulus, result], check=True)

    want = expected(events)
    got = []
    with open(result) as f:
        for line in f:
            field = line.split()
            if field[0] == "D":
                values = [int(v) for v in field[1:]]
                got.append((values[0], values[1], values[2:6],
                            [(values[6 + 2 * i], values[7 + 2 * i]) for i in range(6)]))
    misses = 0
    if len(got) != len(want):
        print("count: %d completed, %d expected" % (len(got), len(want)))
        misses += 1
    for n, (g, w) in enumerate(zip(got, want)):
        if g != w:
            misses += 1
            if misses < 10:
                print("update %d differs" % n)
                print("  got      cycle %d slot %d diag %s cross %s" % g)
                print("  expected cycle %d slot %d diag %s cross %s" % w)
    clears = sum(1 for e in events if e[0] == "C")
    print("givens: %d updates, %d clears, %d completed, %d misses" % (args.updates, clears, len(want), misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
