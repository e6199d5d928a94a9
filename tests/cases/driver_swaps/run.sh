#!/bin/sh
# A net drawn again in a later round keeps double-cut vias in the finished DEF, because the via planner runs after
# the reroute in every round, and the change list holds only the swaps made on its new wiring.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
here=$home/tests/cases/driver_swaps
build=${LIHIR_BUILD:-$home/build/driver/swaps_case}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
ready=$home/build/crcsum/READY
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$ready" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE) and the routed test block ($ready)"
    exit 1
fi
key() {
    awk -v key="$1" '$1 == key { print $2 }' "$ready"
}
platform=$FLOW_HOME/platforms/ihp-sg13g2
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# INPUTS
# The driver's last antenna call only checks the finished layout and patches nothing, so the real engine takes it.
cat > engine <<SCRIPT
#!/bin/sh
case "\$*" in
    "antenna "*" --patch-def "*) exec tclsh $here/planted_jump.tcl "\$@" ;;
esac
exec $engine "\$@"
SCRIPT
chmod +x engine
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
set engine $build/engine
set timing_tolerance_ns {$tolerances}
set threads 4
CONFIG

# RUN
LIHIR_FLOW_GUIDES=$(key guides) "$home/bin/lihir" finish --config crcsum.tcl --out out > finish.log 2>&1 || {
    echo "FAIL: lihir finish stopped, see $build/finish.log"
    exit 1
}
net=$(awk -F'\t' '$1 == "jump" { print $2 }' out/changes.txt)
first=$(awk -F'\t' -v net="$net" '$1 == "via" && $2 == net' out/work/round1/vias.changes | wc -l)
kept=$(awk -F'\t' -v net="$net" '$1 == "via" && $2 == net' out/changes.txt | wc -l)
again=$(awk -F'\t' -v net="$net" '$1 == "via" && $2 == net' out/work/round2/vias.changes | wc -l)
echo "net $net: $first swaps in round 1, drawn again in round 2, $again swaps in round 2, $kept in the change list"
status=0
[ -n "$net" ] || { echo "FAIL: no jump was planted"; status=1; }
[ "$first" -gt 0 ] || { echo "FAIL: the planted net had no swap before its reroute"; status=1; }
[ "$kept" -gt 0 ] && [ "$kept" -eq "$again" ] || { echo "FAIL: the change list does not hold the new swaps alone"; status=1; }

# Every swap of the net must be in the finished DEF, and the same check must fail once one of them is undone.
cat > check.tcl <<SCRIPT
set ::env(LIHIR_HOME) $home
foreach file {config timing reroute checks revert} { source $home/driver/\$file.tcl }
set ::env(LIHIR_COMMAND) none
set ::env(LIHIR_CONFIG) $build/crcsum.tcl
source $home/driver/lihir.tcl
set lihir::units 1000
set records [lihir::read_changes out/changes.txt 2]
lihir::check_swaps out/final.def \$records
set swap [lsearch -inline -index 0 \$records via]
lassign [lindex \$swap 1] net - - x y old new
lihir::write_text undone.def [lihir::swap_via_back [lihir::read_text out/final.def] 1000 [lindex \$swap 1]]
if {![catch {exec tclsh << "source $home/driver/config.tcl; source $home/driver/reroute.tcl; source $home/driver/revert.tcl; set ::env(LIHIR_COMMAND) none; set ::env(LIHIR_CONFIG) $build/crcsum.tcl; set ::env(LIHIR_HOME) $home; source $home/driver/lihir.tcl; set lihir::units 1000; lihir::check_swaps undone.def [list [list via [list \$net - - \$x \$y \$old \$new] 2]]"}]} {
    puts "FAIL: the swap check passed on a DEF with a swap undone"
    exit 1
}
puts "the swap check fails on a DEF with a swap undone"
SCRIPT
tclsh check.tcl || status=1
[ $status -eq 0 ] && echo "PASS"
exit $status
