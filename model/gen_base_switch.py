import argparse
from pathlib import Path

import numpy as np

from . import gen_cases
from .law import APERTURE, pack
from .lawgen import SEED, hann_gains, steered

OUTPUT = gen_cases.ROOT / "build" / "tb" / "cases" / "top_base_switch"

# One sequence entry plays four template numbers, one per slot, and channel c uses slot c mod 4,
# so every connector carries all four. The same numbers hold other templates at the second base.
LAW_NUMBER = 9
TEMPLATE_NUMBERS = (5, 70, 141, 255)
FIRST_BASE = 0x100000
SECOND_BASE = 0x140000
EVENTS = 4
CONNECTOR_CHANNELS = 8


def templates(rng):
    first = {
        TEMPLATE_NUMBERS[0]: gen_cases.tone_burst(5e6, 4, 30000),
        TEMPLATE_NUMBERS[1]: gen_cases.tone_burst(2.25e6, 3, 32767),
        TEMPLATE_NUMBERS[2]: gen_cases.band_limited(rng, 32000),
        TEMPLATE_NUMBERS[3]: gen_cases.tone_burst(3.5e6, 5, -25000, start=0),
    }
    second = {
        TEMPLATE_NUMBERS[0]: gen_cases.tone_burst(3e6, 3, -28000, start=20),
        TEMPLATE_NUMBERS[1]: gen_cases.band_limited(rng, 30000),
        TEMPLATE_NUMBERS[2]: gen_cases.tone_burst(4.5e6, 4, 31000, start=8),
        TEMPLATE_NUMBERS[3]: gen_cases.tone_burst(1.5e6, 2, 29000, start=60),
    }
    return first, second


def event_rows(sequence, template_set, calibration, k):
    silent, payloads, outputs = gen_cases.top_event(sequence, template_set, calibration, k)
    if silent:
        raise SystemExit(f"event {k} is silent")
    rows = [(0, 8)] + [(payload, 96) for payload in payloads]
    for row in outputs:
        rows.append((sum((int(v) & 0xFFF) << (12 * c) for c, v in enumerate(row)), 384))
    return rows, outputs


def unmixed_slots(first_outputs, second_outputs, slots):
    """(connector, slot) pairs whose channels show the same window at both bases."""
    pairs = []
    for connector in range(4):
        for slot in range(4):
            channels = [c for c in range(CONNECTOR_CHANNELS * connector, CONNECTOR_CHANNELS * (connector + 1))
                        if slots[c] == slot]
            if all(np.array_equal(first_outputs[:, c], second_outputs[:, c]) for c in channels):
                pairs.append((connector, slot))
    return pairs


def write_base_switch(directory):
    rng = np.random.default_rng(SEED + 7)
    calibration = gen_cases.top_calibration(rng)
    slots = [c % 4 for c in range(APERTURE)]
    law = steered("steered focus 20 deg", 0.6, 3.24, 40, 20.0, 30.0, gains=hann_gains(), slots=slots,
                  templates=TEMPLATE_NUMBERS)
    sequence = [(LAW_NUMBER, law)]
    first, second = templates(rng)

    # A window that mixes the bases must differ from both on every connector
    _, first_outputs = event_rows(sequence, first, calibration, 0)
    _, second_outputs = event_rows(sequence, second, calibration, 0)
    unmixed = unmixed_slots(first_outputs, second_outputs, slots)
    if unmixed:
        raise SystemExit(f"(connector, slot) alike at both bases: {unmixed}")

    registers = [
        (gen_cases.REG_LAW_BASE, gen_cases.TOP_LAW_BASE),
        (gen_cases.REG_TEMPLATE_BASE, FIRST_BASE),
        (gen_cases.REG_SEQ_LENGTH, len(sequence)),
        (gen_cases.REG_MUX_SETTLE, gen_cases.TOP_MUX_SETTLE),
    ]
    registers += [(address, tap) for address, tap in zip(gen_cases.REG_FIR_TAP, gen_cases.TOP_TAPS)]
    registers += [(gen_cases.REG_SEQ_TABLE, LAW_NUMBER)]
    registers += [(gen_cases.REG_CAL_TABLE + 4 * e, value) for e, value in enumerate(calibration)]

    sdram = []
    for base, template_set in ((FIRST_BASE, first), (SECOND_BASE, second)):
        for number in TEMPLATE_NUMBERS:
            sdram += [(base + 512 * number + n, int(v)) for n, v in enumerate(template_set[number])]
    sdram += [(gen_cases.TOP_LAW_BASE + 64 * LAW_NUMBER + n, word) for n, word in enumerate(pack(law.law))]

    first_rows, second_rows = [], []
    for k in range(EVENTS):
        first_rows += event_rows(sequence, first, calibration, k)[0]
        second_rows += event_rows(sequence, second, calibration, k)[0]

    directory.mkdir(parents=True, exist_ok=True)
    gen_cases.write_hex(directory / "meta.hex", [(len(registers), 32), (len(sdram), 32), (EVENTS, 32),
                                                 (FIRST_BASE, 32), (SECOND_BASE, 32)])
    gen_cases.write_hex(directory / "registers.hex", [((address << 32) | (data & 0xFFFFFFFF), 48)
                                                      for address, data in registers])
    gen_cases.write_hex(directory / "sdram.hex", [((address << 16) | (data & 0xFFFF), 40) for address, data in sdram])
    gen_cases.write_hex(directory / "events.hex", first_rows)
    gen_cases.write_hex(directory / "events_second.hex", second_rows)
    (directory / "labels.txt").write_text(
        f"entry 0: law {LAW_NUMBER}: {law.label}, templates {', '.join(str(n) for n in TEMPLATE_NUMBERS)}\n"
        f"events.hex: templates at {FIRST_BASE:06x}, events_second.hex: templates at {SECOND_BASE:06x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()
    write_base_switch(arguments.output)
    print(f"{EVENTS} events at each of two template bases, written to {arguments.output}")


if __name__ == "__main__":
    main()
