#!/usr/bin/env bash
# Usage: scripts/rename_replay.sh FINISH START OUT
#   FINISH  a finishing run's folder, with its changes.txt, final.def and configuration lihir.tcl
#   START   the flow results folder of that run's routed start, with 6_final.def and 6_final.v
#   OUT     the folder of the case
# Renames every generated instance and net of the start, replays the run's change list onto it and fails unless every
# entry applies and the replayed layout is the finished one but for names.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
    sed -n '2,6s/^# //p' "$0" >&2
    exit 2
fi
finish=$(cd "$1" && pwd)
start=$(cd "$2" && pwd)
mkdir -p "$3"
out=$(cd "$3" && pwd)
for file in "$start/6_final.def" "$start/6_final.v"; do
    if [ ! -r "$file" ]; then
        echo "rename_replay: $file is missing" >&2
        exit 1
    fi
done

# RENAMED START
rm -rf "$out/start" "$out/check"
mkdir -p "$out/start"
began=$(date +%s)
python3 "$root/scripts/rename_block.py" --def "$start/6_final.def" --verilog "$start/6_final.v" \
    --out-def "$out/start/6_final.def" --out-verilog "$out/start/6_final.v" --map "$out/names.tsv" \
    --seed "${RENAME_SEED:-1}" | tee "$out/rename.log"

# REPLAY AND COMPARISON
# The release's list is of version 2, so it is brought to version 3 from the finished layout, by names that the
# renamed start no longer has.
status=0
bash "$root/scripts/replay_check.sh" --resign --no-rounds --strict --names "$out/names.tsv" "$finish" "$out/start" \
    "$out/check" 2>&1 | tee "$out/check.log" || status=$?
echo "rename_replay: $(( $(date +%s) - began )) s in all"
exit "$status"
