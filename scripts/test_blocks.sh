#!/usr/bin/env bash
# Usage: scripts/test_blocks.sh [NAME...], routes tests/cases/block_NAME into build/NAME, every test block when none is named
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
    for folder in "$root"/tests/cases/block_*/; do
        name=$(basename "$folder")
        names+=("${name#block_}")
    done
fi

for name in "${names[@]}"; do
    home=$root/tests/cases/block_$name
    work=$root/build/$name
    results=$work/results/ihp-sg13g2/$name/base
    if [ ! -r "$home/flow/config.mk" ]; then
        echo "test_blocks: no test block $name ($home/flow/config.mk)" >&2
        exit 1
    fi

    # The stamp holds the digest of the block's sources, the tools and this script, so a kept build folder is
    # reused only for the same flow. Paths are taken relative to the block, so that another checkout reuses it too.
    digest=$( {
        openroad -version
        yosys -V
        cat "$0"
        (cd "$home" && find rtl flow -type f | LC_ALL=C sort | xargs sha256sum)
    } | sha256sum | cut -d' ' -f1)
    if [ -f "$work/READY" ] && grep -qx "digest	$digest" "$work/READY"; then
        continue
    fi
    rm -rf "$work"
    mkdir -p "$work/def"

    # FLOW
    began=$(date +%s)
    make -C "$work" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$home/flow/config.mk" WORK_HOME="$work" \
        FLOW_HOME="$FLOW_HOME" NUM_CORES="${NUM_CORES:-4}" > "$work/make.log" 2>&1 ||
        { tail -30 "$work/make.log"; exit 1; }
    seconds=$(( $(date +%s) - began ))

    # DEF AND CONSTRAINTS
    for stage in 5_route 6_final; do
        cat > "$work/def/$stage.tcl" <<TEXT
read_db $results/$stage.odb
write_def $work/def/$stage.def
TEXT
        openroad -exit -no_init "$work/def/$stage.tcl" > "$work/def/$stage.log" 2>&1
    done
    cp "$home/flow/$name.sdc" "$work/$name.sdc"

    cat > "$work/READY" <<TEXT
design	$name
route_odb	$results/5_route.odb
final_odb	$results/6_final.odb
route_def	$work/def/5_route.def
final_def	$work/def/6_final.def
verilog	$results/6_final.v
sdc	$work/$name.sdc
guides	$results/route.guide
platform_lef	$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
flow_seconds	$seconds
digest	$digest
TEXT
    echo "test_blocks: $name routed in $seconds s into $work"
done
