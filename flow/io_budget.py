#!/usr/bin/env python3
import argparse
import json
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

# ASSUMED BOARD, DEVICE AND CLOCK FIGURES, ns
TAP_STEP = 0.025                  # DELAYF tap, DELAYG's delay line
TAP_SPREAD = 0.25                 # over process, voltage and temperature
LEAF_SKEW = 0.20                  # two loads of one global clock
BUFFER_TRACKING = 0.15            # two buffers of one bank, or adjacent banks
RISE_FALL = 0.10                  # rising against falling edge of one buffer type
PACKAGE_SKEW = 0.05
TRACE_MATCH = 0.10                # clock against data on the board
DUTY_DISTORTION = 0.10            # PLL clock at its load
PLL_PHASE_ERROR = 0.10            # static phase error and jitter
SDRAM_TRACE = (0.3, 0.6)          # each way

# RGMII, "Reduced Gigabit Media Independent Interface (RGMII) Version 2.0", section 3.3
RGMII_BEAT = 4.0
RGMII_SETUP_AT_RECEIVER = 1.0     # TsetupR, PHY with its own delay off
RGMII_HOLD_AT_RECEIVER = 1.0      # TholdR
RGMII_SETUP_AT_SOURCE = 1.2       # TsetupT, PHY with its receive delay on
RGMII_HOLD_AT_SOURCE = 1.2        # TholdT
RGMII_DUTY = 0.05                 # Duty_G 45 to 55 % of the 8 ns cycle

# SDRAM at 133.33 MHz, CAS latency 3, a -7 or -6 part
SDRAM_PERIOD = 7.5
CAS_LATENCY = 3
SDRAM_ACCESS = 5.4                # tAC
SDRAM_OUTPUT_HOLD = 2.7           # tOH
SDRAM_INPUT_SETUP = 1.5           # tIS, tDS
SDRAM_INPUT_HOLD = 0.8            # tIH, tDH

# CHOSEN SETTINGS
# These are the RTL's values. The routed budgets use the tap counts of the I/O cells. The
# packed and routed checks read the SDRAM clock phase from the sdram_clk ODDRX1F and the
# capture cycle from CAPTURE_CYCLES of sdram_ctrl and the DQ capture edge, and stop when
# either differs from its setting here.
TXC_DELAY_TAPS = 78
RX_DELAY_TAPS = 0
SDRAM_CLOCK_INVERTED = True
SDRAM_CAPTURE_CYCLES = 4.5        # after the edge that launches READ; .5 is the falling edge
DQ_DELAY_TAPS = 87

# BUDGETS LISTED AS SHORT
# Each was missed by three different attempts (io_timing.rst, RGMII transmit and RGMII
# receive) and stands in the README's known issues. It passes at its listed margins or
# better, fails when it gets worse, and fails once it closes, so that the listing is
# taken off.
LISTED_SHORT = {
    "RGMII transmit at the PHY": (-0.15, -0.15),
    "RGMII receive at the IDDRX1F, falling-edge bit": (-0.01, -0.27),
}

# Routed arcs before a routed design exists (the routing of commit 75ef194 where it had one)
PLAN_ROUTES = {
    "txc_out": (0.0, 0.0), "txd_out": (0.0, 0.0),
    "rxc_to_clki": (0.250, 0.250), "rxd_to_di": (0.050, 0.050), "rx_feedback": (0.0, 0.0),
    "sdram_clock_out": (0.0, 0.0), "sdram_command_out": (0.0, 0.0), "sdram_dq_to_di": (0.050, 0.050),
}


class BudgetError(Exception):
    pass


def trellis(path=TRELLIS_TIMING):
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"Trellis timing database: {error}")

    def delay(cell, source, target):
        rows = [entry for entry in cells.get(cell, []) if entry["type"] == "IOPath"
                and entry["from_pin"] == source and entry["to_pin"] == target]
        if not rows:
            raise BudgetError(f"Trellis timing database has no {cell} {source} -> {target}")
        return min(row["rising"][0] for row in rows) / 1000, max(row["rising"][2] for row in rows) / 1000

    def check(cell, pin):
        rows = [entry for entry in cells.get(cell, []) if entry["type"] == "SetupHold" and entry["pin"] == pin]
        if not rows:
            raise BudgetError(f"Trellis timing database has no {cell} setup and hold at {pin}")
        return max(row["setup"][2] for row in rows) / 1000, max(row["hold"][2] for row in rows) / 1000

    return {
        "oddr": delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        "oreg": delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "tsreg": delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
        "out18": delay("PIO:IOTYPE=LVCMOS18", "PADDO", "PAD"),
        "out33": delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "enable33": delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD"),
        "in33": delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "iddr": check("IOLOGIC:MODE=IDDRX1F", "DI"),
        "ireg": check("IOLOGIC:MODE=IREG", "DI"),
    }


def taps(count):
    return count * TAP_STEP * (1 - TAP_SPREAD), count * TAP_STEP * (1 + TAP_SPREAD)


def route(routes, name):
    value = routes.get(name)
    if value is None:
        raise BudgetError(f"no routed figure for {name}")
    low, high = value
    if low < 0 or high < low:
        raise BudgetError(f"routed figure for {name} out of order: {low} to {high}")
    return low, high


class Budget:
    def __init__(self, name):
        self.name = name
        self.rows = []

    def add(self, term, setup, hold):
        self.rows.append((term, setup, hold))

    @property
    def setup(self):
        return sum(row[1] for row in self.rows)

    @property
    def hold(self):
        return sum(row[2] for row in self.rows)

    def lines(self):
        yield f"{self.name}"
        for term, setup, hold in self.rows:
            yield f"  {term:58s} {setup:+8.3f} {hold:+8.3f}"
        yield f"  {'margin':58s} {self.setup:+8.3f} {self.hold:+8.3f}"


# RGMII TRANSMIT
# TXD, TX_CTL and TXC leave ODDRX1F cells on clk_host. TXC passes its output delay, so
# its edge follows each data transition by the delay.
def rgmii_transmit(cells, routes, txc_taps=TXC_DELAY_TAPS):
    shortest, longest = taps(txc_taps)
    txc, txd = route(routes, "txc_out"), route(routes, "txd_out")
    oddr_spread = cells["oddr"][1] - cells["oddr"][0]
    budget = Budget(f"RGMII transmit at the PHY, TXC delay {txc_taps} taps")
    budget.add(f"TXC output delay, {shortest:.3f} to {longest:.3f} ns (A)", shortest, -longest)
    budget.add("data beat, less duty-cycle distortion of clk_host (A)", 0.0, RGMII_BEAT - DUTY_DISTORTION)
    budget.add("routed I/O cell to pad, TXC against TXD", txc[0] - txd[1], -(txc[1] - txd[0]))
    budget.add("ODDRX1F clock to output spread (Trellis)", -oddr_spread, -oddr_spread)
    budget.add("clk_host between two I/O cells (A)", -LEAF_SKEW, -LEAF_SKEW)
    budget.add("output buffer tracking (A)", -BUFFER_TRACKING, -BUFFER_TRACKING)
    budget.add("rise and fall mismatch (A)", -RISE_FALL, -RISE_FALL)
    budget.add("package skew (A)", -PACKAGE_SKEW, -PACKAGE_SKEW)
    budget.add("board, TXC against TXD (A)", -TRACE_MATCH, -TRACE_MATCH)
    budget.add("TsetupR, TholdR (R)", -RGMII_SETUP_AT_RECEIVER, -RGMII_HOLD_AT_RECEIVER)
    return budget


# RGMII RECEIVE
# PLL_D aligns CLKFB, a load of the clk_rx tree, with RXC at CLKI. The capture edge at
# the IDDRX1F therefore lags the RXC pin by the pin-to-CLKI arc less the arc from the
# tree to CLKFB, and the data lags it by its own arc into the cell.
def rgmii_receive(cells, routes, falling, rx_taps=RX_DELAY_TAPS):
    clki, data, feedback = route(routes, "rxc_to_clki"), route(routes, "rxd_to_di"), route(routes, "rx_feedback")
    setup_time, hold_time = cells["iddr"]
    shortest, longest = taps(rx_taps)
    label = "falling-edge bit" if falling else "rising-edge bit"
    budget = Budget(f"RGMII receive at the IDDRX1F, {label}, RX delay {rx_taps} taps")
    budget.add("TsetupT, TholdT (R)", RGMII_SETUP_AT_SOURCE, RGMII_HOLD_AT_SOURCE)
    budget.add("board, RXC against RXD (A)", -TRACE_MATCH, -TRACE_MATCH)
    budget.add("routed RXC pin to CLKI, less tree to CLKFB, less RXD to DI",
               clki[0] - feedback[1] - data[1], -(clki[1] - feedback[0] - data[0]))
    budget.add(f"RXD input delay, {shortest:.3f} to {longest:.3f} ns (A)", -longest, shortest)
    budget.add("input buffer tracking, banks 3 and 4 (A)", -BUFFER_TRACKING, -BUFFER_TRACKING)
    budget.add("PLL_D phase error and jitter (A)", -PLL_PHASE_ERROR, -PLL_PHASE_ERROR)
    budget.add("clk_rx between CLKFB and the capture cell (A)", -LEAF_SKEW, -LEAF_SKEW)
    if falling:
        duty = RGMII_DUTY * 2 * RGMII_BEAT
        budget.add("RXC duty cycle against PLL_D's 50 % (R)", -duty, -duty)
        budget.add("duty-cycle distortion of clk_rx (A)", -DUTY_DISTORTION, -DUTY_DISTORTION)
    budget.add("IDDRX1F setup, hold (Trellis)", -setup_time, -hold_time)
    return budget


def sdram_clock_phase(inverted):
    return SDRAM_PERIOD / 2 if inverted else 0.0


# SDRAM COMMAND AND WRITE DATA
# Commands leave OREG cells and the clock an ODDRX1F, all on clk_sdram. The SDRAM takes
# a command at the first clock edge after it.
def sdram_command(cells, routes, inverted=SDRAM_CLOCK_INVERTED, first_write=False):
    clock, command = route(routes, "sdram_clock_out"), route(routes, "sdram_command_out")
    phase = sdram_clock_phase(inverted)
    early = phase + cells["oddr"][0] - cells["oreg"][1] + clock[0] - command[1]
    late = phase + cells["oddr"][1] - cells["oreg"][0] + clock[1] - command[0]
    label = "first write word" if first_write else "command, address, DQM and write data"
    budget = Budget(f"SDRAM {label}, clock {'180' if inverted else '0'} degrees")
    budget.add("clock edge after the transition, cells and routing", early, SDRAM_PERIOD - late)
    if first_write:
        # The driver turns on through the enable register and PADDT, which is slower
        # than the data register and PADDO at the same corner.
        penalty = max(0.0, *(cells["tsreg"][corner] + cells["enable33"][corner]
                             - cells["oreg"][corner] - cells["out33"][corner] for corner in (0, 1)))
        budget.add("DQ driver enable against data (Trellis)", -penalty, 0.0)
    budget.add("clk_sdram between two I/O cells (A)", -LEAF_SKEW, -LEAF_SKEW)
    budget.add("output buffer tracking (A)", -BUFFER_TRACKING, -BUFFER_TRACKING)
    budget.add("rise and fall mismatch (A)", -RISE_FALL, -RISE_FALL)
    budget.add("package skew (A)", -PACKAGE_SKEW, -PACKAGE_SKEW)
    budget.add("board, clock against command (A)", -TRACE_MATCH, -TRACE_MATCH)
    if inverted:
        budget.add("duty-cycle distortion of clk_sdram (A)", -DUTY_DISTORTION, -DUTY_DISTORTION)
    budget.add("tIS, tIH (A)", -SDRAM_INPUT_SETUP, -SDRAM_INPUT_HOLD)
    return budget


# SDRAM READ CAPTURE
# Times are taken from the clk_sdram edge that launches the SDRAM clock edge which takes
# READ. Data is valid from tAC after the edge CAS latency - 1 cycles later until tOH after
# the next one, and comes back through the board, the input buffer, the DQ delay and the
# arc into the IREG.
def sdram_read(cells, routes, inverted=SDRAM_CLOCK_INVERTED, capture_cycles=SDRAM_CAPTURE_CYCLES,
               dq_taps=DQ_DELAY_TAPS):
    clock, data = route(routes, "sdram_clock_out"), route(routes, "sdram_dq_to_di")
    phase = sdram_clock_phase(inverted)
    shortest, longest = taps(dq_taps)
    capture = capture_cycles * SDRAM_PERIOD - phase
    setup_time, hold_time = cells["ireg"]
    edge = "falling" if capture_cycles % 1 else "rising"
    budget = Budget(f"SDRAM read capture, {edge} edge {capture_cycles} cycles after READ, DQ delay {dq_taps} taps")
    budget.add("capture edge after the SDRAM clock's launching edge", capture, -capture)
    budget.add("ODDRX1F, routing and LVCMOS33 output buffer (Trellis, routed)",
               -(cells["oddr"][1] + clock[1] + cells["out33"][1]), cells["oddr"][0] + clock[0] + cells["out33"][0])
    budget.add("clock and data traces (A)", -2 * SDRAM_TRACE[1], 2 * SDRAM_TRACE[0])
    budget.add(f"CAS latency {CAS_LATENCY}, tAC, tOH (A)", -((CAS_LATENCY - 1) * SDRAM_PERIOD + SDRAM_ACCESS),
               CAS_LATENCY * SDRAM_PERIOD + SDRAM_OUTPUT_HOLD)
    budget.add("LVCMOS33 input buffer (Trellis)", -cells["in33"][1], cells["in33"][0])
    budget.add("rise and fall mismatch (A)", -RISE_FALL, -RISE_FALL)
    budget.add(f"DQ input delay, {shortest:.3f} to {longest:.3f} ns (A)", -longest, shortest)
    budget.add("routed PADDI to DI", -data[1], data[0])
    if (capture_cycles % 1 != 0) != inverted:
        budget.add("duty-cycle distortion of clk_sdram (A)", -DUTY_DISTORTION, -DUTY_DISTORTION)
    budget.add("clk_sdram between two I/O cells (A)", -LEAF_SKEW, -LEAF_SKEW)
    budget.add("IREG setup, hold (Trellis)", -setup_time, -hold_time)
    return budget


def budgets(cells, routes, settings=None):
    settings = settings or {}
    inverted = settings.get("sdram_clock_inverted", SDRAM_CLOCK_INVERTED)
    return [
        rgmii_transmit(cells, routes, settings.get("txc_taps", TXC_DELAY_TAPS)),
        rgmii_receive(cells, routes, False, settings.get("rx_taps", RX_DELAY_TAPS)),
        rgmii_receive(cells, routes, True, settings.get("rx_taps", RX_DELAY_TAPS)),
        sdram_command(cells, routes, inverted),
        sdram_command(cells, routes, inverted, first_write=True),
        sdram_read(cells, routes, inverted, settings.get("capture_cycles", SDRAM_CAPTURE_CYCLES),
                   settings.get("dq_taps", DQ_DELAY_TAPS)),
    ]


def listing(name, listed):
    for key, limits in listed.items():
        if name == key or name.startswith(key + ","):
            return limits
    return None


def report(results, listed=None):
    listed = LISTED_SHORT if listed is None else listed
    failures = []
    for budget in results:
        for line in budget.lines():
            print(line)
        negative = budget.setup < 0 or budget.hold < 0
        limits = listing(budget.name, listed)
        if limits is None:
            if negative:
                print("  FAIL: negative margin")
                failures.append(budget.name)
        elif not negative:
            print("  FAIL: listed as short but met, take it off the list")
            failures.append(budget.name + " (listed but met)")
        elif budget.setup < limits[0] or budget.hold < limits[1]:
            print(f"  FAIL: below its listed margins {limits[0]:+.2f} / {limits[1]:+.2f}")
            failures.append(budget.name + " (below its listed margins)")
        else:
            print(f"  short, listed at {limits[0]:+.2f} / {limits[1]:+.2f} (known issue)")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", help="JSON of routed figures by name, [low, high] in ns; the plan's without it")
    parser.add_argument("--sweep", choices=("txc", "dq"), help="print the margins over the tap count")
    args = parser.parse_args()
    try:
        cells = trellis()
        routes = dict(PLAN_ROUTES)
        if args.routes:
            with open(args.routes) as handle:
                routes = {name: tuple(value) for name, value in json.load(handle).items()}
        if args.sweep == "txc":
            for count in range(70, 91):
                budget = rgmii_transmit(cells, routes, count)
                print(f"  {count:3d} taps  setup {budget.setup:+.3f}  hold {budget.hold:+.3f}")
            return 0
        if args.sweep == "dq":
            for count in range(40, 128, 4):
                budget = sdram_read(cells, routes, dq_taps=count)
                print(f"  {count:3d} taps  setup {budget.setup:+.3f}  hold {budget.hold:+.3f}")
            return 0
        failures = report(budgets(cells, routes))
    except (BudgetError, OSError, ValueError) as error:
        print(f"io_budget: FAIL {error}", file=sys.stderr)
        return 1
    print("io_budget: " + ("PASS" if not failures else "FAIL " + "; ".join(failures)))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
