import math
from dataclasses import dataclass, field

import numpy as np

from .engine import CORRECTION_LIMIT, FOCAL_MAX, GEOMETRY_SCALE, STEP_US, exact_delays_physical, run_law
from .law import APERTURE, MAX_FIRST_ELEMENT, MODE_FOCUS, MODE_VIRTUAL_SOURCE, NUM_ELEMENTS, Law

SEED = 20240611
ACCURACY_LAWS = 11000

PITCH_MM = (0.3, 1.2)
VELOCITY = (1.48, 6.3)          # mm/us
DEPTH_MM = (2.0, 150.0)
ANGLE_DEG = (-70.0, 70.0)


@dataclass
class GeneratedLaw:
    label: str
    pitch_mm: float
    velocity: float
    first_element: int
    xf_mm: float
    zf_mm: float
    mode: int
    law: Law
    trims: list = field(default_factory=lambda: [0] * APERTURE)   # the event's trim entry


def units_per_mm(velocity):
    return GEOMETRY_SCALE / (velocity * STEP_US)


def make_law(label, pitch_mm, velocity, first_element, xf_mm, zf_mm, mode,
             rng=None, gains=None, slots=None, templates=None):
    scale = units_per_mm(velocity)
    law = Law(mode=mode, first_element=first_element,
              pitch=round(pitch_mm * scale), xf=round(xf_mm * scale), zf=round(zf_mm * scale))
    if rng is not None:
        law.slots = [int(v) for v in rng.integers(0, 4, APERTURE)]
        law.gains = [int(v) for v in rng.integers(0, 256, APERTURE)]
        law.templates = [int(v) for v in rng.integers(0, 256, 4)]
    if gains is not None:
        law.gains = list(gains)
    if slots is not None:
        law.slots = list(slots)
    if templates is not None:
        law.templates = list(templates)
    return GeneratedLaw(label, pitch_mm, velocity, first_element, xf_mm, zf_mm, mode, law)


def steered(label, pitch_mm, velocity, first_element, angle_deg, depth_mm, mode=MODE_FOCUS, **kwargs):
    centre = (first_element + (APERTURE - 1) / 2) * pitch_mm
    offset = depth_mm * math.tan(math.radians(angle_deg))
    if mode == MODE_FOCUS:
        return make_law(label, pitch_mm, velocity, first_element, centre + offset, depth_mm, mode, **kwargs)
    return make_law(label, pitch_mm, velocity, first_element, centre - offset, -depth_mm, mode, **kwargs)


def hann_gains():
    return [max(1, round(255 * math.sin(math.pi * (i + 0.5) / APERTURE) ** 2)) for i in range(APERTURE)]


def review_laws(rng):
    laws = []

    # DR-1 pitch quantization at 45 degrees
    for pitch_mm, velocity in ((0.6, 3.24), (1.0, 5.92)):
        for first_element in (0, 48, MAX_FIRST_ELEMENT):
            for depth_mm in (10.0, 40.0, 100.0):
                for angle in (45.0, -45.0):
                    laws.append(steered(f"DR-1 {pitch_mm} mm {velocity} mm/us {angle:+.0f} deg e0={first_element} "
                                        f"depth {depth_mm} mm", pitch_mm, velocity, first_element, angle,
                                        depth_mm, rng=rng))

    # DR-3 focus and virtual source one pitch from an element inside the aperture
    for pitch_mm, velocity in ((0.6, 3.24), (1.0, 5.92), (0.3, 1.48), (1.2, 6.3), (0.5, 2.33)):
        for first_element in (0, 40, MAX_FIRST_ELEMENT):
            for position in (1, 8, 15, 30):
                x = (first_element + position) * pitch_mm
                laws.append(make_law(f"DR-3 focus one pitch in front of position {position}, e0={first_element}, "
                                     f"{pitch_mm} mm {velocity} mm/us", pitch_mm, velocity, first_element,
                                     x, pitch_mm, MODE_FOCUS, rng=rng))
                laws.append(make_law(f"DR-3 virtual source one pitch behind position {position}, "
                                     f"e0={first_element}, {pitch_mm} mm {velocity} mm/us", pitch_mm, velocity,
                                     first_element, x, -pitch_mm, MODE_VIRTUAL_SOURCE, rng=rng))

    # DR-10 geometry, the largest focal part that is accepted
    for first_element in (0, MAX_FIRST_ELEMENT):
        laws.append(largest_delay_law(first_element, rng=rng))

    # Probe ends and far steering
    for first_element in (0, MAX_FIRST_ELEMENT):
        for angle in (-70.0, -60.0, 0.0, 60.0, 70.0):
            for depth_mm in (2.0, 20.0, 60.0):
                for pitch_mm, velocity in ((0.3, 1.48), (1.2, 1.48), (0.6, 3.24), (1.2, 6.3)):
                    laws.append(steered(f"end e0={first_element} {angle:+.0f} deg depth {depth_mm} mm "
                                        f"{pitch_mm} mm {velocity} mm/us", pitch_mm, velocity, first_element,
                                        angle, depth_mm, rng=rng))
    return laws


def largest_delay_law(first_element, label=None, **kwargs):
    """Focus in front of the last aperture element with the focal part of that element exactly 81,919."""
    pitch_mm, velocity = 1.25, 1.48
    scale = units_per_mm(velocity)
    x = (first_element + APERTURE - 1) * pitch_mm

    def largest(zf_units):
        law = Law(first_element=first_element, pitch=round(pitch_mm * scale), xf=round(x * scale), zf=zf_units)
        return max(run_law(law, [0] * 128).focal)

    low, high = 1, round(20 * scale)
    while high - low > 1:
        middle = (low + high) // 2
        if largest(middle) > FOCAL_MAX:
            low = middle
        else:
            high = middle
    if largest(high) != FOCAL_MAX:
        raise RuntimeError("no geometry gives a focal part of exactly 81,919")
    label = label or f"DR-10 largest focal part, e0={first_element}"
    return make_law(label, pitch_mm, velocity, first_element, x, high / scale, MODE_FOCUS, **kwargs)


def random_laws(rng, count):
    laws = []
    for k in range(count):
        pitch_mm = rng.uniform(*PITCH_MM)
        velocity = rng.uniform(*VELOCITY)
        first_element = int(rng.integers(0, MAX_FIRST_ELEMENT + 1))
        angle = rng.uniform(*ANGLE_DEG)
        depth_mm = rng.uniform(*DEPTH_MM)
        mode = MODE_VIRTUAL_SOURCE if rng.random() < 0.2 else MODE_FOCUS
        laws.append(steered(f"random {k}", pitch_mm, velocity, first_element, angle, depth_mm, mode, rng=rng))
    return laws


# TRIMS

TRIM_SPREAD = 400               # steps either way for an ordinary trim
CALIBRATION_SPREAD = 300


def accuracy_calibration(seed=SEED):
    rng = np.random.default_rng(seed + 20)
    return [int(v) for v in rng.integers(-CALIBRATION_SPREAD, CALIBRATION_SPREAD + 1, NUM_ELEMENTS)]


def extreme_positions(generated):
    """Aperture positions of the largest and the smallest exact focal delay."""
    exact = exact_delays_physical(generated.pitch_mm, generated.velocity, generated.first_element,
                                  generated.xf_mm, generated.zf_mm, generated.mode)
    return int(np.argmax(exact)), int(np.argmin(exact))


def limit_trims(generated, calibration, rng, largest_total, smallest_total):
    """Ordinary trims, with cal + trim set to the given totals at the positions of the largest and
    the smallest delay (None leaves a position ordinary)."""
    trims = [int(v) for v in rng.integers(-TRIM_SPREAD, TRIM_SPREAD + 1, APERTURE)]
    for position, total in zip(extreme_positions(generated), (largest_total, smallest_total)):
        if total is not None:
            trims[position] = total - calibration[generated.first_element + position]
    return trims


# Every fifth law takes a correction of exactly +2,048 and -2,048 at its two extreme positions,
# in turn one way round and the other. One law in fifty goes one step past the limit.
LIMIT_TOTALS = {
    0: (CORRECTION_LIMIT, -CORRECTION_LIMIT),
    1: (-CORRECTION_LIMIT, CORRECTION_LIMIT),
}
BEYOND_TOTALS = {
    2: (CORRECTION_LIMIT + 1, None),
    3: (None, -CORRECTION_LIMIT - 1),
}


def assign_trims(laws, calibration, seed=SEED):
    rng = np.random.default_rng(seed + 21)
    for k, generated in enumerate(laws):
        totals = BEYOND_TOTALS.get(k % 50) or LIMIT_TOTALS.get(k % 5) or (None, None)
        generated.trims = limit_trims(generated, calibration, rng, *totals)
    return laws


def accuracy_set(seed=SEED, count=ACCURACY_LAWS):
    rng = np.random.default_rng(seed)
    laws = review_laws(rng) + random_laws(rng, count)
    return assign_trims(laws, accuracy_calibration(seed), seed)
