#!/bin/sh
# Usage: ca_sampler.sh ENGINE SAMPLER SOURCE_DIR OUT_DIR
set -eu
engine=$1
sampler=$2
source=$3
out=$4
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
mkdir -p "$out"

odb=$(awk '$1 == "route_odb" { print $2 }' "$source/build/crcsum/READY")
def=$(awk '$1 == "route_def" { print $2 }' "$source/build/crcsum/READY")

"$engine" ca --lef "$platform/lef/sg13g2_tech.lef" --lef "$platform/lef/sg13g2_stdcell.lef" --def "$def" \
    --stage before --report "$out/ca.tsv" --curve "$out/curve.tsv" --threads 4
openroad -python -no_init -no_splash "$source/driver/dump_shapes.py" --db "$odb" --out "$out/crcsum.shapes" \
    > "$out/dump.log" 2>&1

# Fewer samples than the full check keep this under a minute; the interval level still follows the comparison count.
"$sampler" check --shapes "$out/crcsum.shapes" --curve "$out/curve.tsv" --lef "$platform/lef/sg13g2_tech.lef" \
    --seed 7 --stage before --samples 1000000 --threads 4 --centres die
