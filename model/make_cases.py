#!/usr/bin/env python3
import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pimc_model import (CORR_LAGS, Pimc, ZERO, basis_word, cmul, join, rnd, sat16, split)

FILTER = (1, 3, 5, 6, 5, 3, 1)
WIDE_FILTER = (1, 4, 1)
LONG_AGO = 1 << 20

# a packet of eight ring bytes and the crossing take about 110 core cycles
LANDING_LEAD = 128


def gain(re, im):
    return (int(round(re * 32768)), int(round(im * 32768)))


# stimulus

class Stimulus:
    def __init__(self, seed, paths, noise=8, amplitude=2900, taps=FILTER, period=None):
        self.random = random.Random(seed)
        self.period = period
        self.noise_samples = [[], []]
        self.paths = paths
        self.noise = noise
        self.taps = taps
        self.amplitude = amplitude
        self.white = [[], []]
        self.products = [[], []]
        self.transmitting = [True, True]
        self.index = [0, 0]
        self.history = 300

    def extend(self, transmitter, count):
        white = self.white[transmitter]
        products = self.products[transmitter]
        norm = math.isqrt(sum(t * t for t in self.taps) * (1 << 30) // 3)
        while len(products) < count:
            white.append((self.random.randint(-32768, 32767), self.random.randint(-32768, 32767)))
            if not self.transmitting[transmitter]:
                products.append(ZERO)
                continue
            window = white[-len(self.taps):]
            re = sum(t * w[0] for t, w in zip(self.taps, window))
            im = sum(t * w[1] for t, w in zip(self.taps, window))
            products.append((sat16(re * self.amplitude // norm), sat16(im * self.amplitude // norm)))

    def term(self, branch, n, term):
        transmitter = branch if term == 0 else 1 - branch
        if self.period:
            n %= self.period
            self.extend(transmitter, self.period)
            return self.products[transmitter][n]
        self.extend(transmitter, n + self.history + 1)
        return self.products[transmitter][n + self.history]

    def noise_sample(self):
        def part():
            return sum(self.random.randint(-self.noise, self.noise) for _ in range(4)) // 2
        return (part(), part())

    def next(self, branch):
        n = self.index[branch]
        self.index[branch] = n + 1
        own = self.term(branch, n, 0)
        cross = self.term(branch, n, 1)
        total = ZERO
        for lag, term, g in self.paths[branch]:
            product = cmul(g, self.term(branch, n - lag, term))
            total = (total[0] + product[0], total[1] + product[1])
        noise = self.noise_sample()
        if self.period:
            stored = self.noise_samples[branch]
            if len(stored) < self.period:
                stored.append(noise)
            noise = stored[n % self.period]
        rx = (sat16(rnd(total[0], 15) + noise[0]), sat16(rnd(total[1], 15) + noise[1]))
        return join(rx), basis_word(own, cross)


# vector file writer

class Run:
    def __init__(self, name, lags):
        self.name = name
        self.model = Pimc(lags)
        self.lines = []
        self.samples = []
        self.last_edge = 0
        self.slack = LONG_AGO
        self.map_edges = {}
        self.landing_due = None
        self.landing_floor = None

    def comment(self, text):
        self.lines.append('# ' + text)

    def sample(self, tag, rx, basis, gap=8, valid=1, basis_tag=None):
        if basis_tag is None:
            basis_tag = tag
        if gap < 8:
            assert self.slack in (0, LONG_AGO), 'an early sample must follow a sample directly'
        if self.landing_floor is not None:
            assert gap >= self.landing_floor, 'a write must land by the next sampling edge'
            self.landing_floor = None
        due = self.landing_due
        if due is not None and due['offset'] == 0:
            self.apply_write(due['address'], due['data'])
        edge = self.last_edge + max(gap, self.slack)
        output = self.model.sample(edge, tag, rx, valid, basis_tag, basis)
        record = dict(gap=gap, tag=tag, rx=rx, valid=valid, basis_tag=basis_tag, basis=basis,
                      edge=edge, output=output, count=self.model.branches[tag].count)
        self.lines.append(record)
        self.samples.append(record)
        if due is not None:
            self.landing_due = None
            record['anchor'] = True
            self.place_landing(due)
            if due['offset'] > 0:
                self.apply_write(due['address'], due['data'])
                self.landing_floor = due['offset']
        self.last_edge = edge
        self.slack = 0
        for event in self.model.events:
            if event[0] == 'map':
                self.map_edges[(event[1], event[2])] = edge
        self.model.events = [event for event in self.model.events if event[0] != 'map']
        return output

    def traffic(self, stimulus, branches, gaps=8):
        outputs = []
        for position, branch in enumerate(branches):
            gap = gaps if isinstance(gaps, int) else gaps[position]
            rx, basis = stimulus.next(branch)
            outputs.append(self.sample(branch, rx, basis, gap))
        return outputs

    def stray_basis(self, gap, tag, basis):
        self.model.stray_basis()
        self.lines.append('basis %d %d %016x' % (gap, tag, basis))

    def idle(self, cycles):
        self.lines.append('idle %d' % cycles)
        self.slack = min(self.slack + cycles, LONG_AGO)

    def ring(self, line):
        self.lines.append(line)
        self.slack = LONG_AGO

    def write(self, address, data):
        self.apply_write(address, data)
        self.ring('write %04x %08x' % (address, data))

    def apply_write(self, address, data):
        if address == 0x000A:
            self.check_threshold()
        if address == 0x0003:
            for b, branch in enumerate(self.model.branches):
                # keep clears away from a pending pick
                if data >> (2 + b) & 1:
                    assert branch.load is None and branch.pick_due is None
        self.model.write(address, data)

    def landing(self, address, data, offset):
        # A snapshot copies at the landing edge itself, which a sample-level model can place only
        # while both filters hold their coefficients.
        filters_off = self.model.config.ctrl & 0xC == 0
        assert self.landing_due is None and (address != 0x0003 or data & 0x30 == 0 or filters_off)
        self.landing_due = dict(address=address, data=data, offset=offset)

    def place_landing(self, due):
        # the packet goes out with an earlier sample, so that the samples keep streaming under it
        anchor = len(self.lines) - 1
        position = anchor
        lead = self.lines[anchor]['gap']
        while lead < LANDING_LEAD and position > 0:
            before = self.lines[position - 1]
            if not isinstance(before, dict) or before.get('anchor') or before['gap'] < 8:
                break
            position -= 1
            lead += before['gap']
        assert self.lines[anchor]['gap'] >= 8
        self.lines.insert(position, 'landing %d %d %04x %08x' % (
            anchor - position + 1, due['offset'], due['address'], due['data']))

    def read(self, address):
        value = self.model.read(address)
        self.ring('read %04x %08x' % (address, value))
        return value

    def read_either(self, address, first, second):
        self.ring('read_either %04x %08x %08x' % (address, first, second))

    def forward(self, hop, command, address, data):
        self.ring('forward %x %02x %04x %08x' % (hop, command, address, data))

    def error_read(self, address):
        self.ring('error_read %04x' % address)

    def error_write(self, address, data):
        self.ring('error_write %04x %08x' % (address, data))

    def unknown(self, command, address):
        assert command < 0x80 and command not in (0x01, 0x02)
        self.ring('unknown %02x %04x' % (command, address))

    def overrun(self, address):
        # only a core register answers fast enough for the bench's quiet time after the response
        assert address < 0x1000
        value = self.model.read(address)
        self.model.ring_overrun()
        self.ring('overrun %04x %08x' % (address, value))

    def ring_reset(self, low):
        self.model.ring_reset()
        self.ring('ring_reset %d' % low)

    def check_threshold(self):
        # the picker may read the threshold of s_end or of s_end + 2, so keep writes out of that gap
        assert all(branch.pick_due is None for branch in self.model.branches)

    def ring_reset_during_write(self, address, data, readback, delay, low):
        if address == 0x000A:
            self.check_threshold()
        before = self.model.read(address)
        self.model.ring_reset()
        self.ring('ring_reset_during w %04x %08x %d %d' % (address, data, delay, low))
        self.read_either(address, before, readback)

    def ring_reset_during_read(self, address, delay, low):
        self.model.ring_reset()
        self.ring('ring_reset_during r %04x %08x %d %d' % (address, 0, delay, low))

    def ring_reset_stalled(self, address, data, period, edges, low, next_address, next_data, count,
                           restart):
        # the abandoned write may be performed or not, so it must leave its register as it is
        assert self.model.read(address) == data
        self.model.ring_reset()
        if count == 8:
            self.apply_write(next_address, next_data)
        self.ring('ring_reset_stalled %04x %08x %d %d %d %04x %08x %d %d' % (
            address, data, period, edges, low, next_address, next_data, count, restart))

    def ring_reset_late(self, kind, address, data, period, edges, delay, low, next_kind, next_address,
                        next_data, restart, limit=0):
        # the abandoned access may be performed or not, so a write must leave its register as it is
        if kind == 'w':
            assert self.model.read(address) == data
        self.model.ring_reset()
        expected = 0
        if next_kind == 'w':
            self.apply_write(next_address, next_data)
        else:
            expected = self.model.read(next_address)
        self.ring('ring_reset_late %s %04x %08x %d %d %d %d %s %04x %08x %08x %d %d' % (
            kind, address, data if kind == 'w' else 0, period, edges, delay, low, next_kind, next_address,
            next_data if next_kind == 'w' else 0, expected, restart, limit))

    def ring_reset_take(self, address, edges, low, next_kind, next_address, next_data, period, lead):
        # the dropped read changes nothing; the next access is performed once
        self.model.ring_reset()
        expected = 0
        if next_kind == 'w':
            self.apply_write(next_address, next_data)
        else:
            expected = self.model.read(next_address)
        self.ring('ring_reset_take %04x %d %d %s %04x %08x %08x %d %d' % (
            address, edges, low, next_kind, next_address, next_data if next_kind == 'w' else 0, expected,
            period, lead))

    def core_reset(self, offset, low):
        assert self.slack == 0 and offset >= 1
        last = self.last_edge + offset
        for record in self.samples:
            if record['edge'] + 16 > last + 1:
                record['output'] = None
        self.forget_map(last)
        self.lines.append('core_reset %d %d' % (offset, low))
        self.after_reset()

    def core_reset_during(self, kind, address, data, low):
        self.lines.append('core_reset_during %s %04x %08x %d' % (kind, address, data, low))
        self.after_reset()

    def forget_map(self, last):
        # a window that ends close to the reset may never reach the macro
        for (branch, lag), edge in self.map_edges.items():
            if edge > last - 200:
                self.model.map[branch][lag] = None

    def after_reset(self):
        self.model.reset()
        self.slack = LONG_AGO

    def snapshot_both(self):
        self.write(0x0003, 0x30)
        for address in range(0x20, 0x28):
            self.read(address)
        for address in range(0x30, 0x38):
            self.read(address)
        for address in range(0x40, 0x80):
            self.read(address)

    def snapshot_fine(self, branch):
        self.write(0x0003, 0x10 << branch)
        base = 0x40 + 32 * branch
        for address in range(base, base + 32):
            self.read(address)

    def snapshot_coarse(self):
        self.write(0x0003, 0x30)
        for address in list(range(0x20, 0x28)) + list(range(0x30, 0x38)):
            self.read(address)

    def fine_words(self, branch):
        # the FINE_TAP words that a snapshot of the model's present state would give
        model = copy.deepcopy(self.model)
        model.write(0x0003, 0x10 << branch)
        base = 0x40 + 32 * branch
        return [[model.read(base + 4 * k + i) for i in range(4)] for k in range(8)]

    def snapshot_in_load_slot(self, stimulus, branch, offset):
        # Sample s_end + 256 of the branch, with a snapshot landing OFFSET edges after its
        # sampling edge and no sample after it. The coefficients change at edges inside that
        # slot, which a sample-level model can't place, so each changed position may show
        # either what sample s_end + 255 used or what sample s_end + 256 uses.
        taps = self.model.branches[branch]
        assert taps.load is not None and taps.load[0] == taps.count
        before = self.fine_words(branch)
        rx, basis = stimulus.next(branch)
        self.sample(branch, rx, basis)
        self.lines[-1]['anchor'] = True
        self.place_landing(dict(address=0x0003, data=0x10 << branch, offset=offset))
        after = self.fine_words(branch)
        changed = [k for k in range(8) if (before[k][2] ^ after[k][2]) & 0x800001FF]
        assert changed and all(after[k][:2] == [0, 0] for k in changed)
        assert any(before[k][:2] != [0, 0] for k in changed)
        for k in changed:
            self.ring('read_tuple %04x %s %s' % (0x40 + 32 * branch + 4 * k,
                                                  ' '.join('%08x' % w for w in before[k]),
                                                  ' '.join('%08x' % w for w in after[k])))
        return changed

    def read_map(self, branch, lags):
        for lag in lags:
            self.read(0x1000 + 0x200 * branch + 2 * lag)
            self.read(0x1001 + 0x200 * branch + 2 * lag)

    def figures(self, first=256, last=1024):
        records = [record for record in self.samples if record['output'] is not None]
        if len(records) < first + last:
            first = last = max(1, len(records) // 4)

        def power(words):
            total = 0
            for word in words:
                value = split(word)
                total += value[0] * value[0] + value[1] * value[1]
            mean = total / max(1, len(words))
            return 10 * math.log10(max(mean, 1e-3) / (1 << 30))

        return (power([record['rx'] for record in records]),
                power([record['output'] for record in records[:first]]),
                power([record['output'] for record in records[-last:]]),
                first, last)

    def text(self, command):
        receive, before, after, first, last = self.figures()
        head = [
            '# generated by model/make_cases.py, do not edit',
            '# run %s, %d samples, CORR_LAGS %d' % (self.name, len(self.samples), self.model.lags),
            '# receive power %.1f dBFS, residual power %.1f dBFS over the first %d outputs and '
            '%.1f dBFS over the last %d (%s)' % (receive, before, first, after, last, command),
        ]
        body = []
        for line in self.lines:
            if isinstance(line, dict):
                expected = 'none' if line['output'] is None else '%08x' % line['output']
                body.append('sample %d %d %08x %d %d %016x %s' % (
                    line['gap'], line['tag'], line['rx'], line['valid'], line['basis_tag'],
                    line['basis'], expected))
            else:
                body.append(line)
        return '\n'.join(head + body + ['end']) + '\n'


def alternate(count, first=0):
    return [(first + k) % 2 for k in range(count)]


def burst(branch, count):
    return [branch] * count


def coarse_taps(run, branch, taps):
    for k, (delay, term) in enumerate(taps):
        run.write(0x0010 + 4 * branch + k, delay | (term << 8))


def span(start, length):
    return start | (length << 8)


# runs

def workload(run):
    paths = [
        [(2, 0, gain(0.40, 0.20)), (3, 0, gain(-0.25, 0.12)), (7, 1, gain(0.15, -0.20)),
         (21, 0, gain(0.10, -0.06)), (30, 1, gain(-0.05, 0.08))],
        [(0, 0, gain(0.45, -0.10)), (1, 0, gain(0.10, 0.20)), (5, 1, gain(-0.18, -0.12)),
         (17, 0, gain(0.08, 0.09)), (33, 1, gain(0.07, -0.04))],
    ]
    stimulus = Stimulus(11, paths)
    coarse_taps(run, 0, [(2, 0), (3, 0), (7, 1), (8, 1)])
    coarse_taps(run, 1, [(0, 0), (1, 0), (5, 1), (6, 1)])
    run.write(0x0007, 256)
    run.write(0x0008, span(10, 32))
    run.write(0x0002, 0xF)
    run.traffic(stimulus, alternate(8000))
    assert run.model.picks[0] >= 1 and run.model.picks[1] >= 1
    run.read(0x000B)
    run.read(0x000C)
    run.read(0x0004)
    run.snapshot_both()


def spacing(run):
    paths = [
        [(0, 0, gain(0.30, -0.20)), (1, 0, gain(0.10, 0.15)), (4, 1, gain(-0.20, 0.05)),
         (9, 0, gain(0.10, 0.05)), (12, 1, gain(-0.06, 0.08))],
        [(1, 0, gain(-0.25, 0.30)), (2, 1, gain(0.12, 0.10)), (3, 0, gain(0.05, -0.10)),
         (8, 1, gain(0.07, -0.09)), (11, 0, gain(0.09, 0.02))],
    ]
    stimulus = Stimulus(12, paths)
    coarse_taps(run, 0, [(0, 0), (1, 0), (4, 1), (5, 1)])
    coarse_taps(run, 1, [(1, 0), (2, 1), (3, 0), (4, 0)])
    run.write(0x0005, 4)
    run.write(0x0007, 256)
    run.write(0x0008, span(7, 8))

    # both 16th samples in adjacent slots, then one branch back to back
    run.traffic(stimulus, alternate(32))
    run.traffic(stimulus, burst(0, 40))
    run.traffic(stimulus, burst(1, 40))
    run.traffic(stimulus, alternate(24, 1))
    run.traffic(stimulus, burst(1, 40))
    run.traffic(stimulus, burst(0, 40))

    # fixed spacings
    for gap in (8, 9, 10, 16, 17):
        run.traffic(stimulus, alternate(96), gap)
        run.traffic(stimulus, burst(0, 48), gap)
        run.traffic(stimulus, burst(1, 48), gap)

    # mixed spacings and bursts
    generator = random.Random(12)
    while len(run.samples) < 3000:
        branch = generator.randint(0, 1)
        length = generator.choice((1, 2, 3, 5, 16, 17, 33))
        gaps = [generator.choice((8, 8, 9, 10, 16, 17)) for _ in range(length)]
        run.traffic(stimulus, burst(branch, length), gaps)
    run.snapshot_both()
    run.read(0x0004)


def tapset(run):
    paths = [
        [(0, 0, gain(0.30, 0.10)), (2, 1, gain(-0.15, 0.20)), (12, 0, gain(0.10, -0.08)),
         (15, 1, gain(0.06, 0.07))],
        [(1, 0, gain(0.25, -0.25)), (3, 1, gain(0.10, 0.05)), (11, 1, gain(-0.08, 0.09)),
         (16, 0, gain(0.07, 0.03))],
    ]
    stimulus = Stimulus(13, paths)
    run.write(0x0007, 256)
    run.write(0x0008, span(10, run.model.lags))
    run.write(0x0002, 0xF)
    generator = random.Random(13)
    phase = 0
    while len(run.samples) < 6000:
        # run to a chosen phase of the 16-sample block or of the pick
        target_branch = generator.randint(0, 1)
        branch = run.model.branches[target_branch]
        load = branch.load[0] if branch.load is not None else None
        choices = [15, 16, 17, 31, 32, 33]
        offset = choices[phase % len(choices)]
        if load is not None and phase % 3 == 0:
            goal = load - 1 + phase % 4 - 1
        else:
            goal = branch.count + (offset - branch.count) % 16 + 16 * generator.randint(0, 2)
        while run.model.branches[target_branch].count < goal:
            pattern = generator.choice(('alternate', 'same', 'other'))
            if pattern == 'alternate':
                branches = alternate(2, generator.randint(0, 1))
            elif pattern == 'same':
                branches = [target_branch]
            else:
                branches = [1 - target_branch, target_branch]
            gaps = [generator.choice((8, 8, 8, 9, 10, 17)) for _ in branches]
            run.traffic(stimulus, branches, gaps)

        action = phase % 5
        if action == 0:
            k = generator.randint(0, 3)
            delay = generator.choice((0, 1, 2, 3, 12, 15, 16, 11, 40))
            run.write(0x0010 + 4 * target_branch + k, delay | (generator.randint(0, 1) << 8))
        elif action == 1:
            run.write(0x0003, 1 << target_branch)
        elif action == 2:
            run.write(0x0003, 3)
        elif action == 3:
            k = generator.randint(0, 3)
            run.write(0x0010 + 4 * target_branch + k, run.model.read(0x0010 + 4 * target_branch + k))
        else:
            for b, other in enumerate(run.model.branches):
                if other.load is not None and other.load[0] == other.count:
                    run.traffic(stimulus, [b])
            run.write(0x0003, 0x10 << target_branch)
            base = 0x40 + 32 * target_branch
            for address in range(base, base + 32):
                run.read(address)
        phase += 1

    # writes landing while samples stream, and sweeps that end with the picker off
    run.write(0x0002, 0xD)

    def to_block_end(b):
        branch = run.model.branches[b]
        goal = branch.count + 32 + (15 - branch.count) % 16
        while branch.count < goal:
            run.traffic(stimulus, [1 - b, b])

    def coarse_set(b):
        return any(c != ZERO for c in run.model.branches[b].coarse)

    # a restart between a block's last sample and the branch's next, so that its update is dropped
    for gap in (8, 9, 10):
        for offset in (1, gap // 2, gap):
            to_block_end(0)
            assert coarse_set(0)
            run.landing(0x0003, 0x1, offset)
            run.traffic(stimulus, [0, 0], [8, gap])
    run.traffic(stimulus, alternate(64))

    # coarse delay moves landing on a sampling edge, one edge after it and on the next one
    for offset, gap, anchor_branch in ((0, 8, 1), (1, 8, 1), (8, 8, 1), (9, 9, 1), (4, 8, 0)):
        to_block_end(1)
        address = 0x0014 + offset % 4
        old = run.model.read(address)
        assert run.model.branches[1].coarse[offset % 4] != ZERO
        run.landing(address, (old & 0xFF) ^ 0x20 | old & 0x100, offset)
        run.traffic(stimulus, [anchor_branch, 1], [8, gap])
    run.traffic(stimulus, alternate(64))
    run.snapshot_both()


def correlator(run):
    paths = [
        [(1, 0, gain(0.30, 0.10)), (6, 1, gain(0.12, -0.10)), (10, 0, gain(0.10, 0.06)),
         (11, 1, gain(-0.07, 0.05))],
        [(0, 0, gain(-0.20, 0.25)), (9, 0, gain(0.10, -0.10)), (7, 1, gain(0.06, 0.08))],
    ]
    stimulus = Stimulus(14, paths)
    lags = range(3 * run.model.lags)
    coarse_taps(run, 0, [(1, 0), (2, 0), (6, 1), (7, 1)])
    run.write(0x0007, 256)
    run.write(0x0008, span(0, len(lags)))
    run.write(0x0002, 0xF)

    # both windows end in adjacent slots under back-to-back traffic
    run.traffic(stimulus, alternate(512 * 3))
    run.read(0x000B)
    run.read_map(0, lags)
    run.read_map(1, lags)

    # same-branch bursts and gaps of 9 and 10
    generator = random.Random(14)
    while run.model.sweeps[0] < 3 or run.model.sweeps[1] < 3:
        branch = generator.randint(0, 1)
        length = generator.choice((1, 4, 9, 24))
        gaps = [generator.choice((8, 8, 9, 10)) for _ in range(length)]
        run.traffic(stimulus, burst(branch, length), gaps)
    run.read(0x000B)
    run.read_map(0, lags)
    run.read_map(1, lags)

    # restart and a sweep of branch 0 alone in bursts of 9 and 10
    run.write(0x0009, 18)
    while run.model.sweeps[0] < 4:
        run.traffic(stimulus, burst(0, 9), 9)
        run.traffic(stimulus, burst(0, 10), 10)
        run.traffic(stimulus, [1], 8)
    run.read(0x000B)
    run.read_map(0, lags)


def span_run(run):
    paths = [
        [(0, 0, gain(0.25, 0.10)), (37, 0, gain(0.10, -0.08)), (101, 1, gain(0.08, 0.08)),
         (109, 0, gain(-0.06, 0.09)), (180, 1, gain(0.07, 0.02)), (253, 0, gain(0.09, -0.05))],
        [(0, 0, gain(0.20, -0.15)), (64, 1, gain(0.10, 0.05))],
    ]
    stimulus = Stimulus(15, paths, taps=WIDE_FILTER)
    mostly_first = [0] * 7 + [1]
    run.write(0x0007, 256)
    run.write(0x0008, span(0, 256))
    run.write(0x0009, 19)

    # full span on branch 0, branch 1 in every eighth slot
    while run.model.sweeps[0] < 1:
        run.traffic(stimulus, mostly_first)
    run.read(0x000B)
    run.read_map(0, list(range(0, 16)) + list(range(90, 126)) + list(range(240, 256)))

    # a span that is not a multiple of the window, its last window two lags long
    length = 7 * run.model.lags + 2
    run.write(0x0008, span(100, length))
    while run.model.sweeps[0] < 2:
        run.traffic(stimulus, mostly_first)
    run.read(0x000B)
    run.read_map(0, list(range(0, 4)) + list(range(96, 104 + length)) + list(range(252, 256)))

    # a span clipped at lag 255
    run.write(0x0008, span(250, 20))
    while run.model.sweeps[0] < 3:
        run.traffic(stimulus, mostly_first)
    run.read(0x0008)
    run.read_map(0, list(range(0, 10)) + list(range(240, 256)))

    # one window of 2,048 samples
    run.write(0x0007, 2048)
    run.write(0x0009, 20)
    run.write(0x0008, span(34, run.model.lags))
    while run.model.sweeps[0] < 4:
        run.traffic(stimulus, mostly_first)
    run.read(0x000B)
    run.read(0x000C)
    run.read_map(0, range(30, 46))


def advance(run, stimulus, target, pattern=(0, 0, 0, 1)):
    while run.model.branches[0].count < target:
        branch = pattern[run.pattern_position % len(pattern)]
        run.pattern_position += 1
        run.traffic(stimulus, [branch])


def held(run, branch):
    return [None if tap is None else (tap['lag'], tap['term']) for tap in run.model.branches[branch].taps]


def last_pick(run, branch):
    picks = [event for event in run.model.events if event[0] == 'pick' and event[1] == branch]
    return picks[-1]


def picker(run):
    # one sweep of 16 lags is exactly one period of the stimulus, so sweeps on the raw signal repeat
    period = 256 * -(-16 // run.model.lags)
    fine_paths = [(19, 0, gain(0.20, 0.0)), (22, 1, gain(0.0, 0.19)), (25, 0, gain(-0.18, 0.0)),
                  (17, 1, gain(0.12, 0.12)), (27, 0, gain(0.0, -0.17)), (26, 1, gain(0.16, 0.0)),
                  (20, 1, gain(-0.11, 0.11)), (16, 0, gain(0.0, 0.11))]
    paths = [
        [(2, 0, gain(0.10, -0.03)), (30, 0, gain(0.12, 0.09))] + fine_paths,
        [(1, 0, gain(0.25, 0.10)), (24, 0, gain(0.12, -0.08)), (19, 1, gain(0.09, 0.09))],
    ]
    stimulus = Stimulus(16, paths, taps=(1, 16, 1), period=period)
    run.pattern_position = 0
    coarse_taps(run, 0, [(2, 0), (3, 0), (30, 0), (31, 0)])
    run.write(0x0002, 0xC)
    run.write(0x0007, 256)
    run.write(0x0009, 17)
    run.write(0x0008, span(16, 16))
    advance(run, stimulus, 64)

    def sweep_end(k):
        return 64 + k * period

    def energy(model, lag, term):
        return model.map[0][lag] >> (32 * (1 - term)) & 0xFFFFFFFF

    # two sweeps on the raw receive signal with equal energies
    run.write(0x0002, 0xE)
    run.write(0x0008, span(16, 16))
    advance(run, stimulus, sweep_end(1) + 257)
    first = held(run, 0)
    assert sorted(first) == sorted(path[:2] for path in fine_paths), first
    taps = run.model.branches[0].taps
    order = sorted(range(8), key=lambda k: taps[k]['score'])
    weakest = order[0]
    assert energy(run.model, 30, 0) > taps[weakest]['score']
    run.snapshot_fine(0)
    advance(run, stimulus, sweep_end(2))
    run.write(0x0002, 0xF)
    run.write(0x0008, span(16, 16))
    advance(run, stimulus, sweep_end(2) + 257)
    assert held(run, 0) == first and len(last_pick(run, 0)[4]) == 8
    run.snapshot_fine(0)

    # the raw energies are noisy, so the new path is sized on a copy of the run until its energy
    # lies halfway between the two weakest scores
    target = math.sqrt(taps[order[0]]['score'] * taps[order[1]]['score'])
    amplitude = 4000
    for _ in range(3):
        trial_run, trial_stimulus = copy.deepcopy((run, stimulus))
        advance(trial_run, trial_stimulus, sweep_end(3))
        trial_stimulus.paths[0].append((18, 1, (amplitude, 0)))
        advance(trial_run, trial_stimulus, sweep_end(4))
        amplitude = int(amplitude * math.sqrt(target / energy(trial_run.model, 18, 1)))

    # on the residual, the converged taps stay held
    advance(run, stimulus, sweep_end(3))
    stimulus.paths[0].append((18, 1, (amplitude, 0)))
    advance(run, stimulus, sweep_end(3) + 257)
    assert held(run, 0) == first and len(last_pick(run, 0)[4]) == 8

    # a new strong path replaces only the weakest held tap
    advance(run, stimulus, sweep_end(4) + 257)
    expected = list(first)
    expected[weakest] = (18, 1)
    assert held(run, 0) == expected and len(last_pick(run, 0)[4]) == 7, (held(run, 0), expected)
    run.snapshot_fine(0)

    # a path that vanishes loses its score once its tap has aged
    run.write(0x000A, 512)
    vanished = expected.index((27, 0))
    advance(run, stimulus, sweep_end(5))
    stimulus.paths[0] = [path for path in stimulus.paths[0] if path[:2] != (27, 0)]
    advance(run, stimulus, sweep_end(5) + 257)
    assert held(run, 0) == expected
    advance(run, stimulus, sweep_end(6) + 257)
    expected[vanished] = first[weakest]
    assert held(run, 0) == expected, (held(run, 0), expected)
    run.snapshot_fine(0)

    # a coarse delay moved next to held lags releases their taps at the next pick
    advance(run, stimulus, sweep_end(7))
    run.write(0x0013, 22 | (1 << 8))
    advance(run, stimulus, sweep_end(7) + 257)
    moved = [k for k, tap in enumerate(expected) if abs(tap[0] - 22) <= 2]
    assert expected.index((22, 1)) in moved and len(moved) >= 2, expected
    assert all(tap is None or abs(tap[0] - 22) > 2 for tap in held(run, 0))
    assert all(held(run, 0)[k] == expected[k] for k in range(8) if k not in moved)
    run.snapshot_fine(0)

    # cleared scores give a fresh pick from the map
    run.write(0x0013, 31)
    run.write(0x0003, 0x4)
    advance(run, stimulus, sweep_end(8) + 257)
    assert all(tap['score'] > 0 for tap in run.model.branches[0].taps if tap is not None)
    assert len(last_pick(run, 0)[4]) == 0
    run.snapshot_fine(0)
    run.read(0x000B)
    run.read(0x000C)


def snapshot(run):
    period = 256 * -(-16 // run.model.lags)
    fine_paths = [(19, 0, gain(0.20, 0.0)), (22, 1, gain(0.0, 0.19)), (25, 0, gain(-0.18, 0.0)),
                  (17, 1, gain(0.12, 0.12)), (27, 0, gain(0.0, -0.17)), (26, 1, gain(0.16, 0.0)),
                  (20, 1, gain(-0.11, 0.11)), (16, 0, gain(0.0, 0.11))]
    paths = [
        [(2, 0, gain(0.10, -0.03)), (30, 0, gain(0.12, 0.09))] + fine_paths,
        [(1, 0, gain(0.25, 0.10)), (24, 0, gain(0.12, -0.08)), (19, 1, gain(0.09, 0.09))],
    ]
    stimulus = Stimulus(23, paths, taps=(1, 16, 1), period=period)
    branch = run.model.branches[0]
    run.pattern_position = 0
    coarse_taps(run, 0, [(2, 0), (3, 0), (30, 0), (31, 0)])
    run.write(0x0002, 0xC)
    run.write(0x0007, 256)
    run.write(0x0009, 17)
    run.write(0x0008, span(16, 16))
    advance(run, stimulus, 64)
    run.write(0x0002, 0xE)
    run.write(0x0008, span(16, 16))

    def to_load(before):
        while branch.load is None:
            advance(run, stimulus, branch.count + 1)
        advance(run, stimulus, branch.load[0] - before)

    def changed(old):
        return [k for k in range(8) if held(run, 0)[k] != old[k]]

    def moving():
        return [k for k in range(8) if branch.taps[k] != branch.load[1][k]]

    # first pick, then NLMS adapts the new taps for a sweep
    to_load(0)
    advance(run, stimulus, branch.count + 1)
    first = held(run, 0)
    assert all(first)

    # a coarse delay next to held lags changes their positions, and a snapshot in the pause
    # after sample s_end + 255 shows the set and coefficients that sample used
    run.write(0x0013, 22 | (1 << 8))
    to_load(0)
    assert any(branch.fine[k] != ZERO for k in moving())
    run.snapshot_fine(0)
    advance(run, stimulus, branch.count + 1)
    second = held(run, 0)
    assert changed(first)
    run.snapshot_fine(0)

    # with NLMS and RLS off, a snapshot lands under streaming samples in the last slot before
    # the load
    run.write(0x0002, 0x2)
    run.write(0x0013, 27)
    to_load(1)
    assert any(branch.fine[k] != ZERO for k in moving())
    run.traffic(stimulus, [0])
    run.landing(0x0003, 0x10, 7)
    run.traffic(stimulus, [1, 0])
    for address in range(0x40, 0x60):
        run.read(address)
    assert changed(second)
    run.snapshot_fine(0)


def load_slot(run):
    # both branches at full rate, CORR_WINDOW 256, CORR_SPAN start 6 and length 6, CTRL and the
    # other registers at their reset values; a coarse delay moved onto a held fine path between
    # sweeps makes each pick change positions
    fine_paths = [(6, 0, gain(0.16, 0.05)), (7, 1, gain(0.0, 0.15)), (8, 0, gain(-0.14, 0.0)),
                  (9, 1, gain(0.10, -0.10)), (10, 0, gain(0.0, -0.13)), (11, 1, gain(0.12, 0.0))]
    paths = [
        [(0, 0, gain(0.25, -0.05)), (1, 0, gain(0.10, 0.08))] + fine_paths,
        [(0, 0, gain(0.20, 0.10)), (2, 1, gain(0.08, -0.06))] + fine_paths[:3],
    ]
    stimulus = Stimulus(41, paths, taps=(1, 16, 1))
    branch = run.model.branches[0]
    run.pattern_position = 0
    coarse_taps(run, 0, [(0, 0), (1, 0), (2, 1), (3, 1)])
    coarse_taps(run, 1, [(0, 0), (1, 0), (2, 1), (3, 1)])
    run.write(0x0007, 256)
    run.write(0x0008, span(6, 6))

    def pair(tap):
        return None if tap is None else (tap['lag'], tap['term'])

    def to_load():
        limit = branch.count + 4096
        while True:
            assert branch.count < limit
            while branch.load is None:
                advance(run, stimulus, branch.count + 1, (0, 1))
            moving = [k for k in range(8) if pair(branch.taps[k]) != pair(branch.load[1][k])]
            if any(branch.fine[k] != ZERO and branch.taps[k] is not None for k in moving):
                advance(run, stimulus, branch.load[0], (0, 1))
                return
            advance(run, stimulus, branch.load[0] + 1, (0, 1))

    # coarse delay 3 of branch 0 moves between lag 3, which releases no fine lag of the span,
    # and lag 8, which releases the held taps at lags 6 to 10 so that their positions change
    # The write's packet streams under the samples before s_end + 256, which is held back only as
    # far as the landing needs, and which follows a sample of branch 1 as in full-rate
    # alternating traffic. (Right after s_end + 255 of its own branch, the last bank writes of
    # s_end + 255 may still be due, which a sample-level model can't place.)
    for offset in [0, 1, 2, 3, 4, 5, 6, 7, 9, 11]:
        run.write(0x0013, 3 | (1 << 8))
        advance(run, stimulus, branch.count + 700, (0, 1))
        run.write(0x0013, 8 | (1 << 8))
        to_load()
        run.traffic(stimulus, [1])
        run.snapshot_in_load_slot(stimulus, 0, offset)
        run.pattern_position += 2


def raw_pick(run):
    paths = []
    for own_lag in (40, 44):
        paths.append([(5, 0, gain(0.30, 0.10)), (6, 0, gain(-0.15, 0.12)), (20, 1, gain(0.12, -0.08)),
                      (21, 1, gain(0.06, 0.05)), (own_lag, 0, gain(0.12, 0.04)),
                      (47, 1, gain(-0.08, 0.06)), (55, 0, gain(0.05, -0.05)),
                      (71, 1, gain(0.07, 0.02))])
    stimulus = Stimulus(38, paths, amplitude=2500)
    for b in range(2):
        coarse_taps(run, b, [(5, 0), (6, 0), (20, 1), (21, 1)])
    run.write(0x0006, 3)
    run.write(0x0007, 256)
    run.write(0x0008, span(30, 48))
    run.write(0x0009, 16)

    # run to a pick on the raw source that keeps a held tap scored below the weakest pair it keeps
    kept = None
    while kept is None:
        assert len(run.samples) < 40000
        before = [list(branch.taps) for branch in run.model.branches]
        run.traffic(stimulus, alternate(2))
        for event in [event for event in run.model.events if event[0] == 'pick']:
            _, b, _, new_taps, retained = event
            lowest = min((tap['score'] for tap in new_taps if tap is not None), default=0)
            if any(before[b][k]['score'] < lowest for k in retained):
                kept = b
        run.model.events = [event for event in run.model.events if event[0] != 'pick']

    # the kept tap goes on cancelling after the load
    goal = run.model.branches[kept].count + 256 + 512
    while run.model.branches[kept].count < goal:
        run.traffic(stimulus, alternate(2))
    run.snapshot_fine(kept)
    run.read(0x000B)
    run.read(0x000C)


def resets(run):
    paths = [
        [(0, 0, gain(0.30, 0.10)), (3, 1, gain(-0.12, 0.15)), (10, 0, gain(0.08, -0.06))],
        [(1, 0, gain(0.20, -0.20)), (2, 0, gain(0.10, 0.05)), (12, 1, gain(0.05, 0.07))],
    ]
    stimulus = Stimulus(17, paths)

    def configure():
        coarse_taps(run, 0, [(0, 0), (1, 0), (3, 1), (4, 1)])
        run.write(0x0007, 256)
        run.write(0x0008, span(6, 8))

    configure()
    run.traffic(stimulus, alternate(1200))

    # core reset alone in mid-traffic, outputs in flight are lost
    run.core_reset(5, 40)
    run.traffic(stimulus, [0], 0)
    run.traffic(stimulus, alternate(63, 1))
    run.read(0x0002)
    run.read(0x0010)
    configure()
    run.traffic(stimulus, alternate(700))

    # a core reset of 5 cycles, then a register access right away
    run.core_reset(12, 5)
    run.read(0x0007)
    run.traffic(stimulus, [1], 0)
    run.traffic(stimulus, alternate(400))

    # a long core reset, with accesses inside it and its stretch
    run.core_reset(1, 1500)
    run.error_read(0x0002)
    run.error_write(0x0005, 0x0000000C)
    run.read_either(0x8000, 0x00000000, 0x00000002)
    run.idle(1600)
    run.read(0x0005)
    run.traffic(stimulus, [0], 0)
    configure()
    run.traffic(stimulus, alternate(600))

    # ring reset alone in mid-traffic, between packets and during accesses
    run.ring_reset(3)
    run.read(0x0007)
    run.traffic(stimulus, alternate(200))
    run.ring_reset_during_write(0x000A, 0x00000123, 0x00000123, 0, 2)
    run.write(0x000A, 0x00000040)
    run.traffic(stimulus, alternate(200))
    run.ring_reset_during_write(0x0006, 0x00000003, 0x00000003, 3, 4)
    run.write(0x0006, 0x00000004)
    run.traffic(stimulus, alternate(200))
    run.ring_reset_during_read(0x0000, 1, 2)
    run.read(0x0000)
    run.traffic(stimulus, alternate(200))

    # core reset during a pending access
    run.core_reset_during('w', 0x0005, 0x0000000C, 20)
    run.read(0x0005)
    run.traffic(stimulus, [1], 0)
    run.traffic(stimulus, alternate(300))
    run.core_reset_during('r', 0x000B, 0, 5)
    run.read(0x000B)
    run.traffic(stimulus, [0], 0)
    configure()
    run.traffic(stimulus, alternate(800))
    run.read(0x000B)
    run.read(0x000C)
    run.snapshot_both()


def protocol(run):
    paths = [
        [(0, 0, gain(0.30, 0.10)), (255, 1, gain(0.10, -0.10)), (6, 0, gain(0.10, 0.05))],
        [(255, 0, gain(0.20, 0.10)), (0, 1, gain(0.15, -0.05)), (101, 0, gain(0.1, 0.1))],
    ]
    stimulus = Stimulus(18, paths)
    coarse_taps(run, 0, [(0, 0), (255, 1), (100, 0), (101, 0)])
    coarse_taps(run, 1, [(100, 0), (101, 0), (102, 1), (103, 1)])
    run.write(0x0007, 256)
    run.write(0x0008, span(0, run.model.lags))
    run.traffic(stimulus, alternate(600))

    # early samples are dropped
    run.traffic(stimulus, [0, 1, 0], [8, 7, 8])
    run.traffic(stimulus, [1, 1, 0, 1], [8, 1, 8, 8])
    run.traffic(stimulus, [0, 0, 0, 1], [8, 4, 5, 9])
    assert run.read(0x0004) == 1
    run.write(0x0004, 0x1)
    run.read(0x0004)

    # missing basis, stray basis and a tag mismatch
    rx, basis = stimulus.next(0)
    run.sample(0, rx, basis, valid=0)
    rx, basis = stimulus.next(1)
    run.sample(1, rx, basis, valid=0, basis_tag=1)
    run.traffic(stimulus, alternate(20))
    assert run.read(0x0004) == 2
    run.stray_basis(3, 0, stimulus.next(0)[1])
    run.traffic(stimulus, [1], 8)
    run.stray_basis(8, 1, stimulus.next(1)[1])
    run.traffic(stimulus, [0], 12)
    run.traffic(stimulus, alternate(20))
    rx, basis = stimulus.next(1)
    run.sample(1, rx, basis, basis_tag=0)
    run.traffic(stimulus, alternate(20))
    assert run.read(0x0004) == 6
    run.write(0x0004, 0x4)
    run.read(0x0004)
    run.write(0x0004, 0x3)
    run.read(0x0004)
    run.traffic(stimulus, alternate(400))
    run.snapshot_both()

    # delays 0 and 255 on the fine stage
    run.write(0x0008, span(256 - run.model.lags, run.model.lags))
    run.traffic(stimulus, alternate(800))
    run.write(0x0008, span(0, run.model.lags))
    run.traffic(stimulus, alternate(800))
    run.snapshot_both()
    lags = [tap['lag'] for branch in run.model.branches for tap in branch.taps if tap is not None]
    assert 0 in lags and 255 in run.model.picked_lags

    # saturation at full scale
    full = (0x7FFF7FFF, 0x80008000, 0x7FFF8000, 0x80007FFF)
    run.write(0x0006, 0)
    run.write(0x0005, 2)
    for _ in range(300):
        for branch in (0, 1):
            run.sample(branch, 0x7FFF7FFF, 0x0001000100010001)
    coefs = [c for branch in run.model.branches for c in branch.fine]
    assert any(part in ((1 << 23) - 1, -(1 << 23)) for c in coefs for part in c)
    generator = random.Random(18)
    for _ in range(300):
        for branch in (0, 1):
            rx = generator.choice(full)
            basis = (generator.choice(full) << 32) | generator.choice(full)
            run.sample(branch, rx, basis)
    run.snapshot_both()
    assert any(record['output'] in (0x7FFF7FFF, 0x80008000, 0x7FFF8000, 0x80007FFF) for record in run.samples[-600:])
    run.write(0x0006, 4)
    run.write(0x0005, 8)
    run.write(0x0003, 0x3)
    run.traffic(stimulus, alternate(1400))
    run.snapshot_both()
    run.read(0x0004)


def rls(run):
    paths = [
        [(0, 0, gain(0.35, -0.15)), (1, 0, gain(0.20, 0.10)), (5, 1, gain(-0.15, 0.12)),
         (9, 1, gain(0.05, 0.05))],
        [(2, 0, gain(-0.30, 0.20)), (3, 1, gain(0.10, -0.20)), (4, 0, gain(0.08, 0.04))],
    ]
    stimulus = Stimulus(19, paths)
    coarse_taps(run, 0, [(0, 0), (1, 0), (5, 1), (9, 1)])
    coarse_taps(run, 1, [(2, 0), (3, 1), (4, 0), (6, 0)])
    run.write(0x0002, 0x4)

    # the coarse filter converging, then both extremes of the forgetting factor
    run.traffic(stimulus, alternate(2000))
    run.snapshot_coarse()
    run.write(0x0005, 2)
    run.traffic(stimulus, alternate(600))
    run.snapshot_coarse()
    run.write(0x0005, 15)
    run.traffic(stimulus, alternate(600))
    run.snapshot_coarse()
    run.write(0x0005, 1)
    run.traffic(stimulus, alternate(200))

    # transmitters off after a restart, so that P grows to its bound
    run.write(0x0005, 5)
    run.write(0x0003, 0x3)
    stimulus.transmitting = [False, False]
    run.traffic(stimulus, alternate(2000))
    for branch in run.model.branches:
        assert max(branch.p[k][k][0] for k in range(4)) > (1 << 30) - (1 << 26)
        assert all(branch.p[k][k][0] <= 1 << 30 for k in range(4))
    run.snapshot_coarse()

    # traffic resumes and the coarse filter converges again
    stimulus.transmitting = [True, True]
    run.write(0x0005, 8)
    run.traffic(stimulus, alternate(2200))
    run.snapshot_coarse()
    run.read(0x0005)


def stalled(run):
    paths = [
        [(0, 0, gain(0.30, -0.10)), (2, 1, gain(0.12, 0.08))],
        [(1, 0, gain(-0.25, 0.15)), (3, 1, gain(0.10, -0.05))],
    ]
    stimulus = Stimulus(23, paths)
    run.write(0x000A, 195)
    run.read(0x0005)

    # clk stopped with the request in the core's synchronizer, then a discarded packet
    run.ring_reset_stalled(0x0005, 8, 0, 1, 2, 0x000A, 0x000000C3, 4, 7)
    run.read(0x000A)
    run.ring_reset_stalled(0x0005, 8, 0, 2, 4, 0x000A, 0x000000C3, 7, 9)
    run.read(0x000A)

    # clk at 250 ns, with the ring reset and the discarded packet between two of its edges
    run.ring_reset_stalled(0x0005, 8, 250, 2, 3, 0x000A, 0x000000C3, 5, 0)
    run.read(0x000A)
    run.read(0x0005)

    # clk restarted between the address and data bytes of a complete write to COMMAND, with the
    # coefficients converged, so that a restart sent by nobody would show in the outputs
    run.write(0x0005, 9)
    run.traffic(stimulus, alternate(800))
    run.ring_reset_stalled(0x0005, 9, 0, 2, 3, 0x0003, 0, 8, 4)
    run.traffic(stimulus, alternate(200))
    run.read(0x0005)
    run.read(0x000A)


def late_acknowledge(run):
    run.write(0x000A, 115)
    run.write(0x0005, 8)

    # clk stopped after edge C1 + 2 or C1 + 3, where the core has taken the read of RLS_CFG,
    # then a ring reset and a read or a write of PICK_THRESHOLD before clk restarts
    for edges, delay, low, restart in ((3, 0, 2, 12), (4, 1, 3, 20), (3, 3, 4, 30), (4, 2, 2, 17)):
        run.ring_reset_late('r', 0x0005, 0, 0, edges, delay, low, 'r', 0x000A, 0, restart)
    run.ring_reset_late('r', 0x0005, 0, 0, 3, 0, 2, 'w', 0x000A, 0xA862, 12)
    run.read(0x000A)
    run.ring_reset_late('r', 0x0005, 0, 0, 4, 2, 3, 'w', 0x000A, 0x0073, 25)
    run.read(0x000A)

    # clk at 250 ns, the ring reset right after edge C1 + 2
    run.ring_reset_late('r', 0x0005, 0, 250, 3, 0, 2, 'r', 0x000A, 0, 0)
    run.ring_reset_late('r', 0x0005, 0, 250, 3, 0, 2, 'w', 0x000A, 0xA862, 0)
    run.read(0x000A)
    run.read(0x0005)

    # clk stopped after every edge of an access, from before the core sees the request to after
    # it has acknowledged, for a read and for a write that leaves its register as it is
    for edges in range(1, 9):
        run.ring_reset_late('r', 0x0005, 0, 0, edges, edges % 4, 2 + edges % 3, 'r', 0x000A, 0,
                            12 + 2 * edges)
        run.ring_reset_late('w', 0x0005, 8, 0, edges, (edges + 1) % 4, 2 + (edges + 1) % 3, 'w', 0x000A,
                            0x0100 + edges, 14 + edges)
        run.read(0x000A)

    # clk at 250 ns and 40 ns, with the ring reset at each edge of the access and the next access
    # raised before or after the core's late take
    for period in (250, 40):
        for edges in range(1, 6):
            for delay in (0, 3):
                run.ring_reset_late('r', 0x0005, 0, period, edges, delay, 2, 'r', 0x000A, 0, 0)
        run.ring_reset_late('r', 0x0005, 0, period, 2, 1, 3, 'w', 0x000A, 0x0042, 0)
        run.read(0x000A)
    run.read(0x0005)

    # a map read abandoned while the core waits for the map, clk at 100 ns: the ready line rises
    # at the edge that returns the sequence to READY, so the next read is raised within a few
    # ring cycles of it and answered within the limit (one core period later would exceed it)
    for edges, limit in ((2, 96), (3, 86), (4, 76)):
        for delay in (0, 2):
            run.ring_reset_late('r', 0x1000, 0, 100, edges, delay, 2, 'r', 0x000A, 0, 100, limit - delay // 2)


def dropped_before_take(run):
    run.write(0x000A, 319)

    # a map read whose request the core's synchronizer holds with clk stopped after C1 or C1 + 1,
    # dropped by a ring reset; clk restarts so that the late take edge C1 + 2 falls 60 to 1,800 ps
    # before the next request rises, and the map answers only after that request has risen
    for edges in (1, 2):
        for lead in (60, 400, 1000, 1800):
            run.ring_reset_take(0x10F4, edges, 2, 'r', 0x000A, 0, 0, lead)
        for lead, data in ((60, 35507), (1800, 0x1234)):
            run.ring_reset_take(0x10F4, edges, 2, 'w', 0x000A, data + edges, 0, lead)
            run.read(0x000A)

    # the same with the next request raised 300 ps before the take edge, so that the core takes it
    run.ring_reset_take(0x10F4, 1, 2, 'r', 0x000A, 0, 0, -300)
    run.ring_reset_take(0x10F4, 2, 2, 'w', 0x000A, 0x0141, 0, -300)
    run.read(0x000A)

    # a register read in place of the map read, which decides at C1 + 4
    run.ring_reset_take(0x0005, 1, 2, 'r', 0x000A, 0, 0, 60)
    run.ring_reset_take(0x0005, 2, 2, 'w', 0x000A, 0x0140, 0, 1800)
    run.read(0x000A)

    # clk at 100 ns with no stop: the ring reset drops the read right after C1, and the next
    # request rises at the first or second ring edge after C1 + 2; at 250 ns also after C1 + 1
    for period, edges in ((100, 1), (250, 1), (250, 2)):
        for lead in (0, 10000):
            run.ring_reset_take(0x10F4, edges, 2, 'r', 0x000A, 0, period, lead)
            run.ring_reset_take(0x10F4, edges, 2, 'w', 0x000A, 0x8AB0 + period + 2 * edges + lead // 10000, period,
                                lead)
            run.read(0x000A)
    run.read(0x0005)


def registers(run):
    stimulus = Stimulus(20, [[(0, 0, gain(0.3, 0.1)), (9, 1, gain(0.1, -0.1))],
                             [(1, 0, gain(0.2, -0.2)), (12, 0, gain(0.1, 0.1))]])

    # reset values and unmapped addresses
    for address in list(range(0x0000, 0x0020)) + list(range(0x0020, 0x0080)):
        run.read(address)
    for address in (0x0080, 0x00FF, 0x0FFF, 0x1400, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
        run.read(address)

    # each writable field, its mask and its clipping
    checks = [
        (0x0002, (0xFFFFFFFF, 0x0, 0x5, 0xE)),
        (0x0003, (0x0, 0xC0)),
        (0x0004, (0xFFFFFFFF, 0x0)),
        (0x0005, (0xFFFFFFFF, 0x0, 0x1, 0x2, 0xF, 0x8)),
        (0x0006, (0xFFFFFFF0, 0xF, 0x0, 0x4)),
        (0x0007, (0x0, 0xFF, 0x100, 0x101, 0x3E8, 0x800, 0x801, 0xFFF, 0x800)),
        (0x0008, (0x0, 0xFFFFFFFF, 0x000000FF, 0x0001FF00, 0x00010000)),
        (0x0009, (0xFFFFFFFF, 0x0, 0x14)),
        (0x000A, (0xFFFFFFFF, 0x0, 0x10)),
        (0x0000, (0x12345678,)),
        (0x0001, (0x0,)),
        (0x000B, (0xFFFFFFFF,)),
        (0x000C, (0xFFFFFFFF,)),
        (0x000D, (0xFFFFFFFF,)),
        (0x0021, (0x1,)),
        (0x0043, (0x1,)),
        (0x8000, (0xFFFFFFFF,)),
    ]
    for address, values in checks:
        for value in values:
            run.write(address, value)
            run.read(address)
    for address in range(0x0010, 0x0018):
        run.write(address, 0xFFFFFFFF)
        run.read(address)
        run.write(address, 0x100 | (address & 3) * 3)
        run.read(address)

    # packets for the other instance and responses pass through
    run.forward(1, 0x01, 0x0002, 0x00000000)
    run.forward(2, 0x02, 0x0005, 0x0000000C)
    run.forward(0xFF, 0x02, 0x0002, 0x00000000)
    run.forward(0, 0x81, 0x0002, 0x0000000E)
    run.forward(0, 0x82, 0x0005, 0x00000000)
    run.forward(0, 0xC1, 0x0002, 0x00000000)
    run.forward(3, 0xFF, 0x0000, 0x00000000)
    run.read(0x0002)
    run.read(0x0005)

    # unknown commands change nothing
    run.unknown(0x00, 0x0002)
    run.unknown(0x03, 0x0005)
    run.unknown(0x7F, 0x0001)
    run.read(0x0002)
    run.read(0x0005)

    # a second request while the first is served, and an unknown command that leaves the overrun set
    run.overrun(0x0000)
    assert run.read(0x8000) == 1
    run.unknown(0x04, 0x8000)
    run.read(0x8000)
    run.write(0x8000, 0x00000001)
    run.read(0x8000)
    run.overrun(0x0005)
    run.read(0x8000)
    run.write(0x8000, 0x00000001)
    run.read(0x8000)

    # traffic with picks, snapshots of both branches
    coarse_taps(run, 0, [(0, 0), (1, 0), (2, 0), (3, 0)])
    coarse_taps(run, 1, [(0, 0), (1, 0), (2, 0), (3, 0)])
    run.write(0x0007, 256)
    run.write(0x0008, span(5, 10))
    run.traffic(stimulus, alternate(1600))
    run.snapshot_both()
    run.read(0x000B)
    run.read(0x000C)
    run.read(0x0003)

    # map pairs, and a latch that holds while the window rewrites its word
    run.read_map(0, range(5, 15))
    run.read_map(1, range(5, 15))
    run.read(0x1000 + 2 * 6)
    latched = run.model.map[0][6]
    while run.model.map[0][6] == latched:
        run.traffic(stimulus, alternate(2))
    run.read(0x1001 + 2 * 6)
    run.read(0x1201 + 2 * 7)
    run.read_map(0, [6])
    run.write(0x1000 + 2 * 6, 0xFFFFFFFF)
    run.read_map(0, [6])
    run.read(0x000B)


def powerup(run):
    paths = [
        [(0, 0, gain(0.25, 0.10)), (255, 0, gain(0.15, -0.10)), (246, 1, gain(0.10, 0.08))],
        [(3, 1, gain(-0.20, 0.10)), (250, 0, gain(0.12, 0.05))],
    ]
    stimulus = Stimulus(21, paths)
    run.traffic(stimulus, [0], 0)
    run.traffic(stimulus, alternate(29, 1))
    run.write(0x0013, 255)
    run.write(0x0017, 0)
    run.write(0x0007, 256)
    top = 256 - 3 * run.model.lags
    run.write(0x0008, span(top, 256 - top))
    run.traffic(stimulus, alternate(40))
    run.write(0x0003, 0x30)
    for address in list(range(0x20, 0x28)) + list(range(0x30, 0x38)):
        run.read(address)
    run.traffic(stimulus, alternate(2200))
    run.snapshot_both()
    run.read_map(0, range(top, 256))
    run.read_map(1, range(top, 256))
    run.read(0x000B)
    run.read(0x000C)


# the bench allows twelve runs, so the snapshot and stalled-request scenarios follow the picker and
# reset runs after a core reset
def picker_run(run):
    picker(run)
    run.sample(0, 0, 0)
    run.core_reset(1, 40)
    snapshot(run)
    run.sample(0, 0, 0)
    run.core_reset(1, 40)
    load_slot(run)


def resets_run(run):
    resets(run)
    run.sample(0, 0, 0)
    run.core_reset(1, 40)
    stalled(run)
    late_acknowledge(run)
    dropped_before_take(run)


RUNS = [
    ('workload', workload),
    ('spacing', spacing),
    ('tapset', tapset),
    ('correlator', correlator),
    ('span', span_run),
    ('picker', picker_run),
    ('raw_pick', raw_pick),
    ('resets', resets_run),
    ('protocol', protocol),
    ('rls', rls),
    ('registers', registers),
    ('powerup', powerup),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--lags', type=int, default=CORR_LAGS)
    parser.add_argument('--only', nargs='*')
    arguments = parser.parse_args()

    command = 'python3 model/make_cases.py --out tests/cases'
    if arguments.lags != CORR_LAGS:
        command += ' --lags %d' % arguments.lags
    os.makedirs(arguments.out, exist_ok=True)
    for name, build in RUNS:
        if arguments.only and name not in arguments.only:
            continue
        run = Run(name, arguments.lags)
        build(run)
        text = run.text(command)
        path = os.path.join(arguments.out, name + '.vec')
        with open(path, 'w') as handle:
            handle.write(text)
        receive, before, after, _, _ = run.figures()
        print('%-11s %6d samples %8d bytes  receive %6.1f dBFS  residual %6.1f -> %6.1f dBFS' % (
            name, len(run.samples), len(text), receive, before, after))


if __name__ == '__main__':
    main()
