# Final layout stream

import os
import re
import sys
import tempfile

import pya

# Read the DEF with the platform's layer map and every LEF by its full path,
# since the technology file names them relative to the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
print(f"Read {def_file} with {len(lefs.split())} LEF files")
top_cell = layout.cell(top)

# Empty every cell that a library stream will fill, keeping the vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the standard cells from the kit's streams
for path in cell_gds.split():
    layout.read(path)
    print(f"Merged {path}")

# Bring in each hardened block under a new cell, then point its instances at it.
# Cells that the level already holds are kept, so nothing is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name

    # Rename the block's vias, since the level's DEF can make a via of the
    # same name with other cuts (VIA_VIA45_1_2_58_58 at the top), which the
    # block would then take instead of its own
    for cell in source.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{name}_{cell.name}"
    handle, renamed = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    source.write(renamed)

    placeholder = layout.cell(name)
    if placeholder is not None:
        placeholder.name = name + "_abstract"
    layout.read(renamed, block_options)
    os.remove(renamed)
    block_cell = layout.cell(name)
    if placeholder is not None:
        for instance in list(top_cell.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = block_cell.cell_index()
        layout.delete_cell(placeholder.cell_index())
    print(f"Merged block {name} from {path}")

# Keep only the design's tree and check that no cell came out empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed is not None and empty_allowed.match(cell.name):
            print(f"Cell {cell.name} has no layout, allowed")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is not placed")
        errors += 1

result.write(out)
print(f"Wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
