#!/usr/bin/env python3
"""Routed wire length of two layouts, by design unit.

Reads the routed DEF of two layouts and prints, as a reST table, the routed
wire length of each unit in both and the change. A net counts to the unit
that holds most of its cells; a net that joins only top-level cells (repair
and hold buffers among themselves) counts as "top-level buffers", and the
clock nets (named clk*) count apart. Units of a channel are split one level
further (u_chan_a.u_filter). The length of a net is the sum of its routed
segments, vias left out, which is how the sign-off figure is counted.

    wire_by_unit.py BEFORE.def AFTER.def [--rows N]

Exits with an error when a file lacks its COMPONENTS or NETS section, or
when a routed statement of a net cannot be read.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"wire_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def section(data, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", data, re.S | re.M)
    if match is None:
        fail(f"{path}: no {name} section")
    return match.group(1)


def unit_of(inst):
    parts = inst.replace("\\", "").split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("u_chan_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def route_length(text, net, path):
    """Sum of the routed segments of one net, in database units."""
    total = 0
    for statement in re.split(r"\+\s*ROUTED\s|\sNEW\s", text)[1:]:
        statement = statement.split("+")[0]
        points = POINT.findall(statement)
        if not points and "RECT" not in statement and "VIRTUAL" not in statement:
            fail(f"{path}: net {net}: routed statement without points")
        x0 = y0 = None
        for xs, ys in points:
            x = x0 if xs == "*" else int(xs)
            y = y0 if ys == "*" else int(ys)
            if x is None or y is None:
                fail(f"{path}: net {net}: '*' without a preceding point")
            if x0 is not None:
                total += abs(x - x0) + abs(y - y0)
            x0, y0 = x, y
    return total


def lengths(path):
    with open(path) as handle:
        data = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", data)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    section(data, "COMPONENTS", path)
    nets = section(data, "NETS", path)
    groups = collections.defaultdict(lambda: [0, 0])
    count = 0
    for text in re.split(r";\s*\n", nets):
        text = text.strip()
        if not text.startswith("-"):
            if text:
                fail(f"{path}: cannot read net statement '{text[:60]}'")
            continue
        name = text.split()[1].replace("\\", "")
        head = text.split("+")[0]
        if name.startswith("clk"):
            group = "clock nets"
        else:
            votes = collections.Counter(
                unit_of(inst) for inst, _ in CONN.findall(head) if inst != "PIN")
            votes.pop(None, None)
            group = votes.most_common(1)[0][0] if votes else "top-level buffers"
        groups[group][0] += 1
        groups[group][1] += route_length(text, name, path)
        count += 1
    if count == 0:
        fail(f"{path}: no nets")
    return {key: (n, length / dbu) for key, (n, length) in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=12,
                        help="units listed by the size of their change; the rest are summed")
    args = parser.parse_args()
    before = lengths(args.before)
    after = lengths(args.after)
    keys = sorted(set(before) | set(after),
                  key=lambda k: -abs(after.get(k, (0, 0))[1] - before.get(k, (0, 0))[1]))
    rows = []
    rest = [0, 0.0, 0, 0.0]
    for index, key in enumerate(keys):
        nb, lb = before.get(key, (0, 0.0))
        na, la = after.get(key, (0, 0.0))
        if index < args.rows:
            rows.append((key, nb, lb, na, la))
        else:
            rest = [rest[0] + nb, rest[1] + lb, rest[2] + na, rest[3] + la]
    if len(keys) > args.rows:
        rows.append(("other units", *rest))
    total = (sum(v[0] for v in before.values()), sum(v[1] for v in before.values()),
             sum(v[0] for v in after.values()), sum(v[1] for v in after.values()))
    rows.append(("total", *total))

    head = ("Unit", "Nets", "Wire (um)", "Nets", "Wire (um)", "Change (um)")
    body = [(k, f"{nb:,}", f"{lb:,.0f}", f"{na:,}", f"{la:,.0f}", f"{la - lb:+,.0f}")
            for k, nb, lb, na, la in rows]
    widths = [max(len(r[i]) for r in [head] + body) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(
        c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(r, widths)))
    print(f"before: {args.before}")
    print(f"after:  {args.after}")
    print()
    print(rule)
    print(line(head))
    print(rule)
    for r in body:
        print(line(r))
    print(rule)


if __name__ == "__main__":
    main()
