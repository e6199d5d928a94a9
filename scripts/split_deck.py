import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import deck_markers  # noqa: E402

# RULE GROUPS
# Each group is one KLayout process, named, with its mode, its tables and the GDS layer numbers that it reads (None
# for every layer). The groups are balanced on their CPU time in a split run on the full pktbuf. The well tables
# stay together and read the whole layout, because their rules follow nets through the metal stack. The offgrid and
# angle tables check each layer on its own. In deep mode they took 15 of the 28 minutes of one process, so they run
# flat, and on two halves of the layers, because reading the layers flat is most of their time.
GEOMETRY = ["offgrid", "angle"]
GROUPS = [
    ("wells", "deep", ["nwell", "nbulay", "pwellblock"], None),
    ("contacts", "deep", ["cont", "contbar", "psd", "schottkydiode"], None),
    ("gatpoly", "deep", ["gatpoly", "gatpolyfiller"], None),
    ("activ", "deep", ["activ", "activfiller", "thickgateox", "latchup", "npnsubstratetie"], None),
    ("metal1", "deep", ["metal1", "via1", "pin"], None),
    ("metals", "deep", ["metaln", "vian", "metalnfiller", "topvia1", "topmetal1", "topmetal1filler", "topvia2",
                        "topmetal2", "topmetal2filler", "passiv", "sealring", "mim", "copperpillar", "pad",
                        "solderbump", "metalslits", "lbe", "forbidden"], None),
    ("geometry_cont_metal1", "flat", GEOMETRY, {6, 8, 19}),
    ("geometry_rest", "flat", GEOMETRY, "rest"),
]
BOUNDARY = (189, 4)

TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]


def fail(message):
    print("split_deck: " + message, file=sys.stderr)
    sys.exit(1)


def kit_deck(deck):
    """The kit's main deck, which is either the deck itself or the file that it includes."""
    with open(deck) as text:
        included = re.findall(r"^#\s*%include\s+(\S+)", text.read(), re.M)
    for path in [deck] + included:
        path = os.path.join(os.path.dirname(os.path.abspath(deck)), path)
        if os.path.isdir(os.path.join(os.path.dirname(path), "rule_decks")):
            return path
    fail(f"{deck} is not the kit's deck and includes no deck beside a rule_decks folder")


def kit_tables(main_deck):
    tables = []
    for folder in TABLE_FOLDERS:
        path = os.path.join(os.path.dirname(main_deck), "rule_decks", folder)
        for name in sorted(os.listdir(path)):
            if name.endswith(".drc"):
                tables.append(re.sub(r"^(\d+_)+", "", name[:-4]))
    if not tables:
        fail(f"no rule tables beside {main_deck}")
    return tables


def plan_groups(tables):
    listed = {table for _, _, group, _ in GROUPS for table in group}
    unknown = sorted(listed - set(tables))
    if unknown:
        fail(f"the kit has no table {unknown[0]}")
    groups = list(GROUPS)
    rest = [table for table in tables if table not in listed]
    if rest:
        groups.append(("other", "deep", rest, None))
    return groups


# The layers of a group go to a GDS of their own, with the die's boundary, so that the layout's extent stays the
# same. The last geometry group takes every layer that no other one names.
def write_layer_copies(gds, groups, folder):
    if all(layers is None for _, _, _, layers in groups):
        return {name: gds for name, _, _, _ in groups}
    layout = db.Layout()
    layout.read(gds)
    named = set().union(*[layers for _, _, _, layers in groups if isinstance(layers, set)])
    copies = {}
    for name, _, _, layers in groups:
        if layers is None:
            copies[name] = gds
            continue
        options = db.SaveLayoutOptions()
        options.deselect_all_layers()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            wanted = info.layer not in named if layers == "rest" else info.layer in layers
            if wanted or (info.layer, info.datatype) == BOUNDARY:
                options.add_layer(index, info)
        copies[name] = os.path.join(folder, f"{name}.gds")
        layout.write(copies[name], options)
    return copies


# Every switch that widens the run beyond its tables is turned off, so each process runs only the tables it is given.
def group_command(deck, gds, topcell, report, mode, tables):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"run_mode={mode}", "-rd", f"tables={' '.join(tables)}"]
    if tables != ["main"]:
        for switch in ["no_feol", "no_beol", "no_offgrid", "no_angle", "no_pin", "no_forbidden"]:
            command += ["-rd", f"{switch}=true"]
    return command


def run_group(deck, gds, topcell, folder, group):
    name, mode, tables, _ = group
    # KLayout takes a relative report path from the input's folder, so every path is made absolute.
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    log = os.path.join(folder, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = group_command(deck, gds, topcell, report, mode, tables)
    if os.path.exists("/usr/bin/time"):
        command = ["/usr/bin/time", "-v"] + command
    start = time.time()
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as text:
        logged = text.read()
    if code != 0:
        fail(f"group {name} exited with {code}, see {log}")
    if f"tables selected: {' '.join(tables)}" not in logged or "completed in" not in logged:
        fail(f"group {name} did not run its tables to the end, see {log}")
    # KLayout exits with 0 when it cannot save the report, and says so only in its log.
    if re.search(r"^ERROR", logged, re.M) or not os.path.exists(report):
        fail(f"group {name} wrote no report, see {log}")
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", logged)
    cpu = sum(float(value) for value in re.findall(r"(?:User|System) time \(seconds\): ([\d.]+)", logged))
    return name, report, seconds, cpu, int(peak.group(1)) if peak else 0


# MERGE
# The groups share no table, so a rule reported by two of them means that the split ran a table twice.
def merge(reports, topcell, out):
    merged = rdb.ReportDatabase("Kit deck, split over rule groups")
    merged.top_cell_name = topcell
    categories = {}
    cells = {}
    owner = {}
    for group, path in reports:
        report = rdb.ReportDatabase("")
        report.load(path)
        local_cells = {}
        for cell in report.each_cell():
            key = (cell.name(), cell.variant())
            if key not in cells:
                cells[key] = merged.create_cell(cell.name(), cell.variant(), cell.layout_name())
                for reference in cell.each_reference():
                    parent = report.cell_by_id(reference.parent_cell_id)
                    parent_key = (parent.name(), parent.variant())
                    if parent_key not in cells:
                        cells[parent_key] = merged.create_cell(parent.name(), parent.variant(), parent.layout_name())
                    cells[key].add_reference(rdb.RdbReference(reference.trans, cells[parent_key].rdb_id()))
            local_cells[cell.rdb_id()] = cells[key]
        for item in report.each_item():
            source = report.category_by_id(item.category_id())
            name = source.name()
            if owner.setdefault(name, group) != group:
                fail(f"rule {name} is reported by the groups {owner[name]} and {group}")
            if name not in categories:
                categories[name] = merged.create_category(name)
                categories[name].description = source.description
            copy = merged.create_item(local_cells[item.cell_id()].rdb_id(), categories[name].rdb_id())
            for value in item.each_value():
                copy.add_value(value)
    merged.save(out)
    return merged.num_items()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True, help="the kit's DRC deck, or a deck that includes it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True, help="folder for the group reports, deck.lyrdb and markers.tsv")
    parser.add_argument("--jobs", type=int, default=len(GROUPS), help="processes at a time")
    parser.add_argument("--one", action="store_true", help="run the whole deck in one process instead")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    args.deck = os.path.abspath(args.deck)
    os.makedirs(args.out, exist_ok=True)
    gds = os.path.abspath(args.gds)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    if args.one:
        groups = [("one", "deep", ["main"], None)]
    else:
        groups = plan_groups(kit_tables(kit_deck(args.deck)))

    start = time.time()
    copies = write_layer_copies(gds, groups, args.out)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda group: run_group(args.deck, copies[group[0]], args.topcell, args.out, group),
                                groups))
    wall = time.time() - start

    reports = [(name, report) for name, report, _, _, _ in results]
    merged = os.path.join(args.out, "deck.lyrdb")
    items = merge(reports, args.topcell, merged)
    layout, top = deck_markers.read_layout(gds, args.topcell)
    names = None
    if any(mode == "flat" for _, mode, _, _ in groups):
        names = deck_markers.layer_names(os.path.join(os.path.dirname(kit_deck(args.deck)), "rule_decks",
                                                      "layers_def.drc"))
    markers = []
    for (_, report), (_, mode, _, _) in zip(reports, groups):
        markers += deck_markers.flatten(report, layout, top, names if mode == "flat" else None)
    lines = [f"group\t{name}\t{seconds:.1f}\t{cpu:.1f}\t{peak // 1024}\t{' '.join(tables)}"
             for (name, _, seconds, cpu, peak), (_, _, tables, _) in zip(results, groups)]
    lines += [f"wall\t{wall:.1f}", f"items\t{items}"]
    deck_markers.write_markers(os.path.join(args.out, "markers.tsv"), markers, lines)
    print(f"split_deck: {len(groups)} groups in {wall:.0f} s, {items} report items, {len(markers)} markers placed "
          f"in {args.topcell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
