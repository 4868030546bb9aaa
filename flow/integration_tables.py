#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : layout tables of the integration datasheet
# ============================================================================

import argparse
import difflib
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("lokrum_ssc", "ssc_chan")
CORNERS = (("slow", "1.08 V, 125 C"), ("typ", "1.20 V, 25 C"), ("fast", "1.32 V, -40 C"))
SCAN_FLOP = "sg13g2_sdfrbpq_"
PARTITION = "ssc_chan"
BLOCK_BEGIN = ".. generated: {}"
BLOCK_END = ".. end generated"


class TableError(Exception):
    pass


def microns(value):
    return f"{value:,.2f}"


def rst_table(header, rows):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_abstract(path, level):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}$", text, re.M | re.S)
    if not macro:
        raise TableError(f"{path}: no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size or not foreign:
        raise TableError(f"{path}: no SIZE or FOREIGN in {level}")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise TableError(f"{path}: RECT before LAYER in pin {name}")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise TableError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    return {
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "foreign": (float(foreign.group(1)), float(foreign.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def pin_edge(shape, width, height, tolerance=0.5):
    layer, left, bottom, right, top = shape
    gaps = {"north": height - top, "south": bottom, "west": left, "east": width - right}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > tolerance:
        raise TableError(f"pin shape {shape} lies on no edge")
    along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
    return edge, along, layer


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    components = {}
    nets = {}
    die = None
    units = None
    section = None
    net = None
    wiring = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[words[1]] = words[2]
                continue
            if words[0] == "-":
                net = words[1]
                nets[net] = []
                wiring = False
                words = words[2:]
            if wiring or net is None:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    wiring = True
                    words = words[:index]
                    break
            if len(words) % 4:
                raise TableError(f"{path}: unparsed connections of net {net}: {line.strip()}")
            for index in range(0, len(words), 4):
                if words[index] != "(" or words[index + 3] != ")":
                    raise TableError(f"{path}: unparsed connections of net {net}: {line.strip()}")
                nets[net].append((words[index + 1], words[index + 2]))
    if die is None or units is None or not components or not nets:
        raise TableError(f"{path}: no DIEAREA, UNITS, COMPONENTS or NETS")
    return {"die": [value / units for value in die], "components": components, "nets": nets}


def index_pins(layout):
    by_pin = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    layout["by_pin"] = by_pin


# Cells that pass the chain on from input A, with their output. Repair and
# the Q_N inverters of the scan swap put buffers and inverters into chains.
def through_output(master):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "X"
    if master.startswith("sg13g2_inv_"):
        return "Y"
    return None


def next_links(layout, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout["nets"][current]:
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master = layout["components"].get(inst)
            if master is None:
                raise TableError(f"net {current} names unknown instance {inst}")
            if master.startswith(SCAN_FLOP) and pin == "SCD":
                found.append(("flop", inst))
            elif master == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", (inst, pin)))
            elif through_output(master) and pin == "A":
                output = layout["by_pin"].get((inst, through_output(master)))
                if output is None:
                    raise TableError(f"{inst} ({master}) drives no net")
                pending.append(output)
    return found


def trace_chains(layout, partition_lengths=None):
    index_pins(layout)
    ports = sorted((pin for inst, pin in layout["by_pin"] if inst == "PIN" and pin.startswith("scan_in[")),
                   key=lambda pin: int(pin[8:-1]))
    if not ports:
        raise TableError("no scan_in port")
    chains = []
    visited = set()
    for port in ports:
        net = layout["by_pin"][("PIN", port)]
        flops = 0
        inner = 0
        partitions = []
        first_flop = None
        while True:
            links = next_links(layout, net)
            if len(links) != 1:
                raise TableError(f"chain from {port}: {len(links)} successors on net {net}")
            kind, target = links[0]
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if target in visited:
                    raise TableError(f"chain from {port}: flop {target} met twice")
                visited.add(target)
                flops += 1
                first_flop = first_flop or target
                net = layout["by_pin"].get((target, "Q"))
            else:
                inst, pin = target
                if partition_lengths is None:
                    raise TableError(f"chain from {port} enters {inst} with no partition lengths")
                inner += partition_lengths[pin.replace("scan_in", "scan_out")][0]
                partitions.append(f"{inst}/{pin}")
                net = layout["by_pin"].get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                raise TableError(f"chain from {port}: open after {target}")
        chains.append({"in": port, "out": end, "flops": flops, "inner": inner,
                       "partitions": partitions, "first": first_flop})
    # Spare flops stand outside the chains, which the spare check holds
    total = sum(1 for inst, master in layout["components"].items()
                if master.startswith(SCAN_FLOP) and not inst.startswith("spare_"))
    if len(visited) != total:
        raise TableError(f"{total - len(visited)} of {total} scan flops lie on no chain")
    return chains


def clock_of(layout, inst):
    passes = {"X": "A", "Y": "A", "GCLK": "CLK"}
    net = layout["by_pin"].get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            break
        connections = layout["nets"][net]
        for owner, pin in connections:
            if owner == "PIN":
                return pin
        drivers = [(owner, pin) for owner, pin in connections if pin in passes]
        if len(drivers) != 1:
            break
        owner, pin = drivers[0]
        net = layout["by_pin"].get((owner, passes[pin]))
    raise TableError(f"clock of {inst} not traced to a port")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def clock_tree_paths(path):
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*{(.*?)}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = float(index.group(1).split(",")[0])
    found = {}
    for match in re.finditer(r'pin\("?(\w+)"?\)\s*{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise TableError(f"{path}: unbalanced braces in pin {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        for kind in ("min", "max"):
            timing = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*"
                               r"cell_rise\((\w+)\)\s*{\s*values\(\"([^\"]*)\"\)", body)
            if timing:
                template, values = timing.groups()
                if templates.get(template) != 0.0:
                    raise TableError(f"{path}: the clock table of {match.group(1)} starts at no zero slew")
                found.setdefault(match.group(1), {})[kind] = float(values.split(",")[0])
    if not found:
        raise TableError(f"{path}: no clock tree path")
    for pin, paths in found.items():
        if "min" not in paths or "max" not in paths:
            raise TableError(f"{path}: pin {pin} lacks a min or max clock tree path")
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def outline_table(abstracts, layouts):
    rows = []
    for level in LEVELS:
        abstract = abstracts[level]
        left, bottom, right, top = layouts[level]["die"]
        if (left, bottom) != (0, 0) or abs(right - abstract["width"]) > 0.005 \
                or abs(top - abstract["height"]) > 0.005:
            raise TableError(f"{level}: DEF die {layouts[level]['die']} differs from the abstract")
        area = abstract["width"] * abstract["height"] / 1e6
        origin = "({:g}, {:g})".format(*abstract["origin"])
        rows.append([f"``{level}``", microns(abstract["width"]), microns(abstract["height"]),
                     f"{area:.3f}", origin])
    return rst_table(["Level", "Width (um)", "Height (um)", "Area (mm2)", "Origin"], rows)


def pin_table(abstract):
    groups = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along, layer = pin_edge(pin["shapes"][0], abstract["width"], abstract["height"])
        group = groups.setdefault((edge, bus_name(name)), {"along": [], "layers": set()})
        group["along"].append(along)
        group["layers"].add(layer)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = []
    for (edge, name), group in sorted(groups.items(), key=lambda item: (order[item[0][0]],
                                                                        min(item[1]["along"]))):
        rows.append([edge, f"``{name}``", len(group["along"]), ", ".join(sorted(group["layers"])),
                     microns(min(group["along"])), microns(max(group["along"]))])
    return rst_table(["Edge", "Port", "Pins", "Layers", "From (um)", "To (um)"], rows)


def supply_table(abstracts):
    rows = []
    for level in LEVELS:
        abstract = abstracts[level]
        for name, pin in sorted(abstract["pins"].items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            straps = defaultdict(set)
            for layer, left, bottom, right, top in pin["shapes"]:
                if right - left >= abstract["width"] - 0.005:
                    straps[layer].add((bottom, top, "horizontal"))
                elif top - bottom >= abstract["height"] - 0.005:
                    straps[layer].add((left, right, "vertical"))
            if not straps:
                raise TableError(f"{level}: supply pin {name} has no full-length strap")
            for layer, found in sorted(straps.items()):
                found = sorted(found)
                directions = {strap[2] for strap in found}
                widths = {round(strap[1] - strap[0], 3) for strap in found}
                centres = [(strap[0] + strap[1]) / 2 for strap in found]
                pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
                pitch = ", ".join(microns(value) for value in sorted(pitches)) if pitches else "one strap"
                rows.append([f"``{level}``", name, layer, "/".join(sorted(directions)), len(found),
                             ", ".join(microns(value) for value in sorted(widths)),
                             microns(centres[0]), microns(centres[-1]), pitch])
    return rst_table(["Level", "Net", "Layer", "Straps", "Count", "Width (um)", "First (um)",
                      "Last (um)", "Pitch (um)"], rows)


def clock_table(libraries):
    rows = []
    for level in LEVELS:
        for corner, label in CORNERS:
            paths = clock_tree_paths(libraries[level][corner])
            for pin in sorted(paths):
                low, high = paths[pin]["min"], paths[pin]["max"]
                rows.append([f"``{level}``", f"``{pin}``", f"{corner} ({label})",
                             f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}"])
    return rst_table(["Level", "Clock port", "Corner", "Min (ns)", "Max (ns)", "Skew (ns)"], rows)


def chain_table(layouts):
    partition = trace_chains(layouts["ssc_chan"])
    lengths = {chain["out"]: (chain["flops"],) for chain in partition}
    top = trace_chains(layouts["lokrum_ssc"], lengths)
    rows = []
    for chain in top:
        if chain["partitions"]:
            through = ", ".join(f"``{link}``" for link in chain["partitions"])
            clock = "``clk``"
        else:
            through = "top logic"
            clock = f"``{clock_of(layouts['lokrum_ssc'], chain['first'])}``"
        rows.append([chain["in"][8:-1], f"``{chain['in']}``", f"``{chain['out']}``", clock, through,
                     chain["flops"], chain["inner"], chain["flops"] + chain["inner"]])
    top_lines = rst_table(["Chain", "Input", "Output", "Clock", "Through", "Top flops",
                           "Partition flops", "Length"], rows)
    partition_rows = [[chain["in"][8:-1], f"``{chain['in']}``", f"``{chain['out']}``", chain["flops"]]
                      for chain in partition]
    partition_lines = rst_table(["Chain", "Input", "Output", "Length"], partition_rows)
    return top_lines, partition_lines


def build_blocks(root, run):
    root = Path(root)
    abstracts = {}
    layouts = {}
    libraries = {}
    for level in LEVELS:
        views = root / level / "views"
        abstracts[level] = read_abstract(views / f"{level}.lef", level)
        layouts[level] = read_def(root / level / "final.def")
        libraries[level] = {corner: views / f"{level}_{corner}.lib" for corner, _ in CORNERS}
    source = f"Generated from {run}."
    chains, partition_chains = chain_table(layouts)
    return {
        "outline": outline_table(abstracts, layouts),
        "pins-top": pin_table(abstracts["lokrum_ssc"]),
        "pins-partition": pin_table(abstracts["ssc_chan"]),
        "supplies": supply_table(abstracts),
        "clocks": clock_table(libraries),
        "chains": chains,
        "chains-partition": partition_chains,
    }, source


def render(blocks, source):
    lines = []
    for name, table in blocks.items():
        lines += [BLOCK_BEGIN.format(name), "", source, ""] + table + ["", BLOCK_END, ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def split_document(text):
    pattern = re.compile(rf"^{re.escape(BLOCK_BEGIN.format(''))}(\S+)\n(.*?)^{re.escape(BLOCK_END)}$",
                         re.M | re.S)
    return pattern, {match.group(1): match.group(0) for match in pattern.finditer(text)}


def block_text(name, table, source):
    return "\n".join([BLOCK_BEGIN.format(name), "", source, ""] + table + ["", BLOCK_END])


def check_document(path, blocks, source):
    _, found = split_document(Path(path).read_text())
    failures = 0
    for name, table in blocks.items():
        wanted = block_text(name, table, source)
        if name not in found:
            print(f"integration tables: {path} lacks the block {name}")
            failures += 1
        elif found[name] != wanted:
            print(f"integration tables: block {name} of {path} differs from the layout")
            for line in difflib.unified_diff(found[name].splitlines(), wanted.splitlines(),
                                             "committed", "generated", lineterm=""):
                print(line)
            failures += 1
    for name in found:
        if name not in blocks:
            print(f"integration tables: {path} holds unknown block {name}")
            failures += 1
    return failures


def update_document(path, blocks, source):
    text = Path(path).read_text()
    pattern, found = split_document(text)
    missing = [name for name in blocks if name not in found]
    if missing:
        raise TableError(f"{path} lacks the blocks {', '.join(missing)}")
    text = pattern.sub(lambda match: block_text(match.group(1), blocks[match.group(1)], source), text)
    Path(path).write_text(text)


# A copy of the document with one figure of the outline table changed must
# fail the comparison.
def plant_fault(path, blocks, source, work):
    text = Path(path).read_text()
    _, found = split_document(text)
    if "outline" not in found:
        raise TableError(f"{path} lacks the block outline")
    block = found["outline"]
    spoiled = re.sub(r"(``lokrum_ssc``\s+)(\d)", lambda match: match.group(1) +
                     str((int(match.group(2)) + 1) % 10), block, count=1)
    if spoiled == block:
        raise TableError("no figure to spoil in the outline table")
    copy = Path(work) / Path(path).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(block, spoiled))
    failures = check_document(copy, blocks, source)
    if not failures:
        raise TableError(f"the check passed the spoiled copy {copy}")
    print(f"integration tables: the spoiled copy {copy} fails, as it must")


def main():
    parser = argparse.ArgumentParser(description="Layout tables of the integration datasheet")
    parser.add_argument("--root", required=True, help="folder that holds LEVEL/final.def and LEVEL/views")
    parser.add_argument("--run", required=True, help="name of the run that made the layouts")
    parser.add_argument("--out", help="write the tables to this file")
    parser.add_argument("--check", help="compare the tables of this document with the layouts")
    parser.add_argument("--update", help="rewrite the tables of this document from the layouts")
    parser.add_argument("--plant", metavar="WORK", help="check a spoiled copy of the --check document in WORK")
    args = parser.parse_args()

    try:
        blocks, source = build_blocks(args.root, args.run)
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(render(blocks, source))
            print(f"integration tables: {len(blocks)} tables written to {args.out}")
        if args.update:
            update_document(args.update, blocks, source)
            print(f"integration tables: {args.update} rewritten")
        if args.check and args.plant:
            plant_fault(args.check, blocks, source, args.plant)
        elif args.check:
            failures = check_document(args.check, blocks, source)
            if failures:
                print(f"integration tables: FAIL, {failures} blocks of {args.check} are stale")
                return 1
            print(f"integration tables: PASS, {len(blocks)} blocks of {args.check} match the layouts")
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"integration tables: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
