#!/usr/bin/env python3
# ============================================================================
# masks.py : GDS layers changed between two layouts of the top
# ============================================================================

import argparse
import re
import sys
import time
from collections import defaultdict, namedtuple
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Differences listed one by one in the report
LISTED = 20

FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)


class Unread(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def kit_layers(path):
    """{(layer, datatype): 'Name.purpose'} and the names in the kit's order."""
    if not Path(path).is_file():
        raise Unread(f"{path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unread(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if match and re.fullmatch(r"\w+\.\w+", name):
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Unread(f"{path}: no layer with a name and a number")
    order = list(dict.fromkeys(name.split(".")[0] for name in names.values()))
    return names, order


def load(path):
    if not Path(path).is_file():
        raise Unread(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unread(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unread(f"{path} has {len(tops)} top cells")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Unread(f"{path}: layer {info} has no GDS number")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def cell_layers(layout):
    """{cell index: layers of the cell's flattened content}"""
    keys = {index: layer_key(layout, index) for index in layout.layer_indexes()}
    found = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        layers = {key for layer, key in keys.items() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            layers |= found[child]
        found[index] = layers
    return found


# ----------------------------------------------------------------------------
# Structural comparison
# ----------------------------------------------------------------------------

Placed = namedtuple("Placed", "master index placement position")


def placement(instance):
    return (str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)


class Differences:
    """What LayoutDiff reports, by cell name: own shapes per layer and
    instances of one layout only."""

    def __init__(self, release, eco):
        self.release = release
        self.eco = eco
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(lambda: [0, 0])
        self.texts = defaultdict(lambda: [0, 0])
        self.instances = defaultdict(lambda: ([], []))

    def attach(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_polygon_in_a_only = lambda shape, prop: self.shape(self.shapes, 0)
        diff.on_polygon_in_b_only = lambda shape, prop: self.shape(self.shapes, 1)
        diff.on_text_in_a_only = lambda shape, prop: self.shape(self.texts, 0)
        diff.on_text_in_b_only = lambda shape, prop: self.shape(self.texts, 1)
        diff.on_instance_in_a_only = lambda instance, prop: self.instance(instance, 0)
        diff.on_instance_in_b_only = lambda instance, prop: self.instance(instance, 1)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, table, side):
        table[(self.cell, self.layer)][side] += 1

    # The event's instance lives only for the call, so its values are copied.
    def instance(self, instance, side):
        layout = self.eco if side else self.release
        self.instances[self.cell][side].append(Placed(layout.cell(instance.cell_index).name, instance.cell_index,
                                                      placement(instance),
                                                      str(instance.cplx_trans.to_itrans(layout.dbu))))


# The names of the two cells differ, which fails the comparison unless the
# cells are mapped by their content.
def same_cells(cell_a, cell_b):
    diff = db.LayoutDiff()
    return diff.compare(cell_a, cell_b, db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping
                        | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
                        | db.LayoutDiff.PathsAsPolygons, 0)


def pair_renamed(release, eco, removed, added):
    """Instances of one layout only whose masters differ in name alone are
    taken as equal and dropped from both lists."""
    places = defaultdict(list)
    for new in added:
        places[new.placement].append(new)
    same = {}
    for old in list(removed):
        for new in places[old.placement]:
            pair = (old.index, new.index)
            if old.master == new.master:
                continue
            if pair not in same:
                same[pair] = same_cells(release.cell(old.index), eco.cell(new.index))
            if same[pair]:
                removed.remove(old)
                added.remove(new)
                places[old.placement].remove(new)
                break


def same_geometry(release, eco, cell, key):
    """Own shapes of a cell on one layer, merged, with no area in their XOR"""
    regions = []
    for layout in (release, eco):
        region = db.Region()
        index = layout.find_layer(*key)
        if index is not None:
            region.insert(layout.cell(cell).shapes(index))
        regions.append(region)
    return (regions[0] ^ regions[1]).is_empty()


def compare(release, eco):
    """{layer: [causes]} of the flattened top, and the differences listed."""
    differences = Differences(release, eco)
    diff = db.LayoutDiff()
    differences.attach(diff)
    diff.compare(release, eco, FLAGS, 0)

    layers_a = cell_layers(release)
    layers_b = cell_layers(eco)
    own = defaultdict(lambda: defaultdict(list))
    listed = []
    rearranged = []

    # Own shapes
    for (cell, key), (removed, added) in sorted(differences.shapes.items()):
        texts = differences.texts.pop((cell, key), [0, 0])
        if not any(texts) and same_geometry(release, eco, cell, key):
            rearranged.append(f"{cell} {key[0]}/{key[1]}: shapes {removed} against {added}, same geometry")
            continue
        own[cell][key].append(f"{cell}: shapes {removed} removed, {added} added")
    for (cell, key), (removed, added) in sorted(differences.texts.items()):
        own[cell][key].append(f"{cell}: texts {removed} removed, {added} added")

    # Instances of one layout only
    for cell, (removed, added) in sorted(differences.instances.items()):
        pair_renamed(release, eco, removed, added)
        counts = defaultdict(lambda: [0, 0])
        for side, instances in enumerate((removed, added)):
            for instance in instances:
                counts[instance.master][side] += 1
                listed.append(f"{cell}: {instance.master} {('removed', 'added')[side]} at {instance.position}")
        for master, (old, new) in sorted(counts.items()):
            cause = f"{cell}: instances of {master} {old} removed, {new} added"
            index_a = release.cell_by_name(master) if release.has_cell(master) else None
            index_b = eco.cell_by_name(master) if eco.has_cell(master) else None
            keys = (layers_a[index_a] if old else set()) | (layers_b[index_b] if new else set())
            for key in keys:
                own[cell][key].append(cause)

    # Flattened top
    changed = {}

    def flattened(name):
        if name in changed:
            return changed[name]
        layers = defaultdict(set)
        for key, causes in own.get(name, {}).items():
            layers[key].update(causes)
        children = {release.cell(index).name for index in release.cell(release.cell_by_name(name)).each_child_cell()}
        children |= {eco.cell(index).name for index in eco.cell(eco.cell_by_name(name)).each_child_cell()}
        for child in children:
            if release.has_cell(child) and eco.has_cell(child):
                for key, causes in flattened(child).items():
                    layers[key].update(causes)
        changed[name] = layers
        return layers

    top = release.top_cell().name
    result = {key: sorted(causes) for key, causes in flattened(top).items() if causes}
    present = layers_a[release.top_cell().cell_index()] | layers_b[eco.top_cell().cell_index()]
    return result, present, listed, rearranged


# ----------------------------------------------------------------------------
# Judgement and report
# ----------------------------------------------------------------------------

def kind(name):
    base = name.split(".")[0]
    if base in METALS:
        return "metal"
    if base in VIAS:
        return "via"
    return "front-end"


def table(rows, heads):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heads, ["-" * width for width in widths]] + rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release GDS of the top")
    parser.add_argument("--eco", required=True, help="ECO GDS of the top")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--plan", nargs="+", required=True, help="kit names of the layers that may change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", required=True, help="mask list, one kit layer name a line")
    args = parser.parse_args()
    start = time.time()

    try:
        names, order = kit_layers(args.layers)
        for name in args.plan:
            if name not in METALS + VIAS:
                raise Unread(f"plan names {name}, which is not a metal or via layer of the kit")
        for path in (args.release, args.eco):
            if not Path(path).is_file():
                raise Unread(f"{path} is missing")
        release = load(args.release)
        eco = load(args.eco)
        if release.dbu != eco.dbu:
            raise Unread(f"database units differ, {release.dbu} against {eco.dbu}")
        if release.top_cell().name != eco.top_cell().name:
            raise Unread(f"top cells differ, {release.top_cell().name} against {eco.top_cell().name}")
        changed, present, listed, rearranged = compare(release, eco)
    except Unread as error:
        raise SystemExit(f"masks: FAIL: {error}")

    # Table in the kit's order
    def position(key):
        name = names.get(key)
        return (order.index(name.split(".")[0]) if name else len(order), key)

    rows = []
    unnamed = []
    for key in sorted(present | set(changed), key=position):
        name = names.get(key, "?")
        if name == "?":
            unnamed.append(f"{key[0]}/{key[1]}")
        causes = changed.get(key, [])
        cause = causes[0] + (f" (+{len(causes) - 1} more)" if len(causes) > 1 else "") if causes else ""
        rows.append([f"{key[0]}/{key[1]}", name, kind(name), "yes" if name.split(".")[0] in args.plan else "no",
                     "yes" if causes else "no", cause])

    masks = [base for base in order if any(names.get(key, "").split(".")[0] == base for key in changed)]
    masks += [f"{key[0]}/{key[1]}" for key in sorted(changed) if key not in names]
    front_end = [f"{names[key]} ({key[0]}/{key[1]})" if key in names else f"{key[0]}/{key[1]}"
                 for key in sorted(changed, key=position) if kind(names.get(key, "?")) == "front-end"]
    outside = [f"{names[key]} ({key[0]}/{key[1]})" for key in sorted(changed, key=position)
               if key in names and kind(names[key]) != "front-end" and names[key].split(".")[0] not in args.plan]

    lines = [f"masks: release {args.release}",
             f"masks: ECO     {args.eco}",
             f"masks: plan    {' '.join(args.plan)}",
             f"masks: names   {args.layers}",
             ""]
    lines += table(rows, ["Layer", "Name", "Kind", "Plan", "Changed", "First cause"])
    lines.append("")
    if listed:
        lines.append(f"masks: instances of one layout only, {min(len(listed), LISTED)} of {len(listed)}")
        lines += [f"masks:   {item}" for item in listed[:LISTED]]
    for item in rearranged:
        lines.append(f"masks: note: {item}")
    lines.append(f"masks: changed layers: {' '.join(masks) if masks else 'none'}")

    failures = []
    if front_end:
        failures.append(f"front-end layers changed: {', '.join(front_end)}")
    if outside:
        failures.append(f"layers outside the plan changed: {', '.join(outside)}")
    if unnamed:
        failures.append(f"layers with no name in {Path(args.layers).name}: {', '.join(unnamed)}")
    if failures:
        lines += [f"masks: FAIL: {failure}" for failure in failures]
    elif masks:
        lines.append("masks: PASS: every changed layer is in the plan")
    else:
        lines.append("masks: PASS: no layer changed")
    lines.append(f"masks: {time.time() - start:.0f} s")

    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.list).write_text("".join(f"{base}\n" for base in masks))
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
