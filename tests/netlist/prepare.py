#!/usr/bin/env python3
# Bench inputs from the routed netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
from netlist import fail, verilog_name  # noqa: E402


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or words[1] not in ("flop", "lockup"):
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            name = re.sub(r"\\(.)", r"\1", words[2])
            chains.setdefault(int(words[0]), []).append((words[1], name))
    return chains


def clock_root(design, net, outputs):
    """Port behind a clock net, through buffers, inverters and clock gates, with the inversions counted."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in design.ports:
            return net, inversions
        driver = design.drivers.get(net)
        if driver is None:
            return None, inversions
        instance, _ = driver
        if instance == "assign":
            net = driver[1]
            continue
        inputs = [pin for pin in instance.pins if pin not in outputs.get(instance.cell, set())]
        if instance.cell.startswith("ICG"):
            net = instance.pins["CLK"]
        elif re.match(r"(BUF|HB|CKBUF)", instance.cell) and inputs == ["A"]:
            net = instance.pins["A"]
        elif re.match(r"(INV|CKINV)", instance.cell) and inputs == ["A"]:
            net = instance.pins["A"]
            inversions += 1
        else:
            return None, inversions
    return None, inversions


def count_task(name, signals, known):
    """A task that counts the known (or unknown) signals of a list and names the first."""
    test = "!$isunknown" if known else "$isunknown"
    lines = [f"task automatic {name}(output int count, output string first);", "  count = 0;", "  first = \"\";"]
    for signal in signals:
        lines.append(f"  if ({test}({signal})) begin")
        lines.append(f"    if (count == 0) first = \"{signal.replace(chr(92), chr(92) * 2)}\";")
        lines.append("    count++;")
        lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell-bench", required=True)
    parser.add_argument("--dir", required=True)
    options = parser.parse_args()
    os.makedirs(options.dir, exist_ok=True)

    print(f"prepare: reading {options.netlist}", flush=True)
    try:
        design = netlist_reader.Netlist(options.netlist)
    except (OSError, ValueError) as error:
        fail(f"netlist not read: {error}")
    outputs = netlist_reader.model_outputs(options.models)
    design.connect(lambda cell: outputs.get(cell, set()))
    cells = {}
    for instance in design.instances.values():
        cells.setdefault(instance.cell, []).append(instance)
    print(f"prepare: {len(design.instances)} instances of {len(cells)} cells", flush=True)

    # Write empty models for cells without pins, such as taps
    stubs = []
    for cell, members in sorted(cells.items()):
        if cell in outputs:
            continue
        if any(member.pins for member in members):
            fail(f"cell {cell} has no simulation model and has pins")
        stubs.append(cell)
    with open(os.path.join(options.dir, "stubs.v"), "w") as file:
        for cell in stubs:
            file.write(f"module {cell};\nendmodule\n")
    print(f"prepare: {len(stubs)} cells without pins get empty models: {' '.join(stubs) or 'none'}", flush=True)

    # Find the state variable of the register models
    state = {}
    for path in options.models:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            registers = re.findall(r"\breg\s+(?:\[[^\]]*\]\s*)?(\w+)\s*(?:\[[^\]]*\])?\s*;", match.group(2))
            if registers:
                state[match.group(1)] = registers[0]

    # Probe registers and memories that must start unknown
    probes = []
    for cell in sorted(cells):
        if re.match(r"(SDF|DFF|DLL)", cell):
            if cell not in state:
                fail(f"register cell {cell} has no state variable in its model")
            for member in cells[cell][:2]:
                probes.append(f"dut.{verilog_name(member.name)}.{state[cell]}")
        elif cell.startswith("fakeram"):
            for member in cells[cell]:
                probes.append(f"dut.{verilog_name(member.name)}.mem[0]")
                probes.append(f"dut.{verilog_name(member.name)}.rd_out")
    enables = [f"dut.{verilog_name(member.name)}.{pin}" for cell in sorted(cells) if cell.startswith("fakeram")
               for member in cells[cell] for pin in ("ce_in", "we_in")]
    gates = [f"dut.{verilog_name(member.name)}.ENA" for cell in sorted(cells) if cell.startswith("ICG")
             for member in cells[cell]]
    with open(os.path.join(options.dir, "probes.svh"), "w") as file:
        file.write(f"localparam int PROBES = {len(probes)};\n")
        file.write(count_task("count_known_probes", probes, known=True))
        file.write(f"localparam int ENABLES = {len(enables)};\n")
        file.write(count_task("count_unknown_enables", enables, known=False))
        file.write(f"localparam int GATES = {len(gates)};\n")
        file.write(count_task("count_unknown_gates", gates, known=False))
    print(f"prepare: {len(probes)} registers and memory words probed for an unknown start, "
          f"{len(enables)} macro enables and {len(gates)} clock gate enables listed", flush=True)

    # List the register cells for the check of their models
    kinds = {"SCAN_FLOP": ("SDF", "SCAN_FLOPS"), "FLOP": ("DFF", "FLOPS"), "LATCH": ("DLL", "LATCHES")}
    with open(os.path.join(options.dir, "register_cells.svh"), "w") as file:
        uses = []
        for kind, (prefix, count) in kinds.items():
            used = [cell for cell in sorted(cells) if cell.startswith(prefix)]
            file.write(f"localparam int {count} = {len(used)};\n")
            uses.extend(f"  `{kind}({index}, {cell})" for index, cell in enumerate(used))
        file.write("`define REGISTER_CELLS \\\n" + " \\\n".join(uses) + "\n")
    others = [cell for cell in sorted(cells) if cell in state and not cell.startswith(("SDF", "DFF", "DLL", "fakeram"))
              and not cell.startswith("ICGx1_ASAP7_75t_R")]
    if others:
        fail(f"register cells without a model check: {' '.join(others)}")

    # Check the chains against the netlist
    if options.chains:
        chains = read_chains(options.chains)
        width = design.ports.get("scan_out", (None, 0))[1]
        if sorted(chains) != list(range(width)):
            fail(f"{options.chains} lists chains {sorted(chains)}, the netlist has {width} scan outputs")
        named = set()
        for chain, members in chains.items():
            for kind, name in members:
                instance = design.instances.get(name)
                if instance is None:
                    fail(f"chain {chain} element {name} is not in the netlist; {options.chains} and "
                         f"{options.netlist} are from different runs")
                pattern = "SDF" if kind == "flop" else "DLL"
                if not instance.cell.startswith(pattern):
                    fail(f"chain {chain} element {name} is a {instance.cell}, expected a {pattern} cell")
                named.add(name)
        unchained = [member.name for cell, members in cells.items() if cell.startswith("SDF")
                     for member in members if member.name not in named]
        if unchained:
            fail(f"{len(unchained)} scan flops of the netlist are in no chain, such as {unchained[0]}; "
                 f"{options.chains} and {options.netlist} are from different runs")

        # Describe each chain: shift length, inversion, clocks in order
        lengths, inverts, descriptions = [], [], []
        for chain in range(width):
            members = chains[chain]
            flops = sum(1 for kind, _ in members if kind == "flop")
            inversions = 0
            clocks = []
            for kind, name in members:
                instance = design.instances[name]
                driven = outputs[instance.cell]
                if driven == {"QN"}:
                    inversions += 1
                elif driven != {"Q"}:
                    fail(f"chain {chain} element {name} ({instance.cell}) has outputs {sorted(driven)}")
                root, clock_inversions = clock_root(design, instance.pins["CLK"], outputs)
                if root is None:
                    fail(f"no clock port found behind {name}")
                if kind == "flop" and clock_inversions % 2:
                    fail(f"{name} is clocked on the falling edge of {root}")
                label = root if kind == "flop" else "lockup"
                if not clocks or clocks[-1][0] != label:
                    clocks.append([label, 0])
                clocks[-1][1] += 1
            lengths.append(flops)
            inverts.append(inversions % 2)
            text = ", ".join(f"{count} {label}" if label != "lockup" else "lockup latch" for label, count in clocks)
            descriptions.append(f"{flops} flops ({text}), {'inverting' if inversions % 2 else 'not inverting'}")
            print(f"prepare: chain {chain}: {descriptions[-1]}", flush=True)
        with open(os.path.join(options.dir, "chains.svh"), "w") as file:
            file.write(f"localparam int CHAINS = {width};\n")
            file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            file.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
            file.write("localparam string DESCRIPTION [CHAINS] = '{\n  ")
            file.write(",\n  ".join(f'"{text}"' for text in descriptions))
            file.write("\n};\n")

    # List the sources
    with open(os.path.join(options.dir, "files.f"), "w") as file:
        file.write(f"+incdir+{options.dir}\n")
        for path in options.models:
            file.write(f"{path}\n")
        file.write(f"{os.path.join(options.dir, 'stubs.v')}\n")
        file.write(f"{options.netlist}\n")
        file.write(f"{options.bench}\n")
    with open(os.path.join(options.dir, "cells.f"), "w") as file:
        file.write(f"+incdir+{options.dir}\n")
        for path in options.models:
            file.write(f"{path}\n")
        file.write(f"{options.cell_bench}\n")
    print(f"prepare: sources listed in {os.path.join(options.dir, 'files.f')} and cells.f", flush=True)


if __name__ == "__main__":
    main()
