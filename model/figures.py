import argparse
import math
from collections import Counter
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import numpy as np

from . import datapath
from .engine import (CORRECTION_LIMIT, FOCAL_MAX, GEOMETRY_SCALE, PEDESTAL, REASON_NAMES, RESIDUAL_LIMIT,
                     ROOT_SCALE, SEED_TABLE, EngineOptions, exact_delays_from_roots, exact_delays_physical,
                     exact_roots, run_law)
from .law import APERTURE, pack
from .lawgen import SEED, accuracy_calibration, accuracy_set

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "model"

DELAY_BAR = 0.6
ROOT_BUDGET = 0.04
INTERPOLATION_BAR_DB = -40.0
OPERAND_18 = (-(1 << 17), (1 << 17) - 1)
OPERAND_36 = (1 << 36) - 1


# DELAY ACCURACY

@dataclass
class DelayStats:
    laws: int = 0
    accepted: int = 0
    rejects: Counter = field(default_factory=Counter)
    worst_delay: float = 0.0
    worst_delay_label: str = ""
    worst_root: float = 0.0
    worst_root_label: str = ""
    worst_quantization: float = 0.0
    worst_residual: int = 0
    largest_focal: int = 0
    seed_sources: Counter = field(default_factory=Counter)
    operands: dict = field(default_factory=dict)
    at_limit: Counter = field(default_factory=Counter)             # accepted laws with cal + trim at +-2,048


def delay_accuracy(laws, calibration=None, runner=run_law, options=None):
    """The delay error is taken on the delay words: word - pedestal - cal[e] - trim_i against the
    exact focal delay of aperture position i."""
    calibration = calibration or accuracy_calibration()
    stats = DelayStats()
    for generated in laws:
        result = runner(generated.law, calibration, options, generated.trims)
        stats.laws += 1
        for name, value in result.operand_max.items():
            stats.operands[name] = max(stats.operands.get(name, 0), value)
        if not result.accepted:
            for bit, name in REASON_NAMES.items():
                if result.reasons & bit:
                    stats.rejects[name] += 1
            continue
        stats.accepted += 1
        stats.seed_sources.update(result.seed_sources)
        stats.worst_residual = max(stats.worst_residual, max(result.residuals))
        stats.largest_focal = max(stats.largest_focal, max(result.focal))

        elements = [generated.first_element + i for i in range(APERTURE)]
        corrections = [calibration[e] + trim for e, trim in zip(elements, generated.trims)]
        for total in (CORRECTION_LIMIT, -CORRECTION_LIMIT):
            if total in corrections:
                stats.at_limit[total] += 1

        delivered = np.array([result.words[e % 32] - PEDESTAL - correction
                              for e, correction in zip(elements, corrections)])
        exact = exact_delays_physical(generated.pitch_mm, generated.velocity, generated.first_element,
                                      generated.xf_mm, generated.zf_mm, generated.mode)
        error = float(np.abs(delivered - exact).max())
        if error > stats.worst_delay:
            stats.worst_delay, stats.worst_delay_label = error, generated.label

        roots = exact_roots(result.squares)
        error = float(np.abs(np.asarray(result.roots) / ROOT_SCALE - roots).max())
        if error > stats.worst_root:
            stats.worst_root, stats.worst_root_label = error, generated.label

        quantized = exact_delays_from_roots(roots, generated.mode)
        stats.worst_quantization = max(stats.worst_quantization, float(np.abs(quantized - exact).max()))
    return stats


def check_delay_accuracy(stats, minimum_laws=10000):
    failures = []
    if stats.accepted < minimum_laws:
        failures.append(f"only {stats.accepted} accepted laws")
    if stats.worst_delay > DELAY_BAR:
        failures.append(f"delay error {stats.worst_delay:.4f} step ({stats.worst_delay_label})")
    if stats.worst_root > ROOT_BUDGET:
        failures.append(f"root error {stats.worst_root:.4f} step ({stats.worst_root_label})")
    return failures


def check_trim_limits(stats):
    failures = []
    for total in (CORRECTION_LIMIT, -CORRECTION_LIMIT):
        if stats.at_limit[total] == 0:
            failures.append(f"no accepted law with cal + trim = {total:+d}")
    if stats.rejects["correction range"] == 0:
        failures.append("no law rejected one step past the correction range")
    return failures


def write_accuracy_set(laws, directory=BUILD / "accuracy"):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "laws.hex", "w") as handle:
        for generated in laws:
            handle.write("".join(f"{word:04x}\n" for word in pack(generated.law)))
    with open(directory / "trims.hex", "w") as handle:
        for generated in laws:
            handle.write("".join(f"{trim & 0xFFFF:04x}\n" for trim in generated.trims))
    with open(directory / "laws.csv", "w") as handle:
        handle.write("label,pitch_mm,velocity_mm_per_us,first_element,xf_mm,zf_mm,mode\n")
        for g in laws:
            handle.write(f"{g.label},{g.pitch_mm!r},{g.velocity!r},{g.first_element},{g.xf_mm!r},"
                         f"{g.zf_mm!r},{g.mode}\n")


# RESIDUAL REJECTION

def corrupted_table(scale=1.6):
    return [min(round(v * scale), OPERAND_36) for v in SEED_TABLE]


def forced_residual(laws, options):
    """Laws rejected for the residual alone under forcing options, against the laws run."""
    rejected = 0
    for generated in laws:
        result = run_law(generated.law, [0] * 128, options)
        if result.reasons & 2:
            rejected += 1
    return rejected, len(laws)


# INTERPOLATION

def decibels(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else -math.inf


@dataclass
class Tones:
    frequencies: np.ndarray     # Hz
    amplitudes: np.ndarray
    phases: np.ndarray

    def at(self, position):
        position = np.asarray(position, dtype=float)[..., None]
        angle = 2 * math.pi * self.frequencies / 50e6 * position + self.phases
        return (self.amplitudes * np.sin(angle)).sum(axis=-1)


def test_signals(seed=SEED, count=6, peak=0.9 * 32767):
    rng = np.random.default_rng(seed + 10)
    signals = [Tones(np.array([5e6]), np.array([peak]), np.array([0.3]))]
    for _ in range(count):
        frequencies = np.concatenate(([5e6], rng.uniform(0.2e6, 5e6, 7)))
        amplitudes = rng.uniform(0.2, 1.0, 8)
        phases = rng.uniform(0, 2 * math.pi, 8)
        scale = peak / np.abs(Tones(frequencies, amplitudes, phases).at(np.arange(512))).max()
        signals.append(Tones(frequencies, amplitudes * scale, phases))
    return signals


def lagrange_weights(delay):
    weights = []
    for n in range(4):
        weight = 1.0
        for k in range(4):
            if k != n:
                weight *= (delay - k) / (n - k)
        weights.append(weight)
    return weights


def interpolation_error(signals, coefficients=datapath.farrow_coefficients):
    """Worst error power against signal power in dB over all fractions: bit-exact Z / 24, and ideal Lagrange."""
    n = np.arange(3, datapath.TEMPLATE_LEN)
    worst_exact, worst_ideal = -math.inf, -math.inf
    worst_mu = 0
    for signal in signals:
        template = np.round(signal.at(np.arange(datapath.TEMPLATE_LEN))).astype(np.int64)
        a, b, c, d = (template[n - lag] for lag in range(4))
        for mu in range(64):
            reference = signal.at(n - 1 - mu / 64)
            power = np.mean(reference ** 2)
            z = datapath.farrow(a, b, c, d, mu, coefficients=coefficients)
            ratio = decibels(np.mean((z / 24 - reference) ** 2) / power)
            if ratio > worst_exact:
                worst_exact, worst_mu = ratio, mu
            weights = lagrange_weights(1 + mu / 64)
            ideal = sum(w * signal.at(n - lag) for lag, w in enumerate(weights))
            worst_ideal = max(worst_ideal, decibels(np.mean((ideal - reference) ** 2) / power))
    return worst_exact, worst_ideal, worst_mu


def rounding_floor(gain, taps=datapath.UNITY_TAPS, amplitude=0.95 * 32767, frequency=1e6,
                   chain=datapath.gain_fir):
    """Worst over fractions of the error of out against the unrounded gain and FIR chain, in dB."""
    signal = Tones(np.array([frequency]), np.array([amplitude]), np.array([0.1]))
    template = np.round(signal.at(np.arange(datapath.TEMPLATE_LEN))).astype(np.int64)
    n = np.arange(8, datapath.TEMPLATE_LEN)
    worst = -math.inf
    for mu in range(64):
        a, b, c, d = (template[n - lag] for lag in range(4))
        z = datapath.farrow(a, b, c, d, mu)
        out = chain(z, gain, taps)[2:]
        ideal = (z / 8 * gain / 256 * taps[0])[2:] / (1 << 17)
        error = np.mean((out - ideal) ** 2) / np.mean(ideal ** 2)
        worst = max(worst, decibels(error))
    return worst


def full_scale_floor(gain):
    amplitude = 32767 * gain / 2048
    return -10 * math.log10(amplitude ** 2 / 2 * 12)


# OPERAND WIDTHS

def datapath_operand_bounds(farrow_shift=2):
    """Bit-exact extremes over worst-sign full-scale inputs and rigorous bounds, for every fraction."""
    corners = np.array([[v0, v1, v2, v3] for v0 in (-32768, 32767) for v1 in (-32768, 32767)
                        for v2 in (-32768, 32767) for v3 in (-32768, 32767)], dtype=np.int64)
    a, b, c, d = corners.T
    c0, c1, c2, c3 = datapath.farrow_coefficients(a, b, c, d)
    observed = {name: [0, 0] for name in ("K3", "K2", "K1", "Kg", "s")}
    bound = {name: [0, 0] for name in observed}

    def widen(table, name, low, high):
        table[name][0] = min(table[name][0], low)
        table[name][1] = max(table[name][1], high)

    for mu in range(64):
        k3 = c3 >> farrow_shift
        k2 = (16 * c2 + k3 * mu) >> 7
        k1 = (8 * c1 + k2 * mu) >> 7
        kg = (4 * c0 + k1 * mu) >> 3
        for name, value in (("K3", k3), ("K2", k2), ("K1", k1), ("Kg", kg)):
            widen(observed, name, int(value.min()), int(value.max()))
        widen(observed, "s", int(((kg * 255) >> 8).min()), int(((kg * 255) >> 8).max()))

        # Unfloored values are linear in the inputs, so their extremes are at the corners.
        # Each floor only lowers a value, by less than one unit of its result.
        x3 = [Fraction(int(v), 1 << farrow_shift) for v in c3]
        x2 = [(16 * int(u) + v * mu) / 128 for u, v in zip(c2, x3)]
        x1 = [(8 * int(u) + v * mu) / 128 for u, v in zip(c1, x2)]
        xg = [(4 * int(u) + v * mu) / 8 for u, v in zip(c0, x1)]
        drop3 = 1
        drop2 = Fraction(mu * drop3, 128) + 1
        drop1 = Fraction(mu * drop2, 128) + 1
        dropg = Fraction(mu * drop1, 8) + 1
        for name, values, drop in (("K3", x3, drop3), ("K2", x2, drop2), ("K1", x1, drop1), ("Kg", xg, dropg)):
            widen(bound, name, math.floor(min(values) - drop), math.floor(max(values)))
    low, high = bound["Kg"]
    widen(bound, "s", math.floor(low * 255 / 256) - 1, math.floor(high * 255 / 256))
    return observed, bound


def check_datapath_operands(bound):
    low, high = OPERAND_18
    return [f"{name} spans {lo} to {hi}" for name, (lo, hi) in bound.items() if lo < low or hi > high]


def check_engine_operands(operands):
    return [f"{name} reaches {value:#x}" for name, value in operands.items()
            if name != "S" and value > OPERAND_36]


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=None, help="random laws in the accuracy set")
    arguments = parser.parse_args()

    laws = accuracy_set() if arguments.count is None else accuracy_set(count=arguments.count)
    write_accuracy_set(laws)
    stats = delay_accuracy(laws)
    print(f"laws {stats.laws}, accepted {stats.accepted}, rejected {dict(stats.rejects)}")
    print(f"worst |delay error| {stats.worst_delay:.4f} step (bar {DELAY_BAR}), {stats.worst_delay_label}")
    print(f"worst |root error| {stats.worst_root:.5f} step (budget {ROOT_BUDGET}), {stats.worst_root_label}")
    print(f"worst geometry quantization {stats.worst_quantization:.5f} step")
    print(f"worst residual |U - 2^35| {stats.worst_residual} (limit {RESIDUAL_LIMIT})")
    print(f"largest focal part {stats.largest_focal} (limit {FOCAL_MAX})")
    print(f"seed sources {dict(stats.seed_sources)}")
    for name, value in sorted(stats.operands.items()):
        if name != "S":
            print(f"engine operand {name:12s} {value:#011x}  {math.log2(value):.3f} bits")
    print(f"accepted laws with cal + trim at +2048: {stats.at_limit[CORRECTION_LIMIT]}, "
          f"at -2048: {stats.at_limit[-CORRECTION_LIMIT]}")
    print("delay check", check_delay_accuracy(stats) or "passed")
    print("trim limit check", check_trim_limits(stats) or "passed")

    sample = laws[:2000]
    for label, options in (("seed table x1.6", EngineOptions(seed_table=corrupted_table())),
                           ("three passes", EngineOptions(passes=3)),
                           ("five passes", EngineOptions(passes=5))):
        rejected, total = forced_residual(sample, options)
        print(f"forced residual, {label}: {rejected} of {total} laws rejected")

    exact, ideal, mu = interpolation_error(test_signals())
    print(f"interpolation error, bit-exact Z/24 {exact:.2f} dB at mu {mu}, cubic Lagrange alone {ideal:.2f} dB "
          f"(bar {INTERPOLATION_BAR_DB} dB)")
    for gain in (128, 32, 2):
        print(f"gain {gain}: gain, FIR and 12-bit rounding {rounding_floor(gain):.2f} dB at 0.95 full scale, "
              f"full-scale sine floor {full_scale_floor(gain):.2f} dB")

    observed, bound = datapath_operand_bounds()
    for name in observed:
        print(f"datapath operand {name:3s} corners {observed[name][0]:8d} {observed[name][1]:8d}, "
              f"bound {bound[name][0]:8d} {bound[name][1]:8d}, "
              f"margin {OPERAND_18[1] - max(abs(bound[name][0]) - 1, bound[name][1])}")
    print("datapath operand check", check_datapath_operands(bound) or "passed")


if __name__ == "__main__":
    main()
