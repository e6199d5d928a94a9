#!/usr/bin/env bash
# Usage: scripts/ci.sh [STEP...], every step when none is named
set -uo pipefail
cd "$(dirname "$0")/.."

# A step or test named in tests/known_misses (first field) may fail and is then counted as a known miss. One that
# passes while listed fails the run, so that the list never hides a fixed problem.
known=tests/known_misses
mkdir -p build
results=$(mktemp build/ci-results.XXXXXX)
# Written when the reduced block's start has ended, passed or failed
start_done=$results.start
rm -f "$start_done"
wait_start() {
    while [ ! -e "$start_done" ]; do sleep 10; done
}
began=$SECONDS

is_known() {
    [ -f "$known" ] && grep -qx -- "$1" <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$known" | awk '{print $1}')
}

# Steps run side by side, so each outcome goes to the results file and is counted at the end.
record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        if is_known "$name"; then
            echo "--- $name passed but is listed in $known: remove it there"
            echo "failed	$name (listed but passed)" >> "$results"
        else
            echo "passed	$name" >> "$results"
        fi
    elif is_known "$name"; then
        echo "--- $name failed, a listed known miss"
        echo "missed	$name" >> "$results"
    else
        echo "failed	$name" >> "$results"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@"
    local status=$?
    echo "--- $name exit $status after $((SECONDS - start)) s, $((SECONDS - began)) s into the run"
    echo "time	$name	$((SECONDS - start))" >> "$results"
    record "$name" "$status"
    return $status
}

# Each ctest test is recorded on its own, so a listed miss among them leaves the others judged.
# In a whole run the tests wait for the reduced block's start, whose detailed routing they slowed by half when they
# ran beside it (runs/ci.md); the engine and the test block are built meanwhile.
unit_tests() {
    make engine test-blocks JOBS="${CI_UNIT_JOBS:-6}" || return 1
    [ -z "${wait_for_start:-}" ] || wait_start
    local log=build/cmake/ctest.log
    ctest --test-dir build/cmake --output-on-failure -j "${CI_UNIT_JOBS:-6}" --timeout 600 > "$log" 2>&1
    local listed
    listed=$(ctest --test-dir build/cmake -N | sed -n 's/^ *Test *#[0-9]*: //p')
    if [ -z "$listed" ]; then
        echo "no unit tests found"
        return 1
    fi
    grep -E "Test +#[0-9]+:|tests passed|Total Test time" "$log"
    local name
    for name in $listed; do
        if grep -Eq "Test +#[0-9]+: $name \.+ *Passed" "$log"; then
            record "unit:$name" 0
        else
            record "unit:$name" 1
            awk -v name="$name" '$0 ~ ("#[0-9]+: " name " ") { shown = 1 } shown && /^ *Start +[0-9]+:/ { shown = 0 } shown' \
                "$log" | tail -40
        fi
    done
}

# The unit tests and planted faults share the cores with the reduced block's chain. The start's sign-off runs and
# decks go on beside the owner script, whose single-cut count the finishing run needs before it starts; the baseline
# layout's go on beside the finishing run, and the replay check beside the judge.
background_step() {
    local log=$1
    shift
    step "$@" > "$log" 2>&1 &
}

show_background() {
    local log=$1
    sed -n '/^===\|^---/p' "$log"
    grep -h "baseline .*: done in\|failed\|stopped\|FAIL\|PASS\|differ" "$log" | head -20
}

small_chain() {
    # The finishing run's threads; its configuration holds the count, so the judge and the replay see the same.
    export LIHIR_THREADS="${CI_FINISH_THREADS:-6}"
    # A later step cannot run without its input, so a stop here fails the chain as a whole. The planted faults wait
    # for the start, whose timing they check; a failed start fails them too.
    step small-start make pktbuf-small-start PKTBUF_SMALL_CORES="${CI_FLOW_CORES:-8}" \
        PKTBUF_SMALL_ROUTE_CORES="${CI_ROUTE_CORES:-14}"
    local started=$?
    touch "$start_done"
    [ $started -eq 0 ] || { record small-chain 1; return 0; }
    background_step build/ci-small-baseline-start.log small-baseline-start make pktbuf-small-baseline-start
    local start_checks=$!
    if ! step small-owner make pktbuf-small-owner; then
        wait $start_checks
        show_background build/ci-small-baseline-start.log
        record small-chain 1
        return 0
    fi
    background_step build/ci-small-baseline-layout.log small-baseline-layout make pktbuf-small-baseline-layout
    local layout_checks=$!
    step small-finish make pktbuf-small-finish
    background_step build/ci-small-replay.log small-replay make pktbuf-small-replay
    local replay=$!
    wait $start_checks
    show_background build/ci-small-baseline-start.log
    wait $layout_checks
    show_background build/ci-small-baseline-layout.log
    step small-baseline make pktbuf-small-baseline
    step small-judge env JUDGE_CORES="${CI_JUDGE_CORES:-12}" JUDGE_DECK_THREADS="${CI_DECK_THREADS:-10}" \
        make pktbuf-small-judge
    wait $replay
    sed -n '/^===\|^---/p' build/ci-small-replay.log
    tail -n 15 build/ci-small-replay.log
}

steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(all)

for name in "${steps[@]}"; do
    case $name in
        all)
            # The planted faults take the unit step's results for the unchanged tree rather than run its tests again.
            # Both run at a lower priority than the chain, which holds the run's longest path, and fill the cores
            # that it leaves idle.
            ( renice -n "${CI_UNIT_NICE:-5}" -p $BASHPID > /dev/null
              echo "=== unit"
              wait_for_start=1
              unit_tests || record unit-build 1
              step pktbuf-small-bench make pktbuf-small-bench
              step pktparse-bench make pktparse-bench
              step pktbuf-drop-bench make pktbuf-drop-bench
              wait_start
              if [ -s build/cmake/ctest.log ]; then
                  step faults env FAULTS_CONTROL=build/cmake/ctest.log make faults
              else
                  step faults make faults
              fi ) > build/ci-unit.log 2>&1 &
            unit=$!
            small_chain
            wait $unit
            cat build/ci-unit.log
            ;;
        unit) echo "=== unit"; unit_tests || record unit-build 1 ;;
        benches) step pktbuf-small-bench make pktbuf-small-bench; step pktparse-bench make pktparse-bench
                 step pktbuf-drop-bench make pktbuf-drop-bench ;;
        small) small_chain ;;
        small-start) step small-start make pktbuf-small-start ;;
        small-owner) step small-owner make pktbuf-small-owner ;;
        small-baseline) step small-baseline make pktbuf-small-baseline ;;
        small-finish) step small-finish make pktbuf-small-finish ;;
        small-replay) step small-replay make pktbuf-small-replay ;;
        small-judge) step small-judge make pktbuf-small-judge ;;
        faults) step faults make faults ;;
        *) echo "unknown step $name"; record "$name" 1 ;;
    esac
done

echo "step times (s):"
awk -F'\t' '$1 == "time" { printf "  %-16s %5d\n", $2, $3 }' "$results"
grep '^failed' "$results" | cut -f2 | sed 's/^/failed: /'
passed=$(grep -c '^passed' "$results")
failed=$(grep -c '^failed' "$results")
missed=$(grep -c '^missed' "$results")
echo "known misses: $missed, listed with their reasons in $known"
echo "ci: $passed passed, $failed failed, $((SECONDS - began)) s"
[ "$failed" -eq 0 ]
