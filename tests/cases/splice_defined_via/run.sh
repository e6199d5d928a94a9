#!/bin/sh
# The via planner doubles the single cut where net n passes through the pin of u_step. Walls of another net leave it
# only defined vias with both cuts below the old one, and their Metal2 lies on the wire that comes up from u_source.
# The net's new statement is spliced into the routed DEF as the driver splices a rerouted net, and the result is
# extracted. Both corners' parasitics must annotate every pin of n. The same net with the via as the planner drew it
# before, its Metal2 box over the wire, must be reported.
set -eu

home=$(cd "$(dirname "$0")/../../.." && pwd)
here=$home/tests/cases/splice_defined_via
build=${LIHIR_BUILD:-$home/build/cases/splice_defined_via}
engine=${LIHIR_ENGINE:-$(command -v lihir-engine || true)}
if [ -z "$engine" ] || [ ! -x "$engine" ] || [ -z "${FLOW_HOME:-}" ] || ! command -v openroad > /dev/null; then
    echo "FAIL: needs lihir-engine (LIHIR_ENGINE), openroad and FLOW_HOME"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"
cd "$build"
export LIHIR_CASE_FOLDER=$build

step() {
    LIHIR_CASE_STEP=$1 LIHIR_CASE_DEF=${2:-} LIHIR_CASE_TAG=${3:-} \
        openroad -exit -no_init -no_splash "$here/case.tcl" >> "$build/$1_${3:-splice}.log" 2>&1 || {
        echo "FAIL: the step $1 ${3:-} stopped, see $build/$1_${3:-splice}.log"
        exit 1
    }
}

# SWAPS AND SPLICE
"$engine" vias --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" --lef "$here/cells.lef" \
    --def "$here/design.def" --patch-def patched.def --changes changes.txt --unfixed unfixed.txt > vias.log 2>&1 || {
    echo "FAIL: lihir-engine vias stopped, see $build/vias.log"
    exit 1
}
swap=$(awk -F'\t' '$1 == "via" && $2 == "n" && $5 == "5.000" && $6 == "5.000" { print $8 }' changes.txt)
case $swap in
    Via1_DEF_*) echo "the via at u_step became $swap" ;;
    *) echo "FAIL: the via at u_step became '$swap', not a defined via, so the case misses its point"; exit 1 ;;
esac
step splice
grep -q "^ *- $swap\$" spliced.def || { echo "FAIL: the splice did not define $swap"; exit 1; }

# ANNOTATION
status=0
step extract "$build/spliced.def" spliced
step check "$build/spliced.def" spliced
partial=$(awk -F'\t' '$1 == "net" { print $2 }' spliced.annotation | sort -u)
if [ -n "$partial" ]; then
    echo "FAIL: nets of the spliced layout not annotated in full: $partial, see $build/spliced.annotation"
    status=1
else
    echo "every loaded net of the spliced layout is annotated in full"
fi

step extract "$here/before.def" before
step check "$here/before.def" before
if awk -F'\t' '$1 == "net" && $2 == "n"' before.annotation | grep -q .; then
    echo "the check reports n on the layout with the via drawn over its wire"
else
    echo "FAIL: the check passed the layout with the via drawn over the wire of n"
    status=1
fi

[ $status -eq 0 ] && echo "PASS"
exit $status
