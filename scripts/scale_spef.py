#!/usr/bin/env python3
# ============================================================================
# scale_spef.py      Corner copy of a SPEF with scaled capacitance
# ============================================================================
"""Writes a copy of a SPEF file with every capacitance, to ground and
coupling, and every net total multiplied by a factor. Resistances are
kept."""

import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail(message):
    print(f"ERROR: scale_spef.py: {message}", file=sys.stderr)
    sys.exit(1)


def scaled(value, factor, where):
    if not NUMBER.match(value):
        fail(f"{where}: '{value}' is no number")
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        fail(f"factor {args.factor} outside 0.5 to 2")

    nets = 0
    capacitors = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            where = f"{args.source}:{number}"
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        fail(f"{where}: *D_NET without name and total")
                    line = f"*D_NET {fields[1]} {scaled(fields[2], args.factor, where)}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                elif keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                    fail(f"{where}: capacitance unit {' '.join(fields[1:])}, expected 1 PF")
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    fail(f"{where}: capacitor line with {len(fields)} fields")
                fields[-1] = scaled(fields[-1], args.factor, where)
                line = " ".join(fields) + "\n"
                capacitors += 1
            target.write(line)
    if nets == 0:
        fail(f"{args.source}: no *D_NET")
    print(f"{args.target}: {nets} nets, {capacitors} capacitors scaled by {args.factor}")


if __name__ == "__main__":
    main()
