#!/usr/bin/env python3
"""Hand-off view check of hre."""

import argparse
import bisect
import csv
import hashlib
import os
import re
import sys

import signoff_config

# Clock of each interface, by port prefix
PORT_CLOCKS = {"rec_": "core_clk", "vrd_": "core_clk", "sni_": "core_clk", "csr_": "ctl_clk"}

# Supply pins and their use in the abstract
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Clocks that each mode creates on their own ports
CLOCKS = ["core_clk", "ctl_clk"]

# Largest difference in ps between a view's arc and the layout's own figure, on the optimistic
# side and on the pessimistic side. An optimistic view hides misses at the top, so it gets the
# tighter bound. The views read up to 6.1 ps of hold and 3.5 ps of setup above the layout at SS
# at 850 MHz, and the 1 GHz views' clock-to-output within 0.7 ps of the layout's.
OPTIMISM = 5.0
PESSIMISM = 8.0
# Sign of a pessimistic difference for each arc kind
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}

# Largest share of the slow view's clock-to-output that the fast view may reach. A fast
# view written with the slow corner also loaded comes near 1.
FAST_SHARE = 0.8

# Clock of the ports that the constraints time, scan included
SDC_PORT_CLOCKS = dict(PORT_CLOCKS, scan_="core_clk")

# Side of the die of each port, by name or prefix
PIN_SIDES = {"rec_": "west", "vrd_": "west", "sni_": "east", "csr_": "north", "scan_": "north",
             "core_clk": "north", "ctl_clk": "north", "core_rst_n": "north", "ctl_rst_n": "north"}

# Commands that a written SDC may hold, and the object queries inside them
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_max_area", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_port_fanout_number", "group_path",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
               "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Group:
    """One Liberty group: its kind, arguments, attributes and subgroups."""

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(
    r"""\s*(?:
      (?P<comment>/\*.*?\*/)
    | (?P<continuation>\\\n)
    | (?P<close>\})
    | (?P<head>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<open>\{|;)?
    | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
    )""",
    re.VERBOSE | re.DOTALL,
)


LIBERTY_ARGUMENT = re.compile(r'\s*(?:"([^"]*)"|([^,"]+))\s*,?')


def read_liberty(path):
    """Parse a Liberty file into its library group, and stop on any text that is not Liberty."""
    with open(path) as file:
        text = file.read()
    root = Group("file", [])
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("comment") or match.group("continuation"):
            continue
        if match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match.group("head"):
            args = [quoted if quoted else bare.strip()
                    for quoted, bare in LIBERTY_ARGUMENT.findall(match.group("args").replace("\\\n", " "))
                    if quoted or bare.strip()]
            if match.group("open") == "{":
                group = Group(match.group("head"), args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(match.group("head"), []).append(args)
        else:
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
    if len(stack) != 1 or len(root.groups) != 1:
        raise ValueError(f"{path}: expected exactly one library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolating beyond its ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


class Table:
    """A delay or constraint table with its template's axes."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args and group.args[0] != "scalar" else None
        self.variables = []
        axes = []
        for number in (1, 2):
            own = group.attributes.get(f"index_{number}")
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            source = own if own else template.attributes.get(f"index_{number}")
            if not source:
                raise ValueError(f"table {group.kind} has variable {variable} without an index")
            self.variables.append(variable)
            axes.append(numbers(source[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        if len(axes) == 2:
            if len(rows) == 1 and len(rows[0]) == len(axes[0]) * len(axes[1]):
                rows = [rows[0][i * len(axes[1]):(i + 1) * len(axes[1])] for i in range(len(axes[0]))]
            if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
                raise ValueError(f"table {group.kind} does not fit its template {group.args[0]}")
        self.axes = axes
        self.rows = rows

    def at(self, **point):
        """Value at the named point; variables not named are taken at 0."""
        coordinates = [point.get(variable, 0.0) for variable in self.variables]
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.axes[0], column, coordinates[0])


class TimingView:
    """Pins and arcs of the one cell of a timing view."""

    def __init__(self, path, top):
        self.path = path
        library = read_liberty(path)
        self.library = library.args[0]
        self.time_unit = library.attributes.get("time_unit")
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if [cell.args[0] for cell in cells] != [top]:
            raise ValueError(f"{path}: expected the one cell {top}, found {[cell.args[0] for cell in cells]}")
        self.area = float(cells[0].attributes.get("area", "0"))
        self.pins = {}
        pending = [cells[0]]
        while pending:
            group = pending.pop()
            for pin in group.find("pin"):
                self.pins[pin.args[0]] = pin
            pending.extend(group.find("bus"))
        self.templates = templates

    def arcs(self, pin_name, clock, kind):
        """Tables of one kind of arc (rising_edge, setup_rising, hold_rising) from the clock.

        Delay arcs come in pairs, late and early, the early one with an sdf_cond."""
        found = []
        for timing in self.pins[pin_name].find("timing"):
            if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != kind:
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            tables = {group.kind: Table(group, self.templates) for group in timing.groups}
            found.append((side, tables))
        return found

    def clock_to_output(self, pin_name, clock, load):
        """Late (largest) and early (smallest) clock-to-output at an ideal clock edge and the given load.

        The view gives an output pin the capacitance of the block's own net to that pin, and its
        tables count it in total_output_net_capacitance, as the timer at the top does when it adds
        the pin's capacitance to the load on the net; the arcs are read at that total."""
        values = {"late": [], "early": []}
        total = load + float(self.pins[pin_name].attributes.get("capacitance", "0"))
        for side, tables in self.arcs(pin_name, clock, "rising_edge"):
            for kind in ("cell_rise", "cell_fall"):
                if kind in tables:
                    values[side].append(tables[kind].at(total_output_net_capacitance=total))
        if not values["late"] or not values["early"]:
            return None
        return max(values["late"]), min(values["early"])

    def minimum_period(self, clock):
        """Shortest period of a clock that the block meets."""
        values = []
        for _, tables in self.arcs(clock, clock, "minimum_period"):
            values.extend(table.at() for table in tables.values())
        return max(values) if values else None

    def check(self, pin_name, clock, kind):
        """Largest setup or hold of a port at ideal clock and data edges."""
        values = []
        for _, tables in self.arcs(pin_name, clock, kind):
            for table_kind in ("rise_constraint", "fall_constraint"):
                if table_kind in tables:
                    values.append(tables[table_kind].at())
        return max(values) if values else None


def rtl_ports(path, top):
    """Bit-level ports and directions of the top module's ANSI port list."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    match = re.search(rf"\bmodule\s+{top}\b[^(]*\((.*?)\);", text, re.DOTALL)
    if not match:
        raise ValueError(f"{path}: no port list of module {top}")
    ports = {}
    for declaration in match.group(1).split(","):
        words = declaration.split()
        if not words:
            continue
        found = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not found:
            raise ValueError(f"{path}: unparsed port declaration {declaration.strip()!r}")
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def netlist_ports(path, top):
    """Bit-level ports of the top module of a flat netlist, supplies left out."""
    ports = {}
    with open(path) as file:
        in_module = False
        for line in file:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{top}\b", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if name in SUPPLIES:
                    continue
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\(|endmodule)", line):
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {top}")
    return ports


def die_area(path):
    """Die width and height in microns from a DEF's DIEAREA."""
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no rectangular DIEAREA")


def read_lef(path):
    """Macro name, size, pins (direction, use, layers) and obstruction rectangles of an abstract."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rectangle = tuple(float(value) for value in words[1:5])
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(rectangle)
                elif pin is not None:
                    pin["layers"].add(layer)
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif keyword == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def read_timed_ports(path):
    """Clocks and ports as the layout times them at one corner: each clock's period and the
    arrival of its port budgets' reference, and each port's clock, slacks and its figures in
    the terms of the view's arcs (setup and hold, or late and early clock-to-output)."""
    clocks = {}
    ports = {}

    def value(text):
        return None if text in ("-", "INF", "Inf", "inf", "-Inf") else float(text)

    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) == 6 and words[0] == "clock":
                clocks[words[1]] = {"period": float(words[2]), "mean": float(words[3]),
                                    "late": float(words[4]), "early": float(words[5])}
            elif len(words) == 8 and words[0] == "port":
                name, direction, clock = words[1:4]
                ports[name] = {"direction": direction, "clock": None if clock == "-" else clock,
                               "slack_max": value(words[4]), "slack_min": value(words[5]),
                               "late": value(words[6]), "early": value(words[7])}
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ports or not clocks:
        raise ValueError(f"{path}: no ports or no clocks")
    return clocks, ports


def sdc_words(command):
    """Words of one Tcl command, with bracketed and braced words kept whole."""
    words = []
    word = ""
    depth = 0
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ValueError(f"unbalanced brackets in {command[:60]!r}")
    if word:
        words.append(word)
    return words


def queried(word, query):
    """Names that a word asks for with one kind of query, such as get_ports."""
    names = []
    for braced, bare in re.findall(rf"\[{query}\s+(?:\{{([^}}]*)\}}|([^\]\s]+))\s*\]", word):
        names.extend((braced or bare).split())
    return names


def read_sdc(path):
    """Commands of a written SDC as (line, words), joined across continued lines."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append((number, sdc_words(line)))
    return commands


def time_scale(text):
    """Nanoseconds in one unit given as '1ps', 'ps' or '10ns'."""
    found = re.fullmatch(r"\s*(\d*\.?\d*)\s*(fs|ps|ns|us)\s*", text)
    if not found:
        raise ValueError(f"unknown time unit {text!r}")
    return float(found.group(1) or 1) * TIME_UNITS[found.group(2)]


def sdc_sources(path):
    """Files and digests that the first lines of a hand-off SDC name as read."""
    sources = []
    with open(path) as file:
        for line in file:
            found = re.match(r"# read (\S+) sha256 ([0-9a-f]{64}) from (\S+)$", line.rstrip("\n"))
            if found:
                sources.append((found.group(3), found.group(2)))
            elif not line.startswith("#"):
                break
    return sources


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        digest.update(file.read())
    return digest.hexdigest()


def check_sdc(label, mode, path, files, config, ports, default_unit, fail):
    """Sources, clocks of the mode and delays on every timed port of a hand-off SDC, against
    the files and the limits of the sign-off configuration."""
    if not os.path.isfile(path):
        fail(f"{label}: {path} is missing")
        return
    print(f"check: reading the {label} constraints {path}")
    faults = []

    def fault(message):
        faults.append(message)
        fail(f"{label}: {message}")

    # Exactly the files that sign-off reads for the mode, as they stand now
    sources = sdc_sources(path)
    if [name for name, _ in sources] != files:
        fault(f"written from {' '.join(name for name, _ in sources) or 'no named file'}, "
              f"the sign-off configuration reads {' '.join(files)}")
    for name, digest in sources:
        if os.path.isfile(name) and sha256(name) != digest:
            fault(f"written from another version of {name}")

    unit = default_unit
    clocks = {}
    delays = {}
    for number, words in read_sdc(path):
        command = words[0]
        if command not in SDC_COMMANDS:
            fault(f"line {number} runs {command}, which is no SDC command")
            continue
        line = " ".join(words)
        if re.search(r"(?:^|[\s{\[\"])/\w", line):
            fault(f"line {number} names a path of this machine")
        for name in re.findall(r"\[(\S+)", re.sub(r"\{[^{}]*\}", "{}", line)):
            if name not in SDC_QUERIES:
                fault(f"line {number} calls {name}, which is no SDC query")
        if "$" in re.sub(r"\{[^{}]*\}", "{}", line):
            fault(f"line {number} reads a Tcl variable")
        if command == "set_units" and "-time" in words:
            unit = time_scale(words[words.index("-time") + 1])
        elif command == "create_clock":
            name = words[words.index("-name") + 1] if "-name" in words else None
            period = float(words[words.index("-period") + 1]) if "-period" in words else None
            sources = [name for word in words for name in queried(word, "get_ports")]
            clocks.setdefault(name, []).append((period, sources))
        elif command in ("set_input_delay", "set_output_delay"):
            kind = command.split("_")[1]
            clock = None
            value = None
            targets = []
            sides = []
            position = 1
            while position < len(words):
                word = words[position]
                if word in ("-clock", "-reference_pin"):
                    if word == "-clock":
                        clock = (queried(words[position + 1], "get_clocks") or [words[position + 1]])[0]
                    position += 1
                elif word in ("-max", "-min"):
                    sides.append(word[1:])
                elif word.startswith("-"):
                    pass
                elif re.fullmatch(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", word):
                    value = float(word)
                else:
                    targets.extend(queried(word, "get_ports"))
                position += 1
            if value is None or not targets:
                fault(f"line {number}: {command} without a value or ports")
                continue
            for name in targets:
                for side in sides or ["max", "min"]:
                    delays.setdefault((name, kind, side), []).append((clock, value))
    if unit is None:
        fault("no time unit, neither set_units nor the timing view's")
        return
    print(f"check: {path} counts time in units of {unit * 1000:g} ps")

    # Clocks of the mode, with the periods of the sign-off configuration
    for name in CLOCKS:
        found = clocks.get(name, [])
        period = signoff_config.clock_period(config, name, mode)
        if period is None:
            fault(f"the sign-off configuration gives {name} no period in mode {mode}")
        elif not found:
            fault(f"no create_clock of {name}")
        elif len(found) > 1:
            fault(f"{name} is created {len(found)} times")
        elif found[0][0] is None or abs(found[0][0] * unit - period) > 0.5e-3:
            fault(f"{name} has a period of {found[0][0]}, the sign-off configuration gives {period:g} ns")
        elif found[0][1] != [name]:
            fault(f"{name} is created on {found[0][1]}, expected the port {name}")
    for name in sorted(set(clocks) - set(CLOCKS), key=str):
        fault(f"clock {name} is not a clock of the mode")

    # Delays on the interface ports, against the budgets of the sign-off configuration
    timed = 0
    budgets = {}
    for name, direction in sorted(ports.items()):
        prefix = next((prefix for prefix in SDC_PORT_CLOCKS if name.startswith(prefix)), None)
        if prefix is None:
            continue
        kind = "input" if direction == "input" else "output"
        other = "output" if kind == "input" else "input"
        timed += 1
        budget = signoff_config.port_budget(config, name, kind, mode)
        if budget is None:
            fault(f"the sign-off configuration gives {name} no {kind} budget in mode {mode}")
            continue
        for side, limit in zip(("min", "max"), budget):
            found = delays.get((name, kind, side), [])
            if not found:
                fault(f"{name} has no {side} {kind} delay")
                continue
            if [clock for clock, _ in found] != [SDC_PORT_CLOCKS[prefix]]:
                fault(f"{name} has its {side} {kind} delay from {[clock for clock, _ in found]}, "
                      f"expected {SDC_PORT_CLOCKS[prefix]} alone")
            value = found[0][1] * unit
            if side == "max" and abs(value - limit) > 0.5e-3:
                fault(f"{name} has a max {kind} delay of {value:.3f} ns, the sign-off configuration "
                      f"gives {limit:.3f} ns")
            elif side == "min" and value > limit + 0.5e-3:
                fault(f"{name} has a min {kind} delay of {value:.3f} ns, above the sign-off "
                      f"configuration's {limit:.3f} ns")
            budgets.setdefault((prefix, kind, side), set()).add(round(value * 1000, 1))
        if (name, other, "max") in delays or (name, other, "min") in delays:
            fault(f"{name} is an {kind} and has an {other} delay")
    if not faults:
        periods = " and ".join(f"{name} {signoff_config.clock_period(config, name, mode) / unit:g}" for name in CLOCKS)
        print(f"PASS {label}: read from {' '.join(files)}, clocks {periods} in the file's units, "
              f"the sign-off budgets on all {timed} interface and scan port bits")
    return budgets


def compare_effective(label, path, effective, fail):
    """The commands of a hand-off SDC against the constraints that a sign-off run read, with
    times in ns and values rounded to a tenth of a picosecond."""
    if not os.path.isfile(effective):
        fail(f"{label}: sign-off's constraints {effective} are missing")
        return

    def commands(file, scale):
        found = set()
        for _, words in read_sdc(file):
            if words[0] == "current_design":
                continue
            normal = []
            for word in words:
                # Each run names the register nearest the mean clock arrival under its own
                # extraction, so the reference pins may differ between the two
                if normal and normal[-1] == "-reference_pin":
                    word = "REFERENCE"
                if re.fullmatch(r"-?\d+\.\d+", word):
                    number = float(word) * scale if words[0] not in ("set_timing_derate", "set_load") else float(word)
                    word = f"{number:.4f}"
                normal.append(word)
            found.add(" ".join(normal))
        return found

    ours = commands(path, 1e-3)
    theirs = commands(effective, 1.0)
    missing = sorted(theirs - ours)
    extra = sorted(ours - theirs)
    for line in missing[:5]:
        fail(f"{label}: sign-off read {line[:160]}, which the hand-off SDC lacks")
    for line in extra[:5]:
        fail(f"{label}: the hand-off SDC holds {line[:160]}, which sign-off did not read")
    if missing or extra:
        fail(f"{label}: {len(missing)} commands of {effective} missing and {len(extra)} others")
    else:
        print(f"PASS {label}: the same {len(ours)} commands as sign-off's {effective}")


def check_pins(path, ports, lef_pins, die, fail):
    """Every port exactly once in the pin order, on its planned side, in order along each side."""
    if not os.path.isfile(path):
        fail(f"pins: {path} is missing")
        return
    print(f"check: reading the pin order {path}")
    faults = []

    def fault(message):
        faults.append(message)
        fail(f"pins: {message}")

    lengths = {"north": die[0], "south": die[0], "east": die[1], "west": die[1]}
    seen = {}
    last = {}
    counts = {side: 0 for side in lengths}
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != ["pin", "direction", "side", "layer", "position_um"]:
        fault(f"{path} does not start with the header pin,direction,side,layer,position_um")
        return
    for number, row in enumerate(rows[1:], 2):
        try:
            name, direction, side, layer, position = row
            position = float(position)
        except ValueError:
            fault(f"line {number}: unparsed row {','.join(row)!r}")
            continue
        if side not in lengths or direction not in ("input", "output") or not re.fullmatch(r"M\d+", layer):
            fault(f"line {number}: unparsed row {','.join(row)!r}")
            continue
        if name in seen:
            fault(f"{name} is listed on lines {seen[name]} and {number}")
            continue
        seen[name] = number
        counts[side] += 1
        if name not in ports:
            fault(f"{name} is not a port of the RTL")
            continue
        if direction != ports[name]:
            fault(f"{name} is listed as {direction}, the RTL has an {ports[name]}")
        planned = next((value for key, value in PIN_SIDES.items() if name.startswith(key)), None)
        if planned is None:
            fault(f"{name} has no planned side")
        elif side != planned:
            fault(f"{name} is on the {side} side, planned {planned}")
        if name in lef_pins and layer not in lef_pins[name]["layers"]:
            fault(f"{name} is listed on {layer}, the abstract has it on {' '.join(sorted(lef_pins[name]['layers']))}")
        if not 0 <= position <= lengths[side]:
            fault(f"{name} at {position:.3f} um lies beyond the {side} side's {lengths[side]:.3f} um")
        if side in last and position < last[side][1]:
            fault(f"{name} at {position:.3f} um is listed after {last[side][0]} at {last[side][1]:.3f} um "
                  f"on the {side} side")
        last[side] = (name, position)
    for name in sorted(set(ports) - set(seen)):
        fault(f"port {name} missing")
    if not faults:
        print(f"PASS pins: all {len(ports)} port bits once, on their planned sides, in order "
              f"({', '.join(f'{side} {count}' for side, count in counts.items())})")


def bus_ranges(names):
    """Short form of a list of port bits, with runs of a bus as NAME[LOW:HIGH]."""
    buses = {}
    for name in names:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            buses.setdefault(name, [])
    parts = []
    for base, bits in buses.items():
        if not bits:
            parts.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return " ".join(parts)


def port_clock(name):
    for prefix, clock in PORT_CLOCKS.items():
        if name.startswith(prefix):
            return clock
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="hre")
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--netlist", help="final netlist, whose ports must equal the RTL's")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for its modes and budgets")
    parser.add_argument("--views", nargs="+", required=True, metavar="CORNER=FILE",
                        help="timing view of each corner, slow, typical and fast")
    parser.add_argument("--ports", nargs="+", required=True, metavar="CORNER=FILE",
                        help="the layout's timing of the ports at each corner")
    parser.add_argument("--blocked-layers", nargs="+", default=[], help="layers the abstract must block over the die")
    parser.add_argument("--load", type=float, default=4.0, help="output load for the clock-to-output arcs, fF")
    parser.add_argument("--sdc", nargs="+", default=[], metavar="MODE:CORNER=FILE",
                        help="hand-off SDC of each mode at each corner")
    parser.add_argument("--signoff-out", help="folder of a sign-off run, whose constraints the SDC files must equal")
    parser.add_argument("--pins", required=True, help="pin order of the final layout")
    args = parser.parse_args()
    faults = []

    def fail(message):
        faults.append(message)
        print(f"FAIL {message}")

    print(f"check: reading the ports of {args.top} in {args.rtl}")
    ports = rtl_ports(args.rtl, args.top)
    clocked = {name: port_clock(name) for name in ports if port_clock(name)}
    print(f"check: {len(ports)} port bits, {len(clocked)} of them on an interface clock")

    if args.netlist:
        print(f"check: reading the ports of {args.netlist}")
        routed = netlist_ports(args.netlist, args.top)
        for name in sorted(set(ports) - set(routed)):
            fail(f"netlist: port {name} missing")
        for name in sorted(set(routed) - set(ports)):
            fail(f"netlist: port {name} not in the RTL")
        if set(ports) == set(routed):
            print(f"PASS netlist: the same {len(routed)} ports as the RTL")

    # Abstract
    width, height = die_area(args.def_file)
    print(f"check: die of {args.def_file} is {width:.3f} x {height:.3f} um")
    macro, size, pins, obstructions = read_lef(args.lef)
    print(f"check: abstract {macro} of {args.lef}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    if macro != args.top:
        fail(f"LEF: macro {macro}, expected {args.top}")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        fail(f"LEF: size {size[0]:.3f} x {size[1]:.3f} um differs from the die {width:.3f} x {height:.3f} um")
    missing = 0
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            fail(f"LEF: port {name} missing")
            missing += 1
        elif not pin["layers"]:
            fail(f"LEF: port {name} has no shape")
        elif pin["direction"] != direction.upper():
            fail(f"LEF: port {name} is {pin['direction']}, expected {direction.upper()}")
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        fail(f"LEF: pin {name} is not a port of the RTL")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["layers"]:
            fail(f"LEF: supply pin {name} missing, or not USE {use} with shapes")
        else:
            print(f"check: supply pin {name} on {' '.join(sorted(pin['layers']))}")
    for layer in args.blocked_layers:
        if not any(abs(x0) < 0.0005 and abs(y0) < 0.0005 and abs(x1 - width) < 0.0005 and abs(y1 - height) < 0.0005
                   for x0, y0, x1, y1 in obstructions.get(layer, [])):
            fail(f"LEF: layer {layer} is not blocked over the die")
    layers = " ".join(sorted(set().union(*(pin["layers"] for pin in pins.values()))))
    print(f"check: pins on {layers}, obstructions on {' '.join(obstructions)}")
    if not missing and macro == args.top:
        print(f"PASS LEF: {len(ports)} ports and {len(SUPPLIES)} supply pins")

    # Sign-off configuration
    config = signoff_config.read_config(args.config)
    modes = signoff_config.modes(config)
    read = ", ".join(f"{mode} from {' '.join(files)}" for mode, files in modes)
    print(f"check: {args.config} reads {read}")

    def pairs(entries, option):
        found = {}
        for entry in entries:
            key, _, path = entry.partition("=")
            if not path:
                fail(f"{option} {entry} is not KEY=FILE")
            found[key] = path
        return found

    view_files = pairs(args.views, "--views")
    port_files = pairs(args.ports, "--ports")
    corners = list(signoff_config.CORNERS)
    for corner in corners:
        if corner not in view_files or corner not in port_files:
            fail(f"views: no {corner} view or layout timing given")

    # Timing views, each against the layout's own timing of its corner, in the main mode
    main_mode = modes[0][0]
    views = {}
    layouts = {}
    for corner in corners:
        if corner not in view_files or corner not in port_files:
            continue
        print(f"check: reading the {corner} view {view_files[corner]}")
        view = TimingView(view_files[corner], args.top)
        views[corner] = view
        faults_before = len(faults)
        for name, direction in sorted(ports.items()):
            if name not in view.pins:
                fail(f"{corner} view: port {name} missing")
            elif view.pins[name].attributes.get("direction") != direction:
                fail(f"{corner} view: port {name} is {view.pins[name].attributes.get('direction')}, expected {direction}")
        clocks, timed = read_timed_ports(port_files[corner])
        layouts[corner] = (clocks, timed)
        untimed = []
        compared = 0
        for name, clock in sorted(clocked.items()):
            if name not in timed:
                fail(f"{corner} view: the layout's port list {port_files[corner]} lacks {name}")
                continue
            if name not in view.pins:
                continue
            layout = timed[name]
            if layout["clock"] is None:
                untimed.append(name)
                continue
            if layout["clock"] != clock:
                fail(f"{corner} view: {name} is timed on {layout['clock']} in the layout, expected {clock}")
                continue
            if layout["slack_max"] is None or layout["slack_max"] < 0 or layout["slack_min"] is None \
                    or layout["slack_min"] < 0:
                fail(f"{corner} view: {name} misses its budget in the layout (slack {layout['slack_max']} "
                     f"and {layout['slack_min']} ps)")
            if ports[name] == "output":
                measured = view.clock_to_output(name, clock, args.load)
                arcs = (("late", None if measured is None else measured[0]),
                        ("early", None if measured is None else measured[1]))
            else:
                arcs = (("setup", view.check(name, clock, "setup_rising")),
                        ("hold", view.check(name, clock, "hold_rising")))
            # The time that an input's arcs leave outside the block, counted from the arrival
            # that its budget counts from, against the budget of the sign-off configuration
            if ports[name] == "input" and None not in (arcs[0][1], arcs[1][1]) and clock in clocks:
                budget = signoff_config.port_budget(config, name, "input", main_mode)
                hold_margin, setup_margin = signoff_config.clock_uncertainty(config, clock, main_mode)
                reference = clocks[clock]
                outside = reference["period"] - 1000 * setup_margin - reference["late"] - arcs[0][1]
                needed = arcs[1][1] + 1000 * hold_margin - reference["early"]
                if budget is None:
                    fail(f"{corner} view: the sign-off configuration gives {name} no budget")
                elif outside < 1000 * budget[1] - 0.5:
                    fail(f"{corner} view: {name} leaves {outside:.1f} ps outside the block, the sign-off "
                         f"budget is {1000 * budget[1]:.1f} ps")
                elif needed > 1000 * budget[0] + 0.5:
                    fail(f"{corner} view: {name} needs {needed:.1f} ps of hold outside the block, the sign-off "
                         f"budget gives {1000 * budget[0]:.1f} ps")
            for (kind, arc), figure in zip(arcs, (layout["late"], layout["early"])):
                if arc is None:
                    fail(f"{corner} view: port {name} has no {kind} arc from {clock}, which the layout times")
                    continue
                difference = (arc - figure) * PESSIMISTIC_SIGN[kind]
                if difference > PESSIMISM or difference < -OPTIMISM:
                    fail(f"{corner} view: {name} {kind} {arc:.1f} ps differs from the layout's {figure:.1f} ps")
                compared += 1
        for prefix in PORT_CLOCKS:
            if all(name in untimed for name in clocked if name.startswith(prefix)):
                fail(f"{corner} view: the layout times no {prefix} port, so its port list can't be right")
        if untimed:
            print(f"check: {len(untimed)} clocked port bits are not timed in the layout and need no arc: "
                  f"{bus_ranges(untimed)}")
        for clock in CLOCKS:
            if clock in view.pins and view.pins[clock].attributes.get("clock") != "true":
                fail(f"{corner} view: {clock} is not a clock pin")
        if len(faults) == faults_before:
            print(f"PASS {corner} view: library {view.library}, {len(view.pins)} pins, {compared} arcs on "
                  f"{len(clocked) - len(untimed)} clocked port bits agree with the layout, which meets every budget")

    # Faster corners below slower ones
    for faster, slower in (("fast", "typical"), ("typical", "slow"), ("fast", "slow")):
        if faster not in views or slower not in views:
            continue
        worse = 0
        compared = 0
        largest = 0.0
        for name, clock in sorted(clocked.items()):
            if ports[name] != "output" or any(name not in views[corner].pins for corner in (faster, slower)):
                continue
            low = views[faster].clock_to_output(name, clock, args.load)
            high = views[slower].clock_to_output(name, clock, args.load)
            if low is None or high is None:
                continue
            compared += 1
            for side, high_value, low_value in zip(("late", "early"), high, low):
                limit = FAST_SHARE * high_value if (faster, slower) == ("fast", "slow") else high_value
                largest = max(largest, low_value / high_value)
                if low_value >= limit:
                    worse += 1
                    fail(f"{faster} view: {name} {side} clock-to-output {low_value:.1f} ps is not below "
                         f"{'0.8 of ' if limit != high_value else ''}the {slower} view's {high_value:.1f} ps")
        if not compared:
            fail(f"{faster} view: no clock-to-output to compare with the {slower} view")
        elif not worse:
            print(f"PASS {faster} view: clock-to-output below the {slower} view's on all {compared} outputs, "
                  f"at most {100 * largest:.0f}% of it")
        for clock in CLOCKS:
            low = views[faster].minimum_period(clock) if clock in views[faster].pins else None
            high = views[slower].minimum_period(clock) if clock in views[slower].pins else None
            if low is None or high is None:
                fail(f"views: no minimum period of {clock}")
            elif low >= high:
                fail(f"{faster} view: minimum period of {clock} {low:.1f} ps is not below the {slower} view's "
                     f"{high:.1f} ps")

    # Constraints of each mode at each corner, with the timing views' unit where the file sets none
    files = pairs(args.sdc, "--sdc")
    unit = time_scale(views["slow"].time_unit) if "slow" in views and views["slow"].time_unit else None
    budgets = {}
    for mode, sources in modes:
        for corner in corners:
            label = f"SDC {mode} {corner}"
            path = files.pop(f"{mode}:{corner}", None)
            if path is None:
                fail(f"{label}: no file given")
                continue
            found = check_sdc(label, mode, path, sources, config, ports, unit, fail)
            for key, values in (found or {}).items():
                budgets.setdefault((mode,) + key, set()).update(values)
            if args.signoff_out:
                effective = os.path.join(args.signoff_out, "timing", mode, signoff_config.CORNERS[corner],
                                         "effective.sdc")
                compare_effective(label, path, effective, fail)
    for key in files:
        fail(f"SDC {key}: not a mode and corner of the sign-off configuration")

    # Pin order
    check_pins(args.pins, ports, pins, (width, height), fail)

    # Worst arcs of each interface, in ps
    if views:
        print(f"check: worst arcs of each interface at an ideal clock edge, outputs at {args.load:g} fF, in ps")
        print(f"  {'ports':<16} {'arc':<22} " + " ".join(f"{corner:>8}" for corner in views))
        for prefix, clock in PORT_CLOCKS.items():
            for direction, kinds in (("input", ("setup", "hold")), ("output", ("late", "early"))):
                names = [name for name in clocked if name.startswith(prefix) and ports[name] == direction
                         and all(layouts[corner][1].get(name, {}).get("clock") for corner in views)]
                if not names:
                    continue
                for kind in kinds:
                    values = []
                    for corner, view in views.items():
                        if direction == "input":
                            arcs = [view.check(name, clock, f"{kind}_rising") for name in names]
                        else:
                            arcs = [view.clock_to_output(name, clock, args.load)[kind == "early"] for name in names]
                        arcs = [arc for arc in arcs if arc is not None]
                        values.append((min if kind == "early" else max)(arcs) if arcs else None)
                    label = {"late": "clock-to-output late", "early": "clock-to-output early"}.get(kind, kind)
                    print(f"  {prefix + ' ' + direction + 's':<16} {label:<22} "
                          + " ".join("-".rjust(8) if value is None else f"{value:8.1f}" for value in values))
        for corner, (clocks, _) in layouts.items():
            print("  " + ", ".join(f"{clock} at {corner}: budgets count from {entry['late']:.1f} ps (late) "
                                   f"and {entry['early']:.1f} ps (early), mean arrival {entry['mean']:.1f} ps"
                                   for clock, entry in clocks.items()))

    if faults:
        print(f"HANDOFF CHECK FAIL: {len(faults)} faults")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
