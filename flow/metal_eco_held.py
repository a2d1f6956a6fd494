#!/usr/bin/env python3
# ============================================================================
# metal_eco_held.py : the held wiring against the patched wiring
# ============================================================================
# Step 2 of the metal-only change (metal_eco_route.tcl) turns every
# unchanged net's routed wire into special wires, which the router takes as
# fixed shapes. This script proves that the router saw the same metal: it
# reads the patched DEF (routed wires) and the held DEF (special wires)
# with KLayout's own DEF reader, and compares, layer by layer, the wiring
# of the top cell (its wire shapes and the via cells it places; standard
# cells are left out, as both DEFs place the same ones). Any area in one
# and not in the other is a difference. Exit status 1 on a difference, 2
# when the input cannot be read.
#
#   metal_eco_held.py --lef A.lef ... PATCHED.def HELD.def REPORT

import argparse
import sys

import klayout.db as kdb


def load(path, lefs):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"metal_eco_held: {path} has {len(tops)} top cells")
    return layout, tops[0]


def wiring(layout, top):
    """Layer name -> merged region of the top cell's wiring: its own shapes
    and the shapes of the via cells it places (KLayout names them VIA_*).
    The shapes of every other cell (standard cells, memories) are left out."""
    others = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(others)
        region = kdb.Region(shapes)
        if not region.is_empty():
            regions[name] = region.merged()
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("patched")
    parser.add_argument("held")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        patched_layout, patched_top = load(args.patched, args.lef)
        held_layout, held_top = load(args.held, args.lef)
    except Exception as error:  # a file that cannot be read is a failure
        print(f"metal_eco_held: {error}", file=sys.stderr)
        return 2
    if patched_layout.dbu != held_layout.dbu:
        print("metal_eco_held: the DEFs have different units", file=sys.stderr)
        return 2

    patched = wiring(patched_layout, patched_top)
    held = wiring(held_layout, held_top)
    if not patched:
        print(f"metal_eco_held: {args.patched} has no wiring", file=sys.stderr)
        return 2

    lines = ["# Wiring of the patched DEF against the held DEF, by layer (metal_eco_held.py)",
             f"patched {args.patched}", f"held {args.held}",
             f"{'layer':10} {'patched um2':>14} {'held um2':>14} {'only patched':>14} {'only held':>14}"]
    differences = 0
    area = lambda region: region.area() * patched_layout.dbu * patched_layout.dbu
    for name in sorted(set(patched) | set(held)):
        first = patched.get(name, kdb.Region())
        second = held.get(name, kdb.Region())
        only_first = first - second
        only_second = second - first
        lines.append(f"{name:10} {area(first):14.4f} {area(second):14.4f} "
                     f"{area(only_first):14.6f} {area(only_second):14.6f}")
        for label, region in (("only in patched", only_first), ("only in held", only_second)):
            for polygon in list(region.each())[:20]:
                lines.append(f"  {label} {name} {polygon.bbox()}")
            differences += region.count()
    lines.append(f"differences {differences}")
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"metal_eco_held: {differences} differences on {len(set(patched) | set(held))} layers ({args.report})")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
