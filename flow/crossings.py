#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"
CLOCK_DOC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "clock_reset.rst")
CROSSING_HEADER = ("Crossing", "From", "To", "Synchronizer", "Path", "Allowance", "Bound")
RULES = ("destination", "faster", "flag", "skew", "cell", "io")


class CrossingError(Exception):
    pass


# ROUTE DELAYS INSIDE NEXTPNR
# Run by nextpnr-ecp5 --run. The routing comes back from the ROUTING attributes of the
# routed JSON, and getNetinfoRouteDelay walks it pip by pip.
def dump_route_delays(context, path):
    with open(path, "w") as handle:
        for name, net in context.nets:
            driver = net.driver
            if driver.cell is None:
                continue
            routed = len(net.wires) > 0
            for user in net.users:
                delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
                handle.write(json.dumps([driver.cell.name, driver.port, user.cell.name, user.port,
                                         round(delay, 4), routed]) + "\n")


def route_delays(routed_path, work_dir):
    dump = os.path.join(work_dir, "route_delays.jsonl")
    log = os.path.join(work_dir, "route_delays.log")
    command = ["nextpnr-ecp5", *DEVICE, "--json", routed_path, "--no-pack",
               "--run", os.path.abspath(__file__), "--log", log, "-q"]
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ, CROSSINGS_DUMP=dump)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        raise CrossingError(f"cannot run nextpnr-ecp5: {error}")
    if result.returncode != 0 or not os.path.exists(dump):
        raise CrossingError(f"nextpnr-ecp5 could not reload {routed_path} (exit {result.returncode}, see {log})")
    delays = {}
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            try:
                driver, driver_port, user, user_port, delay, routed = json.loads(line)
            except ValueError:
                raise CrossingError(f"{dump}:{number}: unparsed line")
            delays[(driver, driver_port, user, user_port)] = (float(delay), bool(routed))
    if not delays:
        raise CrossingError(f"{dump}: no routed arc")
    return delays


# CELL FIGURES FROM THE TRELLIS DATABASE
def trellis_figures(path):
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise CrossingError(f"Trellis timing database: {error}")

    def worst_path(cell, source=None, target=None):
        values = [entry["rising"][2] for entry in cells.get(cell, []) if entry["type"] == "IOPath"
                  and (source is None or entry["from_pin"] == source)
                  and (target is None or re.fullmatch(target, entry["to_pin"]))]
        if not values:
            raise CrossingError(f"Trellis timing database has no {cell} {source} -> {target}")
        return max(values) / 1000.0

    def setup(cell, pin):
        values = [entry["setup"][2] for entry in cells.get(cell, []) if entry["type"] == "SetupHold"
                  and re.fullmatch(pin, entry["pin"])]
        if not values:
            raise CrossingError(f"Trellis timing database has no setup for {cell} {pin}")
        return max(values) / 1000.0

    return {
        "ff_clock_to_q": worst_path("SLOGICB", "CLK", r"Q\d"),
        "lut": worst_path("SLOGICB", None, r"F\d|OFX\d"),
        "carry": worst_path("SCCU2C"),
        "lutram_clock_to_f": worst_path("SDPRAME", "WCK"),
        "setup": {
            "DI": setup("SLOGICB", r"DI\d"), "M": setup("SLOGICB", r"M\d"),
            "CE": setup("SLOGICB", "CE"), "LSR": setup("SLOGICB", "LSR"),
            "WD": setup("SDPRAME", r"WD\d"), "WAD": setup("SDPRAME", r"WAD\d"),
            "WRE": setup("SDPRAME", "WRE"),
        },
        "pin": {standard: worst_path(f"PIO:IOTYPE={standard}", "PAD", "PADDI")
                for standard in ("LVCMOS18", "LVCMOS33")},
    }


# CROSSING TABLE OF THE CLOCK AND RESET NOTE
def rst_tables(lines):
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index].rstrip()) and index + 2 < len(lines):
            rule = lines[index].rstrip()
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
            end = index + 1
            while end < len(lines) and lines[end].rstrip() != rule:
                end += 1
            header = [lines[index + 1][a:b if k + 1 < len(spans) else None].strip()
                      for k, (a, b) in enumerate(spans)]
            close = end + 1
            while close < len(lines) and lines[close].rstrip() != rule:
                close += 1
            if close >= len(lines):
                raise CrossingError(f"table at line {index + 1} is not closed")
            rows = []
            for number in range(end + 1, close):
                line = lines[number].rstrip("\n")
                if not line.strip():
                    continue
                cells = [line[a:spans[k + 1][0]].strip() if k + 1 < len(spans) else line[a:].strip()
                         for k, (a, b) in enumerate(spans)]
                if cells[0] or not rows:
                    rows.append((number + 1, cells))
                else:
                    previous = rows[-1][1]
                    rows[-1] = (rows[-1][0], [(old + " " + new).strip() for old, new in zip(previous, cells)])
            yield header, rows
            index = close + 1
        else:
            index += 1


def read_clock_note(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CrossingError(f"clock note: {error}")

    clocks, crossings = None, None
    for header, rows in rst_tables(lines):
        if header[:2] == ["Clock", "Frequency"]:
            clocks = {}
            for number, cells in rows:
                match = re.match(r"([\d.]+) MHz", cells[1])
                if not match:
                    raise CrossingError(f"{path}:{number}: unparsed clock frequency {cells[1]!r}")
                clocks[cells[0]] = float(match.group(1))
        elif tuple(header) == CROSSING_HEADER:
            crossings = []
            for number, cells in rows:
                row = dict(zip(CROSSING_HEADER, cells))
                sink = re.fullmatch(r"``(.+)``", row["Path"])
                rule = re.search(r"\b(" + "|".join(RULES) + r")\b", row["Allowance"])
                if not sink or not rule:
                    raise CrossingError(f"{path}:{number}: unparsed crossing row")
                allowance = re.match(r"([\d.]+) ns", row["Allowance"])
                if rule.group(1) not in ("cell", "io") and not allowance:
                    raise CrossingError(f"{path}:{number}: allowance without a figure")
                crossings.append({
                    "line": number, "name": row["Crossing"], "from": row["From"], "to": row["To"],
                    "synchronizer": row["Synchronizer"], "pattern": sink.group(1), "rule": rule.group(1),
                    "allowance": float(allowance.group(1)) if allowance else None, "groups": [],
                })
    if clocks is None:
        raise CrossingError(f"{path}: clock table not found")
    if crossings is None:
        raise CrossingError(f"{path}: crossing table not found (header {' | '.join(CROSSING_HEADER)})")
    return clocks, crossings


# A path pattern is "source -> sink" with * for any text. A row may give several,
# separated by commas.
def pattern_regex(pattern):
    alternatives = ["".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", one.strip()))
                    for one in re.split(r",\s+", pattern)]
    return re.compile("|".join(f"(?:{alternative})" for alternative in alternatives))


# NETLIST
def generated(name):
    return re.search(r"_(TRELLIS_FF|TRELLIS_IO|LUT4|CCU2C|DP16KD|MULT18X18D|DPR16X4)|\$", name) is not None


def name_score(name):
    return (generated(name), -name.count("."), len(name), name)


class Netlist:
    def __init__(self, path, clocks):
        try:
            with open(path) as handle:
                design = json.load(handle)
            module = next(iter(design["modules"].values()))
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError, StopIteration, AttributeError) as error:
            raise CrossingError(f"{path}: not a routed nextpnr JSON ({error})")
        if not any("NEXTPNR_BEL" in cell.get("attributes", {}) for cell in self.cells.values()):
            raise CrossingError(f"{path}: no placed cell, not a routed design")

        self.clocks = clocks
        self.netnames = netnames
        self.names = {}
        for name, entry in netnames.items():
            for bit in entry["bits"]:
                self.names.setdefault(bit, []).append((entry.get("hide_name", 0), name))
        self.driver = {}
        self.users = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users.setdefault(bit, []).append((cell_name, port))

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    # The readable name of a net: an RTL name before a generated one, then the deepest
    # hierarchy, then the shortest.
    def net_name(self, bit):
        names = [re.sub(r"^\$glbnet\$", "", name) for _, name in self.names.get(bit, [])]
        if not names:
            return f"net {bit}"

        return min(names, key=name_score)

    def clock(self, bit, where):
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            found = set()
            for _, name in self.names.get(bit, []):
                leaf = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", name).split(".")[-1]
                if leaf in self.clocks:
                    found.add(leaf)
            if len(found) == 1:
                return found.pop()
            if len(found) > 1:
                raise CrossingError(f"{where}: clock net is named after {sorted(found)}")
            driver = self.driver.get(bit)
            if driver is None or self.cells[driver[0]]["type"] != "DCCA":
                break
            bit = self.bit(driver[0], "CLKI")
        raise CrossingError(f"{where}: clock net {self.net_name(bit)} is not in the clock table")


# CELL ROLES
# Every cell type gets a role. A type that is not listed stops the run, so a new
# primitive cannot carry a crossing past the script unseen.
DP16KD_PIN = re.compile(r"(DI|AD|DO|CE|OCE|WE|CS|RST|CLK)([AB])\d*")
COMB_PASS = {"TRELLIS_RAMW", "DCCA"}
KNOWN = COMB_PASS | {"EHXPLLL", "USRMCLK", "DCSC", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "MULT18X18D",
                     "ALU54B", "DP16KD", "TRELLIS_FF", "TRELLIS_COMB"}


class Analysis:
    def __init__(self, netlist, delays, figures):
        self.netlist = netlist
        self.delays = delays
        self.figures = figures
        self.arrival = {}
        self.unrouted = set()

    def route(self, bit, cell_name, port):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return 0.0
        key = (driver[0], driver[1], cell_name, port)
        if key not in self.delays:
            raise CrossingError(f"no routed delay for {driver[0]}.{driver[1]} -> {cell_name}.{port}")
        delay, routed = self.delays[key]
        if not routed:
            self.unrouted.add(self.netlist.net_name(bit))
        return delay

    def domain_of(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        where = f"{cell_name}.{port}"
        if kind == "TRELLIS_FF":
            return self.netlist.clock(self.netlist.bit(cell_name, "CLK"), where)
        if kind == "TRELLIS_COMB":
            return self.netlist.clock(self.netlist.bit(cell_name, "WCK"), where)
        if kind == "DP16KD":
            return self.netlist.clock(self.netlist.bit(cell_name, "CLK" + self.ram_port(cell_name, port)), where)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.netlist.clock(self.netlist.bit(cell_name, "CLK"), where)
        if kind in ("MULT18X18D", "ALU54B"):
            found = {self.netlist.clock(bit, where) for clock_port in ("CLK0", "CLK1", "CLK2", "CLK3")
                     for bit in [self.netlist.bit(cell_name, clock_port)] if bit is not None}
            if len(found) != 1:
                raise CrossingError(f"{where}: {kind} on clocks {sorted(found)}")
            return found.pop()
        if kind == "DCSC":
            return self.netlist.clock(self.netlist.bit(cell_name, "DCSOUT"), where)
        raise CrossingError(f"{where}: no clock for a {kind} cell")

    # In the 36-bit mode one port writes both halves and the other reads them, and
    # a ROM has one clock for both halves.
    def ram_port(self, cell_name, port):
        match = DP16KD_PIN.fullmatch(port)
        connected = [letter for letter in "AB" if self.netlist.bit(cell_name, "CLK" + letter) is not None]
        if len(connected) == 1:
            return connected[0]
        widths = [self.netlist.cells[cell_name]["parameters"].get("DATA_WIDTH_" + letter, "0") for letter in "AB"]
        if all(int(str(width).strip() or "0", 2) == 36 for width in widths) and match.group(1) in ("DI", "DO"):
            writer = [letter for letter in "AB" if self.netlist.bit(cell_name, "WE" + letter) is not None]
            if len(writer) == 1:
                return writer[0] if match.group(1) == "DI" else "AB".replace(writer[0], "")
        return match.group(2)

    # Arrival of every source domain at a net: worst delay from the launching
    # register, the register itself, and the number of logic levels on the way.
    def sources(self, bit):
        if bit in self.arrival:
            return self.arrival[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.arrival:
                stack.pop()
                continue
            pending = self.pending_inputs(current)
            if pending:
                stack.extend(pending)
                continue
            self.arrival[current] = self.compute(current)
            stack.pop()
        return self.arrival[bit]

    def comb_inputs(self, cell_name):
        cell = self.netlist.cells[cell_name]
        return [(port, bits[0]) for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" and bits and not isinstance(bits[0], str)
                and port != "WCK"]

    def pending_inputs(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or not self.is_comb(driver[0]):
            return []
        return [input_bit for _, input_bit in self.comb_inputs(driver[0]) if input_bit not in self.arrival]

    def is_comb(self, cell_name):
        cell = self.netlist.cells[cell_name]
        if cell["type"] in COMB_PASS:
            return True
        if cell["type"] == "TRELLIS_COMB":
            return cell["parameters"].get("MODE", "LOGIC") not in ("DPRAM", "RAMW_BLOCK")
        if cell["type"] in ("MULT18X18D", "ALU54B"):
            return all(self.netlist.bit(cell_name, port) is None for port in ("CLK0", "CLK1", "CLK2", "CLK3"))
        return False

    def compute(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return {}
        cell_name, port = driver
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if self.is_comb(cell_name):
            if kind == "TRELLIS_COMB":
                mode = cell["parameters"].get("MODE", "LOGIC")
                delay = self.figures["carry"] if mode == "CCU2" else self.figures["lut"]
                levels = 1
            else:
                delay, levels = 0.0, 0
            result = {}
            for input_port, input_bit in self.comb_inputs(cell_name):
                route = self.route(input_bit, cell_name, input_port)
                for domain, (arrival, source, count) in self.arrival[input_bit].items():
                    candidate = (arrival + route + delay, source, count + levels)
                    if domain not in result or candidate[0] > result[domain][0]:
                        result[domain] = candidate
            return result
        if kind == "TRELLIS_FF":
            return {self.domain_of(cell_name, "CLK"): (self.figures["ff_clock_to_q"], cell_name, 0)}
        if kind == "TRELLIS_COMB":
            return {("memory", self.domain_of(cell_name, "WCK")):
                    (self.figures["lutram_clock_to_f"], cell_name, 0)}
        if kind == "TRELLIS_IO":
            port_name = self.netlist.net_name(bit)
            standard = cell["parameters"].get("IO_TYPE", cell["attributes"].get("IO_TYPE", "LVCMOS33"))
            return {("pin", port_name): (self.figures["pin"].get(standard.strip(), self.figures["pin"]["LVCMOS33"]),
                                         cell_name, 0)}
        if kind == "EHXPLLL" and port == "LOCK":
            return {("async", cell_name): (0.0, cell_name, 0)}
        if kind in ("DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D", "ALU54B"):
            return {self.domain_of(cell_name, port): (0.0, cell_name, 0)}
        if kind in KNOWN:
            return {}
        raise CrossingError(f"{cell_name}: unknown cell type {kind}")

    def sink_ports(self, cell_name):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        inputs = [(port, bits[0]) for port, bits in cell["connections"].items()
                  if cell["port_directions"].get(port) == "input" and bits and not isinstance(bits[0], str)]
        setup = self.figures["setup"]
        if kind == "TRELLIS_FF":
            return [(port, bit, setup[port]) for port, bit in inputs if port in ("DI", "M", "CE", "LSR")]
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            return [(port, bit, setup[re.sub(r"\d+$", "", port)]) for port, bit in inputs
                    if re.fullmatch(r"WD|WAD\d|WRE", port)]
        if kind == "DP16KD":
            return [(port, bit, 0.0) for port, bit in inputs if not port.startswith("CLK")]
        if kind in ("MULT18X18D", "ALU54B") and not self.is_comb(cell_name):
            return [(port, bit, 0.0) for port, bit in inputs if not port.startswith("CLK")]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return [(port, bit, 0.0) for port, bit in inputs if port not in ("CLK", "DI", "PADDI", "ECLK")]
        if kind == "DCSC":
            return [(port, bit, 0.0) for port, bit in inputs if port in ("SEL0", "SEL1", "MODESEL")]
        return []

    def crossings(self):
        found = []
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] not in KNOWN:
                raise CrossingError(f"{cell_name}: unknown cell type {cell['type']}")
            for port, bit, setup in self.sink_ports(cell_name):
                arrivals = self.sources(bit)
                if not arrivals:
                    continue
                to_domain = self.domain_of(cell_name, port)
                route = self.route(bit, cell_name, port)
                for domain, (arrival, source, levels) in arrivals.items():
                    if isinstance(domain, tuple) and domain[0] == "pin" and cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                        continue
                    from_domain = domain if isinstance(domain, str) else domain[0] if domain[0] != "memory" else domain[1]
                    if from_domain == to_domain:
                        continue
                    found.append({
                        "from": from_domain, "to": to_domain, "memory": isinstance(domain, tuple) and domain[0] == "memory",
                        "source": source, "source_net": self.source_name(source, domain),
                        "sink": cell_name, "sink_port": port, "sink_net": self.sink_name(cell_name),
                        "bound": arrival + route + setup, "levels": levels,
                    })
            found.extend(self.memory_crossings(cell_name))
        for crossing in found:
            crossing["path"] = f"{crossing['source_net']} -> {crossing['sink_net']}"
        return found

    def output_port(self, cell_name):
        cell = self.netlist.cells[cell_name]
        for port in ("Q", "F", "O", "LOCK", "DCSOUT"):
            bits = cell["connections"].get(port)
            if bits and not isinstance(bits[0], str) and bits[0] in self.netlist.users:
                return port
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" and bits and not isinstance(bits[0], str):
                return port
        return None

    def source_name(self, cell_name, domain):
        if isinstance(domain, tuple) and domain[0] == "pin":
            return re.sub(r"\$TRELLIS_IO_IN$", "", domain[1])
        return self.sink_name(cell_name)

    def sink_name(self, cell_name):
        if self.netlist.cells[cell_name]["type"] in ("DP16KD", "DCSC"):
            return cell_name
        port = self.output_port(cell_name)
        bit = self.netlist.bit(cell_name, port) if port else None
        name = self.netlist.net_name(bit) if bit is not None else cell_name
        # nextpnr keeps one name a net, often a generated one, but a flip-flop keeps
        # its register name in its own, e.g. u_ref_monitor.ref_lost_TRELLIS_FF_Q
        register = re.fullmatch(r"(.+?)_TRELLIS_FF_Q(_\d+)?", cell_name)
        if generated(name) and register and not generated(register.group(1)):
            return register.group(1)
        return name

    # A dual-clock EBR written on one port and read on the other crosses inside the cell.
    def memory_crossings(self, cell_name):
        cell = self.netlist.cells[cell_name]
        if cell["type"] != "DP16KD":
            return []
        written, read = set(), set()
        for port, bits in cell["connections"].items():
            match = DP16KD_PIN.fullmatch(port)
            if not match or not bits or isinstance(bits[0], str):
                continue
            if match.group(1) == "DI":
                written.add(self.ram_port(cell_name, port))
            elif match.group(1) == "DO" and bits[0] in self.netlist.users:
                read.add(self.ram_port(cell_name, port))
        found = []
        for write_port in written:
            for read_port in read:
                from_domain = self.domain_of(cell_name, "CLK" + write_port)
                to_domain = self.domain_of(cell_name, "CLK" + read_port)
                if from_domain != to_domain:
                    found.append({"from": from_domain, "to": to_domain, "memory": True, "source": cell_name,
                                  "source_net": cell_name, "sink": cell_name, "sink_port": "DO" + read_port,
                                  "sink_net": cell_name, "bound": None, "levels": 0})

        return found


# REPORT
def allowance_of(row, clocks):
    rule, from_domain, to_domain = row["rule"], row["from"], row["to"]
    if rule in ("cell", "io"):
        return None
    if rule in ("destination", "skew"):
        return 1000.0 / clocks[to_domain]
    if rule == "flag":
        return 2000.0 / clocks[to_domain]
    return min(1000.0 / clocks[name] for name in (from_domain, to_domain) if name in clocks)


def row_bound(row):
    # A reset bridge must release both of its flops within one cycle, so its figure
    # is the spread of the release arrivals rather than their delay.
    bounds = [crossing["bound"] for crossing in row["groups"] if crossing["bound"] is not None]
    if not bounds:
        return None, None
    if row["rule"] == "skew":
        return max(bounds) - min(bounds), max(row["groups"], key=lambda item: item["bound"] or 0)
    worst = max((crossing for crossing in row["groups"] if crossing["bound"] is not None), key=lambda item: item["bound"])
    return worst["bound"], worst


def check(crossings, rows, clocks):
    failures = []
    compiled = [(row, pattern_regex(row["pattern"])) for row in rows]
    unlisted = {}
    for crossing in crossings:
        matches = [row for row, regex in compiled
                   if row["from"] == crossing["from"] and row["to"] == crossing["to"] and regex.fullmatch(crossing["path"])]
        if matches:
            matches[0]["groups"].append(crossing)
        else:
            unlisted.setdefault((crossing["from"], crossing["to"], crossing["path"]), crossing)

    for row in rows:
        if row["to"] not in clocks:
            failures.append(f"line {row['line']}: destination {row['to']} is not a clock of the table")
            continue
        expected = allowance_of(row, clocks)
        if expected is not None and abs(expected - row["allowance"]) > 0.05:
            failures.append(f"line {row['line']}: allowance {row['allowance']} ns, the {row['rule']} rule gives {expected:.2f} ns")
        if not row["groups"]:
            failures.append(f"line {row['line']}: {row['name']} ({row['from']} to {row['to']}, {row['pattern']}) "
                            "is not in the routed design")
            continue
        bound, _ = row_bound(row)
        if expected is not None and bound is not None and bound > expected:
            failures.append(f"line {row['line']}: {row['name']} bound {bound:.2f} ns exceeds {expected:.2f} ns")

    for crossing in unlisted.values():
        failures.append(f"crossing not in the table: {crossing['from']} -> {crossing['to']}, {crossing['path']} "
                        f"({crossing['sink']}.{crossing['sink_port']})")
    return failures


def print_table(rows, clocks, routed_path):
    print(f"clock crossings of {routed_path}")
    print(f"  {'line':>4s} {'crossing':36s} {'from':9s} {'to':10s} {'rule':11s} {'nets':>4s} {'levels':>6s} "
          f"{'bound ns':>8s} {'allow ns':>8s} {'margin ns':>9s}  worst path")
    for row in rows:
        groups = row["groups"]
        allowance = allowance_of(row, clocks) if row["to"] in clocks else None
        levels = max((crossing["levels"] for crossing in groups), default=0)
        bound, worst = row_bound(row)
        figures = ("missing" if not groups else "in cell") if bound is None else f"{bound:8.2f}"
        allow = f"{allowance:8.2f}" if allowance is not None else f"{'':8s}"
        margin = f"{allowance - bound:9.2f}" if allowance is not None and bound is not None else f"{'':9s}"
        print(f"  {row['line']:4d} {row['name'][:36]:36s} {row['from'][:9]:9s} {row['to']:10s} {row['rule']:11s} "
              f"{len(groups):4d} {levels:6d} {figures:>8s} {allow} {margin}  {worst['path'] if worst else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--table", default=CLOCK_DOC, help="clock and reset note holding the crossing table")
    parser.add_argument("--work", help="folder for the delay dump (a temporary folder by default)")
    parser.add_argument("--list", action="store_true", help="print every crossing net")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.routed):
            raise CrossingError(f"{args.routed}: no such file")
        clocks, rows = read_clock_note(args.table)
        figures = trellis_figures(TRELLIS_TIMING)
        netlist = Netlist(args.routed, clocks)
        with tempfile.TemporaryDirectory() as scratch:
            work = args.work or scratch
            os.makedirs(work, exist_ok=True)
            delays = route_delays(args.routed, work)
        analysis = Analysis(netlist, delays, figures)
        crossings = analysis.crossings()
        if analysis.unrouted:
            raise CrossingError(f"{len(analysis.unrouted)} crossing nets carry no routing, e.g. {sorted(analysis.unrouted)[0]}")
        failures = check(crossings, rows, clocks)
    except CrossingError as error:
        print(f"crossings: FAIL {error}", file=sys.stderr)
        return 1

    if args.list:
        for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"], item["path"])):
            bound = "in cell" if crossing["bound"] is None else f"{crossing['bound']:.3f}"
            print(f"  {crossing['from']:10s} {crossing['to']:10s} {bound:>8s} {crossing['levels']:2d}  "
                  f"{crossing['path']} ({crossing['sink_port']})")
    print_table(rows, clocks, args.routed)
    for failure in failures:
        print(f"  FAIL {failure}")
    print("crossings: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if "ctx" in globals():
    dump_route_delays(ctx, os.environ["CROSSINGS_DUMP"])  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
