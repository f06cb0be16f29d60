# GDS of a routed level from its DEF and the cells' own layouts

import sys

import pya

# Layer map of the platform, LEF paths of our own
# The technology file names its LEFs relative to the folder that it is read
# from, which drops every via of a DEF streamed from elsewhere. The full paths
# are given here instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: the DEF holds no cell {top}")

# Outline as the L
# A placement blockage over a corner of the die is a notch that the level above
# owns. It is cut from the outline, and every placement blockage is dropped, so
# that neither marker lies in the notch once the GDS is merged.
outline = layout.find_layer(options.lefdef_config.cell_outline_layer)
blockages = layout.find_layer(options.lefdef_config.placement_blockage_layer)
if blockages is not None:
    if outline is not None:
        die = design.bbox_per_layer(outline)
        corners = [die.p1, die.p2, pya.Point(die.left, die.top), pya.Point(die.right, die.bottom)]
        notches = [polygon for polygon in pya.Region(design.shapes(blockages)).each_merged()
                   if any(polygon.inside(corner) for corner in corners)]
        if notches:
            remaining = pya.Region(design.shapes(outline)) - pya.Region(notches)
            design.shapes(outline).clear()
            design.shapes(outline).insert(remaining)
    design.shapes(blockages).clear()

# Cells from their GDS
# The DEF reader draws each cell from its LEF. Those drawings are cleared, so
# that the library's GDS fills the same cells. Via cells stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in cells.split():
    layout.read(library)

# The design alone, without the libraries' other cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# A black box (a macro without a layout) stays an empty cell where it is listed.
allowed = set(empty_cells.split())
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in allowed | {top}]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in result.top_cells() if cell.name != top]
if orphans:
    sys.exit(f"stream: cells outside the design: {' '.join(orphans[:10])}")

# No time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds, save)
print(f"stream: {gds} holds {top} with {result.cells() - 1} cells")
