#!/usr/bin/env python3
# ============================================================================
# flow_stages.py : results of the last layout stage of each level
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import read as own_rows  # noqa: E402

STAGE_NAMES = ["floorplan", "pdn", "place", "cts", "route", "detail", "final"]

# Item, first stage judged, what fails it
ITEMS = [
    ("setup",     "place",     "negative worst setup slack in the stage report"),
    ("hold",      "place",     "negative worst hold slack in the stage report"),
    ("overflow",  "route",     "gcell edges over capacity after the global route"),
    ("drc",       "detail",    "router DRC markers in N_detail.drc.rpt or in its log"),
    ("antenna",   "route",     "antenna violations of the last routing stage"),
    ("placement", "place",     "unplaced instances, or faults of check_placement"),
    ("macros",    "floorplan", "macros unplaced, not fixed, off the die, overlapping, turned against their symmetry or off grid"),
    ("supply",    "place",     "supply pins on no net, or supply shapes apart from the grid"),
    ("unrouted",  "route",     "nets of two or more pins without a global or detailed route"),
]
ITEM_NAMES = [item for item, _, _ in ITEMS]

PROBE = r"""
foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
}
if {[string match *.odb $::env(PROBE_DB)]} {
    read_db $::env(PROBE_DB)
} else {
    read_def $::env(PROBE_DB)
}
set block [ord::get_db_block]
set reports $::env(PROBE_REPORTS)

# Instances and supply pins
set unplaced 0
set unconnected 0
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        if {$unplaced <= 10} { puts "probe-detail unplaced [$inst getName]" }
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "probe-detail supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "probe instances [llength [$block getInsts]]"
puts "probe unplaced $unplaced"
puts "probe supply_unconnected $unconnected"

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "off the die"
    }
    # Turned orientations are legal only where the LEF gives R90 symmetry
    set legal {R0 R180 MX MY}
    if {[[$inst getMaster] getSymmetryR90]} {
        lappend legal R90 R270 MXR90 MYR90
    }
    if {[$inst getOrient] ni $legal} {
        lappend faults "orientation [$inst getOrient]"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set area [$other getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        incr illegal
        puts "probe-detail macro [$inst getName]: [join $faults {, }]"
    }
}
puts "probe macros [llength $macros]"
puts "probe macros_illegal $illegal"

# Nets that need a route
set needed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr needed
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "probe nets_to_route $needed"
puts "probe nets_without_wires $unrouted"

# Placement and supply grid, each from its own command
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    puts "probe-detail check_placement: $message"
    puts "probe check_placement fail"
} else {
    puts "probe check_placement pass"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
        puts "probe-detail check_power_grid $net: $message"
        puts "probe grid_$net fail"
    } else {
        puts "probe grid_$net pass"
    }
}
puts "probe done"
"""


class Unread(Exception):
    pass


# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

def stages_of(folder):
    stages = {}
    for path in folder.iterdir():
        match = re.fullmatch(r"([1-9])_([a-z]+)\.(log|def|odb|rpt|sums)", path.name)
        if match:
            stages.setdefault(int(match.group(1)), match.group(2))
    return [f"{number}_{stages[number]}" for number in sorted(stages)]


def stage_index(stage):
    name = stage.split("_", 1)[1]
    if name not in STAGE_NAMES:
        raise Unread(f"stage {stage} is not a stage of the flow")
    return STAGE_NAMES.index(name)


def snapshot(folder):
    return {path.name: (path.stat().st_size, path.stat().st_mtime_ns)
            for path in folder.iterdir() if re.match(r"[1-9]_", path.name)}


def complete(folder, stages):
    """Whether the last stage failed, once every stage has been written in order."""
    previous = None
    for stage in stages:
        log = folder / f"{stage}.log"
        files = [log, folder / f"{stage}.def"]
        if stage_index(stage) >= STAGE_NAMES.index("place"):
            files.append(folder / f"{stage}.rpt")
        for path in files:
            if not path.exists():
                raise Unread(f"{path} is missing")

        # A stage that is running, or that stopped before it saved, has files
        # older than its sums. A stage older than the one before it is being
        # run again from an earlier stage.
        sums = folder / f"{stage}.sums"
        start = sums.stat().st_mtime_ns if sums.exists() else 0
        if previous is not None:
            start = max(start, previous.stat().st_mtime_ns)
        for path in files:
            if path.stat().st_mtime_ns < start:
                raise Unread(f"{path} is older than the inputs of {stage}: the flow is running or stopped early")
        previous = folder / f"{stage}.def"

    last = stages[-1]
    failed = re.search(r"^Error: ", (folder / f"{last}.log").read_text(errors="replace"), re.MULTILINE)
    if not (folder / f"{last}.odb").exists() and not failed:
        raise Unread(f"{last} has neither a database nor an error in its log")
    return bool(failed)


def figure(pattern, text, source, last=True):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise Unread(f"no match for '{pattern}' in {source}")
    return found[-1] if last else found[0]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def slack(folder, stage, item, kind):
    path = folder / f"{stage}.rpt"
    text = path.read_text(errors="replace")
    value = float(figure(rf"^worst slack {kind} (-?\d+\.\d+|-?inf|INF)\s*$", text, path.name, last=False))
    return {item: (value < 0, f"{value:+.3f} ns", path.name)}


def overflow(folder, stage):
    path = folder / f"{stage}.log"
    text = path.read_text(errors="replace")
    start = text.rfind("GRT-0096")
    if start < 0:
        raise Unread(f"no final congestion report (GRT-0096) in {path.name}")
    total = figure(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                   text[start:], path.name, last=False)
    tracks = int(total[2])

    # A stage that routes twice is judged by its last route alone
    previous = text.rfind("GRT-0096", 0, start)
    last_route = text[previous + 1 if previous >= 0 else 0:start]
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", last_route)
    if tracks and not edges:
        raise Unread(f"{path.name} gives {tracks} tracks of overflow but no count of edges (GRT-9010)")
    edge_count = int(edges[-1][0]) if edges else 0
    if edges and int(edges[-1][1]) != tracks:
        raise Unread(f"{path.name} gives {edges[-1][1]} and {tracks} tracks of overflow")
    congestion = folder / f"{stage}.congestion.rpt"
    markers = 0
    if congestion.exists():
        markers = len(re.findall(r"^violation type:", congestion.read_text(errors="replace"), re.MULTILINE))
    failed = tracks > 0 or edge_count > 0 or markers > 0
    return {"overflow": (failed, f"{edge_count} edges, {tracks} tracks, {markers} markers", path.name)}


def drc(folder, stage):
    report = folder / f"{stage}.drc.rpt"
    log = folder / f"{stage}.log"
    if not report.exists():
        raise Unread(f"{report} is missing")
    text = report.read_text(errors="replace")
    markers = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if text.strip() and not markers:
        raise Unread(f"{report.name} is not empty but holds no marker that can be read")
    count = int(figure(r"Number of violations = (\d+)", log.read_text(errors="replace"), log.name))
    return {"drc": (markers > 0 or count > 0, f"{markers} markers, {count} in the log", report.name)}


def antenna(folder, stage):
    report = folder / f"{stage}.antenna.rpt"
    log = folder / f"{stage}.log"
    if not report.exists():
        raise Unread(f"{report} is missing")
    text = log.read_text(errors="replace")
    nets = int(figure(r"ANT-0002\] Found (\d+) net violations", text, log.name))
    pins = int(figure(r"ANT-0001\] Found (\d+) pin violations", text, log.name))
    size = report.stat().st_size
    failed = nets > 0 or pins > 0 or size > 0
    return {"antenna": (failed, f"{nets} nets, {pins} pins, report {size} bytes", report.name)}


def probe(folder, stage, level, lefs, pnr, work, routed_stage):
    """Placement, macros, supply pins and routes, read in a session of the layout tool."""
    database = folder / f"{stage}.odb"
    if not database.exists():
        database = folder / f"{stage}.def"
    out = work / level
    out.mkdir(parents=True, exist_ok=True)
    script = out / "probe.tcl"
    script.write_text(PROBE)
    environment = dict(os.environ, PROBE_LEFS=" ".join(lefs), PROBE_DB=str(database), PROBE_REPORTS=str(out))
    command = shlex.split(pnr) + ["-log", str(out / "probe.log"), str(script)]
    try:
        run = subprocess.run(command, env=environment, stdin=subprocess.DEVNULL, capture_output=True,
                             text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Unread(f"the layout tool did not finish reading {database} in 900 s")
    values = dict(re.findall(r"^probe (\S+) (\S+)\s*$", run.stdout, re.MULTILINE))
    details = re.findall(r"^probe-detail (.*)$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not re.search(r"^probe done\s*$", run.stdout, re.MULTILINE):
        tail = "\n".join(run.stdout.splitlines()[-10:] + run.stderr.splitlines()[-10:])
        raise Unread(f"the layout tool failed on {database} (exit {run.returncode}), see {out}/probe.log\n{tail}")
    keys = ["instances", "unplaced", "supply_unconnected", "macros", "macros_illegal", "nets_to_route",
            "nets_without_wires", "check_placement", "grid_VDD", "grid_VSS"]
    missing = [key for key in keys if key not in values]
    if missing:
        raise Unread(f"the layout tool gave no {', '.join(missing)} for {database}, see {out}/probe.log")
    number = lambda key: int(values[key])
    source = database.name
    result = {
        "placement": (number("unplaced") > 0 or values["check_placement"] != "pass",
                      f"{number('unplaced')} unplaced of {number('instances')}, "
                      f"check_placement {values['check_placement']}", source),
        "macros": (number("macros_illegal") > 0,
                   f"{number('macros_illegal')} illegal of {number('macros')}", source),
        "supply": (number("supply_unconnected") > 0 or values["grid_VDD"] != "pass" or values["grid_VSS"] != "pass",
                   f"{number('supply_unconnected')} pins on no net, grid VDD {values['grid_VDD']}, "
                   f"VSS {values['grid_VSS']}", source),
    }
    if stage_index(stage) >= STAGE_NAMES.index("detail"):
        missing = number("nets_without_wires")
        result["unrouted"] = (missing > 0, f"{missing} of {number('nets_to_route')} nets without wires", source)
    elif routed_stage:
        # The global route keeps no wires in the database, so its own count of
        # routed nets is compared with the nets that need one.
        log = folder / f"{routed_stage}.log"
        routed = int(figure(r"GRT-0014\] Routed nets: (\d+)", log.read_text(errors="replace"), log.name))
        missing = number("nets_to_route") - routed
        result["unrouted"] = (missing != 0, f"{routed} of {number('nets_to_route')} nets routed globally",
                              f"{log.name}, {source}")
    return result, details


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def latest(folder, stages, last, suffix):
    """The latest stage up to the last one that wrote a file of this kind."""
    for stage in reversed(stages[:stages.index(last) + 1]):
        if (folder / f"{stage}{suffix}").exists():
            return stage
    return None


def judge_level(level, folder, lefs, pnr, work):
    stages = stages_of(folder)
    if not stages:
        raise Unread(f"no stage files under {folder}")
    last = stages[-1]
    failed = complete(folder, stages)
    before = snapshot(folder)
    index = stage_index(last)
    reached = lambda name: index >= STAGE_NAMES.index(name)

    figures = {}
    unread = {}

    def collect(items, step):
        try:
            figures.update(step())
        except Unread as error:
            for item in items:
                unread[item] = str(error)

    if reached("place"):
        collect(["setup"], lambda: slack(folder, last, "setup", "max"))
        collect(["hold"], lambda: slack(folder, last, "hold", "min"))
    route_stage = next((stage for stage in stages if stage.endswith("_route")), None)
    detail_stage = next((stage for stage in stages if stage.endswith("_detail")), None)
    if reached("route"):
        if route_stage is None:
            unread["overflow"] = "no global route stage"
        else:
            collect(["overflow"], lambda: overflow(folder, route_stage))
        antenna_stage = latest(folder, stages, last, ".antenna.rpt")
        if antenna_stage is None:
            unread["antenna"] = "no antenna report"
        else:
            collect(["antenna"], lambda: antenna(folder, antenna_stage))
    if reached("detail"):
        if detail_stage is None:
            unread["drc"] = "no detailed route stage"
        else:
            collect(["drc"], lambda: drc(folder, detail_stage))

    try:
        probed, details = probe(folder, last, level, lefs, pnr, work,
                                route_stage if reached("route") else None)
        figures.update(probed)
    except Unread as error:
        for item in ("placement", "macros", "supply", "unrouted"):
            unread[item] = str(error)

    if snapshot(folder) != before:
        raise Unread(f"the stage files under {folder} changed while they were read")

    rows = []
    for item, first, _ in ITEMS:
        if not reached(first):
            rows.append((item, None, "not judged before " + first, ""))
        elif item in unread:
            rows.append((item, "unread", unread[item], ""))
        elif item in figures:
            failed_item, text, source = figures[item]
            rows.append((item, failed_item, text, source))
        else:
            rows.append((item, "unread", "no figure", ""))
    return last, failed, rows, details


def check(args):
    levels = [level for level, _ in args.level]
    lefs = {}
    for level, lef in args.lef:
        lefs.setdefault(level, []).append(lef)
    pending = own_rows(args.pending)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    failures = 0
    used = set()
    print(f"{'level':<12}{'stage':<18}{'item':<11}{'verdict':<10}{'figure':<52}source")
    for level, folder in args.level:
        folder = Path(folder)
        try:
            last, stopped, rows, details = judge_level(level, folder, lefs.get(level, []), args.pnr, work)
        except Unread as error:
            print(f"{level:<12}{'-':<18}{'all':<11}{'FAIL':<10}{error}")
            failures += 1
            continue
        stage = last + (" (failed)" if stopped else "")
        for item, failed, text, source in rows:
            key = f"flow_{level}_{item}"
            if failed is None:
                verdict = "n/a"
            elif failed == "unread":
                # An unread figure is never excused by a pending row.
                verdict = "FAIL"
                text = "unread: " + text
                failures += 1
            elif failed and key in pending:
                verdict = "pending"
                used.add(key)
            elif failed:
                verdict = "FAIL"
                failures += 1
            else:
                verdict = "pass"
            print(f"{level:<12}{stage:<18}{item:<11}{verdict:<10}{text:<52}{source}")
        for line in details:
            print(f"{'':<12}{'':<18}{'':<11}{'':<10}{line}")

    # Own rows of the pending list
    for key, reason in pending.items():
        match = re.fullmatch(r"flow_(.+)_([a-z]+)", key)
        if not match or match.group(1) not in levels:
            continue
        if match.group(2) not in ITEM_NAMES:
            print(f"pending {key}: FAIL, no such item")
            failures += 1
        elif key not in used:
            print(f"pending {key}: FAIL, nothing fails under it, so the row must be removed")
            failures += 1
        else:
            print(f"pending {key}: {reason}")

    print()
    print("Own keys of signoff/pending are flow_LEVEL_ITEM, one an item:")
    for item, first, what in ITEMS:
        print(f"  {item:<11}from {first:<11}{what}")
    if failures:
        print(f"flow stages: FAIL ({failures})")
        return 1
    print("flow stages: PASS" + (f", {len(used)} items pending" if used else ""))
    return 0


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def replace_once(text, pattern, replacement, name):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"plant: no '{pattern}' in {name}")
    return text


def replace_last(text, pattern, replacement, name):
    matches = list(re.finditer(pattern, text, flags=re.MULTILINE))
    if not matches:
        raise SystemExit(f"plant: no '{pattern}' in {name}")
    last = matches[-1]
    return text[:last.start()] + last.expand(replacement) + text[last.end():]


def plant(args):
    source = Path(args.source)
    target = Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    stages = stages_of(source)
    last = stages[-1]
    if stage_index(last) < STAGE_NAMES.index("final"):
        raise SystemExit(f"plant: {source} has not reached its final stage")
    for stage in stages:
        for path in source.glob(f"{stage}.*"):
            if path.suffix in (".odb", ".spef"):
                continue
            shutil.copy2(path, target / path.name)

    # Negative slack
    report = target / f"{last}.rpt"
    text = report.read_text()
    text = replace_once(text, r"^worst slack max \S+$", "worst slack max -0.239", report.name)
    text = replace_once(text, r"^worst slack min \S+$", "worst slack min -1.242", report.name)
    report.write_text(text)

    # Router DRC marker, and the count in the log
    detail = next(stage for stage in stages if stage.endswith("_detail"))
    (target / f"{detail}.drc.rpt").write_text(
        "violation type: Metal2.Short\n"
        "\tsrcs: net:_00001_ net:_00002_\n"
        "\tbbox = ( 100.00, 100.00 ) - ( 100.48, 100.21 ) on Layer Metal2\n")
    log = target / f"{detail}.log"
    text = log.read_text()
    matches = list(re.finditer(r"Number of violations = \d+", text))
    last_count = matches[-1]
    log.write_text(text[:last_count.start()] + "Number of violations = 1" + text[last_count.end():])

    # Global route overflow
    route = next(stage for stage in stages if stage.endswith("_route"))
    log = target / f"{route}.log"
    text = log.read_text()
    text = replace_last(text, r"^(Total\s+\d+\s+\d+\s+[\d.]+%\s+)\d+ /\s+\d+ /\s+\d+$",
                        r"\g<1>1 /  1 /  12", log.name)
    text = replace_last(text, r"^(\[INFO GRT-0096\])",
                        "[INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 12 tracks; "
                        "all have free tracks.\n\\1", log.name)
    log.write_text(text)

    # Antenna violation after the detailed route
    log = target / f"{detail}.log"
    text = log.read_text()
    matches = list(re.finditer(r"ANT-0002\] Found \d+ net violations", text))
    text = text[:matches[-1].start()] + "ANT-0002] Found 1 net violations" + text[matches[-1].end():]
    log.write_text(text)
    (target / f"{detail}.antenna.rpt").write_text("Net: _00001_\n  Pin:   rebuffer2176/A (sg13g2_buf_1)\n")

    # Unplaced cell, macro on macro, a net without its wires, and the SRAM
    # array supply taken off VDD. The copy stands for a stage that failed,
    # whose database the flow removes, so the check reads its DEF.
    definition = target / f"{last}.def"
    text = definition.read_text()
    text = replace_once(text, r"^(    - \S+ sg13g2_(?:nand2|inv)_1 )\+ PLACED \( -?\d+ -?\d+ \) \S+ ;",
                        r"\1+ UNPLACED ;", definition.name)
    macros = list(re.finditer(r"^    - \S+ RM_IHPSG13_\S+ \+ FIXED \( (-?\d+ -?\d+) \) \S+ ;$", text, re.MULTILINE))
    if len(macros) < 2:
        raise SystemExit(f"plant: fewer than two SRAM macros in {definition.name}")
    second = macros[1]
    moved = second.group(0).replace(f"( {second.group(1)} )", f"( {macros[0].group(1)} )")
    text = text[:second.start()] + moved + text[second.end():]
    if " ( * VDDARRAY! )" not in text:
        raise SystemExit(f"plant: no VDDARRAY! connection in {definition.name}")
    text = text.replace(" ( * VDDARRAY! )", "", 1)
    route = text.index("\n      + ROUTED ", text.index("\nNETS "))
    end = text.index(" ;\n", route) + 3
    text = text[:route] + " ;\n" + text[end:]
    definition.write_text(text)
    with (target / f"{last}.log").open("a") as log:
        log.write("Error: planted faults\n")

    names = ["setup", "hold", "overflow", "drc", "antenna", "placement", "macros", "supply", "unrouted"]
    (target / "planted.txt").write_text("\n".join(names) + "\n")
    print(f"plant: {', '.join(names)} in {target} from {source} at {last}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judges the last layout stage of each level.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check")
    command.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"))
    command.add_argument("--lef", nargs=2, action="append", default=[], metavar=("NAME", "FILE"))
    command.add_argument("--pending", required=True)
    command.add_argument("--pnr", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("plant")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else plant(args)


if __name__ == "__main__":
    sys.exit(main())
