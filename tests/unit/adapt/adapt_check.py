#!/usr/bin/env python3
"""Random snapshot, error and clear traffic through adapt_engine against model.adapt."""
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

FINISH = 288


def random_word(rng, style):
    if style == "full":
        return rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
    if style == "small":
        return rng.randint(-300, 300)
    if style == "zero":
        return 0
    return rng.randint(-32768, 32767)


def random_error(rng):
    style = rng.random()
    if style < 0.1:
        return rng.choice([-65536, 65535]), rng.choice([-65536, 65535])
    if style < 0.5:
        return rng.randint(-2000, 2000), rng.randint(-2000, 2000)
    return rng.randint(-65536, 65535), rng.randint(-65536, 65535)


def build(rng, taps, frames, clear_rate, gap_rate):
    """Frame-level traffic as the partition would generate it."""
    events = []
    cycle = 20
    counter = 0
    waiting = None
    starts = []
    clears = []
    persist = False
    last_words = None
    frame_starts = []
    for n in range(frames):
        frame_starts.append(cycle)
        length = 9
        if rng.random() < gap_rate:
            length += rng.choice([1, 2, 3, 4, 7, 10, 30, rng.randint(1, 200)])
        clear_at = None
        if rng.random() < clear_rate:
            clear_at = cycle + rng.randint(0, length - 1)
            delta = rng.randint(16, 3000)
            events.append(("C", clear_at, [delta]))
            clears.append((clear_at, delta))
        # a clear up to phase 1 comes before this frame's error capture
        if clear_at is not None and clear_at <= cycle + 1:
            counter = 0
            waiting = None
            clear_at = None
        if waiting is not None and waiting[0] == n - 2:
            err = random_error(rng)
            forget = rng.randint(2, 8)
            mu = rng.randint(0, 15) if rng.random() < 0.3 else rng.randint(0, 6)
            delta = rng.choice([16, 16, 17, 64, 64, 200, rng.randint(16, 2000), rng.randint(16, 32767)])
            # runs of one snapshot, one error and a large step drive W into saturation
            if persist:
                err = (65535, -65536)
                mu = 0
                delta = 16
            events.append(("E", cycle + 1, [err[0], err[1], forget, mu, delta]))
            starts.append((cycle + 2, waiting[1], err, {"forget": forget, "mu_shift": mu, "delta": delta}))
            waiting = None
        if counter == 7 and rng.random() < 0.9 and clear_at is None:
            if rng.random() < 0.03:
                persist = not persist
                last_words = None
                if persist:
                    styles = ["zero"] + ["full"] * (taps - 1)
                    last_words = [[(random_word(rng, style), random_word(rng, style)) for _ in range(4)]
                                  for style in styles]
            # mixed tap sizes reach the saturations of z, s, d and W
            if persist and last_words is not None:
                words = last_words
            elif rng.random() < 0.5:
                styles = [rng.choice(["full", "uniform", "uniform", "small", "zero"])] * taps
            else:
                styles = [rng.choice(["full", "uniform", "small", "zero", "zero"]) for _ in range(taps)]
            if not (persist and last_words is not None):
                words = [[(random_word(rng, style), random_word(rng, style)) for _ in range(4)] for style in styles]
            last_words = words
            flat = [v for tap in words for term in tap for v in term]
            events.append(("T", cycle + 2, flat))
            waiting = (n, words)
        counter = (counter + 1) % 8
        if clear_at is not None:
            counter = 0
            waiting = None
        cycle += length
    events.sort(key=lambda e: e[1])
    return events, starts, clears, cycle + 400


def expected(taps, starts, clears):
    timeline = []
    for when, delta in clears:
        timeline.append((when, 0, ("C", delta)))
    for start, words, err, params in starts:
        done = start + FINISH
        if any(start - 1 <= c <= done - 1 for c, _ in clears):
            continue
        timeline.append((start, 1, ("U", words, err, params, done)))
    timeline.sort(key=lambda t: (t[0], t[1]))
    state = adapt.reset_state(64, taps)
    want = []
    for _, _, item in timeline:
        if item[0] == "C":
            state = adapt.reset_state(item[1], taps)
        else:
            _, words, err, params, done = item
            state = adapt.adapt_update(state, words, err, params)
            flat = [v for tap in state["w"] for term in tap for v in term]
            want.append((done, state["updates"], flat))
    return want


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--frames", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clear-rate", type=float, default=0.002)
    parser.add_argument("--gap-rate", type=float, default=0.1)
    parser.add_argument("--bench")
    parser.add_argument("--work")
    args = parser.parse_args()
    bench = args.bench or os.path.join(ROOT, "build", "unit_adapt", "adapt_t%d" % args.taps, "Vadapt_engine")
    work = args.work or os.path.join(ROOT, "build", "unit_adapt", "adapt_run_t%d_s%d" % (args.taps, args.seed))

    rng = random.Random(args.seed)
    events, starts, clears, last = build(rng, args.taps, args.frames, args.clear_rate, args.gap_rate)
    os.makedirs(work, exist_ok=True)
    stimulus = os.path.join(work, "stimulus.txt")
    result = os.path.join(work, "result.txt")
    with open(stimulus, "w") as f:
        for kind, cycle, values in events:
            f.write("%s %d %s\n" % (kind, cycle, " ".join(str(v) for v in values)))
        f.write("X %d\n" % last)
    if os.path.exists(result):
        os.remove(result)
    subprocess.run([bench, stimulus, result], check=True)

    want = expected(args.taps, starts, clears)
    got = []
    stray = []
    clear_cycles = {c + 1 for c, _ in clears}
    with open(result) as f:
        for line in f:
            field = line.split()
            if field[0] == "D":
                values = [int(v) for v in field[1:]]
                got.append((values[0], values[1], values[2:]))
            elif field[0] == "W" and int(field[1]) not in clear_cycles:
                stray.append(int(field[1]))
    misses = 0
    if len(got) != len(want):
        print("count: %d w_done, %d expected" % (len(got), len(want)))
        misses += 1
    for n, (g, w) in enumerate(zip(got, want)):
        if g != w:
            misses += 1
            if misses < 6:
                print("update %d differs" % n)
                print("  got      cycle %d updates %d w %s" % (g[0], g[1], g[2]))
                print("  expected cycle %d updates %d w %s" % (w[0], w[1], w[2]))
    if stray:
        misses += 1
        print("w_acc changed without w_done in cycles %s" % stray[:10])
    print("adapt TAPS=%d seed %d: %d updates started, %d clears, %d completed, %d misses"
          % (args.taps, args.seed, len(starts), len(clears), len(want), misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
