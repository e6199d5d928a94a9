#!/bin/sh
set -eu

engine=$1
source=$2
out=$3
here=$source/tests/integration
rm -rf "$out"
mkdir -p "$out"
began=$(date +%s)
status=0
fail() {
    echo "FAIL $1"
    status=1
}

# RUN ON THE TEST BLOCK WITH PLANTED EDITS
# The fill is planted across the middle of the longest Metal3 wire of a clock net, 2 um long and 0.4 um wide.
sh "$here/block_config.sh" "$source" "$here/planting_engine.sh" "$out/config"
start_def=$(awk '$1 == "route_def" { print $2 }' "$source/build/crcsum/READY")
wire=$(awk -f "$here/clock_wire.awk" "$start_def") || { echo "FAIL no Metal3 wire of a clock net in $start_def"; exit 1; }
read -r clock_net wire_x1 wire_y wire_x2 <<TEXT
$wire
TEXT
middle=$(( (wire_x1 + wire_x2) / 2000 * 1000 ))
LIHIR_PLANT_FILL="$((middle - 1000)) $((wire_y - 200)) $((middle + 1000)) $((wire_y + 200))"
LIHIR_REAL_ENGINE=$engine
LIHIR_PLANT_STATE=$out/plant
export LIHIR_PLANT_FILL LIHIR_REAL_ENGINE LIHIR_PLANT_STATE
echo "planted fill $LIHIR_PLANT_FILL across $clock_net"
if ! "$source/bin/lihir" finish --config "$out/config/crcsum.tcl" --out "$out/run" > "$out/finish.log" 2>&1; then
    echo "FAIL lihir finish did not complete, see $out/finish.log"
    tail -5 "$out/finish.log"
    exit 1
fi
final=$out/run/final.def
changes=$out/run/changes.txt
[ -r "$final" ] && [ -r "$changes" ] || { echo "FAIL no finished DEF or change list"; exit 1; }

# FLAGGED EDIT OF THE LAST ROUND
rounds=$(ls -d "$out"/run/work/round* 2>/dev/null | wc -l)
planted=$(wc -l < "$out/plant/fill" 2>/dev/null || echo 0)
if [ "$planted" -lt "$rounds" ] || [ "$rounds" -lt 1 ]; then
    fail "a fill shape was planted in $planted of $rounds rounds"
fi
read -r fill_xlo fill_ylo fill_xhi fill_yhi <<TEXT
$LIHIR_PLANT_FILL
TEXT
if grep -q "RECT ( $fill_xlo $fill_ylo ) ( $fill_xhi $fill_yhi )" "$final"; then
    fail "the fill planted across the clock wire in the last round is in the finished DEF"
else
    echo "pass the flagged fill planted in each of $rounds rounds is absent from the finished DEF"
fi
box=$(awk -v box="$LIHIR_PLANT_FILL" 'BEGIN { split(box, v, " "); printf "%.3f,%.3f,%.3f,%.3f", v[1] / 1000, v[2] / 1000, v[3] / 1000, v[4] / 1000 }')
if grep "^fill	" "$changes" | grep -q "$box"; then
    fail "the change list keeps the flagged fill"
fi
# Each round's take-back of the planted fill is learned, with the short that the router's checker flagged.
refused=$(grep "^refused	Short	Metal3	" "$changes" | grep -c "	fill	Metal3	.*$box" || true)
if [ "$refused" -lt 1 ]; then
    fail "the change list has no refused record of the flagged fill"
else
    echo "pass the change list keeps the flagged fill as refused $refused times, with the checker's box"
fi

# A REROUTED NET KEEPS ITS SWAPS
net=$(cat "$out/plant/jump_net" 2>/dev/null || true)
if [ -z "$net" ]; then
    fail "no net with first-round swaps was found to reroute, so the case did not run"
elif ! awk -F '\t' -v net="$net" '$1 == "jump" && $2 == net { found = 1 } END { exit !found }' "$changes"; then
    fail "the round that rerouted $net was not kept, so the case did not run"
else
    awk -f "$here/net_vias.awk" "$final" | awk -v net="$net" '$1 == net { print $2, $3, $4 }' | sort > "$out/final_vias.txt"
    awk -F '\t' -v net="$net" '$1 == "via" && $2 == net { printf "%.0f %.0f %s\n", $5 * 1000, $6 * 1000, $8 }' \
        "$changes" | sort > "$out/swapped_vias.txt"
    swaps=$(wc -l < "$out/swapped_vias.txt")
    missing=$(comm -23 "$out/swapped_vias.txt" "$out/final_vias.txt" | wc -l)
    if [ "$swaps" -eq 0 ]; then
        fail "$net has no via swap in the change list"
    elif [ "$missing" -ne 0 ]; then
        fail "$net was rerouted and lost $missing of its $swaps swaps"
    else
        echo "pass $net was rerouted and keeps its $swaps swaps"
    fi
fi

# CLOCK AND DONT-TOUCH NETS
export_file=$out/run/work/start/start.timing.tsv
if "$source/bin/lihir" wire-diff --config "$out/config/crcsum.tcl" --before "$out/run/work/start.def" --after "$final" \
    --export "$export_file" > "$out/wire_diff.log" 2>&1; then
    echo "pass clock and dont-touch nets are unchanged in the finished DEF"
else
    fail "wire diff of the finished DEF: $(tail -1 "$out/wire_diff.log")"
fi
mkdir -p "$out/moved"
moved=$((wire_x2 > wire_x1 ? wire_x2 - 640 : wire_x2 + 640))
awk -v x1="$wire_x1" -v y="$wire_y" -v x2="$wire_x2" -v moved="$moved" '
    /^NETS / { in_nets = 1 }
    /^END NETS/ { in_nets = 0 }
    in_nets && !done && / Metal3 / && index($0, "( " x1 " " y " ") && index($0, "( " x2 " * ") {
        sub("\\( " x2 " \\* ", "( " moved " * ")
        done = 1
    }
    { print }' "$final" > "$out/moved/moved.def"
if cmp -s "$final" "$out/moved/moved.def"; then
    fail "the clock wire to move was not found"
elif "$source/bin/lihir" wire-diff --config "$out/config/crcsum.tcl" --before "$final" --after "$out/moved/moved.def" \
    --export "$export_file" > "$out/moved/wire_diff.log" 2>&1; then
    fail "the wire diff passes a clock wire shortened by 0.64 um"
else
    echo "pass the wire diff fails on a changed clock net"
fi

echo "driver_rounds took $(( $(date +%s) - began )) s"
exit $status
