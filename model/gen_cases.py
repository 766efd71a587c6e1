#!/usr/bin/env python3
"""Write the top-level testbench cases into tests/cases from the reference model."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import txdfe_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"
FORMAT_VERSION = 1
SETUP = 0xFFFFFFFF
# a timed write with this bit set is released in a cycle counted from the sym_sync cycle
IN_CYCLES = 0x80000000

# register map
SUM_SHIFT_ADDRESS = 0x014
SYNTH_ADDRESS = 0x018


def mode_address(k):
    return 0x100 + 0x20 * k


def nco_address(k):
    return 0x104 + 0x20 * k


def filter_address(k):
    return 0x108 + 0x20 * k


def scale_address(k):
    return 0x10C + 0x20 * k


def filter_word(bandwidth, length):
    return (length & 0x3F) << 16 | (bandwidth & 0xFFFF)


# assumptions of the schedule check, in cycles from the sym_sync cycle
STROBE = 4
ALIGN_SLACK = 150
SYNTH_WINDOW = (100, 25000)
NCO_WINDOW = (20, 3000)
MODE_WINDOW = (20, 3000)
ENABLE_CYCLES = 200
STOP_SAMPLES = 1000
OUTPUT_PIPELINE = 60
EDGE_MARGIN = 1000

OCCUPIED = {256: 132, 512: 288, 1024: 612}


def first_read(mu, size):
    """Nominal cycle after the strobe at which x[0] is read."""
    cycles = model.cycles_per_sample(mu, size)
    return model.T_ALIGN - 515 * cycles - 40


@dataclass
class FilterUpdate:
    partition: int
    when: list
    bandwidth: list
    length: list
    # when counts cycles from the sym_sync cycle instead of output samples
    in_cycles: bool = False

    def released(self, when):
        return when if self.in_cycles else model.T_OUT + 3 * when


@dataclass
class Case:
    name: str
    summary: str
    partitions: list
    # None leaves SUM_SHIFT unwritten, at its reset value
    sum_shift: int = None
    symbols: list = field(default_factory=list)
    setup_filters: dict = field(default_factory=dict)
    filter_updates: list = field(default_factory=list)
    nco_updates: list = field(default_factory=list)
    mode_updates: list = field(default_factory=list)
    # (partition, half, slot) of symbols sent right after the partition's previous one, whose
    # start word the bench offers without waiting for sym_free
    early: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    resync_half: int = 0
    noisy_tags: bool = False
    seed: int = 1
    slack: int = 0
    # bound on every partition's part in I and Q
    part_limit: int = None

    @property
    def syncs(self):
        return (0, self.resync_half) if self.resync_half else (0,)

    @property
    def shift(self):
        return model.SUM_SHIFT_RESET if self.sum_shift is None else self.sum_shift


# symbols

def constellation(rng, count, order, rms=8000):
    if order == 4:
        levels = np.array([-1, 1]) * rms / np.sqrt(2)
    else:
        levels = np.array([-3, -1, 1, 3]) * rms / np.sqrt(10)
    real = rng.choice(levels, count)
    imag = rng.choice(levels, count)
    return np.round(real).astype(np.int64), np.round(imag).astype(np.int64)


def random_symbol(rng, size, order=None, rms=8000):
    occupied = OCCUPIED[size]
    bins = np.arange(-occupied // 2, occupied // 2) % size
    order = order or rng.choice([4, 16])
    real = np.zeros(size, dtype=np.int64)
    imag = np.zeros(size, dtype=np.int64)
    real[bins], imag[bins] = constellation(rng, occupied, order, rms)
    return model.join_words(real, imag)


def scale_for(size, unscaled):
    stages = size.bit_length() - 1
    return ((1 << (stages - unscaled)) - 1) | (0x3FF & ~((1 << stages) - 1))


def fill_slots(case, rng, partition, slots, late_after=None, rms=8000):
    """Append symbols for (half, slot) pairs; late_after inserts a late symbol."""
    config = case.partitions[partition]
    for half, slot in slots:
        case.symbols.append(model.Symbol(partition, half, slot, random_symbol(rng, config.size, rms=rms)))
        if late_after == (half, slot):
            late = model.Symbol(partition, half, max(slot - 2, 0), random_symbol(rng, config.size, rms=rms), True)
            case.symbols.append(late)


def slots_between(mu, size, first, last_output):
    """Every (half, slot) from first whose samples reach the outputs up to last_output."""
    factor = model.interpolation_factor(mu, size)
    horizon = last_output // factor + model.FIR_CENTRE + 3
    half, slot = first
    result = []
    while model.slot_start(mu, size, half, slot) < horizon:
        result.append((half, slot))
        slot += 1
        if slot == model.slots_per_half(mu):
            half, slot = half + 1, 0
    return result


# send order and schedule check

def read_cycle(config, half, slot, offset=0):
    cycles = model.cycles_per_sample(config.mu, config.size)
    start = model.slot_start(config.mu, config.size, half, slot)
    return STROBE + first_read(config.mu, config.size) + offset + start * cycles


def is_early(case, symbol):
    return not symbol.discarded and (symbol.partition, symbol.half, symbol.slot) in case.early


def send_order(case):
    keyed = []
    previous = {}
    for position, symbol in enumerate(case.symbols):
        config = case.partitions[symbol.partition]
        if not symbol.played or is_early(case, symbol):
            key = previous[symbol.partition] + 0.5
        else:
            key = read_cycle(config, symbol.half, symbol.slot)
        previous[symbol.partition] = key
        keyed.append((key, position, symbol))
    keyed.sort(key=lambda item: (item[0], item[1]))
    return [symbol for _, _, symbol in keyed]


def accept_cycle(case, partition, slow):
    config = case.partitions[partition]
    cycles = model.cycles_per_sample(config.mu, config.size)
    if partition in case.setup_filters:
        return STROBE + cycles + (500 if slow else 0)
    for update in case.filter_updates:
        if update.partition == partition:
            released = update.released(update.when[0])
            return released + (SYNTH_WINDOW[1] if slow else SYNTH_WINDOW[0]) + cycles
    raise ValueError(f"partition {partition} gets symbols but no filter")


def transform_cycles(size, slow):
    butterflies = size // 2 * (size.bit_length() - 1)
    return 2 * butterflies + 2000 if slow else butterflies


def after_restart(config, symbol):
    factor = model.interpolation_factor(config.mu, config.size)
    start = model.slot_start(config.mu, config.size, symbol.half, symbol.slot) * factor
    return config.restart is not None and start >= config.restart


def mode_cycle(when, slow):
    return model.T_OUT + 3 * when + MODE_WINDOW[1 if slow else 0]


def schedule(case, slow_input, late_reads):
    """Slot outcome of every symbol for one corner of the timing assumptions."""
    offset = ALIGN_SLACK if late_reads else -ALIGN_SLACK
    rate = 2 if slow_input else 1
    latency = 40 if slow_input else 4
    buffers = {}
    transform_free = {}
    last_start = {}
    cursor = 1
    outcomes = {}
    plays = {}
    slack = None
    for symbol in send_order(case):
        p = symbol.partition
        config = case.partitions[p]
        buffers.setdefault(p, [0, 0])
        index = int(np.argmin(buffers[p]))
        hold = 0 if is_early(case, symbol) else last_start.get(p, -100) + 32 + latency
        start = max(cursor, accept_cycle(case, p, slow_input), buffers[p][index] + latency, hold)
        if symbol.played and after_restart(config, symbol):
            # sym_free stays low from the stop to the restart, and both buffers are full before it
            if start < mode_cycle(config.stop, slow_input):
                raise RuntimeError(f"{case.name}: symbol of partition {p} for slot {symbol.half}."
                                   f"{symbol.slot} would be taken before the stop")
            start = max(start, mode_cycle(config.restart, slow_input) + ENABLE_CYCLES + latency)
        last_start[p] = start
        cursor = start + config.size * rate
        ready = max(cursor + latency, transform_free.get(p, 0)) + transform_cycles(config.size, slow_input)
        transform_free[p] = ready

        # a symbol behind the one that a stop cuts short must be in its buffer before the stop
        if symbol.dropped:
            if cursor + EDGE_MARGIN > mode_cycle(config.stop, False):
                raise RuntimeError(f"{case.name}: symbol of partition {p} to be dropped is not "
                                   f"taken before the stop")
            buffers[p][index] = mode_cycle(config.stop, slow_input)
            outcomes[id(symbol)] = ("drop", None, None)
            continue

        tag_half = model.half_number(symbol.half, case.syncs)
        half, slot = 0, 0
        while read_cycle(config, half, slot, offset) <= ready:
            half, slot = next_slot(config, half, slot)
        while True:
            verdict = model.slot_outcome(symbol.slot, tag_half % 2, model.half_number(half, case.syncs), slot)
            if verdict != "wait":
                break
            half, slot = next_slot(config, half, slot)
        if verdict == "play":
            buffers[p][index] = read_cycle(config, *next_slot(config, half, slot), offset)
            plays.setdefault(p, []).append((half, slot))
            margin = read_cycle(config, half, slot, offset) - ready
            slack = margin if slack is None else min(slack, margin)
        else:
            buffers[p][index] = read_cycle(config, half, slot, offset)
        outcomes[id(symbol)] = (verdict, half, slot)
    return outcomes, plays, slack


def next_slot(config, half, slot):
    slot += 1
    if slot == model.slots_per_half(config.mu):
        return half + 1, 0
    return half, slot


def check_schedule(case):
    corners = [schedule(case, slow, late) for slow in (False, True) for late in (False, True)]
    first, plays, _ = corners[0]
    for outcomes, _, _ in corners[1:]:
        if outcomes != first:
            raise RuntimeError(f"{case.name}: symbol outcome depends on the input timing")
    case.slack = min(slack for _, _, slack in corners)
    for symbol in case.symbols:
        verdict, half, slot = first[id(symbol)]
        expected = "discard" if symbol.discarded else "drop" if symbol.dropped else "play"
        if verdict != expected or (expected == "play" and (half, slot) != (symbol.half, symbol.slot)):
            raise RuntimeError(f"{case.name}: symbol for partition {symbol.partition} slot "
                               f"{symbol.half}.{symbol.slot} gives {verdict} at {half}.{slot}")
    return plays


def swap_slot(case, update, plays):
    """Slot at which the last of a group of filter requests is swapped in.

    None means that the partition has played nothing yet, so the bank is in
    place before its first symbol.
    """
    config = case.partitions[update.partition]
    earliest = update.released(update.when[0]) + SYNTH_WINDOW[0]
    latest = update.released(update.when[-1]) + SYNTH_WINDOW[1]
    played = sorted(plays.get(update.partition, []))
    taken = set()
    for offset in (-ALIGN_SLACK, ALIGN_SLACK):
        if not played or read_cycle(config, *played[0], offset) > latest + EDGE_MARGIN:
            taken.add(None)
            continue
        half, slot = 0, 0
        while read_cycle(config, *next_slot(config, half, slot), offset) <= earliest:
            half, slot = next_slot(config, half, slot)
        following = next_slot(config, half, slot)
        if earliest - read_cycle(config, half, slot, offset) < EDGE_MARGIN:
            raise RuntimeError(f"{case.name}: filter request too close to a slot start")
        if read_cycle(config, *following, offset) - latest < EDGE_MARGIN:
            raise RuntimeError(f"{case.name}: filter request window spans a slot start")
        if (half, slot) not in played:
            raise RuntimeError(f"{case.name}: filter request for partition {update.partition} "
                               f"while slot {half}.{slot} plays zeros")
        taken.add(following)
    if len(taken) != 1:
        raise RuntimeError(f"{case.name}: filter swap slot depends on timing")
    return taken.pop()


def nco_mark(case, update):
    partition, when, word = update
    earliest = model.T_OUT + 3 * when + NCO_WINDOW[0]
    latest = model.T_OUT + 3 * when + NCO_WINDOW[1]
    for mark in model.subframe_marks(when + 2 * model.SUBFRAME_OUTPUTS, case.syncs):
        taken = model.T_OUT + 3 * mark - OUTPUT_PIPELINE
        if taken > earliest:
            if taken - latest < EDGE_MARGIN:
                raise RuntimeError(f"{case.name}: NCO write too close to a subframe mark")
            return mark
    raise RuntimeError(f"{case.name}: no subframe mark after the NCO write")


def apply_modes(case):
    """MODE writes that stop a partition and enable it again.

    A stop takes effect within a few hundred cycles of its write, so no window may
    hold the samples just after it. Nothing of the partition may play between the
    stop and the restart, and a symbol taken before the stop that would play after
    it must be marked as dropped.
    """
    for partition, when, word in case.mode_updates:
        config = case.partitions[partition]
        if word & 0x10:
            if config.stop is None or config.restart is not None or word != config.mode_word() \
                    or when <= config.stop:
                raise RuntimeError(f"{case.name}: MODE write for partition {partition} enables "
                                   f"it other than once after a stop, with its own mode")
            config.restart = when
        elif config.stop is None:
            config.stop = when
        else:
            raise RuntimeError(f"{case.name}: partition {partition} is stopped twice")
    for partition, config in enumerate(case.partitions):
        if config.stop is None:
            continue
        for first, count in case.windows:
            if first < config.stop + STOP_SAMPLES and first + count > config.stop:
                raise RuntimeError(f"{case.name}: a window holds the stop of partition {partition}")
        factor = model.interpolation_factor(config.mu, config.size)
        for symbol in case.symbols:
            if symbol.partition != partition or symbol.discarded:
                continue
            start = model.slot_start(config.mu, config.size, symbol.half, symbol.slot) * factor
            silent = start >= config.stop and not after_restart(config, symbol)
            if (symbol.dropped and start < config.stop) or (symbol.played and silent):
                raise RuntimeError(f"{case.name}: partition {partition} has a symbol for slot "
                                   f"{symbol.half}.{symbol.slot} that its stop does not explain")


# cases

def base_partitions(specs, bandwidth=40000):
    partitions = []
    filters = {}
    for k, spec in enumerate(specs):
        if spec is None:
            partitions.append(model.Partition(False, 1, 1024))
            continue
        mu, size, length, frequency, unscaled = spec
        config = model.Partition(True, mu, size, scale_for(size, unscaled), [(0, frequency)])
        partitions.append(config)
        if length:
            filters[k] = (bandwidth, length)
            config.filters.append(model.Filter(0, 0, bandwidth, length))
    return partitions, filters


def longest(mu, size):
    return min(32, model.fir_limit(mu, size) // 16)


def case_workload():
    specs = []
    for k, frequency in enumerate([-13333, -8000, -2667, 2667, 8000, 13333]):
        mu, size = ((1, 1024), (2, 512))[k % 2]
        specs.append((mu, size, longest(mu, size), frequency, 4 if size == 1024 else 3))
    partitions, filters = base_partitions(specs)
    case = Case("workload", "six subbands at 30.72 Msps, every slot filled", partitions, 1,
                setup_filters=filters, seed=11)
    last = 60000
    rng = np.random.default_rng(case.seed)
    for k, config in enumerate(partitions):
        fill_slots(case, rng, k, slots_between(config.mu, config.size, (0, 0), last))
    case.windows = [(0, last + 1)]
    return case


def case_align():
    # mixed spacings and sizes, down to 256 points at partition 3
    numerologies = [(1, 1024), (2, 512), (1, 512), (2, 256), (0, 1024), (0, 1024)]
    lengths = [18, 18, 9, 4, 32, 1]
    frequencies = [-12001, -6999, -2001, 3001, 7999, 13001]
    unscaled = [3, 3, 3, 3, 3, 5]
    specs = [(mu, size, lengths[k], frequencies[k], unscaled[k])
             for k, (mu, size) in enumerate(numerologies)]
    partitions, filters = base_partitions(specs)
    case = Case("align", "first symbols of 15, 30 and 60 kHz subbands in slot 0, end of the "
                "first 15 kHz symbol and second half subframe started by a second sym_sync, "
                "with filters changed and withdrawn in play, late and early symbols, a "
                "partition stopped and enabled again and a saturated FIR",
                partitions, 2, setup_filters=filters, resync_half=1, noisy_tags=True, seed=12)
    rng = np.random.default_rng(case.seed)
    stop = 85000
    boundary = model.HALF_SUBFRAME_OUTPUTS

    def closing(config):
        # the restart gives slot 1.0 the parity of half 0, where a ready buffer with it would be
        # discarded as late, so both buffers stay busy until the last slot of half 0 starts
        last_slot = model.slots_per_half(config.mu) - 1
        return [(0, last_slot - 1), (0, last_slot), (1, 0)]

    # filter updates in play, the second one for partition 0 while its first swap is pending
    for k in (0, 2):
        fill_slots(case, rng, k, [(0, slot) for slot in range(4)] + closing(partitions[k]))

    # late symbols, discarded at the slot start at 44,096
    for k in (1, 3):
        slots = [(0, slot) for slot in range(5)] + [(0, 6)] + closing(partitions[k])
        fill_slots(case, rng, k, slots, late_after=(0, 4))

    # partition 4 is stopped in the middle of its slot 2 symbol, with a symbol for slot 5 in
    # its other buffer that the stop discards; the symbols after the restart play as usual
    fill_slots(case, rng, 4, [(0, 0), (0, 1), (0, 2)])
    case.symbols.append(model.Symbol(4, 0, 5, random_symbol(rng, 1024), dropped=True))
    fill_slots(case, rng, 4, closing(partitions[4]))

    # unscaled stages and a full-scale symbol in slot 2 saturate the FIR of partition 5
    fill_slots(case, rng, 5, [(0, 0), (0, 1)], rms=2000)
    case.symbols.append(model.Symbol(5, 0, 2, random_symbol(rng, 1024, order=4, rms=30000)))
    fill_slots(case, rng, 5, closing(partitions[5]), rms=2000)

    # the start word of slot 2 follows slot 1's last word while slot 0 still holds the
    # other buffer, so the word after it waits in the partition's skid entry
    case.early = [(3, 0, 2)]
    case.filter_updates = [
        FilterUpdate(2, [20000], [45000], [8]),
        FilterUpdate(0, [28000, 31000], [30000, 25000], [10, 6]),
        FilterUpdate(4, [38000], [20000], [20]),
    ]
    word = partitions[4].mode_word()
    case.mode_updates = [(4, stop, word & ~0x10), (4, stop + 2000, word)]
    # a new NCO word in mid subframe takes effect at the mark that the restart makes
    case.nco_updates = [(1, 150000, 0x7FFF & -7777)]
    # every sample up to the stop, then past the hresetn sweep that the bench runs after
    # sample 100,000, the first slot after the restart and the boundary
    case.windows = [(0, stop), (stop + STOP_SAMPLES, 106000 - stop - STOP_SAMPLES),
                    (175616 - 1000, 3000), (boundary - 1500, 3000)]
    return case


def case_first_filter():
    # partition 4 is enabled with no bank and gets its first filter while partitions 0 and 2
    # play their first symbols and partition 1 loads its own
    specs = [(1, 512, 9, -10001, 3), (1, 1024, 18, -4001, 4), (2, 256, 4, 5001, 3), None,
             (2, 512, 0, 11001, 3), None]
    partitions, filters = base_partitions(specs)
    case = Case("first_filter", "a 60 kHz subband that gets its first filter while two others "
                "play and a third loads, compared from before its first symbol", partitions, 2,
                setup_filters=filters, seed=13)
    rng = np.random.default_rng(case.seed)
    first, count = 8000, 3000
    for k in (0, 1, 2):
        config = partitions[k]
        fill_slots(case, rng, k, slots_between(config.mu, config.size, (0, 0), first + count))
    fill_slots(case, rng, 4, slots_between(2, 512, (0, 1), first + count))
    case.filter_updates = [FilterUpdate(4, [55000], [36000], [20], in_cycles=True)]
    case.windows = [(first, count)]
    return case


def case_partial():
    # one subband at each rate and spacing, each filter at half the length that its rate allows
    numerologies = {0: (1, 256), 2: (0, 1024), 4: (2, 512)}
    frequencies = {0: -13333, 2: -2667, 4: 8000}
    specs = [None] * 6
    for k, (mu, size) in numerologies.items():
        specs[k] = (mu, size, longest(mu, size) // 2, frequencies[k], 4 if size == 1024 else 3)
    partitions, filters = base_partitions(specs)
    case = Case("partial", "three subbands at 7.68, 15.36 and 30.72 Msps (30, 15 and 60 kHz) with "
                "filters at half their longest and three partitions disabled, every slot filled "
                "from the first that each rate can reach", partitions, 1, setup_filters=filters,
                seed=14)
    # at 7.68 Msps x[0] is read about 380 cycles after the strobe, before any symbol can be
    # transformed, so that subband plays from slot 1, whose first output is sample 17,792;
    # the checked samples start there, so that all three subbands play in them
    first_checked = 17792
    last = first_checked + 3000
    rng = np.random.default_rng(case.seed)
    for k, config in enumerate(partitions):
        if config.enable:
            first = (0, 1) if model.cycles_per_sample(config.mu, config.size) == 192 else (0, 0)
            fill_slots(case, rng, k, slots_between(config.mu, config.size, first, last))
    case.windows = [(first_checked, last - first_checked + 1)]
    return case


def case_rewrite():
    # every partition at 30.72 Msps, each bank 0 rewritten over a longer filter before the first
    # symbol, and all partitions but 4 stopped and enabled again in play
    specs = []
    for k, frequency in enumerate([-13333, -8000, -2667, 2667, 8000, 13333]):
        mu, size = ((1, 1024), (2, 512))[k % 2]
        specs.append((mu, size, 1, frequency, 4 if size == 1024 else 3))
    partitions, filters = base_partitions(specs)
    case = Case("rewrite", "six subbands at 30.72 Msps, each with bank 0 rewritten over a longer "
                "filter before its first symbol, and five stopped and enabled again in play",
                partitions, 1, setup_filters=filters, seed=15)
    rng = np.random.default_rng(case.seed)
    for k in range(6):
        fill_slots(case, rng, k, [(0, 0)])

    # the setup filter goes to bank 1; then bank 0, bank 1 and bank 0 again, each swapped in at
    # the next subband sample, so bank 0 ends with 3 words over the 8 of the first rewrite
    for when, bandwidth, length in ((1000, 30000, 8), (20000, 45000, 1), (26000, 40000, 3)):
        for k in range(6):
            case.filter_updates.append(FilterUpdate(k, [when], [bandwidth], [length], in_cycles=True))

    stop = 1000
    for k in (0, 1, 2, 3, 5):
        word = partitions[k].mode_word()
        case.mode_updates += [(k, stop, word & ~0x10), (k, stop + 2000, word)]
    case.windows = [(0, stop), (stop + STOP_SAMPLES, 3000)]
    return case


def carrier_symbol(size, level):
    words = np.zeros(size, dtype=np.int64)
    words[0] = model.join_words(level, level)
    return words


def highest_level(config, n, limit):
    """Largest carrier level at which the partition's part stays within limit."""
    low, high = 0, 32767
    while low < high:
        level = (low + high + 1) // 2
        symbol = model.Symbol(0, 0, 0, carrier_symbol(config.size, level))
        real, imag = model.partition_output(config, [symbol], n)
        if max(np.abs(real).max(), np.abs(imag).max()) <= limit:
            low = level
        else:
            high = level - 1
    return low


def case_reset_shift():
    # each partition plays a carrier at bin 0 through an unscaled transform and a narrow filter,
    # which barely overshoots its start; the NCO words lie 128 apart, so that the six phases
    # agree at every 256th sample and the parts add in phase there
    specs = []
    for k in range(6):
        mu, size = ((1, 1024), (2, 512))[k % 2]
        specs.append((mu, size, 2, 16 + 128 * k, size.bit_length() - 1))
    partitions, filters = base_partitions(specs, bandwidth=0x1000)
    limit = model.part_limit(model.SUM_SHIFT_RESET)
    case = Case("reset_shift", "six subbands at 30.72 Msps with SUM_SHIFT left at its reset value, each a "
                "carrier at the largest level for which six parts cannot clip there, in phase every "
                "256 samples", partitions, setup_filters=filters, seed=16, part_limit=limit)
    count = 3000
    n = np.arange(count)
    for k, config in enumerate(partitions):
        level = highest_level(config, n, limit)
        case.symbols.append(model.Symbol(k, 0, 0, carrier_symbol(config.size, level)))
    case.windows = [(0, count)]
    return case


CASES = [case_workload, case_align, case_first_filter, case_partial, case_rewrite, case_reset_shift]


# output

def register_writes(case):
    writes = [] if case.sum_shift is None else [(SETUP, SUM_SHIFT_ADDRESS, case.sum_shift)]
    for k, config in enumerate(case.partitions):
        writes.append((SETUP, mode_address(k), config.mode_word() if config.enable else 0))
        if not config.enable:
            continue
        writes.append((SETUP, nco_address(k), config.nco[0][1] & 0x7FFF))
        writes.append((SETUP, scale_address(k), config.scale))
        if k in case.setup_filters:
            writes.append((SETUP, filter_address(k), filter_word(*case.setup_filters[k])))
    synth = sum(1 << k for k in case.setup_filters)
    if synth:
        writes.append((SETUP, SYNTH_ADDRESS, synth))

    # (release cycle, when field, address, data), issued in the order of their release
    timed = []
    for update in case.filter_updates:
        for when, bandwidth, length in zip(update.when, update.bandwidth, update.length):
            field = IN_CYCLES | when if update.in_cycles else when
            released = update.released(when)
            timed.append((released, field, filter_address(update.partition), filter_word(bandwidth, length)))
            timed.append((released, field, SYNTH_ADDRESS, 1 << update.partition))
    for partition, when, word in case.nco_updates:
        timed.append((model.T_OUT + 3 * when, when, nco_address(partition), word & 0x7FFF))
    for partition, when, word in case.mode_updates:
        timed.append((model.T_OUT + 3 * when, when, mode_address(partition), word))
    timed.sort(key=lambda write: write[0])
    return writes + [write[1:] for write in timed]


def symbol_records(case, rng):
    records = []
    early = []
    order = send_order(case)
    for position, symbol in enumerate(order):
        config = case.partitions[symbol.partition]
        tag_half = model.half_number(symbol.half, case.syncs)
        tags = model.symbol_tags(symbol.partition, tag_half, symbol.slot, config.size)
        if case.noisy_tags:
            tags[2:] |= rng.integers(0, 16, config.size - 2) << 4
        if is_early(case, symbol):
            # the early start word must follow the closing word of the partition's previous
            # symbol at once, so that it reaches the partition as its ready falls
            if position == 0 or order[position - 1].partition != symbol.partition:
                raise RuntimeError(f"{case.name}: early symbol of partition {symbol.partition} "
                                   f"does not follow its previous symbol")
            early.append(len(records))
        records.extend(zip(tags, symbol.words))
    if len(early) != len(case.early):
        raise RuntimeError(f"{case.name}: an early symbol is missing")
    return [(int(tag) << 32) | (int(word) & 0xFFFFFFFF) for tag, word in records], early


def hex_text(case, records, digits):
    lines = [f"// generated by {GENERATOR}, case {case.name}"]
    lines += [f"{value:0{digits}x}" for value in records]
    return "\n".join(lines) + "\n"


def case_timing(case, last):
    """The case's sym_sync pulses and timed MODE writes in cycles, up to its last checked sample.

    A MODE write is given the cycle in which the testbench issues it, which is
    ahead of its anchor by the bus's latency.
    """
    syncs = [half * model.HALF_SUBFRAME_CYCLES for half in case.syncs]
    writes = [(model.T_OUT + 3 * when, partition, word) for partition, when, word in case.mode_updates]
    return model.Timing(syncs, [], writes, model.T_OUT + 3 * last)


def build(case):
    apply_modes(case)
    plays = check_schedule(case)
    for update in case.filter_updates:
        slot = swap_slot(case, update, plays)
        config = case.partitions[update.partition]
        if slot is None:
            config.filters = [model.Filter(0, 0, update.bandwidth[-1], update.length[-1])]
        else:
            config.filters.append(model.Filter(*slot, update.bandwidth[-1], update.length[-1]))
    for update in case.nco_updates:
        case.partitions[update[0]].nco.append((nco_mark(case, update), update[2]))
    n = np.concatenate([np.arange(first, first + count) for first, count in case.windows])
    if np.any(np.diff(n) <= 0):
        raise RuntimeError(f"{case.name}: windows overlap or are out of order")
    played = [s for s in case.symbols if s.played]
    symbols, early = symbol_records(case, np.random.default_rng(case.seed + 1000))
    parts = model.block_parts(case.partitions, played, n, case.syncs)
    real, imag = model.sum6(*parts, case.shift)
    # the bench expects ERROR[19] clear at the end of every case
    clipped = int(np.sum(model.sum6_clipped(*parts, case.shift)))
    if clipped:
        raise RuntimeError(f"{case.name}: {clipped} clipped samples in the windows")
    # and ERROR[25:20] clear as well, with no bit left to the order of a MODE write and a mark
    must, may = model.alignment_errors(case.partitions, case.symbols, case_timing(case, int(n[-1])))
    align_error = must | may
    if align_error:
        raise RuntimeError(f"{case.name}: alignment error 0x{must:02x}, and 0x{may:02x} by the order "
                           f"of a MODE write and a mark")
    largest_part = int(np.abs(np.array(parts)).max())
    if case.part_limit is not None and largest_part > case.part_limit:
        raise RuntimeError(f"{case.name}: a part reaches {largest_part}, over {case.part_limit}")
    largest_sum = int(max(np.abs(total).max() for total in model.shifted_sums(*parts, case.shift)))
    last = int(n[-1])
    return {
        "regs": register_writes(case),
        "symbols": symbols,
        "early": early,
        "windows": [(first << 32) | count for first, count in case.windows],
        "expect": list(((real & 0xFFFF) << 16) | (imag & 0xFFFF)),
        "marks": model.mark_positions(last),
        "last": last,
        "saturated": int(np.sum((np.abs(real) >= 32767) | (np.abs(imag) >= 32767))),
        "largest_part": largest_part,
        "largest_sum": largest_sum,
        "align_error": align_error,
    }


LIMITS = {"regs": 256, "symbols": 65536, "windows": 16, "expect": 131072, "marks": 16,
          "early": 8}


def case_files(case, data):
    for key, limit in LIMITS.items():
        if len(data[key]) > limit:
            raise RuntimeError(f"{case.name}: {len(data[key])} records in {key}, more than {limit}")
    cycles = model.T_OUT + 3 * data["last"]
    resync = case.resync_half * model.HALF_SUBFRAME_CYCLES
    late = sum(1 << s.partition for s in case.symbols if s.discarded)
    header = [FORMAT_VERSION, len(data["regs"]), len(data["symbols"]), len(data["windows"]),
              len(data["expect"]), len(data["marks"]), data["last"], cycles]
    regs = [(when << 48) | (addr << 32) | value for when, addr, value in data["regs"]]
    return cycles, {
        "header.hex": hex_text(case, header, 8),
        "regs.hex": hex_text(case, regs, 20),
        "symbols.hex": hex_text(case, data["symbols"], 10),
        "windows.hex": hex_text(case, data["windows"], 16),
        "expect.hex": hex_text(case, [int(v) for v in data["expect"]], 8),
        "marks.hex": hex_text(case, data["marks"], 8),
        "events.hex": hex_text(case, [resync, late] + data["early"], 8),
    }


def table_text(rows):
    lines = [
        f".. generated by {GENERATOR}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - content",
        "     - symbol words",
        "     - checked samples",
        "     - ``n_last``",
        "     - cycles",
    ]
    for name, summary, words, checked, last, cycles in rows:
        lines += [f"   * - ``{name}``", f"     - {summary}", f"     - {words:,}",
                  f"     - {checked:,}", f"     - {last:,}", f"     - {cycles:,}"]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--into", type=Path, default=CASES_DIR, help="case folder")
    args = parser.parse_args(argv)
    builders = [b for b in CASES if not args.cases or b.__name__[5:] in args.cases]
    if len(builders) != len(set(args.cases)) and args.cases:
        parser.error("unknown case name")
    outputs = {}
    rows = []
    for builder in builders:
        case = builder()
        data = build(case)
        cycles, files = case_files(case, data)
        for name, text in files.items():
            outputs[args.into / case.name / name] = text
        rows.append((case.name, case.summary, len(data["symbols"]), len(data["expect"]),
                     data["last"], cycles))
        print(f"{case.name}: {len(data['symbols'])} symbol words, {len(data['expect'])} samples, "
              f"n_last {data['last']}, {cycles} cycles, {data['saturated']} saturated, "
              f"slack {case.slack} cycles, largest part {data['largest_part']}, "
              f"largest shifted sum {data['largest_sum']}, align_error 0x{data['align_error']:02x}")
    if not args.cases:
        outputs[args.into / "cases.inc"] = table_text(rows)

    stale = []
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    for path in stale:
        print(f"out of date: {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
