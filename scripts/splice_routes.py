#!/usr/bin/env python3
# ============================================================================
# splice_routes.py   Changed nets' routes spliced into a DEF
# ============================================================================
"""Copy the routes of the changed nets from the router's scratch DEF into the
design's DEF. A rebuilt net takes the new routes as its only wires, and an
extended net keeps its old wires with the new branches added."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("extended", "rebuilt") or len(fields) < 2:
                sys.exit(f"ERROR: {path}:{number}: line not understood: {line.strip()}")
            nets[plain(fields[1])] = fields[0]
    if not nets:
        sys.exit(f"ERROR: {path} lists no nets")
    return nets


def net_entries(lines):
    """Yield (name, first index, last index) of each entry of the NETS section."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if not inside:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                sys.exit("ERROR: the NETS section ends inside an entry")
            return
        if start is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                sys.exit(f"ERROR: line {index + 1} of NETS not understood: {line.strip()}")
            name = plain(match.group(1))
            start = index
        if line.rstrip().endswith(";"):
            yield name, start, index
            start = None
    sys.exit("ERROR: no complete NETS section")


def routes(lines, first, last):
    """The routing lines of an entry, without the closing semicolon."""
    text = lines[first:last + 1]
    for offset, line in enumerate(text):
        if re.match(r"^\s*\+ ROUTED ", line):
            body = text[offset:]
            body[-1] = re.sub(r"\s*;\s*$", "", body[-1].rstrip("\n")) + "\n"
            return body
        if "+ ROUTED" in line:
            sys.exit(f"ERROR: routing not on a line of its own in net entry at line {first + offset + 1}")
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the changed design, changed nets unrouted or partly routed")
    parser.add_argument("routes", help="DEF written by the router's scratch session")
    parser.add_argument("nets", help="list of changed nets, extended or rebuilt")
    parser.add_argument("output", help="DEF with the routes spliced in")
    args = parser.parse_args()

    nets = read_nets(args.nets)
    with open(args.routes) as handle:
        route_lines = handle.readlines()
    new_routes = {}
    for name, first, last in net_entries(route_lines):
        if name in nets:
            body = routes(route_lines, first, last)
            header = "".join(route_lines[first:last + 1]).split(" + ")[0]
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header))
            if not body and (nets[name] == "extended" or pins > 1):
                sys.exit(f"ERROR: net {name} has no routes in {args.routes}")
            new_routes[name] = body
    missing = sorted(set(nets) - set(new_routes))
    if missing:
        sys.exit(f"ERROR: {len(missing)} changed nets not in {args.routes}: {missing[:10]}")

    with open(args.design) as handle:
        lines = handle.readlines()
    edits = {}
    for name, first, last in net_entries(lines):
        if name not in nets:
            continue
        old = routes(lines, first, last)
        body = list(new_routes[name])
        if not body:
            if old:
                sys.exit(f"ERROR: rebuilt net {name} still has wires in {args.design}")
            edits[first, last] = (name, None)
            continue
        if nets[name] == "rebuilt":
            if old:
                sys.exit(f"ERROR: rebuilt net {name} still has wires in {args.design}")
        else:
            if not old:
                sys.exit(f"ERROR: extended net {name} has no wires in {args.design}")
            body[0] = re.sub(r"\+ ROUTED ", "NEW ", body[0], count=1)
        edits[first, last] = (name, body)
    missing = sorted(set(nets) - {name for name, _ in edits.values()})
    if missing:
        sys.exit(f"ERROR: {len(missing)} changed nets not in {args.design}: {missing[:10]}")

    output = []
    cursor = 0
    for (first, last), (name, body) in sorted(edits.items()):
        if body is None:
            continue
        output.extend(lines[cursor:last])
        closing = re.sub(r"\s*;\s*$", "", lines[last].rstrip("\n"))
        if closing.strip():
            output.append(closing + "\n")
        output.extend(body[:-1])
        output.append(body[-1].rstrip("\n") + " ;\n")
        cursor = last + 1
    output.extend(lines[cursor:])
    with open(args.output, "w") as handle:
        handle.writelines(output)

    counts = {kind: sum(1 for value in nets.values() if value == kind) for kind in ("extended", "rebuilt")}
    bare = sorted(name for name, body in edits.values() if body is None)
    print(f"spliced {len(edits) - len(bare)} nets ({counts['extended']} extended, "
          f"{counts['rebuilt'] - len(bare)} rebuilt) into {args.output}")
    if bare:
        print(f"left without wires, a single pin each: {' '.join(bare)}")


if __name__ == "__main__":
    main()
