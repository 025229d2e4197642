import argparse
from pathlib import Path

import numpy as np

from . import datapath, gen_cases, link, trims
from .engine import CORRECTION_LIMIT, run_law
from .law import APERTURE, MODE_VIRTUAL_SOURCE, NUM_ELEMENTS, pack
from .lawgen import SEED, largest_delay_law, make_law, steered

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "build" / "tb" / "cases" / "top_trim"

LAW_BASE = 0x040000
TEMPLATE_BASE = 0x100000
TRIM_BASE = 0x180000
MUX_SETTLE = 150
TAPS = gen_cases.fir_taps([1.15, -0.2, 0.05])
EVENTS = 32                     # the checker's event numbers

# Trim states of a window. Sets 0 and 1 are loaded before the run (version a) and
# written again by the host while the sequence runs (version b).
OFF, SET0_A, SET1_A, SET0_B, SET1_B = range(5)
STATES = 5
STATE_NAMES = ("trim disabled", "set 0 a", "set 1 a", "set 0 b", "set 1 b")
STATE_SET = {SET0_A: 0, SET1_A: 1, SET0_B: 0, SET1_B: 1}

# (entry, state) -> {"far" or "near": cal + trim}. Every other position draws a trim well
# inside the range.
LIMITS = {
    (0, SET0_A): {"far": -CORRECTION_LIMIT, "near": CORRECTION_LIMIT},
    (0, SET1_A): {"far": CORRECTION_LIMIT, "near": -CORRECTION_LIMIT},
    (1, SET0_A): {"far": CORRECTION_LIMIT, "near": -CORRECTION_LIMIT},
    (1, SET1_A): {"far": -CORRECTION_LIMIT - 1},
    (2, SET0_A): {"near": CORRECTION_LIMIT + 1},
    (2, SET1_A): {"far": -CORRECTION_LIMIT, "near": CORRECTION_LIMIT},
    (3, SET1_B): {"near": -CORRECTION_LIMIT - 1, "far": CORRECTION_LIMIT + 1},
}


def hex_rows(rows):
    return "".join(gen_cases.hex_line(value, bits) + "\n" for value, bits in rows)


def trim_sequence(rng):
    """(law number, GeneratedLaw) per sequence entry. Every gain is non-zero, so that
    every channel shows its delay."""
    def gains():
        return [int(v) for v in rng.integers(48, 256, APERTURE)]

    def slots():
        return [int(v) for v in rng.integers(0, 4, APERTURE)]

    largest = largest_delay_law(0, label="largest delay, e0=0", rng=rng, templates=[0, 1, 2, 3])
    largest.law.gains, largest.law.slots = gains(), slots()
    virtual = make_law("virtual source 4 mm behind position 11, e0=96", 0.6, 3.24, 96, (96 + 11) * 0.6, -4.0,
                       MODE_VIRTUAL_SOURCE, gains=gains(), slots=slots(), templates=[200, 3, 7, 1])
    steered_near = steered("steered focus -40 deg, e0=48", 0.5, 5.92, 48, -40.0, 12.0, gains=gains(),
                           slots=slots(), templates=[2, 0, 200, 1])
    steered_far = steered("steered focus 25 deg, e0=20", 1.0, 5.92, 20, 25.0, 60.0, gains=gains(),
                          slots=slots(), templates=[3, 2, 1, 0])
    return [(5, largest), (9, virtual), (12, steered_near), (30, steered_far)]


def far_near(law, calibration):
    """Aperture positions farthest from and nearest to the focal point or virtual source."""
    roots = run_law(law, calibration).roots
    return int(np.argmax(roots)), int(np.argmin(roots))


def trim_sets(rng, sequence, calibration):
    """sets[state][entry] is the list of 32 trims, zeros for OFF."""
    states = [[[0] * APERTURE for _ in sequence]]
    for state in range(1, STATES):
        per_entry = []
        for entry, (_, generated) in enumerate(sequence):
            law = generated.law
            far, near = far_near(law, calibration)
            values = [int(v) for v in rng.integers(-1500, 1501, APERTURE)]
            for name, total in LIMITS.get((entry, state), {}).items():
                position = far if name == "far" else near
                values[position] = total - calibration[law.first_element + position]
            per_entry.append(values)
        states.append(per_entry)
    return states


def evaluate(law, calibration, entry_trims, state):
    return run_law(law, calibration, trims=None if state == OFF else entry_trims)


def window(law, result, templates):
    outputs = np.zeros((datapath.WINDOW, APERTURE), dtype=np.int64)
    if result.accepted:
        for c in range(APERTURE):
            template = templates[law.templates[result.slots[c]]]
            outputs[:, c] = datapath.channel(template, result.words[c], result.gains[c], TAPS)
    return outputs


def write_cases(directory):
    rng = np.random.default_rng(SEED + 20)
    calibration = [int(v) for v in rng.integers(-200, 201, NUM_ELEMENTS)]
    sequence = trim_sequence(rng)
    templates = gen_cases.top_templates(np.random.default_rng(SEED + 21))
    sets = trim_sets(rng, sequence, calibration)

    # WINDOWS
    results, outputs = {}, {}
    for entry, (_, generated) in enumerate(sequence):
        for state in range(STATES):
            result = evaluate(generated.law, calibration, sets[state][entry], state)
            results[entry, state] = result
            outputs[entry, state] = window(generated.law, result, templates)

    # Every rejection is planned, and two accepted states of one entry differ on every channel.
    for (entry, state), result in results.items():
        planned = any(abs(total) > CORRECTION_LIMIT for total in LIMITS.get((entry, state), {}).values())
        if result.accepted == planned:
            raise SystemExit(f"entry {entry} {STATE_NAMES[state]}: accepted {result.accepted}, planned otherwise")
    for entry in range(len(sequence)):
        accepted = [s for s in range(STATES) if results[entry, s].accepted]
        for index, first in enumerate(accepted):
            for second in accepted[index + 1:]:
                same = [c for c in range(APERTURE)
                        if np.array_equal(outputs[entry, first][:, c], outputs[entry, second][:, c])]
                if same:
                    raise SystemExit(f"entry {entry}: {STATE_NAMES[first]} and {STATE_NAMES[second]} "
                                     f"agree on channels {same}")
    for (entry, state), limits in LIMITS.items():
        law = sequence[entry][1].law
        far, near = far_near(law, calibration)
        for name, total in limits.items():
            position = far if name == "far" else near
            if calibration[law.first_element + position] + sets[state][entry][position] != total:
                raise SystemExit(f"entry {entry} {STATE_NAMES[state]}: {name} sum differs from {total}")

    window_rows = []
    for entry in range(len(sequence)):
        for state in range(STATES):
            window_rows.append((int(not results[entry, state].accepted), 8))
            for row in outputs[entry, state]:
                window_rows.append((sum((int(v) & 0xFFF) << (12 * c) for c, v in enumerate(row)), 384))

    # CONTROL PAYLOADS, for every event number and entry, with the law's select or, rejected, none
    payload_rows = []
    for k in range(EVENTS):
        for entry, (number, _) in enumerate(sequence):
            select = results[entry, OFF].select
            for selects in (select, [0] * APERTURE):
                for connector in range(link.CONNECTORS):
                    part = selects[8 * connector:8 * connector + 8]
                    payload_rows.append((link.control_payload(part, k, number, entry, connector), 96))

    # CONFIGURATION
    registers = [
        (gen_cases.REG_LAW_BASE, LAW_BASE),
        (gen_cases.REG_TEMPLATE_BASE, TEMPLATE_BASE),
        (gen_cases.REG_SEQ_LENGTH, len(sequence)),
        (gen_cases.REG_MUX_SETTLE, MUX_SETTLE),
    ]
    registers += list(zip(gen_cases.REG_FIR_TAP, TAPS))
    registers += [(gen_cases.REG_SEQ_TABLE + 4 * i, number) for i, (number, _) in enumerate(sequence)]
    registers += [(gen_cases.REG_CAL_TABLE + 4 * e, value) for e, value in enumerate(calibration)]

    def trim_words(state):
        return trims.image(TRIM_BASE, {STATE_SET[state]: sets[state]})

    # Law records keep words 32 to 63 at zero.
    sdram = []
    for number in sorted(templates):
        sdram += [(TEMPLATE_BASE + 512 * number + n, int(v)) for n, v in enumerate(templates[number])]
    for number, generated in sequence:
        sdram += [(LAW_BASE + 64 * number + n, word) for n, word in enumerate(pack(generated.law))]
    sdram += trim_words(SET0_A) + trim_words(SET1_A)

    def sdram_rows(words):
        return [((address << 16) | (data & 0xFFFF), 40) for address, data in words]

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "registers.hex").write_text(hex_rows([((address << 32) | (data & 0xFFFFFFFF), 48)
                                                       for address, data in registers]))
    (directory / "sdram.hex").write_text(hex_rows(sdram_rows(sdram)))
    (directory / "set0_b.hex").write_text(hex_rows(sdram_rows(trim_words(SET0_B))))
    (directory / "set1_b.hex").write_text(hex_rows(sdram_rows(trim_words(SET1_B))))
    (directory / "windows.hex").write_text(hex_rows(window_rows))
    (directory / "payloads.hex").write_text(hex_rows(payload_rows))
    labels = []
    for entry, (number, generated) in enumerate(sequence):
        law = generated.law
        far, near = far_near(law, calibration)
        labels.append(f"entry {entry}: law {number}: {generated.label}, farthest position {far} "
                      f"(element {law.first_element + far}), nearest position {near} "
                      f"(element {law.first_element + near})\n")
        for state in range(STATES):
            result = results[entry, state]
            words = [result.words[(law.first_element + p) % 32] for p in (far, near)]
            verdict = (f"words {words[0]} and {words[1]}" if result.accepted
                       else "rejected (correction range)")
            labels.append(f"  {STATE_NAMES[state]}: cal + trim {result.corrections[far]} farthest, "
                          f"{result.corrections[near]} nearest, {verdict}\n")
    (directory / "labels.txt").write_text("".join(labels))
    # meta.hex goes last, because make takes it as the mark of a complete set
    (directory / "meta.hex").write_text(hex_rows([(len(registers), 32), (len(sdram), 32), (len(sequence), 32),
                                                  (STATES, 32), (EVENTS, 32), (len(trim_words(SET0_B)), 32)]))
    return sequence, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()
    sequence, results = write_cases(arguments.output)
    rejected = sum(not result.accepted for result in results.values())
    print(f"{len(sequence)} entries, {STATES} trim states, {rejected} rejected windows, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
