#!/bin/sh
# The test block's start has more than 0.5 ns of setup slack, far outside the policy's margins, but the timing bar
# counts from its worst slack. Both planners must treat the nets of its worst setup path as critical when they are
# given the start's path list.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/driver/margin_case}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$home/build/crcsum/READY" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE) and the routed test block ($home/build/crcsum/READY)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# START TIMING
sh "$home/tests/integration/block_config.sh" "$home" "$engine" config > config.log 2>&1
def=$(awk '$1 == "route_def" { print $2 }' "$home/build/crcsum/READY")
if ! "$home/bin/lihir" time --config config/crcsum.tcl --def "$def" --out start > time.log 2>&1; then
    echo "FAIL: the start was not timed, see $build/time.log"
    exit 1
fi
export=start/layout.timing.tsv
paths=start/layout.paths.tsv
platform=$FLOW_HOME/platforms/ihp-sg13g2
lefs="--lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef"

# The worst setup path and its data nets
awk -F '\t' '$1 == "path" && $2 == "setup" && $3 != "path delay"' "$paths" | sort -t "$(printf '\t')" -k5,5g | head -1 \
    > worst_setup.tsv
clocks=$(awk -F '\t' '$1 == "net" && $7 ~ /clock/ { print $2 }' "$export")
awk -F '\t' '{ for (i = 6; i <= NF; i += 2) print $i }' worst_setup.tsv | sort -u > setup_nets.txt
grep -vxF "$clocks" setup_nets.txt > setup_data.txt || true
worst=$(cut -f5 worst_setup.tsv)
reserve=$(awk -F '\t' '$1 == "reserve" && $2 == "setup" { print $3 }' "$paths")
margin=$(awk -v worst="$worst" -v reserve="$reserve" 'BEGIN { printf "%.4f", reserve + (worst < 0 ? worst : 0) + 0.005 }')
echo "worst setup slack $worst ns on $(wc -l < setup_data.txt) data nets, reserve $reserve ns, margin $margin ns"
status=0
fail() {
    echo "FAIL: $1"
    status=1
}
[ "$(wc -l < setup_data.txt)" -gt 5 ] || fail "the worst setup path has no data nets to judge"

# RESERVE
# The path list holds back the worst slack and the whole tolerance, also where the tolerance exceeds the policy's
# margin. Timed again with a tolerance of 0.24 ns of setup WNS, the reserve is the worst slack plus 0.2406 ns.
expected=$(awk -v worst="$worst" 'BEGIN { printf "%.4f", (worst > 0 ? worst : 0) + 0.003 }')
[ "$reserve" = "$expected" ] || fail "the setup reserve is $reserve ns, not $expected ns with a tolerance of 3 ps"
sed 's/^set timing_tolerance_ns .*/set timing_tolerance_ns {0.2406 0.030 0.003 0.030}/' config/crcsum.tcl > config/wide.tcl
if "$home/bin/lihir" time --config config/wide.tcl --def "$def" --out wide > wide.log 2>&1; then
    wide=$(awk -F '\t' '$1 == "reserve" && $2 == "setup" { print $3 }' wide/layout.paths.tsv)
    expected=$(awk -v worst="$worst" 'BEGIN { printf "%.4f", (worst > 0 ? worst : 0) + 0.2406 }')
    echo "setup reserve $wide ns with a tolerance of 0.2406 ns"
    [ "$wide" = "$expected" ] || fail "the setup reserve is $wide ns with a wide tolerance, not $expected ns"
else
    fail "the start was not timed with a wide tolerance, see $build/wide.log"
fi
awk -v worst="$worst" 'BEGIN { exit !(worst > 0.1) }' || fail "the start's worst setup slack $worst ns is no longer far outside the margin"

# VIA PLANNER
# Without the path list no net lies inside the policy's margin. With it the worst path's nets do, at the margin above
# the start's worst slack, and a swap on them that adds coupling must hold its estimated delay to their share, which
# is zero on that path.
"$engine" vias $lefs --policy config/policy.txt --def "$def" --timing "$export" --patch-def alone.def \
    --changes alone.changes --unfixed alone.unfixed --threads 4 > alone.log 2>&1 || fail "lihir-engine vias failed, see $build/alone.log"
"$engine" vias $lefs --policy config/policy.txt --def "$def" --timing "$export" --paths "$paths" --patch-def vias.def \
    --changes vias.changes --unfixed vias.unfixed --threads 4 > vias.log 2>&1 || fail "lihir-engine vias failed, see $build/vias.log"
inside_alone=$(awk -F '\t' '$1 == "item" && $5 == "timing_margin"' alone.unfixed | wc -l)
[ "$inside_alone" -eq 0 ] || fail "$inside_alone sites lie inside the policy's margin alone, so the case proves nothing"
judged=$(awk -F '\t' '$1 == "item" && $5 == "timing_margin" { split($3, site, "@"); print site[1] }' vias.unfixed | sort -u)
printf '%s\n' "$judged" > judged_nets.txt
judged_on_path=$(grep -cxF -f setup_data.txt judged_nets.txt || true)
echo "via planner: $(printf '%s\n' "$judged" | grep -c . || true) nets held by the margin, $judged_on_path on the worst path"
[ "$judged_on_path" -gt 0 ] || fail "no site on the worst setup path was held by the margin"
grep -q "inside margin $margin ns" vias.unfixed || fail "the via planner's margin is not $margin ns"

# FILL PLANNER
# Every data net of the worst path keeps the margin's keepout.
printf '#lihir keepouts 1\n' > keepouts.tsv
"$engine" fill $lefs --policy config/policy.txt --def "$def" --masters config/masters.tsv \
    --rules "$home/rules/sg13g2.rules" --timing "$export" --paths "$paths" --keepouts keepouts.tsv \
    --density-map density.tsv --patch-def fill.def --changes fill.changes --unfixed fill.unfixed > fill.log 2>&1 ||
    fail "lihir-engine fill failed, see $build/fill.log"
missing=$(awk -F '\t' 'NR == FNR { kept[$2] = $4; next } !(kept[$1] == "setup_margin") { print $1 }' keepouts.tsv \
    setup_data.txt | wc -l)
echo "fill planner: $(grep -c setup_margin keepouts.tsv || true) nets keep the setup margin's keepout"
[ "$missing" -eq 0 ] || fail "$missing data nets of the worst setup path keep no margin keepout"

[ $status -eq 0 ] && echo "PASS"
exit $status
