#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) over every shape of a final layout: straps,
rings, pins and signal wires."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def load(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        config = options.lefdef_config
        config.map_file = map_file
        config.lef_files = lefs
        config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, OASIS, or DEF with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", default="")
    parser.add_argument("--markers", help="where to write the faults as text")
    options = parser.parse_args()

    try:
        layout = load(options.layout, options.lef, options.map)
    except RuntimeError as error:
        print(f"FAIL TopMetal2 spacing: {options.layout} cannot be read: {error}")
        return 1
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None or layout.top_cell() is None:
        print(f"FAIL TopMetal2 spacing: {options.layout} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1

    dbu = layout.dbu
    metal = db.Region(layout.top_cell().begin_shapes_rec(layer))
    metal.merge()

    # Wider than 5 um: what survives shrinking by just over half of 5 um and growing back.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    faults = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Region.Euclidian,
                                    None, int(round(RUN_UM / dbu)) + 1, None)

    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} parts wider than {WIDE_UM:g} um")
    count = faults.count()
    if options.markers:
        with open(options.markers, "w") as markers:
            for pair in faults.each():
                box = pair.bbox()
                markers.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                              f"{box.top * dbu:.3f} {pair.distance() * dbu:.3f}\n")
    for pair in list(faults.each())[:5]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart over {box.left * dbu:.1f},{box.bottom * dbu:.1f} "
              f"to {box.right * dbu:.1f},{box.top * dbu:.1f}")
    if count:
        print(f"FAIL TopMetal2 spacing: {count} edge pairs under {SPACE_UM:g} um beside a line wider than "
              f"{WIDE_UM:g} um over more than {RUN_UM:g} um")
        return 1
    if metal.count() == 0:
        print("PASS TopMetal2 spacing: the layout has no TopMetal2, so nothing to space")
        return 0
    print(f"PASS TopMetal2 spacing: no line within {SPACE_UM:g} um of a line wider than {WIDE_UM:g} um "
          f"over more than {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
