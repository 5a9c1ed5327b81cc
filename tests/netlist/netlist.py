# Flat gate-level netlist reader

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()
    if position != len(text):
        raise ValueError(f"netlist: cannot read text at offset {position}")


def plain(name):
    """Name as written, without the leading backslash of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    """One flat module: ports, instances with their pin nets, and assigns."""

    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        self.path = path
        self.ports = {}
        self.buses = set()
        self.instances = {}
        self.assigns = []
        self._read()
        self.drivers = {}
        self.loads = {}

    def _read(self):
        stream = list(tokens(self.text))
        index = 0

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise ValueError(f"netlist: expected '{value}' at offset {stream[index][2]}, found '{stream[index][1]}'")
            index += 1

        def net():
            nonlocal index
            kind, value, _, _ = stream[index]
            if value == "{":
                index += 1
                bits = []
                while stream[index][1] != "}":
                    bits.extend(net())
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                return bits
            if value == ")":
                return []
            index += 1
            name = plain(value) if kind == "escaped" else value
            if kind != "constant" and stream[index][1] == "[":
                high = int(stream[index + 1][1])
                if stream[index + 2][1] == ":":
                    low = int(stream[index + 3][1])
                    index += 5
                    step = 1 if low > high else -1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{name}[{high}]"]
            if kind == "constant":
                return [value]
            width = self.ports.get(name, (None, 1))[1]
            if width > 1:
                return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
            return [name]

        expect("module")
        self.module = stream[index][1]
        while stream[index][1] != ";":
            index += 1
        index += 1
        while stream[index][1] != "endmodule":
            kind, value, start, _ = stream[index]
            if value in ("input", "output", "inout", "wire"):
                index += 1
                width = 1
                if stream[index][1] == "[":
                    width = abs(int(stream[index + 1][1]) - int(stream[index + 3][1])) + 1
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        if value != "wire":
                            self.ports[plain(stream[index][1])] = (value, width)
                        if width > 1:
                            self.buses.add(plain(stream[index][1]))
                    index += 1
                index += 1
            elif value == "assign":
                index += 1
                target = net()
                expect("=")
                source = net()
                expect(";")
                self.assigns.extend(zip(target, source))
            else:
                cell = plain(value)
                index += 1
                name = plain(stream[index][1])
                index += 1
                instance = Instance(cell, name, start, 0)
                expect("(")
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    bits = net()
                    expect(")")
                    instance.pins[pin] = bits[0] if len(bits) == 1 else bits
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                instance.end = stream[index][3]
                expect(";")
                self.instances[name] = instance

    def connect(self, outputs):
        """Map nets to their driving (instance, pin) and to their loads; outputs(cell) names output pins."""
        for instance in self.instances.values():
            driven = outputs(instance.cell)
            for pin, bits in instance.pins.items():
                for bit in (bits if isinstance(bits, list) else [bits]):
                    if pin in driven:
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        for target, source in self.assigns:
            self.drivers.setdefault(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))

    def rewrite(self, changes, path):
        """Write a copy with pins reconnected; changes maps (instance, pin) to the new net text."""
        pieces = []
        position = 0
        for instance in sorted({self.instances[name] for name, _ in changes}, key=lambda item: item.start):
            body = self.text[instance.start:instance.end]
            for (name, pin), new in changes.items():
                if name != instance.name:
                    continue
                body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin), lambda _: f".{pin}({new})", body)
                if count != 1:
                    raise ValueError(f"netlist: pin {pin} of {name} found {count} times")
            pieces.append(self.text[position:instance.start])
            pieces.append(body)
            position = instance.end
        pieces.append(self.text[position:])
        with open(path, "w") as file:
            file.write("".join(pieces))

    def source_name(self, net):
        """Net in Verilog source form: a bus bit, a constant, or a name escaped where it needs to be."""
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in self.buses:
            return f"{verilog_name(match.group(1))}[{match.group(2)}]"
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", net):
            return net
        return verilog_name(net)


def verilog_name(name):
    """Name in Verilog source form, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def model_outputs(paths):
    """Output pins of each cell, from its simulation model."""
    outputs = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(pins)
    return outputs
