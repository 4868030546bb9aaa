#!/usr/bin/env python3
# ============================================================================
# channel_logic.py : cells of each channel's receiver, power and modes
# ============================================================================

import argparse
import collections
import re
import sys

# Registers keep their module's path in the netlist, gates do not. A gate
# joins a channel when every cell that it drives belongs to that channel,
# so the logic between two registers of one channel goes with them.


def liberty_outputs(path):
    text = open(path).read()
    outputs = collections.defaultdict(set)
    cells = re.split(r"\n\s*cell\s*\(", text)[1:]
    for cell in cells:
        name = re.match(r'\s*"?(\w+)"?\s*\)', cell).group(1)
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', cell, re.S):
            outputs[name].add(pin.group(1))
    return outputs


def read_netlist(path, top):
    text = open(path).read()
    begin = text.index(f"module {top}")
    body = text[begin:text.index("endmodule", begin)]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells.append((master, name.lstrip("\\"), connections))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--units", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    # Each unit is a module path with N for the channel number, such as
    # g_channel[N].u_receiver, or a register such as u_reset.receiver_stage[N].
    paths = [re.escape(unit).replace(r"\[N\]", r"\[(\d)\]") for unit in args.units]
    unit = re.compile(r"^(?:" + "|".join(paths) + r")[.$]")

    outputs = liberty_outputs(args.liberty)
    cells = read_netlist(args.netlist, args.top)
    if not cells:
        sys.exit("channel_logic: no cells read")

    loads = collections.defaultdict(list)
    for index, (master, name, connections) in enumerate(cells):
        for pin, net in connections.items():
            if net and pin not in outputs[master]:
                loads[net].append(index)

    channel = [None] * len(cells)
    sequential = [False] * len(cells)
    for index, (master, name, connections) in enumerate(cells):
        match = unit.match(name)
        if match:
            channel[index] = int(next(group for group in match.groups() if group is not None))
        sequential[index] = not name.startswith("_") or "dfr" in master

    changed = True
    while changed:
        changed = False
        for index, (master, name, connections) in enumerate(cells):
            if channel[index] is not None or sequential[index]:
                continue
            owners = set()
            for pin, net in connections.items():
                if pin in outputs[master]:
                    owners.update(channel[load] for load in loads.get(net, []))
            if len(owners) == 1 and None not in owners:
                channel[index] = owners.pop()
                changed = True

    with open(args.out, "w") as out:
        for number in range(4):
            names = [cells[index][1] for index in range(len(cells)) if channel[index] == number]
            if not names:
                sys.exit(f"channel_logic: no cell found for channel {number}")
            out.write(f"{number} {len(names)} " + " ".join("{" + name + "}" for name in names) + "\n")
            print(f"channel_logic: channel {number}, {len(names)} cells")


if __name__ == "__main__":
    main()
