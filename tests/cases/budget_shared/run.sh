#!/bin/sh
# One path through the net victim keeps 6 ps above its reserve. A swap on the net beside it adds coupling to victim,
# and fill along victim's wires adds more. The swaps may take half the share, the fill takes what is left after them,
# and together they stay inside it. With 0.5 ps to share the swap no longer fits and is refused.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${LIHIR_BUILD:-$here/../../../build/budget_shared}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
if [ -z "$engine" ] || [ ! -x "$engine" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$here"
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
status=0
fail() {
    echo "FAIL: $1"
    status=1
}
charge() {
    awk -F '\t' -v net="$2" '$1 == "charge" && $2 == net { total += $3 } END { printf "%.4f", total }' "$1"
}

# VIA PLANNER
for run in room tight; do
    "$engine" vias --lef "$lef/sg13g2_tech.lef" --def design.def --timing timing.tsv --policy policy.txt \
        --paths $run.paths --lef-vias-only --patch-def "$build/$run.def" --changes "$build/$run.changes" \
        --unfixed "$build/$run.unfixed" --charges "$build/$run.charges" > "$build/$run.log" 2>&1 ||
        { echo "FAIL: lihir-engine vias stopped, see $build/$run.log"; exit 1; }
done
swap=$(charge "$build/room.charges" victim)
echo "the swap beside victim is charged $swap ps of its 6 ps share"
grep -q '^via	neighbour	' "$build/room.changes" || fail "the swap on neighbour was not made with 3 ps to spend"
awk -v swap="$swap" 'BEGIN { exit !(swap > 1.0 && swap <= 3.0) }' ||
    fail "the swap's charge to victim, $swap ps, is not above 1 ps and within half the share"
grep -q '^via	' "$build/tight.changes" && fail "the swap on neighbour was made although victim has 0.25 ps to give it"
awk -F '\t' '$1 == "item" && $3 ~ /^neighbour@/ && $5 == "timing_margin" && $6 ~ /ps on victim$/ { found = 1 }
    END { exit !found }' "$build/tight.unfixed" || fail "the refused swap does not name victim's budget"

# FILL PLANNER
# The fill takes the share less what the swap drew. Given nothing drawn it spends more than that.
for run in spent alone; do
    spent=
    [ $run = spent ] && spent="--spent $build/room.charges"
    printf '#lihir keepouts 1\n' > "$build/$run.keepouts"
    "$engine" fill --lef "$lef/sg13g2_tech.lef" --lef "$lef/sg13g2_stdcell.lef" --policy policy.txt --def design.def \
        --masters masters.txt --rules "$here/../../../rules/sg13g2.rules" --timing timing.tsv --paths room.paths \
        --keepouts "$build/$run.keepouts" --density-map "$build/$run.density" --patch-def "$build/fill_$run.def" \
        --changes "$build/fill_$run.changes" --unfixed "$build/fill_$run.unfixed" --charges "$build/fill_$run.charges" \
        $spent > "$build/fill_$run.log" 2>&1 || { echo "FAIL: lihir-engine fill stopped, see $build/fill_$run.log"; exit 1; }
done
fill=$(charge "$build/fill_spent.charges" victim)
alone=$(charge "$build/fill_alone.charges" victim)
echo "fill beside victim is charged $fill ps after the swap and $alone ps alone"
awk -v swap="$swap" -v fill="$fill" 'BEGIN { exit !(swap + fill <= 6.0 + 1e-4) }' ||
    fail "the swap and the fill together spend $swap + $fill ps of a 6 ps share"
awk -v swap="$swap" -v alone="$alone" 'BEGIN { exit !(alone > 6.0 - swap) }' ||
    fail "the fill alone spends $alone ps, no more than the share less the swap, so the case shows no sharing"

[ $status -eq 0 ] && echo "PASS"
exit $status
