#!/usr/bin/env bash
# Usage: scripts/replay_check.sh [--resign] [--no-rounds] [--strict] [--names MAP] FINISH START OUT
#   FINISH  a finishing run's folder, with its changes.txt, final.def and configuration lihir.tcl
#   START   the routed start of that run, a DEF or a flow results folder that holds 6_final.def or 6_final.odb
#   OUT     the folder of the replay
# Replays the run's change list onto its own start and fails unless the replayed layout holds the same edits as the
# finished layout. --strict takes no adapted entry, and --names compares through the map that renamed the start.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

resign=0
strict=0
names=()
rounds=()
while [ $# -gt 0 ]; do
    case $1 in
        --resign) resign=1 ;;
        --no-rounds) rounds=(--no-rounds) ;;
        --strict) strict=1 ;;
        --names) names=(--names "$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift ;;
        *) break ;;
    esac
    shift
done
if [ $# -ne 3 ]; then
    sed -n '2,5s/^# //p' "$0" >&2
    exit 2
fi
finish=$(cd "$1" && pwd)
start=$2
# Every path found under the start is used from other folders, so the start is made absolute first.
if [ -e "$start" ]; then
    start=$(cd "$(dirname "$start")" && pwd)/$(basename "$start")
fi
mkdir -p "$3"
out=$(cd "$3" && pwd)
for file in changes.txt final.def lihir.tcl; do
    if [ ! -r "$finish/$file" ]; then
        echo "replay_check: $finish/$file is missing" >&2
        exit 1
    fi
done
engine=${LIHIR_ENGINE:-$root/build/cmake/lihir-engine}
if [ ! -x "$engine" ]; then
    echo "replay_check: no engine at $engine (make engine)" >&2
    exit 1
fi

# START LAYOUT
verilog=
if [ -d "$start" ]; then
    layout=$(find "$start" -name 6_final.def | head -1)
    odb=$(find "$start" -name 6_final.odb | head -1)
    verilog=$(find "$start" -name 6_final.v | head -1)
    if [ -z "$layout" ] && [ -n "$odb" ]; then
        layout=$out/start.def
        printf 'read_db %s\nwrite_def %s\n' "$odb" "$layout" > "$out/start.tcl"
        openroad -exit -no_init -no_splash "$out/start.tcl" > "$out/start.log" 2>&1 ||
            { echo "replay_check: the start could not be written from $odb, see $out/start.log" >&2; exit 1; }
    fi
else
    layout=$start
fi
if [ ! -r "$layout" ]; then
    echo "replay_check: no routed start in $start" >&2
    exit 1
fi
layout=$(cd "$(dirname "$layout")" && pwd)/$(basename "$layout")

# CONFIGURATION
# The run's own configuration, with the start given here and the run's copies of its other inputs where the finish
# folder holds them
cat > "$out/block_config.tcl" <<'TCL'
lassign $argv source target layout verilog engine finish threads
set reader [interp create -safe]
set before [$reader eval {info vars}]
set channel [open $source]
$reader eval [read $channel]
close $channel
set lines {}
foreach name [lsort [$reader eval {info vars}]] {
    if {$name in $before || $name eq "odb"} continue
    set value [$reader eval [list set $name]]
    switch -- $name {
        def { set value $layout }
        verilog { if {$verilog ne ""} { set value $verilog } }
        engine { set value $engine }
        threads { set value $threads }
        default {
            set value [lmap path $value {
                set copy [file join $finish [file tail $path]]
                if {[file exists $copy]} { set copy } else { set path }
            }]
        }
    }
    lappend lines [list set $name $value]
}
set channel [open $target w]
puts $channel [join $lines \n]
close $channel
TCL
tclsh "$out/block_config.tcl" "$finish/lihir.tcl" "$out/block.tcl" "$layout" "$verilog" "$engine" "$finish" \
    "${REPLAY_THREADS:-3}"

# REPLAY
# A list before version 3 takes its signatures, gates, via joins, wiring and cell digests from the finished layout.
signed=()
if [ "$resign" = 1 ]; then
    signed=(--signed-on "$finish/final.def")
fi
"$root/bin/lihir" replay --config "$out/block.tcl" --changes "$finish/changes.txt" --out "$out/replay" \
    "${signed[@]}" "${rounds[@]}"

# COMPARISON
python3 - "$out/replay/replay.tsv" "$finish/changes.txt" "$strict" <<'PYTHON'
import re
import sys

report_path, changes_path, strict = sys.argv[1:]
problems = []

# Every entry is applied. A fill window may be adapted with all its shapes kept, when an edit that a later round
# of the run took back had changed it after its fill was planned.
records = 0
with open(changes_path) as handle:
    for line in handle:
        kind = line.split("\t", 1)[0]
        if kind in ("diode", "jump", "via", "decap", "fill", "wiring", "taken_back", "refused"):
            records += 1
# A list with no edit tests nothing, so the check cannot pass on it.
if records == 0:
    problems.append(f"{changes_path} holds no edit to replay")
counts = {"applied": 0, "adapted": 0, "dropped": 0}
kept_windows = 0
entries = 0
summary = None
with open(report_path) as handle:
    if handle.readline().rstrip("\n") != "#lihir replay 2":
        problems.append(f"{report_path} is not a replay report of version 2")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "summary":
            summary = fields[1:]
        if fields[0] != "entry":
            continue
        if len(fields) != 7:
            problems.append(f"{report_path}: an entry without its seven fields: {line.strip()}")
            continue
        entries += 1
        line_number, kind, outcome, target, reason, detail = fields[1:7]
        counts[outcome] = counts.get(outcome, 0) + 1
        whole = re.fullmatch(r"window changed, planned again: (\d+) of (\d+) shapes keep their space", detail)
        if outcome == "applied":
            continue
        if (strict == "0" and kind == "fill" and outcome == "adapted" and reason == "replanned" and whole and
                whole.group(1) == whole.group(2)):
            kept_windows += 1
            continue
        problems.append(f"line {line_number} {kind} {outcome} on {target}: {reason}, {detail}")
if summary is None:
    problems.append(f"{report_path} has no summary")
# A list brought to version 3 from its finished layout gains a wiring record for each net with a diode.
if entries < records:
    problems.append(f"{report_path} gives {entries} entries for {records} records of {changes_path}")

print(f"replay_check: {records} records, {entries} entries, {counts['applied']} applied, {counts['adapted']} adapted "
      f"({kept_windows} windows with every shape kept), {counts['dropped']} dropped")
for problem in problems[:20]:
    print(f"replay_check: {problem}")
if problems:
    print(f"replay_check: FAILED, {len(problems)} entries or records")
    sys.exit(1)
PYTHON
python3 "$root/scripts/compare_layouts.py" "$out/replay/replayed.def" "$finish/final.def" "${names[@]}"
echo "replay_check: the replayed layout holds the same edits as the finished one"
