#!/usr/bin/env python3
# ============================================================================
# remove_reset.py    Netlist copy with one register's reset tied off
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="pattern matching exactly one instance name")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--inactive", default="1'b1")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        netlist = gate_netlist.Netlist(options.netlist)
    except (gate_netlist.NetlistError, OSError) as error:
        sys.exit(f"remove_reset.py: {error}")
    pattern = re.compile(options.register)
    found = [name for name, instance in netlist.instances.items()
             if pattern.search(name.lstrip("\\")) and options.pin in instance.pins]
    if len(found) != 1:
        sys.exit(f"remove_reset.py: {len(found)} instances with pin {options.pin} match "
                 f"'{options.register}': {found[:5]}")
    name = found[0]
    was = netlist.expression_text(name, options.pin)
    with open(options.out, "w") as handle:
        handle.write(netlist.edited({(name, options.pin): options.inactive}))
    print(f"{options.out}: {name.lstrip(chr(92))} {options.pin} tied to {options.inactive}, was {was.strip()}")


if __name__ == "__main__":
    main()
