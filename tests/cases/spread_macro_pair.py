#!/usr/bin/env python3
# Placed layout with buffer macros 1 and 3 moved east, and a row behind them

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="path", required=True)
parser.add_argument("--shift", type=float, default=13.0, help="um that macros 1 and 3 move east")
parser.add_argument("--out", required=True)
options = parser.parse_args()

with open(options.path) as file:
    lines = file.readlines()
units = next(float(line.split()[3]) for line in lines if line.startswith("UNITS "))
shift = round(options.shift * units)

# Move the north row's second pair toward the middle gap
placement = re.compile(r"^(\s*- u_bank\.macro\\\[([13])\\\]\.u_sram\.u_ram \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \).*)$")
start = None
moved = 0
for number, line in enumerate(lines):
    match = placement.match(line)
    if match:
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(2) == "1":
            start = (x, y)
        lines[number] = f"{match.group(1)}{x + shift} {y}{match.group(5)}\n"
        moved += 1
if moved != 2 or start is None:
    raise SystemExit(f"{options.path}: found {moved} of buffer macros 1 and 3")

# Add a 4 um row in the middle of the gap that opened behind macro 1
last_row = max(number for number, line in enumerate(lines) if line.startswith("ROW "))
site = lines[last_row].split()[2]
step = int(lines[last_row].split()[11])
sites = round(4 * units / step)
x = start[0] + shift // 2 - sites * step // 2
y = start[1] + round(40 * units)
lines.insert(last_row + 1, f"ROW ROW_gap {site} {x} {y} N DO {sites} BY 1 STEP {step} 0 ;\n")

with open(options.out, "w") as file:
    file.writelines(lines)
print(f"moved buffer macros 1 and 3 east by {options.shift} um, added a row at {x / units:.3f} {y / units:.3f} um")
