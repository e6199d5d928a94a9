#!/bin/sh
# A round that has to take a via swap back gives the via planner the swap as forbidden. The planner takes the list,
# so the run goes on and must not make the swap again. The site may take another variant instead.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
here=$home/tests/cases/driver_forbid_swaps
build=${LIHIR_BUILD:-$home/build/driver/forbid_swaps_case}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$home/build/crcsum/READY" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE) and the routed test block ($home/build/crcsum/READY)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# INPUTS
sh "$home/tests/integration/block_config.sh" "$home" "$here/planted_short.sh" config > config.log 2>&1
echo "set rounds 2" >> config/crcsum.tcl
LIHIR_REAL_ENGINE=$engine
export LIHIR_REAL_ENGINE

# RUN
status=0
if "$home/bin/lihir" finish --config config/crcsum.tcl --out out > finish.log 2>&1; then
    finished=1
else
    finished=0
fi
swap=$(cat out/work/round1/planted_swap 2>/dev/null || true)
if [ -z "$swap" ]; then
    echo "FAIL: no short was planted on a swap, see $build/finish.log"
    exit 1
fi
net=$(printf '%s\n' "$swap" | cut -f2)
x=$(printf '%s\n' "$swap" | cut -f5)
y=$(printf '%s\n' "$swap" | cut -f6)
via=$(printf '%s\n' "$swap" | cut -f8)
if ! grep -q "round 1 failed: router's checker" finish.log; then
    echo "FAIL: the planted short did not fail round 1"
    status=1
elif ! grep -q "round 2: take back" finish.log; then
    echo "FAIL: round 2 took nothing back"
    status=1
elif [ $finished -eq 0 ]; then
    echo "FAIL: the run stopped after round 2 took the swap on $net back, see $build/finish.log"
    tail -3 finish.log
    status=1
elif awk -F '\t' -v net="$net" -v x="$x" -v y="$y" -v via="$via" \
        '$1 == "via" && $2 == net && $5 == x && $6 == y && $8 == via { found = 1 } END { exit !found }' \
        out/work/round2/vias.changes; then
    echo "FAIL: round 2 swapped the via on $net at $x $y to $via again after it was taken back"
    status=1
else
    echo "pass round 2 took the swap on $net to $via back and did not make it again"
fi
[ $status -eq 0 ] && echo "PASS"
exit $status
