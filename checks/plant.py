#!/usr/bin/env python3
# ============================================================================
# plant.py : faulty copies of netlists, RTL and layouts
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DRIVERS = {"Q": "flop", "X": "buffer", "Y": "inverter"}
SIGNOFF_SDC_TCL = "/opt/signoff/sdc.tcl"


def statement_span(text, name):
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"plant: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"plant: {name} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


# ----------------------------------------------------------------------------
# Reset removed from the register behind an output port
# ----------------------------------------------------------------------------

def reset_netlist(args):
    modules = netlist.read(args.netlist)
    module = modules[args.top]
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in DRIVERS and len(bits) == 1:
                drivers[bits[0]] = (instance, pin)
    aliases = dict(module.assigns)
    net = args.port
    while True:
        net = aliases.get(net, net)
        instance, pin = drivers[net]
        if pin == "Q":
            break
        net = instance.pins["A"][0]
    text = reconnect(Path(args.netlist).read_text(), instance.name, "RESET_B", "1'b1")
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: reset of {instance.name} ({instance.cell}, drives {args.port}) tied off")


def reset_rtl(args):
    text = Path(args.rtl).read_text()
    line = f"{args.register} <= "
    reset = text.find("if (!rst_n) begin")
    position = text.find(line, reset)
    if reset < 0 or position < 0:
        raise SystemExit(f"plant: no reset of {args.register} in {args.rtl}")
    start = text.rfind("\n", 0, position) + 1
    end = text.find("\n", position) + 1
    Path(args.out).write_text(text[:start] + text[end:])
    print(f"plant: {args.out}: reset of {args.register} removed ({text[start:end].strip()})")


# ----------------------------------------------------------------------------
# Scan chain cut in its middle
# ----------------------------------------------------------------------------

def scan_cut(args):
    chains = json.loads(Path(args.chains).read_text())["chains"]
    flops = chains[args.chain]["flops"]
    if not flops:
        raise SystemExit(f"plant: chain {args.chain} has no flops of its own")
    flop = flops[len(flops) // 2]
    text = reconnect(Path(args.netlist).read_text(), flop, "SCD", "1'b0")
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: chain {args.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)}, "
          f"{flop} SCD tied low")


# ----------------------------------------------------------------------------
# Clock gate's condition taken from a macro output
# ----------------------------------------------------------------------------

def condition_macro(args):
    module = netlist.read(args.netlist)[args.top]
    gates = [instance for instance in module.instances if re.fullmatch(r"sg13g2_slgcp_\d+", instance.cell)]
    macros = [instance for instance in module.instances if instance.cell.startswith("RM_IHPSG13_")]
    if not gates or not macros:
        raise SystemExit(f"plant: {args.top} has {len(gates)} clock gates and {len(macros)} macros")
    gate, macro = gates[0], macros[0]
    outputs = macro.pins.get("A_DOUT", [])
    if not 0 <= args.bit < len(outputs):
        raise SystemExit(f"plant: {macro.name} has no A_DOUT[{args.bit}]")
    net = outputs[len(outputs) - 1 - args.bit]
    if net.startswith("1'b"):
        raise SystemExit(f"plant: A_DOUT[{args.bit}] of {macro.name} is tied to {net}")
    base = net.split("[")[0]
    if not (re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) or base in module.widths):
        net = f"\\{net} "
    text = reconnect(Path(args.netlist).read_text(), gate.name, "GATE", net)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: GATE of {gate.name} on A_DOUT[{args.bit}] of {macro.name} ({net.strip()})")


# ----------------------------------------------------------------------------
# Clock gates' test enable taken from test_mode
# ----------------------------------------------------------------------------

def gates_test_mode(args):
    module = netlist.read(args.netlist)[args.top]
    gates = [instance for instance in module.instances if re.fullmatch(r"sg13g2_slgcp_\d+", instance.cell)]
    if not gates:
        raise SystemExit(f"plant: {args.top} has no clock gates")
    if module.ports.get("test_mode") != "input":
        raise SystemExit(f"plant: {args.top} has no input test_mode")
    text = Path(args.netlist).read_text()
    for gate in gates:
        text = reconnect(text, gate.name, "SCE", "test_mode")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: SCE of {len(gates)} clock gates on test_mode")


# ----------------------------------------------------------------------------
# Two wide TopMetal2 lines side by side
# ----------------------------------------------------------------------------

def tm2_pair(args):
    width, length, space = 8.0, 60.0, args.space
    lower = (20.0, 20.0, 20.0 + length, 20.0 + width)
    upper = (20.0, lower[3] + space, 20.0 + length, lower[3] + space + width)
    if args.gds:
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("tm2_pair")
        layer = layout.layer(134, 0)
        for box in (lower, upper):
            cell.shapes(layer).insert(db.DBox(*box))
        layout.write(args.out)
    else:
        def wire(box):
            middle = round((box[1] + box[3]) / 2 * 1000)
            return (f"TopMetal2 {round(width * 1000)} + SHAPE STRIPE "
                    f"( {round(box[0] * 1000)} {middle} ) ( {round(box[2] * 1000)} {middle} )")
        lines = [
            "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tm2_pair ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 120000 120000 ) ;",
            "SPECIALNETS 2 ;",
            "    - VDD ( * VDD ) + USE POWER",
            "      + ROUTED " + wire(lower) + " ;",
            "    - VSS ( * VSS ) + USE GROUND",
            "      + ROUTED " + wire(upper) + " ;",
            "END SPECIALNETS", "END DESIGN", "",
        ]
        Path(args.out).write_text("\n".join(lines))
    print(f"plant: {args.out}: two {width:g} um TopMetal2 lines, {space:g} um apart over {length:g} um")


# ----------------------------------------------------------------------------
# Tighter clock in a copy of the constraints
# ----------------------------------------------------------------------------

def clock_period(args):
    text = Path(args.sdc).read_text()
    pattern = re.compile(r"^(create_clock -name " + re.escape(args.clock) + r" +-period )([\d.]+)", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"plant: no create_clock of {args.clock} in {args.sdc}")
    period = float(match.group(2)) - args.less
    text = text[:match.start(2)] + f"{period:g}" + text[match.end(2):]
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: {args.clock} at {period:g} ns instead of {match.group(2)} ns")


# ----------------------------------------------------------------------------
# Hand-off constraints with one port delay later or sign-off's Tcl sourced
# ----------------------------------------------------------------------------

def input_delay(args):
    text = Path(args.sdc).read_text()
    pattern = re.compile(r"^(set_input_delay )([\d.]+)( .*-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"plant: no late input delay of {args.port} in {args.sdc}")
    delay = float(match.group(2)) + args.more
    text = text[:match.start(2)] + f"{delay:.6f}" + text[match.end(2):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"plant: {args.out}: late input delay of {args.port} {delay:g} ns instead of {match.group(2)} ns")


def source_line(args):
    lines = Path(args.sdc).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.startswith("current_design "):
            break
    else:
        raise SystemExit(f"plant: no current_design in {args.sdc}")
    lines.insert(index + 1, f"source {SIGNOFF_SDC_TCL}\n")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    print(f"plant: {args.out}: source {SIGNOFF_SDC_TCL} after line {index + 1}")


# ----------------------------------------------------------------------------
# Deeper drop at one partition in a copy of the top's IR results
# ----------------------------------------------------------------------------

def ir_drop(args):
    source, target = Path(args.source), Path(args.out)
    (target / "ir").mkdir(parents=True, exist_ok=True)
    if (source / "report.json").is_file():
        (target / "report.json").write_text((source / "report.json").read_text())
    for path in (source / "ir").glob("*.log"):
        (target / "ir" / path.name).write_text(path.read_text())
    for path in (source / "ir").glob("*.voltage.csv"):
        lines = path.read_text().splitlines(keepends=True)
        if path.name == f"{args.rail}.voltage.csv":
            for index, line in enumerate(lines):
                fields = line.rstrip("\n").split(",")
                if fields[0] == args.instance:
                    fields[-1] = f"{float(fields[-1]) - args.millivolts / 1000:.6f}"
                    lines[index] = ",".join(fields) + "\n"
                    break
            else:
                raise SystemExit(f"plant: no row of {args.instance} in {path}")
        (target / "ir" / path.name).write_text("".join(lines))
    print(f"plant: {target}: {args.rail} at {args.instance} {args.millivolts:g} mV lower")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("reset-netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=reset_netlist)

    command = commands.add_parser("reset-rtl")
    command.add_argument("--rtl", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=reset_rtl)

    command = commands.add_parser("scan-cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_cut)

    command = commands.add_parser("condition-macro")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--bit", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=condition_macro)

    command = commands.add_parser("gates-test-mode")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gates_test_mode)

    command = commands.add_parser("tm2-pair")
    command.add_argument("--space", type=float, required=True)
    command.add_argument("--gds", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(run=tm2_pair)

    command = commands.add_parser("clock-period")
    command.add_argument("--sdc", required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--less", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=clock_period)

    command = commands.add_parser("input-delay")
    command.add_argument("--sdc", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--more", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=input_delay)

    command = commands.add_parser("source-line")
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=source_line)

    command = commands.add_parser("ir-drop")
    command.add_argument("--source", required=True)
    command.add_argument("--rail", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--millivolts", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=ir_drop)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
