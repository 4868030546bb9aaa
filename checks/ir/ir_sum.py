#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static drop of both levels added per rail
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from pending import Pending  # noqa: E402


class Unread(Exception):
    pass


def supply_volts(log):
    """The rail's nominal voltage as the IR run of sign-off recorded it."""
    if not log.is_file():
        raise Unread(f"{log} is missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(errors="replace"), re.MULTILINE)
    if not match:
        raise Unread(f"{log}: no supply voltage")
    return float(match.group(1))


def level_drop(run, rail):
    """Worst drop in mV of one level's own IR run, from sign-off's report."""
    report = run / "report.json"
    if not report.is_file():
        raise Unread(f"{report} is missing")
    checks = json.loads(report.read_text()).get("checks", {})
    if "ir" not in checks:
        raise Unread(f"{report}: the ir check did not run")
    for item in checks["ir"].get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.search(r"([\d.]+) mV", item.get("text", ""))
            if not match:
                raise Unread(f"{report}: no drop in mV in '{item.get('text')}'")
            return float(match.group(1))
    raise Unread(f"{report}: no item drop/{rail}")


def instance_drops(run, rail, nominal, instances):
    """{instance: worst drop in mV} over the rail's pins of each instance in
    the top's voltage file."""
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unread(f"{path} is missing")
    drops = {}
    with path.open(newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise Unread(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if row[0] not in instances:
                continue
            try:
                drop = abs(float(row[-1]) - nominal) * 1000
            except (ValueError, IndexError):
                raise Unread(f"{path}:{number}: unreadable line {row}")
            drops[row[0]] = max(drops.get(row[0], 0.0), drop)
    missing = [name for name in instances if name not in drops]
    if missing:
        raise Unread(f"{path}: no pin of {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds the top's drop at each partition to the partition's own.")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--block-run", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-rail", default="VDD")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()

    top, block = Path(args.top_run), Path(args.block_run)
    pending = Pending(args.pending, "ir_sum_")
    failures = []
    try:
        supply = supply_volts(top / "ir" / f"{args.power_rail}.log")
        block_supply = supply_volts(block / "ir" / f"{args.power_rail}.log")
        if abs(supply - block_supply) > 1e-6:
            raise Unread(f"the levels ran at {supply} V and {block_supply} V")
        limit = supply * 1000 * args.limit_pct / 100
        figures = {}
        for rail in args.rails:
            nominal = supply_volts(top / "ir" / f"{rail}.log")
            figures[rail] = (instance_drops(top, rail, nominal, args.instances), level_drop(block, rail))
    except Unread as error:
        print(f"ir sum: FAIL, {error}")
        return 1

    print(f"ir sum: supply {supply:g} V, limit {args.limit_pct:g} % = {limit:.3f} mV per rail")
    print(f"{'rail':<6}{'instance':<10}{'top mV':>9}{'own mV':>9}{'sum mV':>9}{'limit mV':>10}  verdict")
    judged = set()
    for rail, (drops, own) in figures.items():
        key = f"ir_sum_{rail}"
        judged.add(key)
        for instance in args.instances:
            total = drops[instance] + own
            verdict = "pass"
            if total > limit:
                verdict = "pending" if pending.excuse(key) is not None else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{rail} at {instance}: {total:.3f} mV")
            print(f"{rail:<6}{instance:<10}{drops[instance]:>9.3f}{own:>9.3f}{total:>9.3f}{limit:>10.3f}  {verdict}")

    for key in sorted(pending.used):
        print(f"pending {key}: {pending.rows[key]}")
    for key in pending.unused(judged):
        failures.append(f"pending row {key} excuses nothing and must be removed")
    for key in pending.unknown(judged):
        failures.append(f"pending row {key} names no rail")
    if failures:
        print("ir sum: FAIL, " + "; ".join(failures))
        return 1
    print("ir sum: PASS" + (f", {len(pending.used)} pending" if pending.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
