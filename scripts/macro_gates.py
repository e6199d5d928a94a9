import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Build order of the kit's antenna deck, from Metal1 up
STEPS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
DECK_NAMES = {"Activ": "activ_drw", "GatPoly": "gatpoly_drw", "Cont": "cont_drw", "nSD_block": "nsd_block",
              "pSD": "psd_drw", "Metal1": "metal1_drw", "Via1": "via1_drw", "Metal2": "metal2_drw",
              "Via2": "via2_drw", "Metal3": "metal3_drw", "Via3": "via3_drw", "Metal4": "metal4_drw",
              "Via4": "via4_drw", "Metal5": "metal5_drw", "TopVia1": "topvia1_drw", "TopMetal1": "topmetal1_drw",
              "TopVia2": "topvia2_drw", "TopMetal2": "topmetal2_drw"}

# The strict form of the deck zeroes a step's ratio when the net holds more diffusion than this, in um2
PROTECTION_AREA = 0.16


def fail(message):
    print("macro_gates: " + message, file=sys.stderr)
    sys.exit(1)


# Layer numbers as the deck reads them, so that the table and the deck cannot disagree
def deck_layers(path):
    with open(path) as text:
        found = dict((name, (int(number), int(datatype))) for name, number, datatype in
                     re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text.read(), re.M))
    layers = {}
    for name, deck_name in DECK_NAMES.items():
        if deck_name not in found:
            fail(f"{path} reads no layer {deck_name}")
        layers[name] = found[deck_name]
    return layers


# Limits as the deck takes them: its default file next to it wins over the kit's technology file
def deck_rules(path):
    rules_file = os.path.join(os.path.dirname(os.path.abspath(path)), "sg13g2_tech_default.json")
    try:
        with open(rules_file) as text:
            values = json.load(text)["drc_rules"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the deck's limits from {rules_file}: {error}")
    rules = []
    for rule, key in [("Ant.a", "Ant_a"), ("Ant.b", "Ant_b"), ("Ant.c", "Ant_c"), ("Ant.d", "Ant_d")]:
        if key not in values:
            fail(f"{rules_file} has no {key}")
        rules.append(f"rule\t{rule}\t{float(values[key])}")
    rules.append(f"rule\tprotection\t{PROTECTION_AREA}")
    return rules


# Markers of the deck on the master placed alone, in the master's coordinates
def markers_alone(deck, gds, master, threads, folder):
    report = os.path.join(folder, master + ".lyrdb")
    log = os.path.join(folder, master + ".log")
    with open(log, "w") as output:
        code = subprocess.call(["klayout", "-b", "-r", os.path.abspath(deck), "-rd", "input=" + os.path.abspath(gds),
                                "-rd", "topcell=" + master, "-rd", f"threads={threads}", "-rd", "report=" + report],
                               stdout=output, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(report):
        fail(f"the deck on {master} alone stopped, see {log}")
    markers = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", value.text or "")]
            if points and (value.text or "").startswith(("polygon", "box")):
                xs, ys = [x for x, _ in points], [y for _, y in points]
                markers.append(f"alone_marker\t{master}\t{rule}\t{min(xs):.3f}\t{min(ys):.3f}\t{max(xs):.3f}\t"
                               f"{max(ys):.3f}")
    return markers


# Input pins with their port rectangles, in microns
def read_pins(paths, wanted, classes):
    pins = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as text:
            for number, line in enumerate(text, start=1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    if not wanted or macro in wanted:
                        pins.setdefault(macro, {})
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro in pins and words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                elif macro in pins and not pin and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro in pins and pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL" and pin["rects"]:
                        pins[macro][pin["name"]] = pin["rects"]
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    try:
                        pin["rects"].append((layer, db.DBox(*[float(value) for value in words[1:5]])))
                    except (TypeError, ValueError):
                        fail(f"{path}:{number}: bad RECT")
    return pins


# Nets of one master with the deck's connections up to one step of the build
class Extraction:
    def __init__(self, layout, cell, layers, top_step):
        self.dbu = layout.dbu
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        made = {}
        for name, (number, datatype) in layers.items():
            made[name] = self.l2n.make_layer(layout.layer(number, datatype), name)

        # DERIVED LAYERS
        activ, gatpoly = made["Activ"], made["GatPoly"]
        self.gate = gatpoly & activ
        self.poly = gatpoly - activ
        nactiv = (activ - gatpoly) - (made["pSD"] + made["nSD_block"])
        pactiv = (activ - gatpoly) & made["pSD"]
        self.diode = nactiv + pactiv
        self.cont = made["Cont"]
        for region, name in [(self.gate, "gate"), (self.poly, "poly"), (self.diode, "diode")]:
            self.l2n.register(region, name)

        # CONNECTIONS
        for a, b in [(self.poly, self.gate), (self.gate, self.cont), (self.poly, self.cont), (self.diode, self.cont)]:
            self.l2n.connect(a, b)
        for region in (self.gate, self.poly, self.cont, self.diode):
            self.l2n.connect(region)
        self.steps = {}
        below = self.cont
        for step in STEPS[:top_step + 1]:
            region = made[step]
            self.l2n.connect(region)
            self.l2n.connect(below, region)
            self.steps[step] = region
            below = region
        self.l2n.extract_netlist()
        self.l2n.netlist().flatten()

    def net_at(self, region, point):
        return self.l2n.probe_net(region, point)

    def area(self, net, region):
        shapes = self.l2n.shapes_of_net(net, region, True)
        return shapes.merged().area() * self.dbu * self.dbu

    def gates(self, net):
        return list(self.l2n.shapes_of_net(net, self.gate, True).each())


def inner_point(polygon, dbu):
    box = polygon.bbox()
    centre = box.center()
    if polygon.inside(centre):
        return db.DPoint(centre.x * dbu, centre.y * dbu)
    piece = db.Region(polygon).decompose_convex()[0]
    centre = piece.bbox().center()
    return db.DPoint(centre.x * dbu, centre.y * dbu)


def measure(layout, cell, pins, layers, out):
    dbu = layout.dbu
    present = [step for step in STEPS
               if layout.find_layer(*layers[step]) is not None and
               not cell.dbbox(layout.find_layer(*layers[step])).empty()]
    top_step = max(STEPS.index(step) for step in present) if present else 0
    extractions = [Extraction(layout, cell, layers, -1)]
    extractions += [Extraction(layout, cell, layers, index) for index in range(top_step + 1)]
    last = extractions[-1]

    for pin in sorted(pins):
        layer, rect = pins[pin][0]
        if layer not in STEPS:
            fail(f"{cell.name} pin {pin} is on {layer}, which the deck does not build")
        pin_step = STEPS.index(layer)
        centre = rect.center()
        if pin_step > top_step:
            fail(f"{cell.name} pin {pin}: its layer {layer} has no shape in the GDS")
        net = last.net_at(last.steps[layer], centre)
        if net is None:
            fail(f"{cell.name} pin {pin}: no {layer} shape under the pin at {centre}")
        gates = last.gates(net)
        if not gates:
            continue
        gates.sort(key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
        points = [inner_point(polygon, dbu) for polygon in gates]
        for index, polygon in enumerate(gates):
            box = polygon.bbox()
            out.append(f"gate\t{cell.name}\t{pin}\t{index}\t{box.left * dbu:.3f}\t{box.bottom * dbu:.3f}\t"
                       f"{box.right * dbu:.3f}\t{box.top * dbu:.3f}\t{polygon.area() * dbu * dbu:.6f}")

        # Gates that share a net at a step form one group there
        for position, extraction in enumerate(extractions):
            step = "Cont" if position == 0 else STEPS[position - 1]
            groups = {}
            for index, point in enumerate(points):
                found = extraction.net_at(extraction.gate, point)
                if found is None:
                    fail(f"{cell.name} pin {pin}: gate {index} is lost at step {step}")
                groups.setdefault(found.cluster_id, (found, []))[1].append(index)
            joined = None
            if position > 0 and position - 1 >= pin_step:
                joined = extraction.net_at(extraction.steps[layer], centre)
            for cluster, (found, members) in sorted(groups.items(), key=lambda item: item[1][1][0]):
                gate_area = extraction.area(found, extraction.gate)
                diode_area = extraction.area(found, extraction.diode)
                ids = ",".join(str(index) for index in members)
                if position == 0:
                    out.append(f"base\t{cell.name}\t{pin}\t{ids}\t{gate_area:.6f}\t"
                               f"{extraction.area(found, extraction.poly):.6f}\t"
                               f"{extraction.area(found, extraction.cont):.6f}\t{diode_area:.6f}")
                    continue
                layer_area = extraction.area(found, extraction.steps[step])
                pin_flag = int(joined is not None and joined.cluster_id == cluster)
                out.append(f"step\t{cell.name}\t{pin}\t{step}\t{ids}\t{gate_area:.6f}\t{layer_area:.6f}\t"
                           f"{diode_area:.6f}\t{pin_flag}")


def main():
    parser = argparse.ArgumentParser(description="gates behind each input pin of a master, as the kit's antenna "
                                                 "deck builds them layer by layer")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' pins")
    parser.add_argument("--deck", required=True, help="the kit's antenna deck, for its layer numbers")
    parser.add_argument("--masters", nargs="*", default=[], help="only these masters")
    parser.add_argument("--alone", metavar="DECK", help="also run this form of the deck on each block (SRAM) "
                                                        "placed alone")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = deck_layers(args.deck)
    classes = {}
    pins = read_pins(args.lef, set(args.masters), classes)
    lines = ["#lihir gates 1", "# generated by scripts/macro_gates.py from " +
             " ".join(os.path.basename(path) for path in args.gds)] + deck_rules(args.deck)
    folder = args.out + ".alone"
    if args.alone:
        os.makedirs(folder, exist_ok=True)
    measured = set()
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            if cell.name not in pins or cell.name in measured:
                continue
            measured.add(cell.name)
            lines.append(f"master\t{cell.name}\t{os.path.basename(path)}")
            measure(layout, cell, pins[cell.name], layers, lines)
            if args.alone and classes.get(cell.name) == "BLOCK":
                markers = markers_alone(args.alone, path, cell.name, args.threads, folder)
                lines.append(f"alone\t{cell.name}\t{len(markers)}")
                lines.extend(markers)
    missing = sorted(set(args.masters) - measured)
    if args.masters and missing:
        fail(f"no GDS cell for {', '.join(missing)}")
    with open(args.out + ".part", "w") as table:
        table.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    print(f"macro_gates: {len(measured)} masters, {sum(1 for line in lines if line.startswith('gate'))} gates "
          f"into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
