# GDS of the final layout

import klayout.db as db

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()

# Read the DEF with the kit's layer map and every LEF by its full path
# A LEF path taken from the technology file would count from the DEF's folder, and the vias would be lost.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"{def_file} holds no cell {top}")
print(f"read {def_file}: {len(layout.top_cells())} top cells, dbu {layout.dbu}")

# Replace each standard cell's abstract by its layout from the kit
# The SRAMs have no layout in the kit and stay as their LEF pins.
used = {cell.name for cell in layout.each_cell()}
replaced = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"{path} has dbu {library.dbu}, the layout {layout.dbu}")
    for source in library.each_cell():
        if source.name not in used or source.name in replaced:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"read {path}: {len(replaced)} cells replaced so far")

masters = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
missing = sorted(name for name in masters if name not in replaced and "_ASAP7_75t_" in name)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, such as {missing[0]}")
abstracts = sorted(name for name in masters - replaced if not name.startswith("VIA"))
print(f"{len(masters & replaced)} placed cells with layout, kept as abstracts: {' '.join(abstracts)}")

# Drop the cells that nothing places, then write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(out, writer)
print(f"wrote {out}")
