#!/usr/bin/env python3
# Netlist with the reset of one register cut

import argparse
import itertools
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as netlist_reader  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--register", default="u_csr.write_answer")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the logic functions of the cells
functions = {}
for path in options.models:
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        assigns = re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", match.group(2))
        if len(assigns) == 1 and not re.search(r"\b(always|reg)\b", match.group(2)):
            functions[match.group(1)] = assigns[0]
outputs = netlist_reader.model_outputs(options.models)
design = netlist_reader.Netlist(options.netlist)
design.connect(lambda cell: outputs.get(cell, set()))


settled = {}


def value(net, asserted):
    """Settled value of a net in use with the resets held, or None where it depends on other state."""
    key = (net, asserted)
    if key not in settled:
        settled[key] = None
        settled[key] = evaluate(net, asserted)
    return settled[key]


def evaluate(net, asserted):
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    if net in ("scan_mode", "scan_en"):
        return 0
    if net.endswith("_rst_n"):
        return 0 if asserted else 1
    driver = design.drivers.get(net)
    if driver is None:
        return None
    instance, pin = driver
    if instance == "assign":
        return value(pin, asserted)
    if instance.cell.startswith("DFF"):
        data = value(instance.pins["D"], asserted)
        return None if data is None else 1 - data
    if instance.cell not in functions or functions[instance.cell][0] != pin:
        return None
    expression = re.sub(r"1'b([01])", r"\1", functions[instance.cell][1])
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    known = {name: value(instance.pins[name], asserted) for name in names}
    free = [name for name in names if known[name] is None]
    results = set()
    for guess in itertools.product((0, 1), repeat=len(free)):
        results.add(eval(expression, {}, {**known, **dict(zip(free, guess))}) & 1)
    return results.pop() if len(results) == 1 else None


# Find the register
matches = [name for name in design.instances if name.startswith(options.register + "$")
           or name == options.register]
if len(matches) != 1:
    netlist_reader.fail(f"register {options.register} matches {len(matches)} instances")
register = design.instances[matches[0]]

# Walk back from its data input to the nearest pin that carries the reset
queue = [(register.pins["D"], register, "D", 0)]
cut = None
while queue and cut is None:
    net, reader, pin, depth = queue.pop(0)
    inactive = value(net, False)
    active = value(net, True)
    if inactive is not None and active is not None and inactive != active:
        cut = (reader, pin, net, inactive)
        break
    driver = design.drivers.get(net)
    if driver is None or driver[0] == "assign" or depth >= 6:
        continue
    instance = driver[0]
    if instance.cell in functions:
        for input_pin, input_net in instance.pins.items():
            if input_pin != driver[1]:
                queue.append((input_net, instance, input_pin, depth + 1))
if cut is None:
    netlist_reader.fail(f"no reset found in the data cone of {register.name}")

# Hold that pin at the level it has when the reset is released
reader, pin, net, inactive = cut
design.rewrite({(reader.name, pin): f"1'b{inactive}"}, options.out)
print(f"cut reset of {register.name}: pin {pin} of {reader.name} ({reader.cell}) moved from {net} to 1'b{inactive}")
