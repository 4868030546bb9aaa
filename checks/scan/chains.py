#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chains traced through a stitched netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "Z"}
RECORD = re.compile(r"scan: chain scan_in\[(\d+)\] -> scan_out\[(\d+)\] on (\S+), (\d+) flops")


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise netlist.NetlistError(f"no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.drivers = {}
        for instance in self.top.instances:
            outputs = self.output_pins(instance)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, len(bits) - 1 - position)
        self.aliases = {left: right for left, right in self.top.assigns}
        self.blocks = {}

    def output_pins(self, instance):
        if instance.cell in self.modules:
            module = self.modules[instance.cell]
            return {name for name, way in module.ports.items() if way == "output"}
        if instance.cell.startswith("sg13g2_"):
            return CELL_OUTPUTS
        if instance.cell.startswith("RM_IHPSG13_"):
            return {"A_DOUT", "B_DOUT"}
        raise netlist.NetlistError(f"{instance.name}: cell {instance.cell} has no known outputs")

    def block(self, cell):
        if cell not in self.blocks:
            self.blocks[cell] = Design(self.modules, cell)
        return self.blocks[cell]

    # One chain, walked back from its output port to the input port that feeds it
    def trace(self, index):
        net = f"scan_out[{index}]"
        flops = []
        inner = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return self.result(index, flops, inner, inversions, None, f"loop at {net}")
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and self.top.ports.get("scan_in") == "input":
                return self.result(index, flops, inner, inversions, int(match.group(1)), None)
            if net.startswith("1'b"):
                return self.result(index, flops, inner, inversions, None, f"tied to {net}")
            if net not in self.drivers:
                return self.result(index, flops, inner, inversions, None, f"{net} has no driver")
            instance, pin, bit = self.drivers[net]
            if SCAN_FLOP.match(instance.cell) and pin == "Q":
                flops.append(instance.name)
                net = single(instance, "SCD")
            elif BUFFER.match(instance.cell):
                net = single(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = single(instance, "A")
            elif instance.cell in self.modules and pin == "scan_out":
                chain = self.block(instance.cell).trace(bit)
                if chain["broken"]:
                    return self.result(index, flops, inner, inversions, None,
                                       f"{instance.name}: {chain['broken']}")
                inner += chain["length"]
                inversions += chain["inversions"]
                bits = instance.pins["scan_in"]
                net = bits[len(bits) - 1 - chain["source"]]
            else:
                return self.result(index, flops, inner, inversions, None,
                                   f"passes through {instance.cell} {instance.name}.{pin}")

    def result(self, index, flops, inner, inversions, source, broken):
        return {
            "chain": index,
            "source": source,
            "own": len(flops),
            "length": len(flops) + inner,
            "inversions": inversions,
            "broken": broken,
            "flops": flops[::-1],
        }


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise netlist.NetlistError(f"{instance.name}: pin {pin} has {len(bits)} nets")
    return bits[0]


def read_record(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        match = RECORD.search(line)
        if match:
            record[int(match.group(2))] = (int(match.group(1)), match.group(3), int(match.group(4)))
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", help="placement log with the flow's chain lines")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    design = Design(modules, args.top)
    if "scan_out" not in design.top.widths:
        print(f"scan: {args.top} has no scan_out bus")
        return 1
    msb, lsb = design.top.widths["scan_out"]
    count = abs(msb - lsb) + 1
    chains = [design.trace(index) for index in range(count)]
    record = read_record(args.record) if args.record else {}

    failures = 0
    for chain in chains:
        index = chain["chain"]
        recorded = record.get(index)
        words = [f"scan: chain {index:2d}"]
        if chain["broken"]:
            words.append(f"BROKEN after {chain['length']} flops ({chain['broken']})")
            failures += 1
        else:
            words.append(f"scan_in[{chain['source']}] -> scan_out[{index}], {chain['length']} flops")
            if chain["own"] != chain["length"]:
                words.append(f"({chain['own']} own, {chain['length'] - chain['own']} in a partition)")
            if chain["source"] != index:
                words.append("FAIL: fed from another input")
                failures += 1
        if recorded:
            words.append(f"record {recorded[2]} on {recorded[1]}")
            if not chain["broken"] and recorded[2] != chain["own"]:
                words.append("FAIL: differs from the record")
                failures += 1
        print(" ".join(words))

    if args.record and not record:
        print(f"scan: FAIL: no chain lines in {args.record}")
        failures += 1
    for index in record:
        if index >= count:
            print(f"scan: FAIL: recorded chain {index} is not in the netlist")
            failures += 1

    # Spare flops stand outside the chains, which the spare check holds
    flops = sum(1 for instance in design.top.instances
                if SCAN_FLOP.match(instance.cell) and not instance.name.startswith("spare_"))
    stitched = sum(chain["own"] for chain in chains)
    print(f"scan: {stitched} of {flops} scan flops of {args.top} traced on its chains")
    if stitched != flops and not any(chain["broken"] for chain in chains):
        print("scan: FAIL: some scan flops are in no chain")
        failures += 1

    # A broken chain is still shifted, at its recorded length, to show the fault.
    lengths = []
    for chain in chains:
        length = chain["length"]
        if chain["broken"]:
            recorded = record.get(chain["chain"])
            length = recorded[2] if recorded and chain["own"] == chain["length"] else chain["length"]
        lengths.append(max(length, 1))
    Path(args.json).write_text(json.dumps({"chains": chains, "lengths": lengths}, indent=1))
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
