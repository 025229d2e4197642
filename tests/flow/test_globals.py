import importlib.util
import os
import subprocess
from pathlib import Path

import pytest

SPEC = importlib.util.spec_from_file_location("global_plan", Path(__file__).parents[2] / "flow" / "globals.py")
global_plan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(global_plan)

# Clock buffers in the order nextpnr-ecp5 kept them for run F (commit 6bc5178):
# name, kind, net, loads, fabric
RUN_F = [
    ("$gbuf$u_clocks.dp_backup", "DCCA", "$glbnet$u_clocks.dp_backup", 1, True),
    ("$gbuf$u_clocks.dp_primary", "DCCA", "$glbnet$u_clocks.dp_primary", 1, True),
    ("$gbuf$u_clocks.link_backup", "DCCA", "$glbnet$u_clocks.link_backup", 1, True),
    ("$gbuf$u_clocks.link_primary", "DCCA", "$glbnet$u_clocks.link_primary", 1, True),
    ("$gbuf$clk_sdram_ps", "DCCA", "$glbnet$clk_sdram_ps", 1, False),
    ("$gbuf$clk_txc", "DCCA", "$glbnet$clk_txc", 1, False),
    ("$gbuf$clk_osc$TRELLIS_IO_IN", "DCCA", "$glbnet$clk_osc$TRELLIS_IO_IN", 48, True),
    ("$gbuf$clk_rx", "DCCA", "$glbnet$clk_rx", 236, False),
    ("$gbuf$clk_sdram", "DCCA", "$glbnet$clk_sdram", 667, True),
    ("$gbuf$clk_host", "DCCA", "$glbnet$clk_host", 3880, True),
    ("u_clocks.link_select", "DCSC", "clk_link", 4, False),
    ("u_clocks.dp_select", "DCSC", "clk_dp", 29853, True),
]


def unplaced(rows):
    return [net for _, _, net, _, _, index in global_plan.plan(rows) if index is None]


def test_run_f_leaves_three_clocks_open():
    assert unplaced(RUN_F) == ["$glbnet$clk_sdram", "$glbnet$clk_host", "clk_dp"]


def test_forwarded_clocks_and_oscillator_off_the_globals_with_dp_first():
    rows = [row for row in RUN_F if row[2] not in ("$glbnet$clk_sdram_ps", "$glbnet$clk_txc",
                                                   "$glbnet$clk_osc$TRELLIS_IO_IN")]
    link, dp = rows[-2], rows[-1]
    rows = rows[:-2] + [dp, link]
    placed = {net: index for _, _, net, _, _, index in global_plan.plan(rows)}
    assert None not in placed.values()
    assert all(placed[net] < 8 for _, _, net, _, fabric in rows if fabric)


def test_dp_behind_link_still_fails():
    rows = [row for row in RUN_F if row[2] not in ("$glbnet$clk_sdram_ps", "$glbnet$clk_txc",
                                                   "$glbnet$clk_osc$TRELLIS_IO_IN")]
    assert unplaced(rows) == ["clk_dp"]


# The release plan in the order nextpnr keeps its buffers, after the DCSC swap
RELEASE = [
    ("$gbuf$u_clocks.dp_backup", "DCCA", "$glbnet$u_clocks.dp_backup", 1, True),
    ("$gbuf$u_clocks.dp_primary", "DCCA", "$glbnet$u_clocks.dp_primary", 1, True),
    ("$gbuf$u_clocks.link_backup", "DCCA", "$glbnet$u_clocks.link_backup", 1, True),
    ("$gbuf$u_clocks.link_primary", "DCCA", "$glbnet$u_clocks.link_primary", 1, True),
    ("$gbuf$clk_sdram", "DCCA", "$glbnet$clk_sdram", 667, True),
    ("$gbuf$clk_host", "DCCA", "$glbnet$clk_host", 3880, True),
    ("u_clocks.rx_tree", "DCCA", "clk_rx", 237, True),
    ("u_clocks.link_select", "DCSC", "clk_dp", 29853, True),
    ("u_clocks.dp_select", "DCSC", "clk_link", 4, False),
]


def errors(rows):
    return global_plan.plan_errors(global_plan.plan(rows))


def test_release_plan_passes():
    assert errors(RELEASE) == []


def test_tenth_clock_net_fails():
    oscillator = ("$gbuf$clk_osc$TRELLIS_IO_IN", "DCCA", "$glbnet$clk_osc$TRELLIS_IO_IN", 6, False)
    found = errors(RELEASE[:4] + [oscillator] + RELEASE[4:])
    assert "10 clock buffers, the plan has 9" in found
    assert any("clk_link" in error and "outside the plan" in error for error in found)


def test_clk_dp_on_the_second_dcsc_fails():
    rows = RELEASE[:7] + [("u_clocks.link_select", "DCSC", "clk_link", 4, False),
                          ("u_clocks.dp_select", "DCSC", "clk_dp", 29853, True)]
    found = errors(rows)
    assert "global 7: clk_link, the plan has clk_dp" in found
    assert "clk_dp has EBR, multiplier, PLL or DCSC loads but global None" in found


def test_promoted_clk_rx_fails():
    rows = RELEASE[:6] + [("$gbuf$clk_rx", "DCCA", "$glbnet$clk_rx", 237, True)] + RELEASE[7:]
    assert any("the plan has the design's DCCA" in error for error in errors(rows))


def test_design_dcca_behind_the_dcscs_fails():
    rows = RELEASE[:6] + RELEASE[7:] + [RELEASE[6]]
    found = errors(rows)
    assert any("clk_rx has EBR, multiplier, PLL or DCSC loads but global None" in error for error in found)


def test_missing_dcsc_input_fails():
    rows = [RELEASE[0], RELEASE[0]] + RELEASE[2:]
    assert any("not the four DCSC inputs" in error for error in errors(rows))


# A small design with the clock network of the release, placed with the plan as its
# pre-place script. TENTH adds a ninth PLL output with flip-flop loads.
ROOT = Path(__file__).parents[2]


@pytest.fixture(scope="module", params=[0, 1], ids=["nine", "tenth"])
def placed(request, tmp_path_factory):
    work = tmp_path_factory.mktemp(f"globals{request.param}")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    subprocess.run(["yosys", "-q", "-p", f"read_slang {ROOT}/tests/flow/globals_top.sv -v {cells}/ecp5/cells_bb.v "
                    f"--top globals_top -G TENTH={request.param}; synth_ecp5 -top globals_top -json {work}/top.json"],
                   check=True)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                             "--lpf", f"{ROOT}/tests/flow/globals_top.lpf", "--pre-place", f"{ROOT}/flow/globals.py",
                             "--json", f"{work}/top.json", "--log", f"{work}/nextpnr.log", "-q"],
                            capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, GLOBALS_REPORT=f"{work}/globals.txt"))
    with open(f"{work}/nextpnr.log") as handle:
        log = handle.read()
    return request.param, result.returncode, result.stdout + result.stderr, log


def test_small_design(placed):
    tenth, code, output, log = placed
    if not tenth:
        assert code == 0, output
        assert "globals: plan of nine globals as expected" in output
        assert "routing clock net clk_rx using global 6" in log
        assert "routing clock net clk_dp using global 7" in log
        assert "routing clock net clk_link using global 8" in log
    else:
        assert code != 0
        assert "global plan FAILED" in output
        assert "10 clock buffers, the plan has 9" in output
