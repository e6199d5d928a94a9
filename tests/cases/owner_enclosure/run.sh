#!/bin/sh
# Usage: run.sh [OWNER_SCRIPT], with FLOW_HOME set. The script defaults to baseline/owner_vias.tcl.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
here=$home/tests/cases/owner_enclosure
script=${1:-$home/baseline/owner_vias.tcl}
build=${LIHIR_BUILD:-$home/build/owner_enclosure}
tech_lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if ! command -v openroad > /dev/null || [ ! -r "$tech_lef" ] || [ ! -r "$script" ]; then
    echo "FAIL: needs openroad, the technology LEF ($tech_lef) and the owner script ($script)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# START
cat > start.tcl <<SCRIPT
read_lef $tech_lef
read_lef $here/cells.lef
read_def $here/design.def
write_db start.odb
SCRIPT
openroad -exit -no_init start.tcl > start.log 2>&1 || { echo "FAIL: the case did not load, see $build/start.log"; exit 1; }

# OWNER SCRIPT
export SWAPS=$build/swaps.txt
MODE=swap IN_DB=start.odb OUT_DB=owner_0.odb openroad -exit -no_init -threads 1 "$script" > swap.log 2>&1 || {
    echo "FAIL: the swap pass stopped, see $build/swap.log"
    exit 1
}
# Revert passes run as the baseline runs them, each in a fresh process, until the router's checker flags no swap.
pass=0
settled=""
while [ $pass -lt 5 ] && [ -z "$settled" ]; do
    pass=$((pass + 1))
    MODE=revert IN_DB=owner_$((pass - 1)).odb OUT_DB=owner_$pass.odb openroad -exit -no_init -threads 1 "$script" \
        > revert_$pass.log 2>&1 || { echo "FAIL: revert pass $pass stopped, see $build/revert_$pass.log"; exit 1; }
    grep -q 'owner_vias: [0-9]* markers, 0 swaps flagged' revert_$pass.log && settled=$pass
done
[ -n "$settled" ] || { echo "FAIL: swaps are still flagged after 5 revert passes"; exit 1; }
cp owner_$settled.odb result.odb

# RESULT
cat > result.tcl <<'SCRIPT'
read_db result.odb
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} { puts "via [$net getName] [[$decoder getTechVia] getName]" }
  }
  odb::delete_dbWireDecoder $decoder
}
puts "antenna [check_antennas]"
SCRIPT
openroad -exit -no_init result.tcl > result.log 2>&1 || { echo "FAIL: the result was not read, see $build/result.log"; exit 1; }

status=0
expect() {
    if grep -qx "$1" result.log; then
        echo "pass $2"
    else
        echo "FAIL $2: no line '$1' in $build/result.log"
        status=1
    fi
}
# Via1_DC2L's Metal1 ends 0.005 left of the old cut, short of the 0.010 of V1.c. The 0.16 pins under spare and
# boxed leave that side open and the 0.40 pin under wide covers it. Walls on Metal2 leave room for Via1_DC2L and
# Via1_DC2R at spare and notch, and for Via1_DC2L alone at boxed and wide.
expect "via spare Via1_DC2R" "a variant that breaks V1.c is passed over for the next one"
expect "via boxed Via1_XX" "a site whose only spaced variant breaks V1.c stays single"
expect "via wide Via1_DC2L" "a wide pin under the pad counts as enclosure"
# The gate of 0.0024 um2 gives one Via1 cut a ratio of 15 and two cuts 30, over the 20 of the technology LEF.
expect "via gate Via1_XX" "a swap that pushes a net over its antenna ratio is taken back"
# Via1_DC2L at notch leaves a Metal2 notch of 0.20 to the net's own wire.
expect "via notch Via1_DC2R" "a variant that leaves a notch in its own net is passed over"
expect "antenna 0" "no net is over an antenna ratio"

# The Metal3 stub beside flagged is under the minimum area, so the router's checker flags every swap there. The swap
# pass takes the first variant, the two revert passes that may retry take the next two, the third pass only takes
# back, and the fourth finds nothing more to flag.
expect "via flagged Via1_XX" "a site flagged in every pass ends single"
flagged=$(awk '$1 == "reverted" && $2 == "flagged" && $7 == "drc" { printf "%s ", $6 }' swaps.txt)
if [ "$flagged" = "Via1_DC1B Via1_DC1T Via1_DC1L " ] && [ "$settled" -eq 4 ]; then
    echo "pass a flagged site gets the next variant in each of two passes, and the passes end at the fourth"
else
    echo "FAIL a flagged site gets the next variant in each of two passes: taken back '$flagged', settled in pass $settled"
    status=1
fi
markers=$(grep -c 'violation type' swaps.txt.drc.rpt || true)
if [ "$markers" -eq 1 ] && grep -q 'srcs: net:stub' swaps.txt.drc.rpt; then
    echo "pass the router's checker finds only the stub's marker in the result"
else
    echo "FAIL the router's checker finds $markers markers in the result, see $build/swaps.txt.drc.rpt"
    status=1
fi
[ $status -eq 0 ] && echo "PASS"
exit $status
