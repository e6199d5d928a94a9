import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# Property names of the deck for each layer of the build
DECK_RATIOS = {"m1_ratio": "Metal1", "v1_ratio": "Via1", "m2_ratio": "Metal2", "v2_ratio": "Via2",
               "m3_ratio": "Metal3", "v3_ratio": "Via3", "m4_ratio": "Metal4", "v4_ratio": "Via4",
               "m5_ratio": "Metal5", "tv1_ratio": "TopVia1", "tm1_ratio": "TopMetal1", "tv2_ratio": "TopVia2",
               "tm2_ratio": "TopMetal2"}


def fail(message):
    print("compare: " + message, file=sys.stderr)
    sys.exit(2)


def box_key(xs, ys):
    return (round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))


def read_deck(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        box = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon", "box")):
                points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)]
                box = box_key([x for x, _ in points], [y for _, y in points])
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match and match.group(1) in DECK_RATIOS:
                ratios[DECK_RATIOS[match.group(1)]] = float(match.group(2))
        if box is None:
            fail(f"{path}: a {rule} marker has no polygon")
        markers.append((rule, box, ratios))
    return markers


def read_model(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != "#lihir deck 1":
        fail(f"{path}: expected header '#lihir deck 1'")
    steps, gates, markers = None, {}, []
    for number, line in enumerate(lines[1:], start=2):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "design":
            continue
        if fields[0] == "steps":
            steps = fields[1:]
        elif fields[0] == "gate":
            if steps is None or len(fields) != 9 + len(steps):
                fail(f"{path}:{number}: gate record with {len(fields) - 1} fields")
            box = box_key([float(fields[5]), float(fields[7])], [float(fields[6]), float(fields[8])])
            gates[box] = {"net": fields[1], "pin": fields[2], "master": fields[3],
                          "ratios": dict(zip(steps, (float(value) for value in fields[9:])))}
        elif fields[0] == "marker":
            if len(fields) != 13:
                fail(f"{path}:{number}: marker record with {len(fields) - 1} fields")
            box = box_key([float(fields[6]), float(fields[8])], [float(fields[7]), float(fields[9])])
            markers.append((fields[1], box, {"net": fields[2], "pin": fields[3], "master": fields[4],
                                             "kind": fields[12]}))
        else:
            fail(f"{path}:{number}: unknown record '{fields[0]}'")
    if steps is None:
        fail(f"{path}: no steps record")
    return gates, markers


def main():
    parser = argparse.ArgumentParser(description="the engine's deck model against the kit's deck, marker for marker")
    parser.add_argument("--deck", required=True, help="report database of the deck")
    parser.add_argument("--model", required=True, help="deck report of lihir-engine antenna")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference of a ratio")
    args = parser.parse_args()

    deck = read_deck(args.deck)
    gates, model = read_model(args.model)
    deck_keys = collections.Counter((rule, box) for rule, box, _ in deck)
    model_keys = collections.Counter((rule, box) for rule, box, _ in model)
    only_deck = deck_keys - model_keys
    only_model = model_keys - deck_keys

    # CENSUS
    census = collections.Counter()
    for rule, box, _ in deck:
        gate = gates.get(box)
        census[(rule, gate["master"] if gate else "?", gate["pin"].split("/")[-1] if gate else "?")] += 1
    print("rule\tmaster\tpin\tdeck markers")
    for (rule, master, pin), count in sorted(census.items()):
        print(f"{rule}\t{master}\t{pin}\t{count}")
    pins = collections.Counter()
    for rule, box, _ in deck:
        gate = gates.get(box)
        pins[(gate["pin"] if gate else "?", rule.split("_")[0])] += 1
    print(f"distinct gates {len(set(box for _, box, _ in deck))}, distinct pins {len(set(pin for pin, _ in pins))}")

    # RATIOS AT EVERY MARKER
    worst = 0.0
    for rule, box, ratios in deck:
        gate = gates.get(box)
        if gate is None:
            continue
        for layer, value in ratios.items():
            difference = abs(gate["ratios"].get(layer, 0.0) - value)
            if difference > worst:
                worst = difference
            if difference > args.tolerance:
                print(f"ratio\t{rule}\t{gate['pin']}\t{layer}\tdeck {value:.4f}\tmodel {gate['ratios'][layer]:.4f}")

    print(f"deck markers {sum(deck_keys.values())}, model markers {sum(model_keys.values())}, matched "
          f"{sum((deck_keys & model_keys).values())}, deck only {sum(only_deck.values())}, model only "
          f"{sum(only_model.values())}, largest ratio difference {worst:.4f}")
    for (rule, box), count in sorted(only_deck.items()):
        print(f"deck_only\t{rule}\t{box}\t{gates[box]['pin'] if box in gates else 'no gate of the model'}")
    for (rule, box), count in sorted(only_model.items()):
        print(f"model_only\t{rule}\t{box}\t{gates[box]['pin'] if box in gates else '-'}")
    return 0 if not only_deck and not only_model and worst <= args.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
