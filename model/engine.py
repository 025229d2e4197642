import math
from dataclasses import dataclass, field

import numpy as np

from .law import APERTURE, MAX_FIRST_ELEMENT, MODE_FOCUS

STEP_US = 0.02 / 64            # one delay step, 0.3125 ns
GEOMETRY_SCALE = 1 << 14       # geometry units per step
ROOT_SCALE = 1 << 8            # root units per step

PEDESTAL = 2048
FOCAL_MAX = 81919
CORRECTION_LIMIT = 2048
RESIDUAL_LIMIT = 4096

ONE = 1 << 35
Y_MAX = (1 << 36) - 1

REJECT_GEOMETRY = 1
REJECT_RESIDUAL = 2
REJECT_FOCAL = 4
REJECT_CORRECTION = 8
REASON_NAMES = {REJECT_GEOMETRY: "geometry", REJECT_RESIDUAL: "residual",
                REJECT_FOCAL: "focal range", REJECT_CORRECTION: "correction range"}


def seed_entry(index):
    # round(2^35 / sqrt((j + 0.5) / 16)) = round(sqrt(2^75 / (2j + 1))), done in integers
    return (math.isqrt((1 << 77) // (2 * index + 1)) + 1) >> 1


SEED_TABLE = [0] * 16 + [seed_entry(j) for j in range(16, 64)]


@dataclass
class EngineOptions:
    residual_limit: int = RESIDUAL_LIMIT
    passes: int = 6                    # pass 1 seed, Newton passes, last pass residual and root
    seed_table: list = None
    skip_seed_check: bool = False


@dataclass
class LawResult:
    reasons: int = 0
    select: list = field(default_factory=lambda: [0] * APERTURE)     # per channel
    words: list = field(default_factory=lambda: [0] * APERTURE)      # per channel
    gains: list = field(default_factory=lambda: [0] * APERTURE)      # per channel
    slots: list = field(default_factory=lambda: [0] * APERTURE)      # per channel
    squares: list = field(default_factory=list)                      # per aperture position
    exponents: list = field(default_factory=list)
    roots: list = field(default_factory=list)
    residuals: list = field(default_factory=list)
    seed_sources: list = field(default_factory=list)                 # table, refused or candidate
    focal: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    operand_max: dict = field(default_factory=dict)

    @property
    def accepted(self):
        return self.reasons == 0


def _note(operands, name, value):
    if value > operands.get(name, -1):
        operands[name] = value


def _product(operands, name, left, right):
    _note(operands, name + ".left", left)
    _note(operands, name + ".right", right)
    return left * right


def normalize(square):
    exponent = (square.bit_length() - 1) // 2
    if 2 * exponent <= 34:
        return exponent, square << (34 - 2 * exponent)
    return exponent, square >> (2 * exponent - 34)


def newton_terms(operands, mantissa, y):
    t = _product(operands, "Y*Y", y, y) >> 35
    u = _product(operands, "m*T", mantissa, t) >> 34
    return t, u


def newton_finish(operands, y, u):
    h = 0 if u >= 3 * ONE else (3 * ONE - u) >> 1
    return min(_product(operands, "Y*H", y, h) >> 35, Y_MAX)


def geometry(law):
    """Squared distances by second differences, or None when the geometry check fails."""
    p, xf, zf = law.pitch, law.xf, law.zf
    if law.first_element > MAX_FIRST_ELEMENT:
        return None
    if zf == 0 or abs(zf) >= 1 << 32:
        return None
    dx = [(law.first_element + i) * p - xf for i in range(APERTURE)]
    if any(abs(d) >= 1 << 32 for d in dx):
        return None

    squares = []
    square = dx[0] * dx[0] + zf * zf
    difference = 2 * p * dx[0] + p * p
    for _ in range(APERTURE):
        squares.append(square)
        square += difference
        difference += 2 * p * p
    return squares


def run_law(law, calibration, options=None, trims=None):
    """trims: per aperture position, from the event's trim set; None plays zero trims."""
    options = options or EngineOptions()
    table = options.seed_table or SEED_TABLE
    result = LawResult()
    operands = result.operand_max

    # GEOMETRY
    squares = geometry(law)
    if squares is None:
        result.reasons = REJECT_GEOMETRY
        return result
    result.squares = squares

    # ROOTS
    final_y = [None] * APERTURE
    exponents = []
    roots = []
    for i, square in enumerate(squares):
        exponent, mantissa = normalize(square)
        exponents.append(exponent)
        _note(operands, "S", square)

        candidate = None
        if i >= 4 and exponents[i - 4] == exponent:
            candidate = final_y[i - 4]

        source = "table"
        if candidate is not None:
            _, u = newton_terms(operands, mantissa, candidate)
            if options.skip_seed_check or 1 << 34 <= u < 3 << 34:
                y = newton_finish(operands, candidate, u)
                source = "candidate"
            else:
                source = "refused"
        if source != "candidate":
            y = table[mantissa >> 30]
        result.seed_sources.append(source)

        for _ in range(options.passes - 2):
            _, u = newton_terms(operands, mantissa, y)
            y = newton_finish(operands, y, u)

        _, u = newton_terms(operands, mantissa, y)
        residual = abs(u - ONE)
        result.residuals.append(residual)
        if residual > options.residual_limit:
            result.reasons |= REJECT_RESIDUAL
        final_y[i] = y
        roots.append(_product(operands, "m*Y5", mantissa, y) >> (75 - exponent))
    result.exponents = exponents
    result.roots = roots

    # DELAYS
    if law.mode == MODE_FOCUS:
        reference = max(roots)
        delays = [reference - root for root in roots]
    else:
        reference = min(roots)
        delays = [root - reference for root in roots]
    result.focal = [(delay + 128) >> 8 for delay in delays]
    if any(focal > FOCAL_MAX for focal in result.focal):
        result.reasons |= REJECT_FOCAL

    trims = [0] * APERTURE if trims is None else list(trims)
    if len(trims) != APERTURE:
        raise ValueError("a trim entry is 32 words")
    elements = [law.first_element + i for i in range(APERTURE)]
    result.corrections = [calibration[e] + trim for e, trim in zip(elements, trims)]
    if any(abs(c) > CORRECTION_LIMIT for c in result.corrections):
        result.reasons |= REJECT_CORRECTION

    if result.reasons:
        return result

    # CHANNELS
    for i, e in enumerate(elements):
        channel = e % 32
        result.select[channel] = e // 32
        result.words[channel] = result.focal[i] + PEDESTAL + result.corrections[i]
        result.gains[channel] = law.gains[i]
        result.slots[channel] = law.slots[i]
    return result


def run_laws(laws, calibration, options=None, trims=None):
    trims = trims or [None] * len(laws)
    return [run_law(law, calibration, options, entry) for law, entry in zip(laws, trims)]


def exact_roots(squares):
    """Roots of the integer geometry in steps, to about 2^-30 step."""
    return np.array([math.isqrt(s << 32) for s in squares], dtype=float) / (1 << 16) / GEOMETRY_SCALE


def exact_delays_from_roots(roots, mode):
    roots = np.asarray(roots, dtype=float)
    return roots.max() - roots if mode == MODE_FOCUS else roots - roots.min()


def exact_delays_physical(pitch_mm, velocity, first_element, xf_mm, zf_mm, mode):
    """Focal delays in steps from the physical geometry, element positions exact."""
    x = (first_element + np.arange(APERTURE)) * pitch_mm
    distance_us = np.hypot(x - xf_mm, zf_mm) / velocity
    return exact_delays_from_roots(distance_us / STEP_US, mode)
