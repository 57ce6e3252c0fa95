#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from numpy.polynomial import Polynomial

import redwing_model as model

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
U = Polynomial([0.0, 1.0])


@dataclass
class Sweep:
    samples: list
    direction: int
    config: int


@dataclass
class Case:
    name: str
    configs: list
    sweeps: list
    position_polynomials: dict = field(default_factory=dict)    # (config, direction) -> coefficients
    phase_polynomials: dict = field(default_factory=dict)       # config -> coefficients


# POLYNOMIALS
def over_samples(polynomial, order=5):
    coefficients = [c / (model.SAMPLES - 1) ** k for k, c in enumerate(polynomial.coef)]
    return coefficients + [0.0] * (order + 1 - len(coefficients))


def over_grid(polynomial, order=3):
    coefficients = [c / model.GRID_POINTS**k for k, c in enumerate(polynomial.coef)]
    return coefficients + [0.0] * (order + 1 - len(coefficients))


def warp(alpha, beta, gamma, delta):
    rest = 1 - U
    return U + alpha * U * rest + beta * U * rest * (1 - 2 * U) + gamma * (U * rest) ** 2 + delta * (U * rest) ** 2 * (1 - 2 * U)


def rising(start, span, *shape):
    return over_samples(start + span * warp(*shape))


def falling(start, span, *shape):
    return over_samples(start - span * warp(*shape))


def cubic_phase(offset, quadratic, cubic):
    centered = U - 0.5
    return over_grid(offset + quadratic * centered**2 + cubic * centered**3)


def evaluate(coefficients, points):
    return np.polynomial.polynomial.polyval(np.asarray(points, dtype=np.float64), np.asarray(coefficients))


def config_from_polynomials(positions, phase, shift):
    return model.Config(
        calibration=tuple(model.calibration_from_polynomial(coefficients) for coefficients in positions),
        phase=model.dispersion_from_polynomial(phase),
        shift=shift,
    )


# SIGNALS
def oct_samples(rng, location, phase, reflectors, amplitude, noise):
    index = np.arange(model.SAMPLES)
    envelope = np.exp(-(((index - 511.5) / 460.0) ** 2))
    dispersion = evaluate(phase, location)
    fringes = np.zeros(model.SAMPLES)
    for depth, strength in reflectors:
        fringes += strength * np.cos(2 * np.pi * (depth * location / model.GRID_POINTS - dispersion) + rng.uniform(0, 2 * np.pi))
    values = amplitude * envelope * fringes + rng.normal(0, noise, model.SAMPLES)
    return [int(v) for v in np.clip(np.round(values), -2048, 2047)]


def random_reflectors(rng, count):
    depths = rng.choice(np.arange(40, 960), size=count, replace=False)
    strengths = [1.0] + [float(rng.uniform(0.02, 0.4)) for _ in range(count - 1)]
    return list(zip(depths.tolist(), strengths))


def realistic_sweep(rng, case, config, direction, amplitude=1900.0):
    location = evaluate(case.position_polynomials[(config, direction)], np.arange(model.SAMPLES))
    return oct_samples(rng, location, case.phase_polynomials[config], random_reflectors(rng, 4), amplitude / 1.6, 3.0)


def fitting_shift(case, config, clipped_share):
    points = [model.grid(sweep.samples, case.configs[config].calibration[sweep.direction]) for sweep in case.sweeps if sweep.config == config]
    for shift in range(1 << model.SHIFT_BITS):
        clipped = sum(abs(model.rhaz(a, shift)) > 32767 for grid in points for a in grid)
        if clipped <= clipped_share * len(points) * model.GRID_POINTS:
            return shift
    raise AssertionError("no shift fits")


def with_shift(config, shift):
    return model.Config(config.calibration, config.phase, shift)


# CASES
def sustained_case():
    rng = np.random.default_rng(1001)
    case = Case("sustained", [], [])
    case.position_polynomials = {
        (0, 0): rising(22.0, 2004.0, 0.09, 0.03, 0.05, 0.02),
        (0, 1): falling(2031.0, 1998.0, -0.07, 0.025, 0.04, -0.015),
    }
    case.phase_polynomials = {0: cubic_phase(0.15, 4.0, 2.5)}
    case.configs = [config_from_polynomials([case.position_polynomials[(0, d)] for d in (0, 1)], case.phase_polynomials[0], 0)]
    case.sweeps = [Sweep(realistic_sweep(rng, case, 0, i % 2), i % 2, 0) for i in range(6)]
    case.configs[0] = with_shift(case.configs[0], fitting_shift(case, 0, 0.002))
    return case


def forward_case():
    rng = np.random.default_rng(1002)
    case = Case("forward", [], [])

    # Config 0 stays near one point at the start and crosses 2047/0 slowly in both directions. Config 1 turns
    # round within the sweep, and its direction 1 swings across the wrap in a few points, where full-scale
    # samples of one sign overflow the 32-bit accumulators.
    case.position_polynomials = {
        (0, 0): over_samples(2035.0 + 5.0 * U + 1500.0 * U**4),
        (0, 1): over_samples(10.0 - 5.0 * U - 1200.0 * U**3 + 300.0 * U**5),
        (1, 0): over_samples(700.0 + 1400.0 * (U - 0.3) ** 2 - 200.0 * (U - 0.3) ** 5),
        (1, 1): over_samples(2047.6 - 8.0 * (U - 0.5) + 40.0 * (U - 0.5) ** 3 + 15.0 * (U - 0.5) ** 4),
    }
    case.phase_polynomials = {0: cubic_phase(0.6, -2.0, 1.0), 1: cubic_phase(0.0, 1.0, -3.0)}
    case.configs = [config_from_polynomials([case.position_polynomials[(c, d)] for d in (0, 1)], case.phase_polynomials[c], 0) for c in (0, 1)]

    index = np.arange(model.SAMPLES)
    for config, direction in ((0, 0), (0, 1), (1, 0), (1, 1)):
        slow = 1800.0 * np.cos(2 * np.pi * 1.5 * index / model.SAMPLES + rng.uniform(0, 2 * np.pi))
        values = slow + rng.normal(0, 120.0, model.SAMPLES)
        samples = [int(v) for v in np.clip(np.round(values), -2048, 2047)]
        case.sweeps.append(Sweep(samples, direction, config))

    # No grid word may clip here, so that every accumulate shows in the bins.
    case.configs = [with_shift(case.configs[c], fitting_shift(case, c, 0)) for c in (0, 1)]
    return case


def commit_case():
    rng = np.random.default_rng(1003)
    case = Case("commit", [], [])
    case.position_polynomials = {
        (0, 0): rising(30.37, 1990.0, 0.06, 0.02, 0.03, 0.01),
        (0, 1): falling(2020.81, 1985.0, -0.05, 0.015, 0.02, -0.01),
        (1, 0): rising(-12.29, 2010.0, -0.08, 0.03, 0.045, -0.02),
        (1, 1): falling(2044.55, 2002.0, 0.1, -0.03, -0.05, 0.025),
    }
    case.phase_polynomials = {0: cubic_phase(0.3, 3.0, 1.5), 1: cubic_phase(0.85, -7.0, -3.5)}
    case.configs = [
        config_from_polynomials([case.position_polynomials[(c, d)] for d in (0, 1)], case.phase_polynomials[c], shift)
        for c, shift in ((0, 10), (1, 11))
    ]

    # Every register word differs, so a commit that misses any one of them changes the bins.
    assert all(a != b for a, b in zip(case.configs[0].registers(), case.configs[1].registers()))
    case.sweeps = [Sweep(realistic_sweep(rng, case, c, d), d, c) for c, d in ((0, 0), (0, 1), (1, 0), (1, 1))]
    return case


def zero_case():
    sustained = sustained_case()
    case = Case("zero", [sustained.configs[0]], [], sustained.position_polynomials, sustained.phase_polynomials)
    case.sweeps = [Sweep([0] * model.SAMPLES, direction, 0) for direction in (0, 1)]
    return case


def random_case():
    rng = np.random.default_rng(1005)
    case = Case("random", [], [])

    def random_polynomial(direction):
        start = rng.uniform(0, model.GRID_POINTS)
        span = rng.uniform(800.0, 2100.0) * (1 if direction == 0 else -1)
        shape = rng.uniform(-0.1, 0.1, 4)
        return over_samples(start + span * warp(*shape))

    def random_phase():
        return tuple(int(v) for v in rng.integers(0, model.PHASE_MODULUS, 4, dtype=np.uint64))

    def random_differences():
        return tuple(int(v) for v in rng.integers(0, model.CAL_MODULUS, 6, dtype=np.uint64))

    # Config 1 has random differences of every order, so its positions jump about the grid. Config 3
    # keeps every sample on one position, which piles all 1,024 samples onto four grid words. Shifts
    # above about 20 leave nothing of a realistic grid after the FFT's division by 2,048.
    for c in (0, 2):
        case.position_polynomials.update({(c, d): random_polynomial(d) for d in (0, 1)})
    pile = int(rng.integers(0, model.CAL_MODULUS, dtype=np.uint64))
    calibrations = {
        0: tuple(model.calibration_from_polynomial(case.position_polynomials[(0, d)]) for d in (0, 1)),
        1: (random_differences(), random_differences()),
        2: tuple(model.calibration_from_polynomial(case.position_polynomials[(2, d)]) for d in (0, 1)),
        3: ((pile, 0, 0, 0, 0, 0), (pile ^ (1 << 49), 0, 0, 0, 0, 0)),
    }
    shifts = {0: 0, 1: 9, 2: 16, 3: 15}
    case.configs = [model.Config(calibrations[c], random_phase(), shifts[c]) for c in range(4)]

    directions = rng.integers(0, 2, 4)
    for c in range(4):
        samples = [int(v) for v in rng.integers(-2048, 2048, model.SAMPLES)]
        case.sweeps.append(Sweep(samples, int(directions[c]), c))
    return case


def short_case():
    rng = np.random.default_rng(1006)
    sustained = sustained_case()
    case = Case("short", [sustained.configs[0]], [], sustained.position_polynomials, sustained.phase_polynomials)
    case.sweeps = [Sweep(realistic_sweep(rng, case, 0, d), d, 0) for d in (0, 1, 0)]
    return case


CASES = (sustained_case, forward_case, commit_case, zero_case, random_case, short_case)


# FILES
def process(case, sweep):
    config = case.configs[sweep.config]
    return model.process(sweep.samples, sweep.direction, config.calibration, config.phase, config.shift)


def case_files(case):
    files = {}
    for index, config in enumerate(case.configs):
        files[f"config{index}.hex"] = "".join(f"{word:08x}\n" for word in config.registers())
    files["sweeps.hex"] = "".join(f"{sample & 0xFFF:03x}\n" for sweep in case.sweeps for sample in sweep.samples)
    files["plan.hex"] = "".join(f"{sweep.direction | (sweep.config << 4):02x}\n" for sweep in case.sweeps)
    files["bins.hex"] = "".join(f"{word:08x}\n" for sweep in case.sweeps for word in process(case, sweep).words)
    return files


def read_case(directory):
    def words(name):
        return [int(line, 16) for line in (directory / name).read_text().split()]

    configs = []
    while (directory / f"config{len(configs)}.hex").exists():
        configs.append(model.Config.from_registers(words(f"config{len(configs)}.hex")))
    samples = [model.signed16(v << 4) >> 4 for v in words("sweeps.hex")]
    plan = words("plan.hex")
    sweeps = [Sweep(samples[i * model.SAMPLES:(i + 1) * model.SAMPLES], entry & 1, entry >> 4) for i, entry in enumerate(plan)]
    return Case(directory.name, configs, sweeps), words("bins.hex")


# COVERAGE REPORT
def count_saturation(function, *arguments):
    counts = Counter()
    plain = model.sat16

    def counting(x):
        if not -32768 <= x <= 32767:
            counts[sys._getframe(1).f_code.co_name] += 1
        return plain(x)

    model.sat16 = counting
    try:
        result = function(*arguments)
    finally:
        model.sat16 = plain
    return result, counts


def gridding_report(case, sweep):
    differences = case.configs[sweep.config].calibration[sweep.direction]
    indices = [model.grid_index(p)[0] for p in model.positions(differences)]
    steps = [(b - a) % model.GRID_POINTS for a, b in zip(indices, indices[1:])]
    same = sum(step == 0 for step in steps)
    adjacent = sum(step in (1, model.GRID_POINTS - 1) for step in steps)
    wraps = sum(abs(b - a) > model.GRID_POINTS // 2 for a, b in zip(indices, indices[1:]))

    exact = [0] * model.GRID_POINTS
    for sample, position in zip(sweep.samples, model.positions(differences)):
        index, fraction = model.grid_index(position)
        for j, p in enumerate(model.gridding_taps(index)):
            exact[p] += sample * model.KERNEL[fraction][j]
    overflow = sum(value != model.wrap32(value) for value in exact)
    return f"same {same} adjacent {adjacent} wrap {wraps} overflow {overflow}"


def report(case):
    for number, sweep in enumerate(case.sweeps):
        config = case.configs[sweep.config]
        ascan, saturation = count_saturation(process, case, sweep)
        sites = " ".join(f"{site} {count}" for site, count in sorted(saturation.items())) or "none"
        print(f"{case.name} sweep {number} dir {sweep.direction} config {sweep.config} shift {config.shift}: {gridding_report(case, sweep)} saturation {sites}")

        key = (sweep.config, sweep.direction)
        if key in case.position_polynomials:
            error = model.position_error(case.position_polynomials[key], config.calibration[sweep.direction])
            print(f"    position error {error:.5f}")

        references = []
        if not saturation and any(sweep.samples):
            references.append(("grid fft", model.grid_spectrum(ascan.grid, config.phase, config.shift)))
            if key in case.position_polynomials and sweep.config in case.phase_polynomials:
                nufft = model.reference_nufft(sweep.samples, case.position_polynomials[key], case.phase_polynomials[sweep.config], config.shift)
                references.append(("nufft", nufft))
        for label, spectrum in references:
            figures = model.compare_spectrum(ascan, spectrum)
            print(
                f"    {label}: peak {figures['peak']:.0f} bins >= 64 {figures['strong_bins']} "
                f"max |dX| {figures['max_spectrum_error']:.2f} max d|X| {figures['max_magnitude_error']:.2f} "
                f"log error max {figures['max_log_error']:.1f} rms {figures['rms_log_error']:.2f}"
            )


def main():
    parser = argparse.ArgumentParser(
        description="Write the bench vectors in tests/cases/. Every file there is generated by this script and "
        "carries no comment line, because $readmemh reads it. Run it again after any change to the model or to "
        "the cases, and use --check to compare the committed files with what it would write."
    )
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--report", action="store_true", help="print gridding, saturation and accuracy figures")
    parser.add_argument("--cases", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    mismatches = 0
    for build in CASES:
        case = build()
        directory = arguments.cases / case.name
        files = case_files(case)
        if arguments.check:
            for name, text in files.items():
                path = directory / name
                if not path.exists() or path.read_text() != text:
                    print(f"differs: {path}")
                    mismatches += 1
        else:
            directory.mkdir(parents=True, exist_ok=True)
            for stale in directory.glob("config*.hex"):
                stale.unlink()
            for name, text in files.items():
                (directory / name).write_text(text)
            print(f"wrote {directory} ({len(case.sweeps)} sweeps, {len(case.configs)} configs)")
        if arguments.report:
            report(case)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
