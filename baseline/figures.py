import argparse
import glob
import json
import math
import os
import statistics
import sys
import xml.etree.ElementTree as ElementTree

REROUTES = 10
# 1% false failure over the four figures, one-sided
COVERAGE = 1 - 0.01 / 4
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


# STUDENT T
# The regularized incomplete beta function by its continued fraction (modified Lentz), which converges for
# x < (a + 1) / (a + b + 2), and by the symmetry I_x(a, b) = 1 - I_(1-x)(b, a) elsewhere.
def incomplete_beta(a, b, x):
    if x <= 0.0:
        return 0.0
    if x >= 1.0:
        return 1.0
    if x > (a + 1) / (a + b + 2):
        return 1.0 - incomplete_beta(b, a, 1.0 - x)
    front = math.exp(math.lgamma(a + b) - math.lgamma(a) - math.lgamma(b) + a * math.log(x) + b * math.log1p(-x)) / a
    tiny = 1e-300
    c, d = 1.0, 1.0 - (a + b) * x / (a + 1)
    d = 1.0 / (d if abs(d) > tiny else tiny)
    result = d
    for m in range(1, 500):
        for numerator in (m * (b - m) * x / ((a + 2 * m - 1) * (a + 2 * m)),
                          -(a + m) * (a + b + m) * x / ((a + 2 * m) * (a + 2 * m + 1))):
            d = 1.0 + numerator * d
            d = 1.0 / (d if abs(d) > tiny else tiny)
            c = 1.0 + numerator / c
            c = c if abs(c) > tiny else tiny
            result *= c * d
        if abs(c * d - 1.0) < 1e-15:
            return front * result
    fail(f"the incomplete beta function did not converge at a {a}, b {b}, x {x}")


def student_cdf(t, dof):
    tail = 0.5 * incomplete_beta(dof / 2, 0.5, dof / (dof + t * t))
    return 1.0 - tail if t >= 0 else tail


def student_quantile(p, dof):
    if not 0.5 <= p < 1 or dof < 1:
        fail(f"no Student quantile at {p} with {dof} degrees of freedom")
    low, high = 0.0, 1.0
    while student_cdf(high, dof) < p:
        high *= 2
    for _ in range(200):
        middle = (low + high) / 2
        if student_cdf(middle, dof) < p:
            low = middle
        else:
            high = middle
    return (low + high) / 2


# A finished layout is one more reroute of the start, so its figure is bounded below by the one-sided prediction
# bound m - t * sqrt(1 + 1/n) * s of the n runs, and the tolerance is the start's figure less that bound.
def prediction_factor(runs):
    return student_quantile(COVERAGE, runs - 1) * math.sqrt(1 + 1 / runs)


# Each run folder holds the run's set.tsv and the timing.tsv of lihir time on its layout.
def run_record(folder):
    path = os.path.join(folder, "set.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    record = {"seed": None, "failed_seeds": "-", "size": None, "seconds": "-"}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[0] in record:
                record[fields[0]] = fields[1]
    if record["seed"] is None or record["size"] is None:
        fail(f"{path} gives no seed or no size")
    return record


def tolerance(start, folders, out, empty_set=False):
    if empty_set and folders:
        fail("an empty set takes no reroutes")
    if not empty_set and len(folders) != REROUTES:
        fail(f"the tolerance needs {REROUTES} reroutes, {len(folders)} given")
    reference = time_figures(start)
    records = [run_record(folder) for folder in folders]
    samples = [time_figures(os.path.join(folder, "timing.tsv")) for folder in folders]
    names = [name for name, _ in TOLERANCE_FIGURES]
    lines = ["#lihir tolerance 2", "# generated by baseline/figures.py; figures in ns"]
    if empty_set:
        lines.append("factor\t0\t-\t-")
    else:
        quantile = student_quantile(COVERAGE, len(folders) - 1)
        lines.append(f"factor\t{len(folders)}\t{quantile:.6f}\t{prediction_factor(len(folders)):.6f}")
    lines.append("start\t" + "\t".join(f"{reference[name]:.4f}" for name in names))
    for number, (record, sample) in enumerate(zip(records, samples), 1):
        fields = [number, record["seed"], record["failed_seeds"], record["size"], record["seconds"]]
        fields += [f"{sample[name]:.4f}" for name in names]
        lines.append("run\t" + "\t".join(str(field) for field in fields))
    rows = []
    for name, kind in TOLERANCE_FIGURES:
        if empty_set:
            rows.append((name, 0, 0.0, None, None, FLOORS[kind]))
            continue
        values = [sample[name] for sample in samples]
        mean = statistics.mean(values)
        spread = statistics.stdev(values)
        bound = mean - prediction_factor(len(values)) * spread
        rows.append((name, len(values), spread, mean, bound, max(reference[name] - bound, FLOORS[kind])))
    lines.append("mean\t" + "\t".join("-" if mean is None else f"{mean:.6f}" for _, _, _, mean, _, _ in rows))
    lines.append("bound\t" + "\t".join("-" if bound is None else f"{bound:.6f}" for _, _, _, _, bound, _ in rows))
    for name, count, spread, _, _, value in rows:
        lines.append(f"{name}\t{count}\t{spread:.6f}\t{value:.6f}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for name, count, spread, mean, bound, value in rows:
        if count:
            print(f"{name}: start {reference[name]:.4f}, mean {mean:.6f}, s {spread:.6f}, bound {bound:.6f}, "
                  f"tolerance {value:.6f}")
        else:
            print(f"{name}: no net was rerouted, tolerance {value:.6f} (floor)")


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
    command.add_argument("--empty-set", action="store_true", help="no net was rerouted, so the floors hold")
    command.add_argument("runs", nargs="*", help="folder of each reroute, with its set.tsv and timing.tsv")
    command = commands.add_parser("quantile", help="Student t quantile")
    command.add_argument("probability", type=float)
    command.add_argument("dof", type=int)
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
    elif args.command == "quantile":
        print(f"{student_quantile(args.probability, args.dof):.6f}")
    else:
        tolerance(args.start, args.runs, args.out, args.empty_set)


if __name__ == "__main__":
    main()
