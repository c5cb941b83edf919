#!/usr/bin/env python3

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--layer", default="20/0", help="a routing layer, M2 by default")
    parser.add_argument("--shift", type=float, default=0.144, help="um along y")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    number, datatype = (int(field) for field in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if len(tops) != 1 or index is None:
        sys.exit(f"metal_change: {args.gds_in} needs one top cell and layer {args.layer}")

    # One wire of the top cell moves, as a rerouted net would.
    shapes = tops[0].shapes(index)
    wire = next(iter(shapes.each()), None)
    if wire is None:
        sys.exit(f"metal_change: the top cell has no shape on {args.layer}")
    polygon = wire.polygon
    shapes.erase(wire)
    shapes.insert(polygon.moved(0, round(args.shift / layout.dbu)))
    layout.write(args.gds_out)
    print(f"metal_change: a wire on {args.layer} at {polygon.bbox().to_dtype(layout.dbu)} um moved by {args.shift} um")


if __name__ == "__main__":
    main()
