#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeregfile)")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;\s*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--instance", help="the instance to move, else the first placed logic cell")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()

    # The first row's step is one site.
    rows = [re.search(r"\bSTEP (\d+) ", line) for line in lines if line.startswith("ROW ")]
    if not rows or not rows[0]:
        sys.exit(f"move_cell: {args.def_in} has no ROW with a step")
    site = int(rows[0].group(1))

    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(2), match.group(3)
            if args.instance and name != args.instance:
                continue
            if not args.instance and PHYSICAL.match(master):
                continue
            x, y = int(match.group(4)), int(match.group(5))
            lines[number] = f"{match.group(1)}{x + site} {y}{match.group(6)}"
            with open(args.def_out, "w") as handle:
                handle.writelines(lines)
            print(f"move_cell: {name} ({master}) moved from ({x} {y}) to ({x + site} {y}), one site")
            return
    sys.exit(f"move_cell: no placed cell to move in {args.def_in}")


if __name__ == "__main__":
    main()
