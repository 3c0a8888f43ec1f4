import argparse
import os
import sys

import klayout.db as db

TOP = "azimuthal_integrator"
# the 512-bin derivative names its own memories
MACROS = (os.environ.get("MACRO_MASTERS") or "RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist").split()


def kit_view(platform, kit, kind, name):
    """The platform's view of a macro where it has one, else the kit's, as the layout reads them."""
    own = os.path.join(platform, kind, f"{name}.{kind}")
    return own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell and macro layouts.")
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--out", default="build/layout/final.gds")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    # All LEF paths are absolute, because the reader takes relative ones from the DEF's folder
    # and drops the vias of a DEF read from elsewhere with only a warning.
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [kit_view(platform, kit, "lef", name) for name in MACROS]

    # The antenna diode is missing from the platform's cell layout, so the kit's is read.
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds_files += [kit_view(platform, kit, "gds", name) for name in MACROS]

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_resolution_mode = 2

    # routed design, with every cell left empty for its layout
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    top.name = TOP
    empty = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

    # cell and macro layouts fill the empty cells by name
    for path in gds_files:
        layout.read(path)
    missing = sorted(name for name in empty if layout.cell(name).is_ghost_cell())
    if missing:
        sys.exit(f"no layout for {', '.join(missing)}")

    # library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("the merged layout has more than one top cell")

    # The sign-off LVS takes pin shapes from datatype 2 and labels from 25 on each metal. A pin
    # shape that the map put elsewhere is copied there.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 16:
            target = layout.layer(info.layer, 2)
            top.shapes(target).insert(top.shapes(index))
        if info.datatype == 2:
            pins += top.shapes(index).size()

    layout.write(arguments.out)
    print(f"gds: {arguments.out}, top cell {TOP}, {len(empty)} cells from {len(gds_files)} layouts, {pins} pin shapes")


if __name__ == "__main__":
    main()
