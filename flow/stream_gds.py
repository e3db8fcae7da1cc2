# GDS of a routed layout

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
block_lefs = [os.path.abspath(path) for path in os.environ.get("BLOCK_LEFS", "").split()]
block_gds = [os.path.abspath(path) for path in os.environ.get("BLOCK_GDS", "").split()]

# Reader settings and layer map of the kit's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Views, with every LEF path made absolute, because the technology counts them from the DEF's folder
lef_dir = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
sram_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram7_64x256", "fakeram7_256x256")]
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + sram_lefs + block_lefs
config.read_lef_with_def = False

# Take each cell's drawing from the kit's GDS, as an instance, where the LEF names it as FOREIGN
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]
config.macro_layout_files = cell_gds + block_gds
config.macro_resolution_mode = 0
options.lefdef_config = config

print(f"reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)

# Stop on a cell that kept only its LEF outline
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name.endswith(("_R", "_L", "_SL")) and name not in kit_cells)
if missing:
    sys.exit(f"cells without a drawing: {missing[:10]}")
empty = sorted(name for name in placed if name in kit_cells and layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"cells left empty: {empty[:10]}")

# Take the kit's cells inside the hardened blocks from the same drawing
# Each block's GDS brings its own copies, which the reader keeps apart under a numbered name.
for cell in list(layout.each_cell()):
    match = re.match(r"^(.*)\$\d+$", cell.name)
    if match and match.group(1) in kit_cells and layout.has_cell(match.group(1)):
        original = layout.cell(match.group(1)).cell_index()
        for parent in list(cell.each_parent_cell()):
            for instance in [item for item in layout.cell(parent).each_inst() if item.cell_index == cell.cell_index()]:
                instance.cell_index = original
        layout.delete_cell(cell.cell_index())

# Stop on a hardened block whose drawing did not come in
blocks = set()
for path in block_gds:
    drawn = db.Layout()
    drawn.read(path)
    blocks.update(cell.name for cell in drawn.top_cells())
hollow = sorted(name for name in blocks if name not in placed or layout.cell(name).bbox().empty())
if hollow:
    sys.exit(f"hardened blocks without a drawing: {hollow}")

print(f"writing {gds_file}: top cell {top.name}, {len(placed)} cell kinds, {top.child_instances()} instances")
# Without time stamps, so that the same layout always streams to the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
