# ============================================================================
# picture.py - layout picture of a level's final GDS
# ============================================================================
#
# usage: picture.py GDS PNG WIDTH [PARTITION]

import math
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
partition = sys.argv[4] if len(sys.argv) > 4 else None

ACTIV = db.LayerInfo(1, 0)

# Read the level
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    raise SystemExit(f"picture: cannot read {gds}: {error}")
if len(layout.top_cells()) != 1:
    raise SystemExit(f"picture: {gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()


def placements(cell):
    if cell.cell_index() == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    for parent in cell.each_parent_inst():
        array = parent.child_inst().cell_inst
        for outer in placements(layout.cell(parent.parent_cell_index())):
            found += [outer * trans for trans in array.each_cplx_trans()]
    return found


def outlines(cells):
    return [trans * cell.bbox() for cell in cells for trans in placements(cell)]


# Memory macros
# The memory library names its leaf cells RM_IHPSG13_1P_* as well, so a
# macro is such a cell placed by a cell from outside the library.
memory_cells = list(layout.cells("RM_IHPSG13_1P_*"))
memory_indexes = {cell.cell_index() for cell in memory_cells}
macros = [cell for cell in memory_cells
          if any(parent not in memory_indexes for parent in cell.each_parent_cell())]
macro_boxes = outlines(macros)
if not macro_boxes:
    raise SystemExit(f"picture: no RM_IHPSG13_1P_* macro in {gds}")

# Partition instances
partition_boxes = []
if partition:
    partition_cells = [cell for cell in layout.cells(partition) if cell.cell_index() != top.cell_index()]
    partition_boxes = outlines(partition_cells)
    if not partition_boxes:
        raise SystemExit(f"picture: no instance of {partition} in {gds}")

# Cells by their active area
# Only the device layer is drawn, so the supply straps and routing stay out.
# Filler cells carry tap diffusion along every row and would paint the whole
# core, so their Activ is removed in memory.
activ = layout.find_layer(ACTIV)
if activ is None:
    raise SystemExit(f"picture: no Activ layer in {gds}")
for cell in layout.cells("sg13g2_fill_*"):
    cell.shapes(activ).clear()

# Outline layers
layers = {name: layout.layer(db.LayerInfo(name)) for name in ("die", "macros", "partitions")}
top.shapes(layers["die"]).insert(top.bbox())
for box in macro_boxes:
    top.shapes(layers["macros"]).insert(box)
for box in partition_boxes:
    top.shapes(layers["partitions"]).insert(box)

# View
view = lay.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Layer styles
# Later layers are painted over earlier ones, so the solid macro boxes hide
# the macros' own devices.
styles = (
    ("die",        "#000000", None,      1),
    (str(ACTIV),   "#3a6ea5", "#3a6ea5", 0),
    ("macros",     "#8a4b00", "#f0a030", 1),
    ("partitions", "#c00000", None,      4),
)
for source, frame, fill, line in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int((fill or frame)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = line
    view.insert_layer(view.end_layers(), node)

# Scale bar below the die
die = top.dbbox()
length = 10 ** math.floor(math.log10(die.width() / 5))
length *= max(k for k in (1, 2, 5) if k * length <= die.width() / 5)
margin = die.height() * 0.08
ruler = lay.Annotation()
ruler.p1 = db.DPoint(die.left, die.bottom - margin / 2)
ruler.p2 = db.DPoint(die.left + length, die.bottom - margin / 2)
ruler.fmt = f"{length:g} um"
view.insert_annotation(ruler)

area = db.DBox(die.left - margin / 2, die.bottom - margin, die.right + margin / 2, die.top + margin / 2)
height = round(width * area.height() / area.width())
view.save_image_with_options(png, width, height, 0, 3, 0, area, False)
print(f"picture: {png} {width} x {height} px, {len(macro_boxes)} macros, {len(partition_boxes)} partitions")
