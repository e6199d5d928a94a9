#!/bin/sh
set -eu

# Stands in for lihir-engine in the driver tests. Every call is passed to the real engine. After each fill call, the
# Metal3 fill shape of LIHIR_PLANT_FILL (DEF units, across a clock wire) is planted, which the router's checker
# flags. After the second antenna call, a jump record is planted on a net that took via swaps in the first round, so
# that the driver reroutes a net that already has swaps.
real=$LIHIR_REAL_ENGINE
state=$LIHIR_PLANT_STATE
"$real" "$@"

subcommand=$1
patch_def= changes=
while [ $# -gt 1 ]; do
    case $1 in
        --patch-def) patch_def=$2 ;;
        --changes) changes=$2 ;;
    esac
    shift
done
[ -n "$patch_def" ] && [ -n "$changes" ] || exit 0
mkdir -p "$state"

case $subcommand in
fill)
    read -r xlo ylo xhi yhi <<TEXT
$LIHIR_PLANT_FILL
TEXT
    awk -v box="$xlo $ylo $xhi $yhi" '
        BEGIN { split(box, v, " "); planted = sprintf("    - LAYER Metal3\n        RECT ( %d %d ) ( %d %d ) ;", v[1], v[2], v[3], v[4]) }
        /^FILLS [0-9]+ ;/ { print "FILLS " $2 + 1 " ;"; print planted; done = 1; next }
        /^END DESIGN/ && !done { print "FILLS 1 ;"; print planted; print "END FILLS" }
        { print }
    ' "$patch_def" > "$patch_def.planted"
    mv "$patch_def.planted" "$patch_def"
    # The window is the 20 by 10 um of the 10 um grid around the shape.
    awk -v box="$xlo $ylo $xhi $yhi" 'BEGIN {
        split(box, v, " ")
        x = int(v[1] / 10000) * 10; y = int(v[2] / 10000) * 10
        printf "fill\tMetal3\t%.3f,%.3f,%.3f,%.3f\t0000000000000000\t1\t%.3f,%.3f,%.3f,%.3f\n", x - 10, y, x + 10, y + 10,
            v[1] / 1000, v[2] / 1000, v[3] / 1000, v[4] / 1000 }' >> "$changes"
    echo planted >> "$state/fill"
    ;;
antenna)
    echo call >> "$state/antenna"
    [ "$(wc -l < "$state/antenna")" -eq 2 ] || exit 0
    round1=$(dirname "$(dirname "$changes")")/round1/vias.changes
    record=$(awk -F '\t' '$1 == "via" { print; exit }' "$round1" 2>/dev/null || true)
    [ -n "$record" ] || exit 0
    net=$(printf '%s\n' "$record" | cut -f2)
    signature=$(printf '%s\n' "$record" | cut -f3)
    guide=$(printf '%s\n' "$record" | awk -F '\t' '{ printf "%.3f,%.3f,%.3f,%.3f", $4 - 1, $5 - 1, $4 + 1, $5 + 1 }')
    printf 'jump\t%s\t%s\tplanted\tA\tMetal2\tMetal3\t%s\t-\t-\n' "$net" "$signature" "$guide" >> "$changes"
    echo "$net" > "$state/jump_net"
    ;;
esac
