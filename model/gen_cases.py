#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the stimulus and expected results of each case
# ============================================================================

import argparse
import heapq
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdr_model as m
from cdr_model import Command, Pair

# ============================================================================
# Margins
# ============================================================================
# Distances, in core cycles, that keep an outcome clear of the latencies that
# the specification leaves to the design.

SET_BEFORE_START    = 40
SET_AFTER_START     = 8
COMMIT_BEFORE_READ  = 16
COMMIT_AFTER_READ   = 26
SNAPSHOT_QUIET      = 60
RESET_QUIET         = 30

# ============================================================================
# Clock ratios
# ============================================================================
# hclk periods in core cycles: the released ratio of the model, and the
# testbench clocks of the released and the fast grade

RATIOS = [
    ('45/16',    m.HCLK_RATIO),
    ('2500/888', 2500 / 888),
    ('2500/800', 2500 / 800),
]

# A core reset must last 12 core_clk and 4 hclk cycles (specification 7.2).
# A case holds its length in core cycles, so 4 hclk cycles must fit at every
# ratio and hclk phase: 13 cycles at 2500/800.
CORE_RESET_MIN_CORE = 12
CORE_RESET_MIN_HCLK = 4

# ============================================================================
# Signals and phasors
# ============================================================================

HYPOTHESIS_SLOPES = [h - 4 for h in range(8)]


def clip(value):
    return max(-512, min(511, value))


def polar(radius, angle):
    c, s = m.coefficients(angle & 0xFFFF)
    return m.rnd(radius * c, 9), m.rnd(radius * s, 9)


class Signal:
    """Dual-polarization band-edge pairs with a timing phase and a DGD ramp."""

    def __init__(self, seed, ax=200, ay=150, alpha=0x0600, slope=1, noise=4,
                 spread=40, quadrature=False):
        self.rng = random.Random(seed)
        self.quadrature = quadrature
        self.ax = ax
        self.ay = ay
        self.alpha = alpha
        self.slope = slope
        self.noise = noise
        self.spread = spread

    def sample(self, radius, angle):
        re, im = polar(radius, angle)
        if self.noise:
            re += self.rng.randrange(-self.noise, self.noise + 1)
            im += self.rng.randrange(-self.noise, self.noise + 1)
        return clip(re), clip(im)

    def pair(self, k):
        scale = 100 - self.rng.randrange(self.spread + 1)
        if self.quadrature:
            psi = 0x2000 + 0x4000 * self.rng.randrange(4)
        else:
            psi = self.rng.getrandbits(16)
        ramp = self.slope * k * 1024
        rx = self.ax * scale // 100
        ry = self.ay * scale // 100
        return m.pack_pair([
            self.sample(rx, psi),
            self.sample(rx, psi - self.alpha),
            self.sample(ry, psi - ramp),
            self.sample(ry, psi - self.alpha - ramp),
        ])


def ramp_phasors(offsets=(0,) * 8):
    words = []
    for k in range(64):
        row = []
        for h in range(8):
            angle = (offsets[h] - HYPOTHESIS_SLOPES[h] * k * 1024) & 0xFFFF
            row.append(m.coefficients(angle))
        words.append(row)
    return words


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, lanes, title):
        self.name = name
        self.lanes = lanes
        self.title = title
        self.pairs = []
        self.commands = []
        self.free = set()
        self.requested = []

    # ------------------------------------------------------------------------
    # Bin stream
    # ------------------------------------------------------------------------

    def pair(self, t, start, data):
        if self.pairs and t <= self.pairs[-1].time:
            raise ValueError(f'{self.name}: pair at {t} out of order')
        self.pairs.append(Pair(t, start, data))

    def blocks(self, t, count, signal, gap=None, length=64):
        """Blocks of pairs from cycle t; returns the cycle after the last pair."""
        for _ in range(count):
            for k in range(length):
                self.pair(t, int(k == 0), signal.pair(k % 64))
                t += 1
                if gap is not None and k != length - 1:
                    t += gap()
        return t

    def last_pair(self):
        return self.pairs[-1].time

    # ------------------------------------------------------------------------
    # Control stream
    # ------------------------------------------------------------------------

    def command(self, kind, t=0, free=False, **fields):
        self.requested.append(t)
        if self.commands:
            t = max(t, self.commands[-1].time)
        self.commands.append(Command(kind, t, **fields))
        if free:
            self.free.add(len(self.commands) - 1)

    def w(self, addr, data, t=0, free=False):
        self.command('W', t, free, addr=addr, data=data)

    def r(self, addr, mask=0xFFFFFFFF, t=0):
        # A read right behind a write of the same register may return either
        # value, so another read goes between them.
        last = self.commands[-1] if self.commands else None
        if last and last.kind in ('W', 'X') and last.addr & ~3 == addr & ~3:
            self.command('R', t, addr=m.ADDR_ID)
            t = 0
        self.command('R', t, addr=addr, mask=mask)

    def x(self, addr, data, size, t=0):
        self.command('X', t, addr=addr, data=data, size=size)

    def busy_wait(self, t=0):
        self.command('B', t)

    def core_reset(self, t, n):
        self.command('CR', t, count=n)

    def slave_reset(self, t, n):
        self.command('HR', t, count=n)

    def end(self, t):
        self.command('END', t)

    # ------------------------------------------------------------------------
    # Software sequences
    # ------------------------------------------------------------------------

    def identify(self):
        self.r(m.ADDR_ID)
        self.r(m.ADDR_STATUS, 0xF, t=16)

    def load_phasors(self, words, t=0, bins=range(64), slots=range(8)):
        for k in bins:
            for h in slots:
                re, im = words[k][h]
                self.w(m.phasor_address(k, h), m.phasor_field(re, im), t)
                t = 0

    def configure(self, t=0, apply=True, **values):
        order = ('control', 'window', 'gain', 'pol_shift', 'angle', 'delta')
        for key in order:
            if key not in values:
                continue
            value = values[key]
            if key == 'delta':
                for h, step in enumerate(value):
                    self.w(m.ADDR_DELTA0 + 4 * h, step & 0xFFFF, t)
                    t = 0
                continue
            address = {'control': m.ADDR_CONTROL, 'window': m.ADDR_WINDOW,
                       'gain': m.ADDR_TIMING_GAIN, 'pol_shift': m.ADDR_POL_GAIN,
                       'angle': m.ADDR_ANGLE}[key]
            if key == 'gain':
                value = value[0] | (value[1] << 8)
            self.w(address, value, t)
            t = 0
        if apply:
            self.w(m.ADDR_APPLY, 1, t)
            self.busy_wait()

    def snapshot_reads(self, t):
        for address in (m.ADDR_PHASE, m.ADDR_WINDOWS, m.ADDR_TONE,
                        m.ADDR_TONE_POWER_LO, m.ADDR_TONE_POWER_HI,
                        m.ADDR_POL_ANGLE, m.ADDR_APPLIED, m.ADDR_ERRORS):
            self.r(address, t=t)
            t = 0

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    def simulate(self, timing, hclk=m.HCLK_RATIO):
        return m.simulate(self.pairs, self.commands, self.lanes, timing, hclk)

    def settle(self):
        """Latest finish of the control stream so far, over every corner and ratio."""
        latest = 0.0
        for _, hclk in RATIOS:
            for timing in m.CORNERS:
                out = self.simulate(timing, hclk)
                latest = max(latest, max(out.finishes.values(), default=0.0))
        return int(latest) + 1


# ============================================================================
# Checks
# ============================================================================

class CaseError(Exception):
    pass


def observable(case, out):
    reads = {}
    for index, command in enumerate(case.commands):
        if command.kind in ('W', 'X', 'R'):
            reads[index] = (out.responses.get(index),
                            out.reads.get(index, 0) & command.mask)
    phases = [(x, y) for _, x, y in out.phases]
    return reads, phases, sorted(out.completing)


def check_margins(case, out, where):
    starts = sorted(e[1] for e in out.windows if e[0] == 'start')
    searched = [case.pairs[e[3]].time for e in out.windows
                if e[0] == 'complete' and e[3] in out.completing]
    problems = []

    for entry in out.margins:
        if entry[0] == 'set':
            arrival = entry[1]
            after = [s for s in starts if s >= arrival]
            before = [s for s in starts if s < arrival]
            if after and after[0] - arrival < SET_BEFORE_START:
                problems.append(f'set at {arrival} is {after[0] - arrival} before a window start')
            if before and arrival - before[-1] < SET_AFTER_START:
                problems.append(f'set at {arrival} is {arrival - before[-1]} after a window start')
        elif entry[0] == 'commit' and entry[2]:
            arrival = entry[1]
            for last in searched:
                if last - COMMIT_BEFORE_READ <= arrival <= last + COMMIT_AFTER_READ:
                    problems.append(f'commit at {arrival} meets the search after {last}')

    for index, command in enumerate(case.commands):
        sample = out.starts.get(index)
        if sample is None:
            continue
        watched = command.kind == 'R' and (
            command.addr in m.SNAPSHOT_ADDRESSES
            or (command.addr == m.ADDR_STATUS and command.mask & m.STATUS_SNAPSHOT))
        cleared = (command.kind == 'W' and command.addr == m.ADDR_ERRORS
                   and index not in case.free)
        if watched or cleared:
            for send in out.sends:
                if sample - SNAPSHOT_QUIET <= send <= sample + (10 if cleared else 0):
                    problems.append(f'command {index} at {sample} is near a snapshot at {send}')

    for kind, low, high in out.resets:
        for send in out.sends:
            if low - RESET_QUIET <= send <= (low + 4 if kind == 'CR' else high + 20):
                problems.append(f'{kind} at {low} is near a snapshot at {send}')
        for entry in out.margins:
            if kind == 'CR' and low - RESET_QUIET <= entry[1] <= high + RESET_QUIET:
                problems.append(f'{kind} at {low} is near a crossing at {entry[1]}')

    if problems:
        raise CaseError(f'{case.name} ({where}): ' + '; '.join(problems[:6]))


def check_reset_lengths(case):
    for command in case.commands:
        if command.kind != 'CR':
            continue
        for label, hclk in RATIOS:
            if command.count < max(CORE_RESET_MIN_CORE, CORE_RESET_MIN_HCLK * hclk):
                raise CaseError(f'{case.name} (hclk {label}): core reset at {command.time} lasts '
                                f'{command.count} core cycles, under {CORE_RESET_MIN_CORE} core and '
                                f'{CORE_RESET_MIN_HCLK} hclk cycles')


def verify(case):
    check_reset_lengths(case)
    base = case.simulate(m.NOMINAL)
    expected = observable(case, base)
    for label, hclk in RATIOS:
        for timing in m.CORNERS:
            where = f'{timing.name}, hclk {label}'
            if timing is m.NOMINAL and hclk == m.HCLK_RATIO:
                out = base
            else:
                out = case.simulate(timing, hclk)
            check_corner(case, out, where, expected)
            if timing is m.NOMINAL:
                check_pacing(case, out, label)
    return base


def check_corner(case, out, where, expected):
    check_margins(case, out, where)
    for index, command in enumerate(case.commands):
        if command.kind != 'CR' or out.starts[index] == command.time:
            continue
        low = command.time - 10
        high = out.starts[index] + command.count + 10
        if any(low <= pair.time <= high for pair in case.pairs):
            raise CaseError(f'{case.name} ({where}): core reset '
                            f'at {out.starts[index]}, not {command.time}, '
                            f'among pairs')
    got = observable(case, out)
    if got[0] != expected[0]:
        diff = [i for i in expected[0] if expected[0][i] != got[0].get(i)]
        i = diff[0]
        raise CaseError(f'{case.name} ({where}): command {i} '
                        f'{case.commands[i]} gives {got[0][i]}, '
                        f'nominal {expected[0][i]}')
    if got[1] != expected[1]:
        raise CaseError(f'{case.name} ({where}): phase words differ '
                        f'({len(got[1])} against {len(expected[1])})')
    if got[2] != expected[2]:
        raise CaseError(f'{case.name} ({where}): completing pairs differ')


def check_pacing(case, out, label):
    for index, wanted in enumerate(case.requested):
        start = out.starts.get(index)
        if wanted and start is not None and start > wanted + 150:
            raise CaseError(f'{case.name} (hclk {label}): command {index} '
                            f'asked for {wanted} starts at {start:.0f}')
    if out.end_time < max((t for t, _, _ in out.phases), default=0) + 100:
        raise CaseError(f'{case.name} (hclk {label}): END comes before the '
                        f'last phase words')


# ============================================================================
# Cases
# ============================================================================

ALL_LOOPS = m.ENABLE | m.TIMING_EN | m.POL_EN | m.DGD_EN
DELTAS = [(slope * 0x180) & 0xFFFF for slope in HYPOTHESIS_SLOPES]


def start_case(name, lanes, title, words=None):
    case = Case(name, lanes, title)
    case.identify()
    if words is not None:
        case.load_phasors(words, t=32)
    return case


def case_workload(lanes, first_pair=None):
    case = start_case('workload', lanes,
                      'phasors loaded, then back-to-back windows with every loop on',
                      ramp_phasors())
    case.configure(control=ALL_LOOPS, window=8, gain=(2, 6), pol_shift=40,
                   angle=0, delta=DELTAS)
    t = case.settle() + 60 if first_pair is None else first_pair
    signal = Signal(101, alpha=0x0600, slope=1)
    latency = m.loop_latency(lanes)
    for n in range(10):
        t = case.blocks(t, 8, signal)
        if n == 4:
            case.snapshot_reads(t - 1 + latency + 80)
    case.snapshot_reads(t + latency + 80)
    case.r(m.ADDR_STATUS, 0xF)
    case.end(case.last_pair() + latency + 400)
    return case


def case_gaps_pol(lanes):
    case = start_case('gaps_pol', lanes,
                      'random gaps with the polarization loop running, framing errors between windows',
                      ramp_phasors())
    case.configure(control=m.ENABLE | m.TIMING_EN | m.POL_EN, window=8,
                   gain=(3, 8), pol_shift=38, angle=0)
    t = case.settle() + 60
    signal = Signal(202, ax=220, ay=120, alpha=0x0400, slope=-2)
    rng = random.Random(203)
    latency = m.loop_latency(lanes)

    def gap():
        roll = rng.random()
        if roll < 0.003:
            return rng.randrange(20, 200)
        if roll < 0.25:
            return rng.randrange(1, 3)
        return 0

    for n in range(12):
        if n == 4:
            # A short block discards the open window, and its bin_start
            # opens the next one.
            t = case.blocks(t, 2, signal, gap)
            t = case.blocks(t, 1, signal, gap, length=37)
        if n == 7:
            # A stray pair after a completed window counts against the next.
            t += 5
            case.pair(t, 0, signal.pair(5))
            t += 30
        t = case.blocks(t, 8, signal, gap) + gap()
        if n in (2, 8):
            quiet = case.last_pair() + latency + 80
            case.r(m.ADDR_POL_ANGLE, t=quiet)
            case.r(m.ADDR_WINDOWS)
            case.r(m.ADDR_ERRORS)
            if n == 8:
                case.w(m.ADDR_ERRORS, 0xF)
                case.r(m.ADDR_ERRORS)
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.end(case.last_pair() + latency + 400)
    return case


def case_phasors(lanes):
    first = ramp_phasors()
    second = ramp_phasors([0x0000, 0x0800, 0x1000, 0x1800,
                           0x2000, 0x2800, 0x3000, 0x3800])
    update = [list(row) for row in first]
    for k in (0, 1):
        update[k] = second[k]
    case = start_case('phasors', lanes,
                      'phasor words loaded while idle and during searches',
                      first)
    case.configure(control=m.ENABLE | m.TIMING_EN | m.DGD_EN, window=8,
                   gain=(3, 7), angle=0, delta=DELTAS)
    t = case.settle() + 60
    signal = Signal(303, alpha=0x0500, slope=1)
    latency = m.loop_latency(lanes)

    # Reload during searches. Bins 0 and 1 take new words, which land after
    # the search of the second window. The rest repeat the stored words, so
    # the searches they overlap give the same result whichever side of a
    # search a commit lands.
    ends = []
    for n in range(24):
        t = case.blocks(t, 8, signal)
        ends.append(case.last_pair())
        if n == 1:
            case.load_phasors(update, t=case.last_pair() + 30)
    # Pairs after a command cannot change its timing, so the stream is cut at
    # the first window end after the reload has finished in every corner.
    done = case.settle()
    cut = min(end for end in ends if end > done + 100)
    case.pairs = [pair for pair in case.pairs if pair.time <= cut]
    case.snapshot_reads(cut + latency + 80)

    # Reload while idle, with the last two bins sharing their staged slots so
    # that the final hypothesis 7 write meets the commit before it.
    idle = case.last_pair() + latency + 200
    case.load_phasors(second, t=idle, bins=range(63))
    case.w(m.phasor_address(63, 7), m.phasor_field(*second[63][7]))
    for h in range(8):
        case.r(m.phasor_address(5, h))
    case.busy_wait()
    t = case.settle() + 60
    for n in range(3):
        t = case.blocks(t, 8, signal)
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.end(case.last_pair() + latency + 400)
    return case


def case_apply(lanes):
    case = start_case('apply', lanes,
                      'two APPLYs in a window, writes after APPLY, angle re-applied and loaded',
                      ramp_phasors())
    gains = (2, 7)
    case.configure(control=ALL_LOOPS, window=8, gain=gains, pol_shift=38,
                   angle=0, delta=DELTAS)
    t = case.settle() + 60
    signal = Signal(404, ax=210, ay=140, alpha=0x0700, slope=1)
    latency = m.loop_latency(lanes)
    starts = []
    for n in range(11):
        starts.append(t)
        t = case.blocks(t, 8, signal)

    # Two APPLYs inside the third window; only the second applies.
    case.w(m.ADDR_TIMING_GAIN, 0 | (2 << 8), t=starts[2] + 40)
    case.w(m.ADDR_APPLY, 1)
    case.w(m.ADDR_TIMING_GAIN, 4 | (9 << 8))
    case.w(m.ADDR_DELTA0 + 4 * 5, 0x0400)
    case.w(m.ADDR_APPLY, 1)
    # A register write right after APPLY changes the register only.
    case.w(m.ADDR_TIMING_GAIN, 1 | (3 << 8))
    case.busy_wait()
    case.r(m.ADDR_TIMING_GAIN)
    case.r(m.ADDR_APPLIED, t=starts[4] + latency + 80)
    case.r(m.ADDR_WINDOWS)
    case.r(m.ADDR_PHASE)

    # ANGLE re-applied with the loop running and ANGLE_LOAD clear.
    case.w(m.ADDR_TIMING_GAIN, 4 | (9 << 8), t=starts[5] + 30)
    case.w(m.ADDR_ANGLE, 0x4000)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.r(m.ADDR_ANGLE)
    case.r(m.ADDR_POL_ANGLE, t=starts[7] + latency + 80)

    # ANGLE_LOAD applied at the start right after a completion, while that
    # window's polarization update is still pending.
    case.w(m.ADDR_CONTROL, ALL_LOOPS | m.ANGLE_LOAD, t=starts[7] + 300)
    case.w(m.ADDR_ANGLE, 0x2000)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.r(m.ADDR_POL_ANGLE, t=starts[8] + latency + 80)
    case.r(m.ADDR_APPLIED)

    # POL_EN clear loads ANGLE as well.
    case.w(m.ADDR_CONTROL, m.ENABLE | m.TIMING_EN | m.DGD_EN, t=starts[9] + 60)
    case.w(m.ADDR_ANGLE, 0x1100)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.end(case.last_pair() + latency + 400)
    return case


def case_framing(lanes):
    case = start_case('framing', lanes,
                      'short, long and long last blocks, ERRORS clear, events during the loops',
                      ramp_phasors())
    case.configure(control=m.ENABLE | m.TIMING_EN, window=8, gain=(3, 8),
                   angle=0)
    t = case.settle() + 60
    signal = Signal(505, alpha=0x0500, slope=2)
    latency = m.loop_latency(lanes)

    # Stray pairs after reset are dropped up to the first bin_start.
    for k in range(10, 16):
        case.pair(t, 0, signal.pair(k))
        t += 1
    t += 20
    t = case.blocks(t, 8, signal)
    case.r(m.ADDR_ERRORS, t=case.last_pair() + latency + 80)
    case.r(m.ADDR_WINDOWS)
    case.w(m.ADDR_ERRORS, m.EV_FRAMING)
    case.r(m.ADDR_ERRORS)
    t = case.blocks(t + 5, 8, signal)

    # bin_start in the middle of the first block
    t = case.blocks(t, 1, signal, length=20)
    t = case.blocks(t, 8, signal)

    # short last block
    t = case.blocks(t, 7, signal)
    t = case.blocks(t, 1, signal, length=50)
    t = case.blocks(t, 8, signal)
    case.r(m.ADDR_ERRORS, t=case.last_pair() + latency + 80)
    case.w(m.ADDR_ERRORS, m.EV_FRAMING)

    # long block inside a window
    t = case.blocks(t, 2, signal)
    for k in range(4):
        case.pair(t, 0, signal.pair(k))
        t += 1
    t += 10
    t = case.blocks(t, 8, signal)

    # long last block, found after a gap longer than the loop latency
    t = case.blocks(t, 8, signal)
    t += latency + 250
    for k in range(3):
        case.pair(t, 0, signal.pair(k))
        t += 1
    t += 40
    case.r(m.ADDR_ERRORS, t=t + 80)
    case.r(m.ADDR_WINDOWS)
    t += 200

    # ERRORS cleared and staying clear over good windows
    case.w(m.ADDR_ERRORS, 0xF, t=t)
    case.r(m.ADDR_ERRORS)
    t = case.blocks(t + 20, 16, signal)
    case.r(m.ADDR_ERRORS, t=case.last_pair() + latency + 80)

    # A clear while framing errors keep arriving leaves the bit set.
    run = case.last_pair() + latency + 200
    for n in range(40):
        t = case.blocks(run + 12 * n, 1, signal, length=12)
    case.w(m.ADDR_ERRORS, 0xF, t=run + 240, free=True)
    case.r(m.ADDR_ERRORS, t=t + 100)
    case.w(m.ADDR_ERRORS, 0xF)
    case.r(m.ADDR_ERRORS)

    # An event while the loop snapshot is in flight reaches ERRORS.
    t = case.blocks(t + 200, 8, signal)
    done = case.last_pair() + latency
    t = case.blocks(t, 2, signal)
    t = max(t, done - 30)
    t = case.blocks(t, 1, signal, length=34)
    t = case.blocks(t, 8, signal)
    case.r(m.ADDR_ERRORS, t=case.last_pair() + latency + 80)
    case.snapshot_reads(0)
    snapshot_loops(case, case.last_pair() + latency + 200)
    case.end(case.last_pair() + latency + 400)
    return case


def loop_reads(case, t):
    for address in (m.ADDR_WINDOWS, m.ADDR_TONE_POWER_LO, m.ADDR_PHASE,
                    m.ADDR_TONE, m.ADDR_APPLIED, m.ADDR_ERRORS,
                    m.ADDR_TONE_POWER_HI, m.ADDR_WINDOWS):
        case.r(address, t=t)
        t = 0


def snapshot_loops(case, t):
    """Framing errors between a window's completion and the end of its loops.

    No snapshot is sent in that interval, so reads inside it return the
    previous window's fields whole, WINDOWS and APPLIED included, and the
    event goes with the snapshot of the loops."""
    latency = m.loop_latency(case.lanes)
    quiet = latency + 80
    deltas = [0x0180 * (h + 1) for h in range(8)]

    case.w(m.ADDR_ERRORS, 0xF, t=t)
    case.r(m.ADDR_ERRORS)
    case.configure(control=m.ENABLE | m.TIMING_EN | m.DGD_EN, gain=(6, 11),
                   delta=deltas)
    first = case.settle() + 60

    # The set applied at the second window's start moves APPLIED with it.
    t = case.blocks(first, 8, Signal(910, alpha=0x0500, slope=1))
    case.w(m.ADDR_TIMING_GAIN, 5 | (10 << 8), t=first + 100)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()

    # the long last block found in the cycle after the completion
    t = case.blocks(t, 8, Signal(911, alpha=0x0600, slope=2))
    last = case.last_pair()
    case.pair(t, 0, Signal(912).pair(0))
    loop_reads(case, last + 30)
    case.snapshot_reads(last + quiet)
    case.w(m.ADDR_ERRORS, 0xF)
    case.r(m.ADDR_ERRORS)

    # a stray pair in the middle of the search
    case.blocks(last + 300, 8, Signal(913, alpha=0x0400, slope=-1))
    last = case.last_pair()
    case.pair(last + 40, 0, Signal(914).pair(3))
    loop_reads(case, last + 60)
    case.snapshot_reads(last + quiet)


def full_scale(seed, slope=0, alpha=0x4000):
    return Signal(seed, ax=722, ay=722, alpha=alpha, slope=slope, noise=0,
                  spread=0, quadrature=True)


def case_wrap_sat(lanes):
    case = start_case('wrap_sat', lanes,
                      'theta and D through several wraps, search and integrator saturation',
                      ramp_phasors())
    deltas = list(DELTAS)
    deltas[4] = 0x5000
    deltas[5] = 0x0000
    case.configure(control=m.ENABLE | m.TIMING_EN | m.DGD_EN, window=8,
                   gain=(0, 3), angle=0, delta=deltas)
    t = case.settle() + 60
    latency = m.loop_latency(lanes)
    starts = []

    # theta wraps under a constant timing error, D steps with the hold flag
    for n in range(10):
        starts.append(t)
        slope = 1 if n in (4, 5) else 0
        t = case.blocks(t, 8, full_scale(600 + n, slope))
    part_end = case.last_pair()

    # DGD_EN clear for one window clears the hold flag
    case.w(m.ADDR_CONTROL, m.ENABLE | m.TIMING_EN, t=starts[6] + 100)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.w(m.ADDR_CONTROL, m.ENABLE | m.TIMING_EN | m.DGD_EN, t=starts[7] + 100)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()

    # search sums saturate over a long window, the timing loop off
    case.w(m.ADDR_CONTROL, m.ENABLE | m.DGD_EN, t=starts[9] + 60)
    case.w(m.ADDR_WINDOW, 80)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.r(m.ADDR_ERRORS, t=part_end + latency + 80)
    case.r(m.ADDR_PHASE)
    long_start = t
    t = case.blocks(t, 80, full_scale(700))

    # integrator and u saturate with KI = 0 and theta keeps wrapping
    case.w(m.ADDR_CONTROL, m.ENABLE | m.TIMING_EN | m.DGD_EN, t=long_start + 2000)
    case.w(m.ADDR_WINDOW, 8)
    case.w(m.ADDR_TIMING_GAIN, 0)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.r(m.ADDR_ERRORS, t=case.last_pair() + latency + 80)
    case.r(m.ADDR_TONE_POWER_HI)
    case.r(m.ADDR_TONE_POWER_LO)
    case.w(m.ADDR_ERRORS, 0xF)
    case.r(m.ADDR_ERRORS)
    for n in range(5):
        t = case.blocks(t, 8, full_scale(710 + n))
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.end(case.last_pair() + latency + 400)
    return case


def case_window_limits(lanes):
    case = start_case('window_limits', lanes,
                      'WINDOW at 8 and 256, out-of-range, size and alignment errors')
    case.w(m.ADDR_WINDOW, 7, t=32)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 257)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 256)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 7)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 0)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 8)
    case.r(m.ADDR_WINDOW)
    case.w(m.ADDR_WINDOW, 257)
    case.r(m.ADDR_WINDOW)

    # size and alignment
    case.x(m.ADDR_CONTROL, 0x1F, 0)
    case.x(m.ADDR_CONTROL, 0x1F, 1)
    case.x(m.ADDR_CONTROL + 2, 0x1F, 2)
    case.x(m.ADDR_ANGLE + 1, 0x1234, 2)
    case.x(m.phasor_address(3, 2) + 2, 0x1FF, 2)
    case.x(m.ADDR_WINDOW, 16, 0)
    case.r(m.ADDR_CONTROL)
    case.r(m.ADDR_ANGLE)
    case.r(m.ADDR_WINDOW)
    case.r(m.phasor_address(3, 2))

    # unmapped and read-only addresses
    case.w(0x01C, 0xFFFFFFFF)
    case.r(0x01C)
    case.w(0x064, 0xFFFFFFFF)
    case.r(0x064)
    case.r(0x0FC)
    case.r(0x7FC)
    case.w(m.ADDR_ID, 0)
    case.r(m.ADDR_ID)
    case.w(m.ADDR_WINDOWS, 0x55)
    case.r(m.ADDR_WINDOWS)
    case.w(m.ADDR_STATUS, 0xF)
    case.r(m.ADDR_STATUS, 0xF)
    case.w(m.phasor_address(9, 4), 0xFFFFFFFF)
    case.r(m.phasor_address(40, 4))

    case.load_phasors(ramp_phasors())
    case.configure(control=m.ENABLE | m.TIMING_EN, window=8, gain=(3, 8),
                   angle=0)
    t = case.settle() + 60
    signal = Signal(707, alpha=0x0500, slope=-1)
    latency = m.loop_latency(lanes)
    starts = []
    for n in range(3):
        starts.append(t)
        t = case.blocks(t, 8, signal)
    case.w(m.ADDR_WINDOW, 256, t=starts[2] + 60)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    long_start = t
    t = case.blocks(t, 256, signal)
    case.r(m.ADDR_WINDOWS, t=long_start + 2000)
    case.w(m.ADDR_WINDOW, 257)
    case.w(m.ADDR_WINDOW, 8)
    case.w(m.ADDR_APPLY, 1)
    case.busy_wait()
    case.r(m.ADDR_WINDOW)
    for n in range(2):
        t = case.blocks(t, 8, signal)
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.end(case.last_pair() + latency + 400)
    return case


def case_resets(lanes, core_reset_cycles=13):
    case = start_case('resets', lanes,
                      'core reset, hclk reset with APPLY in flight, both, first accesses',
                      ramp_phasors())
    case.configure(control=ALL_LOOPS, window=8, gain=(2, 7), pol_shift=38,
                   angle=0, delta=DELTAS)
    t = case.settle() + 60
    signal = Signal(808, alpha=0x0600, slope=1)
    latency = m.loop_latency(lanes)
    for n in range(3):
        t = case.blocks(t, 8, signal)
    case.snapshot_reads(case.last_pair() + latency + 80)

    # core reset alone in mid-traffic; the pair at R0 + 2 opens a block
    t = case.blocks(t, min(7, -(-(latency + 190) // 64)), signal)
    t = case.blocks(t, 1, signal, length=30)
    reset_at = t
    case.core_reset(reset_at, core_reset_cycles)
    for k in range(30, 32 + core_reset_cycles):
        case.pair(t, 0, signal.pair(k))
        t += 1
    case.r(m.ADDR_STATUS, m.STATUS_APPLY_BUSY | m.STATUS_COMMIT_BUSY)
    case.r(m.ADDR_ID)
    case.r(m.ADDR_CONTROL)
    case.r(m.ADDR_WINDOWS)
    case.r(m.ADDR_STATUS, 0xF, t=reset_at + 40)
    case.w(m.ADDR_APPLY, 1, t=reset_at + 60)
    case.busy_wait()
    # The first window after the reset has the reset set (64 blocks, no
    # search), and the phasor memory keeps its words.
    t = case.blocks(t, 64, signal)
    case.r(m.ADDR_WINDOWS, t=case.last_pair() + 200)
    case.r(m.ADDR_APPLIED)
    case.r(m.ADDR_ERRORS)
    starts = []
    for n in range(4):
        starts.append(t)
        t = case.blocks(t, 8, signal)

    # hclk reset alone with an APPLY in flight; the set still applies
    case.w(m.ADDR_TIMING_GAIN, 3 | (8 << 8), t=starts[1] + latency + 100)
    case.w(m.ADDR_DELTA0 + 4 * 5, 0x0900)
    case.w(m.ADDR_APPLY, 1)
    case.slave_reset(0, 3)
    case.r(m.ADDR_CONTROL, t=starts[1] + latency + 170)
    case.r(m.ADDR_WINDOW)
    case.r(m.ADDR_ERRORS)
    case.r(m.ADDR_PHASE)
    case.r(m.ADDR_STATUS, m.STATUS_SNAPSHOT | m.STATUS_CORE_RESET)
    case.r(m.phasor_address(0, 3))
    case.busy_wait()
    case.snapshot_reads(starts[3] + latency + 80)
    case.r(m.ADDR_STATUS, 0xF)

    # both resets together, in a gap inside a window
    completed = case.last_pair()
    t = case.blocks(t, 2, signal)
    t = case.blocks(t, 1, signal, length=20)
    both = completed + latency + 150
    case.slave_reset(both, 3)
    case.core_reset(both, core_reset_cycles)
    case.r(m.ADDR_ID)
    case.r(m.ADDR_CONTROL)
    case.r(m.ADDR_WINDOW)
    case.r(m.ADDR_STATUS, 0xE)
    case.r(m.ADDR_PHASE)
    case.configure(control=ALL_LOOPS | m.ANGLE_LOAD, window=8, gain=(2, 7),
                   pol_shift=38, angle=0x0800, delta=DELTAS)
    t = case.settle() + 60
    for n in range(3):
        t = case.blocks(t, 8, signal)
    case.snapshot_reads(case.last_pair() + latency + 80)
    case.r(m.ADDR_STATUS, 0xF)
    case.end(case.last_pair() + latency + 400)
    return case


CASES = {
    'workload':      case_workload,
    'gaps_pol':      case_gaps_pol,
    'phasors':       case_phasors,
    'apply':         case_apply,
    'framing':       case_framing,
    'wrap_sat':      case_wrap_sat,
    'window_limits': case_window_limits,
    'resets':        case_resets,
}

# ============================================================================
# Files
# ============================================================================


def stim_lines(case, out):
    pairs = []
    for index, pair in enumerate(case.pairs):
        flag = int(index in out.completing)
        pairs.append((pair.time, 1, f'P {pair.time} {pair.start} {pair.data:020X} {flag}'))
    control = []
    for index, c in enumerate(case.commands):
        resp = out.responses.get(index, 'O')
        if c.kind == 'W':
            text = f'W {c.time} {c.addr:03X} {c.data:08X} {resp}'
        elif c.kind == 'R':
            value = out.reads.get(index, 0) & c.mask
            text = f'R {c.time} {c.addr:03X} {value:08X} {c.mask:08X} {resp}'
        elif c.kind == 'X':
            text = f'X {c.time} {c.addr:03X} {c.data:08X} {c.size:X} {resp}'
        elif c.kind == 'B':
            text = f'B {c.time}'
        elif c.kind in ('CR', 'HR'):
            text = f'{c.kind} {c.time} {c.count}'
        else:
            text = f'END {c.time}'
        control.append((c.time, 0, text))
    return [text for _, _, text in heapq.merge(control, pairs)]


def write_case(case, out, directory, command_line):
    header = [f'# generated by model/gen_cases.py, do not edit: {command_line}',
              f'# case {case.name}, LANES {case.lanes}: {case.title}']
    with open(os.path.join(directory, case.name + '.stim'), 'w') as f:
        f.write('\n'.join(header + stim_lines(case, out)) + '\n')
    lines = header + [f'PASSES {m.passes(case.lanes)}',
                      f'LAT {m.loop_latency(case.lanes)}']
    lines += [f'PH {x:04X} {y:04X}' for _, x, y in out.phases]
    with open(os.path.join(directory, case.name + '.exp'), 'w') as f:
        f.write('\n'.join(lines) + '\n')


def summary(case, out):
    kinds = [c.kind for c in case.commands]
    ahb = sum(kinds.count(k) for k in ('W', 'R', 'X'))
    return (f'{case.name:14s} cycles {int(out.end_time):6d}  pairs {len(case.pairs):6d}  '
            f'AHB {ahb:4d}  B {kinds.count("B"):2d}  resets '
            f'{kinds.count("CR") + kinds.count("HR")}  phase words {len(out.phases):3d}')


def main():
    parser = argparse.ArgumentParser(description='write the Capers-CDR case files')
    parser.add_argument('--lanes', type=int, default=5, choices=range(2, 7))
    parser.add_argument('--out', default='tests/cases',
                        help='folder to write; the headers always name '
                             'tests/cases, so that a copy made elsewhere '
                             'compares byte for byte')
    parser.add_argument('--case', action='append', choices=sorted(CASES))
    parser.add_argument('--workload-first-pair', type=int, metavar='CYCLE',
                        help='place the first bin pair of the workload case '
                             'at CYCLE instead of after the set-up stream')
    parser.add_argument('--core-reset-cycles', type=int, default=13, metavar='N',
                        help='length of the core resets of the resets case')
    args = parser.parse_args()
    command_line = f'python3 model/gen_cases.py --lanes {args.lanes} --out tests/cases'
    if args.workload_first_pair is not None:
        command_line += f' --workload-first-pair {args.workload_first_pair}'
    if args.core_reset_cycles != 13:
        command_line += f' --core-reset-cycles {args.core_reset_cycles}'
    os.makedirs(args.out, exist_ok=True)
    for name in args.case or CASES:
        begin = time.time()
        if name == 'workload':
            case = case_workload(args.lanes, args.workload_first_pair)
        elif name == 'resets':
            case = case_resets(args.lanes, args.core_reset_cycles)
        else:
            case = CASES[name](args.lanes)
        try:
            out = verify(case)
        except (CaseError, m.ModelError) as error:
            print(f'FAIL {error}')
            return 1
        write_case(case, out, args.out, command_line)
        print(f'{summary(case, out)}  ({time.time() - begin:.1f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
