#!/bin/sh
# A round whose fill costs a path more than the block's tolerance and more than its budget is traced and taken back,
# though the block's setup WNS stays inside the tolerance and the round is a checkpoint. The stand-in engine plans
# round 1's fill without the path list, as the budgets did not bound it, and the tolerance of setup WNS is 30 ps.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LIHIR_BUILD:-$home/build/driver/budget_case}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
ready=$home/build/crcsum/READY
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ ! -r "$ready" ]; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE) and the routed test block ($ready)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# INPUTS
cat > engine <<SCRIPT
#!/bin/sh
case " \$* " in
*" fill "*/round1/*)
    skip=0
    for word in "\$@"; do
        shift
        if [ \$skip -eq 1 ]; then skip=0; continue; fi
        case \$word in --paths | --spent | --charges) skip=1; continue ;; esac
        set -- "\$@" "\$word"
    done ;;
esac
exec "$engine" "\$@"
SCRIPT
chmod +x engine
sh "$home/tests/integration/block_config.sh" "$home" "$build/engine" config > config.log 2>&1
printf 'set rounds 2\nset timing_tolerance_ns {0.030 0.030 0.003 0.030}\n' >> config/crcsum.tcl
tolerance=0.030

# RUN
if ! "$home/bin/lihir" finish --config config/crcsum.tcl --out out > finish.log 2>&1; then
    echo "FAIL: lihir finish stopped, see $build/finish.log"
    exit 1
fi
status=0
fail() {
    echo "FAIL: $1"
    status=1
}

# ROUND 1
# The block's setup WNS must hold within the tolerance, and a setup path must lose more than the tolerance and more
# than its budget, the start's slack above the reserve, or the case proves nothing.
figure() {
    awk -F '\t' -v round="$1" '$1 == round { print $2 }' out/run.txt
}
start=$(figure start)
first=$(figure 1)
echo "setup WNS at slow: start $start ns, round 1 $first ns"
awk -v start="$start" -v first="$first" -v tolerance="$tolerance" \
    'BEGIN { exit !(first >= start - tolerance && first < start - 0.001) }' ||
    fail "round 1's setup WNS is not between 1 ps and the tolerance below the start's, so the case proves nothing"
awk -F '\t' -v tolerance="$tolerance" '
    FNR == 1 { file++ }
    file == 1 && $1 == "reserve" && $2 == "setup" { reserve = $3 }
    $1 == "path" && $2 == "setup" { if (file == 1) before[$4] = $5; else after[$4] = $5 }
    END {
        for (endpoint in after) {
            if (!(endpoint in before)) continue
            loss = before[endpoint] - after[endpoint]
            budget = before[endpoint] > reserve ? before[endpoint] - reserve : 0
            if (loss > tolerance && loss > budget && loss - budget > excess) { excess = loss - budget; worst = endpoint; lost = loss }
        }
        if (worst != "") printf "%s\t%.4f\n", worst, lost
    }' out/work/start/start.paths.tsv out/work/round1/judge/timing/candidate.paths.tsv > lost.tsv
[ -s lost.tsv ] || fail "no setup path of round 1 lost more than the tolerance and its budget, so the case proves nothing"
endpoint=$(cut -f1 lost.tsv)
echo "round 1 cost the setup path to $endpoint $(cut -f2 lost.tsv) ns"

# TRACE AND TAKE-BACK
grep -q "paths of round 1 lost more than their budget" finish.log ||
    fail "round 1 reports no path that lost more than its budget"
traced=$(awk -F '\t' -v endpoint="$endpoint" '$1 == "fill" && index($3, "path to " endpoint ",")' \
    out/work/round1/judge/take_backs.log 2>/dev/null | wc -l || true)
echo "fill records traced to that path: $traced"
[ "$traced" -gt 0 ] || fail "no fill of round 1 was traced to the path to $endpoint"
# A line of the log holds the record's kind, net, reason and fields, the fields of a fill record being its layer,
# window, digest, count and shapes.
shape=$(awk -F '\t' -v endpoint="$endpoint" '$1 == "fill" && index($3, "path to " endpoint ",") {
    split($4, fields, " "); split(fields[5], rects, ";"); split(rects[1], v, ",")
    printf "%s ( %d %d ) ( %d %d )", fields[1], v[1] * 1000 + 0.5, v[2] * 1000 + 0.5, v[3] * 1000 + 0.5, v[4] * 1000 + 0.5
    exit }' out/work/round1/judge/take_backs.log 2>/dev/null || true)
grep -q "round 2: take back [1-9][0-9]* edits" finish.log || fail "round 2 did not start by taking edits back"
if [ -n "$shape" ] && [ -r out/work/round2/reverted.def ]; then
    rect=${shape#* }
    grep -qF "RECT $rect" out/work/round1/fill.def || fail "the traced fill shape $shape is not in round 1's layout"
    grep -qF "RECT $rect" out/work/round2/reverted.def && fail "the traced fill shape $shape is still in round 2's layout"
else
    fail "round 2 did not start from round 1's layout with the traced fill taken back"
fi

# FINISHED LAYOUT
# The best checkpoint comes after the take-back, and the path keeps its start's slack within the tolerance.
best=$(sed -n 's/^lihir: the best checkpoint is //p' finish.log || true)
case $best in
    "the closing pass") paths=out/work/closing/judge/timing/candidate.paths.tsv ;;
    "round 2") paths=out/work/round2/judge/timing/candidate.paths.tsv ;;
    *) paths= ; fail "the best checkpoint is $best, not one after the take-back" ;;
esac
if [ -n "$paths" ]; then
    kept=$(awk -F '\t' -v endpoint="$endpoint" 'FNR == 1 { file++ } $1 == "path" && $2 == "setup" && $4 == endpoint {
        if (file == 1) before = $5; else after = $5 } END { if (before != "" && after != "") printf "%.4f", before - after }' \
        out/work/start/start.paths.tsv "$paths")
    echo "the finished layout costs that path ${kept:-?} ns"
    awk -v kept="$kept" -v tolerance="$tolerance" 'BEGIN { exit !(kept != "" && kept <= tolerance) }' ||
        fail "the finished layout still costs the path to $endpoint more than the tolerance"
fi

[ $status -eq 0 ] && echo "PASS"
exit $status
