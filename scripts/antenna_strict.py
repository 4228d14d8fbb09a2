#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter variant of the kit's antenna deck.

The kit's antenna deck gives a net with a diode a relaxed ratio, and counts
as its protection a diode that only a higher metal joins. This check builds,
under the output folder, a variant of the installed deck in which a net is
cleared only by a diode of more than 0.16 um2 on the net itself, and every
other net is held to the plain ratio of its metal to its gate area at each
layer. The kit's deck is read from the installation and is not kept in the
project.

    antenna_strict.py run --gds F --top CELL --out DIR
    antenna_strict.py bad --gds F --out DIR

'run' passes only when the deck ran, its report has every rule category of
the deck, and no category has a marker. 'bad' writes a layout of one
inverter of the GDS whose input carries a 1,000 um Metal1 wire, which the
check must fail on.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern in the kit's deck, replacement, what it changes)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "no net is given the relaxed ratio of a diode-protected net"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "the ratio's net also collects its diode area"),
    (r"area\(#\{var\}\) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area",
     "a net with a diode of more than 0.16 um2 on it is cleared"),
]


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def derive_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    source = os.path.join(pdk, DECK)
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, meaning in EDITS:
        text, count = re.subn(pattern, lambda m: replacement, text)
        if count != 1:
            fail(f"deck edit '{meaning}': pattern found {count} times, not once")
    # The deck finds its layer definitions beside itself.
    text, count = re.subn(r"^\s*script_dir = .*$",
                          f"script_dir = '{os.path.dirname(source)}'", text, flags=re.M)
    if count != 1:
        fail(f"deck edit of script_dir: found {count} times, not once")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def report_counts(report):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    categories = {}
    section = root.find("categories")
    if section is None:
        fail(f"{report}: no categories section")
    for category in section.iter("category"):
        name = category.findtext("name")
        if name is None:
            fail(f"{report}: category without a name")
        categories[name.strip("'")] = 0
    items = root.find("items")
    if items is None:
        fail(f"{report}: no items section")
    for item in items.iter("item"):
        name = item.findtext("category")
        if name is None:
            fail(f"{report}: item without a category")
        name = name.strip("'")
        if name not in categories:
            fail(f"{report}: item of unknown category {name}")
        categories[name] += 1
    return categories


def run(args):
    # The deck reads its paths relative to its own folder: give them whole.
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = derive_deck(args.out)
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, "antenna_strict.log")
    with open(log, "w") as handle:
        result = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
             "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
            stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck ended with exit code {result.returncode} (log {log})")
    counts = report_counts(report)
    with open(log) as handle:
        rules = sorted(set(re.findall(r"Executing rule (\S+)", handle.read())))
    if not rules:
        fail(f"the log names no rule that ran ({log})")
    if not counts or len(counts) < len(rules):
        fail(f"{len(rules)} rules ran but the report has {len(counts)} categories")
    markers = sum(counts.values())
    for name, count in counts.items():
        if count:
            print(f"  {name}: {count} markers")
    print(f"antenna_strict: {len(rules)} rules, {len(counts)} report categories, "
          f"{markers} markers on {args.gds} ({args.top})")
    if markers:
        fail(f"{markers} antenna markers")
    print("antenna_strict: PASS")


def bad(args):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is missing (install_deps.sh installs it)")
    os.makedirs(args.out, exist_ok=True)
    source = kdb.Layout()
    source.read(args.gds)
    inverter = source.cell("sg13g2_inv_1")
    if inverter is None:
        fail(f"{args.gds} has no sg13g2_inv_1")
    layout = kdb.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("sg13g2_inv_1")
    cell.copy_tree(inverter)
    top = layout.create_cell("antenna_bad")
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(0, 0)))
    # The inverter's input is the Metal1 shape at (310, 1520; 625, 1850) nm.
    metal1 = layout.find_layer(8, 0)
    pin = [s.bbox() for s in cell.shapes(metal1).each()
           if s.bbox() == kdb.Box(310, 1520, 625, 1850)]
    if not pin:
        fail("the inverter's input shape was not found on Metal1")
    top.shapes(metal1).insert(kdb.Box(-1000000, 1600, 400, 1770))
    path = os.path.join(args.out, "antenna_bad.gds")
    layout.write(path)
    print(f"antenna_strict: wrote {path}, top antenna_bad")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("run")
    p.add_argument("--gds", required=True)
    p.add_argument("--top", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("bad")
    p.add_argument("--gds", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    {"run": run, "bad": bad}[args.command](args)


if __name__ == "__main__":
    main()
