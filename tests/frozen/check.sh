#!/bin/sh
# Fails when a frozen source or setting of a test block differs from its committed digest, a listed file is missing,
# or a digest list is missing or empty.
set -eu
cd "$(dirname "$0")/../.."
for block in pktbuf pktparse pktbuf_drop; do
    list=tests/frozen/$block.sha256
    if [ ! -s "$list" ] || [ "$(grep -vc '^#' "$list")" -eq 0 ]; then
        echo "frozen: the digest list $list is missing or empty" >&2
        exit 1
    fi
    grep -v '^#' "$list" | sha256sum --check --strict --quiet
    echo "frozen: $(grep -vc '^#' "$list") files of $block unchanged"
done
