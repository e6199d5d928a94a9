#!/bin/sh
set -eu
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?usage: run.sh BUILD_FOLDER}

if [ -z "${PYTHON_EXE:-}" ]; then
    echo "deck_split: PYTHON_EXE must name a Python with the klayout module" >&2
    exit 1
fi
if ! command -v klayout >/dev/null 2>&1; then
    echo "deck_split: klayout is not on PATH" >&2
    exit 1
fi

mkdir -p "$out"
tclsh "$here/windows.tcl" "$out/windows"
"$PYTHON_EXE" "$here/run.py" "$out"
