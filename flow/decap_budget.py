#!/usr/bin/env python3
# ============================================================================
# decap_budget.py : decoupling budget from sign-off power and parasitics
# ============================================================================

import argparse
import csv
import re
import sys

# Edge window, droop target and decoupling cells, derived in the
# specification (typical corner)
VOLTAGE = 1.20
PERIOD_NS = 7.8125
WINDOW_NS = 1.0
EDGE_SHARE = 0.5
DROOP = 0.06
DECAP_PF = {"sg13g2_decap_8": 0.0355, "sg13g2_decap_4": 0.0179}


def fail(message):
    print(f"decap budget: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell == "ssc_chan":
        return "partitions"
    if "dfrbp" in cell:
        return "registers"
    if "gcp" in cell or instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree"
    if "fill" in cell or "decap" in cell:
        return "fill"
    return "logic"


def read_power(path):
    power = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            power[group] = power.get(group, 0.0) + float(row["total_w"])
    if "registers" not in power:
        fail(f"{path}: no register power")
    return power


def wire_capacitance(path):
    unit = None
    total = 0.0
    nets = 0
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    fail(f"{path}: unknown unit {words[2]}")
                unit = float(words[1]) * scale
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or nets == 0:
        fail(f"{path}: no unit or no nets")
    return total * unit


def input_capacitance(lib_path, def_path):
    text = open(lib_path).read()
    unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit:
        fail(f"{lib_path}: no capacitive_load_unit")
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    pins = {}
    for cell in re.finditer(r'\n  cell \((\w+)\) \{(.*?)\n  \}', text, re.S):
        for pin in re.finditer(r'pin \((\w+)\) \{(.*?)\n    \}', cell.group(2), re.S):
            direction = re.search(r'direction : "?(\w+)', pin.group(2))
            value = re.search(r'\n      capacitance : ([\d.]+);', pin.group(2))
            if direction and value and direction.group(1) == "input":
                pins[(cell.group(1), pin.group(1))] = float(value.group(1)) * scale

    layout = open(def_path).read()
    try:
        components = layout[layout.index("\nCOMPONENTS"):layout.index("END COMPONENTS")]
        nets = layout[layout.index("\nNETS"):layout.index("END NETS")]
    except ValueError:
        fail(f"{def_path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r'^\s*- (\S+) (\S+)', components, re.M))
    total = 0.0
    for instance, pin in re.findall(r'\( (\S+) (\S+) \)', nets):
        total += pins.get((masters.get(instance), pin), 0.0)
    decap = sum(DECAP_PF.get(master, 0.0) for master in masters.values())
    return total, decap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=6, required=True,
                        metavar=("NAME", "COUNT", "POWER_TSV", "SPEF", "DEF", "LIB"))
    parser.add_argument("--macro-access-ns", type=float, required=True)
    args = parser.parse_args()

    frequency = 1e3 / PERIOD_NS
    die = {"excess": 0.0, "intrinsic": 0.0, "decap": 0.0, "bunched": 0.0}
    print(f"supply {VOLTAGE} V, period {PERIOD_NS} ns, window {WINDOW_NS} ns, "
          f"macro access {args.macro_access_ns} ns, droop target {DROOP:.0%} ({DROOP * VOLTAGE * 1e3:.0f} mV)")
    for name, count, power_tsv, spef, def_path, lib in args.level:
        count = int(count)
        power = read_power(power_tsv)
        charge = {group: watts / VOLTAGE / (frequency * 1e6) * 1e12 for group, watts in power.items()}
        total_charge = sum(value for group, value in charge.items() if group != "partitions")

        # Charge drawn in the first nanosecond after the rising edge, less
        # what the supply above the level gives at the mean current. The
        # clock trees and registers draw half their charge on each edge.
        macro_share = min(1.0, WINDOW_NS / args.macro_access_ns)
        edge = EDGE_SHARE * (charge.get("clock tree", 0.0) + charge["registers"])
        logic = charge.get("logic", 0.0) * WINDOW_NS / PERIOD_NS
        window = edge + charge.get("macros", 0.0) * macro_share + logic
        mean = total_charge * WINDOW_NS / PERIOD_NS
        excess = window - mean
        bunched = excess + charge.get("macros", 0.0) * (0.5 - macro_share)

        # Intrinsic decoupling: half of the input and wire capacitance of the
        # nets that hold their level in a cycle
        wires = wire_capacitance(spef)
        inputs, decap = input_capacitance(lib, def_path)
        switched = sum(watts for group, watts in power.items()
                       if group in ("clock tree", "registers", "logic")) / VOLTAGE ** 2 / (frequency * 1e6) * 1e12
        held = max(0.0, 1.0 - switched / (wires + inputs))
        intrinsic = held * 0.5 * (inputs + wires)

        needed = excess / (DROOP * VOLTAGE)
        alone = excess / (intrinsic + decap) / VOLTAGE
        print(f"\n{name} (x{count})")
        for group in ("clock tree", "registers", "macros", "logic"):
            print(f"  {group:12s} {power.get(group, 0.0) * 1e3:8.2f} mW {charge.get(group, 0.0):8.1f} pC per cycle")
        print(f"  window charge       {window:8.1f} pC")
        print(f"  mean supply         {mean:8.1f} pC")
        print(f"  excess              {excess:8.1f} pC")
        print(f"  wire capacitance    {wires:8.1f} pF")
        print(f"  input capacitance   {inputs:8.1f} pF")
        print(f"  switched per cycle  {switched:8.1f} pF")
        print(f"  intrinsic           {intrinsic:8.1f} pF")
        print(f"  needed at target    {needed:8.1f} pF")
        print(f"  decoupling cells    {decap:8.1f} pF")
        print(f"  droop, level alone  {alone:8.1%}")
        die["excess"] += count * excess
        die["bunched"] += count * bunched
        die["intrinsic"] += count * intrinsic
        die["decap"] += count * decap

    needed = die["excess"] / (DROOP * VOLTAGE)
    pool = die["intrinsic"] + die["decap"]
    print(f"\ndie: excess {die['excess']:.1f} pC, needed {needed:.1f} pF, intrinsic {die['intrinsic']:.1f} pF, "
          f"decoupling cells needed {max(0.0, needed - die['intrinsic']):.1f} pF, placed {die['decap']:.1f} pF")
    print(f"die: droop {die['excess'] / pool / VOLTAGE:.1%} with the cells, "
          f"{die['excess'] / die['intrinsic'] / VOLTAGE:.1%} without, "
          f"{die['bunched'] / pool / VOLTAGE:.1%} with half of each macro access in the window")


if __name__ == "__main__":
    main()
