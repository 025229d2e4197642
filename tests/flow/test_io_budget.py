import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parents[2] / "flow"))
import io_budget  # noqa: E402
import io_figures  # noqa: E402
from crossings import CrossingError, Netlist  # noqa: E402


def names(results):
    return [budget.name for budget in results if budget.setup < 0 or budget.hold < 0]


def test_plan_leaves_transmit_and_the_falling_edge_bit_negative():
    results = io_budget.budgets(io_budget.trellis(), io_budget.PLAN_ROUTES)
    assert [name.split(",")[0] for name in names(results)] == ["RGMII transmit at the PHY",
                                                               "RGMII receive at the IDDRX1F"]
    read = results[-1]
    assert round(read.setup, 3) == 0.600 and round(read.hold, 3) == 0.616


def test_check_passes_the_plan_with_its_two_listed_budgets(capsys):
    io_figures.check_budgets(dict(io_budget.PLAN_ROUTES), {})
    assert capsys.readouterr().out.count("short, listed at") == 2


def test_check_fails_on_the_plan_without_the_listing(monkeypatch):
    monkeypatch.setattr(io_budget, "LISTED_SHORT", {})
    with pytest.raises(CrossingError, match="negative budget: RGMII transmit"):
        io_figures.check_budgets(dict(io_budget.PLAN_ROUTES), {})


def test_check_fails_on_a_listed_budget_below_its_margins(monkeypatch):
    monkeypatch.setattr(io_budget, "TAP_SPREAD", 0.30)
    with pytest.raises(CrossingError, match="RGMII transmit at the PHY, TXC delay 78 taps \\(below"):
        io_figures.check_budgets(dict(io_budget.PLAN_ROUTES), {})


def test_check_fails_on_listed_budgets_that_are_met(monkeypatch):
    monkeypatch.setattr(io_budget, "TAP_SPREAD", 0.10)
    monkeypatch.setattr(io_budget, "RGMII_DUTY", 0.005)
    with pytest.raises(CrossingError, match="listed but met"):
        io_figures.check_budgets(dict(io_budget.PLAN_ROUTES), {})


def test_check_passes_with_a_narrow_tap_spread_and_duty_cycle(monkeypatch):
    monkeypatch.setattr(io_budget, "TAP_SPREAD", 0.10)
    monkeypatch.setattr(io_budget, "RGMII_DUTY", 0.005)
    monkeypatch.setattr(io_budget, "LISTED_SHORT", {})
    io_figures.check_budgets(dict(io_budget.PLAN_ROUTES), {})


def test_long_dq_route_fails_the_read(monkeypatch):
    monkeypatch.setattr(io_budget, "TAP_SPREAD", 0.10)
    monkeypatch.setattr(io_budget, "RGMII_DUTY", 0.005)
    monkeypatch.setattr(io_budget, "LISTED_SHORT", {})
    routes = dict(io_budget.PLAN_ROUTES, sdram_dq_to_di=(3.0, 3.2))
    with pytest.raises(CrossingError, match="SDRAM read capture"):
        io_figures.check_budgets(routes, {})


def test_missing_figure_fails():
    routes = dict(io_budget.PLAN_ROUTES)
    del routes["rx_feedback"]
    with pytest.raises(io_budget.BudgetError, match="no routed figure for rx_feedback"):
        io_figures.check_budgets(routes, {})


# A placed netlist of PLL_D, a DCCA and one receive cell; bits 10 RXC, 11 PLL output,
# 12 clk_rx, 13 RXD
def netlist(tmp_path, feedback_bit):
    def cell(kind, connections, directions):
        return {"type": kind, "parameters": {}, "attributes": {"NEXTPNR_BEL": "X0/Y0/A"},
                "connections": connections, "port_directions": directions}

    module = {
        "cells": {
            "u_clocks.pll_d": cell("EHXPLLL", {"CLKI": [10], "CLKFB": [feedback_bit], "CLKOP": [11]},
                                   {"CLKI": "input", "CLKFB": "input", "CLKOP": "output"}),
            "u_clocks.rx_tree": cell("DCCA", {"CLKI": [11], "CLKO": [12]}, {"CLKI": "input", "CLKO": "output"}),
            "rgmii_rxd[0]$tr_io$IOL": cell("IOLOGIC", {"CLK": [12], "PADDI": [13]},
                                           {"CLK": "input", "PADDI": "input"}),
        },
        "netnames": {"rgmii_rxc": {"bits": [10]}, "rx_output": {"bits": [11]}, "clk_rx": {"bits": [12]},
                     "rgmii_rxd[0]": {"bits": [13]}},
    }
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"diorite_top": module}}))
    return Netlist(str(path), {})


def test_feedback_from_the_clk_rx_tree_passes(tmp_path):
    io_figures.check_rx_feedback(netlist(tmp_path, 12))


def test_feedback_from_the_pll_output_fails(tmp_path):
    with pytest.raises(CrossingError, match="not the clk_rx global"):
        io_figures.check_rx_feedback(netlist(tmp_path, 11))
