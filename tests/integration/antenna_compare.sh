#!/bin/sh
set -eu

engine=$1
source=$2
out=$3
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
rm -rf "$out"
mkdir -p "$out"
status=0

# The planted case holds a 300 um Metal2 run on a gate of 0.2418 um2 (ratio 248.38) and a 200 um run (165.67).
block=$(awk '$1 == "route_def" { print $2 }' "$source/build/crcsum/READY" 2>/dev/null || true)
for name in planted crcsum; do
    case $name in
        planted) def=$source/tests/cases/unit_antenna/ratio.def ;;
        crcsum) def=$block ;;
    esac
    if [ -z "$def" ] || [ ! -r "$def" ]; then
        echo "FAIL $name: no DEF to check"
        status=1
        continue
    fi

    # ENGINE
    if ! "$engine" antenna --lef "$lef/sg13g2_tech.lef" --lef "$lef/sg13g2_stdcell.lef" --def "$def" \
        --report "$out/$name.engine.tsv" > "$out/$name.engine.log" 2>&1; then
        echo "FAIL $name: lihir-engine antenna failed, see $out/$name.engine.log"
        status=1
        continue
    fi
    grep '^violation' "$out/$name.engine.tsv" | sort > "$out/$name.engine.sorted" || true

    # OPENROAD
    cat > "$out/$name.tcl" <<TEXT
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_def $def
check_antennas -verbose -report_file $out/$name.rpt
TEXT
    if ! openroad -exit -no_init -no_splash "$out/$name.tcl" > "$out/$name.openroad.log" 2>&1 || [ ! -r "$out/$name.rpt" ]; then
        echo "FAIL $name: check_antennas did not run, see $out/$name.openroad.log"
        status=1
        continue
    fi

    # Each violated rule of a pin and layer, keeping the one furthest over its limit
    awk '
        /^Net:/ { net = $2 }
        /^ *Pin:/ { pin = $2 }
        /^ *Layer:/ { layer = $2 }
        /ratio:/ && !/Required/ { ratio = $NF }
        /Required ratio:/ && /VIOLATED/ {
            limit = $3
            key = net "\t" pin "\t" layer
            excess = ratio / limit
            if (!(key in worst) || excess > worst[key]) { worst[key] = excess; text[key] = sprintf("%.2f\t%.2f", ratio, limit) }
        }
        /^ *Partial|^ *Cumulative|^ *Required/ { next }
        END { for (key in text) print "violation\t" key "\t" text[key] }
    ' "$out/$name.rpt" | sort > "$out/$name.openroad.sorted"

    engine_count=$(wc -l < "$out/$name.engine.sorted")
    openroad_count=$(wc -l < "$out/$name.openroad.sorted")
    if ! diff "$out/$name.openroad.sorted" "$out/$name.engine.sorted" > "$out/$name.diff"; then
        echo "FAIL $name: the engine's violations differ from check_antennas ($engine_count against $openroad_count)"
        head -20 "$out/$name.diff"
        status=1
        continue
    fi
    echo "pass $name: $engine_count violations, equal to check_antennas net for net"
done

# The planted case must show exactly its two long runs, so that an empty pair of lists cannot pass
expected=$(printf 'violation\tn_clk\tg_clk/A\tMetal2\t248.38\t200.00\nviolation\tn_long\tg_long/A\tMetal2\t248.38\t200.00')
if [ "$(cat "$out/planted.openroad.sorted" 2>/dev/null)" != "$expected" ]; then
    echo "FAIL planted: check_antennas does not give the hand-computed violations"
    status=1
else
    echo "pass planted: check_antennas gives the hand-computed ratios"
fi
exit $status
