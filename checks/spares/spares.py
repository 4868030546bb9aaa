#!/usr/bin/env python3
# ============================================================================
# spares.py : spare-cell modules of a final layout
# ============================================================================

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict

import revision

PLAN_VARIABLES = ("spare_module", "spare_tie", "spare_tie_fanout", "spare_spacing",
                  "spare_reach", "spare_regions")
SPARE_CELL = re.compile(r"spare_([A-Za-z0-9]+)_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"spare_([A-Za-z0-9]+)_(\d+)_tie(\d+)$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_PIN = re.compile(r"(^|_)[gp]?clk$", re.IGNORECASE)
CLOCK_PORTS = ("clk", "pclk")
REGISTER = "dfrbp"
PLACE_MARGIN = 20.0
SHOWN_FAULTS = 40


class Unread(Exception):
    pass


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def tcl_sets(text):
    """{name: value} of the plain set commands, braced values kept whole."""
    values = {}
    position = 0
    pattern = re.compile(r"^[ \t]*set[ \t]+(\S+)[ \t]+", re.MULTILINE)
    while True:
        match = pattern.search(text, position)
        if not match:
            return values
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            if depth:
                raise Unread(f"set {match.group(1)}: unbalanced braces")
            values[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            line_end = text.find("\n", start)
            line_end = len(text) if line_end < 0 else line_end
            values[match.group(1)] = text[start:line_end].split("#")[0].strip().rstrip(";").strip()
            position = line_end


class Region:
    def __init__(self, name, box, columns, rows):
        self.name = name
        self.box = box
        self.columns = columns
        self.rows = rows

    @property
    def modules(self):
        return self.columns * self.rows

    def part(self, module):
        x0, y0, x1, y1 = self.box
        width, height = (x1 - x0) / self.columns, (y1 - y0) / self.rows
        column, row = module % self.columns, module // self.columns
        return (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)

    def centre(self, module):
        x0, y0, x1, y1 = self.part(module)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def holds(self, x, y):
        return inside(self.box, x, y)


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


class Plan:
    def __init__(self, path, masters):
        self.faults = []
        self.revision_cells = None
        self.revision_bits = 0
        try:
            text = open(path).read()
        except OSError as error:
            self.faults.append(f"plan: {path} cannot be read ({error.strerror})")
            return
        try:
            values = tcl_sets(text)
        except Unread as error:
            self.faults.append(f"plan: {path}: {error}")
            return
        self.read_revision(values)
        for name in PLAN_VARIABLES:
            if name not in values:
                self.faults.append(f"plan: {name} is missing from {path}")
        if self.faults:
            return
        try:
            self.read(values, masters)
        except (Unread, ValueError) as error:
            self.faults.append(f"plan: {path}: {error}")

    def read_revision(self, values):
        self.revision_cells = values.get("revision_cells", "").strip() or None
        if self.revision_cells is None:
            return
        bits = values.get("revision_bits", "")
        if not bits.isdigit() or not 1 <= int(bits) <= 32:
            self.faults.append(f"plan: revision_bits '{bits}' is not a count of 1 to 32 bits")
            self.revision_cells = None
            return
        self.revision_bits = int(bits)

    def read(self, values, masters):
        words = values["spare_module"].split()
        if not words or len(words) % 2:
            raise Unread("spare_module is not a list of cells and counts")
        self.module = []
        for master, count in zip(words[0::2], words[1::2]):
            if master not in masters:
                raise Unread(f"spare_module: {master} is not in the cell LEF")
            if not count.isdigit() or int(count) < 1:
                raise Unread(f"spare_module: count '{count}' of {master}")
            self.module.append((master, int(count)))
        self.cells = [master for master, count in self.module for _ in range(count)]
        self.kinds = Counter(self.cells)

        self.tie = values["spare_tie"]
        if self.tie not in TIE_MASTERS:
            raise Unread(f"spare_tie '{self.tie}' is not a tie cell")
        self.tie_fanout = int(values["spare_tie_fanout"])
        self.spacing = float(values["spare_spacing"])
        self.reach = float(values["spare_reach"])
        if self.tie_fanout < 1 or self.reach <= 0 or self.spacing <= 0:
            raise Unread("spare_tie_fanout, spare_spacing and spare_reach must be positive")

        words = values["spare_regions"].split()
        if not words or len(words) % 7:
            raise Unread("spare_regions is not a list of 7 words per region")
        self.regions = {}
        for index in range(0, len(words), 7):
            name = words[index]
            if not re.fullmatch(r"[A-Za-z0-9]+", name) or name in self.regions:
                raise Unread(f"spare_regions: region name '{name}'")
            box = tuple(float(word) for word in words[index + 1:index + 5])
            columns, rows = int(words[index + 5]), int(words[index + 6])
            if box[2] <= box[0] or box[3] <= box[1] or columns < 1 or rows < 1:
                raise Unread(f"spare_regions: region {name} box or grid")
            self.regions[name] = Region(name, box, columns, rows)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = self.height = 0.0
        self.inputs = []
        self.outputs = []

    @property
    def area(self):
        return self.width * self.height

    @property
    def filler(self):
        return (self.cell_class.endswith(("SPACER", "ANTENNACELL"))
                or any(word in self.name for word in ("fill", "decap", "antenna")))


def read_lef(path):
    masters = {}
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = pin = None
            elif words[0] == "CLASS" and pin is None:
                master.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    master.inputs.append(pin)
                elif words[1] == "OUTPUT":
                    master.outputs.append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise Unread(f"{path}: no MACRO")
    return masters


class Layout:
    def __init__(self, path):
        self.design = "?"
        self.units = None
        self.components = {}
        self.nets = {}
        self.net_of = {}
        declared = {}
        with open(path) as source:
            section = None
            statement = []
            for line in source:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if line.lstrip().startswith("END ") and line.split()[:2] == ["END", section]:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        self.component(statement)
                        statement = []
                else:
                    self.read_net(line, source)
        if self.units is None:
            raise Unread(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.components:
            raise Unread(f"{path}: no COMPONENTS")
        for section, found in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if declared.get(section) != found:
                raise Unread(f"{path}: {found} of {declared.get(section)} {section} read")
        for instance, pin in self.net_of:
            if instance != "PIN" and instance not in self.components:
                raise Unread(f"{path}: net {self.net_of[instance, pin]} names {instance}, which is no component")

    def component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise Unread(f"component statement '{' '.join(words[:6])}'")
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                break
        self.components[words[1]] = (words[2], location)

    def read_net(self, line, source):
        # Connections come before the first '+', routing after it. Only the
        # lines up to the connections' end are split, because the routing
        # makes up most of a final DEF.
        words = line.split()
        if not words or words[0] != "-":
            if words:
                raise Unread(f"net statement '{line.strip()[:60]}'")
            return
        name = words[1]
        pins = self.nets.setdefault(name, [])
        index = 2
        while True:
            while index < len(words):
                word = words[index]
                if word == "(":
                    try:
                        close = words.index(")", index)
                    except ValueError:
                        raise Unread(f"net {name}: connection split over lines")
                    pins.append((words[index + 1], words[index + 2]))
                    index = close + 1
                elif word == ";":
                    self.index_net(name, pins)
                    return
                elif word == "+":
                    self.index_net(name, pins)
                    while words[-1] != ";":
                        words = next(source).split() or ["+"]
                    return
                else:
                    raise Unread(f"net {name}: unexpected '{word}'")
            words = next(source).split()
            index = 0

    def index_net(self, name, pins):
        for pin in pins:
            self.net_of[pin] = name

    def centre(self, name, masters):
        master, location = self.components[name]
        size = masters[master]
        return location[0] + size.width / 2, location[1] + size.height / 2


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Check:
    def __init__(self, layout, masters, plan, id_source, used=()):
        self.layout = layout
        self.used = set(used)
        self.masters = masters
        self.plan = plan
        self.id_source = id_source
        self.revision = None
        self.faults = list(plan.faults)
        self.cells = {}
        self.ties = {}
        self.named = set()
        self.tie_nets = set()
        self.module_ties = defaultdict(list)
        self.modules = {}
        self.worst = {}
        self.registers = 0

    def fault(self, text):
        self.faults.append(text)

    def master(self, name):
        return self.masters.get(self.layout.components[name][0])

    def is_spare(self, name):
        return name in self.named

    def find_spares(self):
        for name, (master, location) in self.layout.components.items():
            if not name.startswith("spare_"):
                continue
            self.named.add(name)
            cell, tie = SPARE_CELL.match(name), SPARE_TIE.match(name)
            if not (cell or tie):
                self.fault(f"name: {name} does not follow spare_REGION_MODULE_N or spare_REGION_MODULE_tieK")
                continue
            if master not in self.masters:
                self.fault(f"name: {name} is a {master}, which is not in the cell LEF")
                continue
            if location is None:
                self.fault(f"place: {name} is not placed")
                continue
            if cell:
                self.cells[name] = (cell.group(1), int(cell.group(2)), int(cell.group(3)))
            else:
                self.ties[name] = (tie.group(1), int(tie.group(2)), int(tie.group(3)))
                if master not in TIE_MASTERS:
                    self.fault(f"tie: {name} is a {master}, not a tie cell")
        if not self.cells:
            self.fault("plan: the DEF holds no spare cell")

    def spare_input(self, instance, pin):
        master = self.master(instance) if instance in self.named else None
        return master is not None and pin in master.inputs

    def tie_driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if instance != "PIN" and self.layout.components[instance][0] in TIE_MASTERS \
                    and pin in self.masters[self.layout.components[instance][0]].outputs:
                return instance, pin
        return None

    def check_pins(self):
        nets = self.layout.nets
        tie_nets = set()
        for name in sorted(self.used - set(self.cells)):
            self.fault(f"used: {name} is listed as used but is no spare cell of the DEF")
        for name in sorted(self.cells):
            master = self.master(name)
            if name in self.used:
                self.check_used(name, master)
                continue
            for pin in master.inputs:
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    self.fault(f"tie: input {name}/{pin} is on no net")
                elif self.tie_driver(net) is None:
                    self.fault(f"tie: input {name}/{pin} is on net {net}, which no tie cell drives")
                else:
                    tie_nets.add(net)
            for pin in master.outputs:
                net = self.layout.net_of.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    self.fault(f"output: output {name}/{pin} is on net {net} with "
                               f"{len(nets[net]) - 1} other pins")
        for name in self.ties:
            master = self.master(name)
            for pin in master.outputs:
                net = self.layout.net_of.get((name, pin))
                if net is not None and self.tie_driver(net):
                    tie_nets.add(net)

        for net in sorted(tie_nets):
            driver = self.tie_driver(net)
            loads = [pin for pin in nets[net] if pin != driver]
            strangers = [pin for pin in loads if not self.spare_input(*pin)]
            for instance, pin in strangers:
                where = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                self.fault(f"tie: tie net {net} also reaches {where}")
            if self.plan.faults:
                continue
            if len(loads) > self.plan.tie_fanout:
                self.fault(f"fanout: tie net {net} has {len(loads)} loads, more than "
                           f"spare_tie_fanout {self.plan.tie_fanout}")
        self.tie_nets = tie_nets

    # A spare that a metal change took is logic from then on: its output
    # must drive a load, and each input is on a signal net or still tied.
    def check_used(self, name, master):
        for pin in master.outputs:
            net = self.layout.net_of.get((name, pin))
            if net is None or len(self.layout.nets[net]) < 2:
                self.fault(f"used: {name}/{pin} is listed as used but drives nothing")
        for pin in master.inputs:
            if self.layout.net_of.get((name, pin)) is None:
                self.fault(f"used: input {name}/{pin} is on no net")

    def check_chains(self):
        for name in sorted(set(self.cells) - self.used):
            master = self.master(name)
            scan = clock = None
            if "CLK" in master.inputs:
                net = self.layout.net_of.get((name, "CLK"))
                if net is not None and net not in self.tie_nets:
                    clock = f"CLK on net {net}, which is not a tie net"
            for pin in master.inputs + master.outputs:
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    continue
                for instance, other in self.layout.nets[net]:
                    if instance == name:
                        continue
                    where = f"port {other}" if instance == "PIN" else f"{instance}/{other}"
                    if scan is None and self.scan_pin(instance, other):
                        scan = f"{pin} on net {net} reaches {where}"
                    if clock is None and self.clock_pin(instance, other):
                        clock = f"{pin} on net {net} reaches {where}"
            if scan:
                self.fault(f"scan: {name} is in a scan chain, {scan}")
            if clock:
                self.fault(f"clock: {name} is in a clock tree, {clock}")

    def scan_pin(self, instance, pin):
        if instance == "PIN":
            return pin.startswith(("scan_in", "scan_out")) or pin == "scan_en"
        if self.is_spare(instance):
            return False
        master = self.layout.components[instance][0]
        if pin in ("SCD", "SCE") and "sdf" in master:
            return True
        return master not in self.masters and (pin.startswith(("scan_in", "scan_out")) or pin == "scan_en")

    def clock_pin(self, instance, pin):
        if instance == "PIN":
            return pin in CLOCK_PORTS
        return not self.is_spare(instance) and bool(CLOCK_PIN.search(pin))

    # Regions and modules

    def check_modules(self):
        modules = defaultdict(list)
        for name, (region, module, index) in self.cells.items():
            modules[region, module].append((index, name))
        for name, (region, module, index) in sorted(self.ties.items()):
            self.module_ties[region, module].append(name)
        for region, module in sorted(modules):
            if region not in self.plan.regions:
                self.fault(f"region: spare_{region}_{module} lies in region {region}, which the plan does not hold")
            elif module >= self.plan.regions[region].modules:
                self.fault(f"region: spare_{region}_{module} is beyond the "
                           f"{self.plan.regions[region].modules} modules of region {region}")

        for region in self.plan.regions.values():
            found = sorted(module for name, module in modules if name == region.name and module < region.modules)
            if len(found) < region.modules:
                missing = sorted(set(range(region.modules)) - set(found))
                self.fault(f"region: {region.name} has {len(found)} of {region.modules} modules"
                           f" (missing {' '.join(str(module) for module in missing[:12])}"
                           f"{' ...' if len(missing) > 12 else ''})")
            for module in found:
                self.modules[region.name, module] = self.check_module(region, module, sorted(modules[region.name, module]))

    def check_module(self, region, module, cells):
        label = f"spare_{region.name}_{module}"
        kinds = Counter(self.layout.components[name][0] for _, name in cells)
        for master in sorted(set(kinds) | set(self.plan.kinds)):
            if kinds[master] != self.plan.kinds[master]:
                self.fault(f"module: {label} has {kinds[master]} {master}, plan {self.plan.kinds[master]}")
        for name in self.module_ties.get((region.name, module), []):
            master = self.layout.components[name][0]
            if master != self.plan.tie:
                self.fault(f"module: {name} is a {master}, plan {self.plan.tie}")
        for index, name in cells:
            master = self.layout.components[name][0]
            if index >= len(self.plan.cells):
                self.fault(f"module: {name} is beyond the {len(self.plan.cells)} cells of a module")
            elif master != self.plan.cells[index] and kinds == self.plan.kinds:
                self.fault(f"module: {name} is a {master}, plan {self.plan.cells[index]}")

        centres = [self.layout.centre(name, self.masters) for _, name in cells]
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        # The module's own part of the region is judged, not the whole box,
        # so that a layout built on another grid of the region fails.
        planned = region.centre(module)
        if not inside(region.part(module), x, y, PLACE_MARGIN):
            self.fault(f"place: {label} centroid ({x:.2f}, {y:.2f}) lies outside its part of region "
                       f"{region.name} enlarged by {PLACE_MARGIN:g} um, planned centre "
                       f"({planned[0]:.2f}, {planned[1]:.2f})")
        return {"cells": len(cells), "centroid": (x, y), "offset": math.dist((x, y), planned)}

    # Reach of the spare flops

    def check_reach(self):
        flops = [(self.layout.centre(name, self.masters), name) for name in self.cells
                 if REGISTER in self.layout.components[name][0] and name not in self.used]
        size = self.plan.reach
        grid = defaultdict(list)
        for (x, y), name in flops:
            grid[int(x // size), int(y // size)].append((x, y, name))
        extent = max((max(abs(column), abs(row)) for column, row in grid), default=0) + 2

        def nearest(x, y):
            column, row = int(x // size), int(y // size)
            best, best_name = math.inf, None
            for ring in range(extent + max(abs(column), abs(row)) + 1):
                if (ring - 1) * size > best:
                    break
                for dx in range(-ring, ring + 1):
                    for dy in ((-ring, ring) if abs(dx) != ring else range(-ring, ring + 1)):
                        for fx, fy, name in grid.get((column + dx, row + dy), ()):
                            distance = abs(fx - x) + abs(fy - y)
                            if distance < best:
                                best, best_name = distance, name
            return best, best_name

        late = Counter()
        if not flops:
            self.fault("reach: the DEF holds no spare flop")
        for name, (master, location) in self.layout.components.items():
            if (self.is_spare(name) and name not in self.used) or REGISTER not in master:
                continue
            if master not in self.masters:
                self.fault(f"reach: register {name} is a {master}, which is not in the cell LEF")
                continue
            if location is None:
                self.fault(f"reach: register {name} is not placed")
                continue
            self.registers += 1
            x, y = self.layout.centre(name, self.masters)
            if not flops:
                continue
            distance, flop = nearest(x, y)
            region = next((region.name for region in self.plan.regions.values() if region.holds(x, y)), "outside")
            if distance > self.plan.reach:
                late[region] += 1
            for key in (region, "overall"):
                if key not in self.worst or distance > self.worst[key][0]:
                    self.worst[key] = (distance, name, flop)
        for region in list(self.plan.regions) + ["outside"]:
            if late[region]:
                distance, name, flop = self.worst[region]
                where = f"in region {region}" if region != "outside" else "outside every region"
                self.fault(f"reach: {late[region]} registers {where} lie farther than spare_reach "
                           f"{self.plan.reach:g} um from a spare flop, worst {name} at {distance:.1f} um")

    def run(self):
        self.find_spares()
        self.check_pins()
        self.check_chains()
        if self.plan.revision_cells:
            self.revision = revision.Revision(self.layout, self.masters, self.plan.revision_cells,
                                              self.plan.revision_bits, self.id_source)
            self.revision.run()
            self.faults.extend(self.revision.faults)
        if self.plan.faults:
            return
        self.check_modules()
        self.check_reach()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def distance_text(entry):
    if entry is None:
        return "none"
    distance, name, flop = entry
    return f"{distance:.1f} um, {name} to {flop}"


def report(check, def_path, settings, lef, seconds):
    layout, masters, plan = check.layout, check.masters, check.plan
    lines = [f"Spare cells of {layout.design}", "=" * (15 + len(layout.design)), "",
             f"DEF        {def_path}", f"settings   {settings}", f"cell LEF   {lef}", ""]

    def area(names):
        return sum(masters[layout.components[name][0]].area for name in names)

    by_region = defaultdict(list)
    for name, (region, module, index) in check.cells.items():
        by_region[region].append(name)
    ties_by_region = defaultdict(list)
    for name, (region, module, index) in check.ties.items():
        ties_by_region[region].append(name)

    regions = list(plan.regions.values()) if not plan.faults else []
    names = [region.name for region in regions] + sorted(set(by_region) - {region.name for region in regions})
    for region_name in names:
        region = plan.regions.get(region_name) if regions else None
        cells, ties = by_region[region_name], ties_by_region[region_name]
        if region:
            x0, y0, x1, y1 = region.box
            lines.append(f"Region {region_name} ({x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}), "
                         f"{region.columns} x {region.rows} modules")
            found = len([key for key in check.modules if key[0] == region_name])
            lines.append(f"  modules          {found} of {region.modules}")
        else:
            lines.append(f"Region {region_name} (not in the plan)")
        kinds = Counter(layout.components[name][0] for name in cells + ties)
        lines.append(f"  cells            {len(cells)} and {len(ties)} ties")
        for master, count in sorted(kinds.items()):
            lines.append(f"    {master:<18} {count:5d}")
        lines.append(f"  spare area       {area(cells + ties):.1f} um2")
        lines.append(f"  worst register   {distance_text(check.worst.get(region_name))}")
        places = sorted((module, data) for (name, module), data in check.modules.items() if name == region_name)
        if places:
            lines.append("  module  cells  centroid x  centroid y  from plan")
            for module, data in places:
                x, y = data["centroid"]
                lines.append(f"  {module:6d}  {data['cells']:5d}  {x:10.2f}  {y:10.2f}  {data['offset']:6.1f} um")
        lines.append("")
    if "outside" in check.worst:
        lines += [f"Registers outside every region, worst {distance_text(check.worst['outside'])}", ""]
    if check.revision:
        lines += check.revision.report()

    spares = list(check.cells) + list(check.ties)
    standard = [name for name, (master, location) in layout.components.items()
                if master in masters and not masters[master].filler and not check.is_spare(name)
                and masters[master].cell_class.startswith("CORE")]
    spare_area, standard_area = area(spares), area(standard)
    modules_planned = sum(region.modules for region in regions)
    lines.append(f"Level {layout.design}")
    lines.append(f"  modules          {len(check.modules)}" + (f" of {modules_planned}" if regions else ""))
    lines.append(f"  cells            {len(check.cells)} and {len(check.ties)} ties")
    lines.append(f"  spare area       {spare_area:.1f} um2")
    share = 100 * spare_area / standard_area if standard_area else 0.0
    lines.append(f"  standard cells   {standard_area:.1f} um2 without fill, decap, antenna and spare cells")
    lines.append(f"  spare share      {share:.2f} %")
    if check.used:
        used = sorted(check.used & set(check.cells))
        flops = [name for name in used if REGISTER in layout.components[name][0]]
        lines.append(f"  used by an ECO   {len(used)} ({len(used) - len(flops)} as logic, {len(flops)} as registers)")
        for name in used:
            lines.append(f"    {name:<24} {layout.components[name][0]}")
    if regions:
        lines.append(f"  registers        {check.registers}, reach {plan.reach:g} um")
        lines.append(f"  worst register   {distance_text(check.worst.get('overall'))}")
    lines.append(f"  run time         {seconds:.1f} s")
    lines.append("")

    for text in check.faults:
        lines.append(f"spares: FAULT {text}")
    lines.append("spares: PASS" if not check.faults else f"spares: FAIL ({len(check.faults)} faults)")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare-cell modules of a final DEF against the plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--id-source", default="rtl/top/apb_registers.sv")
    parser.add_argument("--used", help="settings file whose eco_spares_used lists the spares that an ECO took")
    args = parser.parse_args()
    start = time.time()

    try:
        masters = read_lef(args.lef)
        layout = Layout(args.def_path)
    except (OSError, Unread, ValueError, IndexError, StopIteration) as error:
        text = f"spares: FAULT input: {error}"
        with open(args.report, "w") as out:
            out.write(text + "\nspares: FAIL (1 faults)\n")
        print(text)
        print("spares: FAIL (1 faults)")
        return 1

    used = []
    if args.used:
        try:
            values = tcl_sets(open(args.used).read())
        except (OSError, Unread) as error:
            values = {}
            print(f"spares: FAULT input: {args.used}: {error}")
        if "eco_spares_used" not in values:
            lines = [f"spares: FAULT input: eco_spares_used is missing from {args.used}", "spares: FAIL (1 faults)"]
            with open(args.report, "w") as out:
                out.write("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 1
        used = values["eco_spares_used"].split()

    check = Check(layout, masters, Plan(args.settings, masters), args.id_source, used)
    check.run()
    lines = report(check, args.def_path, args.settings, args.lef, time.time() - start)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    faults = [line for line in lines if line.startswith("spares: FAULT")]
    print(f"spares: {layout.design}: {len(check.modules)} modules, {len(check.cells)} cells, "
          f"{len(check.ties)} ties, worst register {distance_text(check.worst.get('overall'))}")
    for line in faults[:SHOWN_FAULTS]:
        print(line)
    if len(faults) > SHOWN_FAULTS:
        kinds = Counter(text.split(":")[0] for text in check.faults)
        print(f"spares: {len(faults) - SHOWN_FAULTS} more faults in {args.report}, of all "
              + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    print(lines[-1])
    return 0 if not check.faults else 1


if __name__ == "__main__":
    sys.exit(main())
