#!/bin/sh
set -eu

engine=$1
source=$2
out=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
rm -rf "$out"
mkdir -p "$out"
began=$(date +%s)
status=0
fail() {
    echo "FAIL $1"
    status=1
}

# OPENRCX ON A VICTIM WIRE
# A 30 um Metal2 victim with a 1 um wide fill shape 0.3 um beside it, extracted without the fill, with the fill in
# FILLS, and with the same shape drawn as a wire of the grounded supply net.
write_case() {
    fills=$1
    special=$2
    cat <<TEXT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN victim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
PINS 2 ;
    - a + NET victim + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 20000 5000 ) N ;
    - b + NET victim + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 20000 35000 ) N ;
END PINS
$special
NETS 1 ;
    - victim ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 5000 ) ( 20000 35000 ) ;
END NETS
$fills
END DESIGN
TEXT
}
write_case "" "" > "$out/bare.def"
write_case "FILLS 1 ;
    - LAYER Metal2 RECT ( 20400 5000 ) ( 21400 35000 ) ;
END FILLS" "" > "$out/fills.def"
write_case "" "SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED Metal2 1000 ( 20900 5000 ) ( 20900 35000 ) ;
END SPECIALNETS" > "$out/grounded.def"

for name in bare fills grounded; do
    cat > "$out/$name.tcl" <<TEXT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $out/$name.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$name.spef
TEXT
    openroad -exit -no_init -no_splash "$out/$name.tcl" > "$out/$name.log" 2>&1 || true
done
capacitance() {
    awk '/^\*C_UNIT/ { unit = $2; scale = ($3 == "PF" ? 1000 : ($3 == "FF" ? 1 : 0)) }
         /^\*NAME_MAP/ { mapping = 1; next }
         mapping && /^\*[0-9]+ / { name[$1] = $2; next }
         /^\*D_NET/ { net = ($2 in name) ? name[$2] : $2; if (net == "victim") value = $3 }
         END { if (value == "" || scale == 0) exit 1; printf "%.4f\n", value * unit * scale }' "$1"
}
bare=$(capacitance "$out/bare.spef" 2>/dev/null || echo "")
fills=$(capacitance "$out/fills.spef" 2>/dev/null || echo "")
grounded=$(capacitance "$out/grounded.spef" 2>/dev/null || echo "")
if [ -z "$bare" ] || [ -z "$fills" ] || [ -z "$grounded" ]; then
    fail "an extraction gave no capacitance for the victim (bare '$bare', FILLS '$fills', grounded '$grounded')"
else
    echo "victim capacitance: bare $bare fF, fill in FILLS $fills fF, fill as grounded wire $grounded fF"
    if awk -v a="$bare" -v b="$grounded" 'BEGIN { exit !(b - a >= 0.5) }'; then
        echo "pass fill drawn as a grounded wire adds at least 0.5 fF to the victim"
    else
        fail "fill drawn as a grounded wire adds less than 0.5 fF to the victim"
    fi
    if awk -v a="$bare" -v b="$fills" 'BEGIN { exit !(b - a >= 0.5) }'; then
        echo "note OpenRCX sees dbFill: FILLS adds $(awk -v a="$bare" -v b="$fills" 'BEGIN { printf "%.3f", b - a }') fF"
    else
        echo "note OpenRCX does not see dbFill: FILLS adds $(awk -v a="$bare" -v b="$fills" 'BEGIN { printf "%.3f", b - a }') fF"
    fi
fi

# THE DRIVER'S GUARD FAILS WHEN FILL IS NOT SEEN
# A copy of the driver whose extraction drops the grounded fill must stop at its fill probe.
# The copy dereferences links, so that a source tree made of links is never written through.
mkdir -p "$out/tree"
cp -RL "$source/bin" "$source/driver" "$out/tree/"
changed=0
for script in "$out"/tree/driver/*.tcl; do
    if [ -L "$script" ] || [ -L "$out/tree/driver" ]; then
        echo "FAIL the driver copy is a link"
        exit 1
    fi
    sed 's/^\( *\)fill_as_grounded_net$/\1# fill dropped for this test/' "$script" > "$script.blind"
    cmp -s "$script" "$script.blind" || changed=$((changed + 1))
    mv "$script.blind" "$script"
done
if [ "$changed" -eq 0 ]; then
    fail "the grounded fill step of the driver was not found"
else
    sh "$source/tests/integration/block_config.sh" "$source" "$engine" "$out/config"
    if "$out/tree/bin/lihir" finish --config "$out/config/crcsum.tcl" --out "$out/blind" > "$out/blind.log" 2>&1; then
        fail "a driver whose extraction does not see fill finished its run"
    elif grep -q 'does not see fill' "$out/blind.log"; then
        echo "pass a driver whose extraction does not see fill stops at its fill probe"
    else
        fail "the blind driver stopped for another reason: $(grep 'lihir:' "$out/blind.log" | tail -1)"
    fi
fi

echo "fill_extraction took $(( $(date +%s) - began )) s"
exit $status
