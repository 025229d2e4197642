import numpy as np

from model import gen_base_switch
from model.law import APERTURE

from test_generated import read_hex


def test_base_switch_set(build_dir):
    directory = build_dir / "base_switch"
    gen_base_switch.write_base_switch(directory)
    meta = [int(v, 16) for v in read_hex(directory / "meta.hex")]
    assert meta[2:] == [gen_base_switch.EVENTS, gen_base_switch.FIRST_BASE, gen_base_switch.SECOND_BASE]
    assert len(read_hex(directory / "registers.hex")) == meta[0]
    assert len(read_hex(directory / "sdram.hex")) == meta[1] == 2 * 4 * 512 + 64

    first = read_hex(directory / "events.hex")
    second = read_hex(directory / "events_second.hex")
    per_event = 1 + 4 + 1875
    assert len(first) == len(second) == per_event * gen_base_switch.EVENTS
    for k in range(gen_base_switch.EVENTS):
        head = slice(per_event * k, per_event * k + 5)
        window = slice(per_event * k + 5, per_event * (k + 1))
        assert first[head] == second[head]
        assert first[window] != second[window]


def test_mix_check_catches_a_slot_alike_at_both_bases():
    slots = [c % 4 for c in range(APERTURE)]
    first = np.arange(1875 * APERTURE).reshape(1875, APERTURE)
    second = first + 1
    assert gen_base_switch.unmixed_slots(first, second, slots) == []
    second[:, [2, 6]] = first[:, [2, 6]]
    assert gen_base_switch.unmixed_slots(first, second, slots) == [(0, 2)]
