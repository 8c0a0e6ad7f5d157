import os
import sys

import klayout.db as db


def main(def_file, gds_file, lef_files, cell_gds_files, layer_map):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.abspath(name) for name in lef_files]
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Each cell and memory drawn from its LEF abstract is replaced by its
    # layout. The memories share their bit cells by name, and each copy
    # overwrites the last, since they are the same.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in cell_gds_files:
        layout.read(name, gds_options)

    # every placed master needs its layout
    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.name.startswith("VIA") or child.name.startswith("via"):
            continue
        if child.is_empty() or child.bbox().empty():
            missing.append(child.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # no timestamps, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"gds: {gds_file}, top {top.name}, {top.child_cells()} masters")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    main(arguments[0], arguments[1], arguments[2].split(), arguments[3].split(), arguments[4])
