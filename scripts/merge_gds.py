#!/usr/bin/env python3
# ============================================================================
# merge_gds.py       Routed DEF and cell layouts into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def kit_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return platform, kit


# Component count and the SRAM masters placed, from the DEF's COMPONENTS
def def_components(path):
    count = None
    srams = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS "):
                count = int(line.split()[1])
            elif count is not None and line.startswith("END COMPONENTS"):
                break
            elif count is not None and line.startswith("- "):
                master = line.split()[2]
                if master.startswith("RM_IHPSG13_"):
                    srams.add(master)
    if count is None:
        sys.exit(f"ERROR: no COMPONENTS section in {path}")
    return count, sorted(srams)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="wre_top")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"ERROR: {args.def_file} not found")
    expected, srams = def_components(args.def_file)

    platform, kit = kit_paths()
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for name in srams:
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
        layouts.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: {path} not found")

    # LEF paths are given in full, so that no via is lost to a relative path.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 0
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = True

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

    # Every instance of the DEF must be a cell drawn in one of the layouts,
    # not the LEF's abstract, and none may be lost.
    drawn = set()
    for path in layouts:
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())
    placed = 0
    masters = set()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        placed += 1
        masters.add(name)
    missing = sorted(masters - drawn)
    if missing:
        sys.exit(f"ERROR: cells without a drawn layout: {', '.join(missing[:10])}")
    if placed != expected:
        sys.exit(f"ERROR: {placed} cell instances in the GDS, {expected} components in the DEF")

    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.name != args.top:
            cell.delete()

    layout.write(args.out)
    print(f"{args.out}: top {args.top}, {placed} instances of {len(masters)} cells "
          f"from {len(layouts)} layouts")


if __name__ == "__main__":
    main()
