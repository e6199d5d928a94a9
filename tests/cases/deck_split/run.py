import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, HERE)
import deck_markers  # noqa: E402
import draw  # noqa: E402
import split_deck  # noqa: E402
import stream_gds  # noqa: E402

REACH = 20.0
failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def run_deck(deck, gds, folder, *extra):
    command = [sys.executable, os.path.join(SCRIPTS, "split_deck.py"), "--deck", deck, "--gds", gds,
               "--topcell", draw.TOP, "--out", folder, "--jobs", "4", *extra]
    with open(folder + ".log", "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        print(open(folder + ".log").read())
        sys.exit(f"deck_split: {' '.join(command)} failed")
    return deck_markers.read_markers(os.path.join(folder, "markers.tsv"))


def within(box, x1, y1, x2, y2):
    return box.left >= x1 - 0.01 and box.bottom >= y1 - 0.01 and box.right <= x2 + 0.01 and box.top <= y2 + 0.01


def found(markers, rule, x1, y1, x2, y2):
    return [marker for marker in markers if marker[0] == rule and within(marker[3], x1, y1, x2, y2)]


def main():
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "")
    deck = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")
    if not pdk or not os.path.isfile(deck):
        sys.exit(f"deck_split: the kit's deck is not at {deck}")
    draw.draw_split(os.path.join(out, "split.gds"))
    draw.draw_clip(os.path.join(out, "before.gds"), os.path.join(out, "after.gds"))

    # SPLIT AGAINST ONE PROCESS
    one = run_deck(deck, os.path.join(out, "split.gds"), os.path.join(out, "one"), "--one")
    split = run_deck(deck, os.path.join(out, "split.gds"), os.path.join(out, "split"))
    only_one, only_split = deck_markers.compare(one, split)
    check(not only_one and not only_split,
          f"the split deck gives the markers of one process ({len(split)} against {len(one)}, "
          f"{sum(only_one.values())} only in one, {sum(only_split.values())} only in the split)")
    for rule, x1, y1, x2, y2 in draw.EXPECTED:
        check(len(found(split, rule, x1, y1, x2, y2)) > 0, f"{rule} is found at its planted shapes")
    for orientation, x, y in draw.UNIT_PLACEMENTS:
        trans = db.DCplxTrans.from_s(f"{orientation} *1 {x},{y}")
        point = trans * db.DPoint(*draw.UNIT_OFFGRID)
        hits = found(split, "metal1_drw_Offgrid", point.x, point.y, point.x, point.y)
        check(len(hits) == 1 and hits[0][1] != draw.TOP,
              f"the unit cell's offgrid vertex is placed once at its {orientation} instance, as the cell's own")
    planted = found(split, "metal2_drw_Offgrid", 10.0, 50.0, 11.0, 51.0)
    check(all(marker[1] == draw.TOP for marker in planted), "the top cell's own offgrid vertex stays in the top cell")

    # A merge that lost a group must not pass the comparison.
    layout, top = deck_markers.read_layout(os.path.join(out, "split.gds"), draw.TOP)
    partial = []
    for name, _, _, _ in split_deck.GROUPS:
        if name != "geometry_cont_metal1":
            partial += deck_markers.flatten(os.path.join(out, "split", f"{name}.lyrdb"), layout, top)
    only_one, _ = deck_markers.compare(one, partial)
    check(sum(only_one.values()) > 0, "a merge without one of the geometry groups is told apart")

    # CLIP BORDER RULE
    windows = os.path.join(out, "windows.txt")
    with open(windows, "w") as text:
        text.write("#lihir windows 1\nwindow\t{:.3f}\t{:.3f}\t{:.3f}\t{:.3f}\n".format(*draw.WINDOW))
    clips = {}
    for side in ("before", "after"):
        layout = db.Layout()
        layout.read(os.path.join(out, f"{side}.gds"))
        clipped, _ = stream_gds.clip(layout, layout.cell(draw.TOP), stream_gds.read_windows(windows))
        clipped.write(os.path.join(out, f"{side}_clip.gds"))
        clips[side] = run_deck(deck, os.path.join(out, f"{side}_clip.gds"), os.path.join(out, f"clip_{side}"))

    window = deck_markers.read_windows(windows)
    _, new = deck_markers.recheck(clips["before"], clips["after"], window, REACH)
    rule, x, y = draw.NEW_MARKER
    check(len(new) == 1 and new[0][0] == rule and within(new[0][3], x - 1, y, x + 1.1, y + 1),
          f"the recheck finds exactly the new {rule} ({', '.join(marker[0] for marker in new) or 'nothing'})")
    _, unfiltered = deck_markers.recheck(clips["before"], clips["after"], window, 0.0)
    sliver_x, sliver_y = draw.SLIVER
    cut = [marker for marker in unfiltered if within(marker[3], sliver_x, sliver_y, draw.WINDOW[2], sliver_y + 0.3)]
    check(len(cut) > 0, "the sliver that the window's edge leaves is flagged by the clip itself")
    check(not [marker for marker in new if marker in cut], "markers within the reach of the window's edge are dropped")

    ex, ey = draw.EDIT
    flagged = found(clips["before"], "M2.b", ex, ey, ex + 2.1, ey + 1)
    after = deck_markers.marker_set(clips["after"])
    check(len(flagged) == 1, "the edit's M2.b is in the window before the revert")
    check(all(after[(marker[0], marker[2])] == 0 for marker in flagged), "the revert clears the edit's M2.b")

    if failures:
        print(f"deck_split: {len(failures)} checks failed")
        return 1
    print("deck_split: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
