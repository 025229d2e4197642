import shutil

import pytest

from model import gen_trim_cases
from model.gen_trim_cases import OFF, SET0_A, SET1_A, SET1_B, STATES


@pytest.fixture(scope="module")
def trim_cases(build_dir):
    output = build_dir / "top_trim"
    shutil.rmtree(output, ignore_errors=True)
    sequence, results = gen_trim_cases.write_cases(output)
    return output, sequence, results


def test_files_have_their_lengths(trim_cases):
    output, sequence, _ = trim_cases
    meta = [int(line, 16) for line in (output / "meta.hex").read_text().splitlines()]
    assert meta[2:5] == [len(sequence), STATES, gen_trim_cases.EVENTS]
    assert len((output / "windows.hex").read_text().splitlines()) == len(sequence) * STATES * 1876
    assert len((output / "payloads.hex").read_text().splitlines()) == gen_trim_cases.EVENTS * len(sequence) * 8
    assert len((output / "registers.hex").read_text().splitlines()) == meta[0]
    assert len((output / "sdram.hex").read_text().splitlines()) == meta[1]
    assert len((output / "set0_b.hex").read_text().splitlines()) == meta[5]


def test_word_range_ends_are_reached(trim_cases):
    _, _, results = trim_cases
    words = set(results[0, SET0_A].words)
    assert {0, 86015} <= words


def test_one_step_beyond_is_rejected(trim_cases):
    _, _, results = trim_cases
    rejected = sorted(key for key, result in results.items() if not result.accepted)
    assert rejected == [(1, SET1_A), (2, SET0_A), (3, SET1_B)]
    assert all(results[entry, OFF].accepted for entry in range(4))


# Trims drawn with one step beyond on entry 3, then checked against a plan without it.
def test_unplanned_rejection_stops_the_generator(build_dir, monkeypatch):
    limits = dict(gen_trim_cases.LIMITS)
    limits[3, SET0_A] = {"far": gen_trim_cases.CORRECTION_LIMIT + 1}
    monkeypatch.setattr(gen_trim_cases, "LIMITS", limits)
    original = gen_trim_cases.trim_sets

    def unplanned(rng, sequence, calibration):
        sets = original(rng, sequence, calibration)
        monkeypatch.setattr(gen_trim_cases, "LIMITS", {**limits, (3, SET0_A): {}})
        return sets

    monkeypatch.setattr(gen_trim_cases, "trim_sets", unplanned)
    with pytest.raises(SystemExit, match="entry 3 set 0 a"):
        gen_trim_cases.write_cases(build_dir / "top_trim_unplanned")
