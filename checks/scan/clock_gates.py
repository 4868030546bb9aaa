#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : clock gates and their flops in a netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402
from chains import BUFFER, CELL_OUTPUTS, INVERTER, SCAN_FLOP  # noqa: E402

CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}
COMBINATIONAL = re.compile(r"sg13g2_(a\d+oi?|o\d+ai|and\d|or\d|nand\d+b?|nor\d+b?|xn?or2|mux\d|buf|inv"
                           r"|dlygate4sd\d)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
GATING_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Cell:
    def __init__(self, path, cell, pins):
        self.path = path
        self.cell = cell
        self.pins = pins


# Cells of a hierarchy under one top, with nets joined across ports
class Flat:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.ports = modules[top].ports
        self.constants = {}
        self.walk(modules[top], [], {})
        self.constants = {self.find(net): value for net, value in self.constants.items()}
        self.inputs = {}
        for port, way in self.ports.items():
            if way == "input":
                for bit in modules[top].bits(port):
                    self.inputs[self.find(bit)] = bit
        self.drivers = {}
        self.loads = {}
        for cell in self.cells:
            outputs = self.outputs(cell)
            for pin, nets in cell.pins.items():
                for position, net in enumerate(nets):
                    net = self.find(net)
                    if pin in outputs:
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                        self.drivers[net] = (cell, label)
                    else:
                        self.loads.setdefault(net, []).append((cell, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def walk(self, module, path, outer):
        def name(net):
            if net.startswith("1'b"):
                return net
            return outer.get(net, "/".join(path + [net]))

        for left, right in module.assigns:
            if right.startswith("1'b"):
                self.constants[name(left)] = right
            else:
                self.join(name(left), name(right))
        for instance in module.instances:
            pins = {pin: [name(net) for net in nets] for pin, nets in instance.pins.items()}
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                binding = {}
                for pin, nets in pins.items():
                    for bit, net in zip(inner.bits(pin), nets):
                        binding[bit] = net
                self.walk(inner, path + [instance.name], binding)
            else:
                self.cells.append(Cell(path + [instance.name], instance.cell, pins))

    def outputs(self, cell):
        if cell.cell.startswith("sg13g2_"):
            return CELL_OUTPUTS
        if cell.cell.startswith("RM_IHPSG13_"):
            return MACRO_OUTPUTS
        raise netlist.NetlistError(f"{'/'.join(cell.path)}: cell {cell.cell} has no known outputs")

    # Top port behind a clock net, through buffers and inverters
    def source(self, net):
        inversions = 0
        net = self.find(net)
        seen = set()
        while net not in seen:
            seen.add(net)
            for port in self.ports:
                if self.find(port) == net:
                    return port, inversions
            if net not in self.drivers:
                return None, inversions
            cell, pin = self.drivers[net]
            if INVERTER.match(cell.cell):
                inversions += 1
            elif not BUFFER.match(cell.cell):
                return f"{cell.cell} {'/'.join(cell.path)}", inversions
            net = self.find(cell.pins["A"][0])
        return None, inversions

    # Clock pins reached from a gated net, through buffers and inverters
    def fanout(self, net):
        flops, gates, others = [], [], []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if BUFFER.match(cell.cell) or INVERTER.match(cell.cell):
                    output = "X" if "X" in cell.pins else "Y"
                    step = 1 if INVERTER.match(cell.cell) else 0
                    pending.append((self.find(cell.pins[output][0]), inversions + step))
                elif SCAN_FLOP.match(cell.cell) and pin == "CLK":
                    flops.append((cell, inversions))
                elif CLOCK_GATE.match(cell.cell) and pin == "CLK":
                    gates.append((cell, inversions))
                else:
                    others.append((cell, pin))
        return flops, gates, others

    # Sources of a condition as (kind, name), through combinational cells
    def cone(self, net):
        sources = set()
        pending = [self.find(net)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                sources.add(("constant", net))
                continue
            if net in self.constants:
                sources.add(("constant", self.constants[net]))
                continue
            if net in self.inputs:
                sources.add(("port", self.inputs[net]))
                continue
            if net not in self.drivers:
                sources.add(("undriven net", net))
                continue
            cell, pin = self.drivers[net]
            if COMBINATIONAL.match(cell.cell):
                outputs = self.outputs(cell)
                for input_pin, nets in cell.pins.items():
                    if input_pin in outputs:
                        continue
                    if not nets:
                        sources.add(("open input", f"{readable(cell)}.{input_pin}"))
                    pending += [self.find(net) for net in nets]
                continue
            source = f"{readable(cell)}.{pin}"
            if SCAN_FLOP.match(cell.cell) and pin == "Q":
                sources.add(("flop", source))
            elif TIE.match(cell.cell):
                sources.add(("constant", source))
            elif cell.cell.startswith("RM_IHPSG13_"):
                sources.add(("macro output", f"{source} ({cell.cell})"))
            elif GATING_CELL.match(cell.cell):
                sources.add(("clock gate output", f"{source} ({cell.cell})"))
            elif LATCH.match(cell.cell):
                sources.add(("latch", f"{source} ({cell.cell})"))
            else:
                sources.add(("cell output", f"{source} ({cell.cell})"))
        return sources


def reference(scope, cell, pin):
    words = [scope]
    for part in cell.path:
        words.append(part if IDENTIFIER.match(part) else f"\\{part} ")
    return ".".join(words) + f".{pin}"


def readable(cell):
    return ".".join(cell.path)


# Port bits as buses, such as apb_paddr[11:2]
def port_list(bits):
    buses = {}
    for bit in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[bit] = []
    words = []
    for name in sorted(buses):
        indices = sorted(buses[name], reverse=True)
        if not indices:
            words.append(name)
            continue
        start = indices[0]
        for index, following in zip(indices, indices[1:] + [None]):
            if following != index - 1:
                words.append(f"{name}[{start}]" if start == index else f"{name}[{start}:{index}]")
                start = following
    return ", ".join(words) or "none"


def sv_list(items):
    lines, line = [], []
    for item in items:
        line.append(item)
        if len(line) == 16:
            lines.append(", ".join(line))
            line = []
    if line:
        lines.append(", ".join(line))
    return "'{\n    " + ",\n    ".join(lines) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports in the bench's order")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    if args.top not in modules:
        print(f"capture: no module {args.top}")
        return 1
    flat = Flat(modules, args.top)

    failures = 0
    gates = [cell for cell in flat.cells if CLOCK_GATE.match(cell.cell)]
    records = []
    flops = []
    for number, gate in enumerate(gates):
        clock, inversions = flat.source(gate.pins["CLK"][0])
        reached, nested, others = flat.fanout(gate.pins["GCLK"][0])
        problems = []
        if clock not in args.clocks:
            problems.append(f"clock pin from {clock}")
        if inversions % 2:
            problems.append("clock pin inverted")
        if nested:
            problems.append(f"drives the clock gate {readable(nested[0][0])}")
        if others:
            problems.append(f"drives {others[0][0].cell} {readable(others[0][0])}.{others[0][1]}")
        if any(inversions % 2 for _, inversions in reached):
            problems.append("inverted clock at some flops")
        if not reached:
            problems.append("reaches no flop")
        for problem in problems:
            print(f"capture: FAIL: {readable(gate)}: {problem}")
        failures += len(problems)
        for flop, _ in reached:
            flops.append((flop, number))
        records.append({
            "gate": readable(gate),
            "clock": clock,
            "flops": sorted(readable(flop) for flop, _ in reached),
        })

    counts = {clock: [0, 0] for clock in args.clocks}
    for record in records:
        if record["clock"] in counts:
            counts[record["clock"]][0] += 1
            counts[record["clock"]][1] += len(record["flops"])
    for clock, (gate_count, flop_count) in counts.items():
        print(f"capture: {args.top} {clock}: {gate_count} clock gates, {flop_count} gated flops")
    if not gates:
        print(f"capture: FAIL: {args.top} has no clock gates")
        failures += 1

    # Conditions from the loaded state, constants and input ports only
    found = {"flop": set(), "constant": set(), "port": set()}
    for gate in gates:
        if gate.pins.get("GATE"):
            sources = flat.cone(gate.pins["GATE"][0])
        else:
            sources = {("open input", f"{readable(gate)}.GATE")}
        wrong = sorted(f"{kind} {source}" for kind, source in sources if kind not in found)
        for kind, source in sources:
            if kind in found:
                found[kind].add(source)
        for problem in wrong[:4]:
            print(f"capture: FAIL: {readable(gate)}: condition reads {problem}")
        if len(wrong) > 4:
            print(f"capture: FAIL: {readable(gate)}: condition reads {len(wrong) - 4} more such sources")
        failures += len(wrong)
    print(f"capture: {args.top} conditions: {len(gates)} gates traced, sources {len(found['flop'])} flops, "
          f"{len(found['constant'])} constants, {len(found['port'])} ports ({port_list(found['port'])})")

    Path(args.json).write_text(json.dumps({"gates": records}, indent=1))
    clock_index = {clock: index for index, clock in enumerate(args.clocks)}
    clock_names = sv_list(json.dumps(clock) for clock in args.clocks)
    gate_names = sv_list(json.dumps(record["gate"]) for record in records)
    gate_clocks = sv_list(str(clock_index.get(record["clock"], -1)) for record in records)
    flop_gates = sv_list(str(number) for _, number in flops)
    flop_names = sv_list(json.dumps(readable(flop)) for flop, _ in flops)
    with open(args.include, "w") as handle:
        write = handle.write
        write(f"localparam string DESIGN   = {json.dumps(args.top)};\n")
        write(f"localparam int GATE_COUNT  = {len(gates)};\n")
        write(f"localparam int FLOP_COUNT  = {len(flops)};\n")
        write(f"localparam int CLOCK_COUNT = {len(args.clocks)};\n")
        write(f"localparam string CLOCK_NAME [CLOCK_COUNT] = {clock_names};\n")
        write(f"localparam string GATE_NAME [GATE_COUNT] = {gate_names};\n")
        write(f"localparam int GATE_CLOCK [GATE_COUNT] = {gate_clocks};\n")
        write(f"localparam int FLOP_GATE [FLOP_COUNT] = {flop_gates};\n")
        write(f"localparam string FLOP_NAME [FLOP_COUNT] = {flop_names};\n")
        write("\nwire [GATE_COUNT-1:0] gate_condition;\n")
        write("wire [FLOP_COUNT-1:0] flop_d;\n")
        write("wire [FLOP_COUNT-1:0] flop_q;\n\n")
        for number, gate in enumerate(gates):
            write(f"assign gate_condition[{number}] = {reference(args.scope, gate, 'GATE')};\n")
        for number, (flop, _) in enumerate(flops):
            write(f"assign flop_d[{number}] = {reference(args.scope, flop, 'D')};\n")
            write(f"assign flop_q[{number}] = {reference(args.scope, flop, 'Q')};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
