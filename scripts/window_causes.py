import argparse
import os
import re
import sys

import klayout.db as db

# Drawn and fill datatypes of each metal in the platform's layer map
METALS = {
    "Metal1": (8, 1), "Metal2": (10, 2), "Metal3": (30, 3), "Metal4": (50, 4), "Metal5": (67, 5),
    "TopMetal1": (126, 6), "TopMetal2": (134, 7),
}
DRAWN, FILL = 0, 22
CAUSES = ("sram", "clock", "keepout", "routing")


def fail(message):
    print("window_causes: " + message, file=sys.stderr)
    sys.exit(2)


def table(path, header):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != header:
        fail(f"{path}: not a '{header}' file")
    return [line.split("\t") for line in lines[1:] if line.strip() and not line.startswith("#")]


# INPUTS

def read_rules(path):
    fills = {}
    for fields in table(path, "#lihir rules 1"):
        if fields[0] == "fill" and len(fields) == 8:
            fills[fields[1]] = {"to_fill": float(fields[4]), "to_other": float(fields[5])}
        elif fields[0] == "fillwidth" and len(fields) == 5:
            fills[fields[1]]["min_width"] = float(fields[2])
    return fills


def read_map(path, rule):
    windows = []
    for fields in table(path, "#lihir density 1"):
        if len(fields) != 14 or fields[0] != "window":
            fail(f"{path}: bad window record")
        if fields[1] != "after" or fields[2] != rule or fields[3] not in METALS:
            continue
        windows.append({
            "layer": fields[3], "box": tuple(float(v) for v in fields[4:8]), "base": float(fields[8]),
            "fill": float(fields[9]), "density": float(fields[10]), "min": float(fields[11]),
            "status": fields[13],
        })
    if not windows:
        fail(f"{path}: no window of {rule} after fill")
    return windows


def read_keepouts(path):
    keepouts = {}
    for fields in table(path, "#lihir keepouts 1"):
        if fields[0] == "keepout":
            keepouts[fields[1]] = (float(fields[2]), fields[3])
    return keepouts


def read_policy(path):
    layers, margin = 8, 3.0
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "keepout_layers":
            layers = 8 if words[1] == "all" else int(words[1])
        elif len(words) == 2 and words[0] == "density_margin_pct":
            margin = float(words[1])
    return layers, margin


def read_masters(path):
    masters = {}
    for fields in table(path, "#lihir masters 1"):
        if fields[0] == "master":
            masters.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    return masters


# Room that the planner's fill delay budgets refused, from the evidence of its unfixed report
def read_unfixed(path, rule):
    refused = {}
    for fields in table(path, "#lihir unfixed 1"):
        if len(fields) < 6 or fields[0] != "item" or not fields[2].startswith(rule + "@"):
            continue
        box = tuple(round(float(v), 3) for v in fields[2].split("@")[1].split(","))
        evidence = dict(pair.split("=", 1) for pair in fields[5].split() if "=" in pair)
        refused[(fields[3], box)] = (float(evidence.get("budget", 0)), float(evidence.get("budget_clock", 0)))
    return refused


def read_tiles(path, rule):
    tiles = {}
    for fields in table(path, "#lihir tiles 1"):
        if fields[0] == "window" and fields[1] == rule:
            tiles[(fields[2], tuple(round(float(v), 3) for v in fields[3:7]))] = (float(fields[7]), fields[10])
    return tiles


def block_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"CLASS\s+BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Placed block macros in um, and the clock nets that the DEF marks
def read_def_extras(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    blocks = []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    pattern = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, section.group(0) if section else ""):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        xlo, ylo = int(x) / units, int(y) / units
        blocks.append((name, master, (xlo, ylo, xlo + width, ylo + height)))
    clocks = set()
    nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    for statement in (nets.group(0) if nets else "").split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if found and re.search(r"\+\s*USE\s+CLOCK", statement):
            clocks.add(found.group(1))
    return blocks, clocks


def load_layout(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.map_file = os.path.abspath(layer_map)
    config.net_property_name = "net"
    config.produce_net_names = True
    layout = db.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        fail(f"{path}: {len(layout.top_cells())} top cells")
    return layout


# REGIONS OF ONE LAYER

def regions(layout, layer, keepouts, clocks, span, windows):
    top = layout.top_cell()
    dbu = layout.dbu
    number, level = METALS[layer]
    area = db.Region()
    for window in windows:
        area.insert(db.DBox(*window["box"]).to_itype(dbu))
    area.merge()

    def shapes(gds_layer, datatype):
        index = layout.find_layer(gds_layer, datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, area.bbox()))

    wires = shapes(number, DRAWN)
    fill = shapes(number, FILL)

    # Keepouts of this layer come from nets on it and on the layers that their reason reaches
    grown = {"clock": {}, "keepout": {}}
    reach = round((max([distance for distance, _ in keepouts.values()], default=0) + 1) / dbu)
    for other, (other_number, other_level) in METALS.items():
        index = layout.find_layer(other_number, DRAWN)
        if index is None:
            continue
        shapes_of = db.RecursiveShapeIterator(layout, top, index, area.bbox().enlarged(reach, reach))
        while not shapes_of.at_end():
            shape = shapes_of.shape()
            net = shape.property("net")
            if net is not None and net in keepouts:
                distance, reason = keepouts[net]
                if abs(other_level - level) <= span(reason) and distance > 0:
                    kind = "clock" if net in clocks else "keepout"
                    key = round(distance / dbu)
                    grown[kind].setdefault(key, db.Region()).insert(shape.polygon.transformed(shapes_of.trans()))
            shapes_of.next()
    kept = {}
    for kind, groups in grown.items():
        region = db.Region()
        for distance, group in groups.items():
            region += group.sized(distance)
        kept[kind] = region.merged()
    return wires, fill, kept


# CLASSIFICATION
# A window's shortfall is set against what each cause keeps from it: the room that only keepouts hold free, opened
# to the fill's minimum width and taken at the grid's coverage, the fill that budgets refused, and the metal that an
# SRAM lacks against the goal over the part of the window that it covers and keeps from fill. The largest of these
# is the cause when together they would cover the shortfall, and routing is the cause when they would not.
def classify(figures, coverage):
    shortfall = figures["short"]
    offers = {
        "sram": figures["sram_deficit"],
        "clock": coverage * figures["room_clock"] + figures["budget_clock"],
        "keepout": coverage * figures["room_keepout"] + figures["budget"],
    }
    if shortfall <= 0:
        return "none"
    if sum(offers.values()) >= shortfall:
        return max(offers, key=offers.get)
    return "routing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout with its fill")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the engine's density map of that layout")
    parser.add_argument("--keepouts", required=True, help="the fill planner's keepout state")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--policy", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's layer map")
    parser.add_argument("--timing", help="timing export, whose clock flags add to the DEF's")
    parser.add_argument("--tiles", help="KLayout's tile count of the streamed layout")
    parser.add_argument("--unfixed", help="the planner's unfixed report, for the fill that budgets refused")
    parser.add_argument("--rule", default="lef200")
    parser.add_argument("--target", action="store_true", help="sort the windows short of the target, not the limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fills = read_rules(args.rules)
    keepouts = read_keepouts(args.keepouts)
    keepout_layers, margin = read_policy(args.policy)
    masters = read_masters(args.masters)
    sizes = block_sizes(args.lef)
    blocks, clocks = read_def_extras(args.def_file, sizes)
    if args.timing:
        for fields in table(args.timing, "#lihir timing 1"):
            if fields[0] == "net" and "clock" in fields[-1].split(","):
                clocks.add(fields[1])
    tiles = read_tiles(args.tiles, args.rule) if args.tiles else {}
    refused = read_unfixed(args.unfixed, args.rule) if args.unfixed else {}

    def span(reason):
        if reason == "widened":
            return 8
        return keepout_layers if reason in ("setup_margin", "hold_margin") else 1

    windows = read_map(args.map, args.rule)
    low = [w for w in windows if w["density"] < w["min"] + (margin if args.target else 0)]
    layout = load_layout(args.def_file, args.lef, args.layer_map)
    dbu = layout.dbu
    counts = {cause: 0 for cause in CAUSES}
    rows = []
    for layer in sorted({w["layer"] for w in low}, key=lambda name: METALS[name][1]):
        mine = [w for w in low if w["layer"] == layer]
        rule = fills[layer]
        wires, fill, kept = regions(layout, layer, keepouts, clocks, span, mine)
        space = round(rule["to_other"] / dbu)
        half = round(rule["min_width"] / dbu / 2)
        coverage = 5.0 * 2.0 / ((5.0 + rule["to_fill"]) * (2.0 + rule["to_fill"]))
        # An SRAM keeps fill off the layers that it has metal on, and its own metal counts there
        covering = [(master, box) for name, master, box in blocks if masters.get(master, {}).get(layer, 0) > 0]
        blocked = wires.sized(space)
        for master, box in covering:
            blocked.insert(db.DBox(*box).to_itype(dbu))
        blocked.merge()
        taken = fill.sized(round(rule["to_fill"] / dbu))
        for window in mine:
            clip = db.Region(db.DBox(*window["box"]).to_itype(dbu))
            area = clip.area() * dbu * dbu
            free = clip - blocked - taken

            def room(region):
                return (free & region).sized(-half).sized(half).area() * dbu * dbu

            sram_area, sram_metal = 0.0, 0.0
            for master, box in covering:
                inside = (db.Region(db.DBox(*box).to_itype(dbu)) & clip).area() * dbu * dbu
                if inside > 0:
                    full = (box[2] - box[0]) * (box[3] - box[1])
                    sram_area += inside
                    sram_metal += masters.get(master, {}).get(layer, 0.0) * inside / full
            goal = window["min"] + (margin if args.target else 0)
            budget, budget_clock = refused.get((layer, tuple(round(v, 3) for v in window["box"])), (0.0, 0.0))
            figures = {
                "short": goal / 100 * area - window["base"] - window["fill"],
                "sram_deficit": max(0.0, goal / 100 * sram_area - sram_metal),
                "room_clock": room(kept["clock"]),
                "room_keepout": room(kept["keepout"] - kept["clock"]),
                "room_other": room(clip - kept["clock"] - kept["keepout"]),
                "budget": budget,
                "budget_clock": budget_clock,
                "routing": (wires & clip).area() * dbu * dbu / area * 100,
                "sram_share": 100 * sram_area / area,
            }
            cause = classify(figures, coverage)
            counts[cause] = counts.get(cause, 0) + 1
            check = ""
            if tiles:
                found = tiles.get((layer, tuple(round(v, 3) for v in window["box"])))
                check = "-" if found is None else f"{found[0]:.3f} {found[1]}"
            rows.append((layer, window, cause, figures, check))

    with open(args.out, "w") as out:
        out.write("#lihir causes 1\n# generated by scripts/window_causes.py\n")
        out.write("# layer xlo ylo xhi yhi density cause short_um2 sram_pct sram_deficit_um2 room_clock_um2 "
                  "budget_clock_um2 room_keepout_um2 budget_um2 room_other_um2 routing_pct klayout\n")
        for layer, window, cause, figures, check in rows:
            values = [layer, *[f"{v:.3f}" for v in window["box"]], f"{window['density']:.3f}", cause,
                      *[f"{figures[key]:.1f}" for key in ("short", "sram_share", "sram_deficit", "room_clock",
                                                        "budget_clock", "room_keepout", "budget", "room_other",
                                                        "routing")], check or "-"]
            out.write("window\t" + "\t".join(values) + "\n")
    summary = ", ".join(f"{cause} {count}" for cause, count in counts.items() if count)
    print(f"window_causes: {len(rows)} of {len(windows)} {args.rule} windows "
          f"{'short of the target' if args.target else 'low'}" + (f": {summary}" if rows else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
