import argparse
import glob
import json
import math
import os
import statistics
import sys
import xml.etree.ElementTree as ElementTree

# Student t at 99.75% with four degrees of freedom
T_QUANTILE = 5.60
REROUTES = 5
FLOORS = {"wns": 0.003, "tns": 0.030}
TOLERANCE_FIGURES = [("setup_wns_slow", "wns"), ("setup_tns_slow", "tns"), ("hold_wns_fast", "wns"),
                     ("hold_tns_fast", "tns")]


def fail(message):
    print("figures: " + message, file=sys.stderr)
    sys.exit(1)


# TIMING
# signoff writes one slack line for every timed endpoint and the worst slack of each side in sta.tsv.
def corner_folder(signoff, role):
    folders = sorted(glob.glob(os.path.join(signoff, "timing", "*", role + "_*")))
    modes = {os.path.basename(os.path.dirname(folder)) for folder in folders}
    if len(folders) != 1 or len(modes) != 1:
        fail(f"{signoff}: expected one {role} corner in one mode, found {folders}")
    return folders[0]


def corner_timing(signoff, role):
    path = os.path.join(corner_folder(signoff, role), "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    worst = {}
    total = {"max": 0.0, "min": 0.0}
    endpoints = {"max": 0, "min": 0}
    ended = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, slack = fields[1], float(fields[4])
                endpoints[side] += 1
                total[side] += min(slack, 0.0)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended or set(worst) != {"max", "min"} or not endpoints["max"] or not endpoints["min"]:
        fail(f"{path} is incomplete")
    figures = {}
    for side, label in (("max", "setup"), ("min", "hold")):
        if math.isinf(worst[side]):
            fail(f"{path}: {label} has no constrained endpoint")
        figures[f"{label}_wns_{role}"] = worst[side]
        figures[f"{label}_tns_{role}"] = total[side]
        figures[f"{label}_endpoints_{role}"] = endpoints[side]
    return figures


def timing(signoff):
    return {**corner_timing(signoff, "slow"), **corner_timing(signoff, "fast")}


# ANTENNA DECK
def antenna_items(lyrdb):
    root = ElementTree.parse(lyrdb).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


# SIGN-OFF REPORT
def signoff_report(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return json.load(stream)


def items_of(report, check, status=("fail", "error")):
    result = report["checks"].get(check)
    if result is None:
        return None
    return [item for item in result.get("items", []) if item.get("status") in status]


def record(folder, run):
    signoff = os.path.join(folder, f"signoff_{run}")
    report = signoff_report(signoff)
    rows = [("verdict", report["verdict"])]
    for name, result in report["checks"].items():
        rows.append((f"check_{name}", result["status"]))
    for name in ("placed_cells", "cell_area_um2", "macro_area_um2", "utilisation_pct", "die_area_um2", "core_area_um2",
                 "vias", "wire_length_um", "router_violations", "drc_violations", "setup_slack_ns", "hold_slack_ns"):
        if name in report["figures"]:
            rows.append((name, report["figures"][name]))
    for name, value in timing(signoff).items():
        rows.append((name, f"{value:.4f}" if isinstance(value, float) else value))
    for check in ("antenna", "drc", "routing"):
        failed = items_of(report, check)
        if failed is None:
            rows.append((f"{check}_items", "not run"))
            continue
        rows.append((f"{check}_failed_items", len(failed)))
        for item in failed:
            rows.append((f"{check}_item", f"{item.get('name', '?')} {item.get('text', '')}"[:240]))
    lyrdb = os.path.join(folder, f"antenna_{run}.lyrdb")
    if not os.path.isfile(lyrdb):
        fail(f"{lyrdb} is missing")
    deck = antenna_items(lyrdb)
    rows.append(("strict_antenna_markers", sum(deck.values())))
    for category, count in sorted(deck.items()):
        rows.append((f"strict_antenna_{category}", count))
    tiles = os.path.join(folder, f"tiles_{run}.tsv")
    if os.path.isfile(tiles):
        windows = {}
        with open(tiles) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "window":
                    continue
                key = (fields[1], fields[2])
                count, bad, lowest, highest = windows.get(key, (0, 0, 100.0, 0.0))
                density = float(fields[7])
                windows[key] = (count + 1, bad + (fields[10] != "ok"), min(lowest, density), max(highest, density))
        rows.append(("tile_violations", sum(bad for _, bad, _, _ in windows.values())))
        for (rule, layer), (count, bad, lowest, highest) in sorted(windows.items()):
            rows.append((f"tiles_{rule}_{layer}", f"{bad} of {count} windows out, density {lowest:.1f} to {highest:.1f}%"))
    else:
        rows.append(("tile_violations", "not run"))
    vias = os.path.join(folder, f"{run}_vias.tsv")
    with open(vias) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("single_signal", "signal_vias") or fields[0] == "single_layer":
                rows.append(("_".join(fields[:-1]), fields[-1]))
    return rows


# TOLERANCE
def time_figures(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "#lihir time 1":
        fail(f"{path} is not a table of lihir time")
    figures = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in dict(TOLERANCE_FIGURES):
            continue
        try:
            value = float(fields[1])
        except ValueError:
            fail(f"{path}: {fields[0]} is {fields[1]!r}, not a number")
        if not math.isfinite(value):
            fail(f"{path}: {fields[0]} is {fields[1]}, so the block has no constrained path on that side")
        figures[fields[0]] = value
    missing = [name for name, _ in TOLERANCE_FIGURES if name not in figures]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures


# A finished layout is one more reroute of the start, so its figure is bounded below by the prediction bound of the
# five runs, and the tolerance is the start's figure less that bound.
def tolerance(start, runs, out):
    if len(runs) != REROUTES:
        fail(f"the tolerance needs {REROUTES} reroutes, {len(runs)} given")
    reference = time_figures(start)
    samples = [time_figures(path) for path in runs]
    factor = T_QUANTILE * math.sqrt(1 + 1 / REROUTES)
    rows = []
    notes = []
    for name, kind in TOLERANCE_FIGURES:
        values = [sample[name] for sample in samples]
        mean = statistics.mean(values)
        spread = statistics.stdev(values)
        bound = mean - factor * spread
        rows.append(f"{name}\t{len(values)}\t{spread:.6f}\t{max(reference[name] - bound, FLOORS[kind]):.6f}")
        notes.append(f"# {name}: start {reference[name]:.4f}, runs " + " ".join(f"{value:.4f}" for value in values)
                     + f", mean {mean:.6f}, bound {bound:.6f}")
        print(notes[-1][2:] + f", s {spread:.6f}")
    with open(out, "w") as stream:
        stream.write("#lihir tolerance 1\n# generated by baseline/figures.py; figures in ns\n")
        stream.write("\n".join(notes + rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing", help="WNS and TNS of one signoff run")
    command.add_argument("signoff")
    command = commands.add_parser("record", help="figures of the start or the baseline")
    command.add_argument("folder")
    command.add_argument("run", choices=["start", "baseline"])
    command.add_argument("--out", required=True)
    command = commands.add_parser("tolerance", help="tolerance of the four timing figures")
    command.add_argument("--start", required=True, help="timing.tsv of lihir time on the start")
    command.add_argument("--out", required=True)
    command.add_argument("runs", nargs="+", help="timing.tsv of lihir time on each reroute")
    args = parser.parse_args()

    if args.command == "timing":
        for name, value in timing(args.signoff).items():
            print(f"{name}\t{value}")
    elif args.command == "record":
        rows = record(args.folder, args.run)
        with open(args.out, "w") as stream:
            stream.write("#lihir figures 1\n# generated by baseline/figures.py\n")
            for name, value in rows:
                stream.write(f"{name}\t{value}\n")
    else:
        tolerance(args.start, args.runs, args.out)


if __name__ == "__main__":
    main()
