#!/usr/bin/env python3
# ============================================================================
# compare_lef.py     Outline and pins of two abstracts compared
# ============================================================================

import argparse
import re
import sys

# Exit codes
SAME = 0
DIFFERENT = 1
NOT_RUN = 2


def fail_run(message):
    print(f"compare lef: cannot run: {message}")
    sys.exit(NOT_RUN)


def read_macro(path, top):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail_run(f"{path}: {error.strerror}")

    outline = {}
    pins = {}
    inside = False
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", top]:
            inside = False
            break
        if pin is None:
            if words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    fail_run(f"{path}:{number}: pin {pin} listed twice")
                pins[pin] = []
        elif words[:2] == ["END", pin]:
            pin = None
        else:
            pins[pin].append(" ".join(words))
    if not outline or not pins:
        fail_run(f"{path}: macro {top} with outline and pins not found")
    if pin is not None or inside:
        fail_run(f"{path}: macro {top} does not end")
    return outline, pins


# Pins whose shapes reach the east edge, with x counted from that edge, and
# the outline reduced to its height
def edge_pins(path, outline, pins):
    size = outline.get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        fail_run(f"{path}: outline size not read")
    width = float(size[0])
    kept = {}
    for name, lines in pins.items():
        rects = [line.split() for line in lines if line.startswith("RECT")]
        if not rects:
            fail_run(f"{path}: pin {name} has no shape")
        if not any(abs(float(rect[3]) - width) < 1e-6 for rect in rects):
            continue
        moved = []
        for line in lines:
            words = line.split()
            if words[0] == "RECT":
                words[1] = f"{float(words[1]) - width:.3f}"
                words[3] = f"{float(words[3]) - width:.3f}"
                line = " ".join(words)
            moved.append(line)
        kept[name] = moved
    if not kept:
        fail_run(f"{path}: no pin on the east edge")
    return {"HEIGHT": size[2]}, kept


# The edge's pins in order from north to south, each shape counted from its
# pin's first corner, and the steps between neighbours. The largest step,
# which parts the two channels' groups, follows the outline and is left out.
def pin_order(pins):
    placed = []
    for name, lines in pins.items():
        rects = [[float(value) for value in line.split()[1:5]] for line in lines if line.startswith("RECT")]
        x0, y0 = rects[0][0], rects[0][1]
        shape = []
        for line in lines:
            words = line.split()
            if words[0] == "RECT":
                words[1:5] = [f"{float(words[1]) - x0:.3f}", f"{float(words[2]) - y0:.3f}",
                              f"{float(words[3]) - x0:.3f}", f"{float(words[4]) - y0:.3f}"]
                line = " ".join(words)
            shape.append(line)
        placed.append((y0, name, shape))
    placed.sort(key=lambda entry: -entry[0])
    steps = [round(placed[index][0] - placed[index + 1][0], 3) for index in range(len(placed) - 1)]
    if steps:
        steps.remove(max(steps))
    return [entry[1] for entry in placed], {entry[1]: entry[2] for entry in placed}, steps


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("--top", default="wre_top")
    parser.add_argument("--edge", choices=["east"],
                        help="compare only the pins on this edge, measured from it, and the outline's height")
    parser.add_argument("--order", action="store_true",
                        help="with --edge, compare the pins' order, shapes, layers and steps, not their places")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    if args.order and not args.edge:
        fail_run("--order needs --edge")

    reference_outline, reference_pins = read_macro(args.reference, args.top)
    outline, pins = read_macro(args.candidate, args.top)
    if args.edge:
        reference_outline, reference_pins = edge_pins(args.reference, reference_outline, reference_pins)
        outline, pins = edge_pins(args.candidate, outline, pins)

    differences = []
    if args.order:
        reference_names, reference_pins, reference_steps = pin_order(reference_pins)
        names, pins, steps = pin_order(pins)
        reference_outline = outline = {}
        if names != reference_names:
            differences.append(f"pin order: {' '.join(names[:4])} ... against {' '.join(reference_names[:4])} ...")
        if steps != reference_steps:
            changed = [index for index, pair in enumerate(zip(steps, reference_steps)) if pair[0] != pair[1]]
            differences.append(f"steps between pins differ at {len(changed)} places, first after pin {changed[:1]}")
    for key in sorted(set(reference_outline) | set(outline)):
        if reference_outline.get(key) != outline.get(key):
            differences.append(f"outline {key}: {reference_outline.get(key)} against {outline.get(key)}")
    for name in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {name} added")
    # Antenna areas follow the wires inside the block, so they are reported
    # apart from the pins' shapes, layers, direction and use.
    antenna_changed = []
    for name in sorted(set(pins) & set(reference_pins)):
        shape = [line for line in pins[name] if not line.startswith("ANTENNA")]
        reference_shape = [line for line in reference_pins[name] if not line.startswith("ANTENNA")]
        if shape != reference_shape:
            changed = [line for line in shape if line not in reference_shape]
            differences.append(f"pin {name} differs: {changed[:2] or shape[:2]}")
        elif pins[name] != reference_pins[name]:
            antenna_changed.append(name)

    print(f"compare lef: {len(reference_pins)} pins and outline of {args.reference}")
    print(f"compare lef: against {args.candidate}")
    if differences:
        for line in differences[:20]:
            print(f"DIFFERS {line}")
        print(f"compare lef: FAIL, {len(differences)} differences")
        return DIFFERENT
    if antenna_changed:
        print(f"compare lef: antenna areas differ on {len(antenna_changed)} pins, "
              f"first {', '.join(antenna_changed[:3])}")
    what = "east pins, measured from the east edge, and height" if args.edge else "outline and pins"
    if args.order:
        what = "east pins in order, with their steps"
    print(f"compare lef: PASS, {what} equal in shape, layer, direction and use ({len(pins)} pins)")
    return SAME


if __name__ == "__main__":
    sys.exit(main())
