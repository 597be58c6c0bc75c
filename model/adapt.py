import numpy as np

STAGES = 16
GUARD = 1
STORE_MAX = 16383
INPUT_SHIFT = 6
BACK_SHIFT = 6
GAIN = 39797
GAIN_FRAC = 16
RECIP_Q = 30
Z_FRAC = 11
S_FRAC = 7
W_FRAC = 14
POWER_BOUND = 15
C_U = 288

probe = None


def observe(name, *values):
    if probe is not None:
        probe(name, values)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat_store(value):
    return max(min(value, STORE_MAX), -STORE_MAX)


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def gain_correct(v):
    return (v * GAIN + (1 << (GAIN_FRAC + GUARD - 1))) >> (GAIN_FRAC + GUARD)


def half_shift(v, i):
    return (v + (1 << (i - 1))) >> i if i else v


def micro_rotations(x, y, decide, peak):
    bits = []
    for i in range(STAGES):
        bit = decide(i, y)
        if bit:
            x, y = x + half_shift(y, i), y - half_shift(x, i)
        else:
            x, y = x - half_shift(y, i), y + half_shift(x, i)
        bits.append(bit)
        if peak is not None:
            peak[0] = max(peak[0], abs(x), abs(y))
    return x, y, bits


def vectoring(x, y, peak=None):
    quadrant = 1 if x < 0 else 0
    if quadrant:
        x, y = -x, -y
    x, y, bits = micro_rotations(x << GUARD, y << GUARD, lambda i, y: 1 if y >= 0 else 0, peak)
    return sat_store(gain_correct(x)), (quadrant, bits)


def rotation(x, y, angle, peak=None):
    quadrant, bits = angle
    if quadrant:
        x, y = -x, -y
    x, y, _ = micro_rotations(x << GUARD, y << GUARD, lambda i, y: bits[i], peak)
    return sat_store(gain_correct(x)), sat_store(gain_correct(y))


def forget_entry(r, forget):
    f = r >> (forget + 1)
    if f == 0 and r > 0:
        f = 1
    return r - f


def reset_state(delta, taps):
    return {
        'diag': [delta] * 4,
        'upper': {(k, j): (0, 0) for k in range(4) for j in range(k + 1, 4)},
        'w': [[(0, 0)] * 4 for _ in range(taps)],
        'updates': 0,
        'shift_n': 0,
        'power': 0,
    }


def input_row(tap):
    return [(b_i >> INPUT_SHIFT, (-b_q) >> INPUT_SHIFT) for b_i, b_q in tap]


def givens_update(diag, upper, x, forget, delta, peak=None, log=None):
    diag = list(diag)
    upper = dict(upper)
    for k in range(4):
        r_kk = forget_entry(diag[k], forget)
        a, phi = vectoring(x[k][0], x[k][1], peak)
        r_new, theta = vectoring(r_kk, a, peak)
        diag[k] = max(r_new, delta)
        if log is not None:
            log.append(('phi', k, phi))
            log.append(('theta', k, theta))
        passed = list(x)
        for j in range(k + 1, 4):
            r_re, r_im = upper[(k, j)]
            r_re = forget_entry(r_re, forget)
            r_im = forget_entry(r_im, forget)
            x_re, x_im = rotation(x[j][0], x[j][1], phi, peak)
            r_re, x_re = rotation(r_re, x_re, theta, peak)
            r_im, x_im = rotation(r_im, x_im, theta, peak)
            upper[(k, j)] = (r_re, r_im)
            passed[j] = (x_re, x_im)
        x = passed
    return diag, upper


def reciprocal(r_kk):
    return (1 << RECIP_Q) // r_kk


def row_scale(r_kk):
    length = r_kk.bit_length()
    return length, reciprocal(r_kk) >> (RECIP_Q - 15 - length)


def forward_substitution(upper, scale, x):
    z = []
    for k in range(4):
        acc_re = x[k][0] << Z_FRAC
        acc_im = x[k][1] << Z_FRAC
        for i in range(k):
            r_re, r_im = upper[(i, k)]
            z_re, z_im = z[i]
            acc_re -= r_re * z_re - r_im * z_im
            acc_im -= r_re * z_im + r_im * z_re
        length, mant = scale[k]
        observe('forward_acc', acc_re, acc_im)
        n_re = sat(acc_re >> length, 18)
        n_im = sat(acc_im >> length, 18)
        observe('operand', n_re, n_im, mant)
        z.append((sat((n_re * mant) >> 15, 18), sat((n_im * mant) >> 15, 18)))
    return z


def back_substitution(upper, scale, s):
    d = [None] * 4
    for k in (3, 2, 1, 0):
        acc_re = s[k][0] << BACK_SHIFT
        acc_im = s[k][1] << BACK_SHIFT
        for j in range(k + 1, 4):
            r_re, r_im = upper[(k, j)]
            d_re, d_im = d[j]
            acc_re -= r_re * d_re + r_im * d_im
            acc_im -= r_re * d_im - r_im * d_re
        length, mant = scale[k]
        observe('back_acc', acc_re, acc_im)
        n_re = sat(round_shift(acc_re, length), 18)
        n_im = sat(round_shift(acc_im, length), 18)
        observe('operand', n_re, n_im, mant)
        d[k] = (sat(round_shift(n_re * mant, 15), 18), sat(round_shift(n_im * mant, 15), 18))
    return d


def step_shift(power, mu_shift):
    return max(0, power.bit_length() - POWER_BOUND - mu_shift)


def adapt_update(state, taps, err, params):
    forget = params['forget']
    mu_shift = params['mu_shift']
    delta = params['delta']
    rows = [input_row(tap) for tap in taps]

    diag, upper = givens_update(state['diag'], state['upper'], rows[0], forget, delta)
    scale = [row_scale(r) for r in diag]

    z = [forward_substitution(upper, scale, x) for x in rows]

    power = sum(z_re * z_re + z_im * z_im for tap in z for z_re, z_im in tap)
    shift_n = step_shift(power, mu_shift)
    shift = Z_FRAC - S_FRAC + mu_shift + shift_n
    observe('power', power)
    observe('operand', *err)
    observe('operand', *[v for tap in z for pair in tap for v in pair])

    e_re, e_im = err
    w = []
    for m, tap in enumerate(z):
        products = [(e_re * z_re - e_im * z_im, e_re * z_im + e_im * z_re) for z_re, z_im in tap]
        observe('step_product', *[v for pair in products for v in pair])
        s = [(sat(round_shift(p_re, shift), 18), sat(round_shift(p_im, shift), 18)) for p_re, p_im in products]
        d = back_substitution(upper, scale, s)
        w.append([(sat(state['w'][m][k][0] + d[k][0], 18), sat(state['w'][m][k][1] + d[k][1], 18))
                  for k in range(4)])

    return {
        'diag': diag,
        'upper': upper,
        'w': w,
        'updates': (state['updates'] + 1) & 0xFFFF,
        'shift_n': shift_n,
        'power': power,
    }


def float_state(delta, taps):
    return {'r': np.eye(4, dtype=complex) * delta, 'w': np.zeros((taps, 4), dtype=complex), 'shift_n': 0}


def float_givens(r, x, forget, delta):
    r = r.copy()
    x = np.array(x, dtype=complex)
    factor = 1 - 2.0 ** -(forget + 1)
    for k in range(4):
        r[k, k:] *= factor
        a = abs(x[k])
        phase = np.exp(-1j * np.angle(x[k])) if a > 0 else 1.0
        rho = np.hypot(r[k, k].real, a)
        c, s = r[k, k].real / rho, a / rho
        rotated = x[k + 1:] * phase
        old = r[k, k + 1:].copy()
        r[k, k + 1:] = c * old + s * rotated
        x[k + 1:] = -s * old + c * rotated
        r[k, k] = max(rho, delta)
    return r


def adapt_update_float(state, taps, err, params, bound=True):
    taps = np.asarray(taps, dtype=complex)
    rows = np.conj(taps) / 2.0 ** INPUT_SHIFT
    r = float_givens(state['r'], rows[0], params['forget'], params['delta'])
    rc = np.conj(r)
    z = [np.linalg.solve(r.T, x) for x in rows]
    power = sum(np.sum(np.abs(t) ** 2) for t in z)
    shift_n = 0
    if bound:
        shift_n = step_shift(int(power * 2 ** (2 * Z_FRAC)), params['mu_shift'])
    mu = 2.0 ** -(params['mu_shift'] + shift_n)
    step = 2.0 ** (BACK_SHIFT + S_FRAC - W_FRAC)
    w = state['w'] + np.array([np.linalg.solve(rc, mu * step * err * t) for t in z])
    return {'r': r, 'w': w, 'shift_n': shift_n}
