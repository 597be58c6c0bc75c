import argparse
import sys

import numpy as np

import adapt
import converge
from pimc_model import Block, basis_words, fir

GAIN_TERMS = [(1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 12), (1, 14), (1, 16)]
results = []


def report(name, ok, detail):
    results.append(ok)
    print('%-4s %-12s %s' % ('PASS' if ok else 'FAIL', name, detail), flush=True)


def check(name, function):
    try:
        ok, detail = function()
    except Exception as error:
        ok, detail = False, 'crashed: %r' % error
    report(name, ok, detail)


def signal(value):
    return value * 2.0 ** (5 - adapt.INPUT_SHIFT)


def use_gain_terms(count):
    adapt.GAIN = sum(sign << (adapt.GAIN_FRAC - shift) for sign, shift in GAIN_TERMS[:count])


def use_truncated_gain():
    def gain(v):
        total = sum(sign * (v >> shift) for sign, shift in GAIN_TERMS)
        return (total + (1 << (adapt.GUARD - 1))) >> adapt.GUARD if adapt.GUARD else total
    adapt.gain_correct = gain


def use_truncated_shifts():
    adapt.half_shift = lambda v, i: v >> i


def use_floor_forgetting():
    adapt.forget_entry = lambda r, forget: r - (r >> (forget + 1))


def use_no_guard():
    adapt.GUARD = 0
    adapt.STORE_MAX = 32767
    adapt.INPUT_SHIFT = 5
    adapt.BACK_SHIFT = 7


def dr2_cordic():
    worst = 0.0
    peak = [0]
    top = adapt.STORE_MAX
    for magnitude in (64, 300, 1000, 4000, 10000, top * 0.7072, top):
        for degree in range(360):
            x = int(round(magnitude * np.cos(np.radians(degree))))
            y = int(round(magnitude * np.sin(np.radians(degree))))
            out, _ = adapt.vectoring(x, y, peak)
            worst = max(worst, abs(out - min(np.hypot(x, y), top)))
    ok = worst <= 2.0 and peak[0] < 1 << 17
    return ok, 'largest magnitude error %.2f LSB (limit 2), largest internal value %d' % (worst, peak[0])


def zero_input():
    rng = np.random.default_rng(12)
    lines = []
    ok = True
    for forget in (2, 6, 8):
        diag = [64] * 4
        upper = {(k, j): (0, 0) for k in range(4) for j in range(k + 1, 4)}
        creep = 0
        for _ in range(10 * 2 ** forget):
            diag, upper = adapt.givens_update(diag, upper, [(0, 0)] * 4, forget, 64)
            creep = max(creep, max(diag) - 64)
        for _ in range(10 * 2 ** forget):
            x = [tuple(int(v) for v in np.clip(np.round(rng.normal(size=2) * signal(300)), -signal(1024), signal(1024)))
                 for _ in range(4)]
            diag, upper = adapt.givens_update(diag, upper, x, forget, 64)
        trained = max(diag)
        for _ in range(20 * 2 ** forget):
            diag, upper = adapt.givens_update(diag, upper, [(0, 0)] * 4, forget, 64)
        left = max(max(abs(v) for v in pair) for pair in upper.values())
        ok = ok and creep == 0 and diag == [64] * 4 and left == 0
        lines.append('L=%d creep %d, r_kk %d then %d, off-diagonal %d' % (forget, creep, trained, max(diag), left))
    return ok, '; '.join(lines) + ' (DELTA 64, no creep, decay to DELTA and 0)'


def headroom():
    rng = np.random.default_rng(13)
    peak = [0]
    largest = [0]
    saturate = adapt.sat_store

    def watch(value):
        largest[0] = max(largest[0], abs(value))
        return saturate(value)
    adapt.sat_store = watch
    try:
        for forget in (2, 8):
            for common in (False, True):
                diag = [64] * 4
                upper = {(k, j): (0, 0) for k in range(4) for j in range(k + 1, 4)}
                for _ in range(10 * 2 ** forget):
                    signs = rng.choice([-32768, 32767], size=(1 if common else 4, 2))
                    tap = [(int(i), int(q)) for i, q in signs] * (4 if common else 1)
                    diag, upper = adapt.givens_update(diag, upper, adapt.input_row(tap), forget, 64, peak)
    finally:
        adapt.sat_store = saturate
    top = adapt.STORE_MAX
    for x, y in ((top, top), (top, -top), (-top, top), (-top, -top)):
        _, angle = adapt.vectoring(x, y, peak)
        adapt.rotation(x, y, angle, peak)
    ok = largest[0] < top and peak[0] < 1 << 17
    return ok, ('full-scale basis, L = 2 and 8: largest pass output %d (limit %d), '
                'largest internal value %d (limit 131071)' % (largest[0], top - 1, peak[0]))


def schedule(updates=2, spacing=72, depth=20):
    busy = {'V': set(), 'R1': set(), 'R2': set()}
    passes = []

    def place(kind, ready):
        pipes = ['V'] if kind == 'vectoring' else ['R1', 'R2']
        t = ready
        while True:
            for pipe in pipes:
                if t not in busy[pipe]:
                    busy[pipe].add(t)
                    return t, pipe
            t += 1

    row_done = {}
    for u in range(updates):
        start = u * spacing
        ready = {j: start for j in range(4)}
        for k in range(4):
            previous = row_done.get((u - 1, k), start)
            t_phi, pipe = place('vectoring', max(ready[k], start))
            passes.append({'u': u, 'k': k, 'op': 'phi', 'pipe': pipe, 't': t_phi, 'ready': max(ready[k], start)})
            t_theta, pipe = place('vectoring', max(t_phi + depth, previous))
            passes.append({'u': u, 'k': k, 'op': 'theta', 'pipe': pipe, 't': t_theta, 'ready': max(t_phi + depth, previous)})
            rotated = {}
            for j in range(k + 1, 4):
                need = max(ready[j], t_phi + 1)
                t, pipe = place('rotation', need)
                passes.append({'u': u, 'k': k, 'j': j, 'op': 'rot_phi', 'pipe': pipe, 't': t, 'ready': need,
                               'angle': t_phi})
                rotated[j] = t + depth
            after = {}
            for j in range(k + 1, 4):
                ends = []
                for part in ('re', 'im'):
                    need = max(rotated[j], t_theta + 1, previous)
                    t, pipe = place('rotation', need)
                    passes.append({'u': u, 'k': k, 'j': j, 'op': 'rot_theta_' + part, 'pipe': pipe, 't': t,
                                   'ready': need, 'angle': t_theta})
                    ends.append(t + depth)
                after[j] = max(ends)
            row_done[(u, k)] = max([t_theta + depth] + list(after.values()))
            ready = after
    return passes, row_done


def dr3_schedule():
    passes, row_done = schedule()
    late = 0
    for p in passes:
        if 'angle' not in p:
            continue
        for bit in range(adapt.STAGES + 1):
            decided = p['angle'] + bit
            used = p['t'] + bit
            if decided >= used:
                late += 1
    clash = len(passes) - len({(p['pipe'], p['t']) for p in passes})
    early = sum(1 for p in passes if p['t'] < p['ready'])
    live = 0
    vector_times = sorted(p['t'] for p in passes if p['op'] in ('phi', 'theta'))
    for t in range(max(p['t'] for p in passes) + 40):
        count = 0
        for v in vector_times:
            users = [p for p in passes if p.get('angle') == v]
            last = max(p['t'] for p in users) + adapt.STAGES if users else v + adapt.STAGES
            if v <= t <= last:
                count += 1
        live = max(live, count)

    rng = np.random.default_rng(7)
    diag = [64] * 4
    upper = {(k, j): (0, 0) for k in range(4) for j in range(k + 1, 4)}
    mismatch = 0
    for _ in range(50):
        x = [tuple(int(v) for v in rng.integers(-1024, 1025, 2)) for _ in range(4)]
        reference = adapt.givens_update(diag, upper, x, 6, 64)
        store = {}
        log = []
        adapt.givens_update(diag, upper, x, 6, 64, log=log)
        for entry in log:
            store[(entry[0], entry[1])] = entry[2]
        replay = replay_schedule(diag, upper, x, 6, 64, passes, store)
        mismatch += replay != reference
        diag, upper = reference
    ok = late == 0 and clash == 0 and early == 0 and mismatch == 0
    detail = ('late direction bits %d, pipeline clashes %d, row 3 done at cycle %d (second update %d), '
              'angles live at once %d, replay mismatches %d' %
              (late, clash, row_done[(0, 3)], row_done[(1, 3)], live, mismatch))
    return ok, detail


def replay_schedule(diag, upper, x, forget, delta, passes, store):
    diag = list(diag)
    upper = dict(upper)
    forgotten = {}
    for k in range(4):
        forgotten[k] = adapt.forget_entry(diag[k], forget)
        for j in range(k + 1, 4):
            r_re, r_im = upper[(k, j)]
            forgotten[(k, j)] = [adapt.forget_entry(r_re, forget), adapt.forget_entry(r_im, forget)]
    rows = {0: list(x)}
    angles = {}
    rotated = {}
    amplitude = {}
    for p in sorted((p for p in passes if p['u'] == 0), key=lambda p: (p['t'], p['pipe'])):
        k = p['k']
        if p['op'] == 'phi':
            amplitude[k], angles[('phi', k)] = adapt.vectoring(*rows[k][k])
        elif p['op'] == 'theta':
            r_kk, angles[('theta', k)] = adapt.vectoring(forgotten[k], amplitude[k])
            diag[k] = max(r_kk, delta)
        elif p['op'] == 'rot_phi':
            rotated[(k, p['j'])] = list(adapt.rotation(*rows[k][p['j']], angles[('phi', k)]))
        else:
            part = 0 if p['op'].endswith('re') else 1
            j = p['j']
            r_new, x_new = adapt.rotation(forgotten[(k, j)][part], rotated[(k, j)][part], angles[('theta', k)])
            forgotten[(k, j)][part] = r_new
            rows.setdefault(k + 1, [None] * 4)
            if rows[k + 1][j] is None:
                rows[k + 1][j] = [None, None]
            rows[k + 1][j][part] = x_new
            if None not in rows[k + 1][j]:
                rows[k + 1][j] = tuple(rows[k + 1][j])
    for k in range(4):
        for j in range(k + 1, 4):
            upper[(k, j)] = tuple(forgotten[(k, j)])
    for key, value in angles.items():
        if store[key] != value:
            return None
    return diag, upper


def dr3_accuracy():
    rng = np.random.default_rng(8)
    rows = [0.0] * 4
    for forget in (2, 6, 8):
        diag = [64] * 4
        upper = {(k, j): (0, 0) for k in range(4) for j in range(k + 1, 4)}
        for step in range(300):
            x = [tuple(int(v) for v in np.clip(np.round(rng.normal(size=2) * signal(300)), -signal(1024), signal(1024)))
                 for _ in range(4)]
            r = np.zeros((4, 4), dtype=complex)
            for k in range(4):
                r[k, k] = diag[k]
                for j in range(k + 1, 4):
                    r[k, j] = complex(*upper[(k, j)])
            diag, upper = adapt.givens_update(diag, upper, x, forget, 64)
            exact = adapt.float_givens(r, [complex(*v) for v in x], forget, 64)
            if step >= 20:
                for k in range(4):
                    rows[k] = max(rows[k], abs(diag[k] - exact[k, k].real))
                    for j in range(k + 1, 4):
                        rows[k] = max(rows[k], abs(complex(*upper[(k, j)]) - exact[k, j]))
    worst = max(rows)
    return worst <= 4.0, ('largest R difference to a float Givens update, rows 0 to 3: %s LSB (limit 4)'
                          % ' '.join('%.1f' % v for v in rows))


def dr4_power():
    rng = np.random.default_rng(9)
    lines = []
    ok = True
    for forget in (2, 8):
        factor = 1 - 2.0 ** -(forget + 1)
        for amplitude in (signal(1000), signal(300)):
            worst = 0.0
            for k in range(4):
                diag = [64] * 4
                upper = {(i, j): (0, 0) for i in range(4) for j in range(i + 1, 4)}
                power = []
                for _ in range(10 * 2 ** forget):
                    phase = rng.uniform(0, 2 * np.pi)
                    value = (int(round(amplitude * np.cos(phase))), int(round(amplitude * np.sin(phase))))
                    x = [(0, 0)] * 4
                    x[k] = value
                    power.append(value[0] ** 2 + value[1] ** 2)
                    diag, upper = adapt.givens_update(diag, upper, x, forget, 64)
                ideal = np.sqrt(np.mean(power) / (1 - factor * factor))
                worst = max(worst, abs(diag[k] / ideal - 1))
            ok = ok and worst <= 0.05
            lines.append('L=%d |x|=%d %.1f%%' % (forget, round(amplitude), 100 * worst))
    return ok, 'largest r_kk deviation: ' + ', '.join(lines) + ' (limit 5%)'


def orthogonal_run(samples, forget, mu_shift):
    uc, pim, rx, _ = converge.channel(samples, 3, 5, 2)
    params = {'forget': forget, 'mu_shift': mu_shift, 'delta': 64}
    r = np.eye(4, dtype=complex) * 64
    v = np.zeros((3, 4), dtype=complex)
    w = np.zeros((3, 4), dtype=complex)
    history = []
    residual = []
    reference = []
    frames = [s for s in range(7, samples - 2, 8) if s - 5 >= 0]
    for j, s in enumerate(frames):
        n = s + 2
        words = np.array([uc[n - 5 - m] for m in range(3)])
        active = history[j - 5] if j >= 5 else np.zeros((3, 4), dtype=complex)
        est = np.sum(words * active)
        err = rx[n] - est
        residual.append(abs(pim[n] - est) ** 2)
        reference.append(abs(pim[n]) ** 2)
        rows = np.conj(words) / 2.0 ** adapt.INPUT_SHIFT
        r = adapt.float_givens(r, rows[0], forget, 64)
        z = [np.linalg.solve(r.T, x) for x in rows]
        power = sum(np.sum(np.abs(t) ** 2) for t in z)
        shift_n = adapt.step_shift(int(power * 2 ** 22), mu_shift)
        step = 2.0 ** (adapt.BACK_SHIFT + adapt.S_FRAC - adapt.W_FRAC - mu_shift - shift_n)
        v = v + np.array([step * err * t for t in z])
        w = np.array([np.linalg.solve(np.conj(r), t) for t in v])
        history.append(w)
    start = len(residual) * 3 // 4
    return 10 * np.log10(np.mean(reference[start:]) / np.mean(residual[start:]))


def dr1_state():
    samples = 24000
    state_float = converge.simulate(False, samples, 3, 5, 8, 4)
    state_fixed = converge.simulate(True, samples, 3, 5, 8, 4)
    orthogonal = orthogonal_run(samples, 8, 4)
    ok = state_fixed >= orthogonal and abs(state_fixed - state_float) <= 2.0
    return ok, ('L=8 MU_SHIFT=4 PIM suppression: W state %.1f dB fixed, %.1f dB float; orthogonal weights %.1f dB float'
                % (state_fixed, state_float, orthogonal))


def converge_check():
    lines = []
    ok = True
    for forget, mu_shift in ((6, 2), (6, 4), (8, 3)):
        a = converge.simulate(False, 24000, 3, 5, forget, mu_shift)
        b = converge.simulate(True, 24000, 3, 5, forget, mu_shift)
        ok = ok and b >= a - 2.0 and b > 40.0
        lines.append('L=%d MU=%d %.1f/%.1f dB' % (forget, mu_shift, b, a))
    return ok, 'fixed/float PIM suppression ' + ', '.join(lines) + ' (fixed within 2 dB of float, above 40 dB)'


def step_bound():
    taps = [[(4096, 0), (0, 0), (0, 0), (0, 0)], [(0, 0), (4096, 0), (0, 0), (0, 0)], [(0, 0)] * 4]
    params = {'forget': 6, 'mu_shift': 2, 'delta': 64}
    worst = 0.0
    for err in ((16384, 0), (32767, -20000), (-65536, 0), (65535, 65535), (300, -7)):
        state = adapt.adapt_update(adapt.reset_state(64, 3), taps, err, params)
        est = fir(taps, state['w'])
        worst = max(worst, abs(complex(*est)) / abs(complex(*err)))
    saturated = any(abs(v) == 131071 or v == -131072 for row in state['w'] for pair in row for v in pair)
    ok = worst < 0.25 and not saturated
    return ok, 'largest |est change| / |e| on the unabsorbed-tap snapshot %.3f (limit 0.25)' % worst


def widths():
    limits = {'operand': 18, 'forward_acc': 36, 'back_acc': 36, 'step_product': 36, 'power': 41}
    seen = {name: (0, 0) for name in limits}

    def watch(name, values):
        low, high = seen[name]
        seen[name] = (min(low, min(values)), max(high, max(values)))
    adapt.probe = watch
    try:
        converge.simulate(True, 8000, 3, 5, 2, 0, delta=16)
        converge.simulate(True, 8000, 4, 5, 8, 4, dbfs=-6.0, shift=8)
        step_bound()
        rng = np.random.default_rng(10)
        state = adapt.reset_state(16, 4)
        for _ in range(200):
            taps = [[tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(4)] for _ in range(4)]
            err = tuple(int(v) for v in rng.integers(-65536, 65536, 2))
            state = adapt.adapt_update(state, taps, err, {'forget': 2, 'mu_shift': 0, 'delta': 16})
    finally:
        adapt.probe = None
    bad = [name for name, bits in limits.items()
           if seen[name][0] < -(1 << (bits - 1)) or seen[name][1] >= 1 << (bits - 1)]
    recip = all((1 << 15) <= adapt.row_scale(r)[1] <= (1 << 16) for r in range(16, 32768))
    recip = recip and all(adapt.row_scale(r)[1] == (1 << (15 + r.bit_length())) // r for r in range(16, 32768))
    ok = not bad and recip
    detail = ', '.join('%s %d..%d' % (name, seen[name][0], seen[name][1]) for name in seen)
    return ok, detail + '; mantissa range and identity %s' % ('hold' if recip else 'broken')


def frame_check():
    rng = np.random.default_rng(11)
    samples = 900
    tx = np.clip(np.round(rng.normal(size=(samples, 4, 2)) * 4000), -32768, 32767).astype(np.int64)
    rx = np.clip(np.round(rng.normal(size=(samples, 4, 2)) * 3000), -32768, 32767).astype(np.int64)
    delays = [4, 5, 37, 256]
    config = [(0x008, 9)]
    for k, d in enumerate(delays):
        config += [(0x100 * (k + 1) + 4, d), (0x100 * (k + 1) + 8, 0x206), (0x100 * (k + 1), 1)]
    clean, _, _ = Block(3).run(tx, rx, config)
    u = basis_words(tx, 9)
    words = [tuple((int(v[0]), int(v[1])) for v in word) for word in u]
    wrong = 0
    first = []
    for k, d in enumerate(delays):
        state = adapt.reset_state(64, 3)
        done = []
        est = {}
        snapshot = None
        for n in range(samples):
            active = [[(0, 0)] * 4] * 3
            for s, w in done:
                if s + 35 <= n - 2:
                    active = w
            taps = [words[n - d - m] if n - d - m >= 0 else ((0, 0),) * 4 for m in range(3)]
            value = fir(taps, active) if n >= 2 else (0, 0)
            e = (int(rx[n, k, 0]) - value[0], int(rx[n, k, 1]) - value[1])
            expect = (max(min(e[0], 32767), -32768), max(min(e[1], 32767), -32768))
            wrong += expect != tuple(clean[n, k])
            if snapshot is not None and n == snapshot[0] + 2:
                state = adapt.adapt_update(state, snapshot[1], e, {'forget': 6, 'mu_shift': 2, 'delta': 64})
                done.append((snapshot[0], state['w']))
                snapshot = None
            if n % 8 == 7 and n - 1 >= d + 3:
                snapshot = (n, [list(words[n + 2 - d - m]) if n + 2 - d - m >= 0 else [(0, 0)] * 4 for m in range(3)])
        first.append(done[0][0] if done else None)
    return wrong == 0, 'samples differing from the direct formulation %d, first snapshot frames %s' % (wrong, first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gain-terms', type=int, default=len(GAIN_TERMS))
    parser.add_argument('--truncate-shifts', action='store_true')
    parser.add_argument('--truncate-gain', action='store_true')
    parser.add_argument('--no-guard', action='store_true')
    parser.add_argument('--input-shift', type=int)
    parser.add_argument('--floor-forgetting', action='store_true')
    parser.add_argument('--no-bound', action='store_true')
    parser.add_argument('--quick', action='store_true')
    options = parser.parse_args()
    if options.no_guard:
        use_no_guard()
    if options.gain_terms != len(GAIN_TERMS):
        use_gain_terms(options.gain_terms)
    if options.truncate_gain:
        use_truncated_gain()
    if options.truncate_shifts:
        use_truncated_shifts()
    if options.input_shift is not None:
        adapt.INPUT_SHIFT = options.input_shift
    if options.floor_forgetting:
        use_floor_forgetting()
    if options.no_bound:
        adapt.step_shift = lambda power, mu_shift: 0

    check('WIDTHS', widths)
    check('DR-2', dr2_cordic)
    check('DR-3 sched', dr3_schedule)
    check('DR-3 R', dr3_accuracy)
    check('DR-4', dr4_power)
    check('ZERO', zero_input)
    check('HEADROOM', headroom)
    check('STEP-BOUND', step_bound)
    check('FRAME', frame_check)
    if not options.quick:
        check('CONVERGE', converge_check)
        check('DR-1', dr1_state)
    failed = results.count(False)
    print('%d checks, %d failed' % (len(results), failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
