#!/usr/bin/env python3
# ============================================================================
# spoil_def.py       Placed DEF with known faults, for the floorplan check
# ============================================================================
"""Writes a copy of a placed DEF with six faults that the floorplan check
must report, and prints the name of the check that each one must fail."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spoil_def.py GOOD.def BAD.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    faults = []

    # Macro turned the wrong way
    macro = re.search(r"^    - (u_chan_a\S*u_wave0\S*) (RM_IHPSG13_\S+) \+ (FIXED|FIRM|PLACED) "
                      r"\( (\d+) (\d+) \) N ", text, re.M)
    if not macro:
        sys.exit("spoil_def.py: channel A's wave bank 0 not found in R0")
    text = text[:macro.start()] + macro.group(0)[:-2] + "FS " + text[macro.end():]
    faults.append(("macro u_chan_a.u_wave0", "wave bank 0 of channel A mirrored to MX"))

    # Macro moved off the grid onto its neighbour
    neighbour = re.search(r"^    - (u_chan_b\S*u_wave1\S*) (RM_IHPSG13_\S+) \+ (FIXED|FIRM|PLACED) "
                          r"\( (\d+) (\d+) \) (\w+) ", text, re.M)
    bank0 = re.search(r"^    - u_chan_b\S*u_wave0\S* RM_IHPSG13_\S+ \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    if not neighbour or not bank0:
        sys.exit("spoil_def.py: channel B's wave banks not found")
    moved = (f"    - {neighbour.group(1)} {neighbour.group(2)} + {neighbour.group(3)} "
             f"( {int(bank0.group(1)) + 300001} {neighbour.group(5)} ) {neighbour.group(6)} ")
    text = text[:neighbour.start()] + moved + text[neighbour.end():]
    faults.append(("macro u_chan_b.u_wave1", "wave bank 1 of channel B moved off the grid onto bank 0"))

    # Standard cell in the halo below channel A's bank 0
    cell = re.search(r"^    - (\S+) (sg13g2_nand2_1) \+ PLACED \( \d+ \d+ \) (\w+) ;", text, re.M)
    if not cell:
        sys.exit("spoil_def.py: no placed nand2 cell found")
    x = int(macro.group(4)) + 100000
    y = int(macro.group(5)) - 5040
    text = (text[:cell.start()] + f"    - {cell.group(1)} {cell.group(2)} + PLACED ( {x} {y} ) N ;"
            + text[cell.end():])
    faults.append(("keep-out_cells", f"{cell.group(1)} moved into the halo of wave bank 0"))

    # East pin moved to the west edge
    pin = re.search(r"(^    - dac_a_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)",
                    text, re.M | re.S)
    if not pin:
        sys.exit("spoil_def.py: pin dac_a_valid not found")
    text = text[:pin.start()] + pin.group(1) + f"360 {pin.group(3)}" + pin.group(4) + text[pin.end():]
    faults.append(("pins east tdc_a_arm", "dac_a_valid moved to the west edge"))

    # Scan chain cut at one scan input
    link = re.search(r" \( \S+ SCD \)", text[text.index("\nNETS "):])
    if not link:
        sys.exit("spoil_def.py: no scan input found in NETS")
    start = text.index("\nNETS ") + link.start()
    text = text[:start] + text[start + len(link.group(0)):]
    faults.append(("scan_coverage", f"scan link{link.group(0)} removed"))

    # Die widened past the allowed area
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("spoil_def.py: no DIEAREA found")
    x1 = int(die.group(3)) + 200000
    text = (text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {x1} {die.group(4)} ) ;"
            + text[die.end():])
    faults.append(("die_area", "die widened by 200 um"))

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    for check, description in faults:
        print(f"spoiled {check}: {description}")


if __name__ == "__main__":
    main()
