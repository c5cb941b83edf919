#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--cut", type=float, action="append", default=[],
                    help="height (um) of a horizontal line whose signal crossings are counted")
args = parser.parse_args()

# M7 signal wire, its spacing to wide metal, and track pattern of the reduced stack (um)
WIRE_WIDTH = 0.032
WIDE_SPACING = 0.072
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
VERTICAL_LAYERS = ("M1", "M3", "M5", "M7")

try:
    lines = open(args.def_file).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL m7 tracks: cannot read {args.def_file}: {error}")

# READ THE DEF
dbu = None
rows = []
straps = []
crossings = {cut: {} for cut in args.cut}
section = None
net_name = None
net_is_crossbar = False
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

for line in lines:
    text = line.strip()
    if text.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(text.split()[3])
    elif text.startswith("ROW "):
        fields = text.split()
        x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
        rows.append((x, y, x + count * step))
    elif text.startswith("SPECIALNETS"):
        section = "special"
    elif text.startswith("NETS"):
        section = "nets"
    elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
        section = None
    if section is None:
        continue

    if text.startswith("- "):
        net_name = text.split()[1]
        net_is_crossbar = "( u_xbar." in text
        continue
    if section == "nets" and text.startswith("(") and "u_xbar." in text:
        net_is_crossbar = True

    # One routing segment a line: ROUTED or NEW, its layer, then points or a via
    match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s*(\d+)?", text)
    if not match:
        continue
    layer = match.group(1)
    width = int(match.group(2)) if match.group(2) else None
    points = point_pattern.findall(text[match.end():])
    if len(points) != 2 or "RECT" in text:
        continue
    (x1, y1), (x2, y2) = points
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if x1 != x2:
        continue

    if section == "special" and layer == "M7" and width:
        straps.append((x1 - width // 2, x1 + width // 2))
    elif section == "nets" and layer in VERTICAL_LAYERS:
        low, high = sorted((y1, y2))
        for cut in args.cut:
            if low < cut * dbu < high:
                per_layer = crossings[cut].setdefault(layer, [set(), set()])
                per_layer[0].add(net_name)
                if net_is_crossbar:
                    per_layer[1].add(net_name)

if dbu is None or not rows:
    sys.exit(f"FAIL m7 tracks: no units or rows in {args.def_file}")
if not straps:
    sys.exit(f"FAIL m7 tracks: no M7 grid straps in {args.def_file}")

# CORE AND TRACKS
core_left = min(row[0] for row in rows) / dbu
core_right = max(row[2] for row in rows) / dbu
core_bottom = min(row[1] for row in rows) / dbu
core_top = (max(row[1] for row in rows) + round(0.27 * dbu)) / dbu
first = math.ceil((core_left - TRACK_OFFSET) / TRACK_PITCH)
last = math.floor((core_right - TRACK_OFFSET) / TRACK_PITCH)
tracks = [TRACK_OFFSET + index * TRACK_PITCH for index in range(first, last + 1)]

# BUNDLES
# Straps closer than a signal wire and its two spacings form one blockage.
reach = WIRE_WIDTH / 2 + WIDE_SPACING
intervals = sorted({(low / dbu, high / dbu) for low, high in straps})
bundles = []
for low, high in intervals:
    if bundles and low - bundles[-1][1] < WIRE_WIDTH + 2 * WIDE_SPACING:
        bundles[-1][1] = max(bundles[-1][1], high)
        bundles[-1][2] += 1
    else:
        bundles.append([low, high, 1])

free = [x for x in tracks if all(x + reach <= low or x - reach >= high for low, high, _ in bundles)]
blocked_width = sum(high - low for low, high, _ in bundles)
core_width = core_right - core_left

print(f"core {core_left:.3f} to {core_right:.3f} um ({core_width:.3f} um), "
      f"{core_bottom:.3f} to {core_top:.3f} um")
print(f"M7 straps {len(intervals)} in {len(bundles)} bundles, {blocked_width:.1f} um of the core width "
      f"({100 * blocked_width / core_width:.0f}%)")
print(f"M7 tracks over the core {len(tracks)}, free of the grid {len(free)}")
print("bundle  left um  right um  width um  straps  gap to next um  free tracks in gap")
for index, (low, high, count) in enumerate(bundles):
    following = bundles[index + 1][0] if index + 1 < len(bundles) else core_right
    in_gap = sum(1 for x in free if high <= x <= following)
    print(f"{index:6d}  {low:7.3f}  {high:8.3f}  {high - low:8.3f}  {count:6d}  {following - high:14.3f}  {in_gap:17d}")
before_first = sum(1 for x in free if x <= bundles[0][0])
print(f"free tracks west of the first bundle {before_first}")

# SIGNAL CROSSINGS
for cut in args.cut:
    print(f"signal nets crossing y = {cut:.2f} um, by vertical layer (all nets, crossbar nets)")
    every_net = set()
    crossbar_nets = set()
    for name in VERTICAL_LAYERS:
        nets, crossbar = crossings[cut].get(name, [set(), set()])
        every_net |= nets
        crossbar_nets |= crossbar
        print(f"  {name}  {len(nets):6d}  {len(crossbar):6d}")
    print(f"  any   {len(every_net):6d}  {len(crossbar_nets):6d}")
