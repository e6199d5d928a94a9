import sys

import klayout.db as db

ACTIV = (1, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
NWELL = (31, 0)
BOUNDARY = (189, 4)

TOP = "deck_case"

# PLANTED MARKERS
# Rule and the box in um of the shapes that break it, one rule of each group. The unit cell's own offgrid vertex is
# expected once at each of its four placements.
EXPECTED = [
    ("M1.b", 10.0, 10.0, 12.1, 11.0),
    ("M2.b", 10.0, 20.0, 12.12, 21.0),
    ("Act.a", 10.0, 30.0, 10.1, 31.0),
    ("Cnt.a", 10.0, 40.0, 10.2, 40.2),
    ("metal2_drw_Offgrid", 10.0, 50.0, 11.0, 51.0),
    ("metal3_drw_Angle45", 10.0, 60.0, 13.0, 61.7),
    ("NW.b1", 10.0, 70.0, 31.0, 74.0),
]
UNIT_PLACEMENTS = [("r0", 40.0, 10.0), ("m0", 40.0, 30.0), ("r90", 40.0, 50.0), ("r180", 40.0, 70.0)]
UNIT_OFFGRID = (0.0025, 0.0)

# CLIP CASE
# An edit at EDIT that breaks M2.b with its neighbour is taken back. The layout after the revert has a new M1.b
# inside the window and a Metal1 wire whose end reaches 0.1 um across the window's edge, which the cut leaves as a
# sliver below the minimum width.
EDIT = (70.0, 40.0)
WINDOW = (40.0, 10.0, 100.0, 70.0)
NEW_MARKER = ("M1.b", 72.0, 44.0)
SLIVER = (99.9, 30.0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def unit_cell(layout):
    cell = layout.create_cell("deck_unit")
    offset_x, offset_y = UNIT_OFFGRID
    cell.shapes(layout.layer(*METAL1)).insert(db.DPolygon([
        db.DPoint(offset_x, offset_y), db.DPoint(1.0, 0.0), db.DPoint(1.0, 2.0), db.DPoint(0.0, 2.0)]))
    return cell


def draw_split(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    box(top, layout, BOUNDARY, 0, 0, 110, 90)

    # one marker of each rule group
    box(top, layout, METAL1, 10, 10, 11, 11)
    box(top, layout, METAL1, 11.1, 10, 12.1, 11)
    box(top, layout, METAL2, 10, 20, 11, 21)
    box(top, layout, METAL2, 11.12, 20, 12.12, 21)
    box(top, layout, ACTIV, 10, 30, 10.1, 31)
    box(top, layout, CONT, 10, 40, 10.2, 40.2)
    box(top, layout, METAL2, 10.0025, 50, 11, 51)
    top.shapes(layout.layer(*METAL3)).insert(db.DPolygon([db.DPoint(10, 60), db.DPoint(13, 60), db.DPoint(10, 61.7)]))
    box(top, layout, NWELL, 10, 70, 20, 74)
    box(top, layout, NWELL, 21, 70, 31, 74)

    # the unit cell in four orientations
    unit = unit_cell(layout)
    for orientation, x, y in UNIT_PLACEMENTS:
        trans = db.DCplxTrans.from_s(f"{orientation} *1 {x},{y}")
        top.insert(db.DCellInstArray(unit.cell_index(), trans))
    layout.write(path)


def draw_clip(before_path, after_path):
    for path, reverted in ((before_path, False), (after_path, True)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(TOP)
        box(top, layout, BOUNDARY, 0, 0, 140, 80)
        x, y = EDIT
        box(top, layout, METAL2, x + 1.1, y, x + 2.1, y + 1)
        if not reverted:
            box(top, layout, METAL2, x, y, x + 1, y + 1)
        else:
            rule, mx, my = NEW_MARKER
            box(top, layout, METAL1, mx - 1, my, mx, my + 1)
            box(top, layout, METAL1, mx + 0.1, my, mx + 1.1, my + 1)
            sx, sy = SLIVER
            box(top, layout, METAL1, sx, sy, sx + 20, sy + 0.3)
        layout.write(path)


if __name__ == "__main__":
    folder = sys.argv[1]
    draw_split(f"{folder}/split.gds")
    draw_clip(f"{folder}/before.gds", f"{folder}/after.gds")
