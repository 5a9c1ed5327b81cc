#!/usr/bin/env python3
"""Write a copy of the RTL, the bench and design.json with another number of contexts.

The copy goes to a build folder, and the sources are left alone. The number of contexts
is set in the RTL's shared package, which must hold exactly one definition of it. The
bench takes the number from that package, so no bench file may define it.
"""
import argparse
import json
import pathlib
import re
import sys

DEFINITION = re.compile(r"localparam int CONTEXTS = \d+;")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--contexts", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.contexts < 48 or args.contexts > 64 or args.contexts % 4:
        sys.exit(f"copy_design: {args.contexts} contexts is outside 48 to 64 in steps of four")

    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    changed = 0
    for key, files in (("files", design["files"]), ("bench", design["bench"]["files"])):
        copies = []
        for name in files:
            text = pathlib.Path(name).read_text()
            text, count = DEFINITION.subn(f"localparam int CONTEXTS = {args.contexts};", text)
            if count and key == "bench":
                sys.exit(f"copy_design: {name} defines CONTEXTS, which the bench must take from the RTL package")
            if count > 1:
                sys.exit(f"copy_design: {name} defines CONTEXTS {count} times")
            changed += count
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            copies.append(str(target))
        if key == "files":
            design["files"] = copies
        else:
            design["bench"]["files"] = copies
    if changed != 1:
        sys.exit(f"copy_design: expected one definition of CONTEXTS in the RTL, found {changed}")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {args.contexts} contexts in {out}")


if __name__ == "__main__":
    main()
