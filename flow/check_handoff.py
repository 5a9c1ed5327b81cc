#!/usr/bin/env python3
"""Hand-off view check of hre."""

import argparse
import bisect
import re
import sys

# Clock of each interface, by port prefix
PORT_CLOCKS = {"rec_": "core_clk", "vrd_": "core_clk", "sni_": "core_clk", "csr_": "ctl_clk"}

# Supply pins and their use in the abstract
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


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
        """Late (largest) and early (smallest) clock-to-output at an ideal clock edge and the given load."""
        values = {"late": [], "early": []}
        for side, tables in self.arcs(pin_name, clock, "rising_edge"):
            for kind in ("cell_rise", "cell_fall"):
                if kind in tables:
                    values[side].append(tables[kind].at(total_output_net_capacitance=load))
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
    """Setup and hold slack of each port of the layout, None where it is not timed."""
    timed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            name, _, slack_max, slack_min = words
            timed[name] = tuple(None if value == "INF" else float(value) for value in (slack_max, slack_min))
    if not timed:
        raise ValueError(f"{path}: no ports")
    return timed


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
    parser.add_argument("--slow", required=True, help="slow corner timing view")
    parser.add_argument("--fast", required=True, help="fast corner timing view")
    parser.add_argument("--slow-ports", required=True, help="ports and slacks of the slow corner's layout")
    parser.add_argument("--fast-ports", required=True, help="ports and slacks of the fast corner's layout")
    parser.add_argument("--blocked-layers", nargs="+", default=[], help="layers the abstract must block over the die")
    parser.add_argument("--load", type=float, default=4.0, help="output load for the reported arcs, fF")
    parser.add_argument("--ports", nargs="*", default=[], help="ports whose arcs are reported")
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

    # Timing views
    views = {}
    ports_files = {"slow": args.slow_ports, "fast": args.fast_ports}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        print(f"check: reading the {corner} view {path}")
        view = TimingView(path, args.top)
        views[corner] = view
        faults_before = len(faults)
        for name, direction in sorted(ports.items()):
            if name not in view.pins:
                fail(f"{corner} view: port {name} missing")
            elif view.pins[name].attributes.get("direction") != direction:
                fail(f"{corner} view: port {name} is {view.pins[name].attributes.get('direction')}, expected {direction}")
        timed = read_timed_ports(ports_files[corner])
        untimed = []
        for name, clock in sorted(clocked.items()):
            if name not in timed:
                fail(f"{corner} view: the layout's port list {ports_files[corner]} lacks {name}")
                continue
            if name not in view.pins:
                continue
            slack_max, slack_min = timed[name]
            if ports[name] == "output":
                kinds = ["rising_edge"] if slack_max is not None or slack_min is not None else []
            else:
                kinds = (["setup_rising"] if slack_max is not None else []) + \
                        (["hold_rising"] if slack_min is not None else [])
            if not kinds:
                untimed.append(name)
            for kind in kinds:
                if not view.arcs(name, clock, kind):
                    fail(f"{corner} view: port {name} has no {kind} arc from {clock}, which the layout times")
        for prefix in PORT_CLOCKS:
            if all(name in untimed for name in clocked if name.startswith(prefix)):
                fail(f"{corner} view: the layout times no {prefix} port, so its port list can't be right")
        if untimed:
            print(f"check: {len(untimed)} clocked port bits are not timed in the layout and need no arc: "
                  f"{bus_ranges(untimed)}")
        for clock in sorted(set(PORT_CLOCKS.values())):
            if clock in view.pins and view.pins[clock].attributes.get("clock") != "true":
                fail(f"{corner} view: {clock} is not a clock pin")
        if len(faults) == faults_before:
            print(f"PASS {corner} view: library {view.library}, {len(view.pins)} pins, "
                  f"arcs on all {len(clocked) - len(untimed)} clocked port bits that the layout times")

    # Fast view below the slow one
    slower = 0
    compared = 0
    for name, clock in sorted(clocked.items()):
        if ports[name] != "output" or any(name not in view.pins for view in views.values()):
            continue
        slow = views["slow"].clock_to_output(name, clock, args.load)
        fast = views["fast"].clock_to_output(name, clock, args.load)
        if slow is None or fast is None:
            continue
        compared += 1
        for side, slow_value, fast_value in zip(("late", "early"), slow, fast):
            if fast_value >= slow_value:
                slower += 1
                fail(f"fast view: {name} {side} clock-to-output {fast_value:.1f} ps is not below the slow "
                     f"view's {slow_value:.1f} ps")
    if not compared:
        fail("fast view: no clock-to-output to compare with the slow view")
    elif not slower:
        print(f"PASS fast view: clock-to-output below the slow view's on all {compared} outputs")
    for clock in sorted(set(PORT_CLOCKS.values())):
        slow = views["slow"].minimum_period(clock) if clock in views["slow"].pins else None
        fast = views["fast"].minimum_period(clock) if clock in views["fast"].pins else None
        if slow is None or fast is None:
            fail(f"views: no minimum period of {clock}")
        elif fast >= slow:
            fail(f"fast view: minimum period of {clock} {fast:.1f} ps is not below the slow view's {slow:.1f} ps")
        else:
            print(f"PASS fast view: minimum period of {clock} {fast:.1f} ps, below the slow view's {slow:.1f} ps")

    # Example arcs
    if args.ports:
        print(f"check: arcs at an ideal clock edge, outputs at {args.load:g} fF, in ps")
        print(f"  {'port':<14} {'arc':<22} {'slow':>8} {'fast':>8}")
    for name in args.ports:
        clock = port_clock(name)
        if name not in ports or clock is None:
            fail(f"report: {name} is not a clocked port")
            continue
        if ports[name] == "output":
            rows = [("clock-to-output late", lambda view: view.clock_to_output(name, clock, args.load), 0),
                    ("clock-to-output early", lambda view: view.clock_to_output(name, clock, args.load), 1)]
        else:
            rows = [("setup", lambda view: view.check(name, clock, "setup_rising"), None),
                    ("hold", lambda view: view.check(name, clock, "hold_rising"), None)]
        for label, measure, index in rows:
            values = []
            for corner in ("slow", "fast"):
                value = measure(views[corner]) if name in views[corner].pins else None
                if value is not None and index is not None:
                    value = value[index]
                values.append("-" if value is None else f"{value:.1f}")
            print(f"  {name:<14} {label:<22} {values[0]:>8} {values[1]:>8}")

    if faults:
        print(f"HANDOFF CHECK FAIL: {len(faults)} faults")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
