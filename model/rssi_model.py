import math
from dataclasses import dataclass, field

import numpy as np

FRAME = 128
PAIRS = 64
TAPS = 8
CYCLE = 460800
SLOT = 11520
SYMBOLS = {0: [1656] + [1644] * 6, 1: [834] + [822] * 13}
HISTORY_STEPS = 512
NO_POWER = -32768
MAX_RSRQ = 32767


def sat16(value):
    return max(-32768, min(32767, value))


def _sat16_array(values):
    return np.clip(values, -32768, 32767)


def twiddle(n, k):
    angle = 2 * math.pi * k / n
    return (math.floor(32768 * math.cos(angle) + 0.5),
            math.floor(-32768 * math.sin(angle) + 0.5))


def _twiddle_arrays(n, exponents):
    real = np.zeros(exponents.shape, dtype=np.int64)
    imag = np.zeros(exponents.shape, dtype=np.int64)
    for index, k in np.ndenumerate(exponents):
        real[index], imag[index] = twiddle(n, int(k))
    return real, imag


_INDEX8 = np.arange(8)
_T8 = _twiddle_arrays(8, np.outer(_INDEX8, _INDEX8) % 8)
_T64 = _twiddle_arrays(64, np.outer(_INDEX8, _INDEX8))
_T128 = _twiddle_arrays(128, np.arange(64))

LUT = [math.floor(256 * math.log2(1 + f / 256) + 0.5) for f in range(256)]


def lg(x):
    if x < 1:
        raise ValueError("lg is defined for x >= 1")
    exponent = x.bit_length() - 1
    if exponent >= 8:
        fraction = (x >> (exponent - 8)) & 0xFF
    else:
        fraction = (x << (8 - exponent)) & 0xFF
    return 256 * exponent + LUT[fraction]


def db(x):
    if x == 0:
        return NO_POWER
    return (lg(x) * 3083) >> 10


def rssi(accumulated, frames):
    if accumulated == 0:
        return NO_POWER
    return db(accumulated) - db(frames)


def rsrq(rsrp, rssi_value):
    if rssi_value == NO_POWER:
        return MAX_RSRQ
    return sat16(32 * rsrp - rssi_value)


def polyphase(h, history, frame):
    # history[s] holds the 128 complex samples of the frame whose number is s mod 8
    taps = np.asarray(h, dtype=np.int64).reshape(TAPS, FRAME)
    rows = [(frame - t) % TAPS for t in range(TAPS)]
    samples = np.asarray(history)[rows]
    real = (taps * samples[..., 0]).sum(axis=0) >> 15
    imag = (taps * samples[..., 1]).sum(axis=0) >> 15
    return np.stack([_sat16_array(real), _sat16_array(imag)], axis=-1)


def _complex_product(a_real, a_imag, b_real, b_imag):
    return a_real * b_real - a_imag * b_imag, a_real * b_imag + a_imag * b_real


def _complex_matmul(a_real, a_imag, b_real, b_imag):
    return a_real @ b_real - a_imag @ b_imag, a_real @ b_imag + a_imag @ b_real


def dft128(frame):
    v = np.asarray(frame, dtype=np.int64).reshape(FRAME, 2)
    real = v[:, 0]
    imag = v[:, 1]

    # radix-2 pass, merged into the fill
    words_real = np.zeros(FRAME, dtype=np.int64)
    words_imag = np.zeros(FRAME, dtype=np.int64)
    words_real[:64] = _sat16_array((real[:64] + real[64:]) >> 1)
    words_imag[:64] = _sat16_array((imag[:64] + imag[64:]) >> 1)
    diff_real, diff_imag = _complex_product(real[:64] - real[64:], imag[:64] - imag[64:], *_T128)
    words_real[64:] = _sat16_array(diff_real >> 16)
    words_imag[64:] = _sat16_array(diff_imag >> 16)

    bins_real = np.zeros(FRAME, dtype=np.int64)
    bins_imag = np.zeros(FRAME, dtype=np.int64)
    for half in range(2):
        # first radix-8 pass: y[r, i] = word(64 h + r + 8 i)
        y_real = words_real[64 * half:64 * half + 64].reshape(8, 8).T
        y_imag = words_imag[64 * half:64 * half + 64].reshape(8, 8).T
        z_real, z_imag = _complex_matmul(y_real, y_imag, *_T8)
        z_real = _sat16_array(z_real >> 18)
        z_imag = _sat16_array(z_imag >> 18)
        z_real, z_imag = _complex_product(z_real, z_imag, *_T64)
        z_real = _sat16_array(z_real >> 15)
        z_imag = _sat16_array(z_imag >> 15)

        # last radix-8 pass: z[u, r] = word(64 h + 8 u + r), so the [r, u] result is transposed
        out_real, out_imag = _complex_matmul(z_real.T, z_imag.T, *_T8)
        out_real = _sat16_array(out_real >> 18)
        out_imag = _sat16_array(out_imag >> 18)

        # output [u, w] is bin 2 (u + 8 w) + half
        k = (np.arange(8)[:, None] + 8 * np.arange(8)[None, :])
        bins_real[2 * k + half] = out_real
        bins_imag[2 * k + half] = out_imag
    return np.stack([bins_real, bins_imag], axis=-1)


def bin_power(i, q):
    return (i * i + q * q) >> 10


def pair_bins(pair):
    k = pair // 8 + 8 * (pair % 8)
    return 2 * k, 2 * k + 1


PAIR_BINS = [pair_bins(p) for p in range(PAIRS)]


def transform(frame):
    bins = dft128(frame)
    power = (bins[:, 0] * bins[:, 0] + bins[:, 1] * bins[:, 1]) >> 10
    return [(int(power[even]), int(power[odd])) for even, odd in PAIR_BINS]


def bank_address(lane, cell, pair):
    return (pair + 2 * lane) % 8, 128 * lane + 8 * cell + pair // 8


def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def design_prototype(beta=8.0):
    # windowed sinc in time order, zeros every 128 samples (cutoff half a bin spacing), Kaiser window
    length = TAPS * FRAME
    window = []
    for r in range(length):
        x = (r - (length - 1) / 2) / FRAME
        sinc = math.sin(math.pi * x) / (math.pi * x)
        ratio = 2 * r / (length - 1) - 1
        window.append(sinc * _bessel_i0(beta * math.sqrt(max(0.0, 1 - ratio * ratio))) / _bessel_i0(beta))

    # tap 128 t + b multiplies sample 128 (m - t) + b, so the newest block of samples takes tap block 0
    ordered = [window[FRAME * (TAPS - 1 - t) + b] for t in range(TAPS) for b in range(FRAME)]

    # scale down from a largest tap of 32767 until a tone of amplitude 32767 anywhere in a bin, with
    # its samples rounded, cannot saturate v_b
    peak = max(abs(value) for value in ordered)
    scale = 32767 / peak
    while True:
        taps = [math.floor(value * scale + 0.5) for value in ordered]
        gain, absolute = _branch_gains(taps)
        if 32767 * gain + 0.5 * absolute < 2 ** 30:
            return taps
        scale *= 0.9999


def _branch_gains(taps):
    blocks = np.asarray(taps, dtype=float).reshape(TAPS, FRAME)
    offsets = np.linspace(-0.5, 0.5, 1025)
    phases = np.exp(-2j * np.pi * np.outer(offsets, np.arange(TAPS)))
    return float(np.abs(phases @ blocks).max()), float(np.abs(blocks).sum(axis=0).max())


_DEFAULT_PROTOTYPE = None


def prototype():
    global _DEFAULT_PROTOTYPE
    if _DEFAULT_PROTOTYPE is None:
        _DEFAULT_PROTOTYPE = design_prototype()
    return list(_DEFAULT_PROTOTYPE)


def coefficient_words(taps=None):
    taps = prototype() if taps is None else taps
    words = []
    for t in range(TAPS):
        for q in range(PAIRS):
            low = taps[FRAME * t + 2 * q] & 0xFFFF
            high = taps[FRAME * t + 2 * q + 1] & 0xFFFF
            words.append(high << 16 | low)
    return words


class Lane:
    def __init__(self, coefficients=None):
        self.taps = np.asarray(prototype() if coefficients is None else coefficients, dtype=np.int64)
        self.history = np.zeros((TAPS, FRAME, 2), dtype=np.int64)
        self.steps = 0
        self.complete = True
        self._pending = []

    def push(self, i, q):
        self._pending.append((i, q))
        if len(self._pending) < 2:
            return None
        first, second = self._pending
        self._pending = []
        return self.step(first, second)

    def step(self, first, second):
        return self._advance((first, second))

    def idle(self):
        return self._advance(None)

    def _advance(self, samples):
        pair = self.steps % PAIRS
        frame = self.steps // PAIRS
        if pair == 0:
            self.complete = True
        if samples is None:
            self.complete = False
        else:
            self.history[frame % TAPS, 2 * pair] = samples[0]
            self.history[frame % TAPS, 2 * pair + 1] = samples[1]
        self.steps += 1
        if pair != PAIRS - 1 or not self.complete:
            return None
        return transform(polyphase(self.taps, self.history, frame))


SYNC = "sync"


@dataclass(frozen=True)
class Drop:
    """Samples that a lane dropped before the next sample of its stream.

    lead is how many samples before that next sample the step that counts the drop
    pops first: 8 for a drop at a full buffer with no pop pending, the step after it
    popping the buffer's two oldest samples; 6 for a drop between a step's issue and
    its pop, which the step after that one counts."""
    count: int
    lead: int = 8


@dataclass
class Context:
    index: int
    offset: int
    numerology: int
    mask: int
    period: int
    count: int
    enable: int
    rsrp: int

    @classmethod
    def decode(cls, word):
        rsrp = (word >> 53) & 0x7FF
        return cls(index=word & 0x3F,
                   offset=(word >> 6) & 0xFFFFF,
                   numerology=(word >> 26) & 1,
                   mask=(word >> 27) & 0x3FFF,
                   period=(word >> 41) & 0x3F,
                   count=(word >> 47) & 0x1F,
                   enable=(word >> 52) & 1,
                   rsrp=rsrp - 2048 if rsrp & 0x400 else rsrp)

    def encode(self):
        return (self.index & 0x3F
                | (self.offset & 0xFFFFF) << 6
                | (self.numerology & 1) << 26
                | (self.mask & 0x3FFF) << 27
                | (self.period & 0x3F) << 41
                | (self.count & 0x1F) << 47
                | (self.enable & 1) << 52
                | (self.rsrp & 0x7FF) << 53)

    def measuring(self):
        return bool(self.enable) and self.count > 0

    def symbol_at(self, centre):
        # key of the reference symbol holding the centre sample, and whether the next symbol of the slot is one too
        lengths = SYMBOLS[self.numerology]
        position = (centre - self.offset) % ((self.period + 1) * SLOT)
        if position >= SLOT:
            return None
        start = 0
        for symbol, length in enumerate(lengths):
            if position < start + length:
                break
            start += length
        if not (self.mask >> symbol) & 1:
            return None
        adjacent = symbol + 1 < len(lengths) and bool((self.mask >> (symbol + 1)) & 1)
        return (centre - position + start) % CYCLE, symbol, adjacent


def context_word(index, offset, numerology, mask, period, count, enable=1, rsrp=0):
    return Context(index, offset, numerology, mask, period, count, enable, rsrp).encode()


@dataclass
class Record:
    index: int
    windows: int
    frames: int
    rsrp: int
    accumulators: list
    frame: int = 0

    @property
    def rssi(self):
        return [rssi(value, self.frames) for value in self.accumulators]

    @property
    def rsrq(self):
        return [rsrq(self.rsrp, value) for value in self.rssi]

    def beats(self):
        header = (self.index & 0x3F
                  | (self.windows & 0xFF) << 8
                  | (self.frames & 0xFFF) << 16
                  | ((32 * self.rsrp) & 0xFFFF) << 32)
        levels = self.rssi
        quality = self.rsrq
        beats = [header]
        for k in range(PAIRS):
            beats.append((levels[2 * k] & 0xFFFF
                          | (quality[2 * k] & 0xFFFF) << 16
                          | (levels[2 * k + 1] & 0xFFFF) << 32
                          | (quality[2 * k + 1] & 0xFFFF) << 48))
        return beats


@dataclass
class _Cell:
    context: Context = None
    symbol: tuple = None
    slot: int = None
    windows: int = 0
    frames: int = 0
    accumulators: list = field(default_factory=lambda: [0] * FRAME)
    clear_until: int = 0

    def in_progress(self):
        return self.windows > 0 or self.slot is not None

    def restart(self):
        self.windows = 0
        self.frames = 0
        self.accumulators = [0] * FRAME


class Mapper:
    def __init__(self, coefficients=None, open_windows=4, clear_frames=1):
        if not 2 <= open_windows <= 6:
            raise ValueError("OPEN_WINDOWS is accepted from 2 to 6")
        self.open_windows = open_windows
        self.clear_frames = clear_frames
        self.lanes = [Lane(coefficients) for _ in range(4)]
        self.cells = [_Cell() for _ in range(64)]
        self.slots = [[None] * open_windows for _ in range(4)]
        self.enables = 0xF
        self.timebase = 0
        self.timebase_valid = False
        self.steps = 0
        self.fresh_steps = 0
        self.frames_processed = 0
        self.records = []
        self.slot_skips = [0] * 4
        self.read_skips = [0] * 4
        self.overruns = [0] * 4
        self._schedule = []

    def write_context(self, word, at=0):
        self._schedule.append((at, len(self._schedule), "context", word))

    def enable_lanes(self, mask, at=0):
        self._schedule.append((at, len(self._schedule), "enables", mask & 0xF))

    def run(self, streams):
        lanes = [_LaneStream(stream) for stream in streams]
        start = len(self.records)
        while True:
            self._apply_schedule()
            enabled = [lane for lane in range(4) if (self.enables >> lane) & 1]
            if not enabled or any(not lanes[lane].ready() for lane in enabled):
                break
            popped = {lane: lanes[lane].pop() for lane in enabled}
            self._step(popped)
        return self.records[start:]

    def _apply_schedule(self):
        self._schedule.sort()
        while self._schedule and self._schedule[0][0] <= 2 * self.steps:
            _, _, kind, value = self._schedule.pop(0)
            if kind == "enables":
                if value != self.enables:
                    self.fresh_steps = 0
                self.enables = value
                if not value:
                    self.timebase_valid = False
            else:
                self._context_write(Context.decode(value))

    def _context_write(self, context):
        cell = self.cells[context.index]
        if cell.in_progress():
            # the discard's clear runs from the next decision on, like a completion's
            cell.restart()
            cell.clear_until = self.steps // PAIRS + self.clear_frames
        self._release(context.index)
        cell.symbol = None
        cell.context = context

    def _release(self, index):
        cell = self.cells[index]
        if cell.slot is not None:
            self.slots[index >> 4][cell.slot] = None
            cell.slot = None

    def _step(self, popped):
        pair = self.steps % PAIRS
        dropped = 0
        continuous = None
        for lane, (samples, sync, lost, after) in popped.items():
            dropped = max(dropped, lost)
            if after is not None:
                continuous = after if continuous is None else min(continuous, after)
            self.overruns[lane] = (self.overruns[lane] + lost) % 2 ** 32

        # timebase at the step's first sample, 0 at the first step after reset
        self.timebase = (self.timebase + 2 + dropped) % CYCLE if self.steps else dropped % CYCLE
        sync = popped[min(popped)][1]
        if sync & 1:
            self.timebase = 0
        elif sync & 2:
            self.timebase = CYCLE - 1
        if sync:
            self.timebase_valid = True
        # the history is continuous only from the first sample taken after a drop, so the steps that
        # pop the samples buffered before it do not count towards the refill
        if continuous is not None:
            self.fresh_steps = continuous
        elif dropped:
            self.fresh_steps = 0
        else:
            self.fresh_steps += 1

        powers = {}
        for lane in range(4):
            if lane in popped:
                powers[lane] = self.lanes[lane].step(*popped[lane][0])
            else:
                self.lanes[lane].idle()
        self.steps += 1
        if pair == PAIRS - 1:
            self._decide(self.steps // PAIRS - 1, powers)

    def _decide(self, frame, powers):
        self.frames_processed = (self.frames_processed + 1) % 2 ** 32
        # 510 = 126 + 384, so c_m = 128 m - 384 when sample zero opens a frame
        centre = (self.timebase - 510) % CYCLE
        # no window opens before a sample zero has loaded the timebase
        refilled = self.fresh_steps >= HISTORY_STEPS and self.timebase_valid
        symbols = []
        for index, cell in enumerate(self.cells):
            carrier = index >> 4
            open_carrier = refilled and (self.enables >> carrier) & 1 and powers.get(carrier) is not None
            if open_carrier and cell.context is not None and cell.context.measuring():
                symbols.append(cell.context.symbol_at(centre))
            else:
                symbols.append(None)

        # windows that ended with the previous frame, and completions in ascending index
        for index, cell in enumerate(self.cells):
            if cell.symbol is None or symbols[index] == cell.symbol:
                continue
            self._release(index)
            adjacent = cell.symbol[2]
            cell.symbol = None
            if cell.context is not None and cell.windows >= max(cell.context.count, 1) and not adjacent:
                self.records.append(Record(index, cell.windows, cell.frames, cell.context.rsrp,
                                           cell.accumulators, frame))
                cell.restart()
                cell.clear_until = frame + self.clear_frames

        # windows that open with this frame
        for index, cell in enumerate(self.cells):
            symbol = symbols[index]
            if symbol is None or symbol == cell.symbol:
                continue
            carrier = index >> 4
            cell.symbol = symbol
            if frame < cell.clear_until:
                self.read_skips[carrier] = (self.read_skips[carrier] + 1) % 2 ** 32
                continue
            slots = self.slots[carrier]
            if None not in slots:
                self.slot_skips[carrier] = (self.slot_skips[carrier] + 1) % 2 ** 32
                continue
            cell.slot = slots.index(None)
            slots[cell.slot] = index
            cell.windows += 1

        # accumulate
        for carrier in range(4):
            for index in self.slots[carrier]:
                if index is None:
                    continue
                cell = self.cells[index]
                cell.frames += 1
                for pair, (even, odd) in enumerate(powers[carrier]):
                    bin_even, bin_odd = PAIR_BINS[pair]
                    cell.accumulators[bin_even] = (cell.accumulators[bin_even] + even) % 2 ** 32
                    cell.accumulators[bin_odd] = (cell.accumulators[bin_odd] + odd) % 2 ** 32


class _LaneStream:
    def __init__(self, stream):
        self.samples = []
        self.syncs = []
        self.drops = []
        # drops by the first sample of the step that counts them
        self.counted = {}
        pending_sync = False
        pending_drop = 0
        pending_leads = []
        for item in stream:
            if isinstance(item, str) and item == SYNC:
                pending_sync = True
            elif isinstance(item, Drop):
                pending_drop += item.count
                pending_leads.append(item)
            else:
                position = len(self.samples)
                for drop in pending_leads:
                    # a drop before sample j counts at the step that pops sample j - lead, and those before
                    # the first step's second sample count at the first step
                    first = max(position - drop.lead, 0)
                    first -= first % 2
                    self.counted[first] = self.counted.get(first, 0) + drop.count
                self.samples.append((int(item[0]), int(item[1])))
                self.syncs.append(pending_sync)
                self.drops.append(pending_drop)
                pending_sync = False
                pending_drop = 0
                pending_leads = []
        self.position = 0

    def ready(self):
        return self.position + 2 <= len(self.samples)

    def pop(self):
        first = self.position
        lost = self.counted.get(first, 0)
        sync = int(self.syncs[first]) | int(self.syncs[first + 1]) << 1
        self.position += 2

        # steps of continuous history up to this one: 1 when its first sample is the first after a drop,
        # 0 when its second is, so that the count restarts with the next step
        after = None
        if self.drops[first + 1]:
            after = 0
        elif self.drops[first]:
            after = 1
        return (self.samples[first], self.samples[first + 1]), sync, lost, after
