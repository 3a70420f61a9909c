# Routed DEF to GDS with the kit's cell layouts, by the platform's KLayout layer map
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
macro_masters = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"]
empty_allowed = re.compile(r"fakeram")


# Cells stay instances. The kit's SRAM macros have no layout and stay empty cells (black boxes); any
# other cell without a layout is an error.
def main(def_path, gds_path, top):
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, which loses the vias of a DEF
    # streamed from elsewhere without an error, so every LEF is given by its full path
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
                        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
                        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef")] + \
                       [os.path.join(lef_dir, master + ".lef") for master in macro_masters]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_path, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds_merge: no cell {top} in {def_path}")

    # Cells from the LEF hold only their pins: clear them for the kit's layouts, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavour in ("L", "SL"):
        layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # The top cell and what it uses, without the rest of the libraries
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if empty_allowed.match(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds_merge: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"gds_merge: ERROR {cell.name} is not placed under {top}")
            errors += 1

    merged.write(gds_path)
    print(f"gds_merge: wrote {gds_path}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds_merge.py DEF GDS TOP")
    sys.exit(main(*sys.argv[1:]))
