#!/bin/sh
# The via and fill planners on the routed test block with 1 and with 4 threads must write the same files. The via
# budget is tight and every path keeps 200 ps above its reserve for the swaps, so that the count constraints, the
# short-CA budgets and the path budgets all bind, and 4 ps for the fill, so that its delay budgets refuse candidates.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
here=$home/tests/cases/engine_threads
build=${LIHIR_BUILD:-$home/build/engine_threads}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
ready=$home/build/crcsum/READY
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$ready" ] || ! command -v openroad > /dev/null; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE), openroad and the routed test block ($ready)"
    exit 1
fi
key() {
    awk -v key="$1" '$1 == key { print $2 }' "$ready"
}
platform=$FLOW_HOME/platforms/ihp-sg13g2
lefs="--lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef"
def=$(key route_def)
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# TIMING OF THE BLOCK
"$PYTHON_EXE" "$home/scripts/master_density.py" --gds "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
    --library "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" --out masters.tsv > masters.log
printf '#lihir policy 1\n' > policy.txt
cat > crcsum.tcl <<CONFIG
set design $(key design)
set def $def
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs $platform/lef/sg13g2_stdcell.lef
set verilog $(key verilog)
set sdc $(key sdc)
set slow_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rcx_rules $platform/IHP_rcx_patterns.rules
set rules $home/rules/sg13g2.rules
set masters masters.tsv
set policy policy.txt
set timing_tolerance_ns 0.003
set threads 4
CONFIG
"$home/bin/lihir" time --config crcsum.tcl --def "$def" --out timed > timed.log 2>&1 || {
    echo "FAIL: the block was not timed, see $build/timed.log"
    exit 1
}
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "reserve" { reserve[$2] = $3 } $1 == "path" { $5 = sprintf("%.4f", reserve[$2] + 0.004) } { print }' \
    timed/layout.paths.tsv > paths.tsv
[ "$(grep -c '^path' paths.tsv)" -gt 0 ] || { echo "FAIL: the block has no timing path"; exit 1; }
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "reserve" { reserve[$2] = $3 } $1 == "path" { $5 = sprintf("%.4f", reserve[$2] + 0.2) } { print }' \
    timed/layout.paths.tsv > vias_paths.tsv

status=0
same() {
    if ! cmp -s "$2" "$3"; then
        echo "FAIL: $1 differs between 1 and 4 threads ($2, $3)"
        status=1
    fi
}

# VIA PLANNER
for threads in 1 4; do
    "$engine" vias $lefs --def "$def" --timing timed/layout.timing.tsv --paths vias_paths.tsv --budget "$here/budget.txt" \
        --patch-def vias_$threads.def --changes vias_$threads.changes --unfixed vias_$threads.unfixed \
        --threads $threads > vias_$threads.out 2> vias_$threads.err || {
        echo "FAIL: the via planner stopped on $threads threads, see $build/vias_$threads.err"
        exit 1
    }
    grep -v '^seconds' vias_$threads.out > vias_$threads.summary
done
for file in def changes unfixed summary; do
    same "the via planner's $file" vias_1.$file vias_4.$file
done
budget=$(grep -c '	ca_budget	' vias_4.unfixed || true)
timing=$(grep -c '	timing_margin	' vias_4.unfixed || true)
echo "via planner: $(awk -F '\t' '$1 == "swaps" { print $2 }' vias_4.out) swaps, $budget sites refused by the budget," \
    "$timing by the path budgets"
[ "$budget" -gt 0 ] || { echo "FAIL: the budget refused no site, so the case tests less than it should"; status=1; }
[ "$timing" -gt 0 ] || { echo "FAIL: the path budgets refused no site, so the case tests less than it should"; status=1; }

# FILL PLANNER
for threads in 1 4; do
    "$engine" fill $lefs --policy policy.txt --def "$def" --masters masters.tsv --rules "$home/rules/sg13g2.rules" \
        --timing timed/layout.timing.tsv --paths paths.tsv --keepouts fill_$threads.keepouts \
        --density-map fill_$threads.density --patch-def fill_$threads.def --changes fill_$threads.changes \
        --unfixed fill_$threads.unfixed --threads $threads > fill_$threads.out 2> fill_$threads.err || {
        echo "FAIL: the fill planner stopped on $threads threads, see $build/fill_$threads.err"
        exit 1
    }
done
for file in def changes unfixed density keepouts out; do
    same "the fill planner's $file" fill_1.$file fill_4.$file
done
refused=$(sed -n 's/^fill: fill delay charged .*candidates refused \([0-9]*\)$/\1/p' fill_4.out)
echo "fill planner: $(grep -c '^fill' fill_4.changes) fill records, $refused candidates refused by a budget"
[ "${refused:-0}" -gt 0 ] || { echo "FAIL: no budget refused a candidate, so the case tests nothing of the budgets"; status=1; }

[ $status -eq 0 ] && echo PASS
exit $status
