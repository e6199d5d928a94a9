import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CUT_LAYERS = [(6, 0), (19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]


def fail(message):
    print("stream_gds: " + message, file=sys.stderr)
    sys.exit(1)


def read_rules(path):
    fills = {}
    with open(path) as rules:
        lines = rules.read().splitlines()
    if not lines or lines[0] != "#lihir rules 1":
        fail(f"{path}: not a rule file")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "fill":
            if len(fields) != 8:
                fail(f"{path}:{number}: fill record needs 7 fields")
            fills[fields[1]] = (int(fields[6]), int(fields[7]))
    return fills


# The deck reads fill as <layer>_filler = get_polygons(layer, datatype); every fill layer of the rules must match
def check_datatypes(fills, deck):
    with open(deck) as text:
        found = dict(re.findall(r"^(\w+)_filler = get_polygons\((\d+, \d+)\)", text.read(), re.M))
    names = {"Activ": "activ", "GatPoly": "gatpoly", "TopMetal1": "topmetal1", "TopMetal2": "topmetal2"}
    for layer, (number, datatype) in fills.items():
        deck_name = names.get(layer, layer.lower())
        if deck_name not in found:
            fail(f"density deck has no filler layer for {layer}")
        if found[deck_name] != f"{number}, {datatype}":
            fail(f"{layer} fill is {number}/{datatype} in the rules, {found[deck_name]} in the density deck")


# DEF fill is streamed through the layer map, so its FILL lines must give the rules' datatypes too
def check_map(fills, layer_map):
    mapped = {}
    with open(layer_map) as text:
        for line in text:
            words = line.split()
            if len(words) == 4 and words[1] == "FILL":
                mapped[words[0]] = (int(words[2]), int(words[3]))
    for layer, target in fills.items():
        if layer in ("Activ", "GatPoly"):
            continue
        if mapped.get(layer) != target:
            fail(f"{layer} fill is {target[0]}/{target[1]} in the rules, {mapped.get(layer)} in {layer_map}")


def read_front_end_fill(path, fills):
    shapes = []
    with open(path) as changes:
        lines = changes.read().splitlines()
    if not lines or lines[0] not in ("#lihir changes 1", "#lihir changes 2", "#lihir changes 3"):
        fail(f"{path}: not a change list")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] != "fill" or fields[1] not in ("Activ", "GatPoly"):
            continue
        if len(fields) != 6:
            fail(f"{path}:{number}: fill record needs 5 fields")
        rects = [piece.split(",") for piece in fields[5].split(";") if piece]
        if len(rects) != int(fields[4]):
            fail(f"{path}:{number}: shape count {fields[4]} but {len(rects)} shapes")
        for rect in rects:
            shapes.append((fills[fields[1]], db.DBox(*[float(value) for value in rect])))
    return shapes


# A run-time copy of the platform's technology with absolute paths, because KLayout resolves the .lyt's relative
# paths from the DEF's folder. Each output has its own copy, because two streams may share a folder.
def technology_copy(lyt, layer_map, out):
    tree = ElementTree.parse(lyt)
    lefdef = tree.getroot().find("reader-options/lefdef")
    lefdef.find("map-file").text = os.path.abspath(layer_map)
    copy = os.path.splitext(os.path.abspath(out))[0] + ".lyt"
    tree.write(copy)
    return copy


# Tokens that follow a point in a DEF and are no via name
NOT_VIAS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "NEW", "MASK", "RECT", "VIRTUAL", "DO", "STEP"}


def via_uses(def_file):
    with open(def_file) as text:
        tokens = re.findall(r"\)\s+([^\s(;+]+)", text.read())
    return sum(1 for token in tokens if token not in NOT_VIAS)


# CLIPS
def read_windows(path):
    windows = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] == "window":
                windows.append(db.DBox(*[float(value) for value in fields[1:5]]))
    if not windows:
        fail(f"{path} gives no window")
    return windows


# Shapes of the top cell are cut at a window's edge, and a cell that crosses it becomes a cut copy of its own, so the
# deck sees exactly what lies inside. The windows' cells are flattened into one top cell of the design's name,
# because the deck's markers in the top cell are the ones traced to edits.
def clip(layout, top, windows):
    result = db.Layout()
    result.dbu = layout.dbu
    # The clip keeps layer indices, not layer numbers, so the target needs the same layers at the same indices.
    for index in layout.layer_indexes():
        result.insert_layer_at(index, layout.get_info(index))
    boxes = [window.to_itype(layout.dbu) for window in windows]
    pieces = layout.multi_clip_into(top.cell_index(), result, boxes)
    clipped = result.create_cell(top.name + "_clip")
    for index in pieces:
        clipped.insert(db.CellInstArray(index, db.Trans()))
    clipped.flatten(1, True)
    clipped.name = top.name
    return result, clipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and SRAM LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and SRAM GDS")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--deck", required=True, help="the kit's density deck, for the filler datatypes")
    parser.add_argument("--changes", help="change list whose Activ and GatPoly fill goes into the GDS")
    parser.add_argument("--clip", help="file of windows in um; only these windows are written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fills = read_rules(args.rules)
    check_datatypes(fills, args.deck)
    check_map(fills, args.map)
    front_end = read_front_end_fill(args.changes, fills) if args.changes else []

    tech = db.Technology()
    tech.load(technology_copy(args.lyt, args.map, args.out))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.map_file = os.path.abspath(args.map)

    # DEF with its wiring and fill
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"DEF gives {len(tops)} top cells")
    top = tops[0]

    # Every DEF via must come out with its cuts
    cut_indices = [layout.find_layer(number, datatype) for number, datatype in CUT_LAYERS]
    cut_indices = [index for index in cut_indices if index is not None]
    via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    empty_vias = [cell.name for cell in via_cells if all(cell.bbox(index).empty() for index in cut_indices)]
    via_names = {cell.cell_index() for cell in via_cells}
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index in via_names)
    uses = via_uses(args.def_file)
    if placed < uses:
        fail(f"{placed} vias placed for {uses} in the DEF, the reader dropped vias it could not find in the LEF")
    if empty_vias:
        fail(f"{len(empty_vias)} via cells without cuts, first {empty_vias[0]}")

    # Cells from the library and SRAM GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(layout.cell(top.name))
    # Only a master that the DEF places must have shapes; the SRAM GDS holds empty cells of its own deeper down.
    top_index = result_top.cell_index()
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.cell_index() != top_index and top_index in list(cell.each_parent_cell())]
    if empty:
        fail(f"{len(empty)} cells have no GDS, first {empty[0]}")

    # Front-end fill that the DEF cannot carry
    for (number, datatype), box in front_end:
        result_top.shapes(result.layer(number, datatype)).insert(box)

    # The clip must not outlive the layout that it was cut from, so both are kept.
    windows = read_windows(args.clip) if args.clip else []
    written, written_top = clip(result, result_top, windows) if windows else (result, result_top)

    cuts = sum(1 for number, datatype in CUT_LAYERS[1:] if written.find_layer(number, datatype) is not None
               for _ in written_top.begin_shapes_rec(written.find_layer(number, datatype)))
    written.write(args.out)
    clipped = f", cut to {len(windows)} windows" if windows else ""
    print(f"stream_gds: {args.out}{clipped}, {placed} vias placed for {uses} in the DEF, {cuts} cuts, "
          f"{len(front_end)} front-end fill shapes")
    # The clip goes first, or Python may free the layout under it on the way out and crash after the GDS is written.
    del written_top, written
    return 0


if __name__ == "__main__":
    sys.exit(main())
