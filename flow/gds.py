import re
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
EMPTY_ALLOWED = re.compile(r"fakeram7_.*")

platform = globals()["platform"]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_256x256", "fakeram7_64x256")]
cell_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are given by full path, since the technology file's own paths count from
# the DEF's folder and a miss there loses the vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell but the vias is emptied, and the kit's GDS fills in the standard cells. The
# SRAMs have no layout in the kit and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not EMPTY_ALLOWED.fullmatch(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1

# PINS
# The block's pins are drawn on the drawing datatype too, so that the metal under each
# label is there for the rule deck, which reads datatype 0 alone.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
print(f"pin shapes copied to datatype {DRAWN_DATATYPE}: {copied}")

# The merged layout keeps the top cell and what it uses.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

top.write(globals()["gds_file"])
print(f"wrote {globals()['gds_file']}: top cell {top.name}, {layout.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
