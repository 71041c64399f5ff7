"""Stream the routed design."""

import os
import re
import sys

import klayout.db as db

TOP = "pka"
SRAM_PREFIX = "RM_IHPSG13_1P_"

# The SRAM's own layout holds a few empty frame cells of its bit array
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def sram_masters(def_file):
    """Name the SRAM masters that the DEF places, in order of first use."""
    masters = []
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+\S+\s+(" + SRAM_PREFIX + r"\w+)", line)
            if match and match.group(1) not in masters:
                masters.append(match.group(1))
    if not masters:
        sys.exit(f"gds: no SRAM in {def_file}")
    return masters


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_file, gds_file = (os.path.abspath(path) for path in sys.argv[1:])
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    srams = sram_masters(def_file)

    # Read the DEF with the kit's layer map
    # The LEF and map paths are given whole, because the technology file resolves them from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(kit, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [
        os.path.join(kit, "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "lef", sram + ".lef") for sram in srams]
    layout = db.Layout()
    layout.read(def_file, options)
    print(f"gds: read {def_file}, {layout.cells()} cells")

    # Empty the abstracts of the cells
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: no top cell {TOP} in {def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell and SRAM layouts
    for name in ["sg13g2_stdcell.gds"] + [sram + ".gds" for sram in srams]:
        layout.read(os.path.join(kit, "gds", name))
        print(f"gds: merged {name}")

    # Keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(top)

    # Refuse empty cells and stray top cells
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    tops = [cell.name for cell in result.top_cells()]
    if tops != [TOP]:
        sys.exit(f"gds: top cells {tops}, expected only {TOP}")

    result.write(gds_file)
    print(f"gds: wrote {gds_file}, {result.cells()} cells, top {TOP}")


if __name__ == "__main__":
    main()
