# ==============================================================================
# stream_gds.py: DEF and cell layouts merged into one GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="layer map of the DEF reader")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Reader options
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = arguments.map
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    # Routed design with the cells as LEF views
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"error: {arguments.def_file} has no cell {arguments.top}")
        return 1

    # The LEF views are emptied, so the cells' own layouts fill them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # Only the design's tree is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        return 1

    result.write(arguments.out)
    print(f"wrote {arguments.out} with {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
