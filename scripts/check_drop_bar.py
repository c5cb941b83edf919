#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("bar_pct", type=float)
args = parser.parse_args()

# RAILS IN REPORT ORDER
rails = []
rail = None
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL flow drop: cannot read {args.report}: {error}")
for line in lines:
    match = re.match(r"drop analysis of (\S+)", line)
    if match:
        rail = match.group(1)
        continue
    match = re.match(r"Percentage drop\s*:\s*([0-9.]+)\s*%", line)
    if match:
        if rail is None:
            sys.exit(f"FAIL flow drop: a drop figure without its rail in {args.report}")
        rails.append((rail, float(match.group(1))))
        rail = None

if {name for name, _ in rails} != {"VDD", "VSS"} or len(rails) != 2:
    sys.exit(f"FAIL flow drop: expected one figure for VDD and one for VSS in {args.report}, read {rails}")

status = 0
for name, drop in rails:
    verdict = "PASS" if drop <= args.bar_pct else "FAIL"
    status |= verdict == "FAIL"
    print(f"{verdict} flow drop {name}: {drop:.2f}% (bar {args.bar_pct:.2f}%)")
sys.exit(status)
