#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of spare, revision and decoupling cells
# ============================================================================

import argparse
import re
import subprocess
import sys

# Fill colours by kind; other standard cells are left out
COLOURS = (
    ("macro", "#707070"),
    ("decap", "#3070ff"),
    ("spare", "#ff3030"),
    ("revision", "#ffd000"),
)


def fail(message):
    print(f"eco picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kind_of(name, master, blocks):
    if master in blocks:
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("u_apb.g_revision"):
        return "revision"
    if master.startswith("sg13g2_decap"):
        return "decap"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "END COMPONENTS" not in text:
        fail(f"{args.def_path}: no units, die area or components")
    units = float(units.group(1))
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    scale = args.width / width
    pixels = (args.width, max(1, round(height * scale)))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = dict.fromkeys(dict(COLOURS), 0)
    shapes = {kind: [] for kind, _ in COLOURS}
    pattern = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
    for match in pattern.finditer(components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        kind = kind_of(name, master, args.blocks)
        if kind is None:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        left, right = x * scale, (x + cell_width) * scale
        top, bottom = (height - y - cell_height) * scale, (height - y) * scale
        shapes[kind].append(f"rectangle {left:.1f},{top:.1f} {max(right, left + 1):.1f},{max(bottom, top + 1):.1f}")
        counts[kind] += 1
    if counts["spare"] == 0:
        fail(f"{args.def_path}: no spare cell")

    drawing = [f"viewbox 0 0 {pixels[0]} {pixels[1]}", "fill black",
               f"rectangle 0,0 {pixels[0]},{pixels[1]}",
               "stroke #a0a0a0", "fill none", f"rectangle 0,0 {pixels[0] - 1},{pixels[1] - 1}", "stroke none"]
    for kind, colour in COLOURS:
        drawing.append(f"fill {colour}")
        drawing.extend(shapes[kind])
    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(drawing) + "\n")
    result = subprocess.run(["convert", "-size", f"{pixels[0]}x{pixels[1]}", f"mvg:{mvg}", args.out])
    if result.returncode:
        fail("convert failed")
    print("eco picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f" in {args.out}")


if __name__ == "__main__":
    main()
