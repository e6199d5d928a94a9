#!/usr/bin/env bash
# Usage: designs/pktbuf_tb/run_small_bench.sh [RUN...], builds the reduced pktbuf's bench with Verilator and runs it, every
# run of the list below when none is given (a run is a string of plusargs such as "+test=cfg +seed=2")
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/pktbuf_small_bench
cores=${PKTBUF_SMALL_BENCH_CORES:-4}

# The core period is the reduced block's frozen one. The counters are 16 bits wide, so wrap checks that they wrap.
runs=(
    "+test=workload +packets=150"
    "+test=workload +packets=100 +seed=2 +port_period_ns=4.4 +ready=35 +stall=5"
    "+test=port_reset"
    "+test=core_reset +seed=2 +port_period_ns=13.1"
    "+test=first_cycle,cfg"
    "+test=wrap"
    "+test=egress_disable"
)
[ $# -gt 0 ] && runs=("$@")
period=6.0

fail() {
    echo "pktbuf-small-bench: $*" >&2
    exit 1
}

# BUILD
# The flags are those of signoff's bench check, with the kit's memory models in their functional form.
for tool in verilator make; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=designs/pktbuf/rtl
sources=(
    "$models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    $rtl/pktbuf_reset_sync.sv $rtl/pktbuf_sync.sv $rtl/pktbuf_link.sv $rtl/pktbuf_round_robin.sv
    $rtl/pktbuf_async_fifo.sv $rtl/pktbuf_port_in.sv $rtl/pktbuf_port_out.sv $rtl/pktbuf_counter.sv
    $rtl/pktbuf_ingress.sv $rtl/pktbuf_allocator.sv $rtl/pktbuf_scheduler.sv $rtl/pktbuf_regs.sv $rtl/pktbuf.sv
    $rtl/pktbuf_small.sv designs/pktbuf_tb/pktbuf_small_tb.sv
)
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "missing source $file"
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module pktbuf_small_tb -o bench --x-initial unique --x-assign unique \
        -Idesigns/pktbuf_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -m3 '%Error' "$out/build.log" >&2
    fail "the bench does not build, see $out/build.log"
fi
make -s -C "$out/obj" -f Vbench.mk -j "$cores" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
    || fail "the bench does not compile, see $out/compile.log"
echo "pktbuf-small-bench: built in $((SECONDS - start)) s"

# RUNS
# A run passes when its last printed line is BENCH PASS and nothing reports a failure or an error.
start=$SECONDS
pids=()
for number in "${!runs[@]}"; do
    log=$out/run$number.log
    (
        cd "$root"
        # shellcheck disable=SC2086
        timeout 600 "$out/obj/bench" +verilator+seed+1 ${runs[$number]} +period_ns=$period > "$log" 2>&1
        echo "exit $?" >> "$log"
    ) &
    pids+=($!)
    if [ ${#pids[@]} -ge "$cores" ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
    fi
done
wait

failed=0
for number in "${!runs[@]}"; do
    log=$out/run$number.log
    last=$(grep -v -e '^- ' -e '^exit ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" \
            && grep -qx 'exit 0' "$log"; then
        echo "pass  ${runs[$number]}"
    else
        echo "FAIL  ${runs[$number]}: $(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "$last"), see $log"
        failed=$((failed + 1))
    fi
done
echo "pktbuf-small-bench: ${#runs[@]} runs in $((SECONDS - start)) s, $failed failed"
[ "$failed" -eq 0 ]
