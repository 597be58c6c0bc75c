import argparse
import os

import numpy as np

from pimc_model import TAPS, Block, basis_words

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
output = ROOT
BRANCH = [0x100, 0x200, 0x300, 0x400]
CTRL, DELAY, ADAPT, DELTA = 0x000, 0x004, 0x008, 0x00C
BASIS_CTRL = 0x008


def transmit(rng, samples, dbfs=-15.0):
    sigma = 32768 * 10 ** (dbfs / 20) / np.sqrt(2)
    return np.clip(np.round(rng.normal(size=(samples, 4, 2)) * sigma), -32768, 32767).astype(np.int64)


def receive(rng, u, weights, delays, snr_db):
    samples = len(u)
    uc = u[..., 0] + 1j * u[..., 1]
    rx = np.zeros((samples, 4, 2), dtype=np.int64)
    pim = np.zeros((samples, 4), dtype=complex)
    for k in range(4):
        for n in range(samples):
            d = delays[k](n)
            for m in range(weights[k].shape[0]):
                if n - d - m >= 0:
                    pim[n, k] += uc[n - d - m] @ weights[k][m]
        power = np.mean(np.abs(pim[:, k]) ** 2)
        noise = (rng.normal(size=samples) + 1j * rng.normal(size=samples)) * np.sqrt(power / 2 * 10 ** (-snr_db / 10))
        r = pim[:, k] + noise
        rx[:, k, 0] = np.clip(np.round(r.real), -32768, 32767)
        rx[:, k, 1] = np.clip(np.round(r.imag), -32768, 32767)
    return rx, pim


def channel_weights(rng, taps, rms=0.06):
    return (rng.normal(size=(taps, 4)) + 1j * rng.normal(size=(taps, 4))) * rms / np.sqrt(2)


def fixed_delay(d):
    return lambda n: d


def stream_word(value):
    word = 0
    for k in range(4):
        word |= (((int(value[k, 0]) & 0xFFFF) << 16) | (int(value[k, 1]) & 0xFFFF)) << (32 * k)
    return '%032x' % word


def write_case(name, tx, rx, clean, config, events):
    folder = os.path.join(output, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'length.hex'), 'w') as f:
        f.write('%08x\n' % len(tx))
    with open(os.path.join(folder, 'config.hex'), 'w') as f:
        for address, data in config:
            f.write('%03x%08x\n' % (address, data))
        f.write('fff00000000\n')
    with open(os.path.join(folder, 'events.hex'), 'w') as f:
        for frame, address, data in events:
            f.write('%04x%03x%08x\n' % (frame, address, data))
        f.write('ffff00000000000\n')
    for file, data in (('tx.hex', tx), ('rx.hex', rx), ('clean.hex', clean)):
        with open(os.path.join(folder, file), 'w') as f:
            f.write(''.join(stream_word(v) + '\n' for v in data))


def report(name, rx, clean, est, pim, tail):
    lines = []
    for k in range(4):
        r = rx[-tail:, k, 0] + 1j * rx[-tail:, k, 1]
        c = clean[-tail:, k, 0] + 1j * clean[-tail:, k, 1]
        e = est[-tail:, k, 0] + 1j * est[-tail:, k, 1]
        p = pim[-tail:, k]
        rc = 10 * np.log10(np.mean(np.abs(r) ** 2) / np.mean(np.abs(c) ** 2))
        sp = 10 * np.log10(np.mean(np.abs(p) ** 2) / np.mean(np.abs(p - e) ** 2))
        lines.append('  branch %d: rx/clean %5.1f dB, PIM suppression %5.1f dB' % (k, rc, sp))
    print('%s (last %d samples)' % (name, tail))
    print('\n'.join(lines))


def adapt_word(forget, mu_shift):
    return (mu_shift << 8) | forget


def run_case(name, tx, rx, pim, config, events, tail):
    clean, error, est = Block().run(tx, rx, config, events)
    write_case(name, tx, rx, clean, config, events)
    if pim is not None:
        report(name, rx, clean, est, pim, tail)
    return clean, est


def workload():
    rng = np.random.default_rng(101)
    samples = 2500
    tx = transmit(rng, samples)
    u = basis_words(tx, 9)
    delays = [5, 7, 10, 13]
    weights = [channel_weights(rng, TAPS) for _ in range(4)]
    rx, pim = receive(rng, u, weights, [fixed_delay(d) for d in delays], 40.0)
    config = [(0x008, 9)]
    forgets = [8, 8, 6, 4]
    for k in range(4):
        config += [(BRANCH[k] + DELAY, delays[k]), (BRANCH[k] + ADAPT, adapt_word(forgets[k], 2 if k < 2 else 3)),
                   (BRANCH[k] + CTRL, 1)]
    run_case('workload', tx, rx, pim, config, [], 500)


def dmin():
    rng = np.random.default_rng(202)
    samples = 400
    tx = transmit(rng, samples)
    u = basis_words(tx, 9)
    weights = [channel_weights(rng, TAPS) for _ in range(4)]
    rx, pim = receive(rng, u, weights, [fixed_delay(4)] * 4, 40.0)
    config = [(0x008, 9)]
    # floors of each branch differ in every DELTA bit that the others set
    deltas = [64, 0x0810, 0x07BF, 16]
    forgets = [8, 5, 3, 2]
    for k in range(4):
        config += [(BRANCH[k] + ADAPT, adapt_word(forgets[k], 2)), (BRANCH[k] + DELTA, deltas[k]), (BRANCH[k] + CTRL, 1)]
    run_case('dmin', tx, rx, pim, config, [], 100)


def d256():
    rng = np.random.default_rng(303)
    samples = 700
    tx = transmit(rng, samples)
    u = basis_words(tx, 9)
    weights = [channel_weights(rng, TAPS) for _ in range(4)]
    rx, pim = receive(rng, u, weights, [fixed_delay(256)] * 4, 40.0)
    config = [(0x008, 9)]
    for k in range(4):
        config += [(BRANCH[k] + DELAY, 256), (BRANCH[k] + ADAPT, adapt_word(2 + 2 * k, 2 + (k & 1))), (BRANCH[k] + CTRL, 1)]
    run_case('d256', tx, rx, pim, config, [], 100)


def update_step():
    samples = 200
    tx = np.zeros((samples, 4, 2), dtype=np.int64)
    for j in (13, 61, 141):
        tx[j, 0:3, 0] = 16384
        tx[j - 1, 1:4, 0] = 16384
    rx = np.zeros((samples, 4, 2), dtype=np.int64)
    rx[17] = [(16384, 0), (32767, -20000), (-32768, 0), (12000, 9000)]
    config = []
    for k in range(4):
        config += [(BRANCH[k] + ADAPT, adapt_word(6, 2)), (BRANCH[k] + CTRL, 1)]
    clean, est = run_case('update_step', tx, rx, None, config, [], 0)
    peak = [int(np.max(np.abs(est[:, k]))) for k in range(4)]
    print('update_step: first update est change on its own words %s, largest |est| per branch %s' %
          ([tuple(int(v) for v in est[n, k]) for k, n in zip(range(4), (65, 65, 65, 65))], peak))


def mid_stream():
    rng = np.random.default_rng(404)
    samples = 1400
    tx = transmit(rng, samples)
    u = basis_words(tx, 9)
    weights = [channel_weights(rng, TAPS) for _ in range(4)]
    delays = [lambda n: 6 if n < 600 else 9, fixed_delay(8), lambda n: 5 if n < 612 else 11, fixed_delay(6)]
    rx, pim = receive(rng, u, weights, delays, 40.0)
    config = [(0x008, 9)]
    start = [6, 8, 5, 6]
    for k in range(4):
        config += [(BRANCH[k] + DELAY, start[k]), (BRANCH[k] + ADAPT, adapt_word(6, 2)), (BRANCH[k] + CTRL, 1)]
    events = [
        (500, BRANCH[3] + ADAPT, adapt_word(8, 3)),
        (600, BRANCH[0] + DELAY, 9),
        (604, BRANCH[1] + CTRL, 3),
        (612, BRANCH[2] + DELAY, 11),
        (616, BRANCH[2] + CTRL, 3),
        (620, BRANCH[3] + DELTA, 200),
        (626, BRANCH[3] + CTRL, 3),
        (1102, BRANCH[3] + CTRL, 0),
    ]
    run_case('events', tx, rx, pim, config, events, 300)


def main():
    global output
    cases = {'workload': workload, 'dmin': dmin, 'd256': d256, 'update_step': update_step, 'events': mid_stream}
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*', metavar='NAME')
    parser.add_argument('--output', default=ROOT)
    options = parser.parse_args()
    unknown = [name for name in options.names if name not in cases]
    if unknown:
        parser.error('unknown case %s, choose from %s' % (' '.join(unknown), ' '.join(cases)))
    output = options.output
    for name in options.names or list(cases):
        cases[name]()


if __name__ == '__main__':
    main()
