import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parents[2] / "flow"))
import io_budget  # noqa: E402
import io_figures  # noqa: E402
from crossings import CrossingError, Netlist  # noqa: E402

BUILT = {"TXC_DELAY_TAPS": 78, "RX_DELAY_TAPS": 0, "SDRAM_DQ_DELAY_TAPS": 87, "TRIGGER_DELAY_TAPS": 85}
CONTROL_BITS = {"LOADN": 100, "MOVE": 101, "DIRECTION": 102}


def io_logic(mode, taps, outdel):
    return {
        "type": "IOLOGIC",
        "parameters": {"MODE": mode, "DELAY.DEL_VALUE": format(taps, "032b"), "DELAY.OUTDEL": outdel},
        "attributes": {"NEXTPNR_BEL": "X0/Y0/IOLOGICA"},
        "port_directions": {"LOADN": "input", "MOVE": "input", "DIRECTION": "input", "CLK": "input"},
        "connections": {port: [bit] for port, bit in CONTROL_BITS.items()},
    }


def packed_design():
    # A packed design reduced to the I/O logic of the four delays and the register that drives
    # their controls, as nextpnr names them.
    cells = {"rgmii_txc$tr_io$IOL": io_logic("IDDRX1_ODDRX1", 78, "ENABLED"),
             "trigger$tr_io$IOL": io_logic("IREG", 85, "DISABLED")}
    for pad in ["rgmii_rx_ctl"] + [f"rgmii_rxd[{k}]" for k in range(4)]:
        cells[f"{pad}$tr_io$IOL"] = io_logic("IDDRX1_ODDRX1", 0, "DISABLED")
    for k in range(16):
        cells[f"u_sdram_io.g_dq[{k}].pad$IOL"] = io_logic("IDDRX1_ODDRX1", 87, "DISABLED")
    cells["u_delays.controls"] = {
        "type": "TRELLIS_FF", "parameters": {}, "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA"},
        "port_directions": {"Q0": "output", "Q1": "output", "Q2": "output"},
        "connections": {"Q0": [100], "Q1": [101], "Q2": [102]},
    }
    netnames = {f"u_delays.delay_{port.lower()}": {"bits": [bit]} for port, bit in CONTROL_BITS.items()}
    return {"modules": {"diorite_top": {"cells": cells, "netnames": netnames}}}


def check(tmp_path, design):
    path = tmp_path / "packed.json"
    path.write_text(json.dumps(design))
    io_figures.check_delay_cells(Netlist(str(path), {}), BUILT)


def test_the_rtl_builds_the_values_of_the_specification():
    assert {name: io_figures.built_taps(name) for name in BUILT} == BUILT


def test_every_delay_in_its_cell_with_its_built_value_passes(tmp_path, capsys):
    check(tmp_path, packed_design())
    assert capsys.readouterr().out.count("LOADN, MOVE, DIRECTION connected") == 4


def test_a_wrong_dq_value_fails(tmp_path):
    design = packed_design()
    design["modules"]["diorite_top"]["cells"]["u_sdram_io.g_dq[9].pad$IOL"]["parameters"]["DELAY.DEL_VALUE"] = \
        format(86, "07b")
    with pytest.raises(CrossingError, match="DEL_VALUE 86, the RTL builds 87"):
        check(tmp_path, design)


def test_a_delay_left_outside_the_io_logic_fails(tmp_path):
    design = packed_design()
    cells = design["modules"]["diorite_top"]["cells"]
    cells["trigger_delay"] = {"type": "DELAYF", "parameters": {"DEL_VALUE": "85"}, "attributes": {},
                              "port_directions": {}, "connections": {}}
    cells["trigger$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"] = format(0, "07b")
    with pytest.raises(CrossingError, match="outside the I/O logic: trigger_delay"):
        check(tmp_path, design)


def test_a_cell_without_its_controls_fails(tmp_path):
    design = packed_design()
    del design["modules"]["diorite_top"]["cells"]["rgmii_rxd[2]$tr_io$IOL"]["connections"]["MOVE"]
    with pytest.raises(CrossingError, match="no delay control on MOVE"):
        check(tmp_path, design)


def test_a_register_in_the_fabric_fails(tmp_path):
    design = packed_design()
    design["modules"]["diorite_top"]["cells"]["trigger$tr_io$IOL"]["parameters"]["MODE"] = "NONE"
    with pytest.raises(CrossingError, match="its IREG register is elsewhere"):
        check(tmp_path, design)


def test_a_missing_cell_fails(tmp_path):
    design = packed_design()
    del design["modules"]["diorite_top"]["cells"]["u_sdram_io.g_dq[15].pad$IOL"]
    with pytest.raises(CrossingError, match="DQ: 15 I/O logic cells, expected 16"):
        check(tmp_path, design)


def test_an_input_delay_on_the_output_path_fails(tmp_path):
    design = packed_design()
    design["modules"]["diorite_top"]["cells"]["rgmii_txc$tr_io$IOL"]["parameters"]["DELAY.OUTDEL"] = "DISABLED"
    with pytest.raises(CrossingError, match="TXC: .* DELAY.OUTDEL DISABLED, expected ENABLED"):
        check(tmp_path, design)


# SDRAM CLOCK PHASE AND READ CAPTURE
# A routed design reduced to the I/O cells and PLL of the RGMII and SDRAM budgets, named as
# nextpnr names them in a packed or routed design, with the arcs of the plan.
PLAN_ARCS = {"PADDI": 0.050, "CLKI": 0.250}


class Design:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 10

    def net(self, name=None, attributes=None):
        bit = self.next_bit
        self.next_bit += 1
        if name:
            self.netnames[name] = {"bits": [bit], "attributes": attributes or {}}
        return bit

    def cell(self, name, kind, inputs, outputs, parameters=None):
        self.cells[name] = {
            "type": kind, "parameters": parameters or {}, "attributes": {"NEXTPNR_BEL": "X0/Y0/A"},
            "port_directions": {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}},
            "connections": {port: [bit] for port, bit in {**inputs, **outputs}.items()},
        }

    def pin(self, pad, mode, taps=0, inputs=None, outputs=None, parameters=None):
        # An I/O logic cell and its PIO, joined by IOLDO for an output and PADDI for an input
        inputs, outputs = dict(inputs or {}), dict(outputs or {})
        if "PADDI" in inputs:
            self.cell(pad.replace("$IOL", ""), "TRELLIS_IO", {}, {"O": inputs["PADDI"]})
        if "IOLDO" in outputs:
            self.cell(pad.replace("$IOL", ""), "TRELLIS_IO", {"IOLDO": outputs["IOLDO"]}, {})
        self.cell(pad, "SIOLOGIC", inputs, outputs,
                  {"MODE": mode, "CLKIMUX": "CLK", "DELAY.DEL_VALUE": format(taps, "07b"), **(parameters or {})})


def sdram_design(inverted=True, capture_cycles="00000000000000000000000000000101", falling=True):
    design = Design()
    low, high = design.net("$PACKER_GND_NET"), design.net("$PACKER_VCC_NET")
    design.cell("$PACKER_GND", "TRELLIS_COMB", {}, {"F": low})
    design.cell("$PACKER_VCC", "TRELLIS_COMB", {}, {"F": high})

    # RGMII
    design.pin("rgmii_txc$tr_io$IOL", "IDDRX1_ODDRX1", 78, outputs={"IOLDO": design.net()})
    design.pin("rgmii_txd[0]$tr_io$IOL", "IDDRX1_ODDRX1", outputs={"IOLDO": design.net()})
    rxc, pll_output, clk_rx = design.net("rgmii_rxc"), design.net(), design.net("clk_rx")
    design.cell("rgmii_rxc$tr_io", "TRELLIS_IO", {}, {"O": rxc})
    design.cell("u_clocks.pll_d", "EHXPLLL", {"CLKI": rxc, "CLKFB": clk_rx}, {"CLKOP": pll_output})
    design.cell("u_clocks.rx_buffer", "DCCA", {"CLKI": pll_output}, {"CLKO": clk_rx})
    design.pin("rgmii_rxd[0]$tr_io$IOL", "IDDRX1_ODDRX1", inputs={"PADDI": design.net(), "CLK": clk_rx})

    # SDRAM CLOCK AND COMMANDS
    clock_inputs = {"TXDATA0": low, "TXDATA1": high} if inverted else {"TXDATA0": high, "TXDATA1": low}
    design.pin("sdram_clk$tr_io$IOL", "IDDRX1_ODDRX1", inputs=clock_inputs, outputs={"IOLDO": design.net()})
    design.pin("sdram_cs_n$tr_io$IOL", "IREG_OREG", outputs={"IOLDO": design.net()})

    # SDRAM DQ, each into the second read register
    for k in range(16):
        captured = design.net(f"u_sdram_io.dq_capture[{k}]")
        if falling:
            outputs = {"RXDATA0": design.net(f"u_sdram_io.g_dq[{k}].g_falling.unused_rise"), "RXDATA1": captured}
            mode = "IDDRX1_ODDRX1"
        else:
            outputs = {"INFF": captured}
            mode = "IREG_OREG"
        design.pin(f"u_sdram_io.g_dq[{k}].pad$IOL", mode, 87, inputs={"PADDI": design.net()}, outputs=outputs)
        design.cell(f"u_sdram_io.sd_dq_i[{k}]", "TRELLIS_FF", {"M": captured}, {"Q": design.net()})

    # TAG PIPELINE OF SDRAM_CTRL
    for k in range(8):
        attributes = {"hdlname": "u_sdram tag_valid"}
        if capture_cycles:
            attributes["capture_cycles"] = capture_cycles
        design.net(f"u_sdram.tag_valid[{k}]", attributes)
    return design


def load(tmp_path, design):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"diorite_top": {"cells": design.cells, "netnames": design.netnames}}}))
    netlist = Netlist(str(path), {})
    delays = {(driver[0], driver[1], user, port): (PLAN_ARCS.get(port, 0.0), True)
              for bit, driver in netlist.driver.items() for user, port in netlist.users.get(bit, [])}
    return netlist, delays


def check_routed(tmp_path, design):
    io_figures.check_budgets(*io_figures.budget_figures(*load(tmp_path, design)))


def test_the_budget_taps_are_the_rtl_values():
    assert (io_budget.TXC_DELAY_TAPS, io_budget.RX_DELAY_TAPS, io_budget.DQ_DELAY_TAPS) == \
        (BUILT["TXC_DELAY_TAPS"], BUILT["RX_DELAY_TAPS"], BUILT["SDRAM_DQ_DELAY_TAPS"])


def test_the_built_settings_pass_on_the_routed_arcs_of_the_plan(tmp_path, capsys):
    netlist, delays = load(tmp_path, sdram_design())
    routes, settings = io_figures.budget_figures(netlist, delays)
    assert routes == io_budget.PLAN_ROUTES
    assert settings == {"txc_taps": 78, "rx_taps": 0, "dq_taps": 87, "sdram_clock_inverted": True,
                        "capture_cycles": 4.5}
    io_figures.check_budgets(routes, settings)
    output = capsys.readouterr().out
    assert "SDRAM clock 180 degrees" in output and "4.5 cycles after READ" in output
    assert "SDRAM read capture, falling edge 4.5 cycles after READ, DQ delay 87 taps" in output


def test_a_clock_at_0_degrees_fails(tmp_path):
    with pytest.raises(io_budget.BudgetError, match="SDRAM clock at 0 degrees, the budget is set for 180"):
        check_routed(tmp_path, sdram_design(inverted=False))


def test_capture_cycles_4_on_the_falling_edge_fails(tmp_path):
    with pytest.raises(io_budget.BudgetError, match="read capture 3.5 cycles after READ, the budget is set for 4.5"):
        check_routed(tmp_path, sdram_design(capture_cycles=format(4, "032b")))


def test_a_rising_edge_capture_fails(tmp_path):
    with pytest.raises(io_budget.BudgetError, match="read capture 5.0 cycles after READ"):
        check_routed(tmp_path, sdram_design(falling=False))


def test_a_missing_clock_cell_fails(tmp_path):
    design = sdram_design()
    del design.cells["sdram_clk$tr_io$IOL"]
    with pytest.raises(io_budget.BudgetError, match="no logic cell for sdram_clk"):
        check_routed(tmp_path, design)


def test_a_clock_input_from_logic_fails(tmp_path):
    design = sdram_design()
    design.cells["sdram_clk$tr_io$IOL"]["connections"]["TXDATA1"] = \
        design.cells["u_sdram_io.sd_dq_i[0]"]["connections"]["Q"]
    with pytest.raises(io_budget.BudgetError, match="TXDATA1 is not tied high or low"):
        check_routed(tmp_path, design)


def test_a_clock_tied_low_fails(tmp_path):
    design = sdram_design()
    clock = design.cells["sdram_clk$tr_io$IOL"]["connections"]
    clock["TXDATA1"] = clock["TXDATA0"]
    with pytest.raises(io_budget.BudgetError, match="D0 and D1 both tied to 0"):
        check_routed(tmp_path, design)


def test_a_missing_capture_cycles_attribute_fails(tmp_path):
    with pytest.raises(io_budget.BudgetError, match="capture_cycles attribute of sdram_ctrl: none"):
        check_routed(tmp_path, sdram_design(capture_cycles=""))


def test_an_unparsed_capture_cycles_attribute_fails(tmp_path):
    with pytest.raises(io_budget.BudgetError, match="unparsed capture_cycles"):
        check_routed(tmp_path, sdram_design(capture_cycles="five"))


def test_a_dq_cell_on_the_rising_bit_fails(tmp_path):
    design = sdram_design()
    outputs = design.cells["u_sdram_io.g_dq[3].pad$IOL"]["connections"]
    outputs["RXDATA0"], outputs["RXDATA1"] = outputs["RXDATA1"], outputs["RXDATA0"]
    with pytest.raises(io_budget.BudgetError, match="DQ capture cells disagree"):
        check_routed(tmp_path, design)
