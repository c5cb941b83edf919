#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

METAL = re.compile(r"^[MV][1-9]$")
PLACEMENT = ("PLACED", "FIXED", "COVER")
ONE_LINE = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;\s*$")
EXAMPLES = 5


class Unreadable(Exception):
    pass


# LAYER TABLE

def layer_names(lyp_path):
    """GDS layer number to layer name, from the kit's layer properties."""
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer table {lyp_path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source = re.match(r"\s*(\d+)/\d+", node.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", node.findtext("name") or "").split()
        if source and words:
            names.setdefault(int(source.group(1)), words[0])
    if not names:
        raise Unreadable(f"{lyp_path} lists no layers")
    if not any(METAL.match(name) for name in names.values()):
        raise Unreadable(f"{lyp_path} lists no metal or via layer")
    if all(METAL.match(name) for name in names.values()):
        raise Unreadable(f"{lyp_path} lists no layer below M1")
    return names


# PLACEMENTS FROM THE DEF

def def_components(path):
    """Instance name to (master, x, y, orientation, status), with the DEF's units and die area."""
    components = {}
    units = die = None
    declared = None
    statement = []
    inside = done = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = words[3]
                elif words[:1] == ["DIEAREA"]:
                    die = " ".join(words[1:])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: cannot read the COMPONENTS count")
                    declared = int(words[1])
                    inside = True
                continue
            match = ONE_LINE.match(line) if not statement else None
            if match:
                name, master, status, x, y, orientation = match.groups()
                if name in components:
                    raise Unreadable(f"{path}:{number}: instance {name} is placed twice")
                components[name] = (master, int(x), int(y), orientation, status)
                continue
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                done = True
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                name, placement = parse_component(statement, path, number)
                if name in components:
                    raise Unreadable(f"{path}:{number}: instance {name} is placed twice")
                components[name] = placement
                statement = []
    if not done:
        raise Unreadable(f"{path} has no complete COMPONENTS section")
    if statement:
        raise Unreadable(f"{path}: unterminated component statement {' '.join(statement[:3])}")
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    if not components:
        raise Unreadable(f"{path} places no instance")
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA line")
    return components, units, die


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: cannot read component {' '.join(words[:4])}")
    name, master = words[1], words[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in PLACEMENT:
            fields = words[index + 1:index + 6]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" \
                    or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2]):
                raise Unreadable(f"{path}:{number}: cannot read the placement of {name}")
            status, x, y, orientation = word, int(fields[1]), int(fields[2]), fields[4]
    return name, (master, x, y, orientation, status)


def compare_instances(base, eco):
    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    return removed, added, changed


def placement_text(placement):
    master, x, y, orientation, status = placement
    return f"{master} {status} ({x} {y}) {orientation}"


# SHAPES FROM THE GDS

def shape_keys(shapes, where):
    """Polygons and texts of one cell's shapes on one layer. Boxes and paths count as polygons."""
    polygons = kdb.Region(shapes)
    texts = kdb.Texts(shapes)
    if polygons.count() + texts.count() != shapes.size():
        raise Unreadable(f"{where} holds shapes that are neither polygons nor texts")
    return list(polygons.each()) + list(texts.each())


# Counters are compared as plain dictionaries, which is many times faster than Counter's own test.
def same(first, second):
    return dict.__eq__(first, second)


class Gds:
    """One layout, its cells' own shapes and the placements of every cell from the top."""

    def __init__(self, path, names):
        self.path = path
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]

        # Layers by name
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer not in names:
                if self.has_shapes(index):
                    raise Unreadable(f"{path}: layer {info.layer}/{info.datatype} is not in the layer table")
                continue
            self.layers[(info.layer, info.datatype)] = index

        # Placements from the top down
        # Transformations are counted as objects, because writing 1.5 million of them
        # out as text took longer than the rest of the check.
        top_index = self.top.cell_index()
        self.placements = {top_index: Counter({kdb.ICplxTrans(): 1})}
        for cell_index in self.layout.each_cell_top_down():
            if cell_index == top_index:
                continue
            counts = Counter()
            for parent in self.layout.cell(cell_index).each_parent_inst():
                elements = parent.child_inst().cell_inst.each_cplx_trans()
                if parent.parent_cell_index() == top_index:
                    counts.update(elements)
                    continue
                above = self.placements[parent.parent_cell_index()]
                for element in elements:
                    for transform, count in above.items():
                        counts[transform * element] += count
            self.placements[cell_index] = counts

    def has_shapes(self, index):
        return any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell())

    def content(self, layer):
        """Digest of each cell's own shapes on a layer, with the shapes, and the top cell's shapes."""
        index = self.layers.get(layer)
        groups = {}
        top_shapes = Counter()
        if index is None:
            return groups, top_shapes
        for cell in self.layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            if cell.cell_index() == self.top.cell_index():
                top_shapes.update(shape_keys(shapes, f"{self.path} cell {cell.name}"))
                continue
            keys = shape_keys(shapes, f"{self.path} cell {cell.name}")
            digest = hashlib.sha1("\n".join(sorted(str(key) for key in keys)).encode()).hexdigest()
            group = groups.setdefault(digest, {"shapes": keys, "cells": [], "placements": Counter()})
            group["cells"].append((cell.name, self.placements[cell.cell_index()]))
            group["placements"].update(self.placements[cell.cell_index()])
        return groups, top_shapes

    def flatten(self, digest, groups, placements):
        flat = Counter()
        for transform, count in placements.items():
            for key in groups[digest]["shapes"]:
                flat[key.transformed(transform)] += count
        return flat


def cell_at(group, transform):
    return " or ".join(name for name, placements in group["cells"] if transform in placements)


def compare_layer(base, eco, layer):
    """Flattened shapes on one layer, compared as exact polygons and texts with their multiplicity.

    Returns both shape counts, the shapes removed and added, and the cell placements behind them.
    """
    base_groups, base_top = base.content(layer)
    eco_groups, eco_top = eco.content(layer)
    base_count = sum(len(group["shapes"]) * sum(group["placements"].values()) for group in base_groups.values())
    eco_count = sum(len(group["shapes"]) * sum(group["placements"].values()) for group in eco_groups.values())
    base_count += sum(base_top.values())
    eco_count += sum(eco_top.values())

    # Placements of identical cells cancel before anything is flattened.
    base_flat = Counter() if same(base_top, eco_top) else base_top - eco_top
    eco_flat = Counter() if same(base_top, eco_top) else eco_top - base_top
    moved = []
    for digest in set(base_groups) | set(eco_groups):
        base_placed = base_groups[digest]["placements"] if digest in base_groups else Counter()
        eco_placed = eco_groups[digest]["placements"] if digest in eco_groups else Counter()
        if same(base_placed, eco_placed):
            continue
        only_base = base_placed - eco_placed
        only_eco = eco_placed - base_placed
        if only_base:
            base_flat.update(base.flatten(digest, base_groups, only_base))
            moved += [("removed", cell_at(base_groups[digest], transform), transform) for transform in only_base]
        if only_eco:
            eco_flat.update(eco.flatten(digest, eco_groups, only_eco))
            moved += [("added", cell_at(eco_groups[digest], transform), transform) for transform in only_eco]

    removed = base_flat - eco_flat
    added = eco_flat - base_flat
    if not removed and not added:
        moved = []
    return base_count, eco_count, sum(removed.values()), sum(added.values()), moved


def placement_at(transform, dbu):
    rotation = str(transform).split()[0]
    return f"{rotation} {transform.disp.x * dbu:.5f} {transform.disp.y * dbu:.5f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties, which name every GDS layer")
    args = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(args.lyp)

        # INSTANCES
        base_components, base_units, base_die = def_components(args.base_def)
        eco_components, eco_units, eco_die = def_components(args.eco_def)
        if base_units != eco_units:
            raise Unreadable(f"the DEFs use {base_units} and {eco_units} units a micron")
        removed, added, changed = compare_instances(base_components, eco_components)
        print(f"instances: {len(base_components)} in the base, {len(eco_components)} in the ECO, "
              f"{len(removed)} removed, {len(added)} added, {len(changed)} changed")
        for name in removed[:EXAMPLES]:
            print(f"  removed  {name}  {placement_text(base_components[name])}")
        for name in added[:EXAMPLES]:
            print(f"  added    {name}  {placement_text(eco_components[name])}")
        for name in changed[:EXAMPLES]:
            print(f"  changed  {name}  {placement_text(base_components[name])} -> {placement_text(eco_components[name])}")
        if base_die != eco_die:
            print(f"  die area {base_die} -> {eco_die}")
        instance_faults = len(removed) + len(added) + len(changed) + (base_die != eco_die)

        # LAYOUTS
        base = Gds(args.base_gds, names)
        eco = Gds(args.eco_gds, names)
        if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
            raise Unreadable(f"the GDS files have database units of {base.layout.dbu} and {eco.layout.dbu} um")
        print(f"read in {time.time() - start:.0f} s: top cells {base.top.name} and {eco.top.name}")

        layers = sorted(set(base.layers) | set(eco.layers))
        base_layers = [layer for layer in layers if not METAL.match(names[layer[0]])]
        metal_layers = [layer for layer in layers if METAL.match(names[layer[0]])]
        if not base_layers:
            raise Unreadable("neither GDS has a layer below M1")

        # BASE LAYERS
        print("base layers, flattened shapes compared exactly:")
        print(f"  {'layer':<10}{'gds':>8}{'base':>11}{'eco':>11}{'removed':>9}{'added':>7}")
        layer_faults = 0
        base_total = 0
        shown = set()
        for layer in base_layers:
            base_count, eco_count, lost, gained, moved = compare_layer(base, eco, layer)
            base_total += base_count
            print(f"  {names[layer[0]]:<10}{layer[0]:>5}/{layer[1]:<2}{base_count:>11}{eco_count:>11}{lost:>9}{gained:>7}")
            if lost or gained or base_count != eco_count:
                layer_faults += 1
                lines = {f"{change} {cell} at GDS placement {placement_at(transform, base.layout.dbu)} um"
                         for change, cell, transform in moved}
                for line in sorted(lines - shown)[:EXAMPLES]:
                    print(f"      {line}")
                shown |= lines
        if base_total == 0:
            raise Unreadable(f"{args.base_gds} has no shape below M1")

        # METAL LAYERS
        print("metal and via layers, reported for the ECO record and not checked:")
        print(f"  {'layer':<10}{'gds':>8}{'base':>11}{'eco':>11}{'removed':>9}{'added':>7}")
        for layer in metal_layers:
            base_count, eco_count, lost, gained, _ = compare_layer(base, eco, layer)
            mark = "  differs" if lost or gained else ""
            print(f"  {names[layer[0]]:<10}{layer[0]:>5}/{layer[1]:<2}{base_count:>11}{eco_count:>11}{lost:>9}{gained:>7}{mark}")
    except (Unreadable, RuntimeError, OSError) as error:
        print(f"FAIL base layers: {error}")
        return 2

    elapsed = time.time() - start
    if instance_faults or layer_faults:
        print(f"FAIL base layers: {instance_faults} instance differences, {layer_faults} of "
              f"{len(base_layers)} base layers differ ({elapsed:.0f} s)")
        return 1
    print(f"PASS base layers: {len(base_components)} instances and {len(base_layers)} base layers "
          f"({base_total} shapes) equal ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
