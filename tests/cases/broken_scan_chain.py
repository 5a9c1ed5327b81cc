#!/usr/bin/env python3
# Netlist with one flop left out of a scan chain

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
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Take the flop in the middle of the chain and its successor
chain = read_chains(options.chains)[options.chain]
flops = [name for kind, name in chain if kind == "flop"]
middle = flops[len(flops) // 2]
after = flops[len(flops) // 2 + 1]
design = netlist_reader.Netlist(options.netlist)
feed = design.instances[middle].pins["SI"]

# Feed the successor from the middle flop's own scan input, so that the middle flop is skipped
design.rewrite({(after, "SI"): design.source_name(feed)}, options.out)
print(f"broken chain {options.chain}: SI of {after} moved from {design.instances[after].pins['SI']} "
      f"to {feed}, the scan input of {middle}")
