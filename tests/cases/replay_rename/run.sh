#!/bin/sh
# The via and fill planners finish the routed test block, the driver writes their records as a run's change list,
# and the list is replayed onto the block's start with every generated instance and net renamed. Every entry must
# apply, and the replayed layout must be the finished one but for names.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/replay_rename}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
ready=$home/build/crcsum/READY
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$ready" ] || [ -z "${PYTHON_EXE:-}" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE), PYTHON_EXE and the routed test block ($ready)"
    exit 1
fi
key() {
    awk -v key="$1" '$1 == key { print $2 }' "$ready"
}
platform=$FLOW_HOME/platforms/ihp-sg13g2
lefs="--lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef"
start=$(key final_def)
rm -rf "$build"
mkdir -p "$build"
cd "$build"
printf '#lihir policy 1\n' > policy.txt

# FINISHED LAYOUT AND ITS LIST
"$PYTHON_EXE" "$home/scripts/master_density.py" --gds "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
    --library "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" --out masters.tsv > masters.log
"$engine" vias $lefs --def "$start" --patch-def vias.def --changes vias.changes --unfixed vias.unfixed --threads 4 \
    > vias.log 2>&1 || { echo "FAIL: the via planner stopped, see $build/vias.log"; exit 1; }
"$engine" fill $lefs --policy policy.txt --def vias.def --masters masters.tsv --rules "$home/rules/sg13g2.rules" \
    --keepouts keepouts.tsv --density-map density.tsv --patch-def finished.def --changes fill.changes \
    --unfixed fill.unfixed --threads 4 > fill.log 2>&1 || { echo "FAIL: the fill planner stopped, see $build/fill.log"; exit 1; }
tclsh > merge.log 2>&1 <<TCL || { echo "FAIL: the records were not merged, see $build/merge.log"; exit 1; }
source $home/driver/config.tcl
source $home/driver/revert.tcl
set records [concat [lihir::read_changes vias.changes 1] [lihir::read_changes fill.changes 1]]
set header [split [lihir::read_text vias.changes] \n]
lihir::write_changes finished.changes [lindex \$header 1 1] [lindex \$header 2 1] \$records
TCL
"$engine" wiring $lefs --def finished.def --changes finished.changes --out finished.changes > wiring.log 2>&1 ||
    { echo "FAIL: the list was not completed, see $build/wiring.log"; exit 1; }
records=$(grep -cE '^(via|fill|decap)	' finished.changes)
kinds=$(cut -f1 finished.changes | grep -E '^(via|fill|decap)$' | sort | uniq -c | tr -s ' ' | tr '\n' ',')
[ "$records" -gt 0 ] || { echo "FAIL: the planners made no edit, so the case tests nothing"; exit 1; }

# RENAMED START AND REPLAY
python3 "$home/scripts/rename_block.py" --def "$start" --verilog "$(key verilog)" --out-def renamed.def \
    --out-verilog renamed.v --map names.tsv > rename.log 2>&1 || { echo "FAIL: the start was not renamed, see $build/rename.log"; exit 1; }
common="replay $lefs --changes finished.changes --policy policy.txt"
"$engine" $common --stage cells --def renamed.def --report cells.tsv --patch-def cells.def --guides jumps.guide \
    --replayed cells.changes > cells.log 2>&1 || { echo "FAIL: the cells stage stopped, see $build/cells.log"; exit 1; }
"$engine" $common --stage wires --def cells.def --rules "$home/rules/sg13g2.rules" --cells cells.tsv \
    --cells-changes cells.changes --threads 4 --report replay.tsv --patch-def replayed.def --replayed replayed.changes \
    > wires.log 2>&1 || { echo "FAIL: the wires stage stopped, see $build/wires.log"; exit 1; }

# CHECKS
status=0
entries=$(grep -c '^entry	' replay.tsv)
applied=$(awk -F '\t' '$1 == "entry" && $4 == "applied"' replay.tsv | wc -l)
echo "replay_rename: $(head -1 rename.log | sed 's/^rename_block: //')"
echo "replay_rename: $records records ($kinds), $entries entries, $applied applied"
if [ "$entries" -ne "$records" ] || [ "$applied" -ne "$records" ]; then
    awk -F '\t' '$1 == "entry" && $4 != "applied"' replay.tsv | head -5
    echo "FAIL: not every entry applied"
    status=1
fi
python3 "$home/scripts/compare_layouts.py" replayed.def finished.def --names names.tsv > compare.log 2>&1 || {
    cat compare.log
    echo "FAIL: the replayed layout differs from the finished one"
    status=1
}
# The comparison must see the renaming, or it compares nothing of the names.
if python3 "$home/scripts/compare_layouts.py" replayed.def finished.def > unmapped.log 2>&1; then
    echo "FAIL: without the name map the renamed layout compares equal"
    status=1
fi
[ $status -eq 0 ] && echo PASS
exit $status
