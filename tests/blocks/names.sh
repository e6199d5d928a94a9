#!/bin/sh
# Fails when the engine, the driver, the sampler or the scripts of the baseline, the runs and the judge name a block
# of scripts/blocks.txt outside a comment. CI's steps and the table itself may name them.
set -eu
cd "$(dirname "$0")/../.."
blocks=$(awk '$1 !~ /^#/ && NF { print $1 }' scripts/blocks.txt)
if [ -z "$blocks" ]; then
    echo "block_names: scripts/blocks.txt lists no block"
    exit 1
fi
found=$(mktemp)
trap 'rm -f "$found" "$found.code"' EXIT
for block in $blocks; do
    status=0
    grep -rniIF --exclude=blocks.txt --exclude=ci.sh -e "$block" bin driver src tools baseline scripts >> "$found" ||
        status=$?
    if [ "$status" -gt 1 ]; then
        echo "block_names: grep stopped with exit $status on $block"
        exit 1
    fi
done
awk '{ text = $0; sub(/^[^:]+:[0-9]+:/, "", text) } text !~ /^[ \t]*(#|\/\/)/' "$found" | sort -u > "$found.code"
if [ -s "$found.code" ]; then
    cat "$found.code"
    echo "block_names: $(wc -l < "$found.code") lines name a test block"
    exit 1
fi
echo "block_names: no code line names one of the $(echo $blocks | wc -w) blocks"
