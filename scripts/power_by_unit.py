#!/usr/bin/env python3
"""Sign-off power of two runs, by class and by design unit.

Reads the report.json and power/instances.tsv of two sign-off output folders
and prints two reST tables: the power classes as the sign-off command
reports them, and the power of each design unit split into registers,
clock gates, macros and other cells, with the change. Units of a channel
are split one level further (u_chan_a.u_filter). Cells at the top level,
which hold the clock trees, port buffers and repair buffers, count as "top
level". Figures are in mW.

    power_by_unit.py BEFORE_DIR AFTER_DIR [--rows N]

Exits with an error when a folder lacks either file, a figure is missing
from the report, or a line of the table cannot be read.
"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

CLASSES = ["power_mw", "sequential_power_mw", "clock_power_mw", "macro_power_mw",
           "combinational_power_mw", "leakage_power_mw"]
REGISTER = re.compile(r"^sg13g2_(s?dfr|sdf|dfr|dll|dlh)")
GATE = re.compile(r"^sg13g2_s?lgcp")


def fail(message):
    print(f"power_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(inst):
    parts = inst.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0].startswith("u_chan_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def kind_of(cell):
    if cell.startswith("RM_"):
        return "macros"
    if GATE.match(cell):
        return "gates"
    if REGISTER.match(cell):
        return "registers"
    return "other"


def read_run(folder):
    folder = pathlib.Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"{path} not found")
    figures = json.loads(report.read_text()).get("figures", {})
    for name in CLASSES:
        if name not in figures:
            fail(f"{report}: no figure {name}")
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{table}: line {reader.line_num} cannot be read")
            unit = unit_of(row["instance"])
            kind = kind_of(row["cell"])
            units[unit][kind] += watts * 1e3
            counts[unit][kind] += 1
    return figures, units, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=40)
    args = parser.parse_args()

    before, before_units, before_counts = read_run(args.before)
    after, after_units, after_counts = read_run(args.after)

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Class\n     - Before (mW)\n     - After (mW)\n     - Change (mW)")
    for name in CLASSES:
        label = name.replace("_power_mw", "").replace("_mw", "")
        old, new = before[name], after[name]
        print(f"   * - {label}\n     - {old:.3f}\n     - {new:.3f}\n     - {new - old:+.3f}")
    print()

    names = set(before_units) | set(after_units)
    total = {unit: sum(after_units[unit].values()) for unit in names}
    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Unit\n     - Registers before (count)\n     - Registers after (count)"
          "\n     - Gates after\n     - Macros after\n     - Other after\n     - Total before\n"
          "     - Total after\n     - Change")
    for unit in sorted(names, key=lambda name: -total[name])[:args.rows]:
        old = before_units[unit]
        new = after_units[unit]
        print(f"   * - ``{unit}``")
        print(f"     - {old['registers']:.3f} ({before_counts[unit]['registers']})")
        print(f"     - {new['registers']:.3f} ({after_counts[unit]['registers']})")
        print(f"     - {new['gates']:.3f}")
        print(f"     - {new['macros']:.3f}")
        print(f"     - {new['other']:.3f}")
        print(f"     - {sum(old.values()):.3f}")
        print(f"     - {sum(new.values()):.3f}")
        print(f"     - {sum(new.values()) - sum(old.values()):+.3f}")


if __name__ == "__main__":
    main()
