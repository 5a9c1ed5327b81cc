#!/usr/bin/env python3
"""Modes, clocks and port budgets of a sign-off configuration."""

import argparse
import fnmatch
import os
import sys
import tomllib

# Corners that sign-off times at, by the names of the hand-off views
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_config(path, seen=None):
    """The configuration with its included files, each list of tables in include order."""
    seen = set() if seen is None else seen
    if path in seen:
        raise ValueError(f"{path} is included twice")
    seen.add(path)
    with open(path, "rb") as file:
        own = tomllib.load(file)
    merged = {}
    for included in own.get("include", []):
        add_tables(merged, read_config(included, seen))
    add_tables(merged, own)
    return merged


def add_tables(merged, new):
    for key, value in new.items():
        if key == "include":
            continue
        if isinstance(value, dict):
            add_tables(merged.setdefault(key, {}), value)
        elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            merged.setdefault(key, []).extend(value)
        else:
            merged[key] = value


def modes(config):
    """Each mode's name and its SDC files, in order; the first is the main mode."""
    found = [(mode["name"], list(mode["sdc"])) for mode in config.get("mode", [])]
    if not found:
        raise ValueError("the configuration has no [[mode]]")
    return found


def applies(entry, name, mode):
    return fnmatch.fnmatchcase(name, entry["name"]) and ("modes" not in entry or mode in entry["modes"])


def clock_period(config, clock, mode):
    """Period in ns of a clock in a mode, from the first [[timing.clock]] entry that gives one."""
    for entry in config.get("timing", {}).get("clock", []):
        if applies(entry, clock, mode) and "period_ns" in entry:
            return float(entry["period_ns"])
    return None


def clock_uncertainty(config, clock, mode):
    """Hold and setup uncertainty in ns of a clock in a mode, from the first entry that gives them."""
    for entry in config.get("timing", {}).get("clock", []):
        if applies(entry, clock, mode) and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return float(hold), float(setup)
    return 0.0, 0.0


def port_budget(config, port, direction, mode):
    """The least and greatest delay outside the block in ns of a port in a mode, from the
    first [[timing.port]] entry that gives one, or None."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in config.get("timing", {}).get("port", []):
        if applies(entry, port, mode) and key in entry:
            low, high = entry[key]
            return float(low), float(high)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--modes", action="store_true", help="print MODE=FILE,FILE for each mode")
    args = parser.parse_args()
    config = read_config(args.config)
    if args.modes:
        print(" ".join(f"{name}={','.join(files)}" for name, files in modes(config)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
