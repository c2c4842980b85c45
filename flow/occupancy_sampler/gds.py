# Occupancy sampler GDS merge

import re
import sys

import pya

# Take the settings that klayout -rd gives: tech, lefs, def_file, gds, blocks, allow_empty and out
lefs = lefs.split()
cell_gds = gds.split()
block_gds = blocks.split()
empty_allowed = re.compile(allow_empty)

# Read the DEF with the platform's layer map, the LEF files named here rather than relative to the DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

# Read the cells' own layouts, and find the blocks' top cells by name
library = pya.Layout()
for path in cell_gds:
    library.read(path)
print(f"gds: {library.cells()} cells read from {len(cell_gds)} files")
block_names = {}
for path in block_gds:
    probe = pya.Layout()
    probe.read(path)
    block_names[probe.top_cell().name] = path
print(f"gds: blocks {', '.join(sorted(block_names))}")

# Put each cell's own layout in place of its abstract. A cell allowed to stay empty keeps no shapes, so that its
# abstract's pins do not pass for drawn metal. Blocks are read whole further down.
missing = []
replaced = 0
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name in block_names:
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty_allowed.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        elif not (cell.name.upper().startswith("VIA") and not cell.is_empty()):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"gds: {replaced} cells taken from the libraries, {len(emptied)} left empty ({', '.join(sorted(set(emptied)))})")
if missing:
    print(f"gds: no layout for {len(missing)} cells, as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Read each block's GDS over its abstract. Cells of the same name, the kit's cells and the vias, are taken over
# from the block's file, which drew them from the same sources.
for name, path in block_names.items():
    layout.cell(name).clear()
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        print(f"gds: block {name} is empty after reading {path}")
        sys.exit(1)
    box = cell.dbbox()
    print(f"gds: block {name} read from {path}, {box.width():.3f} x {box.height():.3f} um")

if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells after the merge: {', '.join(c.name for c in layout.top_cells())}")
    sys.exit(1)

# Write the merged layout, keeping the cells as instances
layout.write(out)
print(f"gds: wrote {out}")
