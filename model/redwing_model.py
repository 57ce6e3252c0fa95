from dataclasses import dataclass
from fractions import Fraction
from math import comb

import numpy as np

import gen_tables

# SIZES AND FORMATS
SAMPLES = 1024
GRID_POINTS = 2048
HALF_POINTS = GRID_POINTS // 2
BANKS = 4
BANK_WORDS = 512
BINS = 1024
STAGES = 5

CAL_BITS = 61
CAL_FRACTION_BITS = 50
CAL_MODULUS = 1 << CAL_BITS
PHASE_BITS = 44
PHASE_MODULUS = 1 << PHASE_BITS
SHIFT_BITS = 5

# TABLES
KERNEL = gen_tables.kernel_table()
OCTANTS = {size: gen_tables.octant_table(size) for size in (1024, 2048)}
DEAPOD = gen_tables.deapod_table()
LOG = gen_tables.log_table()


# ROUNDING AND WORDS
def rhaz(x, n):
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return (x + half - 1) >> n


def sat16(x):
    return max(-32768, min(32767, x))


def wrap32(x):
    return ((x + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed16(x):
    return ((x + 0x8000) & 0xFFFF) - 0x8000


def pack(value):
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(word):
    return signed16(word & 0xFFFF), signed16(word >> 16)


def digit_sum4(n):
    return sum((n >> (2 * d)) & 3 for d in range(STAGES))


def digit_reverse4(n):
    reversed_index = 0
    for d in range(STAGES):
        reversed_index = (reversed_index << 2) | ((n >> (2 * d)) & 3)
    return reversed_index


# SINE TABLES
def circle(size, k):
    cosine, sine = OCTANTS[size]
    quarter = size // 4
    q, r = divmod(k, quarter)
    if r <= size // 8:
        c0, s0 = cosine[r], sine[r]
    else:
        c0, s0 = sine[quarter - r], cosine[quarter - r]
    return ((c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0))[q]


# BANK MAPS
def grid_location(p):
    return p % BANKS, p // BANKS


def fft_location(n, s):
    return (digit_sum4(n) + 2 * s) % BANKS, 2 * (n // 4) + s


def gridding_taps(index):
    return [(index - 1 + j) % GRID_POINTS for j in range(4)]


def butterfly_operands(stage):
    quarter = 256 >> (2 * stage)
    for base in range(0, HALF_POINTS, 4 * quarter):
        for j in range(quarter):
            yield j, [base + j + m * quarter for m in range(4)]


def output_pair_locations(k):
    n0 = digit_reverse4(k)
    n1 = digit_reverse4(k + 1)
    return [fft_location(n0, 0), fft_location(n0, 1), fft_location(n1, 0), fft_location(n1, 1)]


# CALIBRATION
def positions(differences):
    working = list(differences)
    result = []
    for _ in range(SAMPLES):
        result.append(working[0])
        working = [(working[k] + working[k + 1]) % CAL_MODULUS for k in range(5)] + [working[5]]
    return result


def grid_index(position):
    return position >> CAL_FRACTION_BITS, (position >> (CAL_FRACTION_BITS - 6)) & 63


# GRIDDING
def grid(samples, differences):
    points = [0] * GRID_POINTS
    for sample, position in zip(samples, positions(differences)):
        index, fraction = grid_index(position)
        for j, p in enumerate(gridding_taps(index)):
            points[p] = wrap32(points[p] + sample * KERNEL[fraction][j])
    return points


def grid_image(points):
    image = [[0] * BANK_WORDS for _ in range(BANKS)]
    for p, value in enumerate(points):
        bank, address = grid_location(p)
        image[bank][address] = value & 0xFFFFFFFF
    return image


# DISPERSION
def phases(differences):
    working = list(differences)
    result = []
    for _ in range(GRID_POINTS):
        result.append(working[0])
        working = [(working[k] + working[k + 1]) % PHASE_MODULUS for k in range(3)] + [working[3]]
    return result


def disperse_point(word, phase, shift):
    v = sat16(rhaz(word, shift))
    c, s = circle(1024, phase >> (PHASE_BITS - 10))
    return rhaz(v * c, 13), rhaz(v * s, 13)


def disperse(points, dispersion, shift):
    return [disperse_point(word, phase, shift) for word, phase in zip(points, phases(dispersion))]


def fft_image(values):
    image = [[0] * BANK_WORDS for _ in range(BANKS)]
    for p, value in enumerate(values):
        n, s = divmod(p, 2)
        bank, address = fft_location(n, s)
        image[bank][address] = pack(value)
    return image


# FFT
def twiddle(value, k):
    c, s = circle(2048, k)
    re, im = value
    return sat16(rhaz(re * c + im * s, 13)), sat16(rhaz(im * c - re * s, 13))


def butterfly(a, stage, j):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = a
    b = (
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
    )
    u = [(sat16(rhaz(re, 2)), sat16(rhaz(im, 2))) for re, im in b]
    return [u[0]] + [twiddle(u[m], (m * j * 2 * 4**stage) % GRID_POINTS) for m in (1, 2, 3)]


def fft_stage(image, stage):
    for s in (0, 1):
        for j, operands in butterfly_operands(stage):
            locations = [fft_location(n, s) for n in operands]
            a = [unpack(image[bank][address]) for bank, address in locations]
            for (bank, address), y in zip(locations, butterfly(a, stage, j)):
                image[bank][address] = pack(y)


def fft(image):
    for stage in range(STAGES):
        fft_stage(image, stage)


# OUTPUT STAGE
def combine(image, k):
    n = digit_reverse4(k)
    even_bank, even_address = fft_location(n, 0)
    odd_bank, odd_address = fft_location(n, 1)
    e_re, e_im = unpack(image[even_bank][even_address])
    o_re, o_im = unpack(image[odd_bank][odd_address])
    c, s = circle(2048, k)
    p_re = o_re * c + o_im * s
    p_im = o_im * c - o_re * s
    return sat16(rhaz(e_re * 8192 + p_re, 14)), sat16(rhaz(e_im * 8192 + p_im, 14))


def log2_q610(m):
    if m == 0:
        return 0
    e = m.bit_length() - 1
    t = ((m << 10) >> e) & 1023
    i, r = t >> 4, t & 15
    return e * 1024 + LOG[i] + (((LOG[i + 1] - LOG[i]) * r) >> 4)


def deapod(k):
    i, r = k >> 4, k & 15
    return DEAPOD[i] + (((DEAPOD[i + 1] - DEAPOD[i]) * r) >> 4)


def output_bin(x, k):
    m = x[0] ** 2 + x[1] ** 2
    if m == 0:
        return 0
    return log2_q610(m) + deapod(k)


def bin_words(bins):
    return [bins[2 * m] | (bins[2 * m + 1] << 16) for m in range(BINS // 2)]


# A-SCAN
@dataclass
class AScan:
    positions: list
    grid: list
    dispersed: list
    dispersed_image: list
    stage_images: list
    spectrum: list
    bins: list
    words: list


def process(samples, direction, calibration, dispersion, shift):
    assert len(samples) == SAMPLES
    assert all(-2048 <= sample < 2048 for sample in samples)
    assert 0 <= shift < (1 << SHIFT_BITS)
    differences = calibration[direction]

    points = grid(samples, differences)
    dispersed = disperse(points, dispersion, shift)
    dispersed_image = fft_image(dispersed)

    stage_images = []
    image = [list(bank) for bank in dispersed_image]
    for stage in range(STAGES):
        fft_stage(image, stage)
        stage_images.append([list(bank) for bank in image])

    spectrum = [combine(image, k) for k in range(BINS)]
    bins = [output_bin(x, k) for k, x in enumerate(spectrum)]
    return AScan(
        positions=positions(differences),
        grid=points,
        dispersed=dispersed,
        dispersed_image=dispersed_image,
        stage_images=stage_images,
        spectrum=spectrum,
        bins=bins,
        words=bin_words(bins),
    )


def run_ascan(samples, direction, calibration, dispersion, shift):
    return process(samples, direction, calibration, dispersion, shift).words


# CONFIGURATION REGISTERS
@dataclass(frozen=True)
class Config:
    calibration: tuple
    phase: tuple
    shift: int

    def registers(self):
        words = []
        for differences in self.calibration:
            for value in differences:
                words += [value & 0xFFFFFFFF, value >> 32]
        for value in self.phase:
            words += [value & 0xFFFFFFFF, value >> 32]
        words.append(self.shift)
        return words

    @classmethod
    def from_registers(cls, words):
        def join(low, high):
            return low | (high << 32)

        calibration = tuple(tuple(join(words[12 * d + 2 * k], words[12 * d + 2 * k + 1]) for k in range(6)) for d in range(2))
        phase = tuple(join(words[24 + 2 * k], words[25 + 2 * k]) for k in range(4))
        return cls(calibration, phase, words[32])


# POLYNOMIALS TO DIFFERENCES
def forward_differences(coefficients, order, fraction_bits, modulus_bits):
    exact = [Fraction(c) for c in coefficients]

    def value(x):
        return sum(c * x**power for power, c in enumerate(exact))

    samples = [value(x) for x in range(order + 1)]
    result = []
    for k in range(order + 1):
        difference = sum((-1) ** (k - j) * comb(k, j) * samples[j] for j in range(k + 1))
        scaled = difference * (1 << fraction_bits)
        magnitude = (2 * abs(scaled.numerator) + scaled.denominator) // (2 * scaled.denominator)
        rounded = magnitude if scaled >= 0 else -magnitude
        result.append(rounded % (1 << modulus_bits))
    return tuple(result)


def calibration_from_polynomial(coefficients):
    return forward_differences(coefficients, 5, CAL_FRACTION_BITS, CAL_BITS)


def dispersion_from_polynomial(coefficients):
    return forward_differences(coefficients, 3, PHASE_BITS, PHASE_BITS)


# FLOATING-POINT CHECKS
def position_error(coefficients, differences):
    index = np.arange(SAMPLES, dtype=np.float64)
    reference = np.polynomial.polynomial.polyval(index, np.asarray(coefficients, dtype=np.float64))
    fixed = np.array([float(Fraction(d, 1 << CAL_FRACTION_BITS)) for d in positions(differences)])
    error = (fixed - reference + GRID_POINTS / 2) % GRID_POINTS - GRID_POINTS / 2
    return float(np.max(np.abs(error)))


def reference_bins(spectrum):
    beta = gen_tables.BETA
    u = np.arange(BINS) / GRID_POINTS
    root = np.sqrt(beta**2 - (np.pi * gen_tables.WIDTH * u) ** 2)
    transform = np.sinh(root) / root
    with np.errstate(divide="ignore"):
        return 1024 * (np.log2(np.abs(spectrum) ** 2) + 2 * np.log2(transform[0] / transform))


def reference_nufft(samples, position_coefficients, phase_coefficients, shift):
    beta = gen_tables.BETA
    index = np.arange(SAMPLES, dtype=np.float64)
    location = np.polynomial.polynomial.polyval(index, np.asarray(position_coefficients, dtype=np.float64))
    values = np.asarray(samples, dtype=np.float64)

    points = np.zeros(GRID_POINTS)
    nearest = np.floor(location).astype(np.int64)
    for offset in range(-1, 3):
        distance = nearest + offset - location
        weight = np.i0(beta * np.sqrt(1 - (distance / 2) ** 2)) / np.i0(beta)
        np.add.at(points, (nearest + offset) % GRID_POINTS, 16383 * values * weight)

    grid_phase = np.polynomial.polynomial.polyval(np.arange(GRID_POINTS, dtype=np.float64), np.asarray(phase_coefficients, dtype=np.float64))
    dispersed = points / 2.0**shift * np.exp(2j * np.pi * grid_phase)
    return np.fft.fft(dispersed)[:BINS] / GRID_POINTS


def grid_spectrum(points, dispersion, shift):
    phase = np.array(phases(dispersion), dtype=np.float64) / PHASE_MODULUS
    dispersed = np.asarray(points, dtype=np.float64) / 2.0**shift * np.exp(2j * np.pi * phase)
    return np.fft.fft(dispersed)[:BINS] / GRID_POINTS


def compare_spectrum(ascan, spectrum, floor_magnitude=64.0):
    model_spectrum = np.array([complex(re, im) for re, im in ascan.spectrum])
    strong = np.abs(spectrum) >= floor_magnitude
    log_error = np.abs(np.asarray(ascan.bins, dtype=np.float64)[strong] - reference_bins(spectrum)[strong])
    return {
        "peak": float(np.max(np.abs(spectrum))),
        "strong_bins": int(np.count_nonzero(strong)),
        "max_spectrum_error": float(np.max(np.abs(model_spectrum - spectrum))),
        "max_magnitude_error": float(np.max(np.abs(np.abs(model_spectrum) - np.abs(spectrum)))),
        "max_log_error": float(np.max(log_error)) if log_error.size else 0.0,
        "rms_log_error": float(np.sqrt(np.mean(log_error**2))) if log_error.size else 0.0,
    }
