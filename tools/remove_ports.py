#!/usr/bin/env python3
# ============================================================================
# remove_ports.py    Netlist copy with top outputs made wires
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Module header of the top
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;",
                       text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = (text[:header.start(1)] + ", ".join(kept) + text[header.end(1):])

    # Output declarations become wires, so that their drivers stay
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        name = re.escape(port) + r"\s*;"
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + name, re.M)
        wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + name, re.M)
        replacement = "" if wire.search(body) else r"\1wire \2" + port + ";"
        body, count = declaration.subn(replacement, body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
