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


def rerouted_wires(text, names, units, scale, height):
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    lines = []
    found = set()
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        name = block.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", block.group(2))[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                last = points[-1] if points else (0, 0)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lines.append(f"line {x0 / units * scale:.1f},{(height - y0 / units) * scale:.1f} "
                             f"{x1 / units * scale:.1f},{(height - y1 / units) * scale:.1f}")
    if found != names:
        fail(f"{len(names - found)} rerouted nets are not in the DEF")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a metal change took")
    parser.add_argument("--nets", help="file of the nets that a metal change rerouted, one a line")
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

    # A metal change: its rerouted wires in green and a ring round each
    # spare that it took, since single cells are a pixel wide here
    if args.nets:
        rerouted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
        lines = rerouted_wires(text, rerouted, units, scale, height)
        drawing += ["stroke #30ff30", "stroke-width 2", "fill none"] + lines + ["stroke none"]
        counts["rerouted segment"] = len(lines)
    rings = []
    for match in pattern.finditer(components):
        name = match.group(1).replace("\\", "")
        if name in args.used:
            x, y = int(match.group(3)) / units * scale, (height - int(match.group(4)) / units) * scale
            rings.append(f"circle {x:.1f},{y:.1f} {x + 9:.1f},{y:.1f}")
    if len(rings) != len(args.used):
        fail(f"{len(args.used) - len(rings)} used spares are not in {args.def_path}")
    if rings:
        drawing += ["stroke #ffffff", "stroke-width 2", "fill none"] + rings + ["stroke none"]
        counts["used spare"] = len(rings)
    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(drawing) + "\n")
    result = subprocess.run(["convert", "-size", f"{pixels[0]}x{pixels[1]}", f"mvg:{mvg}", args.out])
    if result.returncode:
        fail("convert failed")
    print("eco picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f" in {args.out}")


if __name__ == "__main__":
    main()
