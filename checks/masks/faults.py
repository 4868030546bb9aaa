#!/usr/bin/env python3
# ============================================================================
# faults.py : faulty copies of a top GDS for the mask check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import masks  # noqa: E402

# A logic cell is moved, rather than a fill or decap cell
LOGIC = re.compile(r"sg13g2_(?!fill|decap)")

# Side of the square put on the layer of a shape fault, in um
SQUARE = 10.0


def kit_layer(path, name):
    try:
        names, _ = masks.kit_layers(path)
    except masks.Unread as error:
        raise SystemExit(f"faults: {error}")
    for key, found in names.items():
        if found == name:
            return key
    raise SystemExit(f"faults: no layer {name} in {path}")


def read(path):
    try:
        return masks.load(path)
    except masks.Unread as error:
        raise SystemExit(f"faults: {error}")


def site_width(lef):
    """Width of the core site in the cell LEF, in um"""
    if not Path(lef).is_file():
        raise SystemExit(f"faults: {lef} is missing")
    text = Path(lef).read_text()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY", body)
        if re.search(r"CLASS\s+CORE\b", body) and size:
            return float(size.group(1))
    raise SystemExit(f"faults: no core site in {lef}")


# ----------------------------------------------------------------------------
# One standard cell moved by a site
# ----------------------------------------------------------------------------

def move(args):
    layout = read(args.gds)
    width = site_width(args.lef)
    top = layout.top_cell()
    activ = layout.find_layer(*kit_layer(args.layers, "Activ.drawing"))
    for instance in top.each_inst():
        cell = instance.cell
        if LOGIC.match(cell.name) and activ is not None and not cell.shapes(activ).is_empty():
            break
    else:
        raise SystemExit(f"faults: no logic cell with Activ shapes in {top.name}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(width, 0.0))
    layout.write(args.out)
    print(f"faults: {args.out}: {cell.name} at {before} moved by {width:g} um to {instance.dcplx_trans}")


# ----------------------------------------------------------------------------
# One square added on a layer
# ----------------------------------------------------------------------------

def shape(args):
    key = kit_layer(args.layers, f"{args.layer}.drawing")
    layout = read(args.gds)
    top = layout.top_cell()
    centre = top.dbbox().center()
    square = db.DBox(centre.x, centre.y, centre.x + SQUARE, centre.y + SQUARE)
    top.shapes(layout.layer(*key)).insert(square)
    layout.write(args.out)
    print(f"faults: {args.out}: {SQUARE:g} um square on {args.layer}.drawing "
          f"({key[0]}/{key[1]}) at {square.p1}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move")
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True, help="cell LEF with the core site")
    command.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    command.add_argument("--out", required=True)
    command.set_defaults(run=move)

    command = commands.add_parser("shape")
    command.add_argument("--gds", required=True)
    command.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    command.add_argument("--layer", required=True, help="kit name, such as TopMetal1")
    command.add_argument("--out", required=True)
    command.set_defaults(run=shape)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
