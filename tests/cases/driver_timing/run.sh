#!/bin/sh
# Compares the driver's WNS and TNS at both corners with sign-off's on the routed test block, then on a report whose
# setup WNS was moved by 10 ps, which must fail.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/driver/timing_case}
block=$home/tests/cases/block_crcsum
ready=$home/build/crcsum/READY
if [ ! -r "$ready" ]; then
    echo "FAIL: no routed test block ($ready)"
    exit 1
fi
def=$(awk '$1 == "route_def" { print $2 }' "$ready")
netlist=$(awk '$1 == "verilog" { print $2 }' "$ready")
platform=$FLOW_HOME/platforms/ihp-sg13g2

rm -rf "$build"
mkdir -p "$build/project/signoff" "$build/project/rtl" "$build/project/flow" "$build/project/layout"
cd "$build/project"

# SIGN-OFF PROJECT
# The block's own SDC already sets the 5% derates on cells and nets.
cp "$block/rtl/crcsum.sv" rtl/crcsum.sv
cp "$netlist" layout/synth.v
ln -s "$def" layout/route.def
cp "$block/flow/crcsum.sdc" flow/crcsum.sdc
period=$(awk '$1 == "set" && $2 == "clk_period" { print $3 }' flow/crcsum.sdc)
budget=$(awk -v period="$period" 'BEGIN { printf "%.2f", 0.3 * period }')
cat > design.json <<JSON
{"top": "crcsum", "files": ["rtl/crcsum.sv"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": $period, "target_ns": $period}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": null, "spec": null, "model": null, "macros": [], "platform": "ihp-sg13g2",
 "flow": {"config": null, "sdc": ["flow/crcsum.sdc"]}, "goal": null, "lineage": null}
JSON
cat > signoff/crcsum.toml <<TOML
kind = "block"
kit = "ihp-sg13g2"
cells = 1300
design = "design.json"
[[timing.clock]]
name = "*"
period_ns = $period
uncertainty_ns = [0.05, 0.2]
[[timing.port]]
name = "*"
input_ns = [0.2, $budget]
output_ns = [0.0, $budget]
driver = "sg13g2_buf_4"
load_ff = 10
[files]
synth = "layout/synth.v"
def = "layout/route.def"
TOML
signoff run signoff/crcsum.toml --only timing > signoff.log 2>&1 || true
report=$build/project/build/signoff/crcsum/report.json
if [ ! -r "$report" ]; then
    echo "FAIL: sign-off wrote no report, see $build/project/signoff.log"
    exit 1
fi

# DRIVER CONFIGURATION
printf '#lihir rules 1\n' > "$build/rules.txt"
printf '#lihir masters 1\n' > "$build/masters.txt"
printf '#lihir policy 1\n' > "$build/policy.txt"
cat > "$build/crcsum.tcl" <<CONFIG
set design crcsum
set def $def
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs $platform/lef/sg13g2_stdcell.lef
set verilog $build/project/layout/synth.v
set sdc $build/project/flow/crcsum.sdc
set slow_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rcx_rules $platform/IHP_rcx_patterns.rules
set rules rules.txt
set masters masters.txt
set policy policy.txt
set timing_tolerance_ns 0.002
set threads 4
CONFIG

# COMPARISON
status=0
"$home/bin/lihir" compare-timing --config "$build/crcsum.tcl" --def "$def" --report "$report" --out "$build/same" || status=1
if [ $status -ne 0 ]; then
    echo "FAIL: the driver's timing differs from sign-off's"
    exit 1
fi

mkdir -p "$build/moved"
cp -r "$build/project/build/signoff/crcsum/timing" "$build/moved/timing"
sed 's/\("setup_slack_[a-z]*_slow_[^"]*_ns": \)\(-\{0,1\}[0-9.]*\)/\1X\2/' "$report" |
    awk '{ while (match($0, /X-?[0-9.]+/)) { value = substr($0, RSTART + 1, RLENGTH - 1) + 0.010;
           $0 = substr($0, 1, RSTART - 1) sprintf("%.6f", value) substr($0, RSTART + RLENGTH) } print }' > "$build/moved/report.json"
if "$home/bin/lihir" compare-timing --config "$build/crcsum.tcl" --def "$def" --report "$build/moved/report.json" \
        --out "$build/moved_run"; then
    echo "FAIL: a sign-off report with setup WNS moved by 10 ps passed the comparison"
    exit 1
fi
echo "PASS"
