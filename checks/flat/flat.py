#!/usr/bin/env python3
# ============================================================================
# flat.py : inputs, runs and verdict of the flat timing
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from pending import Pending  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"

# A stage's database and how its parasitics are found; final.odb is the
# detailed route with fill.
STAGES = {
    "final": "extract",
    "7_final": "extract",
    "6_detail": "extract",
    "5_route": "global_routing",
    "4_cts": "placement",
    "3_place": "placement",
}
ROUTED = ("final", "7_final", "6_detail")

# A file younger than this may still be written by the layout.
SETTLE_SECONDS = 10

# A session that runs longer has not finished.
SESSION_SECONDS = 1800

GROUPS = ("all", "sample", "dump")
MODE_GROUPS = {"capture": ("scan_enable",)}
ALL_GROUPS = GROUPS + ("scan_enable",)
JUDGED = {"slow": "max", "fast": "min"}
SIDE_NAMES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"flat: {message}")
    sys.exit(1)


def complete(layout_dir, stage):
    """A stage is complete once its DEF follows its database and the log
    records the DEF, and neither has changed for a few seconds."""
    database = layout_dir / f"{stage}.odb"
    definition = layout_dir / f"{stage}.def"
    if not database.is_file() or not definition.is_file():
        return False
    if definition.stat().st_mtime < database.stat().st_mtime:
        return False
    if time.time() - max(database.stat().st_mtime, definition.stat().st_mtime) < SETTLE_SECONDS:
        return False
    log = layout_dir / f"{stage}.log"
    if stage != "final" and log.is_file() and f"{stage}.def" not in log.read_text(errors="replace"):
        return False
    return True


def latest_stage(layout_dir, stages):
    found = [stage for stage in stages if complete(layout_dir, stage)]
    if not found:
        fail(f"no complete stage of {', '.join(stages)} under {layout_dir}")
    return max(found, key=lambda stage: (layout_dir / f"{stage}.odb").stat().st_mtime)


def digest(path):
    sums = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sums.update(block)
    return sums.hexdigest()


def snapshot(source, target, manifest):
    """Copy a file that the layout may rewrite, and refuse a copy taken while
    it changed."""
    before = source.stat()
    shutil.copyfile(source, target)
    after = source.stat()
    if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
        fail(f"{source} changed while it was copied, run again")
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(before.st_mtime))
    manifest.append(f"{target.name:24} {source}  {stamp}  md5 {digest(target)}")


def run_session(pnr, log, variables):
    environment = dict(os.environ, **variables)
    command = shlex.split(pnr) + ["-log", str(log), str(SCRIPT)]
    started = time.time()
    try:
        result = subprocess.run(command, env=environment, stdin=subprocess.DEVNULL,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"session did not finish in {SESSION_SECONDS} s, see {log}")
    seconds = time.time() - started
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-20:] if log.is_file() else []
        print("\n".join(tail))
        fail(f"session failed (exit {result.returncode}), see {log}")
    return seconds


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def prepare(args):
    out = Path(args.out)
    inputs = out / "inputs"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    manifest = []
    kit = {"TECH_LEF": args.tech_lef, "CELL_LEF": args.cell_lef,
           "RC_SETTINGS": args.rc_settings, "RC_RULES": args.rc_rules}
    for path in [args.tech_lef, args.cell_lef, args.rc_settings, args.rc_rules,
                 *args.macro_lefs, *args.libs_slow, *args.libs_fast]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Partition: its latest routed database, with the views written from it
    block_dir = Path(args.block_dir)
    views = Path(args.block_views)
    block_stage = latest_stage(block_dir, ("final",) if args.final else ROUTED + ("5_route",))
    block_source = block_dir / f"{block_stage}.odb"
    block_time = block_source.stat().st_mtime
    snapshot(block_source, inputs / "block.odb", manifest)
    abstract = views / f"{args.block}.lef"
    if not abstract.is_file():
        fail(f"{abstract} is missing")
    snapshot(abstract, inputs / f"{args.block}.lef", manifest)

    def fresh_view(name):
        view = views / name
        return view if view.is_file() and view.stat().st_mtime >= block_time else None

    notes = [f"partition {args.block}: {block_source}"]
    if fresh_view(f"{args.block}.v") and all(fresh_view(f"{args.block}_{corner}.spef") for corner in JUDGED):
        snapshot(views / f"{args.block}.v", inputs / "block.v", manifest)
        for corner in JUDGED:
            snapshot(views / f"{args.block}_{corner}.spef", inputs / f"block_{corner}.spef", manifest)
        notes.append(f"partition netlist and parasitics: the views in {views}")
    elif args.final:
        fail(f"the views in {views} are missing or older than {block_source}")
    else:
        parasitics = STAGES[block_stage]
        seconds = run_session(args.pnr, inputs / "block.log", {
            **kit, "FLAT_STEP": "level", "MACRO_LEFS": " ".join(args.macro_lefs),
            "LIBS": " ".join(args.libs_slow), "DATABASE": str(inputs / "block.odb"),
            "NETLIST": str(inputs / "block.v"), "SDC": args.block_sdc,
            "PARASITICS": parasitics, "SPEF": str(inputs / "block.spef")})
        for corner in JUDGED:
            shutil.copyfile(inputs / "block.spef", inputs / f"block_{corner}.spef")
        how = "extracted" if parasitics == "extract" else f"estimated ({parasitics})"
        notes.append(f"partition netlist written and parasitics {how} here, {seconds:.1f} s, "
                     f"one file for both corners (the kit has one set of rules)")
    if block_stage not in ROUTED:
        notes.append("partition is not detail-routed, its wires are estimated")

    # Top: its latest stage, parasitics as the stage allows
    top_dir = Path(args.top_dir)
    top_stage = latest_stage(top_dir, ("final",) if args.final else tuple(STAGES))
    top_source = top_dir / f"{top_stage}.odb"
    snapshot(top_source, inputs / "top.odb", manifest)
    parasitics = STAGES[top_stage]

    # The final layout is timed on the layout's own extraction of each
    # corner, which must be no older than its database.
    if args.final:
        for corner, spef in zip(JUDGED, (args.top_spef_slow, args.top_spef_fast)):
            spef = Path(spef or "")
            if not spef.is_file():
                fail(f"the top's {corner} parasitics {spef} are missing")
            if spef.stat().st_mtime < top_source.stat().st_mtime:
                fail(f"{spef} is older than {top_source}")
            snapshot(spef, inputs / f"top_{corner}.spef", manifest)
        parasitics = "none"
    seconds = run_session(args.pnr, inputs / "top.log", {
        **kit, "FLAT_STEP": "level",
        "MACRO_LEFS": " ".join(args.macro_lefs + [str(inputs / f"{args.block}.lef")]),
        "LIBS": " ".join(args.libs_slow), "DATABASE": str(inputs / "top.odb"),
        "NETLIST": str(inputs / "top.v"), "SDC": args.top_sdc,
        "PARASITICS": parasitics, "SPEF": str(inputs / "top.spef")})
    if parasitics == "none":
        notes.append(f"top {args.top}: {top_source}, netlist written here, {seconds:.1f} s")
        notes.append(f"top parasitics: {args.top_spef_slow} (slow), {args.top_spef_fast} (fast)")
    else:
        how = "extracted" if parasitics == "extract" else f"estimated ({parasitics})"
        notes.append(f"top {args.top}: {top_source}, netlist written and parasitics {how} here, {seconds:.1f} s")
    if parasitics not in ("extract", "none"):
        notes.append("the top is not routed, its wires are estimated")

    (inputs / "manifest.txt").write_text("\n".join(notes + [""] + manifest) + "\n")
    print("\n".join(f"flat: {note}" for note in notes))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def time_flat(args):
    out = Path(args.out)
    inputs = out / "inputs"
    top_spef = inputs / f"top_{args.corner}.spef"
    if not top_spef.is_file():
        top_spef = inputs / "top.spef"
    for path in (inputs / "top.v", inputs / "block.v", top_spef, inputs / f"block_{args.corner}.spef"):
        if not path.is_file():
            fail(f"{path} is missing, the inputs step did not finish")
    if not Path(args.sdc).is_file():
        fail(f"{args.sdc} is missing")
    run = f"{args.mode}_{args.corner}"
    reports = out / run
    if reports.exists():
        shutil.rmtree(reports)
    libs = args.libs_slow if args.corner == "slow" else args.libs_fast
    seconds = run_session(args.pnr, out / f"{run}.log", {
        "FLAT_STEP": "timing", "MODE": args.mode, "TECH_LEF": args.tech_lef,
        "CELL_LEF": args.cell_lef, "MACRO_LEFS": " ".join(args.macro_lefs), "LIBS": " ".join(libs),
        "NETLISTS": f"{inputs / 'block.v'} {inputs / 'top.v'}", "TOP": args.top,
        "INSTANCES": " ".join(args.instances), "TOP_SPEF": str(top_spef),
        "BLOCK_SPEF": str(inputs / f"block_{args.corner}.spef"), "SDC": args.sdc,
        "REPORTS": str(reports)})
    (reports / "seconds.txt").write_text(f"{seconds:.1f}\n")
    print(f"flat: {args.mode} {args.corner} timed in {seconds:.1f} s ({out / run}.log)")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_summary(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in SIDE_NAMES or fields[1] not in ALL_GROUPS:
            fail(f"{path}:{number}: unreadable line '{line}'")
        side, group, slack, start, end = fields
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                fail(f"{path}:{number}: unreadable slack '{slack}'")
        rows[(side, group)] = (slack, start, end)
    missing = [f"{side} {group}" for side in SIDE_NAMES for group in GROUPS if (side, group) not in rows]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return rows


def unannotated(path, run):
    """Cell pins that drive a net without parasitics. A port without them
    has no wire, such as an input that nothing reads, and an output left
    open drives nothing."""
    if not path.is_file():
        fail(f"{path} is missing, the run did not finish")
    text = path.read_text()
    if not re.search(r"^Found \d+ unannotated drivers", text, re.MULTILINE):
        fail(f"{path}: no count of unannotated drivers")
    pins = [line.strip() for line in text.splitlines() if line.startswith(" ") and "/" in line]
    open_list = path.parent / "open_outputs.txt"
    if not open_list.is_file():
        fail(f"{open_list} is missing, the run did not finish")
    open_outputs = set(open_list.read_text().split())
    pins = [pin for pin in pins if pin not in open_outputs]
    if pins:
        return [f"{run}: {len(pins)} cell pins drive nets without parasitics, first {pins[0]}"]
    return []


def judge(args):
    out = Path(args.out)
    lines = ["Mode    Corner  Check  Group        Slack ns  Start point -> end point"]
    failures = []
    worst = []
    for mode in args.modes:
        for corner in JUDGED:
            summary = out / f"{mode}_{corner}" / "summary.txt"
            if not summary.is_file():
                fail(f"{summary} is missing, the run did not finish")
            rows = read_summary(summary)
            if args.final:
                failures += unannotated(out / f"{mode}_{corner}" / "annotation.rpt", f"{mode} {corner}")
            for side in ("max", "min"):
                judged = args.final or JUDGED[corner] == side
                worst.append((mode, corner, side, rows[(side, "all")]))
                for group in GROUPS + MODE_GROUPS.get(mode, ()):
                    if (side, group) not in rows:
                        fail(f"{summary}: no line for {side} {group}")
                    slack, start, end = rows[(side, group)]
                    text = "no path" if slack == "none" else f"{slack:8.3f}"
                    mark = "" if judged else "  (not judged)"
                    lines.append(f"{mode:7} {corner:7} {SIDE_NAMES[side]:6} {group:11} {text:>9}  "
                                 f"{start} -> {end}{mark}")
                    if not judged:
                        continue
                    # Every group has paths in functional mode. Shift mode
                    # disables the data pins of the scan flops, which can
                    # leave a group empty.
                    if slack == "none":
                        if mode == "func":
                            failures.append(f"{mode} {corner} {SIDE_NAMES[side]} {group}: no path")
                    elif slack < 0 and not args.final:
                        failures.append(f"{mode} {corner} {SIDE_NAMES[side]} {group}: {slack:.3f} ns")
    table = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(table)
    if not args.final:
        print(table, end="")
        if failures:
            fail("negative or missing slack: " + "; ".join(failures))
        print("flat: every judged slack is met")
        return

    # Final layouts: one line per mode, corner and check, each negative
    # slack excused only by its own row of the pending list.
    print(f"flat: groups in {out / 'summary.txt'}")
    pending = Pending(args.pending, "flat_")
    judged = set()
    print(f"{'mode':<8}{'corner':<8}{'check':<7}{'slack ns':>9}  {'verdict':<9}endpoint")
    for mode, corner, side, (slack, start, end) in worst:
        key = f"flat_{mode}_{corner}_{SIDE_NAMES[side]}"
        judged.add(key)
        if slack == "none":
            verdict, text, end = ("FAIL", "no path", "-") if mode == "func" else ("pass", "no path", "-")
        else:
            text = f"{slack:.3f}"
            verdict = "pass"
            if slack < 0:
                verdict = "pending" if pending.excuse(key) is not None else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{key} {text}")
        print(f"{mode:<8}{corner:<8}{SIDE_NAMES[side]:<7}{text:>9}  {verdict:<9}{end}")
    for key in pending.used:
        print(f"pending {key}: {pending.rows[key]}")
    for key in pending.unused(judged):
        failures.append(f"pending row {key} excuses nothing and must be removed")
    for key in pending.unknown(judged):
        failures.append(f"pending row {key} names no mode, corner and check")
    if failures:
        fail("FAIL: " + "; ".join(failures))
    print("flat: PASS" + (f", {len(pending.used)} pending" if pending.used else ""))


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top")
    parser.add_argument("step", choices=("inputs", "time", "judge"))
    parser.add_argument("--pnr", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="lokrum_ssc")
    parser.add_argument("--block", default="ssc_chan")
    parser.add_argument("--top-dir")
    parser.add_argument("--block-dir")
    parser.add_argument("--block-views")
    parser.add_argument("--instances", nargs="+", default=[f"u_chan{index}" for index in range(4)])
    parser.add_argument("--tech-lef")
    parser.add_argument("--cell-lef")
    parser.add_argument("--macro-lefs", nargs="+", default=[])
    parser.add_argument("--libs-slow", nargs="+", default=[])
    parser.add_argument("--libs-fast", nargs="+", default=[])
    parser.add_argument("--rc-settings")
    parser.add_argument("--rc-rules")
    parser.add_argument("--top-sdc")
    parser.add_argument("--block-sdc")
    parser.add_argument("--sdc")
    parser.add_argument("--mode", choices=("func", "shift", "capture"))
    parser.add_argument("--corner", choices=tuple(JUDGED))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--final", action="store_true",
                        help="final layouts only, every side judged at both corners")
    parser.add_argument("--top-spef-slow")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--pending")
    args = parser.parse_args()
    if args.step in ("inputs", "time") and not args.pnr:
        fail("--pnr is needed")
    {"inputs": prepare, "time": time_flat, "judge": judge}[args.step](args)


if __name__ == "__main__":
    main()
