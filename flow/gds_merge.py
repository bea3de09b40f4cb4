import re

import klayout.db as db

# INPUTS
# Passed with -rd: def, out, tech (the .lyt), lefs and gds (lists split on spaces),
# and black_boxes, a pattern of the cells that have no layout.
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
block_files = globals().get("blocks", "").split()
black_box = re.compile(globals()["black_boxes"])

# DEF WITH VIAS
# Every LEF is named with its full path, since the technology file would look for its
# LEFs beside the DEF and the GDS would then lose its vias.
technology = db.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those cells are emptied and filled
# again from the kit's GDS by name, and a black box stays empty. Vias keep their shapes.
kit_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in kit_cells or black_box.match(cell.name):
        cell.clear()

for path in gds_files:
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds the kit's cells and vias too. Only its top cell is taken over,
# with its instances of kit cells pointed at the cells already in the layout, so that
# no kit cell gets its shapes twice. Its other cells, vias above all, are copied under
# names of their own, since the top's vias of the same name can differ.
for path in block_files:
    library = db.Layout()
    library.read(path)
    source = library.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise RuntimeError(f"{path}: no instance of {source.name} in the layout")
    target.clear()
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = library.cell(instance.cell_index)
        if child.name in kit_cells or black_box.match(child.name):
            mapped = layout.cell(child.name)
            if mapped is None:
                mapped = layout.create_cell(child.name)
                mapped.copy_tree(child)
        else:
            mapped = layout.cell(f"{source.name}_{child.name}")
            if mapped is None:
                mapped = layout.create_cell(f"{source.name}_{child.name}")
                mapped.copy_tree(child)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)

missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not black_box.match(layout.cell(index).name)
)
if missing:
    raise RuntimeError("no layout for " + " ".join(missing))

# WRITE
# The time stamps are zeroed and the library is named after the top cell, so that a
# rebuild from the same DEF gives the same bytes. The library name would otherwise be
# that of the last kit GDS read.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = top.name
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}: {len(top.called_cells())} cells under {top.name}")
