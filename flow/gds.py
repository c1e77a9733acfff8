# GDS of mar_top from the routed DEF and the kit's cell layouts (klayout -zz -r flow/gds.py -rd ...)
#
# Variables from -rd: platform_lyt, def_file, gds_file, top, lefs (tech LEF first), cell_gds,
# black_boxes (masters with no layout, kept as empty cells), lyt_file (written here).

import os
import sys
from xml.etree import ElementTree

import pya

# technology file
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, and a GDS streamed with
# paths that do not resolve loses its vias with a warning only, so the copy names them
# relative to the DEF.
def_folder = os.path.dirname(os.path.realpath(def_file))
tree = ElementTree.parse(platform_lyt)
lefdef = tree.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for lef in lefs.split():
    entry = ElementTree.SubElement(lefdef, "lef-files")
    entry.text = os.path.relpath(os.path.realpath(lef), def_folder)
tree.getroot().find("base-path").text = def_folder
tree.write(lyt_file)

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options

# routed design
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

# The DEF reader draws each master from its LEF; those drawings give way to the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# top cell and what it places, without the rest of the libraries
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
empty_allowed = set(black_boxes.split())
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and cell.name not in empty_allowed:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
boxes = sorted(cell.name for cell in result.each_cell() if cell.name in empty_allowed)
print(f"gds: {sum(1 for _ in result.each_cell()) - 1} cells under {top}, black boxes: {' '.join(boxes) or 'none'}")
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")

result.write(gds_file)
print(f"gds: wrote {gds_file}")
