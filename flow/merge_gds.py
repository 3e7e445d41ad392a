"""Stream a routed DEF to GDS with the layouts of the standard cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db

SRAM_KINDS = ["256x32", "256x48", "256x64", "64x64"]


def layout_files():
    """LEFs as the layout flow reads them (the platform's first) and the kit's GDS."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ]
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for kind in SRAM_KINDS:
        name = f"RM_IHPSG13_1P_{kind}_c2_bm_bist"
        lef = os.path.join(platform, "lef", name + ".lef")
        if not os.path.exists(lef):
            lef = os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
        lefs.append(lef)
        gds.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))
    return lefs, gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="bdet")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", help="LEF files in place of the flow's")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs, cell_gds = layout_files()
    if arguments.lef:
        lefs = arguments.lef

    # LEF paths are given whole, because the technology file would look for them
    # beside the DEF and drop the vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # The abstracts from LEF are emptied and filled again from the kit's GDS, which
    # keeps the via cells that the DEF reader made.
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
    for path in cell_gds:
        layout.read(path)

    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if not child.name.startswith("VIA_") and child.is_empty():
            missing.append(child.name)
    if missing:
        sys.exit("merge_gds: cells without layout: " + " ".join(sorted(missing)))

    # OUTPUT
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)
    output.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output} with {output.cells()} cells")


if __name__ == "__main__":
    main()
