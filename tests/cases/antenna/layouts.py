# ---------------------------------------------------------------------
# layouts.py
# Small layouts that the stricter antenna reading must judge
# ---------------------------------------------------------------------
"""Writes two layouts with the top cell capelin into the folder given:
edge.gds, a gate whose Metal1 plate reaches its driver's diffusion only
through Metal2, and clean.gds, the same with a small plate. The kit's
antenna deck passes both; the stricter reading must fail edge.gds."""

import sys

import klayout.db as db

# Layers of the kit (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def build(path, plate):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("capelin")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Gate, its poly contact and a square Metal1 plate of side plate um
    box(ACTIV, 0, 0, 2, 0.5)
    box(GATPOLY, 0.9, -0.3, 1.1, 2.0)
    box(GATPOLY, 0.8, 1.6, 1.2, 2.0)
    box(CONT, 0.92, 1.7, 1.08, 1.86)
    box(METAL1, 0.5, 1.5, 0.5 + plate, 1.5 + plate)

    # Metal2 from the plate to a driver's diffusion 50 um away
    box(VIA1, 0.6, 1.3 + plate, 0.79, 1.49 + plate)
    box(METAL2, 0.5, 1.1 + plate, 60, 1.5 + plate)
    box(ACTIV, 50, 0, 51, 1)
    box(CONT, 50.42, 0.42, 50.58, 0.58)
    box(METAL1, 50, 0, 51, 1.5 + plate)
    box(VIA1, 50.4, 1.2 + plate, 50.59, 1.39 + plate)

    layout.write(path)


folder = sys.argv[1] if len(sys.argv) > 1 else "."
build(f"{folder}/clean.gds", 3.0)
build(f"{folder}/edge.gds", 30.0)
