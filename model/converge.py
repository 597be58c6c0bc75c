import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import adapt
from pimc_model import basis_words


def channel(samples, taps, delay, seed, dbfs=-15.0, shift=9, weight_rms=0.06, snr_db=40.0, common=0.0):
    rng = np.random.default_rng(seed)
    sigma = 32768 * 10 ** (dbfs / 20) / np.sqrt(2)
    t = rng.normal(size=(samples, 4, 2)) * sigma
    if common:
        shared = (rng.normal(size=samples) + 1j * rng.normal(size=samples)) * sigma
        for k in range(4):
            c = shared * np.exp(1j * (0.7 + 1.3 * k))
            t[:, k, 0] = np.sqrt(1 - common) * t[:, k, 0] + np.sqrt(common) * c.real
            t[:, k, 1] = np.sqrt(1 - common) * t[:, k, 1] + np.sqrt(common) * c.imag
    tx = np.clip(np.round(t), -32768, 32767).astype(np.int64)
    u = basis_words(tx, shift)
    uc = u[..., 0] + 1j * u[..., 1]
    w_true = (rng.normal(size=(taps, 4)) + 1j * rng.normal(size=(taps, 4))) * weight_rms / np.sqrt(2)
    pim = np.zeros(samples, dtype=complex)
    for m in range(taps):
        pim[delay + m:] += uc[:samples - delay - m] @ w_true[m]
    power = np.mean(np.abs(pim[delay + taps:]) ** 2)
    noise = (rng.normal(size=samples) + 1j * rng.normal(size=samples)) * np.sqrt(power / 2 * 10 ** (-snr_db / 10))
    r = pim + noise
    rx = np.clip(np.round(r.real), -32768, 32767) + 1j * np.clip(np.round(r.imag), -32768, 32767)
    return uc, pim, rx, w_true


def fir(taps, w):
    acc = np.sum(taps * w)
    re = (int(acc.real) + 8192) >> 14
    im = (int(acc.imag) + 8192) >> 14
    return complex(min(max(re, -32768), 32767), min(max(im, -32768), 32767))


def simulate(fixed, samples, taps, delay, forget, mu_shift, delta=64, seed=2, tail=0.25, **kw):
    uc, pim, rx, w_true = channel(samples, taps, delay, seed, **kw)
    params = {'forget': forget, 'mu_shift': mu_shift, 'delta': delta}
    state = adapt.reset_state(delta, taps) if fixed else adapt.float_state(delta, taps)
    history = []
    residual = []
    reference = []
    frames = [s for s in range(7, samples - 2, 8) if s + 2 - delay - (taps - 1) >= 0]
    for j, s in enumerate(frames):
        n = s + 2
        words = np.array([uc[n - delay - m] for m in range(taps)])
        active = history[j - 5] if j >= 5 else np.zeros((taps, 4), dtype=complex)
        est = fir(words, active) if fixed else np.sum(words * active)
        err = rx[n] - est
        residual.append(pim[n] - est)
        reference.append(pim[n])
        if fixed:
            tap_words = [[(int(v.real), int(v.imag)) for v in word] for word in words]
            state = adapt.adapt_update(state, tap_words, (int(err.real), int(err.imag)), params)
            history.append(np.array([[complex(*v) for v in row] for row in state['w']]))
        else:
            state = adapt.adapt_update_float(state, words, err, params)
            history.append(state['w'])
    residual = np.abs(np.array(residual)) ** 2
    reference = np.abs(np.array(reference)) ** 2
    start = int(len(residual) * (1 - tail))
    return 10 * np.log10(np.mean(reference[start:]) / np.mean(residual[start:]))


def job(args):
    fixed, taps, forget, mu_shift, kw = args
    return simulate(fixed, 24000, taps, 5, forget, mu_shift, **kw)


def main():
    grid = [(taps, forget, mu_shift) for taps in (3,) for forget in (6, 8) for mu_shift in (2, 3, 4)]
    grid += [(2, 6, 3), (4, 6, 3), (4, 8, 4)]
    jobs = [(fixed, t, f, m, {}) for t, f, m in grid for fixed in (False, True)]
    jobs += [(fixed, 3, 6, 3, {'common': 0.9}) for fixed in (False, True)]
    with ProcessPoolExecutor(4) as pool:
        out = list(pool.map(job, jobs))
    print('%4s %3s %3s %8s %8s %6s' % ('M', 'L', 'MU', 'float', 'fixed', 'diff'))
    for i in range(0, len(jobs), 2):
        _, t, f, m, kw = jobs[i]
        tag = ' correlated TX' if kw else ''
        print('%4d %3d %3d %8.1f %8.1f %6.1f%s' % (t, f, m, out[i], out[i + 1], out[i + 1] - out[i], tag))


if __name__ == '__main__':
    main()
