# GDS stream-out of csce

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


for name in ("design", "def_file", "lyt", "lyp", "lef_files", "gds_files", "out_file"):
    if name not in globals():
        fail(f"missing -rd {name}")

# Write a run-time copy of the technology next to the DEF
# KLayout reads LEF paths relative to the DEF's folder. A LEF that is not
# found costs the GDS its vias with only a warning, so each path is
# checked here and written relative to that folder.
def_dir = os.path.dirname(os.path.abspath(def_file))
lefs = lef_files.split()
for lef in lefs:
    if not os.path.isfile(lef):
        fail(f"LEF {lef} not found")
relative = [os.path.relpath(os.path.realpath(lef), os.path.realpath(def_dir)) for lef in lefs]
with open(lyt) as source:
    technology_text = source.read()
technology_text = re.sub(
    r"<lef-files>.*?</lef-files>",
    "".join(f"<lef-files>{path}</lef-files>" for path in relative),
    technology_text,
)
technology_copy = os.path.join(def_dir, f"{design}.lyt")
with open(technology_copy, "w") as copy:
    copy.write(technology_text)
technology = pya.Technology()
technology.load(technology_copy)
options = technology.load_layout_options

# Read the DEF with the LEF abstracts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"DEF has no top cell {design}")
print(f"gds: read {def_file}")

# Replace the abstracts by the cells' and macros' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    if not os.path.isfile(gds):
        fail(f"GDS {gds} not found")
    layout.read(gds)
    print(f"gds: merged {gds}")

# Keep the top cell and what it uses
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    fail("the layout has no via cells, so the LEF vias were not read")
print(f"gds: {final.cells()} cells, {vias} via cells")
# Write without the time of writing, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"gds: wrote {out_file}")

# Draw a picture of the routed layout, about 800 pixels tall
# Only met2 to met5 are shown, since the lower layers and the cell
# outlines fill the picture at this scale.
if "png" in globals():
    shown = {(69, 20), (70, 20), (71, 20), (72, 20)}
    view = pya.LayoutView()
    view.load_layout(out_file, technology.name)
    view.load_layer_props(lyp)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if not node.has_children():
            node.visible = (node.source_layer, node.source_datatype) in shown
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = final_top.dbbox()
    height = 800
    width = int(round(height * box.width() / box.height()))
    view.save_image(png, width, height)
    print(f"gds: wrote {png}")
