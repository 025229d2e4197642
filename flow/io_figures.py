#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossings import TRELLIS_TIMING, CrossingError, Netlist, route_delays  # noqa: E402
import io_budget  # noqa: E402

# Cell figures of the I/O budgets: (cell, kind, from or clock edge, to or data pin)
CELL_FIGURES = [
    ("IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO"),
    ("IOLOGIC:MODE=IDDRX1F", "SetupHold", "CLK", "DI"),
    ("IOLOGIC:MODE=IDDRX1F", "IOPath", "CLK", "RXDATA0"),
    ("IOLOGIC:MODE=IREG", "SetupHold", "CLK", "DI"),
    ("IOLOGIC:MODE=IREG", "IOPath", "CLK", "INFF"),
    ("IOLOGIC:MODE=OREG", "IOPath", "CLK", "IOLDO"),
    ("PIO:IOTYPE=LVCMOS18", "IOPath", "PADDO", "PAD"),
    ("PIO:IOTYPE=LVCMOS18", "IOPath", "PAD", "PADDI"),
    ("PIO:IOTYPE=LVCMOS33", "IOPath", "PADDO", "PAD"),
    ("PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI"),
    ("SLOGICB", "IOPath", "CLK", "Q0"),
    ("SLOGICB", "SetupHold", "CLK", "DI0"),
    ("SLOGICB", "SetupHold", "CLK", "M0"),
]

# I/O cells of each budget, by top-level port
INTERFACES = [
    ("link A data", r"fe_a_(data\[\d+\]|strobe)"), ("link A clock", r"fe_a_clk"),
    ("link B data", r"fe_b_(data\[\d+\]|strobe)"), ("link B clock", r"fe_b_clk"),
    ("link C data", r"fe_c_(data\[\d+\]|strobe)"), ("link C clock", r"fe_c_clk"),
    ("link D data", r"fe_d_(data\[\d+\]|strobe)"), ("link D clock", r"fe_d_clk"),
    ("RGMII TXD, TX_CTL", r"rgmii_(txd\[\d\]|tx_ctl)"), ("RGMII TXC", r"rgmii_txc"),
    ("RGMII RXD, RX_CTL", r"rgmii_(rxd\[\d\]|rx_ctl)"),
    ("SDRAM command, address, DQM", r"sdram_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d\]|a\[\d+\]|dqm\[\d\])"),
    ("SDRAM DQ", r"sdram_dq\[\d+\]"), ("SDRAM clock", r"sdram_clk"),
    ("trigger", r"trigger"),
    ("flash", r"flash_(cs_n|mosi|miso)"),
]


def print_cell_figures():
    with open(TRELLIS_TIMING) as handle:
        cells = json.load(handle)
    print(f"Trellis speed 7 ({TRELLIS_TIMING})")
    for cell, kind, first, second in CELL_FIGURES:
        entries = [entry for entry in cells.get(cell, []) if entry["type"] == kind
                   and (kind != "IOPath" or (entry["from_pin"], entry["to_pin"]) == (first, second))
                   and (kind != "SetupHold" or (entry["clock"][1], entry["pin"]) == (first, second))]
        if not entries:
            raise CrossingError(f"{cell}: no {kind} {first} {second}")
        if kind == "IOPath":
            low = min(entry["rising"][0] for entry in entries) / 1000
            high = max(entry["rising"][2] for entry in entries) / 1000
            print(f"  {cell:22s} {first:>6s} -> {second:8s} {low:6.3f} to {high:6.3f} ns")
        else:
            setup = max(entry["setup"][2] for entry in entries) / 1000
            hold = max(entry["hold"][2] for entry in entries) / 1000
            print(f"  {cell:22s} {second:>6s} at {first:5s}  setup {setup:6.3f}  hold {hold:6.3f} ns")


# I/O CELL SETTINGS
# These hold in a packed design as well as a routed one.
TOP_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "diorite_top.sv")


def built_taps(name):
    with open(TOP_RTL) as handle:
        match = re.search(r"(?:parameter|localparam)\s+int\s+" + name + r"\s*=\s*(\d+)\b", handle.read())
    if not match:
        raise CrossingError(f"{TOP_RTL}: no {name}")
    return int(match.group(1))


def trigger_taps():
    return built_taps("TRIGGER_DELAY_TAPS")


# Each adjustable delay: its pads, the RTL parameter of its built value, the number of
# cells and the register that must share each cell's I/O logic. nextpnr gives a DDR
# register in the I/O logic of the top and bottom banks the mode IDDRX1_ODDRX1 either way.
DELAY_GROUPS = [
    ("TXC", r"rgmii_txc", "TXC_DELAY_TAPS", 1, r"ODDRX1", "ENABLED"),
    ("RX", r"rgmii_(rxd\[\d\]|rx_ctl)", "RX_DELAY_TAPS", 5, r"IDDRX1", "DISABLED"),
    ("DQ", r"sdram_dq\[\d+\]", "SDRAM_DQ_DELAY_TAPS", 16, r"IDDRX1|IREG", "DISABLED"),
    ("trigger", r"trigger", "TRIGGER_DELAY_TAPS", 1, r"IREG", "DISABLED"),
]
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")


def driven_by_logic(netlist, cell_name, port):
    bit = netlist.bit(cell_name, port)
    driver = netlist.driver.get(bit) if bit is not None else None
    if driver is None:
        return False
    return netlist.cells[driver[0]]["type"] not in ("GND", "VCC") and not netlist.net_name(bit).startswith("$PACKER")


def check_delay_cells(netlist, built=None):
    # Every delay must have been packed into the I/O logic of its own register, with its
    # built DEL_VALUE and the three controls of the delay unit. A DELAYF or DELAYG that
    # nextpnr left as a cell of its own is outside every I/O cell.
    loose = sorted(name for name, cell in netlist.cells.items() if cell["type"] in ("DELAYF", "DELAYG"))
    if loose:
        raise CrossingError(f"delay cells outside the I/O logic: {', '.join(loose[:4])}")
    print("\ndelay cells in the packed I/O logic")
    for label, pattern, parameter_name, count, register, outdel in DELAY_GROUPS:
        expected = (built or {}).get(parameter_name)
        if expected is None:
            expected = built_taps(parameter_name)
        cells = sorted(name for name, cell in netlist.cells.items() if cell["type"] in ("IOLOGIC", "SIOLOGIC")
                       and re.fullmatch(pattern, pad_of(netlist, name) or ""))
        if len(cells) != count:
            raise CrossingError(f"{label}: {len(cells)} I/O logic cells, expected {count}")
        for name in cells:
            parameters = netlist.cells[name]["parameters"]
            mode = str(parameters.get("MODE", "")).strip()
            try:
                taps = int(str(parameters.get("DELAY.DEL_VALUE", "")).strip(), 2)
            except ValueError:
                raise CrossingError(f"{name}: unparsed DELAY.DEL_VALUE {parameters.get('DELAY.DEL_VALUE')!r}")
            if not re.search(register, mode):
                raise CrossingError(f"{label}: {name} in mode {mode}, its {register} register is elsewhere")
            if taps != expected:
                raise CrossingError(f"{label}: {name} has DEL_VALUE {taps}, the RTL builds {expected}")
            if str(parameters.get("DELAY.OUTDEL", "DISABLED")).strip() != outdel:
                raise CrossingError(f"{label}: {name} has DELAY.OUTDEL {parameters.get('DELAY.OUTDEL')}, "
                                    f"expected {outdel}")
            missing = [port for port in DELAY_CONTROLS if not driven_by_logic(netlist, name, port)]
            if missing:
                raise CrossingError(f"{label}: {name} has no delay control on {', '.join(missing)}")
        print(f"  {label:8s} {count:2d} cells  mode {mode:10s} DEL_VALUE {expected:3d}  LOADN, MOVE, DIRECTION connected")


def check_trigger_cell(netlist):
    # The delay must sit in the I/O cell whose input register takes the trigger on clk_dp.
    cell = netlist.cells.get("trigger$tr_io$IOL")
    if cell is None or cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
        raise CrossingError("trigger: no I/O logic cell, the input register is in the fabric")
    parameters = cell["parameters"]
    mode = parameters.get("MODE", "").strip()
    register = parameters.get("FF.INREGMODE", "").strip()
    try:
        taps = int(parameters.get("DELAY.DEL_VALUE", ""), 2)
    except ValueError:
        raise CrossingError(f"trigger: unparsed DELAY.DEL_VALUE {parameters.get('DELAY.DEL_VALUE')!r}")
    clock = netlist.net_name(netlist.bit("trigger$tr_io$IOL", "CLK"))
    expected = trigger_taps()
    print(f"\ntrigger I/O cell: mode {mode}, input register {register}, clock {clock}, delay {taps} taps")
    if "IREG" not in mode or register != "FF":
        raise CrossingError(f"trigger: I/O cell mode {mode} {register}, no input register")
    if clock != "clk_dp":
        raise CrossingError(f"trigger: input register on {clock}, not clk_dp")
    if taps != expected:
        raise CrossingError(f"trigger: delay {taps} taps, the RTL sets {expected}")


def rx_pll(netlist):
    plls = [name for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL"
            and "rgmii_rxc" in netlist.net_name(netlist.bit(name, "CLKI"))]
    if len(plls) != 1:
        raise CrossingError(f"{len(plls)} PLLs fed from rgmii_rxc, expected 1")
    return plls[0]


def check_rx_feedback(netlist):
    # CLKFB of PLL_D must be a load of the clk_rx tree that clocks the receive cells, so that
    # the PLL cancels the insertion of that tree.
    pll = rx_pll(netlist)
    source = netlist.driver.get(netlist.bit(pll, "CLKFB"))
    if source is None or netlist.cells[source[0]]["type"] != "DCCA" or source[1] != "CLKO":
        raise CrossingError(f"{pll}: CLKFB takes {source}, not the clk_rx global")
    tree = netlist.net_name(netlist.bit(source[0], "CLKO"))
    receive = [name for name in netlist.cells if re.fullmatch(r"rgmii_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL", name)]
    if not receive:
        raise CrossingError("no RGMII receive I/O cells")
    clocks = sorted({netlist.net_name(netlist.bit(name, "CLK")) for name in receive})
    if clocks != [tree]:
        raise CrossingError(f"{pll}: CLKFB on {tree}, the receive cells on {', '.join(clocks)}")
    bel = netlist.cells[source[0]].get("attributes", {}).get("NEXTPNR_BEL", "not placed")
    print(f"\nPLL_D {pll}: CLKFB from {source[0]} at {bel}, net {tree}, which clocks {len(receive)} receive cells")


# ROUTED FIGURES OF THE RGMII AND SDRAM BUDGETS
def pad_cells(netlist, pattern, kind):
    types = ("IOLOGIC", "SIOLOGIC") if kind == "logic" else ("TRELLIS_IO",)
    found = [name for name, cell in netlist.cells.items()
             if cell["type"] in types and re.fullmatch(pattern, pad_of(netlist, name) or "")]
    if not found:
        raise io_budget.BudgetError(f"no {kind} cell for {pattern}")
    return found


def span(label, values):
    values = [value for value in values if value is not None]
    if not values:
        raise io_budget.BudgetError(f"no routed figure for {label}")
    return min(values), max(values)


def arcs_from(delays, cells, port):
    return [delay for (driver, driver_port, _, _), (delay, _) in delays.items()
            if driver in cells and driver_port == port]


def arcs_into(delays, cells, port):
    return [delay for (_, _, user, user_port), (delay, _) in delays.items() if user in cells and user_port == port]


def parameter(netlist, cell, name):
    value = str(netlist.cells[cell]["parameters"].get(name, "")).strip()
    if not value:
        raise io_budget.BudgetError(f"{cell}: no {name}")
    return value


def taps_of(netlist, cells):
    counts = set()
    for cell in cells:
        try:
            counts.add(int(parameter(netlist, cell, "DELAY.DEL_VALUE"), 2))
        except ValueError:
            raise io_budget.BudgetError(f"{cell}: unparsed DELAY.DEL_VALUE")
    if len(counts) != 1:
        raise io_budget.BudgetError(f"{', '.join(cells[:2])}: delays of {sorted(counts)} taps")
    return counts.pop()


# SDRAM CLOCK PHASE AND READ CAPTURE
# The packed ODDRX1F of sdram_clk takes D0 on TXDATA0 and D1 on TXDATA1. D0 leaves at the
# rising edge of clk_sdram and D1 at the falling edge, so D0 low and D1 high give the
# SDRAM clock at 180 degrees.
CONSTANT_DRIVERS = {"$PACKER_GND": 0, "$PACKER_VCC": 1}


def tied_level(netlist, cell, port):
    bit = netlist.bit(cell, port)
    driver = netlist.driver.get(bit) if bit is not None else None
    level = CONSTANT_DRIVERS.get(driver[0]) if driver else None
    if level is None:
        raise io_budget.BudgetError(f"{cell}: {port} is not tied high or low")
    return level


def sdram_clock_inverted(netlist):
    cells = pad_cells(netlist, r"sdram_clk", "logic")
    mode = parameter(netlist, cells[0], "MODE")
    if len(cells) != 1 or "ODDRX1" not in mode:
        raise io_budget.BudgetError(f"sdram_clk: no ODDRX1F in its I/O logic ({', '.join(cells)}, mode {mode})")
    levels = (tied_level(netlist, cells[0], "TXDATA0"), tied_level(netlist, cells[0], "TXDATA1"))
    if levels not in ((0, 1), (1, 0)):
        raise io_budget.BudgetError(f"sdram_clk: ODDRX1F D0 and D1 both tied to {levels[0]}, no clock")
    return levels == (0, 1)


# The RTL takes DQ with the falling-edge bit of an IDDRX1F (RXDATA1 used, RXDATA0 left
# open), which presents it at the next rising edge, or with an IREG on the rising edge.
def capture_edge(netlist, cell):
    mode = parameter(netlist, cell, "MODE")
    if "IDDRX1" in mode:
        used = tuple(port for port in ("RXDATA0", "RXDATA1") if netlist.users.get(netlist.bit(cell, port)))
        return "falling" if used == ("RXDATA1",) else None
    if "IREG" in mode and parameter(netlist, cell, "CLKIMUX") == "CLK":
        return "rising"
    return None


# sdram_ctrl puts its CAPTURE_CYCLES, as elaborated, into the capture_cycles attribute of
# its tag pipeline, which the nets of the pipeline keep through packing and routing.
def built_capture_cycles(netlist):
    values = {str(entry["attributes"]["capture_cycles"]).strip() for entry in netlist.netnames.values()
              if "capture_cycles" in entry.get("attributes", {})}
    if len(values) != 1:
        raise io_budget.BudgetError(f"capture_cycles attribute of sdram_ctrl: {sorted(values) or 'none'}")
    try:
        return int(values.pop(), 2)
    except ValueError:
        raise io_budget.BudgetError("unparsed capture_cycles attribute of sdram_ctrl")


def sdram_settings(netlist):
    inverted = sdram_clock_inverted(netlist)
    dq = sorted(pad_cells(netlist, r"sdram_dq\[\d+\]", "logic"))
    edges = {capture_edge(netlist, cell) for cell in dq}
    if len(edges) != 1 or None in edges:
        raise io_budget.BudgetError("DQ capture cells disagree on their clock edge or have none the RTL builds")
    edge = edges.pop()
    cycles = built_capture_cycles(netlist)
    capture = cycles - 0.5 if edge == "falling" else float(cycles)
    print(f"\nSDRAM clock {'180' if inverted else '0'} degrees from the sdram_clk ODDRX1F, read capture on the "
          f"{edge} edge of {len(dq)} DQ cells, CAPTURE_CYCLES {cycles}: {capture} cycles after READ")
    differences = []
    if inverted != io_budget.SDRAM_CLOCK_INVERTED:
        differences.append(f"SDRAM clock at {'180' if inverted else '0'} degrees, the budget is set for "
                           f"{'180' if io_budget.SDRAM_CLOCK_INVERTED else '0'}")
    if capture != io_budget.SDRAM_CAPTURE_CYCLES:
        differences.append(f"read capture {capture} cycles after READ, the budget is set for "
                           f"{io_budget.SDRAM_CAPTURE_CYCLES}")
    if differences:
        raise io_budget.BudgetError("; ".join(differences))
    return {"sdram_clock_inverted": inverted, "capture_cycles": capture}


def budget_figures(netlist, delays):
    logic = {name: pad_cells(netlist, pattern, "logic") for name, pattern in [
        ("txc", r"rgmii_txc"), ("txd", r"rgmii_(txd\[\d\]|tx_ctl)"), ("rxd", r"rgmii_(rxd\[\d\]|rx_ctl)"),
        ("sdram_clock", r"sdram_clk"), ("command", r"sdram_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d\]|a\[\d+\]|dqm\[\d\])"),
        ("dq", r"sdram_dq\[\d+\]")]}
    pll = rx_pll(netlist)
    routes = {
        "txc_out": span("TXC I/O cell to pad", arcs_from(delays, logic["txc"], "IOLDO")),
        "txd_out": span("TXD I/O cell to pad", arcs_from(delays, logic["txd"], "IOLDO")),
        "rxc_to_clki": span("rgmii_rxc to PLL_D CLKI", arcs_into(delays, [pll], "CLKI")),
        "rx_feedback": span("clk_rx to PLL_D CLKFB", arcs_into(delays, [pll], "CLKFB")),
        "rxd_to_di": span("RXD pad to its I/O cell", arcs_into(delays, logic["rxd"], "PADDI")),
        "sdram_clock_out": span("SDRAM clock I/O cell to pad", arcs_from(delays, logic["sdram_clock"], "IOLDO")),
        "sdram_command_out": span("SDRAM command I/O cells to pads", arcs_from(delays, logic["command"], "IOLDO")),
        "sdram_dq_to_di": span("DQ pads to their I/O cells", arcs_into(delays, logic["dq"], "PADDI")),
    }
    settings = {
        "txc_taps": taps_of(netlist, logic["txc"]),
        "rx_taps": taps_of(netlist, logic["rxd"]),
        "dq_taps": taps_of(netlist, logic["dq"]),
        **sdram_settings(netlist),
    }
    return routes, settings


def check_budgets(routes, settings):
    results = io_budget.budgets(io_budget.trellis(), routes, settings)
    print("\nRGMII and SDRAM budgets on the routed arcs")
    for name, (low, high) in sorted(routes.items()):
        print(f"  {name:20s} {low:.3f} to {high:.3f} ns")
    failures = io_budget.report(results)
    if failures:
        raise CrossingError("negative budget: " + "; ".join(failures))


def check_clock_routing(netlist, delays):
    # Every load of a clock buffer must be reached by bound routing. nextpnr-ecp5 0.11.1 skips
    # a buffer whose net has a load other than a flip-flop or I/O clock once globals 0 to 7
    # are taken, and its router leaves global nets alone, so such a net stays open.
    open_nets = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] not in ("DCCA", "DCSC"):
            continue
        port = "CLKO" if cell["type"] == "DCCA" else "DCSOUT"
        arcs = [routed for (driver, driver_port, _, _), (_, routed) in delays.items()
                if driver == name and driver_port == port]
        if arcs and not all(arcs):
            open_nets.append(f"{netlist.net_name(netlist.bit(name, port))} ({arcs.count(False)} of {len(arcs)} loads)")
    print(f"\nclock buffers with unrouted loads: {len(open_nets)}")
    for entry in open_nets:
        print(f"  {entry}")
    if open_nets:
        raise CrossingError(f"clock nets without routing: {', '.join(open_nets)}")


def pad_of(netlist, cell_name):
    # nextpnr names the I/O buffer and register of a pad after its top-level port, except
    # for the SDRAM DQ pins, whose BB cells are instantiated in sdram_io
    match = re.fullmatch(r"(.+)\$tr_io(\$IOL)?", cell_name)
    if match:
        return match.group(1)
    match = re.fullmatch(r"u_sdram_io\.g_dq\[(\d+)\]\.pad(\$IOL)?", cell_name)
    return f"sdram_dq[{match.group(1)}]" if match else None


def clock_chain(netlist, delays, cell_name, port):
    # Arcs from the clock source to this clock pin, through DCCA, DCSC (first input) and PLL
    chain = []
    bit = netlist.bit(cell_name, port)
    while bit is not None:
        driver = netlist.driver.get(bit)
        if driver is None:
            break
        delay = delays.get((driver[0], driver[1], cell_name, port), (None, False))[0]
        chain.append((netlist.net_name(bit), f"{driver[0]}.{driver[1]}", f"{cell_name}.{port}", delay))
        kind = netlist.cells[driver[0]]["type"]
        cell_name = driver[0]
        if kind == "DCCA":
            port = "CLKI"
        elif kind == "DCSC":
            port = "CLK0"
        elif kind == "EHXPLLL":
            feedback = netlist.bit(cell_name, "CLKFB")
            fb_driver = netlist.driver.get(feedback)
            if fb_driver:
                fb_delay = delays.get((fb_driver[0], fb_driver[1], cell_name, "CLKFB"), (None, False))[0]
                chain.append((netlist.net_name(feedback), f"{fb_driver[0]}.{fb_driver[1]}",
                              f"{cell_name}.CLKFB", fb_delay))
            port = "CLKI"
        else:
            break
        bit = netlist.bit(cell_name, port)
    return list(reversed(chain))


def print_interfaces(netlist, delays):
    io_cells = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
            pad = pad_of(netlist, cell_name)
            if pad:
                io_cells.setdefault(pad, []).append(cell_name)

    for label, pattern in INTERFACES:
        pads = sorted(pad for pad in io_cells if re.fullmatch(pattern, pad))
        if not pads:
            raise CrossingError(f"{label}: no pad matches {pattern}")
        print(f"\n{label} ({len(pads)} pads)")
        registers = [(pad, cell) for pad in pads for cell in io_cells[pad]
                     if netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC")]
        if registers:
            insertion = [delays.get((netlist.driver[netlist.bit(cell, "CLK")][0],
                                     netlist.driver[netlist.bit(cell, "CLK")][1], cell, "CLK"), (None,))[0]
                         for _, cell in registers]
            modes = sorted({netlist.cells[cell]["parameters"].get("MODE", "?").strip() for _, cell in registers})
            print(f"  I/O registers {len(registers)} ({', '.join(modes)}), clock net {netlist.net_name(netlist.bit(registers[0][1], 'CLK'))}")
            print(f"  last clock arc {min(insertion):.3f} to {max(insertion):.3f} ns")
            for net, source, sink, delay in clock_chain(netlist, delays, registers[0][1], "CLK")[:-1]:
                print(f"    {net:36s} {source} -> {sink}  {delay if delay is None else f'{delay:.3f}'} ns")
        fabric = []
        for pad in pads:
            if any(netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC") for cell in io_cells[pad]):
                inputs = [cell for cell in io_cells[pad] if netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC")
                          and netlist.bit(cell, "PADDI") is not None]
                for cell in inputs:
                    bit = netlist.bit(cell, "PADDI")
                    driver = netlist.driver[bit]
                    fabric.append(("pad to PADDI", delays[(driver[0], driver[1], cell, "PADDI")][0]))
                continue
            io = [cell for cell in io_cells[pad] if netlist.cells[cell]["type"] == "TRELLIS_IO"][0]
            bit_in = netlist.bit(io, "I")
            if bit_in is not None and netlist.driver.get(bit_in):
                driver = netlist.driver[bit_in]
                fabric.append((f"fabric to pad ({driver[0]})", delays[(driver[0], driver[1], io, "I")][0]))
            bit_out = netlist.bit(io, "O")
            if bit_out is not None:
                for user in netlist.users.get(bit_out, []):
                    fabric.append((f"pad to fabric ({user[0]}.{user[1]})", delays[(io, "O", user[0], user[1])][0]))
        kinds = {}
        for kind, delay in fabric:
            kinds.setdefault(re.sub(r" \(.*", "", kind), []).append((delay, kind))
        for kind, values in kinds.items():
            print(f"  {kind:16s} {min(values)[0]:.3f} to {max(values)[0]:.3f} ns ({len(values)} arcs, worst {max(values)[1]})")


# Clock pins reached from a PLL output or a pad without a primary clock buffer
GENERAL_CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK"),
                      ("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"), ("DP16KD", "CLKA"), ("DP16KD", "CLKB")}


def print_general_clocks(netlist, delays):
    print("\nclocks on general routing")
    open_arcs = []
    for bit, driver in sorted(netlist.driver.items(), key=lambda item: netlist.net_name(item[0])):
        if netlist.cells[driver[0]]["type"] in ("DCCA", "DCSC"):
            continue
        loads = [(user, port) for user, port in netlist.users.get(bit, [])
                 if (netlist.cells[user]["type"], port) in GENERAL_CLOCK_PINS]
        if not loads:
            continue
        print(f"  {netlist.net_name(bit)} from {driver[0]}.{driver[1]}, {len(loads)} clock loads")
        groups = {}
        for user, port in loads:
            delay, routed = delays[(driver[0], driver[1], user, port)]
            if not routed:
                open_arcs.append(f"{netlist.net_name(bit)} -> {user}.{port}")
            groups.setdefault((netlist.cells[user]["type"], port), []).append((delay, user))
        for (kind, port), arcs in sorted(groups.items()):
            if len(arcs) <= 2:
                for delay, user in sorted(arcs):
                    print(f"    {kind}.{port:6s} {delay:.3f} ns  {user}")
            else:
                print(f"    {kind}.{port:6s} {min(arcs)[0]:.3f} to {max(arcs)[0]:.3f} ns ({len(arcs)} arcs, "
                      f"worst {max(arcs)[1]})")
    if open_arcs:
        raise CrossingError(f"clock arcs without routing: {', '.join(open_arcs[:5])} ({len(open_arcs)} in all)")


def print_usrmclk(netlist, delays):
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "USRMCLK":
            # nextpnr maps USRMCLKI and USRMCLKTS onto the PADDO and PADDT pins of the cell
            for port in ("PADDO", "PADDT"):
                bit = netlist.bit(cell_name, port)
                driver = netlist.driver.get(bit)
                if driver is None:
                    print(f"\nflash clock {port}: constant")
                    continue
                delay = delays[(driver[0], driver[1], cell_name, port)][0]
                print(f"\nflash clock {port}: {driver[0]}.{driver[1]} -> {cell_name}.{port}  {delay:.3f} ns")
            return
    raise CrossingError("no USRMCLK cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?", help="routed JSON; without it only the cell figures are printed")
    parser.add_argument("--packed", help="packed JSON, for the I/O cell settings alone")
    args = parser.parse_args()
    try:
        print_cell_figures()
        if args.packed:
            if not os.path.isfile(args.packed):
                raise CrossingError(f"{args.packed}: no such file")
            netlist = Netlist(args.packed, {})
            check_trigger_cell(netlist)
            check_delay_cells(netlist)
            check_rx_feedback(netlist)
            sdram_settings(netlist)
        if args.routed:
            if not os.path.isfile(args.routed):
                raise CrossingError(f"{args.routed}: no such file")
            netlist = Netlist(args.routed, {})
            with tempfile.TemporaryDirectory() as work:
                delays = route_delays(args.routed, work)
            print(f"\nrouted delays of {args.routed}")
            check_trigger_cell(netlist)
            check_delay_cells(netlist)
            check_rx_feedback(netlist)
            print_interfaces(netlist, delays)
            print_usrmclk(netlist, delays)
            print_general_clocks(netlist, delays)
            check_clock_routing(netlist, delays)
            check_budgets(*budget_figures(netlist, delays))
    except (CrossingError, io_budget.BudgetError, KeyError) as error:
        print(f"io_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
