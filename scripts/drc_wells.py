#!/usr/bin/env python3
# ============================================================================
# drc_wells.py       Kit well rules on the merged GDS, macros drawn in full
# ============================================================================
"""Runs the kit's KLayout deck, well tables only, on a GDS and fails on any
marker. With --bad it first writes a small GDS with two NWell regions 1 um
apart, which the deck must flag."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"


def write_bad_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wells_bad")
    nwell = layout.layer(31, 0)
    top.shapes(nwell).insert(db.Box(0, 0, 5000, 20000))
    top.shapes(nwell).insert(db.Box(6000, 0, 11000, 20000))
    layout.write(str(path))
    return "wells_bad"


def top_cell(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return layout.top_cell().name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds)
    if args.bad:
        gds = out / "wells_bad.gds"
        top = write_bad_gds(gds)
    else:
        if not gds.is_file():
            print(f"ERROR: no GDS at {gds}")
            return 2
        top = top_cell(gds)

    report = out / "wells.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK),
               "-rd", f"input={gds.resolve()}", "-rd", f"report={report.resolve()}",
               "-rd", f"topcell={top}", "-rd", "run_mode=deep", "-rd", "threads=1",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
               "-rd", "no_recommended=false", "-rd", "tables=nwell nbulay"]
    with open(out / "wells.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        print(f"ERROR: the deck did not finish (exit {status}), see {out / 'wells.log'}")
        return 2

    text = report.read_text()
    if "<report-database>" not in text:
        print(f"ERROR: {report} is not a marker database")
        return 2
    categories = re.findall(r"<item>.*?<category>([^<]*)</category>", text, re.S)
    counts = {}
    for category in categories:
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"marker {category.strip(chr(39))}: {count}")
    print(f"well rules on {gds}: {len(categories)} markers")
    return 1 if categories else 0


if __name__ == "__main__":
    sys.exit(main())
