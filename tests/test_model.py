import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import redwing_model as model

# Error bound of a bin of the fixed-point transform against a double-precision FFT, in LSB. Rounding gives
# up to about 1.4, and the 14-bit twiddles shrink a full-scale tone by up to 2.2e-4 of its magnitude.
def fft_tolerance(peak):
    return 2.0 + peak / 4096

SAMPLE_POLYNOMIALS = [
    gen_cases.rising(22.0, 2004.0, 0.09, 0.03, 0.05, 0.02),
    gen_cases.falling(2031.0, 1998.0, -0.07, 0.025, 0.04, -0.015),
    gen_cases.rising(-700.0, 4000.0, 0.1, -0.1, 0.1, -0.1),
    gen_cases.falling(1500.0, 3000.0, -0.1, 0.1, -0.1, 0.1),
    gen_cases.over_samples(2035.0 + 5.0 * gen_cases.U + 1500.0 * gen_cases.U**4),
]


def exact_round(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def spectrum_of(image):
    return np.array([complex(*model.combine(image, k)) for k in range(model.BINS)])


def transform_of(image, s):
    values = []
    for k in range(model.HALF_POINTS):
        bank, address = model.fft_location(model.digit_reverse4(k), s)
        values.append(complex(*model.unpack(image[bank][address])))
    return np.array(values)


# ROUNDING
def test_rhaz_rounds_half_away_from_zero():
    for n in range(0, 33):
        for x in list(range(-70, 71)) + [-(1 << 31), (1 << 31) - 1, 3 << 29, -(3 << 29)]:
            assert model.rhaz(x, n) == exact_round(Fraction(x, 1 << n)), (x, n)


def test_wrap32_matches_int32():
    values = np.array([0, 1, -1, (1 << 31) - 1, 1 << 31, -(1 << 31) - 1, 3 << 33, 2047 * 16383 * 1024], dtype=np.int64)
    assert [model.wrap32(int(v)) for v in values] == values.astype(np.int32).tolist()


# SINE TABLES
@pytest.mark.parametrize("size", [1024, 2048])
def test_circle_matches_cos_sin(size):
    for k in range(size):
        c, s = model.circle(size, k)
        assert -8192 <= c < 8192 and -8192 <= s < 8192
        assert abs(c - 8192 * math.cos(2 * math.pi * k / size)) <= 1.0, (size, k)
        assert abs(s - 8192 * math.sin(2 * math.pi * k / size)) <= 1.0, (size, k)


# BANK MAPS
def test_gridding_taps_use_four_banks():
    for index in range(model.GRID_POINTS):
        banks = {model.grid_location(p)[0] for p in model.gridding_taps(index)}
        assert len(banks) == 4, index


def test_fft_map_is_a_bijection():
    locations = {model.fft_location(n, s) for n in range(model.HALF_POINTS) for s in (0, 1)}
    assert len(locations) == model.GRID_POINTS
    assert all(0 <= bank < model.BANKS and 0 <= address < model.BANK_WORDS for bank, address in locations)


@pytest.mark.parametrize("stage", range(model.STAGES))
def test_butterfly_operands_use_four_banks(stage):
    count = 0
    for s in (0, 1):
        for _, operands in model.butterfly_operands(stage):
            assert len({model.fft_location(n, s)[0] for n in operands}) == 4, (stage, s, operands)
            count += 1
    assert count == 512


def test_output_pairs_use_four_banks():
    for k in range(0, model.BINS, 2):
        assert len({bank for bank, _ in model.output_pair_locations(k)}) == 4, k


def test_dispersion_remap_stays_within_groups_of_eight():
    for group in range(model.BANK_WORDS // 2):
        sources = {model.grid_location(p) for p in range(8 * group, 8 * group + 8)}
        targets = {model.fft_location(p // 2, p % 2) for p in range(8 * group, 8 * group + 8)}
        assert sources == {(bank, address) for bank in range(4) for address in (2 * group, 2 * group + 1)}
        assert targets == sources, group


# CALIBRATION
@pytest.mark.parametrize("coefficients", SAMPLE_POLYNOMIALS)
def test_position_error_under_half_a_fraction_step(coefficients):
    differences = model.calibration_from_polynomial(coefficients)
    assert model.position_error(coefficients, differences) < 1 / 128


def test_narrow_differences_break_the_position_bound():
    coefficients = SAMPLE_POLYNOMIALS[2]
    narrow = model.forward_differences(coefficients, 5, 32, model.CAL_BITS - 18)
    differences = tuple(d << 18 for d in narrow)
    assert model.position_error(coefficients, differences) > 1 / 128


def test_positions_follow_the_difference_recurrence():
    differences = model.calibration_from_polynomial(SAMPLE_POLYNOMIALS[0])
    expected = [sum(math.comb(i, k) * differences[k] for k in range(6)) % model.CAL_MODULUS for i in range(model.SAMPLES)]
    assert model.positions(differences) == expected


# GRIDDING
def test_single_sample_wraps_at_the_grid_edge():
    samples = [0] * model.SAMPLES
    samples[0] = -1000
    fraction = 37
    differences = ((fraction << 44), 0, 0, 0, 0, 0)
    points = model.grid(samples, differences)
    expected = {2047: -1000 * model.KERNEL[fraction][0], 0: -1000 * model.KERNEL[fraction][1], 1: -1000 * model.KERNEL[fraction][2], 2: -1000 * model.KERNEL[fraction][3]}
    assert {p: v for p, v in enumerate(points) if v} == expected


def test_accumulators_wrap_at_32_bits():
    samples = [2047] * model.SAMPLES
    differences = ((700 << 50), 0, 0, 0, 0, 0)
    points = model.grid(samples, differences)
    exact = np.array([model.SAMPLES * 2047 * model.KERNEL[0][j] for j in range(4)], dtype=np.int64)
    assert points[699:703] == exact.astype(np.int32).tolist()
    assert any(points[p] != model.SAMPLES * 2047 * model.KERNEL[0][p - 699] for p in range(699, 703))


# DISPERSION
def test_dispersion_against_complex_exponential():
    rng = random.Random(7)
    for _ in range(2000):
        word = rng.randint(-(1 << 31), (1 << 31) - 1)
        phase = rng.randrange(model.PHASE_MODULUS)
        shift = rng.randrange(32)
        v = max(-32768, min(32767, exact_round(Fraction(word, 1 << shift))))
        expected = v * np.exp(2j * np.pi * phase / model.PHASE_MODULUS)
        re, im = model.disperse_point(word, phase, shift)
        assert abs(complex(re, im) - expected) <= abs(v) * 2 * math.pi / 1024 + 2.0


def test_phases_follow_the_difference_recurrence():
    differences = model.dispersion_from_polynomial(gen_cases.cubic_phase(0.15, 4.0, 2.5))
    expected = [sum(math.comb(p, k) * differences[k] for k in range(4)) % model.PHASE_MODULUS for p in range(model.GRID_POINTS)]
    assert model.phases(differences) == expected


# FFT
@pytest.mark.parametrize("seed", [1, 2])
def test_banked_fft_matches_numpy(seed):
    rng = np.random.default_rng(seed)
    values = [(int(re), int(im)) for re, im in rng.integers(-12000, 12000, (model.GRID_POINTS, 2))]
    image = model.fft_image(values)
    model.fft(image)

    logical = np.array([complex(re, im) for re, im in values])
    for s in (0, 1):
        expected = np.fft.fft(logical[s::2]) / model.HALF_POINTS
        assert np.max(np.abs(transform_of(image, s) - expected)) <= fft_tolerance(np.max(np.abs(expected)))
    expected = np.fft.fft(logical)[: model.BINS] / model.GRID_POINTS
    assert np.max(np.abs(spectrum_of(image) - expected)) <= fft_tolerance(np.max(np.abs(expected)))


@pytest.mark.parametrize("frequency", [1, 301, 511, 1000, 1023])
def test_banked_fft_of_a_full_scale_tone(frequency):
    p = np.arange(model.GRID_POINTS)
    tone = 32000 * np.exp(2j * np.pi * frequency * p / model.GRID_POINTS + 0.3j)
    values = [(int(round(z.real)), int(round(z.imag))) for z in tone]
    image = model.fft_image(values)
    model.fft(image)
    spectrum = spectrum_of(image)
    expected = np.fft.fft(np.array([complex(*v) for v in values]))[: model.BINS] / model.GRID_POINTS
    assert np.max(np.abs(spectrum - expected)) <= fft_tolerance(32000)
    assert int(np.argmax(np.abs(spectrum))) == frequency


# OUTPUT STAGE
def test_log2_against_math():
    rng = random.Random(3)
    for m in list(range(1, 1 << 16)) + [rng.randrange(1, 1 << 31) for _ in range(5000)] + [1 << 31]:
        assert abs(model.log2_q610(m) - 1024 * math.log2(m)) < 3.0, m


def test_deapodization_against_kernel_transform():
    # The last segment extrapolates, which leaves up to 7.1 LSB at bin 1023.
    reference = model.reference_bins(np.ones(model.BINS))
    for k in range(model.BINS):
        assert abs(model.deapod(k) - reference[k]) <= (1.5 if k < 1008 else 8.0), k


def test_dark_bin_reads_zero():
    assert model.output_bin((0, 0), 1023) == 0
    assert model.output_bin((1, 0), 1023) == model.deapod(1023)


def test_whole_chain_against_double_precision_nufft():
    case = gen_cases.sustained_case()
    sweep = case.sweeps[0]
    config = case.configs[0]
    ascan = gen_cases.process(case, sweep)
    reference = model.reference_nufft(sweep.samples, case.position_polynomials[(0, sweep.direction)], case.phase_polynomials[0], config.shift)
    figures = model.compare_spectrum(ascan, reference)
    assert figures["strong_bins"] > 100
    assert figures["max_magnitude_error"] < 8.0
    assert figures["max_log_error"] < 200.0


# BENCH VECTORS
@pytest.mark.parametrize("name", ["sustained", "forward", "commit", "zero", "random", "short"])
def test_vectors_replay_through_the_model(name):
    case, expected = gen_cases.read_case(ROOT / "tests" / "cases" / name)
    assert len(expected) == len(case.sweeps) * model.BINS // 2
    assert len(case.configs) == 1 + max(sweep.config for sweep in case.sweeps)
    for c in range(len(case.configs)):
        assert len((ROOT / "tests" / "cases" / name / f"config{c}.hex").read_text().split()) == 33
    words = []
    for sweep in case.sweeps:
        config = case.configs[sweep.config]
        words += model.run_ascan(sweep.samples, sweep.direction, config.calibration, config.phase, config.shift)
    assert words == expected
    if name == "zero":
        assert not any(expected)
