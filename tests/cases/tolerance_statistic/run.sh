#!/bin/sh
# The tolerance of ten made-up reroutes against figures worked by hand, the Student factor against tables, the set
# that sent no net, and inputs that must be refused.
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
near() {
    awk -v a="$1" -v b="$2" 'BEGIN { exit !(a - b <= 2e-6 && b - a <= 2e-6) }'
}

# STUDENT FACTOR
# Quantiles from published tables of the t distribution
while read -r probability dof expected; do
    got=$("$python" "$figures" quantile "$probability" "$dof" 2>&1) || got="error: $got"
    if near "$got" "$expected"; then
        echo "pass t($probability, $dof) = $got"
    else
        fail "t($probability, $dof) is $got, expected $expected"
    fi
done <<TABLE
0.9975 9 3.689662
0.975 9 2.262157
0.995 9 3.249836
0.9975 4 5.597568
0.975 1 12.706205
TABLE

# TEN REROUTES
# Each run folder holds the run's set.tsv and the timing.tsv of lihir time, as the reroutes leave them.
runs=""
grep -v '^#' "$here/runs.tsv" | while IFS="$(printf '\t')" read -r run seed failed size seconds sw st hw ht; do
    folder=$out/run_$run
    mkdir -p "$folder"
    printf 'seed\t%s\nfailed_seeds\t%s\ncandidates\t1000\nsize\t%s\nnet\tn1\nseconds\t%s\n' "$seed" "$failed" "$size" \
        "$seconds" > "$folder/set.tsv"
    printf '#lihir time 1\nfill\tnone\nsetup_wns_slow\t%s\nsetup_tns_slow\t%s\nhold_wns_fast\t%s\nhold_tns_fast\t%s\n' \
        "$sw" "$st" "$hw" "$ht" > "$folder/timing.tsv"
done
for run in 1 2 3 4 5 6 7 8 9 10; do
    runs="$runs $out/run_$run"
done

# The setup WNS spreads above the start and stays just above its floor, the setup TNS loses 20 ps on average, the
# hold WNS never moves, and the hold TNS gains 40 ps, so its floor holds although it spreads.
if ! "$python" "$figures" tolerance --start "$here/start.tsv" --out "$out/tolerance.tsv" $runs > "$out/log" 2>&1; then
    cat "$out/log"
    echo "FAIL figures.py tolerance stopped"
    exit 1
fi
if [ "$(head -n 1 "$out/tolerance.tsv")" != "#lihir tolerance 2" ]; then
    fail "the table does not begin with #lihir tolerance 2"
fi
factor=$(awk -F '\t' '$1 == "factor" { print $2 " " $3 " " $4 }' "$out/tolerance.tsv")
set -- $factor
if [ "$#" -eq 3 ] && [ "$1" = 10 ] && near "$2" 3.689662 && near "$3" 3.869751; then
    echo "pass the factor of ten runs is 3.689662 x sqrt(1.1) = $3"
else
    fail "the factor row is '$factor', expected 10, 3.689662 and 3.869751"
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
bound=$(awk -F '\t' '$1 == "bound" { print $2 " " $3 " " $4 " " $5 }' "$out/tolerance.tsv")
set -- $bound
if [ "$#" -eq 4 ] && near "$1" 0.046921 && near "$2" -0.201581 && near "$3" 0.0578 && near "$4" -0.200791; then
    echo "pass the bounds m - 3.869751 s are $bound"
else
    fail "the bound row is '$bound', expected 0.046921 -0.201581 0.0578 -0.200791"
fi
if [ "$(grep -c '^run	' "$out/tolerance.tsv")" -ne 10 ] ||
    ! grep -q '^run	9	29	9,19	20	90	0.0520	-0.1400	0.0578	-0.1700$' "$out/tolerance.tsv"; then
    fail "the ten run records are not in the table, or run 9's seeds, size and time are lost"
else
    echo "pass every run is recorded with its seeds, size and time"
fi

# NO NET REROUTED
if ! "$python" "$figures" tolerance --start "$here/start.tsv" --out "$out/empty.tsv" --empty-set > "$out/log" 2>&1; then
    cat "$out/log"
    fail "figures.py tolerance stopped on a set without nets"
elif [ "$(grep -v '^#' "$out/empty.tsv" | grep -c '^run	')" -ne 0 ] ||
    [ "$(awk -F '\t' '$1 ~ /_(wns|tns)_/ { print $1 "=" $2 "/" $4 }' "$out/empty.tsv" | tr '\n' ' ')" != \
      "setup_wns_slow=0/0.003000 setup_tns_slow=0/0.030000 hold_wns_fast=0/0.003000 hold_tns_fast=0/0.030000 " ]; then
    fail "a set without nets is not held to the floors: $(tr '\n' '|' < "$out/empty.tsv")"
else
    echo "pass a set without nets is held to the floors of 3 ps and 30 ps"
fi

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
nine=$(echo $runs | cut -d ' ' -f 1-9)
refused "nine reroutes" --start "$here/start.tsv" $nine
refused "eleven reroutes" --start "$here/start.tsv" $runs "$out/run_1"
refused "reroutes beside an empty set" --start "$here/start.tsv" --empty-set $runs
mkdir -p "$out/unconstrained"
cp "$out/run_3/set.tsv" "$out/unconstrained/"
sed 's/^hold_wns_fast\t.*/hold_wns_fast\tinf/' "$out/run_3/timing.tsv" > "$out/unconstrained/timing.tsv"
refused "a reroute without a constrained hold path" --start "$here/start.tsv" $nine "$out/unconstrained"
mkdir -p "$out/short"
cp "$out/run_4/set.tsv" "$out/short/"
grep -v '^hold_tns_fast' "$out/run_4/timing.tsv" > "$out/short/timing.tsv"
refused "a reroute without hold TNS" --start "$here/start.tsv" $nine "$out/short"
mkdir -p "$out/unrecorded"
cp "$out/run_5/timing.tsv" "$out/unrecorded/"
refused "a reroute without its set record" --start "$here/start.tsv" $nine "$out/unrecorded"
tail -n +2 "$here/start.tsv" > "$out/headless.tsv"
refused "a start without its header" --start "$out/headless.tsv" $runs

if [ "$failures" -gt 0 ]; then
    echo "$failures checks failed"
    exit 1
fi
echo "every check passed"
