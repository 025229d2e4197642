import pytest

from model.law import Law, pack, unpack


def reference_law():
    return Law(mode=1, first_element=96, pitch=0x12345678, xf=-1, zf=0x7FFF_0000_0001,
               slots=[i % 4 for i in range(32)], templates=[0x11, 0x22, 0x33, 0xFF],
               gains=list(range(100, 132)))


def check_layout(words):
    expected = {
        0: 0x6001, 1: 0x5678, 2: 0x1234, 3: 0xFFFF, 4: 0xFFFF, 5: 0xFFFF, 6: 0x0001, 7: 0x0000, 8: 0x7FFF,
        9: 0xE4E4, 12: 0xE4E4, 13: 0x2211, 14: 0xFF33, 15: 0, 16: 0x6564, 31: 0x8382, 32: 0, 63: 0,
    }
    return [f"word {k} is {words[k]:#06x}, not {v:#06x}" for k, v in expected.items() if words[k] != v]


def test_record_layout():
    assert check_layout(pack(reference_law())) == []


def test_layout_check_catches_swapped_pitch_words():
    words = pack(reference_law())
    words[1], words[2] = words[2], words[1]
    assert check_layout(words)


def test_reserved_words_are_written_as_zero_and_ignored():
    words = pack(reference_law())
    assert words[32:] == [0] * 32
    words[32:] = [0xFFFE] * 32
    assert unpack(words) == reference_law()


def test_round_trip():
    law = reference_law()
    assert unpack(pack(law)) == law


def test_range_errors():
    with pytest.raises(ValueError):
        pack(Law(pitch=1 << 32))
    with pytest.raises(ValueError):
        pack(Law(zf=1 << 47))
    with pytest.raises(ValueError):
        unpack([0] * 63)
