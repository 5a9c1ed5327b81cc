#!/usr/bin/env python3
"""Threshold voltage check of hre."""

import argparse
import re
import sys
from collections import Counter

# Cell name suffixes of the kit's flavours
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Cells without logic, which take no part in the share
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"check: reading the cells of {args.def_file}")
    counts = Counter()
    unknown = Counter()
    in_components = False
    with open(args.def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not in_components or words[0] != "-":
                continue
            master = words[2]
            if master.startswith(PHYSICAL):
                continue
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if match and match.group(1) in FLAVOURS:
                counts[FLAVOURS[match.group(1)]] += 1
            elif master.startswith("fakeram"):
                counts["macro"] += 1
            else:
                unknown[master] += 1

    if unknown:
        print(f"FAIL flavours: {sum(unknown.values())} cells of no known flavour, such as {list(unknown)[:5]}")
        return 1
    cells = sum(count for name, count in counts.items() if name != "macro")
    if cells == 0:
        print("FAIL flavours: no standard cells found")
        return 1
    for name in ("SLVT", "LVT", "RVT"):
        print(f"check: {name} {counts[name]} cells, {100.0 * counts[name] / cells:.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    if share > args.limit:
        print(f"FAIL SLVT share: {share:.2f}% of {cells} cells, over {args.limit}%")
        return 1
    print(f"PASS SLVT share: {share:.2f}% of {cells} cells, limit {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
