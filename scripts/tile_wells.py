#!/usr/bin/env python3
"""Every n-well of the hardened tile in the top's GDS reaches a well tap of the tile.

Stands in for sign-off's well check at the top, which reads the tile's n-wells from the merged GDS but traces the
tile as a black box and so does not see its taps. All eight tiles are instances of one GDS cell, which is checked
once, and must be the only cell of that name. A well counts as reached when a tap cell's outline overlaps it.

Usage: tile_wells.py GDS [--tile dem_tile] [--nwell 1/0] [--drop-taps]
--drop-taps removes the tile's taps before the check: the bad input on which the check must fail.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tile", default="dem_tile")
    parser.add_argument("--nwell", default="1/0")
    parser.add_argument("--tap-prefix", default="TAPCELL_")
    parser.add_argument("--drop-taps", action="store_true")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tile = layout.cell(arguments.tile)
    if tile is None:
        print(f"FAIL   tile_wells   {arguments.gds} has no cell {arguments.tile}")
        return 1
    copies = sum(1 for inst in layout.top_cell().each_inst() if inst.cell_index == tile.cell_index())
    layer_number, datatype = (int(part) for part in arguments.nwell.split("/"))
    nwell_layer = layout.find_layer(layer_number, datatype)
    if nwell_layer is None:
        print(f"FAIL   tile_wells   {arguments.gds} has no layer {arguments.nwell}")
        return 1

    taps = [inst for inst in tile.each_inst() if inst.cell.name.startswith(arguments.tap_prefix)]
    if arguments.drop_taps:
        for inst in taps:
            inst.delete()
        taps = []
    tap_region = db.Region([inst.bbox() for inst in taps])
    wells = db.Region(tile.begin_shapes_rec(nwell_layer))
    wells.merge()
    untapped = wells.not_interacting(tap_region)

    print(f"info   tile_wells   {arguments.tile}: {copies} copies in the top, {wells.count()} n-wells, "
          f"{len(taps)} taps")
    if wells.count() == 0 or copies == 0:
        print(f"FAIL   tile_wells   nothing to check: {wells.count()} n-wells, {copies} copies")
        return 1
    if untapped.count() > 0:
        scale = layout.dbu
        where = ", ".join(f"{box.center().x * scale:.3f},{box.center().y * scale:.3f}"
                          for box in [polygon.bbox() for polygon in untapped.each()][:5])
        print(f"FAIL   tile_wells   {untapped.count()} of {wells.count()} n-wells of {arguments.tile} reach no tap "
              f"(in the tile's coordinates: {where})")
        return 1
    print(f"PASS   tile_wells   all {wells.count()} n-wells of {arguments.tile} reach one of its {len(taps)} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
