import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

HEADER = "#lihir deck markers 1"


def fail(message):
    print("deck_markers: " + message, file=sys.stderr)
    sys.exit(1)


# FLATTENING
# The deck in deep mode reports a marker in the lowest cell that holds all of its shapes, and which cell that is
# depends on the rules that ran before in the same process. Markers are therefore compared only after they are placed
# at every instance of their cell in the top cell's coordinates.

def orientation(trans):
    return (trans.is_mirror(), round(trans.angle) % 360)


def placements(layout, top, names):
    found = {name: [] for name in names}
    targets = [layout.cell(name).cell_index() for name in names if layout.cell(name) is not None]
    if not targets:
        return found
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        name = layout.cell(iterator.inst_cell().cell_index()).name
        found[name].append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return found


def variant_orientation(variant):
    if not variant:
        return None
    trans = db.DCplxTrans.from_s(variant)
    # Only orientation variants are known from the deck so far. A grid or magnification variant would need the
    # reducer's own rule to pick its instances, so it stops the run rather than being placed wrongly.
    if trans.disp.x != 0 or trans.disp.y != 0 or abs(trans.mag - 1.0) > 1e-9:
        fail(f"cell variant {variant} is not a pure orientation and cannot be flattened")
    return orientation(trans)


def to_dbu(value, dbu):
    return int(round(value / dbu))


def point_key(point, dbu):
    return (to_dbu(point.x, dbu), to_dbu(point.y, dbu))


def contour_key(points, dbu):
    return tuple(sorted(point_key(point, dbu) for point in points))


def geometry(value, trans, dbu):
    """Canonical key and box in um of one report value, placed by trans."""
    if value.is_edge_pair():
        pair = value.edge_pair().transformed(trans)
        edges = sorted(tuple(sorted((point_key(edge.p1, dbu), point_key(edge.p2, dbu))))
                       for edge in (pair.first, pair.second))
        return "e:" + "/".join(";".join(f"{x},{y}" for x, y in edge) for edge in edges), pair.bbox()
    if value.is_edge():
        edge = value.edge().transformed(trans)
        ends = sorted((point_key(edge.p1, dbu), point_key(edge.p2, dbu)))
        return "l:" + ";".join(f"{x},{y}" for x, y in ends), edge.bbox()
    if value.is_polygon() or value.is_box() or value.is_path():
        if value.is_polygon():
            polygon = value.polygon().transformed(trans)
        elif value.is_box():
            polygon = db.DPolygon(value.box()).transformed(trans)
        else:
            polygon = value.path().polygon().transformed(trans)
        contours = [contour_key(polygon.each_point_hull(), dbu)]
        contours += sorted(contour_key(polygon.each_point_hole(hole), dbu) for hole in range(polygon.holes()))
        return "p:" + "|".join(";".join(f"{x},{y}" for x, y in contour) for contour in contours), polygon.bbox()
    if value.is_text():
        text = value.text().transformed(trans)
        return f"t:{text.string}@{to_dbu(text.x, dbu)},{to_dbu(text.y, dbu)}", db.DBox(text.x, text.y, text.x, text.y)
    return "s:" + value.to_s(), db.DBox()


# A flat run reports every marker in the top cell. A marker of a check on one layer belongs to the top cell only
# where the top cell's own shapes on that layer touch it, and to the placed cells otherwise, as a deep run would
# report it. Markers of the placed cells carry "-" as their cell.
GEOMETRY_CATEGORY = re.compile(r"^(\w+)_(Offgrid|Angle90|Angle45|Acute)$")


def origin_in_flat_run(category, top, box, layout, layer_names):
    match = GEOMETRY_CATEGORY.match(category)
    if not match or match.group(1) not in layer_names:
        return top.name
    index = layout.find_layer(*layer_names[match.group(1)])
    if index is None:
        return "-"
    search = box.to_itype(layout.dbu).enlarged(1, 1)
    return top.name if any(True for _ in top.shapes(index).each_touching(search)) else "-"


def flatten(report_path, layout, top, layer_names=None):
    """Every marker of a report as (category, origin cell, key, box), one for each placement of its cell. Given the
    deck's layer names, the report is taken as flat."""
    report = rdb.ReportDatabase("")
    report.load(report_path)
    cells = {cell.rdb_id(): cell for cell in report.each_cell()}
    names = {cell.name() for cell in cells.values() if cell.name() != top.name}
    missing = [name for name in names if layout.cell(name) is None]
    if missing:
        fail(f"{report_path}: cell {missing[0]} is not in the layout")
    placed = placements(layout, top, names)
    markers = []
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).path().replace("'", "")
        cell = cells[item.cell_id()]
        if cell.name() == top.name:
            transforms = [db.DCplxTrans()]
        else:
            wanted = variant_orientation(cell.variant())
            transforms = [trans for trans in placed[cell.name()] if wanted is None or orientation(trans) == wanted]
            if not transforms:
                fail(f"{report_path}: no placement of {cell.qname()} in the layout")
        for value in item.each_value():
            for trans in transforms:
                key, box = geometry(value, trans, layout.dbu)
                origin = cell.qname()
                if layer_names is not None and cell.name() == top.name:
                    origin = origin_in_flat_run(category, top, box, layout, layer_names)
                markers.append((category, origin, key, box))
    return markers


def layer_names(layers_def):
    """The deck's layer names and their GDS layer and datatype."""
    with open(layers_def) as text:
        found = re.findall(r"^(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", text.read(), re.M)
    if not found:
        fail(f"{layers_def} defines no layer")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def read_layout(path, topcell):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(topcell) if topcell else layout.top_cell()
    if top is None:
        fail(f"{path} has no cell {topcell}")
    return layout, top


# MARKER FILES
def write_markers(path, markers, lines=()):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for line in lines:
            out.write(line + "\n")
        for category, cell, key, box in markers:
            out.write(f"marker\t{category}\t{cell}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}"
                      f"\t{key}\n")


def read_markers(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path}: not a marker file")
    markers = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] != "marker":
            continue
        if len(fields) != 8:
            fail(f"{path}:{number}: a marker needs 7 fields")
        box = db.DBox(*[float(value) for value in fields[3:7]])
        markers.append((fields[1], fields[2], fields[7], box))
    return markers


def marker_set(markers):
    return Counter((category, key) for category, _, key, _ in markers)


# COMPARISON
def compare(first, second):
    only_first = marker_set(first) - marker_set(second)
    only_second = marker_set(second) - marker_set(first)
    return only_first, only_second


# CLIP RECHECK
# A clip cuts shapes at its edge and leaves out whatever lies beyond it, so a rule that reaches across the edge can
# flag shapes that are legal in the whole layout. Markers within the reach of a window's edge are dropped, and so is
# every marker that the same window of the layout before the revert shows as well.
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


def inside_core(box, windows, reach):
    for window in windows:
        core = window.enlarged(-reach, -reach)
        if not core.empty() and core.contains(box.p1) and core.contains(box.p2):
            return True
    return False


def recheck(before, after, windows, reach):
    kept = [marker for marker in after if not windows or inside_core(marker[3], windows, reach)]
    earlier = marker_set(before)
    new = [marker for marker in kept if earlier[(marker[0], marker[2])] == 0]
    return kept, new


# COMMANDS
def command_flatten(args):
    layout, top = read_layout(args.gds, args.topcell)
    markers = []
    for report in args.report:
        markers += flatten(report, layout, top)
    write_markers(args.out, markers)
    print(f"deck_markers: {len(markers)} markers in {args.out}")
    return 0


def command_compare(args):
    first = read_markers(args.first)
    second = read_markers(args.second)
    only_first, only_second = compare(first, second)
    print(f"{args.first}: {len(first)} markers, {len(marker_set(first))} distinct")
    print(f"{args.second}: {len(second)} markers, {len(marker_set(second))} distinct")
    for label, missing in ((args.first, only_first), (args.second, only_second)):
        for (category, key), count in sorted(missing.items())[:20]:
            print(f"only in {label}: {category} {key} x{count}")
    if only_first or only_second:
        print(f"deck_markers: the marker sets differ, {sum(only_first.values())} and {sum(only_second.values())} apart")
        return 1
    print("deck_markers: the marker sets are equal")
    return 0


def command_recheck(args):
    windows = read_windows(args.windows) if args.windows else []
    kept, new = recheck(read_markers(args.before), read_markers(args.after), windows, args.reach)
    write_markers(args.out, new, [f"window\t{window.left:.3f}\t{window.bottom:.3f}\t{window.right:.3f}\t{window.top:.3f}"
                                  for window in windows])
    print(f"deck_markers: {len(kept)} markers inside the windows, {len(new)} of them new")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flatten", help="place every marker of the reports in the top cell")
    flat.add_argument("--gds", required=True)
    flat.add_argument("--topcell")
    flat.add_argument("--report", nargs="+", required=True)
    flat.add_argument("--out", required=True)

    pair = commands.add_parser("compare", help="compare two marker files as sets")
    pair.add_argument("first")
    pair.add_argument("second")

    clip = commands.add_parser("recheck", help="the markers after a revert that the layout before lacks")
    clip.add_argument("--before", required=True)
    clip.add_argument("--after", required=True)
    clip.add_argument("--windows", help="without windows the whole layout counts")
    clip.add_argument("--reach", type=float, default=0.0, help="um within a window's edge where markers are dropped")
    clip.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"flatten": command_flatten, "compare": command_compare, "recheck": command_recheck}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
