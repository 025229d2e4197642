# Run by nextpnr-ecp5 --pre-place, after packing has inserted and placed every clock buffer.
#
# nextpnr-ecp5 0.11.1 hands out the sixteen globals in the order in which it keeps its cells.
# A buffer whose net has a load other than a flip-flop, LUT RAM write or I/O register clock
# (EBR, multiplier, PLL or DCSC input) may only take one of globals 0 to 7, and once those
# are gone such a buffer is skipped without a message and its net is never routed. A buffer
# with clock loads alone takes the lowest free global, so it can use up one of the eight.
# The two DCSCs are identical apart from their clocks, so the one that nextpnr reaches first
# is given clk_dp. The plan is then played through and the run stops unless it gives
# exactly the nine globals below.
import os
import re

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_GLOBALS = 8
GLOBALS = 16
SWAPPED_PINS = ("CLK0", "CLK1", "DCSOUT")

# GLOBAL PLAN
# Net of each global, by its name without nextpnr's prefix and suffix
DCSC_INPUTS = {"dp_primary", "dp_backup", "link_primary", "link_backup"}
PLAN = ["DCSC input"] * 4 + ["clk_sdram", "clk_host", "clk_rx", "clk_dp", "clk_link"]
DESIGN_BUFFERS = {"clk_rx": "DCCA", "clk_dp": "DCSC", "clk_link": "DCSC"}


def output_pin(cell):
    return "DCSOUT" if str(cell.type) == "DCSC" else "CLKO"


def buffers(context):
    rows = []
    for name, cell in context.cells:
        if str(cell.type) not in ("DCCA", "DCSC"):
            continue
        net = cell.ports[output_pin(cell)].net
        if net is None:
            raise RuntimeError(f"clock buffer {name} drives no net")
        fabric = False
        loads = 0
        for user in net.users:
            loads += 1
            if (str(user.cell.type), str(user.port)) not in CLOCK_PINS:
                fabric = True
        rows.append([name, str(cell.type), net.name, loads, fabric])
    return rows


def swap_dcsc(context, first, second):
    nets = {}
    for cell in (first, second):
        for pin in SWAPPED_PINS:
            net = context.cells[cell].ports[pin].net
            nets[cell, pin] = None if net is None else net.name
            context.disconnectPort(cell, pin)
    for pin in SWAPPED_PINS:
        if nets[second, pin] is not None:
            context.connectPort(nets[second, pin], first, pin)
        if nets[first, pin] is not None:
            context.connectPort(nets[first, pin], second, pin)


def plan(rows):
    all_free = list(range(GLOBALS))
    fabric_free = list(range(FABRIC_GLOBALS))
    result = []
    for name, kind, net, loads, fabric in rows:
        pool = fabric_free if fabric else all_free
        if not pool:
            result.append((name, kind, net, loads, fabric, None))
            continue
        index = pool[0]
        all_free.remove(index)
        if index in fabric_free:
            fabric_free.remove(index)
        result.append((name, kind, net, loads, fabric, index))
    return result


def plain(net):
    name = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
    return name.rsplit(".", 1)[-1]


# Differences between an assignment and the plan, empty when they agree
def plan_errors(assignment):
    errors = []
    if len(assignment) != len(PLAN):
        errors.append(f"{len(assignment)} clock buffers, the plan has {len(PLAN)}")
    for position, (name, kind, net, _, fabric, index) in enumerate(assignment):
        if fabric and (index is None or index >= FABRIC_GLOBALS):
            errors.append(f"{net} has EBR, multiplier, PLL or DCSC loads but global {index}")
        expected = PLAN[position] if position < len(PLAN) else None
        if expected is None:
            errors.append(f"{net} ({name}) is a clock net outside the plan")
        elif expected == "DCSC input":
            if plain(net) not in DCSC_INPUTS or kind != "DCCA":
                errors.append(f"global {index}: {net}, the plan has a DCSC input")
        elif plain(net) != expected:
            errors.append(f"global {index}: {net}, the plan has {expected}")
        elif expected in DESIGN_BUFFERS and (kind != DESIGN_BUFFERS[expected] or name.startswith("$gbuf$")):
            errors.append(f"global {index}: {net} through {kind} {name}, the plan has the design's "
                          f"{DESIGN_BUFFERS[expected]}")
        if expected is not None and index != position:
            errors.append(f"{net} on global {index}, the plan has it on {position}")
    inputs = [plain(row[2]) for row in assignment[:4]]
    if sorted(inputs) != sorted(DCSC_INPUTS):
        errors.append(f"globals 0 to 3 carry {', '.join(inputs)}, not the four DCSC inputs")
    return errors


def run(context):
    rows = buffers(context)
    dcscs = [row for row in rows if row[1] == "DCSC"]
    if len(dcscs) == 2 and plain(dcscs[0][2]) != "clk_dp" and plain(dcscs[1][2]) == "clk_dp":
        swap_dcsc(context, dcscs[0][0], dcscs[1][0])
        print(f"globals: {dcscs[1][2]} moved to DCSC {dcscs[0][0]}, which nextpnr reaches first")
        rows = buffers(context)

    assignment = plan(rows)
    report = os.environ.get("GLOBALS_REPORT")
    lines = [f"{'buffer':44s} {'net':44s} {'loads':>6s} {'kind':12s} global"]
    for name, kind, net, loads, fabric, index in assignment:
        lines.append(f"{name:44s} {net:44s} {loads:6d} {'fabric' if fabric else 'clock only':12s} "
                     f"{'none' if index is None else index}")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)

    errors = plan_errors(assignment)
    if errors:
        raise RuntimeError("global plan FAILED\n" + "\n".join(errors))
    print("globals: plan of nine globals as expected")


# nextpnr runs this file with the design as ctx
if "ctx" in globals():
    run(ctx)  # noqa: F821
