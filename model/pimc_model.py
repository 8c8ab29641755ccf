#!/usr/bin/env python3
import sys

FINE_TAPS = 8
COARSE_TAPS = 4
CORR_LAGS = 4
LATENCY = 16


# rounding and saturation

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def sat16(x):
    return sat(x, 16)


def sat24(x):
    return sat(x, 24)


def sat32(x):
    return sat(x, 32)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# words and complex values

def split(word):
    return (signed(word >> 16, 16), signed(word, 16))


def join(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def terms(word):
    return (split(word >> 32), split(word & 0xFFFFFFFF))


def basis_word(own, cross):
    return (join(own) << 32) | join(cross)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


ZERO = (0, 0)


# filter sum and residuals

def coef16(c):
    return (c[0] >> 8, c[1] >> 8)


def filter_sum(coefs, regressors):
    total = ZERO
    for c, u in zip(coefs, regressors):
        total = cadd(total, cmul(coef16(c), u))
    return cmap(lambda x: sat16(rnd(x, 14)), total)


def residual(a, b):
    return (sat16(a[0] - b[0]), sat16(a[1] - b[1]))


# nlms

def nlms_power(regressors):
    return sum(v[0] * v[0] + v[1] * v[1] for v in regressors)


def nlms_shift(power, mu):
    exponent = power.bit_length() - 1
    return max(0, mu + exponent - 22)


def nlms_update(e, regressors, mu, enable=True):
    power = nlms_power(regressors)
    if not enable or power == 0:
        return [ZERO] * len(regressors)
    shift = nlms_shift(power, mu)
    return [cmap(lambda x: sat24(rnd(x, shift)), cmul_conj(e, v)) for v in regressors]


def add_coef(c, d):
    return (sat24(c[0] + d[0]), sat24(c[1] + d[1]))


# rls

P0 = 1 << 28


def rls_m(field):
    return max(2, field)


def rls_lambda(m):
    return (1 << 24) - (1 << (24 - m))


def reciprocal(alpha):
    return (1 << 48) // alpha


def p_initial():
    return [[(P0, 0) if k == l else ZERO for l in range(COARSE_TAPS)] for k in range(COARSE_TAPS)]


def p_entry(p, k, l):
    if k <= l:
        return p[k][l]
    return (p[l][k][0], -p[l][k][1])


def rls_update(p, u, r, field_m):
    m = rls_m(field_m)
    n = COARSE_TAPS

    pi = []
    for k in range(n):
        total = ZERO
        for l in range(n):
            total = cadd(total, cmul(p_entry(p, k, l), u[l]))
        pi.append(cmap(lambda x: sat32(rnd(x, 15)), total))

    q = max(0, rnd(sum(u[k][0] * pi[k][0] + u[k][1] * pi[k][1] for k in range(n)), 15))
    alpha = min(rls_lambda(m) + q, (1 << 40) - 1)

    rho = reciprocal(alpha)

    g = [cmap(lambda x: sat32(rnd(x * rho, 24)), pi[k]) for k in range(n)]

    updated = [[ZERO] * n for _ in range(n)]
    for k in range(n):
        for l in range(k, n):
            product = cmul_conj(g[k], pi[l])
            if k == l:
                diagonal = max(0, sat32(p[k][k][0] - rnd(product[0], 24)))
                updated[k][k] = (diagonal, 0)
            else:
                updated[k][l] = (sat32(p[k][l][0] - rnd(product[0], 24)),
                                 sat32(p[k][l][1] - rnd(product[1], 24)))

    # skip the forgetting scale for the whole matrix when a diagonal would pass 64.0
    bounded = all(updated[k][k][0] + rnd(updated[k][k][0], m) <= (1 << 30) for k in range(n))
    if bounded:
        for k in range(n):
            for l in range(k, n):
                updated[k][l] = cmap(lambda x: sat32(x + rnd(x, m)), updated[k][l])

    delta = [cmap(lambda x: sat24(rnd(x, 17)), cmul_conj(r, g[k])) for k in range(n)]
    return updated, delta


# correlator energy

def energy(accumulator, shift):
    a = cmap(lambda x: sat16(rnd(x, shift)), accumulator)
    return a[0] * a[0] + a[1] * a[1]


# delay picker

def near_coarse(lag, coarse_delays):
    return any(abs(lag - d) <= 2 for d in coarse_delays)


def pick(held, span_lags, energies, coarse_delays, threshold, coefs, raw=False):
    # held: FINE_TAPS entries of None or dict(lag, term, score, age)
    # energies: dict lag -> (own, cross); coefs: coefficients used by sample s_end
    # raw: the sweep ran on the receive signal
    candidates = []
    kept_pairs = set()
    for position, tap in enumerate(held):
        if tap is None:
            continue
        if near_coarse(tap['lag'], coarse_delays):
            continue
        score = tap['score']
        c16 = coef16(coefs[position])
        if raw and tap['lag'] in energies:
            score = energies[tap['lag']][tap['term']]
        elif tap['age'] >= 2 and abs(c16[0]) < threshold and abs(c16[1]) < threshold:
            score = 0
        kept_pairs.add((tap['lag'], tap['term']))
        candidates.append((-score, 0, tap['lag'], tap['term'], position, score))

    for lag in span_lags:
        if near_coarse(lag, coarse_delays):
            continue
        for term in (0, 1):
            if (lag, term) in kept_pairs:
                continue
            score = energies[lag][term]
            candidates.append((-score, 1, lag, term, None, score))

    chosen = sorted(candidates)[:FINE_TAPS]

    result = [None] * FINE_TAPS
    retained = set()
    for _, _, lag, term, position, score in chosen:
        if position is not None:
            tap = held[position]
            result[position] = dict(lag=lag, term=term, score=score, age=min(3, tap['age'] + 1))
            retained.add(position)
    free = [position for position in range(FINE_TAPS) if position not in retained]
    for _, _, lag, term, position, score in chosen:
        if position is None:
            result[free.pop(0)] = dict(lag=lag, term=term, score=score, age=0)
    return result, retained


# register map

ID_VALUE = 0x50494D43
RESET_CTRL = 0xE


def clip_window(value):
    return min(max(value & 0xFFF, 256), 2048)


class Config:
    def __init__(self):
        self.ctrl = RESET_CTRL
        self.rls_m = 8
        self.nlms_mu = 4
        self.corr_window = 2048
        self.span_start = 0
        self.span_length = 256
        self.corr_shift = 20
        self.pick_threshold = 16
        self.coarse_delay = [[k for k in range(COARSE_TAPS)] for _ in range(2)]
        self.coarse_term = [[0] * COARSE_TAPS for _ in range(2)]

    def latch(self, branch):
        latched = Config.__new__(Config)
        latched.__dict__.update(self.__dict__)
        latched.coarse_delay = list(self.coarse_delay[branch])
        latched.coarse_term = list(self.coarse_term[branch])
        return latched

    def flag(self, bit):
        return (self.ctrl >> bit) & 1


class Branch:
    def __init__(self, lags):
        self.count = 0
        self.history = [0] * 256

        self.coarse = [ZERO] * COARSE_TAPS
        self.p = p_initial()
        self.coarse_generation = 0
        self.coarse_taps = [(k, 0) for k in range(COARSE_TAPS)]
        self.rls_pending = []

        self.fine = [ZERO] * FINE_TAPS
        self.taps = [None] * FINE_TAPS
        self.fine_generation = 0
        self.nlms_pending = {}

        self.window = 0
        self.window_sample = 0
        self.delay_line = [0] * lags
        self.accumulators = [[ZERO, ZERO] for _ in range(lags)]
        self.sweep_energies = {}

        self.pick_due = None
        self.sweep_end = None
        self.load = None


class Pimc:
    def __init__(self, lags=CORR_LAGS):
        self.lags = lags
        self.map = [[None] * 256 for _ in range(2)]
        self.events = []
        self.picked_lags = set()
        self.overrun = 0
        self.reset()

    def reset(self):
        self.config = Config()
        self.branches = [Branch(self.lags) for _ in range(2)]
        self.status = 0
        self.sweeps = [0, 0]
        self.picks = [0, 0]
        self.rls_restart = [False, False]
        self.clear_scores = [False, False]
        self.corr_restart = [False, False]
        self.snapshots = {}
        self.map_latch = 0
        self.last_edge = None

    # ports

    def stray_basis(self):
        self.status |= 4

    def ring_reset(self):
        self.overrun = 0

    def ring_overrun(self):
        self.overrun = 1

    def sample(self, edge, tag, rx, basis_valid, basis_tag, basis):
        if self.last_edge is not None and edge - self.last_edge < 8:
            self.status |= 1
            return None
        self.last_edge = edge

        word = basis
        if not basis_valid or basis_tag != tag:
            word = 0
            self.status |= 2
            if basis_valid:
                self.status |= 4
        return self.process(tag, split(rx), word)

    # one accepted sample of a branch

    def process(self, b, rx, word):
        branch = self.branches[b]
        i = branch.count
        cfg = self.config.latch(b)
        restart = self.rls_restart[b]
        clear = self.clear_scores[b]
        corr_restart = self.corr_restart[b]
        self.rls_restart[b] = False
        self.clear_scores[b] = False
        self.corr_restart[b] = False

        # picker load
        if branch.load is not None and branch.load[0] == i:
            new_taps, retained = branch.load[1], branch.load[2]
            changed = False
            for position in range(FINE_TAPS):
                if position not in retained and (branch.taps[position] is not None or new_taps[position] is not None):
                    branch.fine[position] = ZERO
                    changed = True
            branch.taps = new_taps
            self.picked_lags.update(tap['lag'] for tap in new_taps if tap is not None)
            if changed:
                branch.fine_generation += 1
            branch.load = None
            self.picks[b] = (self.picks[b] + 1) & 0xFFFF
            self.events.append(('load', b, i, changed))

        if clear:
            for tap in branch.taps:
                if tap is not None:
                    tap['score'] = 0
            if branch.load is not None:
                for tap in branch.load[1]:
                    if tap is not None:
                        tap['score'] = 0

        # nlms commit
        pending = branch.nlms_pending.pop(i - 2, None)
        if pending is not None and pending[0] == branch.fine_generation:
            branch.fine = [add_coef(c, d) for c, d in zip(branch.fine, pending[1])]
        branch.nlms_pending.pop(i - 3, None)

        # coarse restart, tap changes and rls commit
        taps = list(zip(cfg.coarse_delay, cfg.coarse_term))
        changed = [k for k in range(COARSE_TAPS) if taps[k] != branch.coarse_taps[k]]
        if restart or changed:
            branch.p = p_initial()
            branch.coarse_generation += 1
            branch.rls_pending = []
            for k in range(COARSE_TAPS):
                if restart or k in changed:
                    branch.coarse[k] = ZERO
        branch.coarse_taps = taps
        for apply_at, generation, delta in list(branch.rls_pending):
            if apply_at == i:
                branch.rls_pending.remove((apply_at, generation, delta))
                if generation == branch.coarse_generation:
                    branch.coarse = [add_coef(c, d) for c, d in zip(branch.coarse, delta)]

        if corr_restart:
            self.restart_sweep(branch)

        # pick
        if branch.pick_due == i:
            branch.pick_due = None
            if cfg.flag(1):
                self.evaluate_pick(b, branch, cfg)

        # filters
        branch.history[i % 256] = word
        branch.count = i + 1

        def term_at(delay, term):
            if delay > i:
                return ZERO
            return terms(branch.history[(i - delay) % 256])[term]

        u = [term_at(d, t) for d, t in taps]
        v = [term_at(tap['lag'], tap['term']) if tap is not None else ZERO for tap in branch.taps]
        yc = filter_sum(branch.coarse, u)
        r = residual(rx, yc)
        yf = filter_sum(branch.fine, v)
        e = residual(r, yf)

        # adaptation
        delta = nlms_update(e, v, cfg.nlms_mu, cfg.flag(3) == 1)
        branch.nlms_pending[i] = (branch.fine_generation, delta)
        if i % 16 == 15 and cfg.flag(2):
            branch.p, delta = rls_update(branch.p, u, r, cfg.rls_m)
            branch.rls_pending.append((i + 17, branch.coarse_generation, delta))

        self.correlate(b, branch, cfg, i, e if cfg.flag(0) else rx)
        return join(e)

    # correlator

    def span(self, cfg):
        last = min(cfg.span_start + cfg.span_length - 1, 255)
        return list(range(cfg.span_start, last + 1))

    def restart_sweep(self, branch):
        branch.window = 0
        branch.window_sample = 0
        branch.accumulators = [[ZERO, ZERO] for _ in range(self.lags)]
        branch.sweep_energies = {}

    def correlate(self, b, branch, cfg, i, source):
        lags = self.span(cfg)
        windows = (len(lags) + self.lags - 1) // self.lags
        first = cfg.span_start + branch.window * self.lags
        count = min(self.lags, lags[-1] - first + 1)

        word = branch.history[(i - first) % 256] if first <= i else 0
        branch.delay_line = [word] + branch.delay_line[:-1]

        j = branch.window_sample
        if j >= self.lags - 1:
            for k in range(count):
                entry = terms(branch.delay_line[k])
                for t in (0, 1):
                    branch.accumulators[k][t] = cadd(branch.accumulators[k][t], cmul_conj(source, entry[t]))

        if j == cfg.corr_window - 1:
            for k in range(count):
                own = energy(branch.accumulators[k][0], cfg.corr_shift)
                cross = energy(branch.accumulators[k][1], cfg.corr_shift)
                self.map[b][first + k] = (own << 32) | cross
                self.events.append(('map', b, first + k))
                branch.sweep_energies[first + k] = (own, cross)
            branch.accumulators = [[ZERO, ZERO] for _ in range(self.lags)]
            branch.window_sample = 0
            branch.window += 1
            if branch.window == windows:
                branch.window = 0
                branch.sweep_end = dict(sample=i, lags=lags, energies=branch.sweep_energies,
                                        coefs=list(branch.fine), threshold=cfg.pick_threshold,
                                        raw=cfg.flag(0) == 0)
                branch.sweep_energies = {}
                branch.pick_due = i + 2
                self.sweeps[b] = (self.sweeps[b] + 1) & 0xFFFF
                self.events.append(('sweep', b, i))
        else:
            branch.window_sample = j + 1

    # delay picker

    def evaluate_pick(self, b, branch, cfg):
        sweep = branch.sweep_end
        new_taps, retained = pick(branch.taps, sweep['lags'], sweep['energies'], cfg.coarse_delay,
                                  sweep['threshold'], sweep['coefs'], sweep['raw'])
        branch.load = (sweep['sample'] + 256, new_taps, retained)
        self.events.append(('pick', b, sweep['sample'], new_taps, retained))

    # ring accesses

    def read(self, address):
        cfg = self.config
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return self.lags | (LATENCY << 8)
        if address == 0x0002:
            return cfg.ctrl
        if address == 0x0004:
            return self.status
        if address == 0x0005:
            return cfg.rls_m
        if address == 0x0006:
            return cfg.nlms_mu
        if address == 0x0007:
            return cfg.corr_window
        if address == 0x0008:
            return cfg.span_start | (cfg.span_length << 8)
        if address == 0x0009:
            return cfg.corr_shift
        if address == 0x000A:
            return cfg.pick_threshold
        if address == 0x000B:
            return self.sweeps[0] | (self.sweeps[1] << 16)
        if address == 0x000C:
            return self.picks[0] | (self.picks[1] << 16)
        if 0x0010 <= address <= 0x0017:
            b, k = divmod(address - 0x0010, 4)
            return cfg.coarse_delay[b][k] | (cfg.coarse_term[b][k] << 8)
        if 0x0020 <= address <= 0x007F:
            return self.snapshots.get(address, 0)
        if address == 0x8000:
            return self.overrun
        if 0x1000 <= address <= 0x13FF:
            b, offset = divmod(address - 0x1000, 0x200)
            lag, half = divmod(offset, 2)
            if half == 0:
                word = self.map[b][lag]
                if word is None:
                    raise ValueError('map word %d of branch %d was never written' % (lag, b))
                self.map_latch = word
                return word >> 32
            return self.map_latch & 0xFFFFFFFF
        return 0

    def write(self, address, data):
        cfg = self.config
        if address == 0x0002:
            if (cfg.ctrl ^ data) & 1:
                self.corr_restart = [True, True]
            cfg.ctrl = data & 0xF
        elif address == 0x0003:
            for b in range(2):
                if data >> b & 1:
                    self.rls_restart[b] = True
                if data >> (2 + b) & 1:
                    self.clear_scores[b] = True
                if data >> (4 + b) & 1:
                    self.snapshot(b)
        elif address == 0x0004:
            self.status &= ~data & 7
        elif address == 0x0005:
            cfg.rls_m = data & 0xF
        elif address == 0x0006:
            cfg.nlms_mu = data & 0xF
        elif address == 0x0007:
            cfg.corr_window = clip_window(data)
            self.corr_restart = [True, True]
        elif address == 0x0008:
            cfg.span_start = data & 0xFF
            cfg.span_length = (data >> 8) & 0x1FF or 1
            self.corr_restart = [True, True]
        elif address == 0x0009:
            cfg.corr_shift = data & 0x1F
            self.corr_restart = [True, True]
        elif address == 0x000A:
            cfg.pick_threshold = data & 0xFFFF
        elif 0x0010 <= address <= 0x0017:
            b, k = divmod(address - 0x0010, 4)
            cfg.coarse_delay[b][k] = data & 0xFF
            cfg.coarse_term[b][k] = (data >> 8) & 1
        elif address == 0x8000:
            self.overrun &= ~data & 1

    def snapshot(self, b):
        branch = self.branches[b]
        for k, c in enumerate(branch.coarse):
            self.snapshots[0x20 + 16 * b + 2 * k] = c[0] & 0xFFFFFFFF
            self.snapshots[0x20 + 16 * b + 2 * k + 1] = c[1] & 0xFFFFFFFF
        for k, c in enumerate(branch.fine):
            base = 0x40 + 32 * b + 4 * k
            tap = branch.taps[k]
            self.snapshots[base] = c[0] & 0xFFFFFFFF
            self.snapshots[base + 1] = c[1] & 0xFFFFFFFF
            if tap is None:
                self.snapshots[base + 2] = 0
                self.snapshots[base + 3] = 0
            else:
                self.snapshots[base + 2] = tap['lag'] | (tap['term'] << 8) | (tap['age'] << 24) | (1 << 31)
                self.snapshots[base + 3] = tap['score']


# self-test

def self_test():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-1, 1) == 0 and rnd(5, 0) == 5
    assert sat16(40000) == 32767 and sat16(-40000) == -32768
    assert split(0x8000FFFF) == (-32768, -1) and join((-32768, -1)) == 0x8000FFFF

    full = (1 << 23) - 1
    assert filter_sum([(full, 0)] * 4, [(32767, 0)] * 4) == (32767, 0)
    assert filter_sum([(1 << 22, 0)], [(1000, -1000)]) == (1000, -1000)
    assert filter_sum([(0, 1 << 22)], [(1000, -1000)]) == (1000, 1000)
    assert residual((32767, -32768), (-1, 1)) == (32767, -32768)

    assert nlms_shift(1 << 30, 4) == 12 and nlms_shift(1, 0) == 0
    d = nlms_update((1 << 14, 0), [(1 << 14, 0)] + [ZERO] * 7, 4)
    assert d[0] == (1 << 18, 0) and d[1] == ZERO
    assert nlms_update((5, 5), [ZERO] * 8, 4) == [ZERO] * 8

    assert reciprocal(1 << 24) == 1 << 24
    assert reciprocal((1 << 40) - 1) == 256
    assert reciprocal(rls_lambda(2)) == (1 << 48) // (3 << 22)

    # zero basis must leave P bounded at the 64.0 ceiling
    p = p_initial()
    for _ in range(5000):
        p, delta = rls_update(p, [ZERO] * 4, (100, 100), 8)
        assert delta == [ZERO] * 4
    assert all(p[k][k][0] <= 1 << 30 for k in range(4))
    assert p[0][0][0] > (1 << 30) - (1 << 23)

    # identify a fixed 4-tap response
    import random
    generator = random.Random(1)
    target = [(3 << 20, -1 << 20), (0, 1 << 21), (-1 << 19, 0), (1 << 18, 1 << 18)]
    coefs = [ZERO] * 4
    p = p_initial()
    history = []
    for i in range(600):
        history.insert(0, (generator.randint(-4096, 4096), generator.randint(-4096, 4096)))
        u = (history + [ZERO] * 4)[:4]
        wanted = filter_sum(target, u)
        r = residual(wanted, filter_sum(coefs, u))
        p, delta = rls_update(p, u, r, 8)
        coefs = [add_coef(c, dc) for c, dc in zip(coefs, delta)]
    for c, t in zip(coefs, target):
        assert abs(c[0] - t[0]) < 1 << 14 and abs(c[1] - t[1]) < 1 << 14, (coefs, target)

    assert energy(((1 << 44) - 1, 0), 20) == 32767 * 32767
    assert energy((-(1 << 43), -(1 << 43)), 20) == 2 << 30
    assert energy((1 << 19, -(1 << 19)), 20) == 1

    # equal energies over two sweeps give eight distinct pairs
    lags = list(range(10, 18))
    energies = {lag: (80 - 10 * (lag - 10), 0) for lag in lags}
    first, _ = pick([None] * 8, lags, energies, [200] * 4, 16, [ZERO] * 8)
    second, retained = pick(first, lags, energies, [200] * 4, 16, [(1 << 16, 0)] * 8)
    assert [tap['lag'] for tap in second] == lags and len(retained) == 8
    assert all(tap['age'] == 1 for tap in second)

    # a new strong pair replaces only the weakest, in its position
    energies[30] = (1000, 0)
    third, retained = pick(second, lags + [30], energies, [200] * 4, 16, [(1 << 16, 0)] * 8)
    assert [tap['lag'] for tap in third] == lags[:7] + [30] and len(retained) == 7

    # a coarse delay next to a held lag releases it
    fourth, retained = pick(second, lags, energies, [19, 200, 200, 200], 16, [(1 << 16, 0)] * 8)
    assert 7 not in retained and (fourth[7]["lag"], fourth[7]["term"]) == (10, 1)

    # on the raw source a held tap competes on its energy in the map
    energies[17] = (500, 0)
    energies[30] = (100, 0)
    fifth, retained = pick(second, lags + [30], energies, [200] * 4, 16, [(1 << 16, 0)] * 8)
    assert [tap['lag'] for tap in fifth] == lags[:7] + [30]
    sixth, retained = pick(second, lags + [30], energies, [200] * 4, 16, [(1 << 16, 0)] * 8, True)
    assert [tap['lag'] for tap in sixth] == lags[:6] + [30, 17] and 6 not in retained
    assert sixth[7]['score'] == 500 and sixth[7]['age'] == 2

    print('pimc model self-test passed')


if __name__ == '__main__':
    if len(sys.argv) > 1 and sys.argv[1] == 'test':
        self_test()
