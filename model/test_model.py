import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import txdfe_model as model

NUMEROLOGIES = sorted(model.SUPPORTED)
SPACINGS = [(0, 1024), (1, 1024), (2, 512), (0, 512), (1, 256), (2, 256)]


# checks, each taking the constant that a bad design would get wrong

def sine_error(poly=model.SINE_POLY):
    theta = np.arange(65536)
    sine, cosine = model.sincos16(theta, poly)
    angle = 2 * np.pi * theta / 65536
    return max(np.abs(sine - 32767 * np.sin(angle)).max(), np.abs(cosine - 32767 * np.cos(angle)).max())


def ifft_error(size, table=None, seed=1):
    rng = np.random.default_rng(seed)
    real = rng.integers(-20000, 20000, size)
    imag = rng.integers(-20000, 20000, size)
    body_real, body_imag = model.ifft_body(real, imag, 0x3FF, table)
    reference = np.fft.ifft(real + 1j * imag)
    return np.abs(body_real + 1j * body_imag - reference).max()


def ifft_bound(size):
    # half an LSB of rounding on I and Q per stage; twiddle error is far below
    return math.sqrt(2) / 2 * (size.bit_length() - 1) + 1


def group_delay(length, centre_of=lambda taps: model.FIR_CENTRE):
    coefficients = model.synth_coefficients(30000, length)
    impulse = np.zeros(1200, dtype=np.int64)
    impulse[0] = 1
    response = model.fir_accumulate(impulse, coefficients, centre_of(len(coefficients)))
    ages = np.arange(len(response))
    return (ages * response).sum() / response.sum(), response, coefficients


def half_subframe_cycles(mu, size, extra_divisor=128):
    cycles = model.cycles_per_sample(mu, size)
    return model.half_subframe_samples(mu, size, extra_divisor) * cycles


def slot_start_cycles(mu, size, half, slot, extra_divisor=128):
    cycles = model.cycles_per_sample(mu, size)
    return model.slot_start(mu, size, half, slot, extra_divisor) * cycles


def impulse_peak(mu, size, half, slot, centre=model.FIR_CENTRE):
    """Output sample of the peak for an impulse on the first prefix sample of a slot."""
    factor = model.interpolation_factor(mu, size)
    start = model.slot_start(mu, size, half, slot)
    n0 = start * factor
    n = np.arange(n0 - 3 * factor, n0 + 3 * factor + 1)
    m, _ = model.interp_position(n, factor)
    x = np.zeros(int(m.max()) + 3, dtype=np.int64)
    x[start] = 32767
    coefficients = model.synth_coefficients(60000, 4)
    z = model.fir(x, coefficients, centre)
    y = model.interpolate(z, n, factor)
    return int(n[np.argmax(y)]), n0, y


def phase_step_at_mark(frequency, step_shift=17, syncs=(0,)):
    mark = model.SUBFRAME_OUTPUTS
    since = model.samples_since_mark(np.array([mark - 2, mark - 1, mark]), syncs)
    phases = model.nco_phase(since, frequency, step_shift)
    steps = np.diff(phases) & 0xFFFFFFFF
    return int(steps[0]), int(steps[1])


def coefficient_error(bandwidth, length, gain=model.TWO_OVER_PI):
    taps = model.filter_taps(length)
    saved = model.TWO_OVER_PI
    model.TWO_OVER_PI = gain
    try:
        coefficients = model.synth_coefficients(bandwidth, length)
    finally:
        model.TWO_OVER_PI = saved
    t = np.arange(taps) + 0.5
    cutoff = bandwidth / 65536
    window = 0.5 * (1 + np.cos(np.pi * t / taps))
    reference = 32768 * window * np.sin(np.pi * cutoff * t) / (np.pi * t)
    return np.abs(coefficients - reference).max()


# sine, twiddles and coefficients

def test_sine_within_tolerance():
    assert sine_error() <= 2.5


def test_sine_check_detects_bad_polynomial():
    assert sine_error((-143, 2604, -21064, 51470)) > 2.5


def test_twiddle_table():
    cosine, sine = model.twiddle(np.arange(512))
    angle = 2 * np.pi * np.arange(512) / 1024
    assert np.abs(cosine - 32767 * np.cos(angle)).max() <= 2.5
    assert np.abs(sine - 32767 * np.sin(angle)).max() <= 2.5
    words = model.twiddle_words()
    assert words[0] == 32767 and words[128] >> 16 == model.sincos16(8192)[0]


def test_coefficients_follow_windowed_sinc():
    for bandwidth, length in [(40000, 18), (20000, 32), (65535, 1), (9000, 7)]:
        assert coefficient_error(bandwidth, length) <= 2.0


def test_coefficient_check_detects_bad_gain():
    assert coefficient_error(40000, 18, gain=41000) > 2.0


def test_coefficient_dc_gain():
    for length in (4, 18, 32):
        coefficients = model.synth_coefficients(40000, length)
        assert abs(2 * coefficients.sum() - 32768) < 200


def test_coefficient_words():
    pairs = model.coefficient_pairs(np.array([1, -1, 300, -300]))
    assert list(pairs) == [0xFFFF0001, 0xFED4012C]


# inverse FFT

def test_ifft_matches_numpy():
    for size in (256, 512, 1024):
        assert ifft_error(size) <= ifft_bound(size)


def test_ifft_check_detects_bad_twiddles():
    cosine, sine = model.twiddle_table()
    assert ifft_error(512, (cosine, -sine)) > ifft_bound(512)


def test_ifft_unscaled_stages():
    size = 256
    real = np.zeros(size, dtype=np.int64)
    imag = np.zeros(size, dtype=np.int64)
    real[3] = 100
    body_real, body_imag = model.ifft_body(real, imag, 0)
    angle = 2 * np.pi * 3 * np.arange(size) / size
    assert np.abs(body_real - 100 * np.cos(angle)).max() <= 8
    assert np.abs(body_imag - 100 * np.sin(angle)).max() <= 8


def test_ifft_saturates():
    size = 256
    real = np.full(size, 32767, dtype=np.int64)
    body_real, _ = model.ifft_body(real, np.zeros(size, dtype=np.int64), 0)
    assert body_real[0] == 32767


# FIR

def test_fir_impulse_response_and_group_delay():
    delays = set()
    for length in (1, 5, 18, 32):
        delay, response, coefficients = group_delay(length)
        taps = len(coefficients)
        assert np.array_equal(response[513:513 + taps], coefficients)
        assert np.array_equal(response[512 - taps + 1:513][::-1], coefficients)
        assert response[:512 - taps + 1].sum() == 0 and response[513 + taps:].sum() == 0
        delays.add(round(delay, 9))
    assert delays == {512.5}


def test_fir_check_detects_length_dependent_delay():
    delays = {round(group_delay(length, lambda taps: taps - 1)[0], 9) for length in (1, 5, 18, 32)}
    assert len(delays) > 1


def test_fir_matches_direct_sum():
    rng = np.random.default_rng(2)
    x = rng.integers(-32768, 32768, 1500)
    coefficients = model.synth_coefficients(33000, 32)
    z = model.fir(x, coefficients)

    def sample(i):
        return int(x[i]) if i >= 0 else 0

    for k in (0, 300, 700, 1024, 1499):
        acc = sum(int(c) * (sample(k - 513 - j) + sample(k - 512 + j)) for j, c in enumerate(coefficients))
        assert z[k] == max(-32768, min(32767, (acc + (1 << 14)) >> 15))


def test_package_constants():
    assert model.package_constant("HALF_SUBFRAME_CYCLES") == model.HALF_SUBFRAME_CYCLES == 737280
    assert model.package_constant("T_ALIGN") == model.T_ALIGN == 99300
    assert model.T_OUT == model.T_ALIGN + 7 + 6


def test_fir_length_limit():
    assert model.fir_limit(1, 1024, 12) == 288
    assert model.fir_limit(0, 1024, 12) == 576


# slots and alignment

def test_half_subframe_length():
    for mu, size in NUMEROLOGIES:
        assert half_subframe_cycles(mu, size) == model.HALF_SUBFRAME_CYCLES
        for slot in range(model.slots_per_half(mu)):
            assert model.slot_length(mu, size, slot) * model.cycles_per_sample(mu, size) % 3 == 0


def test_slot_starts_coincide():
    # the end of the first 15 kHz symbol and the second half-subframe boundary
    for mu, size in NUMEROLOGIES:
        assert slot_start_cycles(mu, size, 0, 1 << mu) == 105984
        assert slot_start_cycles(mu, size, 1, 0) == model.HALF_SUBFRAME_CYCLES
        assert slot_start_cycles(mu, size, 2, 0) == 2 * model.HALF_SUBFRAME_CYCLES


def test_slot_check_detects_short_prefix():
    # an extra prefix of N/128 at 30 kHz
    assert half_subframe_cycles(1, 1024, extra_divisor=256) == 736896
    assert slot_start_cycles(1, 1024, 1, 0, extra_divisor=256) != model.HALF_SUBFRAME_CYCLES


def test_alignment_of_slot_starts():
    points = [(0, 0, 0), (0, 1, 35328), (1, 0, 245760)]
    for mu, size in SPACINGS:
        for half, slot_15khz, expected in points:
            slot = slot_15khz << mu
            peak, n0, y = impulse_peak(mu, size, half, slot)
            assert n0 == expected and peak == expected
            assert np.abs(y - y[::-1]).max() <= 1


def test_alignment_check_detects_shifted_centre():
    peak, n0, _ = impulse_peak(1, 1024, 0, 0, centre=model.FIR_CENTRE + 1)
    assert peak != n0


def test_alignment_through_block():
    partitions = []
    symbols = []
    for index, (mu, size) in enumerate(SPACINGS):
        partitions.append(model.Partition(True, mu, size, filters=[model.Filter(0, 0, 60000, 4)]))
        prefix = model.prefix_length(mu, size, 0)
        bins = np.arange(size)
        spectrum = 30000 * np.exp(-2j * np.pi * bins * (size - prefix) / size)
        words = model.join_words(np.round(spectrum.real), np.round(spectrum.imag))
        symbols.append(model.Symbol(index, 0, 0, words))
    n = np.arange(-200, 201)
    for index, config in enumerate(partitions):
        real, _ = model.partition_output(config, [symbols[index]], n)
        assert n[np.argmax(real)] == 0
    real, _ = model.block_output(partitions, symbols, n, sum_shift=3)
    assert n[np.argmax(real)] == 0


# interpolator, NCO, mixer and sum

def test_catmull_rom():
    assert model.catmull_rom(5, -7, 100, 3, 0) == -7
    line = np.array([0, 640, 1280, 1920])
    u = np.arange(64)
    assert np.array_equal(model.catmull_rom(*line, u), 640 + 10 * u)


def test_interp_position():
    for factor in (16, 32, 64):
        m, u = model.interp_position(np.array([0, factor // 2, factor]), factor)
        assert list(m) == [512, 513, 513] and list(u) == [32, 0, 32]


def test_nco_phase_continuity():
    for frequency in (1, 3, -16384, 16383, 12345):
        before, across = phase_step_at_mark(frequency)
        assert before == across == (frequency << 17) & 0xFFFFFFFF


def test_nco_check_detects_off_raster_step():
    before, across = phase_step_at_mark(12345, step_shift=16)
    assert before != across


def test_subframe_marks_follow_restart():
    half = model.HALF_SUBFRAME_OUTPUTS
    assert model.subframe_marks(5 * half) == [0, 2 * half, 4 * half]
    assert model.subframe_marks(5 * half, syncs=(0, 1)) == [0, half, 3 * half, 5 * half]
    assert model.half_number(3, (0, 1)) == 2


def test_align_case_shows_the_restart():
    import gen_cases
    case = gen_cases.case_align()
    assert case.syncs == (0, 1)
    n = np.arange(model.HALF_SUBFRAME_OUTPUTS, model.HALF_SUBFRAME_OUTPUTS + 1500)
    restarted = model.block_output(case.partitions, case.symbols, n, case.sum_shift, case.syncs)
    running = model.block_output(case.partitions, case.symbols, n, case.sum_shift)
    assert np.any(restarted[0] != running[0]) and np.any(restarted[1] != running[1])

def test_mixer_range():
    y = np.array([-32768, 32767, -32768, 32767])
    phase = np.array([0x20000000, 0x60000000, 0xA0000000, 0xE0000000])
    for sign in (1, -1):
        real, imag = model.mix(y, sign * y[::-1], phase)
        assert np.abs(real).max() < 65536 and np.abs(imag).max() < 65536


def test_sum6():
    parts = np.array([[65535, -65536, 3]] * 6)
    real, _ = model.sum6(parts, parts, 1)
    assert list(real) == [32767, -32768, 9]
    real, _ = model.sum6(parts, parts, 3)
    assert list(real) == [32767, -32768, 2]
    real, _ = model.sum6(parts // 128, parts // 128, 0)
    assert list(real) == [3066, -3072, 0]


def summed(totals):
    """Six partition rows whose column sums are the given totals."""
    totals = np.asarray(totals, dtype=np.int64)
    parts = np.tile(totals // 6, (6, 1))
    parts[0] += totals - 6 * (totals // 6)
    return parts


def test_sum6_clipped():
    cases = {
        0: ([32767, 32768, -32768, -32769], [False, True, False, True]),
        1: ([65534, 65535, -65536, -65537, -65538], [False, True, False, False, True]),
        3: ([262139, 262140, -262148, -262149], [False, True, False, True]),
    }
    for shift, (totals, flags) in cases.items():
        zeros = summed(np.zeros(len(totals), dtype=np.int64))
        assert list(model.sum6_clipped(summed(totals), zeros, shift)) == flags
        assert list(model.sum6_clipped(zeros, summed(totals), shift)) == flags
        real, _ = model.sum6(summed(totals), zeros, shift)
        assert list((real == 32767) | (real == -32768)) == [True] * len(totals)


def test_error_flag_set_wins_over_its_clear():
    clipped = model.ERROR_CLIPPED
    assert model.error_next(0, clipped) == clipped
    assert model.error_next(clipped, 0, clipped) == 0
    assert model.error_next(clipped, clipped, clipped) == clipped
    assert model.error_next(clipped, 0, 0xFFFFFFFF & ~clipped) == clipped
    assert model.error_next(clipped | 1 << 18, 0, clipped) == 1 << 18


def test_cases_never_clip():
    import gen_cases
    for builder in gen_cases.CASES:
        case = builder()
        data = gen_cases.build(case)
        played = [s for s in case.symbols if s.played]
        n = np.arange(data["last"] + 1)
        clipped = model.block_clipped(case.partitions, played, n, case.shift, case.syncs)
        assert not clipped.any(), case.name


# the reset value of SUM_SHIFT and the case that plays at it

def test_reset_shift_headroom():
    limit = model.part_limit(model.SUM_SHIFT_RESET)
    assert limit == 43689 and model.part_limit(1) == 10922 and model.part_limit(0) == EDGE_LEVEL
    parts = np.full((6, 1), limit)
    assert not model.sum6_clipped(parts, -parts, model.SUM_SHIFT_RESET).any()
    assert model.sum6_clipped(parts + 1, parts, model.SUM_SHIFT_RESET).any()
    assert model.sum6_clipped(parts, parts, 1).any()


def test_reset_shift_case():
    import gen_cases
    case = gen_cases.case_reset_shift()
    data = gen_cases.build(case)
    limit = model.part_limit(model.SUM_SHIFT_RESET)
    assert case.sum_shift is None and case.shift == model.SUM_SHIFT_RESET
    assert all(address != gen_cases.SUM_SHIFT_ADDRESS for _, address, _ in data["regs"])
    assert data["largest_part"] <= limit and data["largest_sum"] <= 32767
    n = np.arange(data["last"] + 1)
    assert model.block_clipped(case.partitions, case.symbols, n, 1).any()


def test_reset_shift_levels_are_highest():
    import gen_cases
    case = gen_cases.case_reset_shift()
    limit = model.part_limit(model.SUM_SHIFT_RESET)
    n = np.arange(case.windows[-1][0] + case.windows[-1][1])
    for symbol in case.symbols:
        config = case.partitions[symbol.partition]
        level = int(model.split_words(symbol.words[0])[0])
        for step in (0, 1):
            carrier = model.Symbol(0, 0, 0, gen_cases.carrier_symbol(config.size, level + step))
            real, imag = model.partition_output(config, [carrier], n)
            assert (max(np.abs(real).max(), np.abs(imag).max()) <= limit) == (step == 0)


def test_reset_shift_check_detects_clip():
    import gen_cases
    limit = model.part_limit(model.SUM_SHIFT_RESET)
    for name, value, reason in (("sum_shift", 1, "clipped"), ("part_limit", limit - 1, "over")):
        case = gen_cases.case_reset_shift()
        setattr(case, name, value)
        try:
            gen_cases.build(case)
        except RuntimeError as error:
            assert reason in str(error)
        else:
            raise AssertionError(f"the case passed with {name} {value}")


# the clip run of the testbench: six equal partitions at 60 kHz and 256 points, each playing a
# constant carrier through an unscaled transform and a filter of DC gain 1, shifted by 240 kHz;
# the level of slot 0 clips the sum, that of slot 1 keeps its peaks one step inside the range
CLIP_LEVEL = 6000
EDGE_LEVEL = 5461
EDGE_PEAK = 32766
EDGE_FIRST_SAMPLE = 9600
CLIP_NCO = 16
CLIP_FILTER = (0x8000, 1)


def clip_run_parts(count):
    partitions = [model.Partition(True, 2, 256, 0, [(0, CLIP_NCO)], [model.Filter(0, 0, *CLIP_FILTER)])
                  for _ in range(6)]
    symbols = []
    for slot, level in enumerate((CLIP_LEVEL, EDGE_LEVEL)):
        words = np.zeros(256, dtype=np.int64)
        words[0] = model.join_words(level, 0)
        symbols += [model.Symbol(k, 0, slot, words) for k in range(6)]
    return model.block_parts(partitions, symbols, np.arange(count))


def runs_of(flags):
    edges = np.flatnonzero(np.diff(np.concatenate([[0], flags.astype(np.int64), [0]])))
    return list(zip(edges[0::2], edges[1::2]))


def test_clip_run_bursts():
    real_parts, imag_parts = clip_run_parts(12000)
    real, imag = model.sum6(real_parts, imag_parts, 0)
    total_real, total_imag = model.shifted_sums(real_parts, imag_parts, 0)
    assert not (total_real % 6).any() and not (total_imag % 6).any()
    clipped = model.sum6_clipped(real_parts, imag_parts, 0)
    rail = (np.abs(real + 0.5) == 32767.5) | (np.abs(imag + 0.5) == 32767.5)
    assert np.array_equal(rail, clipped)
    runs = runs_of(clipped)
    assert min(first - stop for (_, stop), (first, _) in zip(runs, runs[1:])) >= 200
    kinds = []
    for first, stop in runs:
        burst = slice(first, stop)
        kind = [name for name, hit in (("I high", real[burst].max() == 32767), ("I low", real[burst].min() == -32768),
                                       ("Q high", imag[burst].max() == 32767), ("Q low", imag[burst].min() == -32768))
                if hit]
        assert len(kind) == 1
        if 300 < first and stop < 8000:
            assert 270 <= stop - first <= 280
            kinds.append(kind[0])
    assert kinds[:4] == ["Q high", "I low", "Q low", "I high"] and len(kinds) >= 14
    assert not model.sum6_clipped(real_parts, imag_parts, 1).any()
    assert np.abs(total_real).max() > 32767 and np.abs(total_imag).max() > 32767


def test_clip_run_edge_of_range():
    real_parts, imag_parts = clip_run_parts(12500)
    edge = slice(EDGE_FIRST_SAMPLE, 12500)
    assert not model.sum6_clipped(real_parts, imag_parts, 0)[EDGE_FIRST_SAMPLE - 500:].any()
    for total in model.shifted_sums(real_parts, imag_parts, 0):
        assert total[edge].max() == EDGE_PEAK and total[edge].min() == -EDGE_PEAK


def test_slot_outcome():
    assert model.slot_outcome(5, 0, 0, 5) == "play"
    assert model.slot_outcome(6, 0, 0, 5) == "wait"
    assert model.slot_outcome(4, 0, 0, 5) == "discard"
    assert model.slot_outcome(0, 1, 0, 13) == "wait"
    assert model.slot_outcome(0, 1, 1, 0) == "play"
    assert model.slot_outcome(13, 0, 1, 0) == "discard"
    assert model.slot_outcome(6, 1, 2, 5) == "discard"


def test_partition_output_matches_scalar_path():
    rng = np.random.default_rng(3)
    config = model.Partition(True, 2, 512, 0x3F, [(0, 1234)],
                             [model.Filter(0, 0, 40000, 18), model.Filter(0, 2, 25000, 5)])
    symbols = []
    for slot in range(3):
        words = model.join_words(rng.integers(-3000, 3000, 512), rng.integers(-3000, 3000, 512))
        symbols.append(model.Symbol(0, 0, slot, words))
    factor = 16
    swap = model.slot_start(2, 512, 0, 2)
    n = np.array([0, 7, swap * factor - 8300, (swap - 512) * factor + 5, swap * factor + 3, 20000])
    real, imag = model.partition_output(config, symbols, n)
    x_real, x_imag = model.partition_input(config, symbols, 2000)
    banks = [model.synth_coefficients(40000, 18), model.synth_coefficients(25000, 5)]

    def filtered(x, k):
        c = banks[1] if k >= swap else banks[0]
        acc = sum(int(c[j]) * (int(x[k - 513 - j] if k - 513 - j >= 0 else 0) + int(x[k - 512 + j]))
                  for j in range(len(c)))
        return max(-32768, min(32767, (acc + (1 << 14)) >> 15))

    for index, sample in enumerate(n):
        m = 512 + (sample + factor // 2) // factor
        u = (sample + factor // 2) % factor * 64 // factor
        y = []
        for x in (x_real, x_imag):
            points = [filtered(x, k) for k in range(m - 1, m + 3)]
            y.append(int(model.catmull_rom(*points, u)))
        theta = (1234 * 2 * int(sample)) & 0xFFFF
        sine, cosine = (int(v) for v in model.sincos16(theta))
        assert real[index] == (y[0] * cosine - y[1] * sine + (1 << 14)) >> 15
        assert imag[index] == (y[0] * sine + y[1] * cosine + (1 << 14)) >> 15


def test_disabled_partition_is_silent():
    words = np.full(1024, 0x10001000, dtype=np.int64)
    config = model.Partition(False, 1, 1024, filters=[model.Filter(0, 0, 40000, 18)])
    real, imag = model.partition_output(config, [model.Symbol(0, 0, 0, words)], np.arange(100))
    assert not real.any() and not imag.any()


def test_stopped_partition_is_silent_from_its_stop():
    words = np.full(1024, 0x10001000, dtype=np.int64)
    symbols = [model.Symbol(0, 0, 0, words)]
    n = np.arange(2000)
    running = model.Partition(True, 1, 1024, filters=[model.Filter(0, 0, 40000, 18)])
    stopped = model.Partition(True, 1, 1024, filters=[model.Filter(0, 0, 40000, 18)], stop=1500)
    real, imag = model.partition_output(running, symbols, n)
    real_stopped, imag_stopped = model.partition_output(stopped, symbols, n)
    assert real[1500:].any()
    assert (real_stopped[:1500] == real[:1500]).all() and (imag_stopped[:1500] == imag[:1500]).all()
    assert not real_stopped[1500:].any() and not imag_stopped[1500:].any()


def test_restarted_partition_plays_only_later_symbols():
    rng = np.random.default_rng(4)
    symbols = [model.Symbol(0, 0, slot, model.join_words(rng.integers(-3000, 3000, 256),
                                                         rng.integers(-3000, 3000, 256)))
               for slot in (0, 1, 5)]
    symbols.insert(2, model.Symbol(0, 0, 4, symbols[0].words, dropped=True))
    filters = [model.Filter(0, 0, 40000, 16)]
    later = model.slot_start(2, 256, 0, 5) * 32
    n = np.arange(0, later + 9000, 7)
    running = model.Partition(True, 2, 256, filters=filters)
    stopped = model.Partition(True, 2, 256, filters=filters, stop=12000, restart=14000)
    real, imag = model.partition_output(running, [s for s in symbols if s.played], n)
    real_stopped, imag_stopped = model.partition_output(stopped, symbols, n)
    alone_real, alone_imag = model.partition_output(running, symbols[3:], n)
    before = n < 12000
    silent = (n >= 12000) & (n < later - 5000)
    assert (real_stopped[before] == real[before]).all() and (imag_stopped[before] == imag[before]).all()
    assert not real_stopped[silent].any() and not imag_stopped[silent].any()
    assert (real_stopped[n >= 14000] == alone_real[n >= 14000]).all()
    assert (imag_stopped[n >= 14000] == alone_imag[n >= 14000]).all()
    assert real_stopped[n >= later].any()


def align_fir_saturations():
    """Saturated FIR outputs of partition 5 that the align case's windows read."""
    import gen_cases
    case = gen_cases.case_align()
    config = case.partitions[5]
    own = [s for s in case.symbols if s.partition == 5]
    factor = model.interpolation_factor(config.mu, config.size)
    n = np.concatenate([np.arange(first, first + count) for first, count in case.windows])
    m, _ = model.interp_position(n, factor)
    read = np.unique(np.concatenate([m - 1, m, m + 1, m + 2]))
    x_real, x_imag = model.partition_input(config, own, int(read.max()) + 1)
    coefficients = model.synth_coefficients(config.filters[0].bandwidth, config.filters[0].length)
    total = 0
    for x in (x_real, x_imag):
        z = model.round_shift(model.fir_accumulate(x, coefficients), 15)
        total += int(np.sum(np.abs(z[read]) > 32767))
    return total


def test_align_case_saturates_a_fir():
    assert align_fir_saturations() > 0


def test_first_filter_case_programs_in_play():
    import gen_cases
    case = gen_cases.case_first_filter()
    update = case.filter_updates[0]
    late = case.partitions[update.partition]
    released = update.released(update.when[0])
    assert update.in_cycles and update.partition not in case.setup_filters
    for k in (0, 2):
        config = case.partitions[k]
        assert gen_cases.read_cycle(config, 0, 0, gen_cases.ALIGN_SLACK) < released
    first = min((s.half, s.slot) for s in case.symbols if s.partition == update.partition)
    assert gen_cases.read_cycle(late, *first, -gen_cases.ALIGN_SLACK) > released + gen_cases.SYNTH_WINDOW[1]
    start = model.slot_start(late.mu, late.size, *first) * model.interpolation_factor(late.mu, late.size)
    (window_first, count), = case.windows
    assert window_first < start < window_first + count
    gen_cases.build(case)
    own = [s for s in case.symbols if s.partition == update.partition]
    real, _ = model.partition_output(late, own, np.arange(window_first, window_first + count))
    assert real.any()


def test_cycle_timed_writes_are_flagged():
    import gen_cases
    case = gen_cases.case_first_filter()
    timed = [w for w in gen_cases.register_writes(case) if w[0] != gen_cases.SETUP]
    assert timed and all(when == gen_cases.IN_CYCLES | 55000 for when, _, _ in timed)


def test_partial_case_loads_three_rates():
    import gen_cases
    case = gen_cases.case_partial()
    enabled = [k for k, config in enumerate(case.partitions) if config.enable]
    assert len(enabled) == 3 and not case.mode_updates
    configs = [case.partitions[k] for k in enabled]
    assert sorted(model.cycles_per_sample(c.mu, c.size) for c in configs) == [48, 96, 192]
    assert sorted(c.mu for c in configs) == [0, 1, 2]
    for k, config in zip(enabled, configs):
        _, length = case.setup_filters[k]
        assert length == gen_cases.longest(config.mu, config.size) // 2

    # a disabled partition gets MODE 0 and nothing else
    for k in set(range(6)) - set(enabled):
        own = [(address, value) for _, address, value in gen_cases.register_writes(case)
               if 0x20 * k <= address - 0x100 < 0x20 * (k + 1)]
        assert own == [(gen_cases.mode_address(k), 0)]
        assert not any(s.partition == k for s in case.symbols)

    data = gen_cases.build(case)
    played = [s for s in case.symbols if s.played]
    n = np.arange(data["last"] + 1)
    real, imag = model.block_parts(case.partitions, played, n, case.syncs)
    for k in range(6):
        assert (real[k].any() or imag[k].any()) == (k in enabled), k


def test_tags():
    tags = model.symbol_tags(3, 1, 21, 256)
    assert tags[0] == 0x5B and tags[1] == 0x33 and tags[2] == 3


# alignment check at the hub

HALF = model.HALF_SUBFRAME_CYCLES


def alignment_run(syncs=(0,), pauses=(), mode_writes=(), end=model.T_HUB + 3 * HALF - 1, disabled=()):
    """Six partitions in the SPACINGS order, each playing every slot, and their flags at the hub."""
    partitions = [model.Partition(k not in disabled, mu, size) for k, (mu, size) in enumerate(SPACINGS)]
    timing = model.Timing(list(syncs), list(pauses), list(mode_writes), end)
    marks = []
    firsts = []
    for config in partitions:
        played = [(half, slot) for half in range(8) for slot in range(model.slots_per_half(config.mu))]
        mark, first = model.hub_flags(config.mu, timing, played)
        marks.append(mark)
        firsts.append(first)
    return partitions, timing, marks, firsts


def changed(flags, k, remove=(), add=()):
    result = [list(cycles) for cycles in flags]
    result[k] = sorted(set(result[k]) - set(remove) | set(add))
    return result


def test_hub_reference_constant():
    assert model.T_HUB == 99310 == 7 + model.T_ALIGN + 3 == model.T_OUT - 3


def test_slot_grid_follows_slots():
    for mu, size in NUMEROLOGIES:
        starts = [slot_start_cycles(mu, size, 0, slot) for slot in range(model.slots_per_half(mu))]
        assert model.slot_grid(mu) == starts
    assert model.slot_grid(2)[1] == 768 + 26304 and model.slot_grid(0)[1] == 768 + 105216
    assert model.slot_grid(1) == model.slot_grid(2)[::2]
    assert model.slot_grid(0) == model.slot_grid(2)[::4]
    assert model.slot_grid(3) == []


def test_alignment_flags_of_a_correct_run():
    for syncs in ((0,), (0, HALF)):
        partitions, timing, marks, firsts = alignment_run(syncs)
        assert model.reference_marks(timing) == [99310, 99310 + HALF, 99310 + 2 * HALF]
        assert all(mark == model.reference_marks(timing) for mark in marks)
        assert all(len(first) == 3 * model.slots_per_half(config.mu) for config, first in zip(partitions, firsts))
        assert model.check_alignment(partitions, timing, marks, firsts) == (0, 0)


def test_alignment_late_mark():
    partitions, timing, marks, firsts = alignment_run()
    mark = 99310 + HALF
    for k in range(6):
        late = changed(marks, k, [mark], [mark + 3])
        assert model.check_alignment(partitions, timing, late, firsts) == (1 << k, 0)


def test_alignment_first_off_grid():
    partitions, timing, marks, firsts = alignment_run()
    for k in range(6):
        moved = changed(firsts, k, [firsts[k][1]], [firsts[k][1] + 3])
        assert model.check_alignment(partitions, timing, marks, moved) == (1 << k, 0)

    # a 60 kHz slot start is off the grid of a partition at 30 or 15 kHz
    mark = 99310 + HALF
    for k, config in enumerate(partitions):
        other = changed(firsts, k, add=[mark + model.slot_grid(2)[1]])
        assert model.check_alignment(partitions, timing, marks, other) == (0 if config.mu == 2 else 1 << k, 0)


def test_alignment_missing_mark():
    partitions, timing, marks, firsts = alignment_run()
    for k in range(6):
        missing = changed(marks, k, [99310 + HALF])
        assert model.check_alignment(partitions, timing, missing, firsts) == (1 << k, 0)


def test_alignment_slot_start_without_first():
    partitions, timing, marks, firsts = alignment_run()
    for k in range(6):
        assert model.check_alignment(partitions, timing, marks, changed(firsts, k, firsts[k][1::2])) == (0, 0)
        assert model.check_alignment(partitions, timing, marks, changed(firsts, k, firsts[k])) == (0, 0)


def test_alignment_held_off_while_stopped():
    # the failing case of the review: CTRL.run cleared at 1,000,000 and set again, then a new
    # sym_sync at 1,200,000 that moves every partition's count
    stop, again, sync = 1000000, 1100000, 1200000
    partitions, timing, marks, firsts = alignment_run((0, sync), [(stop, again)])
    assert model.reference_count(timing, 1021486) == 262720
    assert model.reference_marks(timing) == [99310, 99310 + HALF, sync + 99310, sync + 99310 + HALF]
    assert model.armed_windows(0, partitions[0], timing) == [(99310, stop), (sync + 99310, timing.end + 1)]

    # the partitions run on, so a 60 kHz first comes at 1,021,486, off the held count's grid
    assert 1021486 in firsts[2] and (262720 - 99310) not in model.slot_grid(2)
    assert all(any(stop <= cycle < sync for cycle in first) for first in firsts)
    assert model.check_alignment(partitions, timing, marks, firsts) == (0, 0)

    for k in range(6):
        held = changed(marks, k, add=[stop + 50000])
        assert model.check_alignment(partitions, timing, held, firsts) == (0, 0)
        armed = changed(marks, k, add=[sync + 99310 + 50000])
        assert model.check_alignment(partitions, timing, armed, firsts) == (1 << k, 0)


def test_alignment_held_off_after_restart():
    sync = 1000000
    partitions, timing, marks, firsts = alignment_run((0, sync))
    arming = sync + 99310
    assert model.armed_windows(3, partitions[3], timing) == [(99310, sync), (arming, timing.end + 1)]
    assert not any(sync <= cycle < arming for first in firsts for cycle in first)
    assert model.check_alignment(partitions, timing, marks, firsts) == (0, 0)

    for k in range(6):
        held_marks = changed(marks, k, add=[sync + 50000])
        held_firsts = changed(firsts, k, add=[sync + 50001])
        assert model.check_alignment(partitions, timing, held_marks, held_firsts) == (0, 0)

        # the arming mark is itself checked
        late = changed(marks, k, [arming], [arming + 3])
        assert model.check_alignment(partitions, timing, late, firsts) == (1 << k, 0)


def test_alignment_held_off_after_mode_write():
    write = 400000
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word()
        other = word & ~3 | (SPACINGS[k][0] + 1) % 3
        for writes in ([(write, k, word)], [(write, k, word & ~0x10), (write + 20000, k, word)],
                       [(write, k, other)]):
            partitions, timing, marks, firsts = alignment_run(mode_writes=writes)
            assert model.armed_windows(k, partitions[k], timing)[1][0] == 99310 + HALF
            assert model.configured_spacing(k, partitions[k], timing, timing.end) == SPACINGS[k][0]
            held = changed(marks, k, add=[write + 100000])
            assert model.check_alignment(partitions, timing, held, firsts) == (0, 0)
            armed = changed(marks, k, add=[99310 + HALF + 100000])
            assert model.check_alignment(partitions, timing, armed, firsts) == (1 << k, 0)

        # disabled for good, the check stays disarmed
        partitions, timing, marks, firsts = alignment_run(mode_writes=[(write, k, word & ~0x10)])
        assert model.armed_windows(k, partitions[k], timing) == [(99310, write + 3)]
        assert model.armed_windows(k, partitions[k], timing, False) == [(99310, write + 4)]
        late = changed(marks, k, [99310 + HALF], [99310 + HALF + 3])
        assert model.check_alignment(partitions, timing, late, firsts) == (0, 0)

        # a write that has not certainly reached the partition at a mark leaves that mark unchecked
        near = 99310 + HALF - 19
        partitions, timing, marks, firsts = alignment_run(mode_writes=[(near, k, word)])
        late = changed(marks, k, [99310 + HALF], [99310 + HALF + 3])
        assert model.check_alignment(partitions, timing, late, firsts) == (0, 0)
        late = changed(marks, k, [99310 + 2 * HALF], [99310 + 2 * HALF + 3])
        assert model.check_alignment(partitions, timing, late, firsts) == (1 << k, 0)


def late_at(marks, k, mark):
    return changed(marks, k, [mark], [mark + 3])


def mode_write_outcome(write, k, disabled=(), mark=99310 + HALF):
    """(must, may) with partition k's mark late by 3 cycles at a reference mark after a write."""
    partitions, timing, marks, firsts = alignment_run(mode_writes=[write], disabled=disabled)
    assert model.check_alignment(partitions, timing, marks, firsts) == (0, 0)
    return model.check_alignment(partitions, timing, late_at(marks, k, mark), firsts)


def test_mode_write_enable_checked_from_cycle_28():
    mark = 99310 + HALF
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word()

        # enabled by a write whose first mark is in cycle 29
        partitions, timing, marks, firsts = alignment_run(mode_writes=[(mark - 29, k, word)], disabled=[k])
        assert model.armed_windows(k, partitions[k], timing) == [(mark, timing.end + 1)]
        assert model.armed_windows(k, partitions[k], timing, False) == [(mark, timing.end + 1)]
        assert mode_write_outcome((mark - 29, k, word), k, [k]) == (1 << k, 0)
        assert mode_write_outcome((mark - 28, k, word), k, [k]) == (1 << k, 0)

        # a mark in cycle 19 is not checked, the next one is
        assert mode_write_outcome((mark - 19, k, word), k, [k]) == (0, 0)
        partitions, timing, marks, firsts = alignment_run(mode_writes=[(mark - 19, k, word)], disabled=[k])
        next_mark = mark + HALF
        assert model.check_alignment(partitions, timing, late_at(marks, k, next_mark), firsts) == (1 << k, 0)


def test_mode_write_either_between_bounds():
    mark = 99310 + HALF
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word()
        for cycle in range(4, 20):
            assert mode_write_outcome((mark - cycle, k, word), k, [k]) == (0, 0), cycle
        for cycle in range(20, 28):
            assert mode_write_outcome((mark - cycle, k, word), k, [k]) == (0, 1 << k), cycle
            partitions, timing, marks, firsts = alignment_run(mode_writes=[(mark - cycle, k, word)], disabled=[k])
            assert model.armed_windows(k, partitions[k], timing) == [(mark + HALF, timing.end + 1)]
            assert model.armed_windows(k, partitions[k], timing, False) == [(mark, timing.end + 1)]

            # a first off the grid in the half that such a mark opens
            first = mark + model.slot_grid(SPACINGS[k][0])[1]
            moved = changed(firsts, k, [first], [first + 3])
            assert model.check_alignment(partitions, timing, marks, moved) == (0, 1 << k), cycle


def test_mode_write_known_forward():
    mark = 99310 + HALF
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word()
        for offset in range(4, 13):
            for taken in (None, 3, 4):
                if taken is not None and not 1 <= offset - taken <= 8:
                    continue
                for cycle, expected in ((15, (0, 0)), (16, (1 << k, 0))):
                    anchor = mark - cycle - offset
                    write = (anchor, k, word, anchor + offset, None if taken is None else anchor + taken)
                    assert mode_write_outcome(write, k, [k]) == expected, (offset, taken, cycle)


def test_mode_write_disable_from_taken_cycle():
    mark = 99310 + HALF
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word() & ~0x10

        # a mark in the cycle after the write is taken in cycle 3
        assert mode_write_outcome((mark - 4, k, word, None, mark - 1), k) == (0, 0)
        assert mode_write_outcome((mark - 4, k, word), k) == (0, 0)

        # a mark in the cycle in which the write is taken
        for cycle in (3, 4):
            assert mode_write_outcome((mark - cycle, k, word, None, mark), k) == (0, 0), cycle
            assert mode_write_outcome((mark - cycle, k, word, mark + 8, mark), k) == (0, 0), cycle

        # unknown taken cycle, a mark in cycle 3 may be checked and one in cycle 2 is
        assert mode_write_outcome((mark - 3, k, word), k) == (0, 1 << k)
        assert mode_write_outcome((mark - 2, k, word), k) == (1 << k, 0)
        assert mode_write_outcome((mark - 1, k, word), k) == (1 << k, 0)


def test_mode_write_ignored_still_disarms():
    mark = 99310 + HALF
    for k in range(6):
        word = model.Partition(True, *SPACINGS[k]).mode_word()
        other = word & ~3 | (SPACINGS[k][0] + 1) % 3
        for write_word in (word, other):
            expected = {1: (1 << k, 0), 2: (1 << k, 0), 3: (0, 1 << k), 28: (1 << k, 0), 29: (1 << k, 0)}
            expected.update({cycle: (0, 0) for cycle in range(4, 20)})
            expected.update({cycle: (0, 1 << k) for cycle in range(20, 28)})
            for cycle, outcome in expected.items():
                assert mode_write_outcome((mark - cycle, k, write_word), k) == outcome, (write_word, cycle)

            anchor = mark - 20
            partitions, timing, marks, firsts = alignment_run(mode_writes=[(anchor, k, write_word)])
            end = timing.end + 1
            assert model.armed_windows(k, partitions[k], timing) == [(99310, anchor + 3), (mark + HALF, end)]
            assert model.armed_windows(k, partitions[k], timing, False) == [(99310, anchor + 4), (mark, end)]
            assert model.configured_spacing(k, partitions[k], timing, timing.end) == SPACINGS[k][0]

            for cycle, outcome in ((15, (0, 0)), (16, (1 << k, 0))):
                forward = mark - cycle
                assert mode_write_outcome((forward - 8, k, write_word, forward), k) == outcome, cycle


def test_mode_write_cycles_outside_ranges():
    for write in ((0, 0, 0x10, None, 5), (0, 0, 0x10, None, 2), (0, 0, 0x10, 13), (0, 0, 0x10, 3),
                  (0, 0, 0x10, 4, 4), (0, 0, 0x10, 12, 3)):
        try:
            model.Timing([0], [], [write], 1000)
        except ValueError:
            continue
        raise AssertionError(f"MODE write {write} taken")
    timing = model.Timing([0], [], [(0, 0, 0x10, 12, 4), (0, 1, 0x10, 4, 3), (0, 2, 0x10)], 1000)
    assert timing.mode_writes == [model.ModeWrite(0, 0, 0x10, 12, 4), model.ModeWrite(0, 1, 0x10, 4, 3),
                                  model.ModeWrite(0, 2, 0x10, None, None)]


def test_cases_have_no_alignment_error():
    import gen_cases
    for builder in gen_cases.CASES:
        case = builder()
        data = gen_cases.build(case)
        timing = gen_cases.case_timing(case, data["last"])
        assert data["align_error"] == 0
        assert model.alignment_errors(case.partitions, case.symbols, timing) == (0, 0), case.name

        # every enabled partition has its first mark checked
        for k, config in enumerate(case.partitions):
            windows = model.armed_windows(k, config, timing)
            assert (windows[:1] and windows[0][0] == model.T_HUB) or not config.enable, (case.name, k)


def test_case_alignment_check_stops_generator():
    import gen_cases
    saved = model.hub_flags

    def late_firsts(mu, timing, played):
        marks, firsts = saved(mu, timing, played)
        return marks, [cycle + 3 for cycle in firsts]

    model.hub_flags = late_firsts
    try:
        gen_cases.build(gen_cases.case_workload())
    except RuntimeError as error:
        assert "alignment error 0x3f" in str(error)
    else:
        raise AssertionError("the case passed with every first 3 cycles late")
    finally:
        model.hub_flags = saved


# committed cases

def test_cases_are_current():
    import gen_cases
    assert gen_cases.main(["--check"]) == 0


def case_file_errors(folder):
    widths = {"header.hex": 8, "regs.hex": 20, "symbols.hex": 10, "windows.hex": 16,
              "expect.hex": 8, "marks.hex": 8, "events.hex": 8}
    records = {}
    errors = []
    for name, digits in widths.items():
        lines = (folder / name).read_text().splitlines()
        if not lines[0].startswith("// generated by model/gen_cases.py"):
            errors.append(f"{name}: no generator line")
        values = lines[1:]
        if any(len(line) != digits or int(line, 16) < 0 for line in values):
            errors.append(f"{name}: record width")
        records[name] = [int(line, 16) for line in values]
    header = records["header.hex"]
    counts = [len(records[name]) for name in ("regs.hex", "symbols.hex", "windows.hex", "expect.hex", "marks.hex")]
    if header[0] != 1 or header[1:6] != counts:
        errors.append("header counts")
    windows = [(w >> 32, w & 0xFFFFFFFF) for w in records["windows.hex"]]
    if sum(count for _, count in windows) != header[4] or windows[-1][0] + windows[-1][1] - 1 != header[6]:
        errors.append("windows")
    if header[7] != model.T_OUT + 3 * header[6]:
        errors.append("cycles")
    if records["marks.hex"] != model.mark_positions(header[6]):
        errors.append("marks")
    events = records["events.hex"]
    if len(header) != 8 or not 2 <= len(events) <= 10:
        errors.append("header or events length")
    starts = [(word >> 32) & 0xFF for word in records["symbols.hex"]]
    if any(index >= len(starts) or not starts[index] & 8 for index in events[2:]):
        errors.append("events: an early record is not a start word")
    sizes = {0: 256, 1: 512, 2: 1024}
    modes = {(r >> 32) & 0xFFFF: r & 0xFFFFFFFF for r in records["regs.hex"] if r >> 48 == 0xFFFFFFFF}
    position = 0
    while position < len(starts):
        tag = starts[position]
        mode = modes.get(0x100 + 0x20 * (tag & 7), 0)
        if not tag & 8 or not mode & 0x10:
            errors.append(f"symbols: no start word for an enabled subband at {position}")
            break
        position += sizes[(mode >> 2) & 3]
    return errors


def test_case_files_consistent():
    import gen_cases
    folders = [p for p in (Path(__file__).resolve().parent.parent / "tests" / "cases").iterdir() if p.is_dir()]
    assert sorted(p.name for p in folders) == sorted(builder.__name__[5:] for builder in gen_cases.CASES)
    for folder in folders:
        assert case_file_errors(folder) == [], folder.name


def test_case_file_check_detects_short_file():
    import shutil
    import tempfile
    source = Path(__file__).resolve().parent.parent / "tests" / "cases" / "align"
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "align"
        shutil.copytree(source, copy)
        lines = (copy / "expect.hex").read_text().splitlines()
        (copy / "expect.hex").write_text("\n".join(lines[:-1]) + "\n")
        assert case_file_errors(copy) != []


def test_case_check_detects_missing_files():
    import tempfile
    import gen_cases
    with tempfile.TemporaryDirectory() as folder:
        assert gen_cases.main(["--check", "--into", folder, "align"]) == 1


def main():
    tests = [(name, func) for name, func in globals().items() if name.startswith("test_") and callable(func)]
    passed = failed = 0
    for name, func in tests:
        try:
            func()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
