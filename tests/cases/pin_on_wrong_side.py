#!/usr/bin/env python3
# Pin order with one pin moved to the wrong side

import argparse
import csv

SIDES = ["north", "east", "south", "west"]

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--pin", default="sni_tready")
parser.add_argument("--side", default="west")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Move the pin to the same height on the other edge
with open(options.pins, newline="") as file:
    header, *rows = list(csv.reader(file))
moved = [row for row in rows if row[0] == options.pin]
if len(moved) != 1:
    raise SystemExit(f"{options.pins}: {options.pin} is listed {len(moved)} times")
was = moved[0][2]
moved[0][2] = options.side

# Sort the rows again, so that the order along each side still holds
rows.sort(key=lambda row: (SIDES.index(row[2]), float(row[4])))
with open(options.out, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
print(f"moved pin {options.pin} from the {was} side to the {options.side} side at {moved[0][4]} um")
