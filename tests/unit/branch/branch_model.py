"""Cycle-exact expectation of one partition, derived from the frame schedule."""

import bisect

RESET_VALUES = {"adapt_en": 0, "delay": 4, "forget_shift": 6, "mu_shift": 4, "delta": 64}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def split_word(word):
    """128-bit basis word to four (I, Q) terms."""
    terms = []
    for k in range(4):
        term = (word >> (32 * k)) & 0xFFFFFFFF
        terms.append((signed(term >> 16, 16), signed(term, 16)))
    return terms


def split_weights(bank, taps):
    weights = []
    for index in range(4 * taps):
        word = (bank >> (36 * index)) & ((1 << 36) - 1)
        weights.append((signed(word >> 18, 18), signed(word, 18)))
    return weights


def fir(tap_words, bank, taps):
    """est = sat16(rnd(sum W u, 14)) on I and Q, exact sum."""
    weights = split_weights(bank, taps)
    total_i = 0
    total_q = 0
    for m in range(taps):
        for k, (u_i, u_q) in enumerate(split_word(tap_words[m])):
            w_i, w_q = weights[4 * m + k]
            total_i += u_i * w_i - u_q * w_q
            total_q += u_i * w_q + u_q * w_i
    est_i = sat16(rnd(total_i, 14))
    est_q = sat16(rnd(total_q, 14))
    return ((est_i & 0xFFFF) << 16) | (est_q & 0xFFFF)


class Timeline:
    """Value of a signal per cycle, from change points."""

    def __init__(self, length, initial):
        self.length = length
        self.initial = initial
        self.changes = {}

    def set_from(self, cycle, value):
        if cycle < self.length:
            self.changes[cycle] = value

    def values(self):
        out = []
        value = self.initial
        for cycle in range(self.length):
            if cycle in self.changes:
                value = self.changes[cycle]
            out.append(value)
        return out


def expected(stim, taps, reset_cycles):
    """Expected per-cycle observation of the partition for a stimulus list."""
    length = len(stim)
    first = reset_cycles + 1
    pack_taps = (1 << (128 * taps)) - 1

    # accepted strobes, each becomes visible one cycle later
    starts = [c + 1 for c in range(first, length - 1) if stim[c]["rx_valid"]]
    start_set = set(starts)
    basis_cycles = [c + 1 for c in range(first, length - 1) if stim[c]["basis_valid"]]
    accesses = [c for c in range(first, length - 2) if stim[c]["cfg_sel"]]

    # register fields and clear pulses
    fields = {name: Timeline(length, value) for name, value in RESET_VALUES.items()}
    field_now = dict(RESET_VALUES)
    clears = []
    for a in accesses:
        s = stim[a]
        if not s["cfg_write"]:
            continue
        data = s["cfg_wdata"]
        addr = s["cfg_addr"]
        if addr == 0:
            field_now["adapt_en"] = data & 1
            if data & 2:
                clears.append(a + 2)
        elif addr == 1:
            field_now["delay"] = min(256, max(4, data & 0x1FF))
        elif addr == 2:
            field_now["forget_shift"] = min(8, max(2, data & 0xF))
            field_now["mu_shift"] = (data >> 8) & 0xF
        elif addr == 3:
            field_now["delta"] = min(16383, max(16, data & 0x7FFF))
        for name in fields:
            fields[name].set_from(a + 2, field_now[name])
    field_values = {name: line.values() for name, line in fields.items()}
    clear_set = set(clears)

    def clear_between(low, high):
        index = bisect.bisect_left(clears, low)
        return index < len(clears) and clears[index] <= high

    # history writes: cycle after the basis register, or one later on a read
    writes = {}
    for b in basis_cycles:
        cycle = b + 2 if (b + 1) in start_set else b + 1
        writes[cycle] = stim[b - 1]["basis_data"]

    memory = {}
    wptr = 0
    fill = 0
    fill_line = Timeline(length, 0)
    read_line = [0] * length
    write_line = [0] * length
    address_line = [None] * length
    unwritten_line = Timeline(length, 1)
    read_words = []
    fill_at_start = {}
    for cycle in range(length):
        if cycle in start_set:
            delay = field_values["delay"][cycle]
            address = (wptr + 3 - delay) % 256
            unwritten = delay - 3 > fill
            if unwritten:
                word = 0
            else:
                if address not in memory:
                    raise RuntimeError(f"model read of an unwritten word at cycle {cycle}")
                word = memory[address]
            read_words.append(word)
            fill_at_start[cycle] = fill
            read_line[cycle] = 1
            address_line[cycle] = address
            unwritten_line.set_from(cycle + 1, int(unwritten))
        if cycle in writes:
            if cycle in start_set:
                raise RuntimeError(f"model write in a read cycle {cycle}")
            memory[wptr] = writes[cycle]
            write_line[cycle] = 1
            address_line[cycle] = wptr
            wptr = (wptr + 1) % 256
            fill = min(511, fill + 1)
            fill_line.set_from(cycle + 1, fill)

    # regressor, shifted at the end of phase 1
    tap_line = Timeline(length, 0)
    tap_words = [0] * taps
    taps_at_frame = []
    for n, s in enumerate(starts):
        tap_words = [read_words[n]] + tap_words[:-1]
        tap_line.set_from(s + 2, sum(w << (128 * m) for m, w in enumerate(tap_words)) & pack_taps)
        taps_at_frame.append(list(tap_words))

    # active bank: update or clear taken at the end of phase 1
    done_cycles = [c for c in range(first, length) if stim[c]["w_done"]]
    bank_line = Timeline(length, 0)
    bank = 0
    bank_at_frame = []
    mask_cycles = set()
    previous = -1
    for n, s in enumerate(starts):
        take = s + 1
        cleared = [k for k in clears if previous < k <= take]
        done = [x for x in done_cycles if previous < x <= take]
        if cleared:
            bank = 0
            for k in cleared:
                mask_cycles.update(range(k, take + 1))
        elif done:
            bank = stim[take]["w_acc"] & ((1 << (144 * taps)) - 1)
        bank_line.set_from(take + 1, bank)
        bank_at_frame.append(bank)
        previous = take
    for k in clears:
        if k > previous:
            mask_cycles.update(range(k, length))
    bank_values = bank_line.values()

    # estimate: job of frame n, loaded at the end of phase 6 of frame n+1
    est_line = Timeline(length, 0)
    jobs = [fir(taps_at_frame[n], bank_at_frame[n], taps) for n in range(len(starts))]
    for n, s in enumerate(starts):
        est_line.set_from(s + 7, jobs[n - 1] if n > 0 else 0)
    est_values = est_line.values()

    # canceller
    error_line = Timeline(length, 0)
    clean_line = Timeline(length, 0)
    clean_valid = [0] * length
    errors = []
    for n, s in enumerate(starts):
        rx = stim[s - 1]["rx_data"]
        est = est_values[s]
        e_i = signed(rx >> 16, 16) - signed(est >> 16, 16)
        e_q = signed(rx, 16) - signed(est, 16)
        error = ((e_i & 0x1FFFF) << 17) | (e_q & 0x1FFFF)
        errors.append(error)
        error_line.set_from(s + 1, error)
        clean_line.set_from(s + 2, ((sat16(e_i) & 0xFFFF) << 16) | (sat16(e_q) & 0xFFFF))
        if s + 2 < length:
            clean_valid[s + 2] = 1

    # snapshot and error capture
    snap_line = [0] * length
    err_line = [0] * length
    snapshots = []
    for n, s in enumerate(starts):
        last_clear = max([k for k in clears if k < s], default=-1)
        index = sum(1 for t in starts[: n + 1] if t > last_clear)
        if index % 8:
            continue
        delay = field_values["delay"][s]
        if not field_values["adapt_en"][s]:
            continue
        if fill_at_start[s] < delay + taps:
            continue
        if clear_between(s, s + 2):
            continue
        if s + 2 < length:
            snap_line[s + 2] = 1
            snapshots.append(n)
        if n + 2 < len(starts):
            capture = starts[n + 2] + 1
            if not clear_between(s + 2, capture) and capture < length:
                err_line[capture] = 1

    # updates counted by the adaptation stub
    updates_line = Timeline(length, 0)
    count = 0
    for c in range(first, length):
        if c in clear_set:
            count = 0
            updates_line.set_from(c + 1, count)
        elif stim[c]["w_done"]:
            count = (count + 1) & 0xFFFF
            updates_line.set_from(c + 1, count)
    update_values = updates_line.values()

    # register read data, two cycles after the access
    rdata = [0] * length
    for a in accesses:
        s = stim[a]
        if s["cfg_write"] or a + 2 >= length:
            continue
        c = a + 1
        addr = s["cfg_addr"]
        value = 0
        if addr >= 0x20:
            index = (addr - 0x20) >> 1
            if index < 4 * taps and c not in mask_cycles:
                word = (bank_values[c] >> (36 * index)) & ((1 << 36) - 1)
                half = word & 0x3FFFF if addr & 1 else word >> 18
                value = signed(half, 18) & 0xFFFFFFFF
        elif addr == 0:
            value = field_values["adapt_en"][c]
        elif addr == 1:
            value = field_values["delay"][c]
        elif addr == 2:
            value = (field_values["mu_shift"][c] << 8) | field_values["forget_shift"][c]
        elif addr == 3:
            value = field_values["delta"][c]
        elif addr == 4:
            value = update_values[c]
        rdata[a + 2] = value

    clear_line = [1 if c in clear_set else 0 for c in range(length)]
    frame_line = [1 if c in start_set else 0 for c in range(length)]

    return {
        "clean_valid": clean_valid,
        "clean_data": clean_line.values(),
        "cfg_rdata": rdata,
        "frame_start": frame_line,
        "read": read_line,
        "write": write_line,
        "address": address_line,
        "unwritten": unwritten_line.values(),
        "fill": fill_line.values(),
        "taps": tap_line.values(),
        "weights": bank_values,
        "est": est_values,
        "error": error_line.values(),
        "snap_take": snap_line,
        "err_take": err_line,
        "clear": clear_line,
        "adapt_en": field_values["adapt_en"],
        "delay": field_values["delay"],
        "forget_shift": field_values["forget_shift"],
        "mu_shift": field_values["mu_shift"],
        "delta": field_values["delta"],
        "updates": update_values,
        "_starts": starts,
        "_snapshots": snapshots,
        "_jobs": jobs,
        "_errors": errors,
        "_read_words": read_words,
    }
