import shutil
import subprocess
import sys

import numpy as np
import pytest

from model import datapath, trims
from model.engine import run_law
from model.law import unpack

from conftest import ROOT


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@pytest.fixture(scope="module")
def trimmed(build_dir):
    output = build_dir / "full_rate_trims"
    shutil.rmtree(output, ignore_errors=True)
    subprocess.run([sys.executable, "-m", "model.gen_full_rate", "--trims", "--events", "1026", "--first", "2",
                    "--every", "100000", "--output", str(output)], cwd=ROOT, check=True)
    return output


def replay_failures(directory):
    """Compared windows recomputed from registers.hex, sdram.hex and passes.hex alone."""
    meta = read_hex(directory / "meta.hex")
    registers = {}
    for line in read_hex(directory / "registers.hex"):
        registers[line >> 32] = line & 0xFFFFFFFF
    memory = {line >> 16: line & 0xFFFF for line in read_hex(directory / "sdram.hex")}
    controls = read_hex(directory / "passes.hex")

    length = registers[0x10]
    law_base, template_base, trim_base = registers[0x14], registers[0x18], registers[0x68]
    taps = [signed(registers[0x20 + 4 * k], 18) for k in range(3)]
    calibration = [signed(registers[0x2000 + 4 * e], 16) for e in range(128)]
    sequence = [registers[0x1000 + 4 * i] & 0xFFF for i in range(length)]

    failures = []
    if len(meta) != 5 or meta[4] != len(controls) or registers[0x6C] != controls[0]:
        failures.append("meta.hex, passes.hex and TRIM_CONTROL disagree")
    lines = (directory / "windows.hex").read_text().splitlines()
    for block in range(meta[3]):
        chunk = lines[block * 1876:(block + 1) * 1876]
        k = int(chunk[0], 16)
        entry = k % length
        control = controls[k // length]
        entry_trims = ([0] * 32 if not control & trims.CONTROL_ENABLE
                       else trims.read_entry(memory, trim_base, control & trims.CONTROL_SET, entry))
        law = unpack([memory[law_base + 64 * sequence[entry] + n] for n in range(64)])
        result = run_law(law, calibration, trims=entry_trims)
        outputs = np.array([[signed(int(line, 16) >> (12 * c), 12) for c in range(32)] for line in chunk[1:]])
        for c in range(32):
            template = [signed(memory[template_base + 512 * law.templates[result.slots[c]] + n], 16)
                        for n in range(512)]
            if not np.array_equal(outputs[:, c], datapath.channel(template, result.words[c], result.gains[c], taps)):
                failures.append(f"event {k} channel {c}")
    return failures


def test_trimmed_full_rate_replays_from_its_own_files(trimmed):
    assert [int(line, 16) for line in (trimmed / "windows.hex").read_text().splitlines()[::1876]] == \
        [0, 1, 1024, 1025]
    assert read_hex(trimmed / "passes.hex") == [2, 3]
    assert replay_failures(trimmed) == []


def test_replay_catches_a_trim_from_the_other_set(trimmed, build_dir):
    copy = build_dir / "full_rate_wrong_set"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(trimmed, copy)
    (copy / "passes.hex").write_text("02\n02\n")
    failures = replay_failures(copy)
    assert failures and all(f.startswith("event 102") for f in failures)
