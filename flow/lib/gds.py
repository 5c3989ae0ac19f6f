# Stream a routed DEF to GDS

import sys

import klayout.db as db


def main():
    def_file, gds_file, layer_map, tech_lef = sys.argv[1:5]
    cell_lefs = sys.argv[5].split()
    cell_gds_files = sys.argv[6].split()

    # Load the kit's cell layouts
    cells = db.Layout()
    for name in cell_gds_files:
        cells.read(name)
    print(f"gds: {cells.cells()} cells from {len(cell_gds_files)} files")

    # Read the DEF, taking every cell from the kit's layouts
    # The LEF views only place the cells, and the shapes come from the kit's GDS.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = [tech_lef] + cell_lefs
    config.read_lef_with_def = False
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 0
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Stop on a placed cell that has no layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:8])}")

    # Write the GDS with the top cell named as the design
    # The header gets no date, so that the same DEF always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"gds: {gds_file}, top cell {top.name}, {top.child_instances()} instances, {shapes} shapes in the top cell")


if __name__ == "__main__":
    main()
