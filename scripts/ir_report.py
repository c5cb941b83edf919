#!/usr/bin/env python3

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

from layout_picture import HOLLOW, SOLID, placed_box, read_def, read_lef, render, text_region

GRID_LAYERS = ("M5", "M6", "M7")
NOT_LOADS = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Ten steps up to the limit, from pale yellow to dark brown, and purple over it.
RAMP = [0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xf47a1f, 0xec7014, 0xd95a0e, 0xcc4c02,
        0xa63603, 0x8c2d04, 0x4a1486]


# INPUTS
def read_table(path, header, numeric=None):
    """Rows of a CSV file whose first line must be the header; the numeric columns (all but the first) as floats."""
    numeric = range(1, len(header)) if numeric is None else numeric
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise ValueError(f"{path}: header {first} is not {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            try:
                for index in numeric:
                    row[index] = float(row[index])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {','.join(map(str, row))}") from None
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def site_key(net, x, y):
    return (net, round(x * 1000), round(y * 1000))


def read_sites(bumps_path, windows_path):
    """Bump sites with their window and feed points, from the flow's two CSV files."""
    if not os.path.exists(windows_path):
        raise ValueError(f"{windows_path} is absent: the grid stage writes one window per bump site "
                         "(net,site_x,site_y,x_min,y_min,x_max,y_max)")
    sites = {}
    for net, x, y, x_min, y_min, x_max, y_max in read_table(
            windows_path, ["net", "site_x", "site_y", "x_min", "y_min", "x_max", "y_max"]):
        key = site_key(net, x, y)
        if key in sites:
            raise ValueError(f"{windows_path}: site {net} ({x}, {y}) is listed twice")
        if not (x_min <= x <= x_max and y_min <= y <= y_max):
            raise ValueError(f"{windows_path}: site {net} ({x}, {y}) lies outside its own window")
        sites[key] = {"net": net, "x": x, "y": y, "window": (x_min, y_min, x_max, y_max), "feeds": []}
    for net, x, y, feed_x, feed_y in read_table(bumps_path, ["net", "site_x", "site_y", "feed_x", "feed_y"]):
        site = sites.get(site_key(net, x, y))
        if site is None:
            raise ValueError(f"{bumps_path}: site {net} ({x}, {y}) has no window in {windows_path}")
        x_min, y_min, x_max, y_max = site["window"]
        if not (x_min <= feed_x <= x_max and y_min <= feed_y <= y_max):
            raise ValueError(f"{bumps_path}: feed point ({feed_x}, {feed_y}) of {net} site ({x}, {y}) "
                             "lies outside the site's window")
        site["feeds"].append((feed_x, feed_y))
    for site in sites.values():
        if not site["feeds"]:
            raise ValueError(f"{windows_path}: site {site['net']} ({site['x']}, {site['y']}) has no feed point")
    return sites


def read_supply(log_path):
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{log_path} has no supply voltage line")


def read_voltages(path):
    """(instance, x, y, volts) for every instance pin of the rail."""
    points = []
    for instance, _terminal, _layer, x, y, volts in read_table(
            path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"], (3, 4, 5)):
        points.append((instance.replace("\\", ""), x, y, volts))
    return points


def site_currents(path, windows, layer):
    """Current that each bump site delivers: the sum over the resistors with one node on the feed
    layer inside the site's window and the other node anywhere else (a via down, or the same strap
    beyond the window). No load hangs on the feed layer, so by Kirchhoff's current law this is what
    the site's feed points inject, whatever node positions the solver gives its vias."""
    rows = read_table(path, ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                             "Node1 X location", "Node1 Y location", "Current"], (1, 2, 4, 5, 6))

    def window_of(node_layer, x, y):
        if node_layer != layer:
            return None
        for index, (x_min, y_min, x_max, y_max) in enumerate(windows):
            if x_min <= x <= x_max and y_min <= y <= y_max:
                return index
        return None

    total = collections.Counter()
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        first, second = window_of(layer0, x0, y0), window_of(layer1, x1, y1)
        if first != second:
            for index in (first, second):
                if index is not None:
                    total[index] += abs(amps)
    missing = [index for index in range(len(windows)) if total[index] <= 0]
    if missing:
        x_min, y_min, x_max, y_max = windows[missing[0]]
        raise ValueError(f"{path}: no current leaves the window ({x_min:g}, {y_min:g}) to ({x_max:g}, {y_max:g}) "
                         f"on {layer}" + (f", nor {len(missing) - 1} more" if len(missing) > 1 else ""))
    return [total[index] for index in range(len(windows))]


def liberty_macro_power(path, macro_masters):
    """Power that the macros' own Liberty view gives them in the sign-off run, in W."""
    total = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            if row[1] in macro_masters:
                try:
                    total += float(row[5])
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot read {row[5]}") from None
    return total


def signed_off_def(report, def_path):
    """The DEF must be the one that the sign-off run read."""
    keys = [key for key in report.get("inputs", {}) if os.path.basename(key) == "final.def"]
    if len(keys) != 1:
        raise ValueError(f"report.json names {len(keys)} final.def inputs, expected one")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != report["inputs"][keys[0]]:
        raise ValueError(f"{def_path} is not the {keys[0]} that the sign-off run read")


# FIGURES
def grid_shares(design, core):
    """Share of the core covered by each net's special wires on M5, M6 and M7."""
    core_region = kdb.Region(kdb.Box(*core))
    core_area = core_region.area()
    shares = {}
    for (net, layer), boxes in design.special.items():
        if layer not in GRID_LAYERS:
            continue
        region = kdb.Region()
        for box in boxes:
            region.insert(kdb.Box(*box))
        shares[(net, layer)] = (region.merged() & core_region).area() / core_area
    return shares


def worst_instances(points, supply, ground, masters, design, count):
    worst = {}
    for instance, x, y, volts in points:
        drop = volts if ground else supply - volts
        component = design.components.get(instance)
        if component is None:
            raise ValueError(f"instance {instance} of the drop analysis is not in the DEF")
        if masters[component[0]].kind.startswith(NOT_LOADS):
            continue
        if instance not in worst or drop > worst[instance][0]:
            worst[instance] = (drop, x, y, component[0])
    return sorted(worst.items(), key=lambda item: -item[1][0])[:count]


# DROP MAP
def drop_map(path, net, points, supply, ground, limit_mv, design, masters, macros, sites, title, width):
    x0, y0, x1, y1 = design.die
    step = 1000
    columns = (x1 - x0) // step + 1
    worst = {}
    macro_names = set(macros)
    macro_drop = {}
    for instance, x, y, volts in points:
        drop = 1000 * (volts if ground else supply - volts)
        if instance in macro_names:
            macro_drop[instance] = max(drop, macro_drop.get(instance, 0.0))
            continue
        cell = (int((x * 1000 - x0) // step), int((y * 1000 - y0) // step))
        worst[cell] = max(drop, worst.get(cell, 0.0))

    def level(drop):
        return min(int(drop / limit_mv * (len(RAMP) - 1)), len(RAMP) - 1)

    bands = [[] for _ in RAMP]
    for (column, row), drop in worst.items():
        bands[level(drop)].append((x0 + column * step, y0 + row * step,
                                   x0 + (column + 1) * step, y0 + (row + 1) * step))
    for name, drop in macro_drop.items():
        bands[level(drop)].append(placed_box(design, masters, name))
    layers = [(boxes, colour, None, SOLID) for boxes, colour in zip(bands, RAMP) if boxes]
    layers.append(([placed_box(design, masters, name) for name in macros], 0x404040, 0x404040, HOLLOW))

    windows, feeds = [], []
    for site in sites.values():
        if site["net"] != net:
            continue
        windows.append(tuple(round(value * 1000) for value in site["window"]))
        for x, y in site["feeds"]:
            feeds.append((round(x * 1000) - 300, round(y * 1000) - 300, round(x * 1000) + 300, round(y * 1000) + 300))
    layers.append((windows, 0x000000, 0x000000, HOLLOW))
    layers.append((feeds, 0x000000, None, SOLID))
    layers.append(([design.die], 0x000000, 0x000000, HOLLOW))

    # Scale under the map, one swatch per step.
    words = kdb.Region()
    swatch = (x1 - x0) // (len(RAMP) + 2)
    top = y0 - 4000
    for index, colour in enumerate(RAMP):
        left = x0 + index * swatch
        layers.append(([(left, top - 4000, left + swatch, top)], colour, 0x404040, SOLID))
        if index < len(RAMP) - 1:
            words += text_region(f"{limit_mv * index / (len(RAMP) - 1):.1f}", left, top - 7500, 2000)
    words += text_region(f"{limit_mv:.1f} mV and over", x0 + (len(RAMP) - 1) * swatch, top - 7500, 2000)
    words += text_region(title, x0, top - 12500, 2200)
    words += text_region("squares are bump windows, dots the feed points", x0, top - 16500, 2000)
    layers.append((words, 0x202020, None, SOLID))
    view = kdb.DBox(x0 / 1000 - 3, (top - 19000) / 1000, x1 / 1000 + 3, y1 / 1000 + 3)
    render(path, width, view, layers)


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json and ir/")
    parser.add_argument("--def", dest="def_path", required=True, help="final.def of the judged layout")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="power added to each macro by sign-off")
    parser.add_argument("--feed-layer", default="M7", help="layer of the bump feed points")
    parser.add_argument("--run", default="", help="name of the run in titles")
    parser.add_argument("--out", required=True, help="folder for ir_report.rst and the drop maps")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        checks = report["checks"]
        if "ir" not in checks or "power" not in checks:
            raise ValueError("report.json has no ir or power check")
        signed_off_def(report, args.def_path)
        masters, lef_sites = read_lef(args.lef)
        design = read_def(args.def_path, sections=("COMPONENTS", "SPECIALNETS"))
        core = design.core(lef_sites)
        macros = [name for name, component in design.components.items()
                  if masters[component[0]].kind.startswith("BLOCK")]
        sites = read_sites(args.bumps, args.windows)

        ir_dir = os.path.join(args.signoff, "ir")
        nets = sorted(name[:-len(".voltage.csv")] for name in os.listdir(ir_dir) if name.endswith(".voltage.csv"))
        if not nets:
            raise ValueError(f"{ir_dir} has no NET.voltage.csv")
        supplies = {net: read_supply(os.path.join(ir_dir, f"{net}.log")) for net in nets}
        powered = {volts for volts in supplies.values() if volts > 0}
        if len(powered) != 1:
            raise ValueError(f"expected one supply voltage among {supplies}")
        supply = powered.pop()
        limit_items = [re.search(r"at most ([\d.]+)", item["text"]) for item in checks["ir"]["items"]]
        limits = {float(match.group(1)) for match in limit_items if match}
        if len(limits) != 1:
            raise ValueError("cannot read one drop limit from the ir check of report.json")
        limit_pct = limits.pop()
        limit_mv = 10 * limit_pct * supply

        os.makedirs(args.out, exist_ok=True)
        run = f"run {args.run}" if args.run else "the run"
        rails = {}
        for net in nets:
            ground = supplies[net] == 0
            points = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
            drops = [volts if ground else supply - volts for _, _, _, volts in points]
            own = [site for site in sites.values() if site["net"] == net]
            if not own:
                raise ValueError(f"no bump site of {net} in {args.bumps}")
            currents = site_currents(os.path.join(ir_dir, f"{net}.current.csv"),
                                     [site["window"] for site in own], args.feed_layer)
            for site, amps in zip(own, currents):
                site["amps"] = amps
                site["drop"] = 0.0
            for (_, x, y, _), drop in zip(points, drops):
                nearest = min(own, key=lambda site: (site["x"] - x) ** 2 + (site["y"] - y) ** 2)
                nearest["drop"] = max(nearest["drop"], drop)

            # The sites' currents must add up to the power over the supply, or a window missed a node.
            drawn = sum(site["amps"] for site in own)
            expected = figures["power_mw"] / 1000 / supply
            if abs(drawn - expected) > 0.01 * expected:
                raise ValueError(f"the feed points of {net} carry {1000 * drawn:.1f} mA, "
                                 f"the power gives {1000 * expected:.1f} mA")

            rails[net] = {
                "worst": max(drops), "average": sum(drops) / len(drops),
                "instances": worst_instances(points, supply, ground, masters, design, 10),
            }
            title = (f"{net} drop, {run}: worst {1000 * rails[net]['worst']:.1f} mV "
                     f"({100 * rails[net]['worst'] / supply:.2f}%), estimate")
            drop_map(os.path.join(args.out, f"ir_{net}_full.png"), net, points, supply, ground, limit_mv,
                     design, masters, macros, sites, title, args.width)
        reported = max(rail["worst"] for rail in rails.values()) * 1000
        if abs(reported - figures["ir_drop_mv"]) > 0.05:
            raise ValueError(f"the voltage files give {reported:.2f} mV, report.json {figures['ir_drop_mv']:.2f} mV")
        shares = grid_shares(design, core)

        # The power per macro must be the one that sign-off added to the macros' Liberty power.
        liberty = 1000 * liberty_macro_power(os.path.join(args.signoff, "power", "instances.tsv"),
                                             {design.components[name][0] for name in macros})
        added = figures["macro_power_mw"] - liberty
        if abs(added - len(macros) * args.macro_mw) > 0.1:
            raise ValueError(f"sign-off added {added:.1f} mW to the macros' Liberty power, "
                             f"not {len(macros)} x {args.macro_mw:g} mW")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL ir report: {error}")
        return 1

    macro_count = len(macros)
    assumed = macro_count * args.macro_mw
    power = figures["power_mw"]
    macro_power = figures["macro_power_mw"]
    title = f"Static IR drop of {run}" if args.run else "Static IR drop"
    text = [".. Generated by scripts/ir_report.py (make ir-report). Edit the script, not this file.", "",
            heading(title, "="),
            "This file is generated by ``scripts/ir_report.py`` (``make ir-report``) from the sign-off",
            "run folder and the layout that it judged. Figures marked as estimates rest on the",
            "typical-only view of the macro.", ""]

    text += [heading("Power behind the drop", "-"),
             f"The drop is solved at the power of the workload in the power check, "
             f"with {args.macro_mw:g} mW added to each of the {macro_count} macros.", ""]
    rows = [["total", f"{power:.1f}", "estimate"],
            ["macros", f"{macro_power:.1f}", "estimate"],
            [f"of which added ({macro_count} x {args.macro_mw:g} mW)", f"{assumed:.1f}", "assumed"],
            ["of which the macro's Liberty view", f"{liberty:.1f}", "estimate"],
            ["cells, clock tree and ports", f"{power - macro_power:.1f}", ""],
            ["clock tree", f"{figures['clock_power_mw']:.1f}", ""],
            ["leakage", f"{figures['leakage_power_mw']:.1f}", "estimate"]]
    text += [table(["part", "mW", "note"], rows), ""]
    for item in checks["power"]["items"]:
        if item["name"] == "total":
            text += [f"Sign-off reads: ``{item['text']}``.", ""]
    text += [f"The workload runs for {figures['workload_ns']:.1f} ns.", ""]

    text += [heading("Drop per rail", "-"),
             f"The limit is {limit_pct:g}% of {supply:g} V, {limit_mv:.1f} mV. "
             "Every drop figure is an estimate.", ""]
    rows = []
    for net, rail in rails.items():
        rows.append([net, f"{1000 * rail['worst']:.1f}", f"{100 * rail['worst'] / supply:.2f}",
                     f"{1000 * rail['average']:.1f}", rail["instances"][0][0]])
    text += [table(["rail", "worst mV", "worst %", "average mV", "worst instance"], rows), ""]
    for item in checks["ir"]["items"]:
        text += [f"* ``{item['name']}``: {item['status']}, {item['text']}"]
    text += [""]
    for net, rail in rails.items():
        text += [heading(f"{net}", "~"),
                 f".. image:: ir_{net}.png", f"   :width: 600", "",
                 f"Drop map of {net}, {run}. Each square micron shows its worst instance pin, and each macro",
                 "the drop at its supply pins.", ""]
        rows = [[name, master, f"{x:.2f}", f"{y:.2f}", f"{1000 * drop:.2f}"]
                for name, (drop, x, y, master) in rail["instances"]]
        text += [table(["instance", "cell", "x um", "y um", "drop mV"], rows), ""]

    text += [heading("Bump feed points as built", "-"),
             "Each site is fed at the points of ``bumps.csv``, on every strap of its window.",
             "The current of a site is the sum over the resistors that leave the window's M7 in the drop",
             "analysis. The drop of a site is the worst drop of the cell pins of its rail that lie nearer",
             "to it than to any other site of the rail. Both are estimates like the drop.", ""]
    rows = []
    totals = collections.Counter()
    for key in sorted(sites, key=lambda key: (key[0], key[2], key[1])):
        site = sites[key]
        rail = rails.get(site["net"])
        if rail is None:
            continue
        amps = site["amps"]
        totals[site["net"]] += amps
        x_min, y_min, x_max, y_max = site["window"]
        rows.append([site["net"], f"({site['x']:g}, {site['y']:g})",
                     f"({x_min:g}, {y_min:g}) to ({x_max:g}, {y_max:g})", len(site["feeds"]),
                     f"{1000 * amps:.1f}", f"{1000 * site['drop']:.1f}"])
    text += [table(["net", "site um", "window um", "feed points", "current mA", "drop mV"], rows), ""]
    expected = power / supply
    text += [", ".join(f"{net} draws {1000 * amps:.1f} mA in all" for net, amps in totals.items())
             + f", against {expected:.1f} mA for {power:.1f} mW at {supply:g} V.", ""]

    text += [heading("Grid metal over the core", "-"),
             f"Share of the core area ({(core[2] - core[0]) / 1000:.2f} x {(core[3] - core[1]) / 1000:.2f} um) "
             "covered by each net's grid wires, from the DEF's special wires.", ""]
    rows = []
    for net in sorted({net for net, _ in shares}):
        rows.append([net] + [f"{100 * shares.get((net, layer), 0.0):.1f}%" for layer in GRID_LAYERS])
    text += [table(["net"] + list(GRID_LAYERS), rows), ""]

    with open(os.path.join(args.out, "ir_report.rst"), "w") as handle:
        handle.write("\n".join(text))
    worst = ", ".join(f"{net} {1000 * rail['worst']:.1f} mV" for net, rail in rails.items())
    print(f"ir report: {worst}, {len(sites)} sites, {args.out}/ir_report.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
