#!/bin/sh
# Usage: block_config.sh SOURCE ENGINE FOLDER [NAME], writes FOLDER/NAME.tcl for the routed test block build/NAME
set -eu

source=$1
engine=$2
folder=$3
name=${4:-crcsum}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
ready=$source/build/$name/READY
tolerance_file=$source/tests/cases/block_$name/tolerance.tsv

mkdir -p "$folder"
folder=$(cd "$folder" && pwd)
key() {
    awk -v key="$1" '$1 == key { print $2 }' "$ready" 2>/dev/null
}
route_def=$(key route_def)
if [ ! -r "$route_def" ]; then
    echo "block_config: no routed $name DEF in $ready" >&2
    exit 1
fi

# The four figures in the order that the driver reads them
tolerances=""
for figure in setup_wns_slow setup_tns_slow hold_wns_fast hold_tns_fast; do
    value=$(awk -F '\t' -v figure="$figure" '$1 == figure { print $4 }' "$tolerance_file" 2>/dev/null)
    if [ -z "$value" ]; then
        echo "block_config: $tolerance_file gives no tolerance of $figure" >&2
        exit 1
    fi
    tolerances="$tolerances $value"
done

if [ ! -s "$folder/masters.tsv" ]; then
    "$PYTHON_EXE" "$source/scripts/master_density.py" --gds "$platform/gds/sg13g2_stdcell.gds" \
        --library "$platform/gds/sg13g2_stdcell.gds" --out "$folder/masters.tsv" > "$folder/masters.log" 2>&1
fi

cat > "$folder/policy.txt" <<TEXT
#lihir policy 1
diode_cell sg13g2_antennanp
filler_cells sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
decap_cells sg13g2_decap_4 sg13g2_decap_8
TEXT

cat > "$folder/$name.tcl" <<TEXT
set design $(key design)
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs $platform/lef/sg13g2_stdcell.lef
set def $route_def
set verilog $(key verilog)
set sdc $(key sdc)
set slow_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rcx_rules $platform/IHP_rcx_patterns.rules
set rules $source/rules/sg13g2.rules
set masters $folder/masters.tsv
set policy $folder/policy.txt
set timing_tolerance_ns {$tolerances }
set coupling_distance_um 2.0
set threads 4
set engine $engine
TEXT
