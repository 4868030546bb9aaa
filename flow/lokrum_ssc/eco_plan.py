#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : metal-only edits for the release 1.6 mode rule
# ============================================================================

import argparse
import collections
import random
import re
import sys

import channel_logic

# Gates keep no RTL names, so each point of the change is found by its logic
# function over named registers: every net of the top is evaluated on biased
# random values of one channel's registers and compared with the rule's
# terms. Edits are accepted only when the edited netlist gives the new rule
# on every vector, and the layout's equivalence proof follows.

VECTORS = 1024
MASK = (1 << VECTORS) - 1
CHANNELS = 4

SEQUENTIAL = ("dfrbp", "sdfrbp", "dlh", "dll", "lgcp", "slgcp", "sdfbbp")


# ----------------------------------------------------------------------------
# Library and netlist
# ----------------------------------------------------------------------------

def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
            body = pin.group(2)
            direction = re.search(r'direction\s*:\s*"?(\w+)', body)
            function = re.search(r'function\s*:\s*"([^"]*)"', body)
            if direction and direction.group(1) == "output" and function:
                pins[pin.group(1)] = python_expression(function.group(1))
        functions[name] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"([\])])\s+(?=[v~(])", r"\1 & ", expression)
    return compile(expression, function, "eval")


def read_netlist(path, top):
    """{cell: (master, {pin: net})}, escapes dropped from every name."""
    return {name: (master, {pin: net.lstrip("\\") for pin, net in connections.items()})
            for master, name, connections in channel_logic.read_netlist(path, top)}


def read_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)), int(match.group(3)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master not in functions and pin.startswith(("Q", "A_DOUT"))):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_source(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return True
        master = self.cells[driver[0]][0]
        return master not in self.functions or master.startswith(tuple("sg13g2_" + s for s in SEQUENTIAL))


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

class Evaluator:
    """Lazy bit-parallel evaluation of nets, with pin edits and added gates."""

    def __init__(self, netlist, sources, rng):
        self.netlist = netlist
        self.sources = sources
        self.rng = rng
        self.random = {}
        self.edits = {}
        self.gates = {}
        self.values = {}

    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        if net not in self.random:
            self.random[net] = self.rng.getrandbits(VECTORS)
        return self.random[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.gates:
            master, pins, output = self.gates[net]
        elif self.netlist.is_source(net):
            self.values[net] = self.source(net)
            return self.values[net]
        else:
            name, output = self.netlist.drivers[net]
            master, original = self.netlist.cells[name]
            pins = {pin: self.edits.get((name, pin), other) for pin, other in original.items()}
        inputs = {pin: self.value(other) for pin, other in pins.items() if pin != output}
        result = eval(self.netlist.functions[master][output], {}, {"v": inputs}) & MASK
        self.values[net] = result
        return result

    def trial(self, edits=None, gates=None):
        saved = (self.edits, self.gates, self.values)
        self.edits = {**self.edits, **(edits or {})}
        self.gates = {**self.gates, **(gates or {})}
        self.values = {}
        return saved

    def restore(self, saved):
        self.edits, self.gates, self.values = saved


# ----------------------------------------------------------------------------
# Mode rule terms
# ----------------------------------------------------------------------------

def channel_vectors(rng):
    # Powers, threshold and taps are drawn close together, so that every
    # comparison of the rule goes both ways.
    columns = []
    for _ in range(VECTORS):
        base = rng.randrange(1 << 15)
        search_last = rng.randrange(63, 1024)
        kind = rng.randrange(4)
        next_tap = [rng.randrange(4), search_last + rng.randrange(-2, 3), rng.randrange(1024),
                    search_last + 1][kind] % 1024
        columns.append({
            "prior_1": base + rng.randrange(4), "prior_2": base + rng.randrange(4),
            "threshold": base + rng.randrange(4), "power": base + rng.randrange(4),
            "search_last": search_last, "next_tap": next_tap,
            "first": rng.randrange(4) == 0, "valid": rng.randrange(8) != 0,
        })
    return columns


REGISTERS = {
    "prior_1":     ("u_modes.prior_1", 16),
    "prior_2":     ("u_modes.prior_2", 16),
    "threshold":   ("u_modes.threshold", 16),
    "search_last": ("u_modes.search_last", 10),
    "power":       ("u_profile.u_power.out_power", 16),
    "next_tap":    ("u_profile.next_tap", 10),
    "first":       ("u_profile.u_power.out_tag[1]", 0),
    "valid":       ("u_profile.u_power.out_valid", 0),
}


def bits(columns, predicate):
    return sum(1 << index for index, column in enumerate(columns) if predicate(column))


def rule_terms(columns):
    def tap(c):
        return 0 if c["first"] else c["next_tap"]

    def inner(c):
        return (tap(c) != 0 and tap(c) <= c["search_last"] and c["prior_1"] >= c["threshold"]
                and c["prior_1"] > c["prior_2"] and c["prior_1"] >= c["power"])

    def end(c):
        return tap(c) == c["search_last"] and c["power"] >= c["threshold"] and c["power"] > c["prior_1"]

    return {
        "inner":      bits(columns, inner),
        "end":        bits(columns, end),
        "valid":      bits(columns, lambda c: c["valid"]),
        "element":    bits(columns, lambda c: tap(c) % 8 == 1),
        "first_beat": bits(columns, lambda c: tap(c) < 8),
        "old":        bits(columns, lambda c: c["valid"] and (inner(c) or end(c))),
        "new":        bits(columns, lambda c: c["valid"] and inner(c) and tap(c) != 1),
    }


def register_sources(channel, columns):
    sources = {}
    prefix = f"g_channel[{channel}]."
    for key, (name, width) in REGISTERS.items():
        if width == 0:
            sources[prefix + name] = bits(columns, lambda c: c[key])
            continue
        for bit in range(width):
            sources[f"{prefix}{name}[{bit}]"] = bits(columns, lambda c: (c[key] >> bit) & 1)
    return sources


# ----------------------------------------------------------------------------
# Plan of one channel
# ----------------------------------------------------------------------------

def signed(value, target):
    if value == target:
        return 1
    if value == MASK & ~target:
        return -1
    return 0


def fanin(netlist, net, depth):
    """Cells within depth levels of gates ahead of net, nearest first."""
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            if netlist.is_source(item):
                continue
            name = netlist.drivers[item][0]
            if name in found:
                continue
            found.append(name)
            master, pins = netlist.cells[name]
            following += [other for pin, other in pins.items() if pin not in netlist.functions[master]]
        frontier = following
    return found


def fanout(netlist, net):
    """Nets that the gates below net drive, up to the registers."""
    found = {net}
    frontier = [net]
    while frontier:
        following = []
        for item in frontier:
            for name, pin in netlist.loads[item]:
                master, pins = netlist.cells[name]
                if master not in netlist.functions or master.startswith(tuple("sg13g2_" + s for s in SEQUENTIAL)):
                    continue
                for output in netlist.functions[master]:
                    driven = pins.get(output)
                    if driven and driven not in found and not netlist.is_source(driven):
                        found.add(driven)
                        following.append(driven)
        frontier = following
    return found


def plan_channel(channel, netlist, evaluator, terms, nets_by_value, region):
    def find(term):
        value = terms[term]
        return (sorted(nets_by_value.get(value, [])), sorted(nets_by_value.get(MASK & ~value, [])))

    # The candidate-valid root: the net that carries the old rule in either
    # polarity and whose driver takes no such net.
    old = [net for net in find("old")[0] + find("old")[1]]
    roots = []
    for net in old:
        name = netlist.drivers[net][0]
        master, pins = netlist.cells[name]
        if not any(other in old for pin, other in pins.items() if pin not in netlist.functions[master]):
            roots.append(net)
    if len(roots) != 1:
        raise SystemExit(f"eco_plan: channel {channel}: {len(roots)} candidate-valid roots ({roots})")
    root = roots[0]
    root_cell, root_output = netlist.drivers[root]
    polarity = signed(evaluator.value(root), terms["old"])

    # The valid input of the root's driver takes valid' = valid and not the
    # tap-1 arrival (element 1 of the first beat).
    master, pins = netlist.cells[root_cell]
    valid_pins = [(pin, signed(evaluator.value(net), terms["valid"])) for pin, net in pins.items()
                  if pin != root_output and signed(evaluator.value(net), terms["valid"])]
    if len(valid_pins) != 1:
        raise SystemExit(f"eco_plan: channel {channel}: no single valid input at {root_cell}")
    valid_pin, valid_sign = valid_pins[0]

    # Nets of each term, strongest driver and fewest loads first
    def strongest(nets):
        def drive(net):
            master = netlist.cells[netlist.drivers[net][0]][0]
            size = re.search(r"_(\d+)$", master)
            return int(size.group(1)) if size else 1
        return sorted(nets, key=lambda net: (-drive(net), len(netlist.loads[net]), net))

    positive = {term: strongest(find(term)[0]) for term in ("valid", "element", "first_beat")}
    negative = {term: strongest(find(term)[1]) for term in ("valid", "element", "first_beat")}

    # The tap-1 arrival is element 1 of the first beat. The element decode
    # is the latest of the terms, so it enters in its first, inverted form,
    # and each missing polarity of an early term comes from a spare inverter.
    label = f"eco_modes{channel}"
    gates = []

    def term(name, sign):
        nets = (positive if sign > 0 else negative)[name]
        if nets:
            return nets[0]
        other = (negative if sign > 0 else positive)[name]
        if not other:
            raise SystemExit(f"eco_plan: channel {channel}: no {name} net")
        net = f"{label}_{'' if sign > 0 else 'not_'}{name}"
        gates.append(("sg13g2_inv_2", {"A": other[0]}, "Y", net))
        return net

    if not negative["element"]:
        raise SystemExit(f"eco_plan: channel {channel}: no inverted element-1 net")
    not_element = negative["element"][0]
    if valid_sign > 0:
        not_first_beat = term("first_beat", -1)
        not_valid = term("valid", -1)
        gates.append(("sg13g2_nor2_1", {"A": not_element, "B": not_first_beat}, "Y", f"{label}_tap_1"))
        gates.append(("sg13g2_nor2_1", {"A": not_valid, "B": f"{label}_tap_1"}, "Y", f"{label}_valid"))
    else:
        not_first_beat = term("first_beat", -1)
        gates.append(("sg13g2_o21ai_1", {"A1": not_element, "A2": not_first_beat, "B1": term("valid", 1)},
                      "Y", f"{label}_not_valid"))
    gated_valid = gates[-1][3]
    added = {output: (master, pins, pin) for master, pins, pin, output in gates}
    moves = {(root_cell, valid_pin): gated_valid}

    # The end rule leaves through one pin ahead of the root: it takes another
    # net of the same gate, or the valid net, whichever gives the new rule.
    end_nets = set(find("end")[0] + find("end")[1])
    candidates = []
    for name in fanin(netlist, root, 4):
        master, pins = netlist.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in netlist.functions[master] or net not in end_nets:
                continue
            others = [other for other_pin, other in sorted(pins.items())
                      if other_pin != pin and other_pin not in netlist.functions[master]]
            for replacement in others + positive["valid"][:1] + negative["valid"][:1] + [gated_valid]:
                candidates.append(((name, pin), replacement))
    chosen = None
    for key, replacement in candidates:
        saved = evaluator.trial({**moves, key: replacement}, added)
        result = signed(evaluator.value(root), terms["new"])
        evaluator.restore(saved)
        if result == polarity:
            chosen = (key, replacement)
            break
    if chosen is None:
        raise SystemExit(f"eco_plan: channel {channel}: no single pin removes the end rule")
    moves[chosen[0]] = chosen[1]

    # Every vector must give the new rule at the root, and every net outside
    # the root's fanout must keep its value, so that an edited gate with
    # another load would be seen here and not only by the layout's proof.
    before = {net: evaluator.value(net) for net in region}
    saved = evaluator.trial(moves, added)
    check = signed(evaluator.value(root), terms["new"])
    cone = fanout(netlist, root)
    changed = {net for net in region if net not in cone and evaluator.value(net) != before[net]}
    evaluator.restore(saved)

    # A changed net ahead of the root is allowed when all its loads lead
    # only to the root, such as the end rule's gate
    allowed = set(cone)
    growing = True
    while growing:
        growing = False
        for net in changed - allowed:
            outputs = set()
            for name, pin in netlist.loads[net]:
                master, pins = netlist.cells[name]
                outputs |= {pins.get(output) for output in netlist.functions.get(master, {})}
            if netlist.loads[net] and outputs <= allowed:
                allowed.add(net)
                growing = True
    changed = sorted(changed - allowed)
    if check != polarity:
        raise SystemExit(f"eco_plan: channel {channel}: the edited root does not give the new rule")
    if changed:
        raise SystemExit(f"eco_plan: channel {channel}: {len(changed)} nets outside the root's fanout change "
                         f"({' '.join(changed[:5])})")

    return {"channel": channel, "root": root, "root_cell": root_cell, "polarity": polarity,
            "moves": moves, "gates": gates}


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def spare_modules(netlist, places):
    modules = collections.defaultdict(dict)
    pattern = re.compile(r"^(spare_[a-z]+\d*_\d+)_(\d+)$")
    for name, (master, pins) in netlist.cells.items():
        match = pattern.match(name)
        if not match or name not in places:
            continue
        inputs = [net for pin, net in pins.items() if pin not in netlist.functions.get(master, {})]
        free = all(re.match(r"^spare_.*_low\d+$", net) for net in inputs)
        modules[match.group(1)][name] = (master, free)
    return modules


def assign_spares(plans, netlist, places, units):
    modules = spare_modules(netlist, places)
    free = {}
    for module, members in modules.items():
        for name, (master, usable) in members.items():
            if usable:
                free[name] = (master, module)

    # Gates are placed in order, each on the free spare of its kind nearest
    # to the drivers of its inputs. The gate that drives the root also
    # counts the root twice, since the late rule arrives there.
    for plan in plans:
        spare_places = {}
        cells = []
        for index, (master, pins, output, net) in enumerate(plan["gates"]):
            anchors = []
            for source in pins.values():
                if source in spare_places:
                    anchors.append(spare_places[source])
                elif source in netlist.drivers and netlist.drivers[source][0] in places:
                    anchors.append(places[netlist.drivers[source][0]])
            if index == len(plan["gates"]) - 1:
                anchors += [places[plan["root_cell"]]] * 2

            def spread(name):
                x, y = places[name]
                return sum(abs(x - ax) + abs(y - ay) for ax, ay in anchors)

            choices = sorted((name for name, (kind, _) in free.items() if kind == master), key=spread)
            if not choices:
                raise SystemExit(f"eco_plan: channel {plan['channel']}: no free {master}")
            name = choices[0]
            del free[name]
            spare_places[net] = places[name]
            cells.append((name, master, pins, output, net))
        root_x, root_y = places[plan["root_cell"]]
        last_x, last_y = places[cells[-1][0]]
        plan["distance"] = (abs(last_x - root_x) + abs(last_y - root_y)) / units
        plan["modules"] = sorted({name.rsplit("_", 1)[0] for name, *_ in cells})
        plan["cells"] = cells


# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

def revision_moves(netlist, revision):
    moves = []
    for bit in range(8):
        prefix = f"u_apb.g_revision[{bit}].u_bit"
        drive = netlist.cells.get(f"{prefix}.u_drive")
        high = netlist.cells.get(f"{prefix}.u_high")
        low = netlist.cells.get(f"{prefix}.u_low")
        if not (drive and high and low):
            raise SystemExit(f"eco_plan: revision bit {bit} has no wrapper cells")
        wanted = (high, "L_HI") if (revision >> bit) & 1 else (low, "L_LO")
        source = wanted[0][1].get(wanted[1])
        if drive[1]["A"] == source:
            continue
        tie = "u_high" if (revision >> bit) & 1 else "u_low"
        moves.append((f"{prefix}.u_drive", "A", source or f"{prefix}.{tie[2:]}", f"{prefix}.{tie}",
                      wanted[1]))
    return moves


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def write_plan(path, plans, revision):
    with open(path, "w") as sink:
        sink.write("# Generated by flow/lokrum_ssc/eco_plan.py from release 1.5's final top. Do not edit.\n\n")
        sink.write("set eco_spares {\n")
        for plan in plans:
            for name, master, pins, output, net in plan["cells"]:
                connections = " ".join(f"{pin} {tcl_word(other)}" for pin, other in sorted(pins.items()))
                sink.write(f"    {{{tcl_word(name)} {master} {{{connections}}} {output} {tcl_word(net)}}}\n")
        sink.write("}\n\nset eco_moves {\n")
        for plan in plans:
            for (name, pin), net in sorted(plan["moves"].items()):
                sink.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        sink.write("}\n\nset eco_revision_moves {\n")
        for name, pin, net, tie, tie_pin in revision:
            sink.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)} {tcl_word(tie)} {tie_pin}}}\n")
        sink.write("}\n")


def write_report(path, plans, revision, netlist):
    with open(path, "w") as sink:
        for plan in plans:
            sink.write(f"channel {plan['channel']}: root {plan['root']} ({'+' if plan['polarity'] > 0 else '-'}) "
                       f"at {plan['root_cell']} {netlist.cells[plan['root_cell']][0]}, "
                       f"modules {' '.join(plan['modules'])}, last spare {plan['distance']:.1f} um "
                       f"from the root\n")
            for name, master, pins, output, net in plan["cells"]:
                inputs = ", ".join(f"{pin}={other}" for pin, other in sorted(pins.items()))
                sink.write(f"  spare {name:<22} {master:<16} {output}={net}  {inputs}\n")
            for (name, pin), net in sorted(plan["moves"].items()):
                master, pins = netlist.cells[name]
                sink.write(f"  move  {name}/{pin} ({master}) {pins[pin]} -> {net}\n")
        for name, pin, net, tie, tie_pin in revision:
            sink.write(f"revision: {name}/{pin} -> {net} ({tie}/{tie_pin})\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="lokrum_ssc")
    parser.add_argument("--revision", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    netlist = Netlist(read_netlist(args.netlist, args.top), functions)
    places, units = read_places(args.def_path)
    if not netlist.cells or not places:
        sys.exit("eco_plan: no cells read")

    rng = random.Random(args.seed)
    plans = []
    for channel in range(CHANNELS):
        columns = channel_vectors(rng)
        evaluator = Evaluator(netlist, register_sources(channel, columns), rng)
        terms = rule_terms(columns)
        region = list(netlist.drivers)
        nets_by_value = collections.defaultdict(list)
        for net in region:
            nets_by_value[evaluator.value(net)].append(net)
        plans.append(plan_channel(channel, netlist, evaluator, terms, nets_by_value, region))

    assign_spares(plans, netlist, places, units)
    revision = revision_moves(netlist, args.revision)
    write_plan(args.plan, plans, revision)
    write_report(args.report, plans, revision, netlist)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
