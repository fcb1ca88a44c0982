import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's own LEF list is relative to its folder, so the LEFs are given by full path instead.
lefdef.lef_files = lef_files.split(",")
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
top_cell.name = top_name

# cell views
# Each library cell that the DEF placed as an abstract is filled from the kit's GDS. The kit ships no GDS of the
# SRAM macro, so its cell stays empty and is named in the log.
placed = {}
for cell_index in top_cell.each_child_cell():
    cell = layout.cell(cell_index)
    placed[cell.name] = cell
filled = set()
for path in gds_files.split(","):
    library = db.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        target = placed.get(library_cell.name)
        if target is None or target.name in filled:
            continue
        target.clear()
        target.copy_tree(library_cell)
        filled.add(target.name)

for name in sorted(set(placed) - filled):
    if not name.startswith("VIA") and "_via" not in name.lower():
        print(f"no GDS view: {name}", file=sys.stderr)

layout.write(out_file)
print(f"wrote {out_file}: {len(filled)} cells from the kit, top {top_name}")
