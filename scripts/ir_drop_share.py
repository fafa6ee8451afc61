#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, against the 3% limit."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("vca_stripe", "natron_vca")


def drops(level, report_path):
    """{rail: percent} from the ir check of one level's sign-off report."""
    if not report_path.exists():
        raise ValueError(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    if report.get("early"):
        raise ValueError(f"{report_path} is an early run, which has no IR drop")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{report_path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    # The run must be of the database that the build holds now
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if len(databases) != 1:
        raise ValueError(f"{report_path} names {len(databases)} databases among its inputs")
    odb_path = Path(databases[0])
    if not odb_path.exists():
        raise ValueError(f"{odb_path}, which {report_path} was run on, does not exist")
    if hashlib.sha256(odb_path.read_bytes()).hexdigest() != report["inputs"][databases[0]]:
        raise ValueError(f"{report_path} was run on an earlier {odb_path}")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{level}: {name} has no figure ({item.get('text', '')!r})")
        found[rail] = float(match[1])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{level}: no drop for {', '.join(missing)} in {report_path} (ir check {ir.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stripe", type=Path, default=Path("build/signoff/vca_stripe/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/natron_vca/report.json"))
    args = parser.parse_args()

    figures = {}
    for level, path in zip(LEVELS, (args.stripe, args.top)):
        try:
            figures[level] = drops(level, path)
        except (ValueError, OSError, json.JSONDecodeError) as error:
            print(f"FAIL  {error}")
            print("IR drop share: not run")
            return 1

    failed = False
    print(f"{'rail':<6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        total = figures["vca_stripe"][rail] + figures["natron_vca"][rail]
        verdict = "ok" if total <= LIMIT_PCT else "MISS"
        failed |= verdict != "ok"
        print(f"{rail:<6} {figures['vca_stripe'][rail]:>12.3f} {figures['natron_vca'][rail]:>8.3f} {total:>8.3f} {LIMIT_PCT:>8.1f}  {verdict}")
    print("IR drop share: " + ("over the limit" if failed else "within the limit"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
