#!/usr/bin/env python3
"""Where a global route's crowded edges lie, and whose nets cross them.

Reads the global router's congestion report (one entry per gcell edge over
its derated capacity: direction, nets, capacity and usage, box) and the DEF
of the same stage, and prints the edges by direction, a coarse map of the
core with the macros drawn as '#', the crowded edges counted per tile, and
the units whose nets cross the crowded edges most often. A line of the
report that does not parse ends the script with an error.

    congestion_map.py --report 8_grt.congestion.rpt --def 8_grt.def [--tile 50]
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (?P<dir>Horizontal|Vertical) congestion\n"
    r"\tsrcs: (?P<nets>.*)\n"
    r"\tcomment: capacity:(?P<cap>\d+) usage:(?P<use>\d+) congestion:(?P<over>\d+)\n"
    r"\tbbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) on Layer (?P<layer>\S+)\n")


def fail(message):
    sys.exit(f"congestion_map.py: {message}")


def read_report(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    entries = []
    position = 0
    while position < len(text):
        match = ENTRY.match(text, position)
        if not match:
            fail(f"{path}: not understood at: {text[position:position + 80]!r}")
        entries.append(match.groupdict())
        position = match.end()
    return entries


def read_def(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        macros.append((match.group(1).replace("\\", ""), match.group(2),
                       int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
    return die, macros


def macro_sizes(names):
    """Width and height of each SRAM master from the kit's LEF views."""
    import glob
    import os
    sizes = {}
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    for name in names:
        files = glob.glob(f"{root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef")
        if not files:
            fail(f"no LEF view of {name} under {root}")
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(files[0], encoding="utf-8").read())
        if not match:
            fail(f"{files[0]}: no SIZE")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unit_of(net):
    net = net.replace("\\", "")
    if net.startswith("clknet") or "_sram_tap_" in net or "root_delay" in net:
        return "clock nets"
    match = re.match(r"(u_\w+(?:\.u_\w+)?)", net)
    if match:
        return match.group(1)
    return "nets named by the tools (buffers, repairs)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    args = parser.parse_args()

    entries = read_report(args.report)
    die, macros = read_def(args.def_file)
    sizes = macro_sizes(sorted({master for _, master, *_ in macros}))

    by_dir = collections.Counter(entry["dir"] for entry in entries)
    print(f"{args.report}: {len(entries)} gcell edges over the derated capacity "
          f"({by_dir['Horizontal']} horizontal, on Metal3 and Metal5; {by_dir['Vertical']} vertical, "
          f"on Metal2 and Metal4)")
    overs = collections.Counter(int(entry["over"]) for entry in entries)
    print("over by tracks: " + ", ".join(f"{over}: {count}" for over, count in sorted(overs.items())))

    # Macros and their boxes
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
        print(f"macro {name:34s} {x:8.2f} {y:8.2f} {x + width:8.2f} {y + height:8.2f}")

    # Tile map, north up
    tile = args.tile
    columns = int(die[2] // tile) + 1
    rows = int(die[3] // tile) + 1
    counts = collections.Counter()
    for entry in entries:
        x = (float(entry["x0"]) + float(entry["x1"])) / 2
        y = (float(entry["y0"]) + float(entry["y1"])) / 2
        counts[(int(x // tile), int(y // tile))] += 1
    print(f"\nmap, {tile:.0f} um tiles, north up: '#' macro, '.' free, digit or letter: crowded edges in the tile")
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            count = counts.get((column, row), 0)
            if count:
                line.append(str(count) if count < 10 else chr(ord("a") + min(count - 10, 25)))
                continue
            cx, cy = (column + 0.5) * tile, (row + 0.5) * tile
            inside = any(x0 <= cx <= x1 and y0 <= cy <= y1 for _, x0, y0, x1, y1 in boxes)
            line.append("#" if inside else ".")
        print(f"{row * tile:7.0f} {''.join(line)}")

    print("\ntiles with crowded edges, x0 y0 (um): horizontal, vertical")
    tiles = collections.defaultdict(lambda: [0, 0])
    for entry in entries:
        x = (float(entry["x0"]) + float(entry["x1"])) / 2
        y = (float(entry["y0"]) + float(entry["y1"])) / 2
        tiles[(int(x // tile) * tile, int(y // tile) * tile)][0 if entry["dir"] == "Horizontal" else 1] += 1
    for (x, y), (horizontal, vertical) in sorted(tiles.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"  {x:6.0f} {y:6.0f}: {horizontal:3d} {vertical:3d}")

    units = collections.Counter()
    for entry in entries:
        for net in entry["nets"].split():
            if not net.startswith("net:"):
                fail(f"source not a net: {net}")
            units[unit_of(net[4:])] += 1
    total = sum(units.values())
    print(f"\nnet crossings of crowded edges by unit ({total} in all)")
    for unit, count in units.most_common(12):
        print(f"  {unit:44s} {count:5d}  {100.0 * count / total:5.1f}%")


if __name__ == "__main__":
    main()
