import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
# the kit's SRAM stand-ins have no layout and stay as empty cells (black boxes)
black_box = re.compile(r"^fake(ram|regfile)_")

def_file = globals()["def"]
blocks = globals().get("blocks", "").split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths are made absolute, because the technology file counts them from
# the DEF's folder and a via that is not found is dropped with a warning only
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the LEFs give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# a block's stream names its via cells as this DEF names its own, and a via
# of the same name can differ: the slice's rail via VIA45_1_2_58_58 has a
# 0.408 um M5 pad under its wide straps, the spine's one of 0.12 um. Merged
# under one name, the slice's cell took the spine's place and shorted VDD to
# VSS across the spine's strap pairs. Each block's via cells therefore take
# the block's name as a prefix before the merge.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in kit_layouts:
    layout.read(path, merge)
for path in blocks:
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{name}_{cell.name}"
    renamed = f"{out}.{name}.gds"
    block.write(renamed)
    layout.read(renamed, merge)
    os.remove(renamed)

# keep the design's own tree and nothing else that the cell libraries brought
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not black_box.match(cell.name):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        faults += 1

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells, {faults} faults")
sys.exit(1 if faults else 0)
