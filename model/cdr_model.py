#!/usr/bin/env python3
# ============================================================================
# cdr_model.py : Capers-CDR reference model
# ============================================================================

import argparse
import heapq
import math
import sys
from dataclasses import dataclass, field

# ============================================================================
# Arithmetic
# ============================================================================

HCLK_RATIO = 45 / 16    # hclk period in core cycles, 2.5 ns over 888.889 ps


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def clamp(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if x < low:
        return low, True
    if x > high:
        return high, True
    return x, False


def sat(x, n):
    return clamp(x, n)[0]


def wrap(x):
    return x & 0xFFFF


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def passes(lanes):
    return -(-8 // lanes)


def loop_latency(lanes):
    return 64 * passes(lanes) + 28


# ============================================================================
# Rotation table
# ============================================================================

def sine_entry(i):
    return min(511, math.floor(512 * math.sin(2 * math.pi * i / 256) + 0.5))


SINE = [sine_entry(i) for i in range(65)]


def coefficients(angle):
    q = (angle >> 8) & 0xFF
    quadrant = q >> 6
    j = q & 63
    if quadrant == 0:
        return SINE[64 - j], SINE[j]
    if quadrant == 1:
        return -SINE[j], SINE[64 - j]
    if quadrant == 2:
        return -SINE[64 - j], -SINE[j]
    return SINE[j], -SINE[64 - j]


# ============================================================================
# Register map
# ============================================================================

ADDR_ID            = 0x000
ADDR_CONTROL       = 0x004
ADDR_WINDOW        = 0x008
ADDR_TIMING_GAIN   = 0x00C
ADDR_POL_GAIN      = 0x010
ADDR_ANGLE         = 0x014
ADDR_APPLY         = 0x018
ADDR_DELTA0        = 0x020
ADDR_STATUS        = 0x040
ADDR_ERRORS        = 0x044
ADDR_PHASE         = 0x048
ADDR_WINDOWS       = 0x04C
ADDR_TONE          = 0x050
ADDR_TONE_POWER_LO = 0x054
ADDR_TONE_POWER_HI = 0x058
ADDR_POL_ANGLE     = 0x05C
ADDR_APPLIED       = 0x060
ADDR_PHASOR        = 0x800

ID_CODE            = 0xCD01

ENABLE             = 0x01
TIMING_EN          = 0x02
POL_EN             = 0x04
ANGLE_LOAD         = 0x08
DGD_EN             = 0x10

EV_FRAMING         = 0x1
EV_ACC_SAT         = 0x2
EV_SEARCH_SAT      = 0x4
EV_LOOP_SAT        = 0x8

STATUS_CORE_RESET  = 0x1
STATUS_APPLY_BUSY  = 0x2
STATUS_COMMIT_BUSY = 0x4
STATUS_SNAPSHOT    = 0x8

SNAPSHOT_ADDRESSES = (ADDR_ERRORS, ADDR_PHASE, ADDR_WINDOWS, ADDR_TONE,
                      ADDR_TONE_POWER_LO, ADDR_TONE_POWER_HI,
                      ADDR_POL_ANGLE, ADDR_APPLIED)


def phasor_address(k, h):
    return ADDR_PHASOR + 32 * k + 4 * h


def phasor_field(re, im):
    return (re & 0x3FF) | ((im & 0x3FF) << 16)


def phasor_value(word):
    return signed(word, 10), signed(word >> 16, 10)


# ============================================================================
# Configuration set
# ============================================================================

@dataclass(frozen=True)
class ConfigSet:
    control:   int = 0
    window:    int = 64
    kp:        int = 0
    ki:        int = 0
    pol_shift: int = 0
    angle:     int = 0
    delta:     tuple = (0,) * 8


RESET_SET = ConfigSet()


# ============================================================================
# Data path
# ============================================================================

def unpack_pair(data):
    samples = []
    for i in range(4):
        word = data >> (20 * i)
        samples.append((signed(word, 10), signed(word >> 10, 10)))
    return samples


def pack_pair(samples):
    data = 0
    for i, (re, im) in enumerate(samples):
        data |= ((re & 0x3FF) | ((im & 0x3FF) << 10)) << (20 * i)
    return data


def rotate(x, y, c, s):
    xr = sat(rnd(c * x[0] - s * y[0], 9), 10)
    xi = sat(rnd(c * x[1] - s * y[1], 9), 10)
    yr = sat(rnd(s * x[0] + c * y[0], 9), 10)
    yi = sat(rnd(s * x[1] + c * y[1], 9), 10)
    return (xr, xi), (yr, yi)


def conj_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


_product_cache = {}


def pair_products(data, c, s):
    key = (data, c, s)
    found = _product_cache.get(key)
    if found is not None:
        return found
    xk, xk2, yk, yk2 = unpack_pair(data)
    xk, yk = rotate(xk, yk, c, s)
    xk2, yk2 = rotate(xk2, yk2, c, s)
    found = (conj_product(xk, xk2), conj_product(yk, yk2),
             conj_product(xk, yk2))
    if len(_product_cache) > 400000:
        _product_cache.clear()
    _product_cache[key] = found
    return found


def accumulate(total, product):
    re, flag_re = clamp(total[0] + product[0], 32)
    im, flag_im = clamp(total[1] + product[1], 32)
    return (re, im), flag_re or flag_im


@dataclass
class SearchResult:
    sx:    tuple
    sy:    tuple
    tones: list
    flag:  bool


def search(ax, ay, ac, words):
    flag = False
    sx = (0, 0)
    sy = (0, 0)
    tones = [(0, 0)] * 8
    for k in range(64):
        sx, f = accumulate(sx, ax[k])
        flag |= f
        sy, f = accumulate(sy, ay[k])
        flag |= f
        are, aim = ac[k]
        for h in range(8):
            qre, qim = words[k][h]
            mre, f1 = clamp(rnd(are * qre - aim * qim, 9), 32)
            mim, f2 = clamp(rnd(are * qim + aim * qre, 9), 32)
            tones[h], f3 = accumulate(tones[h], (mre, mim))
            flag |= f1 or f2 or f3
    return SearchResult(sx, sy, tones, flag)


def power(v):
    return v[0] * v[0] + v[1] * v[1]


def select_tone(tones):
    powers = [power(t) for t in tones]
    best = max(powers)
    hstar = powers.index(best)
    return hstar, best


# ============================================================================
# Case description
# ============================================================================

@dataclass
class Pair:
    time:  int
    start: int
    data:  int


@dataclass
class Command:
    kind:   str
    time:   int
    addr:   int = 0
    data:   int = 0
    size:   int = 2
    mask:   int = 0xFFFFFFFF
    count:  int = 0


# ============================================================================
# Timing corners
# ============================================================================
# The model has no cycle timing of its own. Every latency that the
# specification leaves to the design, and the bench's pacing of AHB transfers,
# is a parameter here, and a case is accepted only if every corner gives the
# same responses, reads and phase words.
#
# hclk_phase is given in core cycles at HCLK_RATIO and scales with the hclk
# period, so that the corners keep their place within the hclk period at any
# ratio. At a fixed number of core cycles they would leave the last 12% of
# the period untried at 800 ps.

@dataclass(frozen=True)
class Timing:
    name:           str
    hclk_phase:     float    # first hclk edge at or after core cycle 0, at 45/16
    transfer:       int      # hclk cycles per transfer without wait states
    request_sync:   int      # core cycles from an hclk request to the core copy
    ack_sync:       int      # hclk edges from a core acknowledge to hclk
    snapshot_sync:  int      # hclk edges from a snapshot request to hclk
    pair_offset:    int      # core cycles from the port to the framing step
    search_offset:  int      # core cycles from the last pair to the first read
    loop_extra:     int      # core cycles from the last read to phase_valid
    idle_loops:     int      # core cycles from the last pair to the loops' end, no search
    hreset_blocks:  bool     # HR holds the control stream until release


def hclk_phase(timing, hclk):
    return timing.hclk_phase * hclk / HCLK_RATIO


NOMINAL = Timing('nominal', 1.0, 2, 3, 3, 3, 1, 8, 20, 16, True)

CORNERS = [
    NOMINAL,
    Timing('fast',            0.0,    1, 2, 2, 2, 0, 4, 12, 8, False),
    Timing('slow',            2.75,   3, 6, 4, 4, 4, 10, 32, 24, True),
    Timing('fast_bench',      1.875,  1, 6, 4, 4, 4, 10, 32, 24, False),
    Timing('slow_bench',      0.5,    3, 2, 2, 2, 0, 4, 12, 8, True),
    Timing('mixed_a',         2.3125, 3, 4, 2, 4, 2, 6, 26, 19, False),
    Timing('mixed_b',         0.25,   2, 5, 4, 2, 3, 9, 16, 12, True),
    Timing('mixed_c',         1.5,    3, 2, 3, 3, 0, 7, 30, 22, True),
    Timing('mixed_d',         2.0625, 1, 3, 2, 4, 4, 5, 22, 10, False),
]


# ============================================================================
# Event simulation
# ============================================================================

PRIO_RESET  = 0
PRIO_READ   = 1
PRIO_WRITE  = 2
PRIO_ARRIVE = 3
PRIO_CORE   = 4
PRIO_PAIR   = 5
PRIO_LOOP   = 6
PRIO_SEND   = 7
PRIO_CTRL   = 8


class ModelError(Exception):
    pass


@dataclass
class Results:
    responses:   dict = field(default_factory=dict)
    reads:       dict = field(default_factory=dict)
    phases:      list = field(default_factory=list)
    completing:  set = field(default_factory=set)
    starts:      dict = field(default_factory=dict)
    finishes:    dict = field(default_factory=dict)
    windows:     list = field(default_factory=list)
    applies:     list = field(default_factory=list)
    loads:       list = field(default_factory=list)
    sends:       list = field(default_factory=list)
    landings:    list = field(default_factory=list)
    end_time:    float = 0.0
    margins:     list = field(default_factory=list)
    resets:      list = field(default_factory=list)


class Simulator:
    def __init__(self, pairs, commands, lanes, timing, hclk=HCLK_RATIO):
        self.pairs = pairs
        self.commands = commands
        self.lanes = lanes
        self.passes = passes(lanes)
        self.timing = timing
        self.hclk = hclk
        self.hclk_phase = hclk_phase(timing, hclk)
        self.queue = []
        self.sequence = 0
        self.out = Results()
        self.memory = [None] * 64
        self.core_epoch = 0
        self.cross_epoch = 0
        self.core_resets = []
        self.core_held_until = -1
        self.hclk_core_reset = []
        self.slave_reset_spans = []
        self.slave_hold_until = -1.0
        self.slave_low_from = -1.0
        self.command_index = 0
        self.reset_core()
        self.reset_slave()
        self.apply_busy = False
        self.commit_busy = False

    # ------------------------------------------------------------------------
    # Scheduling
    # ------------------------------------------------------------------------

    def at(self, time, priority, action, *args):
        self.sequence += 1
        heapq.heappush(self.queue, (time, priority, self.sequence, action, args))

    def edge_at_or_after(self, time):
        n = math.ceil((time - self.hclk_phase) / self.hclk - 1e-9)
        return self.hclk_phase + n * self.hclk

    def edge_after(self, time):
        n = math.floor((time - self.hclk_phase) / self.hclk + 1e-9) + 1
        return self.hclk_phase + n * self.hclk

    def run(self):
        self.at(0.0, PRIO_CTRL, self.next_command, 0.0)
        index = 0
        total = len(self.pairs)
        offset = self.timing.pair_offset
        while True:
            head = self.queue[0] if self.queue else None
            if index < total:
                pair_time = self.pairs[index].time + offset
                if head is None or (pair_time, PRIO_PAIR) < head[:2]:
                    self.take_pair(index, pair_time)
                    index += 1
                    continue
            if head is None:
                break
            time, _, _, action, args = heapq.heappop(self.queue)
            action(time, *args)
        return self.out

    # ------------------------------------------------------------------------
    # Core state
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.pending = None
        self.pending_time = 0
        self.active = RESET_SET
        self.last_set = RESET_SET
        self.block_open = False
        self.window_open = False
        self.count = 0
        self.blocks = 0
        self.window_length = 64
        self.rotation = coefficients(0)
        self.bank = None
        self.windows = 0
        self.applied = 0
        self.closed_applied = 0
        self.armed = 0
        self.angle = 0
        self.integrator = 0
        self.theta = 0
        self.d = 0
        self.hold = False
        self.hstar = 0
        self.wstar = 0
        self.events = 0
        self.last_load = -1
        self.snapshot_in_flight = False
        self.snapshot_wanted = False
        self.loops_pending = False
        self.search_start = -1
        self.search_end = -1

    # From a window's completion until its loops end, WINDOWS and APPLIED
    # already count the window and the loop results do not, so an event then
    # waits for the snapshot that the loops send.
    def raise_event(self, time, bit):
        self.events |= bit
        if not self.snapshot_in_flight and not self.loops_pending:
            self.at(time + 1, PRIO_SEND, self.event_snapshot, self.core_epoch)

    def event_snapshot(self, time, epoch):
        if epoch != self.core_epoch:
            return
        if not self.snapshot_in_flight and not self.loops_pending and self.events:
            self.send_snapshot(time)

    # ------------------------------------------------------------------------
    # Framing and accumulation
    # ------------------------------------------------------------------------

    def pair_dropped(self, port_time, time):
        for e0, n in self.core_resets:
            if e0 <= port_time < e0 + n + 2:
                return True
            if port_time < e0 and time >= e0 + 2:
                return True
        return False

    def take_pair(self, index, time):
        pair = self.pairs[index]
        if self.pair_dropped(pair.time, time):
            return
        if pair.start:
            if self.block_open:
                self.raise_event(time, EV_FRAMING)
                self.window_open = False
                self.start_window(time)
            elif not self.window_open:
                self.start_window(time)
            self.block_open = True
            self.count = 0
        elif not self.block_open:
            self.raise_event(time, EV_FRAMING)
            self.window_open = False
            return
        self.add_pair(time, pair.data)
        self.count += 1
        if self.count == 64:
            self.block_open = False
            self.blocks += 1
            if self.blocks == self.window_length:
                self.complete_window(index, time)

    def start_window(self, time):
        just_applied = False
        if self.pending is not None and self.pending_time + 2 <= time:
            self.active = self.pending
            self.pending = None
            self.applied = self.windows
            just_applied = True
            self.out.applies.append((time, self.active, self.timing.name))
        if just_applied and (self.active.control & ANGLE_LOAD
                             or not self.active.control & POL_EN):
            self.angle = self.active.angle
            self.armed = self.active.angle
            self.last_load = time
            self.out.loads.append((time, self.angle))
        self.rotation = coefficients(self.armed)
        self.window_length = self.active.window
        self.window_open = True
        self.blocks = 0
        self.bank = [[None] * 64 for _ in range(3)]
        self.out.windows.append(('start', time - self.timing.pair_offset,
                                 self.armed, self.window_length))

    def add_pair(self, time, data):
        k = self.count
        products = pair_products(data, *self.rotation)
        if self.blocks == 0:
            for i in range(3):
                self.bank[i][k] = products[i]
            return
        flag = False
        for i in range(3):
            self.bank[i][k], f = accumulate(self.bank[i][k], products[i])
            flag |= f
        if flag:
            self.raise_event(time, EV_ACC_SAT)

    def complete_window(self, index, time):
        self.window_open = False
        banks = self.bank
        self.bank = None
        window_set = self.active
        self.last_set = window_set
        self.windows = (self.windows + 1) & 0xFFFFFFFF
        self.closed_applied = self.applied
        self.armed = self.angle
        port_time = self.pairs[index].time
        self.out.windows.append(('complete', port_time, self.windows, index))
        self.loops_pending = True
        if not window_set.control & ENABLE:
            self.at(port_time + self.timing.idle_loops, PRIO_LOOP, self.finish_idle,
                    self.core_epoch)
            return
        self.out.completing.add(index)
        start = port_time + self.timing.search_offset
        end = start + 64 * self.passes
        done = end + self.timing.loop_extra
        self.at(start, PRIO_CORE, self.begin_search, self.core_epoch, end)
        self.at(done, PRIO_LOOP, self.finish_loops, self.core_epoch, banks, time)

    # ------------------------------------------------------------------------
    # Search and loops
    # ------------------------------------------------------------------------

    def begin_search(self, time, epoch, end):
        if epoch != self.core_epoch:
            return
        if any(word is None for word in self.memory):
            raise ModelError(f'search at {time} reads an unloaded phasor word')
        self.search_start = time
        self.search_end = end
        self.search_words = list(self.memory)

    def finish_idle(self, time, epoch):
        if epoch != self.core_epoch:
            return
        self.loops_pending = False
        self.request_snapshot(time)

    def finish_loops(self, time, epoch, banks, completed):
        if epoch != self.core_epoch:
            return
        self.loops_pending = False
        window_set = self.last_set
        result = search(banks[0], banks[1], banks[2], self.search_words)
        if result.flag:
            self.events |= EV_SEARCH_SAT
        hstar, wstar = select_tone(result.tones)
        self.hstar = hstar
        self.wstar = wstar
        loop_flag = False
        control = window_set.control

        error = sat(result.sx[1] + result.sy[1] + result.tones[hstar][1], 32)
        if control & TIMING_EN:
            self.integrator, f1 = clamp(self.integrator + (error >> window_set.ki), 32)
            u, f2 = clamp((error >> window_set.kp) + self.integrator, 32)
            self.theta = wrap(self.theta + (u >> 16))
            loop_flag |= f1 or f2

        step_delta = window_set.delta[hstar]
        if control & DGD_EN and not self.hold:
            self.d = wrap(self.d + step_delta)
            self.hold = step_delta != 0
        else:
            self.hold = False

        if control & POL_EN:
            wx = power(result.sx)
            wy = power(result.sy)
            step, f3 = clamp((wx - wy) >> window_set.pol_shift, 16)
            loop_flag |= f3
            if self.last_load <= completed:
                self.angle = wrap(self.angle + step)

        if loop_flag:
            self.events |= EV_LOOP_SAT
        phase_x = wrap(self.theta + self.d)
        phase_y = wrap(self.theta - self.d)
        self.out.phases.append((time, phase_x, phase_y))
        self.request_snapshot(time)

    # ------------------------------------------------------------------------
    # Snapshot crossing
    # ------------------------------------------------------------------------

    def request_snapshot(self, time):
        if self.snapshot_in_flight:
            self.snapshot_wanted = True
            return
        self.send_snapshot(time)

    def send_snapshot(self, time):
        fields = {
            ADDR_PHASE:         (self.d << 16) | self.theta,
            ADDR_WINDOWS:       self.windows,
            ADDR_TONE:          self.hstar,
            ADDR_TONE_POWER_LO: self.wstar & 0xFFFFFFFF,
            ADDR_TONE_POWER_HI: self.wstar >> 32,
            ADDR_POL_ANGLE:     self.angle,
            ADDR_APPLIED:       self.closed_applied,
        }
        events = self.events
        self.events = 0
        self.snapshot_in_flight = True
        self.snapshot_wanted = False
        self.out.sends.append(time)
        arrival = self.edge_after(time) + (self.timing.snapshot_sync - 1) * self.hclk
        self.at(arrival, PRIO_ARRIVE, self.snapshot_arrives, self.cross_epoch,
                self.core_epoch, fields, events)

    def snapshot_arrives(self, time, cross_epoch, core_epoch, fields, events):
        if cross_epoch != self.cross_epoch:
            return
        if not self.slave_in_reset(time):
            self.snapshot.update(fields)
            self.errors |= events
            self.snapshot_seen = True
        ack = math.ceil(time) + self.timing.request_sync
        self.at(ack, PRIO_CORE, self.snapshot_acknowledged, core_epoch)

    def snapshot_acknowledged(self, time, epoch):
        if epoch != self.core_epoch:
            return
        self.snapshot_in_flight = False
        if not self.loops_pending and (self.snapshot_wanted or self.events):
            self.send_snapshot(time)

    # ------------------------------------------------------------------------
    # Set and commit crossings
    # ------------------------------------------------------------------------

    def core_in_reset(self, time):
        return time < self.core_held_until

    def post_set(self, time, config):
        arrival = math.ceil(time) + self.timing.request_sync
        self.at(arrival, PRIO_CORE, self.set_arrives, self.core_epoch,
                self.cross_epoch, config)

    def set_arrives(self, time, epoch, cross_epoch, config):
        if epoch != self.core_epoch or self.core_in_reset(time):
            return
        self.pending = config
        self.pending_time = time
        self.out.margins.append(('set', time))
        self.acknowledge(time, cross_epoch, 'apply')

    def post_commit(self, time, bin_index, words):
        arrival = math.ceil(time) + self.timing.request_sync
        self.at(arrival, PRIO_CORE, self.commit_arrives, self.core_epoch,
                self.cross_epoch, bin_index, words)

    def commit_arrives(self, time, epoch, cross_epoch, bin_index, words):
        if epoch != self.core_epoch or self.core_in_reset(time):
            return
        self.out.margins.append(('commit', time, words != self.memory[bin_index]))
        if self.search_start <= time < self.search_end:
            self.at(self.search_end, PRIO_CORE, self.commit_lands, epoch,
                    cross_epoch, bin_index, words)
        else:
            self.commit_lands(time, epoch, cross_epoch, bin_index, words)

    def commit_lands(self, time, epoch, cross_epoch, bin_index, words):
        if epoch != self.core_epoch:
            return
        self.memory[bin_index] = words
        self.out.landings.append((time, bin_index))
        self.acknowledge(time, cross_epoch, 'commit')

    def acknowledge(self, time, cross_epoch, which):
        seen = self.edge_after(time) + (self.timing.ack_sync - 1) * self.hclk
        self.at(seen, PRIO_WRITE, self.ack_seen, cross_epoch, which)

    def ack_seen(self, time, cross_epoch, which):
        if cross_epoch != self.cross_epoch:
            return
        if which == 'apply':
            self.apply_busy = False
        else:
            self.commit_busy = False

    # ------------------------------------------------------------------------
    # Slave and register file
    # ------------------------------------------------------------------------

    def reset_slave(self):
        self.registers = {
            'control': 0, 'window': 64, 'kp': 0, 'ki': 0,
            'pol_shift': 0, 'angle': 0, 'delta': [0] * 8,
        }
        self.staging = [0] * 8
        self.errors = 0
        self.snapshot = {address: 0 for address in SNAPSHOT_ADDRESSES}
        self.snapshot_seen = False

    def slave_in_reset(self, time):
        return any(start <= time + 1e-9 and time - 1e-9 <= end
                   for start, end in self.slave_reset_spans)

    def core_reset_seen(self, time):
        return any(start <= time + 1e-9 and time - 1e-9 <= end
                   for start, end in self.hclk_core_reset)

    def register_set(self):
        r = self.registers
        return ConfigSet(r['control'], r['window'], r['kp'], r['ki'],
                         r['pol_shift'], r['angle'], tuple(r['delta']))

    def read_register(self, time, address):
        r = self.registers
        if address >= ADDR_PHASOR:
            return self.staging[(address >> 2) & 7]
        if address == ADDR_ID:
            return (ID_CODE << 16) | (self.passes << 8) | self.lanes
        if address == ADDR_CONTROL:
            return r['control']
        if address == ADDR_WINDOW:
            return r['window']
        if address == ADDR_TIMING_GAIN:
            return r['kp'] | (r['ki'] << 8)
        if address == ADDR_POL_GAIN:
            return r['pol_shift']
        if address == ADDR_ANGLE:
            return r['angle']
        if address == ADDR_APPLY:
            return int(self.apply_busy)
        if ADDR_DELTA0 <= address < ADDR_DELTA0 + 32:
            return r['delta'][(address - ADDR_DELTA0) >> 2]
        if address == ADDR_STATUS:
            value = 0
            if self.core_reset_seen(time):
                value |= STATUS_CORE_RESET
            if self.apply_busy:
                value |= STATUS_APPLY_BUSY
            if self.commit_busy:
                value |= STATUS_COMMIT_BUSY
            if self.snapshot_seen:
                value |= STATUS_SNAPSHOT
            return value
        if address == ADDR_ERRORS:
            return self.errors
        if address in self.snapshot:
            return self.snapshot[address]
        return 0

    def write_register(self, address, data):
        r = self.registers
        if address == ADDR_CONTROL:
            r['control'] = data & 0x1F
        elif address == ADDR_TIMING_GAIN:
            r['kp'] = data & 0x1F
            r['ki'] = (data >> 8) & 0x1F
        elif address == ADDR_POL_GAIN:
            r['pol_shift'] = data & 0x3F
        elif address == ADDR_ANGLE:
            r['angle'] = data & 0xFFFF
        elif ADDR_DELTA0 <= address < ADDR_DELTA0 + 32:
            r['delta'][(address - ADDR_DELTA0) >> 2] = data & 0xFFFF
        elif address == ADDR_ERRORS:
            self.errors &= ~data & 0xF
        elif ADDR_PHASOR <= address and (address >> 2) & 7 != 7:
            self.staging[(address >> 2) & 7] = data & 0x03FF03FF

    # ------------------------------------------------------------------------
    # Control stream
    # ------------------------------------------------------------------------

    def next_command(self, time, free):
        if self.command_index >= len(self.commands):
            return
        index = self.command_index
        self.command_index += 1
        command = self.commands[index]
        begin = max(command.time, free)
        if command.kind == 'CR':
            self.core_reset_command(index, command, begin)
        elif command.kind == 'HR':
            self.slave_reset_command(index, command, begin)
        elif command.kind == 'END':
            self.out.starts[index] = begin
            self.out.end_time = begin
        else:
            edge = self.edge_at_or_after(begin)
            if self.slave_low_from <= edge < self.slave_hold_until - 2 * self.hclk - 1e-9:
                raise ModelError(f'command {index} starts while hresetn is low')
            if edge < self.slave_hold_until - 1e-9:
                edge = self.slave_hold_until
            self.out.starts[index] = edge
            self.at(edge, PRIO_READ, self.transfer, index, edge, edge)

    def finish(self, index, time):
        self.out.finishes[index] = time
        self.at(time, PRIO_CTRL, self.next_command, time)

    def transfer(self, time, index, first, edge):
        command = self.commands[index]
        cycles = self.timing.transfer
        address = command.addr
        if command.kind == 'R':
            self.out.reads[index] = self.read_register(time, address)
            self.out.responses[index] = 'O'
            self.finish(index, edge + cycles * self.hclk)
            return
        if command.kind == 'B':
            status = self.read_register(time, ADDR_STATUS)
            if status & (STATUS_APPLY_BUSY | STATUS_COMMIT_BUSY):
                if edge - first > 200 * self.hclk:
                    raise ModelError(f'B at command {index} polls over 200 hclk cycles')
                self.at(edge + cycles * self.hclk, PRIO_READ, self.transfer, index,
                        first, edge + cycles * self.hclk)
            else:
                self.finish(index, edge + cycles * self.hclk)
            return

        if command.size != 2 or address & 3:
            self.out.responses[index] = 'E'
            self.finish(index, edge + (cycles + 1) * self.hclk)
            return
        data = command.data
        if address == ADDR_WINDOW:
            if 8 <= data <= 256:
                self.at(edge + 2 * self.hclk, PRIO_WRITE, self.write_action,
                        address, data)
                self.out.responses[index] = 'O'
                self.finish(index, edge + (cycles + 1) * self.hclk)
            else:
                self.out.responses[index] = 'E'
                self.finish(index, edge + (cycles + 2) * self.hclk)
            return
        posting = address == ADDR_APPLY or (address >= ADDR_PHASOR
                                            and (address >> 2) & 7 == 7)
        if posting:
            if self.core_reset_seen(first):
                self.out.responses[index] = 'E'
                self.finish(index, edge + (cycles + 1) * self.hclk)
                return
            busy = self.apply_busy if address == ADDR_APPLY else self.commit_busy
            if busy:
                if edge - first > 400 * self.hclk:
                    raise ModelError(f'write at command {index} waits over 400 hclk cycles')
                self.at(edge + self.hclk, PRIO_READ, self.transfer, index, first,
                        edge + self.hclk)
                return
            self.out.responses[index] = 'O'
            if address == ADDR_APPLY:
                self.apply_busy = True
                self.at(edge + self.hclk, PRIO_WRITE, self.apply_action)
            else:
                self.commit_busy = True
                self.at(edge + self.hclk, PRIO_WRITE, self.commit_action,
                        (address >> 5) & 63, data & 0x03FF03FF)
            self.finish(index, edge + max(cycles, 1) * self.hclk)
            return
        self.out.responses[index] = 'O'
        self.at(edge + self.hclk, PRIO_WRITE, self.write_action, address, data)
        self.finish(index, edge + cycles * self.hclk)

    def write_action(self, time, address, data):
        if address == ADDR_WINDOW:
            self.registers['window'] = data
        else:
            self.write_register(address, data)

    def apply_action(self, time):
        self.post_set(time, self.register_set())

    def commit_action(self, time, bin_index, value):
        self.staging[7] = value
        words = tuple(phasor_value(self.staging[h]) for h in range(8))
        self.post_commit(time, bin_index, words)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset_command(self, index, command, begin):
        e0 = math.ceil(begin)
        n = command.count
        self.out.starts[index] = e0
        self.core_resets.append((e0, n))
        self.out.resets.append(('CR', e0, e0 + n))
        self.at(e0 + 2, PRIO_RESET, self.core_reset_action, e0 + n + 2)
        low = self.edge_after(e0 - 1)
        high = self.edge_after(e0 + n - 1)
        self.at(low + 2 * self.hclk, PRIO_RESET, self.hclk_core_reset_action)
        self.hclk_core_reset.append((low + 2 * self.hclk, high + self.hclk))
        self.finish(index, e0 + n + 2)

    def core_reset_action(self, time, release):
        self.core_epoch += 1
        self.reset_core()
        self.core_held_until = release

    def hclk_core_reset_action(self, time):
        self.cross_epoch += 1
        self.apply_busy = False
        self.commit_busy = False

    def slave_reset_command(self, index, command, begin):
        e0 = self.edge_at_or_after(begin)
        r0 = e0 + command.count * self.hclk
        self.out.starts[index] = e0
        self.slave_reset_spans.append((e0 + 2 * self.hclk, r0 + self.hclk))
        self.slave_hold_until = r0 + 2 * self.hclk
        self.slave_low_from = e0
        self.out.resets.append(('HR', e0, r0))
        self.at(e0 + 2 * self.hclk, PRIO_RESET, self.slave_reset_action)
        if self.timing.hreset_blocks:
            self.finish(index, r0)
        else:
            self.finish(index, e0)

    def slave_reset_action(self, time):
        self.reset_slave()


def simulate(pairs, commands, lanes, timing=NOMINAL, hclk=HCLK_RATIO):
    return Simulator(pairs, commands, lanes, timing, hclk).run()


# ============================================================================
# Self-test
# ============================================================================

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f'{name}: got {got}, expected {expected}')

    # rounding half up
    check('rnd(3, 1)', rnd(3, 1), 2)
    check('rnd(-3, 1)', rnd(-3, 1), -1)
    check('rnd(5, 2)', rnd(5, 2), 1)
    check('rnd(6, 2)', rnd(6, 2), 2)
    check('rnd(-6, 2)', rnd(-6, 2), -1)
    check('rnd(-7, 2)', rnd(-7, 2), -2)
    check('rnd(511 * 511, 9)', rnd(511 * 511, 9), 510)
    check('rnd(-511 * 512, 9)', rnd(-511 * 512, 9), -511)

    # saturation
    check('sat(600, 10)', sat(600, 10), 511)
    check('sat(-600, 10)', sat(-600, 10), -512)
    check('sat(511, 10)', sat(511, 10), 511)
    check('clamp(2**31, 32)', clamp(2 ** 31, 32), (2 ** 31 - 1, True))
    check('clamp(-2**31, 32)', clamp(-2 ** 31, 32), (-2 ** 31, False))
    check('sat(70000, 16)', sat(70000, 16), 32767)

    # wrap and arithmetic shift
    check('wrap(65541)', wrap(65541), 5)
    check('wrap(-1)', wrap(-1), 65535)
    check('wrap(40000 + 40000)', wrap(40000 + 40000), 14464)
    check('-1 >>> 16', -1 >> 16, -1)
    check('-65537 >>> 16', -65537 >> 16, -2)

    # table against the formula, and hand values
    for i in range(65):
        formula = min(511, int(math.floor(512 * math.sin(math.pi * i / 128) + 0.5)))
        check(f'S({i})', SINE[i], formula)
    check('S(0)', SINE[0], 0)
    check('S(1)', SINE[1], 13)
    check('S(16)', SINE[16], 196)
    check('S(32)', SINE[32], 362)
    check('S(64)', SINE[64], 511)
    check('angle 0x0000', coefficients(0x0000), (511, 0))
    check('angle 0x4000', coefficients(0x4000), (0, 511))
    check('angle 0x8000', coefficients(0x8000), (-511, 0))
    check('angle 0xC000', coefficients(0xC000), (0, -511))
    check('angle 0x2000', coefficients(0x2000), (362, 362))
    check('angle 0x10FF', coefficients(0x10FF), (SINE[48], SINE[16]))

    # rotator and products on one hand-worked pair
    pair = pack_pair([(100, -50), (-200, 30), (7, 8), (-9, 10)])
    check('unpack', unpack_pair(pair), [(100, -50), (-200, 30), (7, 8), (-9, 10)])
    check('rotate 45', rotate((100, -50), (7, 8), 362, 362),
          ((66, -41), (76, -30)))
    check('product', conj_product((3, 4), (1, -2)), (-5, 10))
    check('search rounding', clamp(rnd(3 * 511 - 0, 9), 32), (3, False))

    # hclk phase of the corners at other ratios
    for timing in CORNERS:
        check(f'{timing.name} phase at 45/16', hclk_phase(timing, HCLK_RATIO),
              timing.hclk_phase)
    slow = CORNERS[2]
    check('slow phase at 25/8', round(hclk_phase(slow, 25 / 8) * 45 / (25 / 8), 9), 44.0)

    # a framing error during the loops goes with the loops' snapshot
    last = 64 * 64 - 1
    stream = [Pair(t, int(t % 64 == 0), 0) for t in range(last + 1)]
    stream.append(Pair(last + 1, 0, 0))
    for timing in CORNERS:
        simulator = Simulator(stream, [], 5, timing)
        out = simulator.run()
        check(f'{timing.name} sends after a stray pair', out.sends,
              [last + timing.idle_loops])
        check(f'{timing.name} snapshot after a stray pair',
              (simulator.errors, simulator.snapshot[ADDR_WINDOWS]), (EV_FRAMING, 1))

    if failures:
        for line in failures:
            print(f'SELF-TEST FAIL {line}')
        print(f'SELF-TEST FAIL {len(failures)} of the checks')
        return 1
    print('SELF-TEST PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Capers-CDR reference model')
    parser.add_argument('--self-test', action='store_true',
                        help='check hand-computed values')
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == '__main__':
    sys.exit(main())
