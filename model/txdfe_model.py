"""Bit-exact reference model of txdfe.

Every function follows one step of the specification, in integers. Arrays are
numpy int64 and two's complement throughout.
"""

import re
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple, Optional

import numpy as np

# common timing
HALF_SUBFRAME_CYCLES = 737280
CYCLES_PER_OUTPUT = 3
HALF_SUBFRAME_OUTPUTS = HALF_SUBFRAME_CYCLES // CYCLES_PER_OUTPUT
SUBFRAME_OUTPUTS = 2 * HALF_SUBFRAME_OUTPUTS
T_ALIGN = 99300
T_OUT = 99313
T_HUB = T_OUT - 3

# register values at reset
BLOCK_ID = 0x7D5E0605
SUM_SHIFT_RESET = 3

# subband numerologies: (mu, N) -> cycles per subband sample
SUPPORTED = {
    (0, 512): 192,
    (0, 1024): 96,
    (1, 256): 192,
    (1, 512): 96,
    (1, 1024): 48,
    (2, 256): 96,
    (2, 512): 48,
}
SIZE_CODES = {256: 0, 512: 1, 1024: 2}

FIR_CENTRE = 512
HISTORY = 1024
SINE_POLY = (-143, 2604, -21164, 51470)
TWO_OVER_PI = 41722

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "txdfe_pkg.sv"


def package_constant(name, path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise RuntimeError(f"{name} not found in {path}")
    return int(found.group(1))


FIR_MULTS = package_constant("FIR_MULTS")


# arithmetic primitives

def as_array(value):
    return np.asarray(value, dtype=np.int64)


def sat16(value):
    return np.clip(as_array(value), -32768, 32767)


def round_shift(value, k):
    value = as_array(value)
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def signed(value, bits):
    value = as_array(value) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def cycles_per_sample(mu, size):
    if (mu, size) not in SUPPORTED:
        raise ValueError(f"unsupported numerology mu={mu} N={size}")
    return SUPPORTED[(mu, size)]


def interpolation_factor(mu, size):
    return cycles_per_sample(mu, size) // CYCLES_PER_OUTPUT


# sine and cosine

def quarter_sine(t, poly=SINE_POLY):
    t = as_array(t)
    t2 = (t * t) >> 14
    p = np.full_like(t, poly[0])
    for coefficient in poly[1:]:
        p = coefficient + ((p * t2) >> 14)
    return np.clip((p * t + 8192) >> 14, 0, 32767)


def sincos16(theta, poly=SINE_POLY):
    """Return (SIN16, COS16) of a 16-bit phase."""
    theta = as_array(theta) & 0xFFFF
    quadrant = theta >> 14
    x = theta & 0x3FFF
    sa = quarter_sine(x, poly)
    ca = quarter_sine(16384 - x, poly)
    conditions = [quadrant == 0, quadrant == 1, quadrant == 2]
    sine = np.select(conditions, [sa, ca, -sa], -ca)
    cosine = np.select(conditions, [ca, -sa, -ca], sa)
    return sine, cosine


def twiddle_table(poly=SINE_POLY):
    """Quarter-wave table as (C[k], S[k]) for k = 0 to 255."""
    sine, cosine = sincos16(64 * np.arange(256), poly)
    return cosine, sine


def twiddle_words(table=None):
    cosine, sine = twiddle_table() if table is None else table
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def twiddle(t, table=None):
    """W(t) for t from 0 to 511 as (cosine, sine)."""
    cosine, sine = twiddle_table() if table is None else table
    t = as_array(t)
    low = t < 256
    k = np.where(low, t, t - 256)
    return np.where(low, cosine[k], -sine[k]), np.where(low, sine[k], cosine[k])


# coefficient synthesizer

def filter_taps(length):
    length = int(length)
    if length == 0:
        length = 1
    if not 1 <= length <= 32:
        raise ValueError(f"filter length {length} outside 1 to 32")
    return 16 * length


def synth_coefficients(bandwidth, length, poly=SINE_POLY):
    """Coefficients c[0..M-1] that the synthesizer writes for FILTER (BW, LEN)."""
    taps = filter_taps(length)
    increment = (1 << 22) // taps
    odd = 2 * np.arange(taps, dtype=np.int64) + 1
    sine, _ = sincos16((int(bandwidth) * odd) >> 2, poly)
    _, cosine = sincos16((odd * increment) >> 8, poly)
    window = (32768 + cosine) >> 1
    product = (window * sine) >> 15
    numerator = product * TWO_OVER_PI
    quotient = np.abs(numerator) // odd
    coefficients = np.sign(numerator) * ((quotient + 32768) >> 16)
    return np.clip(coefficients, -32768, 32767)


def coefficient_pairs(coefficients):
    c = as_array(coefficients) & 0xFFFF
    return (c[1::2] << 16) | c[0::2]


# inverse FFT

def bit_reverse(values, bits):
    values = as_array(values)
    result = np.zeros_like(values)
    for b in range(bits):
        result |= ((values >> b) & 1) << (bits - 1 - b)
    return result


def ifft_buffer(real, imag, scale, table=None):
    """Radix-2 DIF transform in place; returns the buffer in bit-reversed order."""
    real = as_array(real).copy()
    imag = as_array(imag).copy()
    size = len(real)
    stages = size.bit_length() - 1
    if 1 << stages != size or not 256 <= size <= 1024:
        raise ValueError(f"transform size {size}")
    for stage in range(stages):
        span = size >> (stage + 1)
        shift = (scale >> stage) & 1
        groups = size // (2 * span)
        ar = real.reshape(groups, 2, span)
        ai = imag.reshape(groups, 2, span)
        ur = ar[:, 0, :] + ar[:, 1, :]
        ui = ai[:, 0, :] + ai[:, 1, :]
        vr = ar[:, 0, :] - ar[:, 1, :]
        vi = ai[:, 0, :] - ai[:, 1, :]
        t = np.arange(span) * (1 << stage) * (1024 // size)
        cosine, sine = twiddle(t, table)
        pr = vr * cosine - vi * sine
        pq = vr * sine + vi * cosine
        ar[:, 0, :] = sat16(round_shift(ur, shift))
        ai[:, 0, :] = sat16(round_shift(ui, shift))
        ar[:, 1, :] = sat16(round_shift(pr, 15 + shift))
        ai[:, 1, :] = sat16(round_shift(pq, 15 + shift))
        real = ar.reshape(size)
        imag = ai.reshape(size)
    return real, imag


def ifft_body(real, imag, scale, table=None):
    """Body samples 0 to N-1 in time order."""
    real, imag = ifft_buffer(real, imag, scale, table)
    size = len(real)
    order = bit_reverse(np.arange(size), size.bit_length() - 1)
    return real[order], imag[order]


def split_words(words):
    words = as_array(words)
    return signed(words >> 16, 16), signed(words, 16)


def join_words(real, imag):
    return ((as_array(real) & 0xFFFF) << 16) | (as_array(imag) & 0xFFFF)


# slots and cyclic prefix

def slots_per_half(mu):
    return 7 << mu


def prefix_length(mu, size, slot, extra_divisor=128):
    prefix = 9 * size // 128
    if slot == 0:
        prefix += (size << mu) // extra_divisor
    return prefix


def slot_length(mu, size, slot, extra_divisor=128):
    return prefix_length(mu, size, slot, extra_divisor) + size


def half_subframe_samples(mu, size, extra_divisor=128):
    return sum(slot_length(mu, size, slot, extra_divisor) for slot in range(slots_per_half(mu)))


def slot_start(mu, size, half, slot, extra_divisor=128):
    """Subband sample index of the first prefix sample of a slot."""
    offset = sum(slot_length(mu, size, l, extra_divisor) for l in range(slot))
    return half * half_subframe_samples(mu, size, extra_divisor) + offset


def slot_at(mu, size, sample):
    """(half subframe, slot) that holds a subband sample index."""
    per_half = half_subframe_samples(mu, size)
    half, offset = divmod(sample, per_half)
    slot = 0
    while offset >= slot_length(mu, size, slot):
        offset -= slot_length(mu, size, slot)
        slot += 1
    return half, slot


def slot_outcome(tag_slot, tag_parity, half, slot):
    """What cp_insert does with a READY buffer at the start of (half, slot)."""
    if tag_parity == half % 2:
        target = half
    elif tag_slot <= slot:
        target = half + 1
    else:
        target = half - 1
    if (target, tag_slot) == (half, slot):
        return "play"
    if (target, tag_slot) > (half, slot):
        return "wait"
    return "discard"


def with_prefix(body_real, body_imag, prefix):
    real = np.concatenate([body_real[len(body_real) - prefix:], body_real])
    imag = np.concatenate([body_imag[len(body_imag) - prefix:], body_imag])
    return real, imag


# subband FIR

def fir_kernel(coefficients, centre=FIR_CENTRE):
    """Weights by history age 0 to 1,024; c[j] sits at ages centre+1+j and centre-j."""
    coefficients = as_array(coefficients)
    kernel = np.zeros(HISTORY + 1, dtype=np.int64)
    ages = np.arange(len(coefficients))
    kernel[centre + 1 + ages] = coefficients
    kernel[centre - ages] = coefficients
    return kernel


def fir_accumulate(x, coefficients, centre=FIR_CENTRE):
    """acc[k] for k = 0 to len(x)-1, with x[k] = 0 for k < 0."""
    x = as_array(x)
    return np.convolve(x, fir_kernel(coefficients, centre))[: len(x)]


def fir(x, coefficients, centre=FIR_CENTRE):
    return sat16(round_shift(fir_accumulate(x, coefficients, centre), 15))


def fir_limit(mu, size, fir_mults=FIR_MULTS):
    return fir_mults // 2 * cycles_per_sample(mu, size)


# interpolator

def interp_position(n, factor):
    n = as_array(n)
    shifted = n + factor // 2
    m = FIR_CENTRE + shifted // factor
    u = (shifted % factor) * 64 // factor
    return m, u


def catmull_rom(x0, x1, x2, x3, u):
    d1 = x2 - x0
    d2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    d3 = x3 - x0 + 3 * (x1 - x2)
    t2 = d2 + round_shift(u * d3, 6)
    t1 = d1 + round_shift(u * t2, 6)
    return sat16(x1 + round_shift(u * t1, 7))


def interpolate(z, n, factor):
    m, u = interp_position(n, factor)
    if np.any(m - 1 < 0) or np.any(m + 2 >= len(z)):
        raise IndexError("interpolator reads outside the filtered samples")
    return catmull_rom(z[m - 1], z[m], z[m + 1], z[m + 2], u)


# NCO and mixer

def samples_since_mark(n, syncs=(0,)):
    n = as_array(n)
    marks = np.array(subframe_marks(int(n.max()), syncs))
    index = np.maximum(np.searchsorted(marks, n, side="right") - 1, 0)
    return n - marks[index]


def nco_phase(since_mark, frequency, step_shift=17):
    """32-bit phase after since_mark output samples from the last subframe mark."""
    return (as_array(frequency) * (1 << step_shift) * as_array(since_mark)) & 0xFFFFFFFF


def mix(y_real, y_imag, phase):
    sine, cosine = sincos16(as_array(phase) >> 16)
    out_real = round_shift(y_real * cosine - y_imag * sine, 15)
    out_imag = round_shift(y_real * sine + y_imag * cosine, 15)
    if np.any(np.abs(out_real + 0.5) > 65536) or np.any(np.abs(out_imag + 0.5) > 65536):
        raise OverflowError("mixer output exceeds 17 bits")
    return out_real, out_imag


# summation

def shifted_sums(real_parts, imag_parts, shift):
    total_real = np.sum(real_parts, axis=0)
    total_imag = np.sum(imag_parts, axis=0)
    return round_shift(total_real, shift), round_shift(total_imag, shift)


def sum6(real_parts, imag_parts, shift):
    real, imag = shifted_sums(real_parts, imag_parts, shift)
    return sat16(real), sat16(imag)


def part_limit(shift, parts=6):
    """Largest part magnitude for which no sum of the parts can clip at the shift."""
    return ((32767 << shift) + (1 << shift >> 1) - 1) // parts


def outside16(value):
    value = as_array(value)
    return (value < -32768) | (value > 32767)


def sum6_clipped(real_parts, imag_parts, shift):
    """True for every sample that sat16 clips in I or Q."""
    real, imag = shifted_sums(real_parts, imag_parts, shift)
    return outside16(real) | outside16(imag)


# ERROR register

ERROR_CLIPPED = 1 << 19


def error_next(error, flags, written=0):
    """ERROR after one clk edge that raises flags and takes a write of ones to clear.

    A flag raised in the cycle of its clear stays set.
    """
    return (error & ~written) | flags


# whole block

@dataclass
class Filter:
    """A bank swapped in at the first sample of (half, slot)."""

    half: int
    slot: int
    bandwidth: int
    length: int


@dataclass
class Partition:
    enable: bool = False
    mu: int = 1
    size: int = 1024
    scale: int = 0x3FF
    # (subframe mark sample, frequency word) in the order they take effect
    nco: list = field(default_factory=lambda: [(0, 0)])
    filters: list = field(default_factory=list)
    # output samples at which MODE writes clear enable and set it again; the partition is
    # silent from stop on, and from restart on plays only the symbols of later slots
    stop: int = None
    restart: int = None

    def supported(self):
        return (self.mu, self.size) in SUPPORTED

    def mode_word(self):
        return (1 << 4) * int(self.enable) | SIZE_CODES[self.size] << 2 | self.mu


@dataclass
class Symbol:
    partition: int
    half: int
    slot: int
    words: np.ndarray
    discarded: bool = False
    # taken into a buffer before a stop of its partition, which discards it unplayed
    dropped: bool = False

    @property
    def played(self):
        return not self.discarded and not self.dropped


def partition_input(config, symbols, length):
    """Subband samples x[0..length-1] that cp_insert feeds to the FIR."""
    real = np.zeros(length, dtype=np.int64)
    imag = np.zeros(length, dtype=np.int64)
    for symbol in symbols:
        if not symbol.played:
            continue
        if len(symbol.words) != config.size:
            raise ValueError("symbol length does not match the partition size")
        body_real, body_imag = ifft_body(*split_words(symbol.words), config.scale)
        prefix = prefix_length(config.mu, config.size, symbol.slot)
        sample_real, sample_imag = with_prefix(body_real, body_imag, prefix)
        start = slot_start(config.mu, config.size, symbol.half, symbol.slot)
        stop = min(start + len(sample_real), length)
        if start < length:
            real[start:stop] = sample_real[: stop - start]
            imag[start:stop] = sample_imag[: stop - start]
    return real, imag


def partition_filtered(config, x_real, x_imag, fir_mults=FIR_MULTS):
    """z[k] with each bank applied from the first sample of its slot on."""
    z_real = np.zeros_like(x_real)
    z_imag = np.zeros_like(x_imag)
    limit = fir_limit(config.mu, config.size, fir_mults)
    bounds = [slot_start(config.mu, config.size, f.half, f.slot) for f in config.filters]
    bounds.append(len(x_real))
    for index, bank in enumerate(config.filters):
        first, last = bounds[index], min(bounds[index + 1], len(x_real))
        if first >= last:
            continue
        coefficients = synth_coefficients(bank.bandwidth, bank.length)
        coefficients = coefficients[: min(len(coefficients), limit)]
        z_real[first:last] = fir(x_real[:last], coefficients)[first:last]
        z_imag[first:last] = fir(x_imag[:last], coefficients)[first:last]
    return z_real, z_imag


def partition_stream(config, symbols, n, syncs=(0,), fir_mults=FIR_MULTS):
    """17-bit samples of a running partition that plays the given symbols."""
    zeros = np.zeros(len(n), dtype=np.int64)
    if not config.filters:
        if any(s.played for s in symbols):
            raise ValueError("symbols played without a filter")
        return zeros, zeros.copy()
    factor = interpolation_factor(config.mu, config.size)
    m, _ = interp_position(n, factor)
    length = int(m.max()) + 3
    x_real, x_imag = partition_input(config, symbols, length)
    z_real, z_imag = partition_filtered(config, x_real, x_imag, fir_mults)
    y_real = interpolate(z_real, n, factor)
    y_imag = interpolate(z_imag, n, factor)
    frequency = np.zeros(len(n), dtype=np.int64)
    for first, word in config.nco:
        frequency = np.where(n >= first, int(signed(word, 15)), frequency)
    phase = nco_phase(samples_since_mark(n, syncs), frequency)
    return mix(y_real, y_imag, phase)


def partition_output(config, symbols, n, syncs=(0,), fir_mults=FIR_MULTS):
    """17-bit partition samples for output sample numbers n (array).

    A stop clears the history and the interpolator, so that after a restart the
    partition plays its later symbols as if nothing had come before them.
    """
    n = as_array(n)
    zeros = np.zeros(len(n), dtype=np.int64)
    if not config.enable or not config.supported():
        return zeros, zeros.copy()
    if config.stop is None:
        return partition_stream(config, symbols, n, syncs, fir_mults)
    factor = interpolation_factor(config.mu, config.size)
    restart = config.restart

    def later(symbol):
        start = slot_start(config.mu, config.size, symbol.half, symbol.slot) * factor
        return restart is not None and start >= restart

    before = [s for s in symbols if not later(s)]
    after = [s for s in symbols if later(s)]
    real, imag = partition_stream(config, before, n, syncs, fir_mults)
    real = np.where(n >= config.stop, 0, real)
    imag = np.where(n >= config.stop, 0, imag)
    if after:
        later_real, later_imag = partition_stream(config, after, n, syncs, fir_mults)
        real = np.where(n >= restart, later_real, real)
        imag = np.where(n >= restart, later_imag, imag)
    return real, imag


def block_parts(partitions, symbols, n, syncs=(0,), fir_mults=FIR_MULTS):
    """The six partitions' samples for output sample numbers n, as two arrays of rows."""
    n = as_array(n)
    real_parts = []
    imag_parts = []
    for index, config in enumerate(partitions):
        own = [s for s in symbols if s.partition == index]
        real, imag = partition_output(config, own, n, syncs, fir_mults)
        real_parts.append(real)
        imag_parts.append(imag)
    return np.array(real_parts), np.array(imag_parts)


def block_output(partitions, symbols, n, sum_shift=SUM_SHIFT_RESET, syncs=(0,), fir_mults=FIR_MULTS):
    """Top output (smp_i, smp_q) for output sample numbers n (array).

    syncs lists the half subframes, counted from the first sym_sync, at which a
    sym_sync restarts the half-subframe number.
    """
    return sum6(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)


def block_clipped(partitions, symbols, n, sum_shift=SUM_SHIFT_RESET, syncs=(0,), fir_mults=FIR_MULTS):
    """Clipped flag of the top output for output sample numbers n, which sets ERROR[19]."""
    return sum6_clipped(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)


def mark_positions(last):
    """Output sample numbers that carry smp_mark, up to and including last."""
    return list(range(0, last + 1, HALF_SUBFRAME_OUTPUTS))


def half_number(half, syncs=(0,)):
    """Half-subframe number of an absolute half subframe after the restarts."""
    return half - max(s for s in syncs if s <= half)


def subframe_marks(last, syncs=(0,)):
    """Output samples of the subframe marks (even half subframes) up to last."""
    halves = range(max(last, 0) // HALF_SUBFRAME_OUTPUTS + 1)
    return [h * HALF_SUBFRAME_OUTPUTS for h in halves if half_number(h, syncs) % 2 == 0]


def symbol_tags(partition, half, slot, size):
    """sym_tag of every word of a symbol; ignored tag bits are zero."""
    tags = np.full(size, partition, dtype=np.int64)
    tags[0] = (slot & 0xF) << 4 | 1 << 3 | partition
    tags[1] = ((slot >> 4) & 1) << 5 | (half & 1) << 4 | partition
    return tags


# alignment check at the hub

FIRST_SLOT_EXTRA = 768
SLOT_CYCLES = {0: 105216, 1: 52608, 2: 26304}

# MODE write, in cycles after its anchor
MODE_TAKEN = (3, 4)
MODE_FORWARD = (4, 12)
MODE_GRANT = (1, 8)
MODE_SETTLE = 15


def slot_grid(mu):
    """Cycles from a reference mark to every slot start of a spacing."""
    if mu not in SLOT_CYCLES:
        return []
    return [0] + [FIRST_SLOT_EXTRA + j * SLOT_CYCLES[mu] for j in range(1, slots_per_half(mu))]


class ModeWrite(NamedTuple):
    """A MODE write, in the cycles of Timing.

    anchor is the cycle before cycle 1 of the specification's count, so that a
    reference mark in cycle anchor + n comes in its cycle n. taken is the cycle
    in which the register bank takes the write and forward the cycle F in which
    its forward leaves the buffer, each None when unknown.
    """

    anchor: int
    partition: int
    word: int
    forward: Optional[int] = None
    taken: Optional[int] = None


@dataclass
class Timing:
    """Events of a run in cycles counted from the cycle that samples the first sym_sync.

    pauses holds (clear, set) cycles of CTRL.run, with set None when it stays
    clear. mode_writes holds the MODE writes issued after the setup, each a
    ModeWrite or a tuple of its fields (anchor, partition, word[, forward[,
    taken]]), and end is the last cycle that counts.
    """

    syncs: list = field(default_factory=lambda: [0])
    pauses: list = field(default_factory=list)
    mode_writes: list = field(default_factory=list)
    end: int = 0

    def __post_init__(self):
        self.mode_writes = [ModeWrite(*write) for write in self.mode_writes]
        for write in self.mode_writes:
            taken = None if write.taken is None else write.taken - write.anchor
            forward = None if write.forward is None else write.forward - write.anchor
            if taken is not None and taken not in MODE_TAKEN:
                raise ValueError(f"MODE write taken in its cycle {taken}")
            if forward is not None and not MODE_FORWARD[0] <= forward <= MODE_FORWARD[1]:
                raise ValueError(f"MODE forward in its cycle {forward}")
            if None not in (taken, forward) and not MODE_GRANT[0] <= forward - taken <= MODE_GRANT[1]:
                raise ValueError(f"MODE forward {forward - taken} cycles after the write is taken")

    def run_clear(self, cycle):
        return any(clear <= cycle and (again is None or cycle < again) for clear, again in self.pauses)

    def started_syncs(self):
        """The sym_sync pulses that timing_gen takes, which are those with CTRL.run set."""
        return sorted(s for s in self.syncs if not self.run_clear(s) and s <= self.end)

    def stop_after(self, cycle):
        """First cycle after the given one at which CTRL.run clears, or the cycle after the end."""
        clears = [clear for clear, _ in self.pauses if clear > cycle]
        return min(clears + [self.end + 1])


def reference_marks(timing):
    """Cycles of the reference mark, which runs only while the timing runs."""
    syncs = timing.started_syncs()
    marks = []
    for index, sync in enumerate(syncs):
        stop = timing.stop_after(sync)
        if index + 1 < len(syncs):
            stop = min(stop, syncs[index + 1])
        marks += range(sync + T_HUB, stop, HALF_SUBFRAME_CYCLES)
    return marks


def reference_count(timing, cycle):
    """timing_gen's count in a cycle, held while CTRL.run is clear; None before the first start."""
    syncs = [s for s in timing.started_syncs() if s <= cycle]
    if not syncs:
        return None
    sync = syncs[-1]
    return (min(cycle, timing.stop_after(sync)) - sync) % HALF_SUBFRAME_CYCLES


def partition_marks(timing):
    """Hub cycles of a partition's marks, each with the cycle at which a strobe next moves its count.

    A partition's count runs on while CTRL.run is clear, and a strobe moves it
    only when it comes at another point of the count.
    """
    moves = []
    for sync in timing.started_syncs():
        if not moves or (sync - moves[-1]) % HALF_SUBFRAME_CYCLES:
            moves.append(sync)
    moves.append(timing.end + 1)
    marks = []
    for start, stop in zip(moves, moves[1:]):
        marks += [(cycle, stop) for cycle in range(start + T_HUB, min(stop, timing.end + 1), HALF_SUBFRAME_CYCLES)]
    return marks


def hub_flags(mu, timing, played):
    """Hub cycles of a partition's smp_mark and smp_first.

    played lists (half, slot) of every slot in which the partition plays a
    symbol, with half counting the partition's own half subframes from 0 at its
    first mark. A first that falls after a strobe has moved the count is lost
    with the queue of due times.
    """
    marks = partition_marks(timing)
    grid = slot_grid(mu)
    firsts = []
    for half, slot in played:
        if half >= len(marks):
            continue
        mark, moved = marks[half]
        cycle = mark + grid[slot]
        if cycle < moved and cycle <= timing.end:
            firsts.append(cycle)
    return [mark for mark, _ in marks], sorted(firsts)


def mode_disarm(write, longest):
    """[first, stop) cycles in which a MODE write keeps its check disarmed.

    An unknown taken or forward cycle is put at the end of its range that makes
    the span longest, or else shortest.
    """
    taken = write.taken
    if taken is None:
        taken = write.anchor + MODE_TAKEN[0 if longest else 1]
    forward = write.forward
    if forward is None:
        forward = write.anchor + MODE_FORWARD[1 if longest else 0]
    return taken, forward + MODE_SETTLE + 1


def armed_windows(partition, config, timing, longest=True):
    """[first, stop) cycle ranges in which the check of a partition is armed.

    longest takes every MODE write's disarm at its longest, which gives the
    cycles that are checked for certain, and otherwise at its shortest, which
    gives every cycle that may be checked.
    """
    spans = [(s, s + 1) for s in timing.started_syncs()]
    spans += [(clear, clear + 1) for clear, _ in timing.pauses]
    enables = []
    for write in timing.mode_writes:
        if write.partition == partition:
            span = mode_disarm(write, longest)
            spans.append(span)
            enables.append((span[0], bool(write.word & 0x10)))

    # a disarm covers a reference mark in its own cycle
    windows = []
    for mark in reference_marks(timing):
        if mark > timing.end or (windows and mark < windows[-1][1]):
            continue
        enabled = ([config.enable] + [enable for first, enable in sorted(enables) if first <= mark])[-1]
        if not enabled or any(first <= mark < stop for first, stop in spans):
            continue
        stop = min([first for first, _ in spans if first > mark] + [timing.end + 1])
        windows.append((mark, stop))
    return windows


def configured_spacing(partition, config, timing, cycle):
    """μ in MODE k in a cycle; a write that leaves the enable set is ignored."""
    mu = config.mu
    enabled = config.enable
    for write in sorted(timing.mode_writes, key=lambda write: write.anchor):
        taken = write.anchor + MODE_TAKEN[0] if write.taken is None else write.taken
        if write.partition == partition and taken < cycle and not (enabled and write.word & 0x10):
            enabled = bool(write.word & 0x10)
            mu = write.word & 3
    return mu


def within(cycles, window):
    first, stop = window
    return {cycle for cycle in cycles if first <= cycle < stop}


def partition_misaligned(k, config, timing, marks, firsts, longest):
    """Whether a check of partition k finds a wrong mark or first while armed."""
    reference = reference_marks(timing)
    wrong = False
    for window in armed_windows(k, config, timing, longest):
        wrong |= within(marks, window) != within(reference, window)
        for cycle in within(firsts, window):
            mu = configured_spacing(k, config, timing, cycle)
            position = (reference_count(timing, cycle) - T_HUB) % HALF_SUBFRAME_CYCLES
            wrong |= position not in slot_grid(mu)
    return wrong


def check_alignment(partitions, timing, marks, firsts):
    """ERROR[25:20] at the end of a run, from each partition's mark and first cycles at the hub.

    Gives (must, may), the bits that are set for certain and those that may be
    set or not, because a MODE write's unknown cycles leave it free whether a
    wrong mark or first is checked.
    """
    must = may = 0
    for k, config in enumerate(partitions):
        if partition_misaligned(k, config, timing, marks[k], firsts[k], True):
            must |= 1 << k
        elif partition_misaligned(k, config, timing, marks[k], firsts[k], False):
            may |= 1 << k
    return must, may


def alignment_errors(partitions, symbols, timing):
    """ERROR[25:20] as (must, may) after a run that plays the given symbols under the given timing."""
    marks = []
    firsts = []
    for k, config in enumerate(partitions):
        played = sorted((s.half, s.slot) for s in symbols if s.partition == k and s.played)
        mark, first = hub_flags(config.mu, timing, played)
        marks.append(mark)
        firsts.append(first)
    return check_alignment(partitions, timing, marks, firsts)
