import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
sram = "fakeregfile_128x64"

# LEF AND LAYERS
# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so they are replaced by full ones.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    sram + ".lef")]
lefdef.macro_resolution_mode = 1
lefdef.produce_lef_pins = True
lefdef.lef_pins_suffix = ".PIN"
lefdef.lef_pins_datatype = 251

# CELL LAYOUTS
# Every macro is first made from its LEF. Standard cells are then emptied
# and filled from the kit's GDS. The SRAM has none and stays as its LEF
# made it.
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
library = db.Layout()
for path in cell_gds:
    library.read(path)
library_names = {cell.name for cell in library.each_cell()}

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_names:
        cell.clear()
        replaced += 1
    elif cell.name != sram and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for %s" % ", ".join(sorted(missing)[:20]))

conflicts = db.LoadLayoutOptions()
conflicts.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, conflicts)
top = layout.cell(top.name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# SRAM PINS
# The SRAM keeps its LEF pins and labels on the pin layers, and no drawn
# metal, like the kit's empty view. Its pins on drawn M4 would break the
# deck's width and spacing rules inside the block.
sram_cell = layout.cell(sram)
if sram_cell is None:
    sys.exit("the DEF places no %s" % sram)
pin_shapes = sum(sram_cell.shapes(index).size() for index in layout.layer_indexes()
                 if layout.get_info(index).datatype == 251)
if pin_shapes == 0:
    sys.exit("%s has no pin shapes" % sram)

layout.write(gds_path)
print("wrote %s: top %s, %d cells from the kit, %d SRAM pin shapes" % (
    gds_path, top.name, replaced, pin_shapes))
