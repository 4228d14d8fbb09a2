#!/usr/bin/env python3
# ============================================================================
# placement_map.py   Picture of a placed DEF, cells coloured by unit
# ============================================================================
"""Placement picture: cells by unit, macros, and crowded global-route edges."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

COLOURS = {
    "u_chan_a": (214, 39, 40),
    "u_chan_b": (31, 119, 180),
    "fabric": (44, 160, 44),
    "added": (150, 150, 150),
    "macro": (0, 0, 0),
    "congestion": (255, 190, 0),
    "background": (255, 255, 255),
    "core": (220, 220, 220),
}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def macro_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail(f"no macro sizes in {lef_dir}")
    return sizes


def read_def(path):
    units = None
    die = None
    core_rows = []
    cells = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        core_rows.append((x / units, y / units, count * step / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            cells.append((name.replace("\\", ""), master, int(placed.group(1)) / units,
                          int(placed.group(2)) / units, placed.group(3)))
    if not cells:
        fail(f"{path}: no placed component")
    return die, core_rows, cells


def unit_of(name):
    for unit in ("u_chan_a", "u_chan_b"):
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    if name.startswith("u_"):
        return "fabric"
    return "added"


def congestion_boxes(path):
    boxes = []
    with open(path) as report:
        for line in report:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append([float(value) for value in match.groups()])
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef_dir)
    die, rows, cells = read_def(args.def_file)
    scale = 1.0 / args.um_per_pixel
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def put(x, y, colour):
        px = int((x - die[0]) * scale)
        py = height - 1 - int((y - die[1]) * scale)
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def rectangle(x0, y0, x1, y1, colour, fill=False):
        steps_x = max(1, int((x1 - x0) * scale))
        steps_y = max(1, int((y1 - y0) * scale))
        for i in range(steps_x + 1):
            for j in range(steps_y + 1):
                if fill or i in (0, steps_x) or j in (0, steps_y):
                    put(x0 + i / scale, y0 + j / scale, colour)

    for x, y, length in rows:
        for i in range(int(length * scale) + 1):
            put(x + i / scale, y, COLOURS["core"])

    counts = {}
    for name, master, x, y, orient in cells:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                w, h = h, w
            rectangle(x, y, x + w, y + h, COLOURS["macro"])
            continue
        if "fill" in master or "decap" in master or "tap" in master:
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        put(x, y, COLOURS[unit])

    if args.congestion:
        boxes = congestion_boxes(args.congestion)
        for box in boxes:
            rectangle(*box, COLOURS["congestion"], fill=True)
        print(f"congested edges drawn: {len(boxes)}")

    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} px, " +
          ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
