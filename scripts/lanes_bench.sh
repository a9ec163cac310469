#!/usr/bin/env bash
# Cluster testbench at other lane counts
set -uo pipefail

out=${LANES_BENCH_DIR:-build/lanes}
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Take another tile source in place of rtl/tile/dfc_tile.v
tile=rtl/tile/dfc_tile.v
if [ "${1:-}" = "--tile" ]; then
    tile=$2
    shift 2
fi
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(lanes:8 lanes:16 lanes:24 workload:8 workload:24)
fi

# List the RTL with the lane count macro ahead of its users
sources=(rtl/common/*.v)
for file in rtl/tile/*.v; do
    if [ "$file" = rtl/tile/dfc_tile.v ]; then sources+=("$tile"); else sources+=("$file"); fi
done
sources+=(rtl/cluster/*.v)

mkdir -p "$out"
declare -A built
failed=0

for run in "${runs[@]}"; do
    test=${run%%:*}
    lanes=${run#*:}
    sim="$out/sim_$lanes"
    log="$out/${test}_$lanes.log"

    # Compile the bench once for each lane count
    if [ -z "${built[$lanes]:-}" ]; then
        echo "lanes_bench: compiling the cluster with DFC_LANES=$lanes, tile from $tile"
        rm -f "$sim"
        built[$lanes]=no
        if iverilog -g2012 -o "$sim" -s dfc_cluster_tb -DDFC_LANES="$lanes" \
            "${sources[@]}" tb/dfc_cluster_tb.sv "$cells" > "$out/compile_$lanes.log" 2>&1; then
            built[$lanes]=yes
        else
            grep -v "sorry: ifnone" "$out/compile_$lanes.log" | head -n 10 | sed 's/^/    /'
        fi
    fi
    if [ "${built[$lanes]}" != yes ]; then
        echo "lanes_bench: FAIL test=$test at $lanes lanes, the bench did not compile"
        failed=$((failed + 1))
        continue
    fi

    # Run, then judge by the bench's verdict, a simulator error or a time-out
    echo "lanes_bench: running test=$test at $lanes lanes"
    timeout 300 vvp -n "$sim" +test="$test" +lanes="$lanes" > "$log" 2>&1
    code=$?
    grep -E "^\[ *[0-9.]+ ns\] $test: |^FIGURE macs" "$log" | sed 's/^/    /'
    if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|VVP ERROR\|error' "$log"; then
        echo "lanes_bench: PASS test=$test at $lanes lanes"
    else
        echo "lanes_bench: FAIL test=$test at $lanes lanes (exit $code, $log)"
        grep -E 'BENCH FAIL|VVP ERROR|error' "$log" | head -n 8 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "lanes_bench: $((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
