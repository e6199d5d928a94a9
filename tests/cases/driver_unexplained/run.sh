#!/bin/sh
# A round whose failure no edit explains takes back its reroutes and keeps its other edits, instead of being dropped
# whole. The stand-in engine plants a jump in round 1 and, after the round's fill, a Metal3 shape across the longest
# clock wire that no change record names, so the router's checker flags a short that touches no edit.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/driver/unexplained_case}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
ready=$home/build/crcsum/READY
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$ready" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE) and the routed test block ($ready)"
    exit 1
fi
key() {
    awk -v key="$1" '$1 == key { print $2 }' "$ready"
}
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# INPUTS
# The jump goes on the first signal net of the start with at most three pins, along the flow's own guides.
start_def=$(key route_def)
net=$(awk '/^NETS /{ on = 1; next } /^END NETS/{ on = 0 }
    on && $1 == "-" && /\+ USE SIGNAL/ && gsub(/\( /, "&") <= 3 { print $2; exit }' "$start_def")
wire=$(awk -f "$home/tests/integration/clock_wire.awk" "$start_def") || { echo "FAIL: no Metal3 clock wire"; exit 1; }
read -r clock_net wire_x1 wire_y wire_x2 <<TEXT
$wire
TEXT
middle=$(( (wire_x1 + wire_x2) / 2000 * 1000 ))
echo "jump on $net, short across $clock_net at $middle $wire_y"
cat > engine <<SCRIPT
#!/bin/sh
"$engine" "\$@"
subcommand=\$1
patch_def=
changes=
guides=
while [ \$# -gt 1 ]; do
    case \$1 in
        --patch-def) patch_def=\$2 ;;
        --changes) changes=\$2 ;;
        --guides) guides=\$2 ;;
    esac
    shift
done
case \$patch_def in
    */round1/*) ;;
    *) exit 0 ;;
esac
case \$subcommand in
antenna)
    printf 'jump\t$net\t0\tplanted\tA\tMetal2\tMetal3\t0,0,1,1\t-\t-\n' >> "\$changes"
    awk -v net="$net" '\$0 == net { on = 1 } on { print } on && \$0 == ")" { exit }' "$(key guides)" >> "\$guides"
    ;;
fill)
    awk 'BEGIN { planted = "    - LAYER Metal3\n        RECT ( $((middle - 1000)) $((wire_y - 200)) ) ( $((middle + 1000)) $((wire_y + 200)) ) ;" }
        /^FILLS [0-9]+ ;/ { print "FILLS " \$2 + 1 " ;"; print planted; done = 1; next }
        /^END DESIGN/ && !done { print "FILLS 1 ;"; print planted; print "END FILLS" }
        { print }' "\$patch_def" > "\$patch_def.planted"
    mv "\$patch_def.planted" "\$patch_def"
    ;;
esac
SCRIPT
chmod +x engine
sh "$home/tests/integration/block_config.sh" "$home" "$build/engine" config > config.log 2>&1
# The block's timing must not explain the round, so the tolerance is set far above what the round costs. The paths
# that lose more than their budget still have the edits on and beside them taken back in the next round.
printf 'set rounds 2\nset timing_tolerance_ns 0.05\n' >> config/crcsum.tcl

# RUN
if ! "$home/bin/lihir" finish --config config/crcsum.tcl --out out > finish.log 2>&1; then
    echo "note: lihir finish stopped, see $build/finish.log"
fi
status=0
fail() {
    echo "FAIL: $1"
    status=1
}
statement() {
    awk -v net="$2" '/^NETS /{ on = 1 } on && $1 == "-" { inside = ($2 == net) } on && inside { print } inside && /;$/ { exit }' "$1"
}
grep -q "round 1 failed: router's checker: Short on Metal3" finish.log || fail "round 1 did not fail on the planted short"
if grep -q "no edit of round 1 could be traced to its failures, its 1 reroutes are taken back" finish.log; then
    echo "pass round 1 takes back its reroute"
else
    fail "round 1 did not take back its reroute: $(grep 'round 1' finish.log | tail -1)"
fi
traced=$(awk -F '\t' '$1 != "jump" && $1 != ""' out/work/round1/judge/take_backs.log 2>/dev/null | wc -l)
grep -q "round 2: take back $((1 + traced)) edits" finish.log ||
    fail "round 2 did not start by taking back the reroute and the $traced edits that the path budgets traced"
reverted=out/work/round2/reverted.def
# The net's statement in round 1's layout holds the swaps made after its reroute, and both leave together.
if [ -r "$reverted" ] && [ -r out/work/round1/fill.def ]; then
    statement "$start_def" "$net" > start_net.txt
    statement out/work/round1/fill.def "$net" > round1_net.txt
    statement "$reverted" "$net" > reverted_net.txt
    cmp -s start_net.txt round1_net.txt && fail "$net took no swap in round 1, so its take-back shows nothing"
    cmp -s start_net.txt reverted_net.txt && echo "pass $net is drawn as at the start again" ||
        fail "$net is not drawn as at the start in round 2"
    swaps=$(grep -c '_DC[12][BTLR]\|Via[1-4]_DEF_' "$reverted" || true)
    [ "$swaps" -gt 0 ] && echo "pass round 1's $swaps double-cut vias stay" || fail "round 1's via swaps were dropped"
else
    fail "round 2 did not start from round 1's layout"
fi
[ $status -eq 0 ] && echo "PASS"
exit $status
