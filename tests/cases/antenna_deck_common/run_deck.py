import argparse
import os
import re
import subprocess
import sys

# The judge's strict form of the kit's antenna deck: no rule with a protection diode, and a step's ratio is 0 on a
# net that holds more than 0.16 um2 of diffusion
STRICT_CHANGES = [("area(d) > 0.16 ? 1 : 0", "0"),
                  ("{ var =>", '{ "d" => diode, var =>'),
                  ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})")]


def fail(message):
    print("run_deck: " + message, file=sys.stderr)
    sys.exit(2)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def run(command, log):
    with open(log, "w") as output:
        code = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
    if code != 0:
        fail(f"{command[0]} {command[1] if len(command) > 1 else ''} stopped with {code}, see {log}")


def strict_deck(kit_deck, path):
    with open(kit_deck) as text:
        deck = text.read()
    for old, new in STRICT_CHANGES:
        if old not in deck:
            fail(f"the kit's antenna deck has no '{old}' to change")
        deck = deck.replace(old, new)
    deck, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", deck, flags=re.M)
    if count != 1:
        fail("the kit's antenna deck sets no script_dir")
    with open(path, "w") as text:
        text.write(deck)


def main():
    parser = argparse.ArgumentParser(description="the gate table of a case's masters and the kit's strict antenna "
                                                 "deck on the case's layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--masters", nargs="+", required=True, help="masters of the case, SRAM last")
    parser.add_argument("--out", required=True, help="folder for the table, the GDS and the deck's report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    pdk = environment("PDK_ROOT") + "/ihp-sg13g2"
    platform = environment("FLOW_HOME") + "/platforms/ihp-sg13g2"
    python = os.environ.get("PYTHON_EXE") or sys.executable
    decks = pdk + "/libs.tech/klayout/tech/drc/rule_decks"
    srams = [master for master in args.masters if master.startswith("RM_IHPSG13")]
    lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
    lefs += [f"{pdk}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in srams]
    gds = [platform + "/gds/sg13g2_stdcell.gds"] + [f"{pdk}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in srams]
    for path in lefs + gds + [decks + "/antenna.drc"]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # GATE TABLE
    run([python, root + "/scripts/macro_gates.py", "--gds", *gds, "--lef", *lefs[1:], "--deck",
         decks + "/antenna.drc", "--masters", *args.masters, "--out", args.out + "/gates.tsv"],
        args.out + "/gates.log")

    # LAYOUT AND DECK
    layout = args.out + "/" + args.design + ".gds"
    run([python, root + "/scripts/stream_gds.py", "--def", args.def_file, "--lef", *lefs, "--gds", *gds,
         "--lyt", platform + "/sg13g2.lyt", "--map", platform + "/sg13g2.map", "--rules",
         root + "/rules/sg13g2.rules", "--deck", decks + "/density.drc", "--out", layout], args.out + "/stream.log")
    strict_deck(decks + "/antenna.drc", args.out + "/antenna_strict.drc")
    report = os.path.abspath(args.out + "/deck.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run(["klayout", "-b", "-r", args.out + "/antenna_strict.drc", "-rd", "input=" + os.path.abspath(layout),
         "-rd", "topcell=" + args.design, "-rd", f"threads={args.threads}", "-rd", "report=" + report],
        args.out + "/deck.log")
    if not os.path.exists(report):
        fail(f"the deck wrote no report, see {args.out}/deck.log")
    print(f"run_deck: {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
