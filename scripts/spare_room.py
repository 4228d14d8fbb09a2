#!/usr/bin/env python3
# ============================================================================
# spare_room.py      Signal wire use over each spare cluster
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Routing layers with their direction and track pitch in database units
LAYERS = {"Metal2": ("V", 480), "Metal3": ("H", 420), "Metal4": ("V", 480), "Metal5": ("H", 420)}


def fail(message):
    print(f"spare room: cannot run: {message}")
    sys.exit(2)


def read_def(path, pattern):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    core = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not units or not core:
        fail(f"{path}: no UNITS or DIEAREA line")

    # Spare cells by cluster, with their boxes from the LEF sizes read below
    clusters = defaultdict(list)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", components, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if fnmatch.fnmatchcase(name, pattern):
            cluster = re.match(r"(spare_[a-z]_\d+)_", name)
            if not cluster:
                fail(f"spare {name} has no cluster in its name")
            clusters[cluster.group(1)].append((master, x, y))
    if not clusters:
        fail(f"no cell matches {pattern} in {path}")

    # Routed segments of the signal nets
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments = []
    for match in re.finditer(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\d+|\*) (\d+|\*) (?:\d+ )?\)", nets):
        layer = match.group(1)
        if layer not in LAYERS:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not segments:
        fail(f"{path}: no routed signal segment")
    return int(units.group(1)), clusters, segments


def read_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (round(float(match.group(2)) * units), round(float(match.group(3)) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Signal wire use over each spare cluster of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", default="spare_*")
    args = parser.parse_args()

    units, clusters, segments = read_def(args.def_path, args.pattern)
    sizes = read_sizes(args.lef, units)

    print("Signal wire over each spare cluster's cells, as a share of the track length there")
    print(f"{'cluster':<12} {'box (um)':<34} " + " ".join(f"{layer:>7}" for layer in LAYERS))
    worst = {layer: 0.0 for layer in LAYERS}
    for cluster in sorted(clusters):
        boxes = []
        for master, x, y in clusters[cluster]:
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        bx0 = min(box[0] for box in boxes)
        by0 = min(box[1] for box in boxes)
        bx1 = max(box[2] for box in boxes)
        by1 = max(box[3] for box in boxes)
        shares = []
        for layer, (direction, pitch) in LAYERS.items():
            used = 0
            for seg_layer, sx0, sy0, sx1, sy1 in segments:
                if seg_layer != layer or sx1 < bx0 or sx0 > bx1 or sy1 < by0 or sy0 > by1:
                    continue
                if direction == "H" and sy0 == sy1:
                    used += max(0, min(sx1, bx1) - max(sx0, bx0))
                elif direction == "V" and sx0 == sx1:
                    used += max(0, min(sy1, by1) - max(sy0, by0))
            if direction == "H":
                capacity = (by1 - by0) // pitch * (bx1 - bx0)
            else:
                capacity = (bx1 - bx0) // pitch * (by1 - by0)
            share = 100.0 * used / capacity
            worst[layer] = max(worst[layer], share)
            shares.append(share)
        box = " ".join(f"{value / units:.2f}" for value in (bx0, by0, bx1, by1))
        print(f"{cluster:<12} {box:<34} " + " ".join(f"{share:6.1f}%" for share in shares))
    print(f"{'largest':<12} {'':<34} " + " ".join(f"{worst[layer]:6.1f}%" for layer in LAYERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
