import numpy as np

import adapt

# memory taps per basis term, the partition's TAPS parameter
TAPS = 2

DEPTH = 256
FILL_MAX = 511


def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat(value, bits):
    return adapt.sat(value, bits)


def basis_words(tx, shift):
    tx = np.asarray(tx, dtype=np.int64)
    u = np.zeros(tx.shape, dtype=np.int64)
    for k in range(4):
        a = tx[:, k]
        b = tx[:, (k + 1) % 4]
        c = tx[:, (k + 2) % 4]
        p_re = sat16(rnd(a[:, 0] * b[:, 0] - a[:, 1] * b[:, 1], 15))
        p_im = sat16(rnd(a[:, 0] * b[:, 1] + a[:, 1] * b[:, 0], 15))
        u[:, k, 0] = sat16(rnd(p_re * c[:, 0] + p_im * c[:, 1], shift))
        u[:, k, 1] = sat16(rnd(p_im * c[:, 0] - p_re * c[:, 1], shift))
    return u


def fir(regressor, bank):
    acc_re = 0
    acc_im = 0
    for word, weights in zip(regressor, bank):
        for (u_re, u_im), (w_re, w_im) in zip(word, weights):
            acc_re += w_re * u_re - w_im * u_im
            acc_im += w_re * u_im + w_im * u_re
    return (sat(rnd(acc_re, 14), 16), sat(rnd(acc_im, 14), 16))


class Branch:
    def __init__(self, taps):
        self.taps = taps
        self.adapt_en = 0
        self.delay = 4
        self.forget = 6
        self.mu_shift = 4
        self.delta = 64
        self.memory = [((0, 0),) * 4] * DEPTH
        self.wptr = 0
        self.fill = 0
        self.regressor = [((0, 0),) * 4] * taps
        self.est = {0: (0, 0), 1: (0, 0)}
        self.clear_adaptation()

    def clear_adaptation(self):
        self.engine = adapt.reset_state(self.delta, self.taps)
        self.counter = 0
        self.snapshot = None
        self.captured = None
        self.flight = []
        self.active = [[(0, 0)] * 4 for _ in range(self.taps)]

    def write(self, offset, data):
        if offset == 0x000:
            self.adapt_en = data & 1
            if data & 2:
                self.clear_adaptation()
                self.engine['updates'] = 0
        elif offset == 0x004:
            self.delay = min(max(data & 0x1FF, 4), 256)
        elif offset == 0x008:
            self.forget = min(max(data & 0xF, 2), 8)
            self.mu_shift = (data >> 8) & 0xF
        elif offset == 0x00C:
            self.delta = min(max(data & 0x7FFF, 16), 16383)

    def frame(self, n, rx, word):
        cycle = 9 * n

        est = self.est.pop(n)
        e = (rx[0] - est[0], rx[1] - est[1])
        clean = (sat(e[0], 16), sat(e[1], 16))
        if self.delay - 3 > self.fill:
            read = ((0, 0),) * 4
        else:
            read = self.memory[(self.wptr + 3 - self.delay) % DEPTH]

        self.regressor = [read] + self.regressor[:-1]
        done = [f for f in self.flight if f[0] <= cycle + 1]
        if done:
            self.active = done[-1][1]['w']
            self.flight = [f for f in self.flight if f[0] > cycle + 1]
        if self.snapshot is not None and self.snapshot[0] == n - 2:
            self.captured = (self.snapshot[1], e)
            self.snapshot = None

        if self.captured is not None:
            taps, err = self.captured
            params = {'forget': self.forget, 'mu_shift': self.mu_shift, 'delta': self.delta}
            self.engine = adapt.adapt_update(self.engine, taps, err, params)
            self.flight.append((cycle + 2 + adapt.C_U, self.engine))
            self.captured = None
        if self.counter == 7 and self.adapt_en and self.fill >= self.delay + self.taps:
            self.snapshot = (n, [list(w) for w in self.regressor])
        self.est[n + 2] = fir(self.regressor, self.active)

        if word is not None:
            self.memory[self.wptr] = word
            self.wptr = (self.wptr + 1) % DEPTH
            self.fill = min(self.fill + 1, FILL_MAX)
        self.counter = (self.counter + 1) % 8
        return clean, e, est


class Block:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.basis_shift = 15
        self.branches = [Branch(taps) for _ in range(4)]

    def write(self, address, data):
        page = address >> 8
        offset = address & 0xFF
        if page == 0:
            if offset == 0x008:
                self.basis_shift = data & 0x1F
        elif page <= 4:
            self.branches[page - 1].write(offset, data)

    def run(self, tx, rx, config=(), events=()):
        for address, data in config:
            self.write(address, data)
        pending = {}
        for f, address, data in events:
            pending.setdefault(f, []).append((address, data))
        tx = np.asarray(tx, dtype=np.int64)
        rx = np.asarray(rx, dtype=np.int64)
        samples = len(tx)
        clean = np.zeros((samples, 4, 2), dtype=np.int64)
        error = np.zeros((samples, 4, 2), dtype=np.int64)
        est = np.zeros((samples, 4, 2), dtype=np.int64)
        words = []
        for n in range(samples):
            for address, data in pending.get(n, []):
                self.write(address, data)
            words.append(tuple((int(v[0]), int(v[1])) for v in basis_words(tx[n:n + 1], self.basis_shift)[0]))
            word = words[n - 1] if n >= 1 else None
            for k, branch in enumerate(self.branches):
                c, e, s = branch.frame(n, (int(rx[n, k, 0]), int(rx[n, k, 1])), word)
                clean[n, k] = c
                error[n, k] = e
                est[n, k] = s
        return clean, error, est
