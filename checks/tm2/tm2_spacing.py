#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py : TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

# Rule TM2.bR of the kit, in um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

# Neighbours closer than this are counted and reported as examined
WINDOW = 20.0

TOPMETAL2 = (134, 0)


def load(args):
    options = db.LoadLayoutOptions()
    if args.def_file:
        config = options.lefdef_config
        # The reader takes relative paths from the DEF's folder.
        config.map_file = str(Path(args.map).resolve())
        config.lef_files = [str(Path(args.lef).resolve())]
        config.read_lef_with_def = False
        path = args.def_file
    else:
        path = args.gds
    if not Path(path).is_file():
        raise SystemExit(f"tm2: FAIL: {path} is missing")
    layout = db.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"tm2: FAIL: {path} has {len(layout.top_cells())} top cells")
    # The DEF reader can make several layers of one number, one a purpose,
    # and tags shapes with their net. Shapes of different nets would never
    # merge, so the tags are removed.
    region = db.Region()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == TOPMETAL2:
            region.insert(layout.top_cell().begin_shapes_rec(layer))
    region.remove_properties()
    return path, layout.dbu, region


def facing(lines, wide, distance, dbu):
    # Projection metrics measure only where the edges face each other, and
    # the run limit is exclusive, as "more than 50 um" in the rule. Shielding
    # is off because each wide line lies in both regions, and its own edges
    # would otherwise hide every neighbour.
    return lines.separation_check(wide, round(distance / dbu), metrics=db.Metrics.Projection,
                                  min_projection=round(RUN / dbu) + 1, shielded=False)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", help="technology LEF, for a DEF")
    parser.add_argument("--map", help="layer map of the flow platform, for a DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.def_file and not (args.lef and args.map):
        parser.error("a DEF needs --lef and --map")

    path, dbu, shapes = load(args)
    lines = shapes.merged()
    half = round(WIDE / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines
    examined = facing(lines, wide, WINDOW, dbu)
    violations = facing(lines, wide, SPACE, dbu)

    # A pair of wide lines is found from each side: count places once.
    def places(pairs):
        unique = {}
        for pair in pairs.each():
            box = pair.bbox()
            unique[(box.left, box.bottom, box.right, box.top)] = pair.distance() * dbu
        return unique

    neighbours = places(examined)
    spots = places(violations)
    closest = min(neighbours.values(), default=None)
    rows = [f"tm2: {path}",
            f"tm2: {shapes.count()} TopMetal2 shapes, {lines.count()} lines once merged, "
            f"{wide.count()} wider than {WIDE:g} um",
            f"tm2: pairs examined (run over {RUN:g} um, space under {WINDOW:g} um): {len(neighbours)}, "
            f"closest " + (f"{closest:.3f} um" if closest is not None else "none")]
    for (left, bottom, right, top), space in sorted(spots.items()):
        rows.append(f"tm2: VIOLATION space {space:.3f} um between ({left * dbu:.3f}, {bottom * dbu:.3f}) "
                    f"and ({right * dbu:.3f}, {top * dbu:.3f})")

    if shapes.count() == 0:
        rows.append("tm2: FAIL: no TopMetal2 shapes to judge")
    elif spots:
        rows.append(f"tm2: FAIL: space under {SPACE:g} um beside a line wider than {WIDE:g} um, "
                    f"{len(spots)} found")
    else:
        rows.append(f"tm2: PASS: no space under {SPACE:g} um beside a line wider than {WIDE:g} um")
    Path(args.report).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0 if rows[-1].startswith("tm2: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
