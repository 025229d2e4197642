import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import pin_freeze  # noqa: E402

LPF = (ROOT / "constraints" / "diorite.lpf").read_text()
TABLE = (ROOT / "constraints" / "release-1.0-pins.tsv").read_text()


def test_committed_lpf_matches_release_1_0():
    assert pin_freeze.compare(pin_freeze.read_table(TABLE), pin_freeze.read_lpf(LPF)) == []


def test_moved_site_fails():
    moved = LPF.replace('LOCATE COMP "clk_ref" SITE "C2";', 'LOCATE COMP "clk_ref" SITE "D2";')
    assert pin_freeze.compare(pin_freeze.read_table(TABLE), pin_freeze.read_lpf(moved)) == \
        ["clk_ref: C2 LVCMOS18 frozen, D2 LVCMOS18 in the LPF"]


def test_changed_standard_fails():
    changed = LPF.replace('IOBUF PORT "clk_ref" IO_TYPE=LVCMOS18', 'IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33')
    assert len(pin_freeze.compare(pin_freeze.read_table(TABLE), pin_freeze.read_lpf(changed))) == 1


def test_added_port_fails():
    added = LPF + 'LOCATE COMP "spare" SITE "A2";\nIOBUF PORT "spare" IO_TYPE=LVCMOS33;\n'
    assert pin_freeze.compare(pin_freeze.read_table(TABLE), pin_freeze.read_lpf(added)) == \
        ["spare: in the LPF, not in the frozen table"]


def test_unparsed_line_fails():
    with pytest.raises(pin_freeze.PinError):
        pin_freeze.read_lpf(LPF + 'LOCATE COMP "spare" SITE A2;\n')
