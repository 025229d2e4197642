import pytest

from model import trims
from model.engine import run_law
from model.lawgen import steered


def two_sets(entries=3):
    return {
        0: [[100 * entry + i for i in range(32)] for entry in range(entries)],
        1: [[-(100 * entry + i) - 1 for i in range(32)] for entry in range(entries)],
    }


def address_failures(words, base):
    """Where the image breaks TRIM_BASE + 32,768 * set + 32 * entry + i."""
    expected = {
        base: 0, base + 31: 31, base + 32 + 5: 105, base + 32768: 0xFFFF, base + 32768 + 64 + 31: (-232) & 0xFFFF,
    }
    memory = dict(words)
    return [f"{address:#x}" for address, word in expected.items() if memory.get(address) != word]


def test_image_layout():
    base = 0x300000
    assert address_failures(trims.image(base, two_sets()), base) == []


def test_layout_check_catches_swapped_sets():
    base = 0x300000
    sets = two_sets()
    assert address_failures(trims.image(base, {0: sets[1], 1: sets[0]}), base)


def test_image_reads_back():
    base = 0x1FFF00 - 0x20 * 3
    sets = two_sets()
    memory = dict(trims.image(base, sets))
    for trim_set in (0, 1):
        for entry in range(3):
            assert trims.read_entry(memory, base, trim_set, entry) == sets[trim_set][entry]


@pytest.mark.parametrize("base, trim_set, entry, position", [
    (0x300001, 0, 0, 0), (1 << 24, 0, 0, 0), (0, 2, 0, 0), (0, 0, 1024, 0), (0, 0, 0, 32),
])
def test_address_range_errors(base, trim_set, entry, position):
    with pytest.raises(ValueError):
        trims.address(base, trim_set, entry, position)


def test_image_rejects_a_wide_trim():
    with pytest.raises(ValueError):
        trims.image(0, {0: [[0] * 31 + [1 << 15]]})
    with pytest.raises(ValueError):
        trims.image(0, {0: [[0] * 31]})


def test_enable_and_set_select_the_trims():
    sets = two_sets()
    assert trims.event_trims(sets, trims.CONTROL_SET, 2) == [0] * 32
    assert trims.event_trims(sets, trims.CONTROL_ENABLE, 2) == sets[0][2]
    assert trims.event_trims(sets, trims.CONTROL_ENABLE | trims.CONTROL_SET, 2) == sets[1][2]


def test_every_event_of_a_pass_plays_the_set_of_that_pass():
    laws = [steered(f"entry {n}", 0.6, 3.24, 10 * n, 15.0 * n, 30.0).law for n in range(3)]
    calibration = [0] * 128
    sets = two_sets()
    controls = [trims.CONTROL_ENABLE, trims.CONTROL_ENABLE | trims.CONTROL_SET, 0]
    results = trims.expected_events(laws, calibration, sets, controls, 9)
    for k, result in enumerate(results):
        entry, control = k % 3, controls[k // 3]
        expected = run_law(laws[entry], calibration, trims=trims.event_trims(sets, control, entry))
        assert result.words == expected.words
    assert results[0].words != results[3].words and results[3].words != results[6].words
    assert results[6].words == run_law(laws[0], calibration).words
