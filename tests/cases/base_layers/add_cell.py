#!/usr/bin/env python3

import argparse
import re
import sys

FILLER = re.compile(r"^\s*- \S+ (FILLER\S*) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--master", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--name", default="eco_added_cell")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()

    # The new cell lands on the first filler, in the filler's orientation.
    header = end = place = None
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            header = number
        elif line.startswith("END COMPONENTS"):
            end = number
            break
        elif header is not None and place is None:
            place = FILLER.match(line)
    if header is None or end is None or place is None:
        sys.exit(f"add_cell: {args.def_in} has no COMPONENTS section with a placed filler")

    count = int(lines[header].split()[1])
    lines[header] = f"COMPONENTS {count + 1} ;\n"
    x, y, orientation = place.group(2), place.group(3), place.group(4)
    lines.insert(end, f"    - {args.name} {args.master} + PLACED ( {x} {y} ) {orientation} ;\n")
    with open(args.def_out, "w") as handle:
        handle.writelines(lines)
    print(f"add_cell: {args.name} ({args.master}) added at ({x} {y}) {orientation}, over {place.group(1)}")


if __name__ == "__main__":
    main()
