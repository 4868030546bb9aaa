#!/usr/bin/env python3
# ============================================================================
# faults.py : faulty copies of a final DEF for the spare check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import revision  # noqa: E402
import spares  # noqa: E402

SCAN_OR_CLOCK = re.compile(r"^(SCD|SCE|GATE)$|(^|_)[gp]?clk$", re.IGNORECASE)


class Edit:
    def __init__(self):
        self.drop_components = set()
        self.drop_nets = set()
        self.drop_pins = {}
        self.add_pins = {}

    def move(self, pin, source, target):
        if source is not None:
            self.drop_pins.setdefault(source, []).append(pin)
        self.add_pins.setdefault(target, []).append(pin)


def connection(pin):
    return re.compile(r"\(\s+" + re.escape(pin[0]) + r"\s+" + re.escape(pin[1]) + r"\s+\)\s?")


def write(layout, source, target, edit):
    """A copy of the DEF with the edit made. Only the heads of the edited
    statements and the section counts change, the routing is copied as it
    stands."""
    counts = {"COMPONENTS": len(layout.components) - len(edit.drop_components),
              "NETS": len(layout.nets) - len(edit.drop_nets)}
    section = None
    dropping = False
    pending = []
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    line = f"{section} {counts[section]} ;\n"
                out.write(line)
                continue
            if words[:2] == ["END", section]:
                section = None
            elif words[:1] == ["-"]:
                name = words[1]
                dropping = name in (edit.drop_components if section == "COMPONENTS" else edit.drop_nets)
                if section == "NETS" and not dropping:
                    pending = list(edit.drop_pins.get(name, ()))
                    added = "".join(f"( {instance} {pin} ) " for instance, pin in edit.add_pins.get(name, ()))
                    head = line.index(name) + len(name) + 1
                    line = line[:head] + added + line[head:]
            if dropping:
                if words and words[-1] == ";":
                    dropping = False
                continue
            if pending:
                for pin in list(pending):
                    line, count = connection(pin).subn("", line, count=1)
                    if count:
                        pending.remove(pin)
                if pending and ("+" in words or words[-1:] == [";"]):
                    raise spares.Unread(f"{pending[0][0]} {pending[0][1]} not found on its net")
            out.write(line)


def signal_net(layout):
    """The first plain signal net between two or more cells outside the
    spares, with no port and no scan or clock pin."""
    for name, pins in layout.nets.items():
        if name.startswith("spare_") or len(pins) < 2:
            continue
        if any(instance == "PIN" or instance.startswith("spare_") or SCAN_OR_CLOCK.search(pin)
               or layout.components[instance][0] in spares.TIE_MASTERS for instance, pin in pins):
            continue
        return name
    raise spares.Unread("no plain signal net")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a final DEF for spares.py")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--id-source", default="rtl/top/apb_registers.sv")
    args = parser.parse_args()

    try:
        masters = spares.read_lef(args.lef)
        layout = spares.Layout(args.def_path)
    except (OSError, spares.Unread, ValueError, IndexError, StopIteration) as error:
        print(f"faults: {error}")
        return 1
    cells = sorted(name for name in layout.components if spares.SPARE_CELL.match(name))
    ties = sorted(name for name in layout.components if spares.SPARE_TIE.match(name))
    if not cells:
        print(f"faults: {args.def_path} holds no spare cell to spoil")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copies = {}

    # One region removed
    region = spares.SPARE_CELL.match(cells[0]).group(1)
    edit = Edit()
    edit.drop_components = {name for name in cells + ties if name.startswith(f"spare_{region}_")}
    for net, pins in layout.nets.items():
        gone = [pin for pin in pins if pin[0] in edit.drop_components]
        if len(gone) == len(pins):
            edit.drop_nets.add(net)
        elif gone:
            edit.drop_pins[net] = gone
    copies["region"] = (edit, f"spares: FAULT region: {region} has 0 of ")

    # One output joined to a signal net
    spare = next(name for name in cells if masters[layout.components[name][0]].outputs)
    output = (spare, masters[layout.components[spare][0]].outputs[0])
    net = signal_net(layout)
    edit = Edit()
    edit.move(output, layout.net_of.get(output), net)
    copies["output"] = (edit, f"spares: FAULT output: output {output[0]}/{output[1]} is on net {net} with ")

    # One input moved off its tie net
    tie_nets = {layout.net_of[pin] for pin in layout.net_of if pin[0] in ties}
    load = next(((name, pin) for name in cells for pin in masters[layout.components[name][0]].inputs
                 if layout.net_of.get((name, pin)) in tie_nets), None)
    if load is None:
        print(f"faults: no spare input of {args.def_path} is on the net of a spare tie")
        return 1
    tie_net = layout.net_of[load]
    edit = Edit()
    edit.move(load, tie_net, net)
    copies["input"] = (edit, f"spares: FAULT tie: input {load[0]}/{load[1]} is on net {net}, which no tie cell drives")

    # One revision bit moved to its other tie
    plan = spares.Plan(args.settings, masters) if args.settings else None
    if plan and plan.revision_cells:
        bits = revision.Revision(layout, masters, plan.revision_cells, plan.revision_bits, args.id_source)
        bits.run()
        bit = next((bit for bit in bits.rows if bit.found is not None and bit.found == bit.expected), None)
        if bit is None:
            print(f"faults: no revision bit of {args.def_path} reads its expected value")
            return 1
        other = "u_low" if bit.tie == "u_high" else "u_high"
        target = layout.net_of.get((bit.cells[other], revision.ROLES[other][1]))
        if target is None:
            print(f"faults: {revision.plain(bit.cells[other])} of {args.def_path} is on no net")
            return 1
        drive = (bit.cells["u_drive"], "A")
        edit = Edit()
        edit.move(drive, layout.net_of[drive], target)
        copies["revision"] = (edit, f"spares: FAULT revision: bit {bit.index}: reads {1 - bit.found} (")

    for fault, (edit, expect) in copies.items():
        write(layout, args.def_path, out / f"{fault}.def", edit)
        (out / f"{fault}.expect").write_text(expect + "\n")
        print(f"faults: {out / fault}.def, expect '{expect}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
