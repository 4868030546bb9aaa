#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against its floorplan and scan plan
# ============================================================================

"""Usage: check_floorplan.py --level LEVEL --def DEF --start-def DEF --settings TCL
                             --lef LEF... [--pending FILE] [--fault NAME... --work DIR]

Checks keep-outs, pin sides, macro orientation, scan chains, routing layers,
the die's aspect, the plain channels and the grid's strap layers of a placed
or final DEF against the level's layout settings, and the utilization of the
DEF that placement starts from, and exits 1 on any failure that the pending
list does not hold. With --fault a DEF is spoiled in each named way and written to DIR, and
the run exits 0 only if the rule of every fault passes on the clean DEF and
fails on the spoiled one.

A plain channel is the gap between two hard blocks (partitions and SRAM
macros) that face each other over a common extent with no third block and
no standard cell between them. Gaps that hold logic are not channels.

Utilization is the standard-cell area over the core area left to standard
cells: the core less the macro and partition footprints and less the
placement blockages, a partial blockage by the share that it bars. It is
measured after the scan swap, before the clock tree and any repair. Halos
are not placement blockages and are not taken off.
"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from pending import Pending  # noqa: E402

# Each fault, and the rule that must fail on it
FAULTS = {"orientation": "orientation", "pin-side": "pin sides", "keep-out": "keep-outs",
          "chain": "scan chains", "layer": "layers", "utilization": "utilization",
          "aspect": "aspect", "channel": "channels", "grid": "grid layers"}
TOP_RULES = ("aspect", "channels")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLIES = ("VDD", "VSS")
# Straps that each level's grid must have, for both supplies
GRID_LAYERS = {"ssc_chan": ("Metal5", "TopMetal1"),
               "lokrum_ssc": ("Metal5", "TopMetal1", "TopMetal2")}
EDGE_TOLERANCE = 2.0


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_words(text):
    """Split a Tcl list into words, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """{name: value} of every 'set name value' line, values as Tcl text."""
    settings, pending = {}, ""
    for line in Path(path).read_text().splitlines():
        if not pending and (line.lstrip().startswith("#") or not line.strip()):
            continue
        pending += line + "\n"
        if pending.count("{") != pending.count("}"):
            continue
        words = tcl_words(pending)
        pending = ""
        if len(words) == 3 and words[0] == "set":
            settings[words[1]] = words[2]
    return settings


def floats(text):
    return [float(word) for word in tcl_words(text)]


def tcl_match(pattern, name):
    """Tcl's string match, with a backslash quoting the next character."""
    expression, index = "", 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            index += 1
            expression += re.escape(pattern[index])
        elif char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name) is not None


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    """{macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(lines):
    """{SECTION: [statement text]} for COMPONENTS, PINS, NETS, SPECIALNETS
    and BLOCKAGES."""
    found, name, statement = {}, None, ""
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            name = words[0]
            found[name] = []
            continue
        if name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            continue
        if name:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                found[name].append(statement.strip())
                statement = ""
    return found


class Layout:
    def __init__(self, text):
        lines = text.splitlines()
        self.units = 1000.0
        self.die = None
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = [n / self.units for n in numbers[:4]]
        parts = sections(lines)

        # (x0, y0, x1, y1, barred share) of each placement blockage
        self.blockages = []
        for statement in parts.get("BLOCKAGES", []):
            if not statement.startswith("- PLACEMENT"):
                continue
            partial = re.search(r"\+ PARTIAL (\S+)", statement)
            share = 1.0 - float(partial.group(1)) / 100 if partial else 1.0
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x0, y0, x1, y1 = (int(n) / self.units for n in box)
                self.blockages.append((x0, y0, x1, y1, share))

        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                location = None
                if place:
                    location = (int(place.group(2)) / self.units,
                                int(place.group(3)) / self.units, place.group(4))
                self.components[match.group(1)] = (match.group(2), location)

        self.pins = {}
        for statement in parts.get("PINS", []):
            match = re.match(r"- (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            if match and place and not special:
                self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                             int(place.group(2)) / self.units,
                                             int(place.group(3)) / self.units)

        # supply net: [(layer, x0, y0, x1, y1)] of its straps, centre lines
        self.straps = {}
        for statement in parts.get("SPECIALNETS", []):
            match = re.match(r"- (\S+)", statement)
            if not match:
                continue
            straps = self.straps.setdefault(match.group(1), [])
            pattern = (r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE "
                       r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
            for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
                if int(width) == 0:
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((layer,) + tuple(int(n) / self.units for n in (x0, y0, x1, y1)))

        # net: ([(component, pin)], [port], [routed layer])
        self.nets = {}
        for statement in parts.get("NETS", []):
            match = re.match(r"- (\S+)", statement)
            if not match:
                continue
            terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            cells = [(c, p) for c, p in terms if c != "PIN"]
            ports = [p for c, p in terms if c == "PIN"]
            layers = re.findall(r"(?:ROUTED|NEW) (\S+)", statement)
            self.nets[match.group(1)] = (cells, ports, layers)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level, pending=None):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.failed = set()
        self.judged = set()

    def keys(self, name):
        rule = name.replace(" ", "_").replace("-", "_")
        return [f"floorplan_{self.level}_{rule}", f"floorplan_{rule}"]

    def check(self, ok, name, detail, excusable=True):
        self.judged.add(name)
        verdict = "PASS" if ok else "FAIL"
        if not ok:
            self.failed.add(name)
            excused = [key for key in self.keys(name) if excusable and self.pending and
                       self.pending.excuse(key) is not None]
            if excused:
                verdict = "PEND"
                detail += f" (pending {excused[0]}: {self.pending.rows[excused[0]]})"
            else:
                self.failures += 1
        print(f"{verdict}  {name:<14} {detail}")

    def close(self):
        """Rows of this level's rules under which nothing failed."""
        if not self.pending:
            return
        judged = {}
        for name in self.judged - self.failed:
            level_key, general_key = self.keys(name)
            judged[level_key] = name
            if name in TOP_RULES:
                judged[general_key] = name
        for key in self.pending.unused(judged):
            self.check(False, "pending", f"{key} excuses nothing and must be removed", excusable=False)


def geometry(level, settings, layout):
    """Core box and the macros (banks, corner-turn macros, partitions)."""
    mx, my = float(settings["margin_x"]), float(settings["margin_y"])
    if level == "ssc_chan":
        core = (mx, my, mx + float(settings["core_width"]), my + float(settings["core_height"]))
    else:
        core = (mx, my, float(settings["die_width"]) - mx, float(settings["die_height"]) - my)

    masters = {settings["macro_master"], settings.get("partition_master")}
    macros = {name: (master, location) for name, (master, location) in layout.components.items()
              if master in masters and location}
    return core, macros


def expected_orientation(level, settings, name, master, location, sizes):
    if level == "ssc_chan":
        bare = name.replace("\\", "")
        if "bank_west" in settings:
            for side in ("west", "east"):
                if tcl_match(settings[f"bank_{side}"], bare):
                    return DEF_ORIENT[settings[f"bank_{side}_orient"]]
            return None
        return "N" if tcl_match(settings["bank_north"], bare) else "FS"
    if master == settings["partition_master"]:
        x = location[0]
        for place, orient in zip(floats(settings["partition_x"]), tcl_words(settings["partition_orient"])):
            if abs(place - x) < 0.01:
                return DEF_ORIENT[orient]
        return None
    width, height = sizes[master]
    for pair in tcl_words(settings["macro_pairs"]):
        x, y = floats(pair)
        if "macro_orient" in settings:
            # Upright pairs: the west macro at the pair's corner, the east one
            # a macro's height (its width once turned) and the gap further on
            west, east = tcl_words(settings["macro_orient"])
            east_x = x + height + float(settings["macro_pair_gap"])
            if abs(location[1] - y) < 0.01:
                if abs(location[0] - x) < 0.01:
                    return DEF_ORIENT[west]
                if abs(location[0] - east_x) < 0.01:
                    return DEF_ORIENT[east]
            continue
        if abs(location[0] - x) < 0.01 and abs(location[1] - y) < 0.01:
            return "FS"
        upper = y + height + float(settings["macro_pair_gap"])
        if abs(location[0] - x) < 0.01 and abs(location[1] - upper) < 0.01:
            return "N"
    return None


def barred_area(core, hard, partial):
    """Area of the core under the hard boxes, plus the barred share of the
    area that only partial boxes (x0, y0, x1, y1, share) cover."""
    def clip(box):
        return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))

    hard = [clip(box) for box in hard]
    partial = [clip(box[:4]) + (box[4],) for box in partial]
    xs = sorted({core[0], core[2]} | {b[i] for b in hard + partial for i in (0, 2)})
    ys = sorted({core[1], core[3]} | {b[i] for b in hard + partial for i in (1, 3)})
    barred = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            inside = [b for b in hard + partial if b[0] < cx < b[2] and b[1] < cy < b[3]]
            if not inside:
                continue
            share = 1.0 if any(len(b) == 4 for b in inside) else max(b[4] for b in inside)
            barred += share * (x1 - x0) * (y1 - y0)
    return barred


def check_utilization(report, settings, start, sizes, core):
    """Standard cells of the starting DEF over the room left to them."""
    low, high = floats(settings["utilization_band"])
    blocks = {settings["macro_master"], settings.get("partition_master")}

    area, hard = 0.0, []
    for master, location in start.components.values():
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        if master not in blocks:
            area += width * height
            continue
        if not location:
            report.check(False, "utilization", f"a {master} is not placed")
            return
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0], location[1]
        hard.append((x, y, x + width, y + height))

    hard += [box[:4] for box in start.blockages if box[4] >= 1.0]
    partial = [box for box in start.blockages if box[4] < 1.0]
    room = (core[2] - core[0]) * (core[3] - core[1]) - barred_area(core, hard, partial)
    utilization = area / room
    report.check(low <= utilization <= high, "utilization",
                 f"{utilization:.4f}, {area / 1e6:.4f} mm2 of cells in {room / 1e6:.4f} mm2, band {low}..{high}")


def check_keep_outs(report, level, settings, layout, sizes, macros):
    halo = floats(settings["bank_halo_x"] + " " + settings["bank_halo_y"]) if level == "ssc_chan" \
        else floats(settings["macro_halo"])
    boxes = []
    for name, (master, location) in macros.items():
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0], location[1]
        boxes.append((name, x - halo[0], y - halo[1], x + width + halo[0], y + height + halo[1]))
    intruders = []
    for name, (master, location) in layout.components.items():
        if name in macros or not location or master not in sizes:
            continue
        width, height = sizes[master]
        cx, cy = location[0] + width / 2, location[1] + height / 2
        for macro, x0, y0, x1, y1 in boxes:
            if x0 < cx < x1 and y0 < cy < y1:
                intruders.append(f"{name} in {macro}")
    report.check(not intruders, "keep-outs",
                 f"{len(intruders)} cells in macro halos {halo}" + (f", first {intruders[0]}" if intruders else ""))


def check_orientation(report, level, settings, sizes, macros):
    wrong = []
    for name, (master, location) in sorted(macros.items()):
        expected = expected_orientation(level, settings, name, master, location, sizes)
        if location[2] != expected:
            wrong.append(f"{name} {location[2]} (expected {expected or 'none, not at a planned place'})")
    report.check(not wrong and macros, "orientation",
                 f"{len(macros)} macros" + (f", wrong: {', '.join(wrong)}" if wrong else ""))


def check_pin_sides(report, settings, layout):
    die = layout.die
    south = tcl_words(settings.get("pin_south_ports", "smp*"))
    wrong = []
    for port, (layer, x, y) in sorted(layout.pins.items()):
        edge = "top" if abs(y - die[3]) < EDGE_TOLERANCE else "bottom" if abs(y - die[1]) < EDGE_TOLERANCE \
            else "left" if abs(x - die[0]) < EDGE_TOLERANCE else "right" if abs(x - die[2]) < EDGE_TOLERANCE \
            else "inside"
        want = "bottom" if any(tcl_match(pattern, port) for pattern in south) else "top"
        if edge != want:
            wrong.append(f"{port} on {edge} at x {x:.2f}")
    report.check(not wrong and layout.pins, "pin sides",
                 f"{len(layout.pins)} pins, {' '.join(south)} south and the rest north"
                 + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))


def check_aspect(report, level, settings, layout):
    if level != "lokrum_ssc":
        return
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    if "aspect_band" not in settings:
        report.check(False, "aspect", f"die {width:.2f} x {height:.2f} um, no aspect_band in the settings",
                     excusable=False)
        return
    low, high = floats(settings["aspect_band"])
    aspect = width / height
    report.check(low <= aspect <= high, "aspect",
                 f"die {width:.2f} x {height:.2f} um, {aspect:.2f} : 1, band {low}..{high}")


def block_boxes(macros, sizes):
    boxes = {}
    for name, (master, location) in macros.items():
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    return boxes


def facing_gaps(boxes):
    """(width, first, second, gap box) of every two blocks that face each
    other over a common extent with no third block between them."""
    names = sorted(boxes)
    gaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low, high = (a, b) if a[axis] <= b[axis] else (b, a)
                width = high[axis] - low[axis + 2]
                start = max(a[other], b[other])
                end = min(a[other + 2], b[other + 2])
                if width < 0.01 or end - start < 0.01:
                    continue
                gap = [0.0] * 4
                gap[axis], gap[axis + 2] = low[axis + 2], high[axis]
                gap[other], gap[other + 2] = start, end
                if any(overlaps(boxes[third], gap) for third in names if third not in (first, second)):
                    continue
                gaps.append((width, first, second, tuple(gap)))
    return gaps


def overlaps(box, gap, margin=0.01):
    return (box[0] < gap[2] - margin and box[2] > gap[0] + margin and
            box[1] < gap[3] - margin and box[3] > gap[1] + margin)


def cells_in(layout, sizes, blocks, gap):
    found = []
    for name, (master, location) in layout.components.items():
        if name in blocks or not location or master not in sizes or master.startswith(PHYSICAL):
            continue
        width, height = sizes[master]
        if overlaps((location[0], location[1], location[0] + width, location[1] + height), gap):
            found.append(name)
    return found


def check_channels(report, level, settings, layout, sizes, macros):
    if "channel_width_max" not in settings:
        if level == "lokrum_ssc":
            report.check(False, "channels", "no channel_width_max in the settings", excusable=False)
        return
    limit = float(settings["channel_width_max"])
    plain = [(width, first, second) for width, first, second, gap in facing_gaps(block_boxes(macros, sizes))
             if not cells_in(layout, sizes, macros, gap)]
    wide = sorted((entry for entry in plain if entry[0] > limit + 0.005), reverse=True)
    widest = max(plain)[0] if plain else 0.0
    report.check(not wide, "channels",
                 f"{len(plain)} plain channels, widest {widest:.2f} um, at most {limit}"
                 + (f", too wide: " + ", ".join(f"{w:.2f} um {a} - {b}" for w, a, b in wide[:3]) if wide else ""))


def next_scan_input(layout, net_of, net, scan_out):
    """The first flop whose SCD the net reaches through buffers, delay cells and
    inverters, which repair may put into the chain, or the scan output port."""
    queue, seen = [net], set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        cells, ports, _ = layout.nets[net]
        if scan_out in ports:
            return None, True
        flops = [cell for cell, pin in cells if pin == "SCD"]
        if flops:
            return flops[0], False
        for cell, pin in cells:
            master = layout.components[cell][0]
            output = "X" if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) else "Y" if master.startswith("sg13g2_inv") else None
            if pin == "A" and output and (cell, output) in net_of:
                queue.append(net_of[(cell, output)])
    return None, False


def check_chains(report, settings, layout):
    plan = [tcl_words(entry) for entry in tcl_words(settings["scan_plan"])]
    expected = sum(int(entry[1]) for entry in plan)
    family = re.sub(r"_\d+$", "", settings["scan_master"])
    net_of = {}
    for net, (cells, ports, _) in layout.nets.items():
        for cell, pin in cells:
            net_of[(cell, pin)] = net
        for port in ports:
            net_of[("PIN", port)] = net

    sync = tcl_words(settings["sync_first_stages"])
    complete, covered, sync_ends = 0, set(), []
    for entry in plan:
        for scan_in, scan_out in zip(tcl_words(entry[2]), tcl_words(entry[3])):
            net, length, ended, last = net_of.get(("PIN", scan_in)), 0, False, None
            while net and not ended:
                flop, ended = next_scan_input(layout, net_of, net, scan_out)
                if not flop or flop in covered:
                    break
                covered.add(flop)
                length += 1
                last = flop
                net = net_of.get((flop, "Q"))
            if ended and length:
                complete += 1
                if any(tcl_match(pattern, last.replace("\\", "")) for pattern in sync):
                    sync_ends.append(scan_out)
    # Spare flops stand outside the chains, which the spare check holds
    flops = [name for name, (master, _) in layout.components.items()
             if re.sub(r"_\d+$", "", master) == family and not name.startswith("spare_")]
    report.check(complete == expected and len(covered) == len(flops) and not sync_ends, "scan chains",
                 f"{complete} of {expected} chains complete, {len(covered)} of {len(flops)} scan flops on them"
                 + (f", ending on a synchronizer: {', '.join(sync_ends)}" if sync_ends else ""))


def check_layers(report, settings, layout):
    top = settings["signal_layers"].split("-")[-1]
    limit = LAYER_ORDER.index(top)
    high = sorted({layer for layer, _, _ in layout.pins.values() if layer and LAYER_ORDER.index(layer) > limit})
    for cells, ports, layers in layout.nets.values():
        high += [layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    report.check(top == "Metal5" and not high, "layers",
                 f"signal layers {settings['signal_layers']}" + (f", above {top}: {sorted(set(high))}" if high else ""))


def check_grid(report, level, settings, layout, sizes, macros):
    """Straps of both supplies on each of the level's grid layers, and Metal5
    straps of both over every SRAM macro."""
    missing = []
    for net in SUPPLIES:
        layers = {strap[0] for strap in layout.straps.get(net, [])}
        missing += [f"{net} {layer}" for layer in GRID_LAYERS[level] if layer not in layers]
    bare = []
    for name, (master, location) in macros.items():
        if master != settings["macro_master"]:
            continue
        x0, y0, x1, y1 = block_boxes({name: (master, location)}, sizes)[name]
        for net in SUPPLIES:
            over = [strap for strap in layout.straps.get(net, []) if strap[0] == "Metal5"
                    and min(strap[1], strap[3]) < x1 and max(strap[1], strap[3]) > x0
                    and y0 < strap[2] < y1]
            if not over:
                bare.append(f"{name} {net}")
    report.check(not missing and not bare, "grid layers",
                 f"straps on {', '.join(GRID_LAYERS[level])} for {' and '.join(SUPPLIES)}"
                 + (f", missing: {', '.join(missing)}" if missing else "")
                 + (f", SRAM macros without Metal5 straps: {', '.join(bare)}" if bare else ""))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def spoil(text, fault, layout, settings, sizes):
    """The DEF text with one known fault."""
    if fault == "orientation":
        name = next(n for n, (m, _) in layout.components.items() if m.startswith("RM_"))
        return re.sub(rf"(- {re.escape(name)} \S+ \+ \S+ \( -?\d+ -?\d+ \) )(\S+)", r"\1S", text, count=1)
    if fault == "pin-side":
        port = next(p for p in layout.pins if not p.startswith("smp"))
        die = layout.die
        x, y = int((die[0] + 1) * layout.units), int((die[3] / 2) * layout.units)
        pattern = rf"(- {re.escape(port)} .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))"
        return re.sub(pattern, rf"\g<1>{x} {y}\2", text, count=1, flags=re.S)
    if fault == "keep-out":
        macro, (master, location) = next((n, v) for n, v in layout.components.items() if v[0].startswith("RM_"))
        cell = next(n for n, (m, l) in layout.components.items() if m.startswith("sg13g2_") and l)
        x, y = int((location[0] + 10) * layout.units), int((location[1] + 10) * layout.units)
        return re.sub(rf"(- {re.escape(cell)} \S+ (?:\+ SOURCE \S+ )?\+ \S+ \( )-?\d+ -?\d+", rf"\g<1>{x} {y}",
                      text, count=1)
    if fault == "chain":
        return re.sub(r" \( (\S+) SCD \)", "", text, count=1)
    if fault == "layer":
        port = next(iter(layout.pins))
        pattern = rf"(- {re.escape(port)} .*?\+ LAYER )\S+"
        return re.sub(pattern, r"\g<1>TopMetal2", text, count=1, flags=re.S)
    if fault == "utilization":
        # Cells for 5 % more area than the starting DEF holds, a step the
        # band must see.
        flop = settings["scan_master"]
        area = sum(sizes[m][0] * sizes[m][1] for m, _ in layout.components.values()
                   if m.startswith("sg13g2_") and m in sizes)
        count = int(0.05 * area / (sizes[flop][0] * sizes[flop][1])) + 1
        text = re.sub(r"(?m)^(COMPONENTS )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + count}", text)
        extra = "".join(f"    - spoil_{i} {flop} ;\n" for i in range(count))
        return text.replace("END COMPONENTS", extra + "END COMPONENTS", 1)
    if fault == "aspect":
        # The die stretched east to one more than the band allows
        die = layout.die
        x1 = round((die[0] + (floats(settings["aspect_band"])[1] + 1) * (die[3] - die[1])) * layout.units)
        return re.sub(r"(?m)^(DIEAREA \( -?\d+ -?\d+ \) \( )-?\d+", rf"\g<1>{x1}", text, count=1)
    if fault == "channel":
        # The cells of the widest gap that holds logic move to the die's
        # corner, which leaves a plain channel of its width.
        masters = {settings["macro_master"], settings.get("partition_master")}
        macros = {n: v for n, v in layout.components.items() if v[0] in masters and v[1]}
        gaps = sorted(facing_gaps(block_boxes(macros, sizes)), reverse=True)
        for width, first, second, gap in gaps:
            cells = set(cells_in(layout, sizes, macros, gap))
            if cells:
                corner = f"( {round(layout.die[0] * layout.units)} {round(layout.die[1] * layout.units)} )"
                lines = text.split("\n")
                for index, line in enumerate(lines):
                    words = line.split()
                    if len(words) > 1 and words[0] == "-" and words[1] in cells:
                        lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", corner, line, count=1)
                return "\n".join(lines)
        return text
    if fault == "grid":
        # The level's Metal5 straps drawn on Metal4 instead
        head, tail = text.split("SPECIALNETS", 1)
        return head + "SPECIALNETS" + re.sub(r"(ROUTED|NEW) Metal5 (\d+) \+ SHAPE STRIPE",
                                             r"\1 Metal4 \2 + SHAPE STRIPE", tail)
    raise ValueError(fault)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(level, text, start_text, settings, sizes, pending=None):
    layout = Layout(text)
    report = Report(level, pending)
    core, macros = geometry(level, settings, layout)
    check_utilization(report, settings, Layout(start_text), sizes, core)
    check_keep_outs(report, level, settings, layout, sizes, macros)
    check_orientation(report, level, settings, sizes, macros)
    check_pin_sides(report, settings, layout)
    check_chains(report, settings, layout)
    check_layers(report, settings, layout)
    check_aspect(report, level, settings, layout)
    check_channels(report, level, settings, layout, sizes, macros)
    check_grid(report, level, settings, layout, sizes, macros)
    report.close()
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=("ssc_chan", "lokrum_ssc"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", dest="start_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending")
    parser.add_argument("--fault", nargs="+", choices=tuple(FAULTS))
    parser.add_argument("--work", default=".")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    text = Path(args.def_path).read_text()
    start_text = Path(args.start_path).read_text()

    if not args.fault:
        report = run(args.level, text, start_text, settings, sizes, Pending(args.pending, "floorplan_"))
        failures = report.failures
        print(f"{args.level}: {'floorplan check passed' if not failures else f'{failures} checks failed'}")
        return 1 if failures else 0

    # A fault proves the rule only where the clean DEF passes it.
    print(f"{args.level}: clean run")
    clean = run(args.level, text, start_text, settings, sizes)
    missed = 0
    for fault in args.fault:
        rule = FAULTS[fault]
        print(f"{args.level}: fault {fault}")
        if rule not in clean.judged:
            print(f"{args.level}: fault {fault} MISSED, the rule {rule} is not judged at this level")
            missed += 1
            continue
        if rule in clean.failed:
            print(f"{args.level}: fault {fault} MISSED, the rule {rule} fails on the clean DEF already")
            missed += 1
            continue

        # The utilization fault spoils the starting DEF, every other the placed one.
        spoiled_start = fault == "utilization"
        original = start_text if spoiled_start else text
        spoiled = spoil(original, fault, Layout(original), settings, sizes)
        if spoiled == original:
            print(f"{args.level}: fault {fault} could not be made")
            missed += 1
            continue
        path = Path(args.work) / f"{args.level}_{fault}.def"
        path.write_text(spoiled)
        if spoiled_start:
            report = run(args.level, text, spoiled, settings, sizes)
        else:
            report = run(args.level, spoiled, start_text, settings, sizes)
        caught = rule in report.failed
        missed += not caught
        print(f"{args.level}: fault {fault} in {path} {'caught' if caught else 'MISSED'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
