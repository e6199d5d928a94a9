import os
import subprocess
import sys

CASES = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(os.path.dirname(CASES))
failures = []


def check(condition, what):
    print(("pass  " if condition else "FAIL  ") + what)
    if not condition:
        failures.append(what)


def run(command, expect=0):
    result = subprocess.run(command, capture_output=True, text=True)
    if expect is not None and result.returncode != expect:
        print(result.stdout + result.stderr)
    return result


def records(path, kind):
    with open(path) as text:
        return [line.split("\t") for line in text.read().splitlines() if line.startswith(kind + "\t")]


def gap(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def fill_shapes(def_path):
    # FILLS of the patched DEF as (layer, rectangle in microns)
    shapes = []
    layer = None
    inside = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "FILLS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["FILLS"]:
                inside = False
            elif inside and words[0] == "-" and words[1] == "LAYER":
                layer = words[2]
            elif inside and words[0] == "RECT":
                values = [int(word) / 1000 for word in words if word.lstrip("-").isdigit()]
                shapes.append((layer, tuple(values)))
    return shapes


def main():
    if len(sys.argv) != 3:
        print("usage: run_cases.py ENGINE WORK_DIR", file=sys.stderr)
        return 2
    engine, work = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    python = os.environ.get("PYTHON_EXE")
    flow = os.environ.get("FLOW_HOME")
    kit = os.environ.get("PDK_ROOT")
    if not python or not flow or not kit:
        print("run_cases: PYTHON_EXE, FLOW_HOME and PDK_ROOT must be set", file=sys.stderr)
        return 2
    os.makedirs(work, exist_ok=True)
    lefs = ["--lef", f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            "--lef", f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    rules = os.path.join(ROOT, "rules", "sg13g2.rules")
    cell_gds = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

    # MASTER TABLE
    masters = os.path.join(work, "masters.tsv")
    result = run([python, os.path.join(ROOT, "scripts", "master_density.py"), "--gds", cell_gds,
                  "--library", cell_gds, "--out", masters])
    check(result.returncode == 0, "master table of the cell library")
    areas = {(r[1], r[2]): float(r[3]) for r in records(masters, "master")}
    check(abs(areas.get(("sg13g2_fill_1", "Metal1"), 0) - 0.2112) < 1e-3, "fill_1 Metal1 is its two rail halves")

    def fill(case, name, extra, expect=0):
        outputs = {key: os.path.join(work, f"{name}.{key}") for key in ("map", "def", "changes", "unfixed")}
        for path in outputs.values():
            if os.path.exists(path):
                os.remove(path)
        command = [engine, "fill", *lefs, "--masters", masters, "--rules", rules,
                   "--density-map", outputs["map"], "--patch-def", outputs["def"], "--changes", outputs["changes"],
                   "--unfixed", outputs["unfixed"], *extra]
        if "--def" not in extra:
            command += ["--def", os.path.join(CASES, case, "case.def")]
        return run(command, expect), outputs

    # DECAP SWAPS
    result, out = fill("fill_decap", "decap", [])
    decaps = records(out["changes"], "decap")
    swapped = sorted({record[1] for record in decaps})
    check(result.returncode == 0, "decap case runs")
    check(swapped == ["f_a", "f_b", "g_a", "g_b", "g_c", "g_d"], "clean runs swapped to decaps: " + ",".join(swapped))
    check(not any(record[1].startswith("w_") for record in decaps), "no decap under the Metal1 wire")
    check("decap site rejected short signal wire" in result.stdout, "wire run rejected with its reason")
    with open(out["def"]) as text:
        patched = text.read()
    check("lihir_decap_0 sg13g2_decap_4" in patched and " f_a " not in patched, "patched DEF swaps the cells")
    unfixed = records(out["unfixed"], "item")
    check(any(r[2].startswith("AFil.g@") and r[4] == "density_no_room" for r in unfixed),
          "Activ short of target is reported with its evidence")

    # KEEPOUTS
    keepouts = os.path.join(work, "keepouts.tsv")
    with open(os.path.join(CASES, "fill_keepout", "prior_keepouts.tsv")) as prior, open(keepouts, "w") as copy:
        copy.write(prior.read())
    timing = os.path.join(CASES, "fill_keepout", "timing.tsv")
    result, first = fill("fill_keepout", "keepout", ["--timing", timing, "--keepouts", keepouts])
    check(result.returncode == 0, "keepout case runs")
    state = {r[1]: (float(r[2]), r[3]) for r in records(keepouts, "keepout")}
    check("clk" not in state, "clock net with ample setup and hold slack gets no keepout")
    check(state.get("crit") == (3.0, "widened"), "a wider keepout from an earlier round stays")
    check("relaxed" not in state, "relaxed net takes fill at minimum spacing")
    wires = {"clk": ("Metal2", (5.0, 19.9, 55.0, 20.1)), "crit": ("Metal3", (39.9, 5.0, 40.1, 55.0)),
             "relaxed": ("Metal2", (5.0, 39.9, 55.0, 40.1))}
    neighbours = {"Metal2": ["Metal1", "Metal2", "Metal3"], "Metal3": ["Metal2", "Metal3", "Metal4"]}
    shapes = fill_shapes(first["def"])
    check(len(shapes) > 0, f"fill written to the DEF FILLS section ({len(shapes)} shapes)")
    layer, wire = wires["crit"]
    near = [s for s in shapes if s[0] in neighbours[layer] and gap(s[1], wire) < 3.0 - 1e-6]
    check(not near, "no fill within 3.0 um of crit on its layer and the layers next to it")
    for net in ("relaxed", "clk"):
        layer, wire = wires[net]
        close = [s for s in shapes if s[0] == layer and gap(s[1], wire) < 2.0]
        check(close and min(gap(s[1], wire) for s in close) >= 0.42 - 1e-6,
              f"fill beside {net}, no closer than the space to non-fill")
    after = [r for r in records(first["map"], "window") if r[1] == "after"]
    check(all(r[13] == "ok" for r in after if r[3].startswith("Metal")), "every Metal window within limits")

    # The driver asks to widen the relaxed net; the next round drops the fill beside it and fills elsewhere
    with open(keepouts, "a") as state_file:
        state_file.write("widen\trelaxed\n")
    result, second = fill("fill_keepout", "widen", ["--def", first["def"], "--timing", timing, "--keepouts", keepouts])
    state = {r[1]: (float(r[2]), r[3]) for r in records(keepouts, "keepout")}
    check(state.get("relaxed") == (2.0, "widened"), "widened keepout written back")
    shapes = fill_shapes(second["def"])
    near = [s for s in shapes if s[0] in neighbours["Metal2"] and gap(s[1], wires["relaxed"][1]) < 2.0 - 1e-6]
    check(not near, "fill beside the widened net removed")
    after = [r for r in records(second["map"], "window") if r[1] == "after"]
    check(all(r[13] == "ok" for r in after if r[3].startswith("Metal")), "windows refilled within limits")

    # A late pass forbids a region and a net; the planner replaces the fill in the same window
    result, third = fill("fill_keepout", "forbid", ["--def", first["def"], "--timing", timing,
                                                   "--forbid", os.path.join(CASES, "fill_keepout", "forbid.tsv")])
    shapes = fill_shapes(third["def"])
    region = (10.0, 5.0, 30.0, 15.0)
    check(not [s for s in shapes if s[0] == "Metal2" and gap(s[1], region) == 0 and
               s[1][0] < region[2] and s[1][2] > region[0] and s[1][1] < region[3] and s[1][3] > region[1]],
          "no Metal2 fill overlaps the forbidden region")
    after = [r for r in records(third["map"], "window") if r[1] == "after"]
    check(all(r[13] == "ok" for r in after if r[3].startswith("Metal")), "forbidden fill replaced, windows within limits")

    # GAPS
    result, gaps = fill("fill_gap", "gap", [])
    check(result.returncode == 0, "gap case runs")
    metal2 = [r for r in records(gaps["map"], "window") if r[1] == "after" and r[3] == "Metal2"]
    check(metal2 and all(float(r[10]) >= 38.0 for r in metal2),
          "Metal2 between narrow channels reaches the target: " + " ".join(r[10] for r in metal2))

    # JUDGE
    gds = os.path.join(work, "keepout.gds")
    stream = [python, os.path.join(ROOT, "scripts", "stream_gds.py"), "--lef", lefs[1], lefs[3],
              "--gds", cell_gds, "--lyt", f"{flow}/platforms/ihp-sg13g2/sg13g2.lyt",
              "--map", f"{flow}/platforms/ihp-sg13g2/sg13g2.map", "--rules", rules,
              "--deck", f"{kit}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"]
    result = run(stream + ["--def", first["def"], "--changes", first["changes"], "--out", gds])
    check(result.returncode == 0, "filled DEF streams with its vias")
    tiles = [python, os.path.join(ROOT, "scripts", "density_tiles.py"), "--rules", rules]
    result = run(tiles + ["--gds", gds, "--out", os.path.join(work, "keepout.tiles"), "--map", first["map"]], expect=None)
    check("engine map differs" in result.stdout, "tile count compares with the engine's map")
    metal_bad = [line for line in result.stdout.splitlines() if "outside" in line and " Metal" in line]
    check(not metal_bad, "tile count finds every Metal window within limits")
    bare = os.path.join(work, "bare.gds")
    run(stream + ["--def", os.path.join(CASES, "fill_keepout", "case.def"), "--out", bare])
    result = run(tiles + ["--gds", bare, "--out", os.path.join(work, "bare.tiles")], expect=1)
    check(result.returncode == 1, "tile count fails on the layout without fill")

    # KIT DECK
    # The decap swaps and the fill of both cases must leave no marker of the kit's DRC deck
    deck = f"{kit}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
    count = ("import collections, sys\nimport klayout.rdb as rdb\ndb = rdb.ReportDatabase()\ndb.load(sys.argv[1])\n"
             "names = collections.Counter(db.category_by_id(i.category_id()).name() for i in db.each_item())\n"
             "print(' '.join(f'{k}={v}' for k, v in sorted(names.items())) or 'clean')\n")
    decap_gds = os.path.join(work, "decap.gds")
    run(stream + ["--def", out["def"], "--changes", out["changes"], "--out", decap_gds])
    for layout in (decap_gds, gds):
        report = layout.replace(".gds", ".lyrdb")
        if os.path.exists(report):
            os.remove(report)
        run(["klayout", "-b", "-r", deck, "-rd", f"input={layout}", "-rd", f"report={report}", "-rd", "threads=2",
             "-rd", "run_mode=deep", "-rd", f"log={report}.log"])
        result = run([python, "-c", count, report]) if os.path.exists(report) else None
        verdict = result.stdout.strip() if result and result.returncode == 0 else "no report"
        check(verdict == "clean", f"kit deck on {os.path.basename(layout)}: {verdict}")

    # BAD INPUT
    for name in ("unknown_record", "short_record"):
        command = [engine, "fill", *lefs, "--def", os.path.join(CASES, "fill_decap", "case.def"), "--masters", masters,
                   "--rules", os.path.join(CASES, "fill_bad", name + ".rules"),
                   "--density-map", os.path.join(work, "bad.map")]
        if os.path.exists(os.path.join(work, "bad.map")):
            os.remove(os.path.join(work, "bad.map"))
        result = run(command, expect=2)
        check(result.returncode == 2 and not os.path.exists(os.path.join(work, "bad.map")),
              f"rule file with {name.replace('_', ' ')} stops with status 2 and writes nothing")
    partial = os.path.join(work, "partial_masters.tsv")
    with open(masters) as full, open(partial, "w") as cut:
        cut.write("".join(line for line in full if "\tsg13g2_inv_1\t" not in line))
    result = run([engine, "fill", *lefs, "--def", os.path.join(CASES, "fill_decap", "case.def"), "--masters", partial,
                  "--rules", rules, "--density-map", os.path.join(work, "bad.map")], expect=2)
    check(result.returncode == 2 and "sg13g2_inv_1" in result.stderr, "missing master named and refused")

    print(f"fill cases: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
