#!/usr/bin/env python3
"""Power of the partition, the top's own logic and the whole block, from the
sign-off runs' power/instances.tsv, twice: as sign-off counts it, and at the
specification's SRAM powers alone.

Sign-off's power analysis adds each SRAM's specified power ([power.macro_mw]
of the level's limits) to the power that the SRAM's Liberty view gives. The
figure at the specified powers takes each SRAM's Liberty power out again. At
the top, each partition counts with the power of the partition's own run.

The script checks that the table adds up to the run's power figure (table sum
plus the specified SRAM powers, plus at the top each partition's run figure),
and fails on a missing or unparsed table, a row that it cannot read, a cell
that is neither a standard cell, a specified SRAM nor the partition, or a
figure that does not add up.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PARTITION = "vca_stripe"
# sums of a hundred thousand rows against a figure printed by sign-off
TOLERANCE_MW = 0.01


class Unreadable(Exception):
    pass


def macro_powers(limits_path):
    """{SRAM cell: specified mW} from a level's limits."""
    if not limits_path.exists():
        raise Unreadable(f"{limits_path} does not exist")
    with limits_path.open("rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        raise Unreadable(f"{limits_path} has no [power.macro_mw]")
    return {cell: float(mw) for cell, mw in table.items()}


def run_power_mw(run_dir):
    """The power figure of a sign-off run's report."""
    report_path = run_dir / "report.json"
    if not report_path.exists():
        raise Unreadable(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Unreadable(f"{report_path} has no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"{report_path}: the power check is {power.get('status')}")
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise Unreadable(f"{report_path} has no power_mw figure")
    return float(figure)


def read_table(run_dir, srams, partition_ok):
    """Sums in mW: all rows, standard cells, each SRAM cell, partition rows."""
    path = run_dir / "power" / "instances.tsv"
    if not path.exists():
        raise Unreadable(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: the header is not {' '.join(HEADER)}")
    sums = {"all": 0.0, "cells": 0.0, "partitions": 0.0}
    sram_mw = {cell: 0.0 for cell in srams}
    sram_count = {cell: 0 for cell in srams}
    partitions = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            values = [float(text) for text in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: a power that is not a number: {line!r}") from None
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise Unreadable(f"{path}:{number}: a power that is negative or not finite: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            raise Unreadable(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        cell = fields[1]
        total_mw = values[3] * 1e3
        sums["all"] += total_mw
        if cell in srams:
            sram_mw[cell] += total_mw
            sram_count[cell] += 1
        elif partition_ok and cell == PARTITION:
            sums["partitions"] += total_mw
            partitions += 1
        elif STANDARD_CELL.match(cell):
            sums["cells"] += total_mw
        else:
            raise Unreadable(f"{path}:{number}: cell {cell} is neither a standard cell nor a specified SRAM")
    if len(lines) < 2:
        raise Unreadable(f"{path} has no rows")
    return sums, sram_mw, sram_count, partitions


def level_figures(name, run_dir, srams, partition_mw=None):
    sums, sram_mw, sram_count, partitions = read_table(run_dir, srams, partition_mw is not None)
    specified = sum(srams[cell] * sram_count[cell] for cell in srams)
    views = sum(sram_mw.values())
    reported = run_power_mw(run_dir)
    expected = sums["all"] + specified + partitions * (partition_mw or 0.0)
    if abs(expected - reported) > TOLERANCE_MW:
        raise Unreadable(
            f"{name}: the table ({sums['all']:.3f} mW) plus the specified SRAM powers ({specified:.3f} mW)"
            + (f" plus {partitions} partitions at {partition_mw:.3f} mW" if partition_mw is not None else "")
            + f" is {expected:.3f} mW, but the run reports {reported:.3f} mW")
    if partition_mw is not None and sums["partitions"] > TOLERANCE_MW:
        raise Unreadable(f"{name}: the partitions' rows carry {sums['partitions']:.3f} mW of their own")
    own = sums["all"] + specified
    return {
        "name": name,
        "run": str(run_dir),
        "reported": reported,
        "cells": sums["cells"],
        "views": views,
        "specified": specified,
        "own_signoff": own,
        "own_specified": own - views,
        "srams": {cell: (sram_count[cell], sram_mw[cell], srams[cell]) for cell in srams},
        "partitions": partitions,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--partition-run", type=Path, default=Path("build/signoff/vca_stripe"))
    parser.add_argument("--top-run", type=Path, default=Path("build/signoff/natron_vca"))
    parser.add_argument("--partition-limits", type=Path, default=Path("signoff/vca_stripe.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/natron_vca.limits.toml"))
    args = parser.parse_args()
    try:
        part = level_figures(PARTITION, args.partition_run, macro_powers(args.partition_limits))
        top = level_figures("natron_vca", args.top_run, macro_powers(args.top_limits), part["reported"])
    except (Unreadable, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power figures: FAIL: {error}")
        return 1
    if top["partitions"] < 1:
        print("power figures: FAIL: the top's table holds no partition")
        return 1
    count = top["partitions"]
    whole_signoff = top["reported"]
    whole_specified = top["own_specified"] + count * part["own_specified"]

    print(f"runs: {part['run']}, {top['run']}")
    print("SRAM cell             level        count  Liberty view mW  specified mW each")
    for level in (part, top):
        for cell, (number, view_mw, each) in level["srams"].items():
            print(f"{cell:<21} {level['name']:<12} {number:>5}  {view_mw:>15.3f}  {each:>17.3f}")
    print()
    print("mW                    standard cells  SRAM views  SRAM specified  sign-off  at specified SRAM powers")
    for label, level in (("vca_stripe", part), ("natron_vca own", top)):
        print(f"{label:<21} {level['cells']:>14.3f}  {level['views']:>10.3f}  {level['specified']:>14.3f}"
              f"  {level['own_signoff']:>8.3f}  {level['own_specified']:>24.3f}")
    print(f"{'whole block':<21} {'':>14}  {'':>10}  {'':>14}  {whole_signoff:>8.3f}  {whole_specified:>24.3f}")
    print(f"whole block: the top's own logic and SRAMs and {count} partitions")
    print("power figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
