#!/bin/sh
# The tolerance of five made-up reroutes against figures worked by hand, then inputs that must be refused.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
figures=$here/../../../baseline/figures.py
python=${PYTHON_EXE:-python3}
out=$(mktemp -d "${TMPDIR:-/tmp}/tolerance_statistic.XXXXXX")
trap 'rm -rf "$out"' EXIT
failures=0
fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}
runs="$here/run1.tsv $here/run2.tsv $here/run3.tsv $here/run4.tsv $here/run5.tsv"

# FIVE REROUTES
# The setup WNS spreads about the start, the setup TNS loses 20 ps on average, the hold WNS never moves, and the hold
# TNS gains 20 ps, which the tolerance gives back.
if ! "$python" "$figures" tolerance --start "$here/start.tsv" --out "$out/tolerance.tsv" $runs > "$out/log" 2>&1; then
    cat "$out/log"
    echo "FAIL figures.py tolerance stopped"
    exit 1
fi
if [ "$(head -n 1 "$out/tolerance.tsv")" != "#lihir tolerance 1" ]; then
    fail "the table does not begin with #lihir tolerance 1"
fi
while IFS="$(printf '\t')" read -r name runs_expected spread_expected tolerance_expected; do
    row=$(awk -F '\t' -v name="$name" '$1 == name' "$out/tolerance.tsv")
    if [ -z "$row" ]; then
        fail "$name has no row"
        continue
    fi
    if echo "$row" | awk -F '\t' -v runs="$runs_expected" -v spread="$spread_expected" -v tolerance="$tolerance_expected" '
        function off(a, b) { return a - b > 2e-6 || b - a > 2e-6 }
        NF != 4 || $2 != runs || $3 !~ /^[0-9.]+$/ || $4 !~ /^[0-9.]+$/ || off($3, spread) || off($4, tolerance) { bad = 1 }
        END { exit !bad }'; then
        fail "$name: got '$row', expected s $spread_expected and tolerance $tolerance_expected"
    else
        echo "pass $name: s $spread_expected, tolerance $tolerance_expected"
    fi
done < "$here/expected.tsv"

# REFUSED INPUTS
refused() {
    label=$1
    shift
    if "$python" "$figures" tolerance --out "$out/refused.tsv" "$@" > "$out/refused.log" 2>&1; then
        fail "$label was accepted"
    elif ! grep -q '^figures: ' "$out/refused.log"; then
        fail "$label stopped without its own message: $(tail -n 1 "$out/refused.log")"
    else
        echo "pass $label is refused: $(cat "$out/refused.log")"
    fi
}
refused "four reroutes" --start "$here/start.tsv" "$here/run1.tsv" "$here/run2.tsv" "$here/run3.tsv" "$here/run4.tsv"
sed 's/^hold_wns_fast\t.*/hold_wns_fast\tinf/' "$here/run3.tsv" > "$out/unconstrained.tsv"
refused "a reroute without a constrained hold path" --start "$here/start.tsv" "$here/run1.tsv" "$here/run2.tsv" \
    "$out/unconstrained.tsv" "$here/run4.tsv" "$here/run5.tsv"
grep -v '^hold_tns_fast' "$here/run4.tsv" > "$out/short.tsv"
refused "a reroute without hold TNS" --start "$here/start.tsv" "$here/run1.tsv" "$here/run2.tsv" "$here/run3.tsv" \
    "$out/short.tsv" "$here/run5.tsv"
tail -n +2 "$here/start.tsv" > "$out/headless.tsv"
refused "a start without its header" --start "$out/headless.tsv" $runs

if [ "$failures" -gt 0 ]; then
    echo "$failures checks failed"
    exit 1
fi
echo "every check passed"
