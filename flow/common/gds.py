import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the cells' own layouts in place of their LEF views.")
parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map and reader settings")
parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, technology first")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and of hardened partitions")
parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The LEF paths are made absolute, because the reader would take them from
# the DEF's folder and lose every via without an error.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
if len(layout.top_cells()) != 1:
    sys.exit(f"gds: {args.def_file} gives {len(layout.top_cells())} top cells")
top = layout.top_cell()

# Cells take their layouts from the libraries, in the order given. A cell
# that an earlier layout already drew, such as a kit cell inside a routed
# partition, keeps that drawing.
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, library_options)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")

layout.write(args.out)
print(f"gds: wrote {args.out}, {len(top.called_cells())} cells under {top.name}")
