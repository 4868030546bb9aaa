#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points of both levels for sign-off
# ============================================================================

import argparse
import sys
import textwrap
from pathlib import Path

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as the matrix (a, b, c, d) of x' = a x + b y, y' = c x + d y
ORIENTS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Placement:
    """Maps a macro's own coordinates into its parent's and back."""

    def __init__(self, orient, origin, outline):
        if orient not in ORIENTS:
            raise DefError(f"unknown orientation {orient}")
        self.matrix = ORIENTS[orient]
        turned = self.turn_box(outline)
        self.shift = (origin[0] - turned[0], origin[1] - turned[1])

    def turn(self, point):
        a, b, c, d = self.matrix
        return (a * point[0] + b * point[1], c * point[0] + d * point[1])

    def turn_box(self, box):
        return box_of(*self.turn(box[:2]), *self.turn(box[2:]))

    def place_box(self, box):
        turned = self.turn_box(box)
        return (turned[0] + self.shift[0], turned[1] + self.shift[1],
                turned[2] + self.shift[0], turned[3] + self.shift[1])

    def own_point(self, point):
        # The matrices are orthogonal, so the transpose undoes the turn.
        a, b, c, d = self.matrix
        x, y = point[0] - self.shift[0], point[1] - self.shift[1]
        return (a * x + c * y, b * x + d * y)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.vias = {}            # via: set of its layers
        self.components = {}      # instance: (master, (x, y), orient)
        self.pins = {}            # net: [(layer, box)] of its special pins
        self.uses = {}            # supply net: POWER or GROUND
        self.wires = {}           # net: [(layer, box)] of its special wires
        self.placed_vias = {}     # net: [(via, (x, y))]
        self.read()

    def fail(self, message):
        raise DefError(f"{self.path}: {message}")

    def read(self):
        statements = {name: [] for name in SECTIONS}
        section, statement = None, []
        try:
            source = open(self.path)
        except OSError as error:
            self.fail(error.strerror)
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    # PROPERTYDEFINITIONS may hold DESIGN lines of its own.
                    if words[0] == "DESIGN" and len(words) >= 2 and self.design is None:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                        self.units = self.number(words[3], "UNITS")
                    elif words[0] == "DIEAREA":
                        numbers = [self.number(word, "DIEAREA") for word in words[1:] if word not in "();"]
                        if len(numbers) < 4 or len(numbers) % 2:
                            self.fail(f"unreadable DIEAREA: {line.strip()}")
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in statements or words[0] == "NETS":
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        self.fail(f"statement without ';' at the end of {section}")
                    section = None
                    continue
                if section not in statements:
                    continue
                statement += words
                if statement[-1] == ";":
                    statements[section].append(statement)
                    statement = []
        if section is not None:
            self.fail(f"section {section} has no END")
        if not self.design or not self.units or not self.die:
            self.fail("no DESIGN, UNITS DISTANCE MICRONS or DIEAREA")
        if not statements["SPECIALNETS"]:
            self.fail("no SPECIALNETS")

        readers = {"VIAS": self.read_via, "COMPONENTS": self.read_component,
                   "SPECIALNETS": self.read_special_net, "PINS": self.read_pin}
        for section, reader in readers.items():
            for words in statements[section]:
                try:
                    reader(words)
                except (IndexError, ValueError):
                    self.fail(f"unreadable statement in {section}: {' '.join(words[:12])} ...")
        if not any(use == "POWER" for use in self.uses.values()) or \
                not any(use == "GROUND" for use in self.uses.values()):
            self.fail("no special net with USE POWER and one with USE GROUND")

    def number(self, word, where):
        try:
            return int(word)
        except ValueError:
            self.fail(f"'{word}' is not a number in {where}")

    def point(self, words, index, where, last=None):
        """The point '( x y [ext] )' at words[index], with '*' repeating the
        last point's coordinate, and the index after it."""
        if words[index] != "(":
            self.fail(f"expected '(' in {where}, found '{words[index]}'")
        end = words.index(")", index)
        fields = words[index + 1:end]
        if len(fields) not in (2, 3):
            self.fail(f"unreadable point ( {' '.join(fields)} ) in {where}")
        values = []
        for axis, field in enumerate(fields[:2]):
            if field == "*":
                if last is None:
                    self.fail(f"'*' in the first point of a path in {where}")
                values.append(last[axis])
            else:
                values.append(self.number(field, where))
        extension = self.number(fields[2], where) if len(fields) == 3 else 0
        return tuple(values), extension, end + 1

    def read_via(self, words):
        name = words[1]
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers |= set(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        self.vias[name] = layers

    def read_component(self, words):
        if len(words) < 3 or words[0] != "-":
            self.fail(f"unreadable component: {' '.join(words[:6])}")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                origin, _, after = self.point(words, index + 1, f"component {words[1]}")
                self.components[words[1]] = (words[2], origin, words[after])
                return
        self.components[words[1]] = (words[2], None, None)

    def read_special_net(self, words):
        net = words[1]
        where = f"special net {net}"
        wires = self.wires.setdefault(net, [])
        self.placed_vias.setdefault(net, [])
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                if words[index + 2] in SUPPLY_USES:
                    self.uses[net] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                first, _, after = self.point(words, index + 3, where)
                second, _, after = self.point(words, after, where)
                wires.append((layer, box_of(*first, *second)))
                index = after
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self.read_path(words, index + (3 if words[index + 1] == "SHIELD" else 2), net)
            elif word == "NEW":
                index = self.read_path(words, index + 1, net)
            elif word == "+":
                # Other options take one value, or several up to the next '+'.
                index += 2
                while index < len(words) and words[index] not in ("+", ";", "NEW"):
                    index += 1
            else:
                self.fail(f"unexpected '{word}' in {where}")

    def read_path(self, words, index, net):
        """One routed path 'LAYER WIDTH [+ SHAPE ..] ( x y ) ( x y ) .. [VIA]'
        of a special net, and the index after it."""
        where = f"special net {net}"
        layer = words[index]
        width = self.number(words[index + 1], where)
        index += 2
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        last, points = None, []
        while words[index] == "(":
            last, extension, index = self.point(words, index, where, last)
            points.append((last, extension))
        if not points:
            self.fail(f"path on {layer} with no point in {where}")
        for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
            half = width // 2
            if start[1] == end[1]:
                low, high = sorted((start, end))
                ext_low, ext_high = (start_ext, end_ext) if low == start else (end_ext, start_ext)
                box = (low[0] - ext_low, start[1] - half, high[0] + ext_high, start[1] + half)
            elif start[0] == end[0]:
                low, high = sorted((start, end), key=lambda p: p[1])
                ext_low, ext_high = (start_ext, end_ext) if low == start else (end_ext, start_ext)
                box = (start[0] - half, low[1] - ext_low, start[0] + half, high[1] + ext_high)
            else:
                self.fail(f"diagonal segment on {layer} in {where}")
            self.wires[net].append((layer, box))
        if words[index] not in ("+", ";", "NEW"):
            self.placed_vias[net].append((words[index], points[-1][0]))
            index += 1
            if words[index] == "DO":
                index += 7
        return index

    def read_pin(self, words):
        net = None
        for index, word in enumerate(words):
            if word == "NET" and words[index - 1] == "+":
                net = words[index + 1]
        if net not in self.uses:
            return
        ports, port = [], []
        for index, word in enumerate(words):
            if word == "PORT" and words[index - 1] == "+":
                ports.append(port)
                port = []
            else:
                port.append(word)
        ports.append(port)
        if len(ports) > 1:
            ports = ports[1:]
        where = f"pin {words[1]}"
        for port in ports:
            shapes, placement = [], None
            for index, word in enumerate(port):
                if word == "LAYER" and port[index - 1] == "+":
                    layer = port[index + 1]
                    after = index + 2
                    while port[after] == "+" and port[after + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        after += 3
                    first, _, after = self.point(port, after, where)
                    second, _, after = self.point(port, after, where)
                    shapes.append((layer, box_of(*first, *second)))
                elif word in ("PLACED", "FIXED", "COVER") and port[index - 1] == "+":
                    origin, _, after = self.point(port, index + 1, where)
                    placement = (origin, port[after])
            if shapes and placement is None:
                self.fail(f"{where} has shapes but no placement")
            for layer, box in shapes:
                origin, orient = placement
                if orient not in ORIENTS:
                    self.fail(f"{where} has the unknown orientation {orient}")
                turned = Placement(orient, (0, 0), (0, 0, 0, 0)).turn_box(box)
                self.pins.setdefault(net, []).append(
                    (layer, (turned[0] + origin[0], turned[1] + origin[1],
                             turned[2] + origin[0], turned[3] + origin[1])))

    def supply_nets(self):
        """Power nets first, then ground, each in name order."""
        return sorted(self.uses, key=lambda net: (SUPPLY_USES.index(self.uses[net]), net))

    def pin_layer(self, net):
        """The highest layer of the net's pins, where sign-off feeds it."""
        layers = [layer for layer, _ in self.pins.get(net, [])]
        unknown = [layer for layer in layers if layer not in LAYER_ORDER]
        if not layers or unknown:
            self.fail(f"{net} has no pin on a known layer (pins on {sorted(set(layers))})")
        return max(layers, key=LAYER_ORDER.index)


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

def straps(layout, net, layer):
    """Wires of the net on the layer, with touching collinear pieces of the
    same width joined into whole straps."""
    lines = {}
    for on, box in layout.wires.get(net, []):
        if on != layer:
            continue
        width, height = box[2] - box[0], box[3] - box[1]
        if width >= height:
            lines.setdefault(("x", box[1], box[3]), []).append((box[0], box[2]))
        else:
            lines.setdefault(("y", box[0], box[2]), []).append((box[1], box[3]))

    joined = []
    for (axis, low, high), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for first, last in spans[1:] + [(None, None)]:
            if first is not None and first <= end:
                end = max(end, last)
                continue
            joined.append((start, low, end, high) if axis == "x" else (low, start, high, end))
            if first is not None:
                start, end = first, last
    return sorted(joined, key=lambda box: (box[1], box[0]))


def strap_ends(box):
    """A point on each end of a strap, half its width in from the end."""
    width, height = box[2] - box[0], box[3] - box[1]
    if width >= height:
        y = (box[1] + box[3]) // 2
        inset = min(height // 2, width // 2)
        return [(box[0] + inset, y), (box[2] - inset, y)]
    x = (box[0] + box[2]) // 2
    inset = min(width // 2, height // 2)
    return [(x, box[1] + inset), (x, box[3] - inset)]


def top_points(top):
    points = {}
    for net in top.supply_nets():
        layer = top.pin_layer(net)
        found = straps(top, net, layer)
        if not found:
            top.fail(f"{net} has no wire on {layer}, the layer of its pins")
        points[net] = (layer, sorted({point for box in found for point in strap_ends(box)}))
    return points


def join_layers(top, lower, upper):
    return {name for name, layers in top.vias.items() if {lower, upper} <= layers}


def crossings(top, block, instance):
    """{net: sorted points in the partition's coordinates} where the top's
    straps cross the partition's pins and a via joins them."""
    _, origin, orient = top.components[instance]
    if origin is None:
        top.fail(f"{instance} is not placed")
    placement = Placement(orient, origin, block.die)
    found, unjoined = {}, []
    for net in block.supply_nets():
        if net not in top.uses or top.uses[net] != block.uses[net]:
            raise DefError(f"{block.design}'s {net} ({block.uses[net]}) is no supply net of the same kind "
                           f"in {top.path}")
        pin_layer, strap_layer = block.pin_layer(net), top.pin_layer(net)
        joins = join_layers(top, pin_layer, strap_layer)
        vias = [point for name, point in top.placed_vias.get(net, []) if name in joins]
        top_straps = straps(top, net, strap_layer)

        # Pin shapes may overlap, so overlapping crossings are one crossing.
        boxes = []
        for layer, pin in block.pins[net]:
            if layer != pin_layer:
                continue
            placed = placement.place_box(pin)
            boxes += [box for strap in top_straps if (box := overlap(placed, strap))]
        clusters = []
        for box in boxes:
            touching = [cluster for cluster in clusters if overlap(cluster, box)]
            for cluster in touching:
                clusters.remove(cluster)
                box = (min(box[0], cluster[0]), min(box[1], cluster[1]),
                       max(box[2], cluster[2]), max(box[3], cluster[3]))
            clusters.append(box)

        points = []
        for box in clusters:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            if not any(inside(via, box) for via in vias):
                unjoined.append(f"{net} at ({centre[0] / top.units:g}, {centre[1] / top.units:g})")
                continue
            points.append(tuple(round(value) for value in placement.own_point(centre)))
        found[net] = (pin_layer, sorted(points))
    if unjoined:
        raise DefError(f"{instance}: {len(unjoined)} crossings of the top's straps with the partition's pins "
                       f"hold no via in {top.path}, first {', '.join(unjoined[:3])}")
    return found


def longest_unfed(points):
    """The longest stretch along a pin between two feed points."""
    columns = {}
    for x, y in points:
        columns.setdefault(x, []).append(y)
    gaps = [b - a for ys in columns.values() for a, b in zip(sorted(ys), sorted(ys)[1:])]
    return max(gaps, default=0)


def block_points(top, block):
    instances = sorted(name for name, (master, _, _) in top.components.items() if master == block.design)
    if not instances:
        top.fail(f"no instance of {block.design}")
    sets = {instance: crossings(top, block, instance) for instance in instances}
    for instance, found in sets.items():
        if not any(points for _, points in found.values()):
            raise DefError(f"{instance}: no strap of the top crosses a supply pin of {block.design}")

    places = ", ".join(f"{name} {top.components[name][2]} at ({top.components[name][1][0] / top.units:g}, "
                       f"{top.components[name][1][1] / top.units:g})" for name in instances)
    distinct = {repr(found) for found in sets.values()}
    if len(distinct) == 1:
        chosen = instances[0]
        reason = (f"All {len(instances)} instances ({places}) see the same crossings of the top's straps "
                  "with the supply pins, so one set serves them all.")
    else:
        # Fewest feeds first, then the longest unfed stretch of a pin
        def weakness(name):
            found = sets[name]
            return (sum(len(points) for _, points in found.values()),
                    -max(longest_unfed(points) for _, points in found.values()))
        chosen = min(instances, key=weakness)
        reason = (f"The {len(instances)} instances ({places}) see different crossings. The set below is "
                  f"{chosen}'s, which has the fewest (on a tie, the longest unfed stretch of a pin) and so "
                  "the worst feed. A union would feed the partition at points that no one instance has.")
    return sets[chosen], reason


def check_points(layout, points):
    """Each point on a drawn wire of its own net, on its layer. Pin shapes do
    not count, since a pin with no metal under it feeds nothing."""
    misses = []
    for net, (layer, found) in points.items():
        shapes = [box for on, box in layout.wires.get(net, []) if on == layer]
        misses += [f"{net} {layer} ({x / layout.units:g}, {y / layout.units:g})"
                   for x, y in found if not any(inside((x, y), box) for box in shapes)]
    if misses:
        raise DefError(f"{len(misses)} feed points lie on no wire of their net in {layout.path}, "
                       f"first {', '.join(misses[:3])}")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_sources(path, layout, points, description, inputs, note=""):
    rule = "# " + "=" * 76
    lines = [rule, f"# {Path(path).name} : {description}", rule,
             *[f"# {line}" for line in textwrap.wrap(f"Generated by flow/feed_points.py from {inputs}. "
                                                     "Do not edit.", 76)],
             *[f"# {line}" for line in textwrap.wrap(note, 76)], "", "[power]"]
    for net, (layer, found) in points.items():
        cells = [(f'"{layer}",', f"{x / layout.units:.3f},", f"{y / layout.units:.3f}") for x, y in found]
        widths = [max(len(cell[column]) for cell in cells) for column in range(3)]
        lines.append(f"sources.{net} = [")
        for cell in cells:
            lines.append(f"    [{cell[0]} {cell[1].rjust(widths[1])} {cell[2].rjust(widths[2])}],")
        lines.append("]")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def summary(points):
    return ", ".join(f"{net} {len(found)} on {layer}" for net, (layer, found) in points.items())


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of the partition and the top")
    parser.add_argument("--block-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--block-out", required=True, help="sources file of the partition")
    parser.add_argument("--top-out", required=True, help="sources file of the top")
    args = parser.parse_args()

    try:
        block = Layout(args.block_def)
        top = Layout(args.top_def)

        # The chip feeds the top's straps at their ends only.
        feeds = top_points(top)
        check_points(top, feeds)

        # The partition is fed where the top's straps land on its pins.
        crossed, reason = block_points(top, block)
        check_points(block, crossed)
    except DefError as error:
        print(f"feed points: FAIL, {error}")
        return 1

    write_sources(args.top_out, top, feeds, "supply feed points at the strap ends",
                  f"{top.design}'s final DEF")
    write_sources(args.block_out, block, crossed, "supply feed points under the top's straps",
                  f"the final DEFs of {block.design} and {top.design}", reason)
    print(f"feed points: {top.design} {summary(feeds)}, written to {args.top_out}")
    print(f"feed points: {block.design} {summary(crossed)}, written to {args.block_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
