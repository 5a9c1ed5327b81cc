#!/usr/bin/env python3
# Netlist with every scan lockup latch replaced by a buffer

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as netlist_reader  # noqa: E402
from prepare import read_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
parser.add_argument("--out", required=True)
parser.add_argument("--out-chains", required=True)
options = parser.parse_args()

chains = read_chains(options.chains)
lockups = {name: chain for chain, members in chains.items() for kind, name in members if kind == "lockup"}
if not lockups:
    netlist_reader.fail(f"{options.chains} lists no lockup latch")
design = netlist_reader.Netlist(options.netlist)

# Put a buffer from D to Q in place of each latch
pieces = []
position = 0
for instance in sorted((design.instances[name] for name in lockups), key=lambda item: item.start):
    data = design.source_name(instance.pins["D"])
    output = design.source_name(instance.pins["Q"])
    pieces.append(design.text[position:instance.start])
    pieces.append(f"{options.buffer} {netlist_reader.verilog_name(instance.name)} (.A({data}), .Y({output}));")
    position = instance.end
pieces.append(design.text[position:])
with open(options.out, "w") as file:
    file.write("".join(pieces))

# Keep the chain list to the flops
with open(options.chains) as source, open(options.out_chains, "w") as target:
    for line in source:
        if line.split()[1:2] != ["lockup"]:
            target.write(line)
print(f"lockup latches replaced by {options.buffer}: {' '.join(sorted(lockups))} in chains "
      f"{' '.join(str(chain) for chain in sorted(set(lockups.values())))}")
