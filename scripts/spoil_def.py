#!/usr/bin/env python3
# ============================================================================
# spoil_def.py       Placed DEF with known faults, for the floorplan check
# ============================================================================
"""Writes a copy of a placed DEF with faults that the floorplan check must
report, and prints the name of the check that each one must fail."""

import itertools
import math
import os
import re
import sys

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spoil_def.py GOOD.def BAD.def [USED_SPARES]")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    used = []
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            used = handle.read().split()
        if not used:
            sys.exit(f"spoil_def.py: {sys.argv[3]} lists no spare")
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
    link = re.search(r" \( (?!" + re.escape(spare_prefix()) + r")\S+ SCD \)", text[text.index("\nNETS "):])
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

    text = spoil_spares(text, faults, used)

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    for check, description in faults:
        print(f"spoiled {check}: {description}")


def setting(name):
    with open(SETTINGS) as handle:
        match = re.search(rf"^set {name}\s+(\S+)", handle.read(), re.M)
    if not match:
        sys.exit(f"spoil_def.py: {name} not in {SETTINGS}")
    return match.group(1).strip("{}")


def spare_prefix():
    return setting("spare_name_pattern").rstrip("*")


# ============================================================================
# Spare cells
# ============================================================================
def net_entry(text, name):
    """Span of a net in the NETS section."""
    start = text.index("\nNETS ")
    match = re.compile(rf"^    - {re.escape(name)} [\s\S]*?;\n", re.M).search(text, start)
    if not match:
        sys.exit(f"spoil_def.py: net {name} not found")
    return match


def add_pin(text, net, inst, pin):
    entry = net_entry(text, net)
    head = f"    - {net} "
    return text[:entry.start()] + head + f"( {inst} {pin} ) " + text[entry.start() + len(head):]


def drop_pin(text, inst, pin):
    start = text.index("\nNETS ")
    match = re.compile(rf" \( {re.escape(inst)} {pin} \)").search(text, start)
    if not match:
        sys.exit(f"spoil_def.py: {inst} {pin} on no net")
    owner = text.rfind("\n    - ", 0, match.start())
    net = text[owner:].split()[1]
    return text[:match.start()] + text[match.end():], net


def output_pin(master):
    if re.match(r"sg13g2_(and|or|buf|mux)", master):
        return "X"
    return "Y"


def spoil_spares(text, faults, used):
    prefix = spare_prefix()
    reach = float(setting("spare_reach"))
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    component = re.compile(rf"^    - ({re.escape(prefix)}([fab])_(\d\d)_([a-z0-9]+)_(\d+)) (\S+) "
                           r"(\+ (?:SOURCE \w+ \+ )?)(FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;\n", re.M)
    spares = {}
    clusters = {}
    for match in component.finditer(text):
        name, region, number, kind, _, master = match.groups()[:6]
        spares[name] = {"cluster": f"{prefix}{region}_{number}", "master": master,
                        "x": int(match.group(9)), "y": int(match.group(10))}
        clusters.setdefault(f"{prefix}{region}_{number}", []).append(name)
    if len(clusters) < 2:
        sys.exit(f"spoil_def.py: {len(clusters)} spare clusters found, at least two needed")

    # Cluster centres and logic cells, from the cell origins
    centres = {}
    for cluster, members in clusters.items():
        xs = [spares[name]["x"] for name in members]
        ys = [spares[name]["y"] for name in members]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    logic = []
    cells = re.compile(r"^    - (\S+) (sg13g2_\S+) \+ (?:SOURCE \w+ \+ )?(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", re.M)
    for match in cells.finditer(text):
        if not match.group(1).startswith(prefix) and not re.search(r"fill|decap|antenna", match.group(2)):
            logic.append((int(match.group(3)), int(match.group(4))))

    # The cluster whose loss leaves most logic cells out of reach of every
    # other cluster. The last cluster of a region would leave no gap in the
    # numbering, so it is not taken.
    last = {}
    for cluster in clusters:
        region = cluster[len(prefix)]
        last[region] = max(last.get(region, ""), cluster)
    stranded = {cluster: [] for cluster in clusters}
    limit = (reach + 20.0) * dbu
    for x, y in logic:
        distances = sorted((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
        if distances[1][0] > limit:
            stranded[distances[0][1]].append(distances[1][0])
    candidates = [cluster for cluster in clusters if cluster not in last.values()]
    if not candidates:
        sys.exit("spoil_def.py: every region has one cluster, none can be removed with a gap")
    removed = max(candidates, key=lambda cluster: len(stranded[cluster]))
    if len(stranded[removed]) < 20:
        sys.exit("spoil_def.py: no cluster leaves logic out of reach when removed")

    # Whole cluster removed, tie nets and cells
    tie_nets = 0
    while True:
        match = re.compile(rf"^    - {re.escape(removed)}_tie_\d+_net\s[\s\S]*?;\n", re.M).search(
            text, text.index("\nNETS "))
        if not match:
            break
        text = text[:match.start()] + text[match.end():]
        tie_nets += 1
    for name in clusters[removed]:
        text = re.sub(rf"^    - {re.escape(name)} .*\n", "", text, count=1, flags=re.M)
        text = re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)
    for section, change in (("COMPONENTS", len(clusters[removed])), ("NETS", tie_nets)):
        count = re.search(rf"^{section} (\d+) ;", text, re.M)
        text = text[:count.start()] + f"{section} {int(count.group(1)) - change} ;" + text[count.end():]
    faults.append(("spare_clusters", f"cluster {removed} removed, {len(clusters[removed])} cells and "
                                     f"{tie_nets} tie nets"))
    faults.append(("spare_reach", f"cluster {removed} removed, {len(stranded[removed])} logic cells up to "
                                  f"{max(stranded[removed]) / dbu:.0f} um from the nearest other cluster"))

    # One spare of the given cell from each further cluster in turn
    others = [cluster for cluster in sorted(clusters) if cluster != removed]
    turn = itertools.count()

    def pick(pattern):
        cluster = others[next(turn) % len(others)]
        for name in sorted(clusters[cluster]):
            if re.fullmatch(pattern, spares[name]["master"]) and name not in used:
                return name
        sys.exit(f"spoil_def.py: no free {pattern} in {cluster}")

    # A used spare's output taken off its net
    if used:
        kept = [name for name in sorted(used) if name in spares and spares[name]["cluster"] != removed]
        if not kept:
            sys.exit("spoil_def.py: every used spare lies in the removed cluster")
        spare = kept[0]
        text, net = drop_pin(text, spare, output_pin(spares[spare]["master"]))
        faults.append(("spare_used", f"used spare {spare} no longer drives {net}"))

    # Output onto a logic net
    spare = pick(r"sg13g2_inv_\d+")
    start = text.index("\nNETS ")
    target = None
    for match in re.compile(r"^    - (\S+) (\([^;]*?);\n", re.M).finditer(text, start):
        pins = match.group(2)
        if (not match.group(1).startswith(prefix) and re.search(r" D \)", pins) and "( PIN " not in pins
                and " CLK )" not in pins):
            target = match.group(1)
            break
    if target is None:
        sys.exit("spoil_def.py: no logic net with a D pin found")
    text = add_pin(text, target, spare, "Y")
    faults.append(("spare_outputs", f"{spare}/Y joined to logic net {target}"))

    # Input off its tie net
    spare = pick(r"sg13g2_nand2_\d+")
    text, net = drop_pin(text, spare, "A")
    faults.append(("spare_inputs", f"{spare}/A taken off {net} and left unconnected"))

    # Flop output onto a scan chain
    spare = pick(r"sg13g2_sdf\w+")
    links = [match for match in re.compile(r"^    - (\S+) (\([^;]*?);\n", re.M).finditer(text, start)
             if not match.group(1).startswith(prefix)
             and re.search(rf"\( (?!{re.escape(prefix)})\S+ SCD \)", match.group(2))]
    if not links:
        sys.exit("spoil_def.py: no scan input found for the spare flop")
    target = links[-1].group(1)
    text = add_pin(text, target, spare, "Q")
    faults.append(("spare_chains", f"{spare}/Q joined to scan link {target}"))

    # Buffer input onto a clock port's net
    spare = pick(r"sg13g2_buf_\d+")
    text, net = drop_pin(text, spare, "A")
    clock = re.compile(r"^    - (\S+) \( PIN clk_fab \)", re.M).search(text, text.index("\nNETS "))
    if not clock:
        sys.exit("spoil_def.py: net of clk_fab not found")
    text = add_pin(text, clock.group(1), spare, "A")
    faults.append(("spare_clocks", f"{spare}/A moved from {net} to clock net {clock.group(1)}"))

    # Spare no longer fixed
    spare = pick(r"sg13g2_\w+")
    match = re.compile(rf"^(    - {re.escape(spare)} \S+ \+ (?:SOURCE \w+ \+ )?)(FIXED|FIRM)", re.M).search(text)
    text = text[:match.start()] + match.group(1) + "PLACED" + text[match.end():]
    faults.append(("spare_fixed", f"{spare} placed instead of fixed"))

    # Name out of the pattern
    spare = pick(r"sg13g2_\w+")
    parts = spare[len(prefix):].split("_")
    renamed = f"{prefix}{parts[0]}_0{parts[1]}_{'_'.join(parts[2:])}"
    text = re.sub(rf"(?<=[ (]){re.escape(spare)}(?= )", renamed, text)
    faults.append(("spare_names", f"{spare} renamed to {renamed}"))

    # Spare moved into another region
    spare = pick(r"sg13g2_\w+")
    match = re.compile(rf"^(    - {re.escape(spare)} \S+ \+ (?:SOURCE \w+ \+ )?\w+ \( )(-?\d+) (-?\d+)( \))",
                       re.M).search(text)
    core_x0 = min(int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) ", text, re.M))
    x = int(match.group(2))
    moved = x + 600 * dbu if spare[len(prefix)] == "f" else core_x0 + 20 * dbu
    text = text[:match.start()] + match.group(1) + f"{moved} {match.group(3)}" + match.group(4) + text[match.end():]
    faults.append(("spare_regions", f"{spare} moved from x {x / dbu:.2f} to {moved / dbu:.2f} um, "
                                    f"out of its region"))
    return text


if __name__ == "__main__":
    main()
