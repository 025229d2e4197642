import re
from collections import Counter, defaultdict

# UNIT BUDGETS
# Estimates per instance from the specification's unit table: module, LUT4, DP16KD,
# MULT18X18D. The check uses the larger of these and what the netlist holds, so a region
# is sized before the unit exists.
UNITS = {
    "pair": ("channel_pair", 1500, 0, 7),
    "replica": ("template_replica", 1100, 8, 0),
    "engine": ("focal_law_engine", 4500, 2, 4),
    "sequencer": ("event_sequencer", 2500, 4, 0),
    "sdram": ("sdram_ctrl", 1500, 4, 0),
    "mac": ("host_proto", 3000, 8, 0),
}

# Instance names that select each unit. An index comes from the instance name
# (u_pair_3, u_pair[3]) or from the generate scope around it (g_pair[3].u_pair).
INSTANCE = {
    "pair": r"u_pair",
    "replica": r"u_replica",
    "engine": r"u_engine",
    "sequencer": r"u_sequencer",
    "sdram": r"u_sdram",
    "mac": r"u_(?:mac|host_proto)",
}

# REGIONS
# Boxes are inclusive tile coordinates (x0, y0, x1, y1). Multiplier rows are at y = 10,
# 34 and 58 and EBR rows at y = 22, 46, 70 and 82. Column 68 splits the device into
# 28 multipliers per row on the left and 24 on the right.
REGIONS = [
    ("pairs_top_left", (1, 1, 67, 27), [("pair", 0), ("pair", 1), ("pair", 2), ("replica", 0), ("replica", 1)]),
    ("pairs_mid_left", (1, 28, 67, 51), [("pair", 3), ("pair", 4), ("replica", 2)]),
    ("pairs_low_left", (1, 52, 67, 76), [("pair", 5), ("pair", 6), ("pair", 7), ("replica", 3)]),
    ("pairs_top_right", (68, 1, 125, 27), [("pair", 8), ("pair", 9), ("pair", 10), ("replica", 4), ("replica", 5)]),
    ("pairs_mid_right", (68, 28, 125, 51), [("pair", 11), ("pair", 12), ("replica", 6)]),
    ("pairs_low_right", (68, 52, 125, 76), [("pair", 13), ("pair", 14), ("pair", 15), ("replica", 7)]),
    ("centre", (40, 28, 87, 66), [("engine", None), ("sequencer", None)]),
    ("sdram_top", (44, 1, 83, 23), [("sdram", None)]),
    ("mac_low_right", (84, 77, 125, 94), [("mac", None)]),
]

# POWER-ON COUNTER AND REFERENCE DIVIDER
# clk_osc and clk_ref run on general routing, so the few registers of each are kept in one
# small box, where the routed skew between them stays small on every seed: the power-on
# counter beside PLL_B, the reference divider beside the clk_ref pin and PLL_A. The run
# stops if a domain holds more registers than its box can take.
GENERAL_CLOCK_DOMAINS = [
    ("clk_osc", re.compile(r"(^|[.$])clk_osc($|\$TRELLIS_IO_IN$)"), ("power_on", (116, 2, 117, 3)), 16),
    ("clk_ref", re.compile(r"(^|[.$])clk_ref($|\$TRELLIS_IO_IN$)"), ("reference_divider", (2, 2, 3, 3)), 8),
]

# Share of a region's LUT sites that its units may take. Above this the slice packer
# and the router run short of room around the hard blocks.
LUT_FILL = 0.8

LOGIC_TYPES = {"LUT4", "TRELLIS_FF", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4",
               "MULT18X18D", "ALU54B", "DP16KD", "TRELLIS_COMB", "TRELLIS_RAMW"}

# LUT sites per cell type. A distributed RAM takes three slices.
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6, "TRELLIS_COMB": 1}

PAIRING_DRIVERS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}

RESOURCES = ("LUT4", "DP16KD", "MULT18X18D")
SITE_TYPES = {"LUT4": "TRELLIS_COMB", "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}


class FloorplanError(Exception):
    pass


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    for position, part in enumerate(parts):
        for stem, pattern in INSTANCE.items():
            match = re.fullmatch(pattern + r"(?:_(\d+)|\[(\d+)\])?", part)
            if not match:
                continue
            index = match.group(1) or match.group(2)
            if index is None and position > 0:
                scope = re.fullmatch(r"\w+\[(\d+)\]", parts[position - 1])
                index = scope.group(1) if scope else None
            return stem, int(index) if index is not None else None
    return None


def demand_of(cells):
    count = Counter()
    for cell_type in cells:
        count["LUT4"] += LUT_SITES.get(cell_type, 0)
        if cell_type in ("DP16KD", "MULT18X18D"):
            count[cell_type] += 1
    return count


def plan_demand(stem):
    _, luts, ebr, mult = UNITS[stem]
    return Counter({"LUT4": luts, "DP16KD": ebr, "MULT18X18D": mult})


def hall_check(names, capacity_by_mask, demand):
    # Every set of regions must fit in the union of their sites, or no placement exists.
    # Only the smallest failing sets are reported.
    failures = []
    count = len(names)
    subsets = sorted(range(1, 1 << count), key=lambda subset: bin(subset).count("1"))
    for resource in RESOURCES:
        failing = []
        for subset in subsets:
            if any(smaller & subset == smaller for smaller in failing):
                continue
            need = sum(demand[index][resource] for index in range(count) if subset >> index & 1)
            room = sum(sites[resource] for mask, sites in capacity_by_mask.items() if mask & subset)
            if resource == "LUT4":
                room = int(room * LUT_FILL)
            if need > room:
                failing.append(subset)
                members = [names[index] for index in range(count) if subset >> index & 1]
                failures.append(f"{resource}: {need} needed, {room} available in " + " + ".join(members))
    return failures


def domain_cells(context, clock, pattern, limit):
    registers = []
    for name, cell in context.cells:
        if cell.type != "TRELLIS_FF":
            continue
        net = cell.ports["CLK"].net if "CLK" in cell.ports else None
        if net is not None and pattern.search(net.name):
            registers.append(name)
    if len(registers) > limit:
        raise FloorplanError(f"floorplan FAILED\n{clock} clocks {len(registers)} registers, "
                             f"its region takes {limit}")
    cells = set(registers)
    for name in registers:
        net = context.cells[name].ports["DI"].net
        driver = net.driver.cell if net is not None else None
        if driver is not None and driver.type in PAIRING_DRIVERS:
            cells.add(driver.name)
    return sorted(cells), len(registers)


def apply(context):
    boxes = [box for _, box, _ in REGIONS]
    names = [name for name, _, _ in REGIONS] + ["unconstrained"]
    everywhere = 1 << len(REGIONS)

    capacity_by_mask = defaultdict(Counter)
    for bel in context.getBels():
        bel_type = context.getBelType(bel)
        resource = next((key for key, site in SITE_TYPES.items() if site == bel_type), None)
        if resource is None:
            continue
        location = context.getBelLocation(bel)
        mask = everywhere
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                mask |= 1 << index
        capacity_by_mask[mask][resource] += 1

    owner = {}
    for index, (_, _, units) in enumerate(REGIONS):
        for unit in units:
            owner[unit] = index

    members = defaultdict(list)
    unconstrained = []
    for name, cell in context.cells:
        if cell.type not in LOGIC_TYPES:
            continue
        unit = unit_of(name)
        if unit in owner:
            members[unit].append((name, cell.type))
        else:
            unconstrained.append(cell.type)

    present = {stem for stem, _ in members}
    failures = []
    demand = []
    print("floorplan: region          units  cells     LUT4 need/room   EBR need/room  MULT need/room")
    for index, (name, box, units) in enumerate(REGIONS):
        need = Counter()
        matched = 0
        for unit in units:
            stem = unit[0]
            actual = demand_of(cell_type for _, cell_type in members[unit])
            planned = plan_demand(stem)
            for resource in RESOURCES:
                need[resource] += max(actual[resource], planned[resource])
            matched += len(members[unit])
            if stem in present and not members[unit]:
                failures.append(f"{name}: no cell matches {stem} {'' if unit[1] is None else unit[1]}, "
                                f"though other {stem} instances exist")
        demand.append(need)
        room = Counter()
        for mask, sites in capacity_by_mask.items():
            if mask >> index & 1:
                room.update(sites)
        print(f"floorplan: {name:16s} {len(units):5d} {matched:6d} "
              f"{need['LUT4']:8d}/{int(room['LUT4'] * LUT_FILL):<6d} "
              f"{need['DP16KD']:6d}/{room['DP16KD']:<6d} {need['MULT18X18D']:6d}/{room['MULT18X18D']:<6d}")

    demand.append(demand_of(unconstrained))
    failures += hall_check(names, capacity_by_mask, demand)

    absent = sorted(set(UNITS) - present)
    if absent:
        print("floorplan: not in the netlist, sized from the estimate only: " + ", ".join(absent))
    if failures:
        raise FloorplanError("floorplan FAILED\n" + "\n".join(failures))

    # The packer puts a flip-flop in the slice of the LUT that drives it. A flip-flop
    # whose LUT belongs to another region is left free, because the pair would have no
    # legal site and the strict legaliser of the static placer never gives up on it.
    region_of = {}
    for unit, cells in members.items():
        for cell_name, _ in cells:
            region_of[cell_name] = owner[unit]
    released = set()
    for unit, cells in members.items():
        for cell_name, cell_type in cells:
            if cell_type != "TRELLIS_FF":
                continue
            net = context.cells[cell_name].ports["DI"].net
            driver = net.driver.cell if net is not None else None
            if (driver is not None and driver.type in PAIRING_DRIVERS
                    and region_of.get(driver.name, owner[unit]) != owner[unit]):
                released.add(cell_name)

    constrained = 0
    for index, (name, box, units) in enumerate(REGIONS):
        context.createRectangularRegion(name, *box)
        for unit in units:
            for cell_name, _ in members[unit]:
                if cell_name not in released:
                    context.constrainCellToRegion(cell_name, name)
                    constrained += 1
    print(f"floorplan: {constrained} cells constrained to {len(REGIONS)} regions, "
          f"{len(released)} flip-flops left with their driving LUT in another region")

    for clock, pattern, (name, box), limit in GENERAL_CLOCK_DOMAINS:
        cells, registers = domain_cells(context, clock, pattern, limit)
        context.createRectangularRegion(name, *box)
        for cell_name in cells:
            context.constrainCellToRegion(cell_name, name)
        print(f"floorplan: {registers} {clock} registers and {len(cells) - registers} of their LUTs in {name} {box}")


if "ctx" in globals():
    apply(ctx)
