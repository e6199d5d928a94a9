import argparse
import sys

import klayout.db as db


def fail(message):
    print("front_fill: " + message, file=sys.stderr)
    sys.exit(1)


# GDS layer and datatype of the fill of each front-end layer, from the rule file
def fill_layers(path):
    layers = {}
    with open(path) as rules:
        lines = rules.read().splitlines()
    if not lines or lines[0] != "#lihir rules 1":
        fail(f"{path}: not a rule file")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "fill" and fields[1] in ("Activ", "GatPoly"):
            layers[fields[1]] = (int(fields[6]), int(fields[7]))
    if set(layers) != {"Activ", "GatPoly"}:
        fail(f"{path}: no fill record of Activ or GatPoly")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the finished layout streamed from its DEF")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = fill_layers(args.rules)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    # Activ and GatPoly fill has no place in a DEF, so the change list is its only record.
    with open(args.changes) as changes:
        lines = changes.read().splitlines()
    if not lines or lines[0] not in ("#lihir changes 1", "#lihir changes 2", "#lihir changes 3"):
        fail(f"{args.changes}: not a change list")
    added = {name: 0 for name in layers}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] != "fill" or fields[1] not in layers:
            continue
        if len(fields) != 6:
            fail(f"{args.changes}:{number}: a fill record has 6 fields")
        boxes = [piece for piece in fields[5].split(";") if piece]
        if len(boxes) != int(fields[4]):
            fail(f"{args.changes}:{number}: {fields[4]} shapes announced, {len(boxes)} given")
        shapes = top.shapes(layout.layer(*layers[fields[1]]))
        for box in boxes:
            shapes.insert(db.DBox(*[float(value) for value in box.split(",")]))
            added[fields[1]] += 1
    layout.write(args.out)
    print("front_fill: " + ", ".join(f"{name} {count}" for name, count in added.items()) + f" shapes, {args.out}")


if __name__ == "__main__":
    main()
