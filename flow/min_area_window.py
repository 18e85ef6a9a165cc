# ============================================================================
# min_area_window.py - area of the merged polygon under one point of a GDS
# ============================================================================
#
# Stands in for one sign-off DRC item that the run reports on its own cut of
# the layout (signoff/pending): the shapes of LAYER that touch a square
# window around (X, Y) are merged, through the whole hierarchy, and the
# polygon that holds the point must reach MIN_AREA (um2). A polygon that
# runs past the window is counted only inside it, so its area can only be
# read low, never high.
#
#   $PYTHON_EXE flow/min_area_window.py GDS TOPCELL LAYER/DATATYPE X Y MIN_AREA [HALF_WIDTH]
#
# Exit 0 when the area reaches MIN_AREA, 1 when it does not, 2 when the
# check cannot run (a missing file, cell or layer, or no shape at the point).

import sys

import klayout.db as db


def main(argv):
    if len(argv) not in (7, 8):
        print(__doc__ or "usage: min_area_window.py GDS TOPCELL LAYER/DATATYPE X Y MIN_AREA [HALF_WIDTH]")
        return 2
    path, top_name, layer_text = argv[1], argv[2], argv[3]
    x, y, min_area = float(argv[4]), float(argv[5]), float(argv[6])
    half = float(argv[7]) if len(argv) == 8 else 40.0

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"min_area_window: ERROR cannot read {path}: {error}")
        return 2
    top = layout.cell(top_name)
    if top is None:
        print(f"min_area_window: ERROR no cell {top_name} in {path}")
        return 2
    number, datatype = (int(part) for part in layer_text.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"min_area_window: ERROR no layer {layer_text} in {path}")
        return 2

    window = db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)
    shapes = db.Region(top.begin_shapes_rec_touching(index, window))
    merged = (shapes & db.Region(window)).merged()
    point = db.DPoint(x, y).to_itype(layout.dbu)
    probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    hits = [polygon for polygon in merged.interacting(probe).each()]
    if not hits:
        print(f"min_area_window: ERROR no {layer_text} shape at ({x}, {y}) in {path}")
        return 2
    area = max(polygon.area() for polygon in hits) * layout.dbu * layout.dbu
    box = hits[0].bbox().to_dtype(layout.dbu)
    verdict = "PASS" if area >= min_area else "FAIL"
    print(f"min_area_window: {verdict}, {layer_text} at ({x}, {y}) in {top_name}: "
          f"{area:.4f} um2 against {min_area} (polygon {box}, window +-{half} um)")
    return 0 if area >= min_area else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
