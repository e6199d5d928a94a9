#!/bin/sh
# The run record's final row takes the figures of the checkpoint that the finished DEF copies instead of timing it
# again, so a fresh timing of the finished DEF must give the same four figures. A record whose final setup WNS was
# moved by 1 ps must fail the same comparison.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/driver/final_timing_case}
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
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# FINISHING RUN
"$PYTHON_EXE" "$home/scripts/master_density.py" --gds "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
    --library "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" --out masters.tsv > masters.log
printf '#lihir policy 1\n' > policy.txt
tolerances=$(awk -F '\t' '{ value[$1] = $4 } END { print value["setup_wns_slow"], value["setup_tns_slow"],
    value["hold_wns_fast"], value["hold_tns_fast"] }' "$home/tests/cases/block_crcsum/tolerance.tsv")
cat > crcsum.tcl <<CONFIG
set design $(key design)
set def $(key route_def)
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
set engine $engine
set timing_tolerance_ns {$tolerances}
set rounds 2
set threads 4
CONFIG
LIHIR_FLOW_GUIDES=$(key guides) "$home/bin/lihir" finish --config crcsum.tcl --out out > finish.log 2>&1 || {
    echo "FAIL: lihir finish stopped, see $build/finish.log"
    exit 1
}
best=$(sed -n 's/^lihir: the best checkpoint is //p' finish.log)
fills=$(grep -c '^fill' out/changes.txt || true)

# FRESH TIMING
"$home/bin/lihir" time --config crcsum.tcl --def out/final.def --out fresh > fresh.log 2>&1 || {
    echo "FAIL: the finished DEF was not timed, see $build/fresh.log"
    exit 1
}
awk -F '\t' '$1 == "final" { print $2, $3, $4, $5 }' out/run.txt > recorded.txt
awk -F '\t' '$1 ~ /^(setup|hold)_/ { value[$1] = $2 } END { print value["setup_wns_slow"], value["setup_tns_slow"],
    value["hold_wns_fast"], value["hold_tns_fast"] }' fresh/timing.tsv > fresh.txt
awk '{ $1 = sprintf("%.4f", $1 - 0.001); print }' recorded.txt > moved.txt

# Four figures each, equal within the record's four decimals
compare() {
    awk 'NR == FNR { for (i = 1; i <= NF; i++) a[i] = $i; n = NF; next }
         { if (n != 4 || NF != 4) exit 2; for (i = 1; i <= 4; i++) if ($i == "inf" || a[i] - $i > 0.00005 || $i - a[i] > 0.00005) exit 1 }' "$1" "$2"
}
status=0
echo "best checkpoint $best, $fills fill records; recorded $(cat recorded.txt), fresh $(cat fresh.txt)"
compare recorded.txt fresh.txt || { echo "FAIL: the run record's final figures differ from a fresh timing of final.def"; status=1; }
if compare moved.txt fresh.txt; then
    echo "FAIL: a final row moved by 1 ps of setup WNS passed the comparison"
    status=1
fi
[ $status -eq 0 ] && echo PASS
exit $status
