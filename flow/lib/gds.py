# ============================================================================
# gds.py  GDS of a routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--black-box", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF files are given by absolute path: the technology file names them
# relative to the DEF's folder, and vias would be lost without a warning.
def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF placed takes the kit's layout in place of its LEF
# abstract and stays an instance. Cells without a layout that are not named
# as black boxes stop the stream.
def lef_macros(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def merge_cells(layout, cell_files, black_box, macros):
    sources = {}
    for path in cell_files:
        library = db.Layout()
        library.read(path)
        sources_of_file = {cell.name: (library, cell) for cell in library.each_cell()}
        for name, item in sources_of_file.items():
            sources.setdefault(name, item)

    missing = []
    merged = 0
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        if cell.name in sources:
            cell.clear()
            cell.copy_tree(sources[cell.name][1])
            merged += 1
        elif not (black_box and re.fullmatch(black_box, cell.name)):
            missing.append(cell.name)

    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    return merged


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    merged = merge_cells(layout, arguments.cells, arguments.black_box, lef_macros(arguments.lef))
    layout.write(arguments.out)
    top = layout.top_cell()
    print(f"gds: {arguments.out} with top cell {top.name}, {merged} cell layouts merged, "
          f"{top.child_instances()} instances")


if __name__ == "__main__":
    main()
