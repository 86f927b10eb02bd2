#!/usr/bin/env bash
# Sustained workload at each pixel lane count
set -uo pipefail

# Lane counts to build, the build folder and the build's jobs. The bound on
# cycles a track is 300 at four lanes and scales inversely with the lanes.
lanes=(${LANES:-2 3 4})
out=${OUT:-build/lanes}
jobs=${JOBS:-2}
run_seconds=${RUN_SECONDS:-300}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
if [ ${#lanes[@]} -eq 0 ]; then
    echo "FAIL lanes: no lane count given"
    exit 1
fi
for count in "${lanes[@]}"; do
    if ! [[ $count =~ ^[1-9]$ ]]; then
        echo "FAIL lanes: lane count '$count' is not a number from 1 to 9"
        exit 1
    fi
done

# read the RTL, the bench and the workload run from design.json
read_design() {
    python3 - "$1" <<'EOF'
import json
import sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "files":
    print(" ".join(design["files"]))
elif sys.argv[1] == "bench":
    print(" ".join(bench["files"]))
elif sys.argv[1] == "top":
    print(bench["top"])
elif sys.argv[1] == "plusargs":
    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        sys.exit("design.json: %d bench runs with +test=workload" % len(runs))
    print(runs[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])
EOF
}
rtl=$(read_design files) || exit 1
bench=$(read_design bench) || exit 1
bench_top=$(read_design top) || exit 1
plusargs=$(read_design plusargs) || exit 1

# Pending rows lanes_track_cycles_N list a lane count's miss as open.
pending=$(sed -n 's/^lanes_track_cycles_\([0-9]*\)\s.*/\1/p' signoff/pending 2>/dev/null)

# kit models of the SRAMs and the two kit cells of the RTL
{
    echo '`define FUNCTIONAL'
    for size in 512x32 512x64 256x64; do
        cat "$kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    cat "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$out/srams.v" || { echo "FAIL lanes: SRAM models not found in $kit"; exit 1; }
{
    cat tb/netlist_cells.v
    echo 'module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);'
    echo '    assign X = S ? A1 : A0;'
    echo 'endmodule'
} > "$out/cells.v"

failures=0
open_items=0
table=()
for count in "${lanes[@]}"; do
    dir="$out/lanes$count"
    rm -rf "$dir"
    mkdir -p "$dir"

    # Copy the RTL with the top's default lane count changed, since the bench
    # instantiates fte_top without parameters.
    files=""
    for file in $rtl; do
        if [ "$file" = rtl/fte_top.v ]; then
            default='^\s*parameter integer PIXEL_LANES = [0-9]+\s*$'
            sed -E "s/^(\s*parameter integer PIXEL_LANES = )[0-9]+\s*$/\1$count/" "$file" > "$dir/fte_top.v"
            if [ "$(grep -cE "$default" "$file")" -ne 1 ] || [ "$(diff "$file" "$dir/fte_top.v" | grep -c '^>')" -gt 1 ] \
                    || ! grep -qE "^\s*parameter integer PIXEL_LANES = $count\s*$" "$dir/fte_top.v"; then
                echo "lanes $count: the PIXEL_LANES default of rtl/fte_top.v was not found"
                table+=("$count|-|$((1200 / count))|no build|FAIL")
                failures=$((failures + 1))
                continue 2
            fi
            file=$dir/fte_top.v
        fi
        files="$files $file"
    done

    # Build the bench. The RTL's elaboration check of the lane count is a
    # $error, which Verilator reports as a warning unless told otherwise.
    echo "lanes $count: building the bench in $dir"
    start=$SECONDS
    if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Werror-USERERROR -Wno-lint \
            -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" \
            --top-module "$bench_top" -o sim "$out/srams.v" "$out/cells.v" $files $bench \
            > "$dir/verilator.log" 2>&1; then
        tail -20 "$dir/verilator.log"
        echo "lanes $count: build failed after $((SECONDS - start)) s, see $dir/verilator.log"
        table+=("$count|-|$((1200 / count))|no build|FAIL")
        failures=$((failures + 1))
        continue
    fi
    echo "lanes $count: built in $((SECONDS - start)) s"

    # run the sustained workload
    echo "lanes $count: running $plusargs"
    start=$SECONDS
    timeout "$run_seconds" "$dir/obj/sim" $plusargs 2>&1 | grep -v '^- ' > "$dir/workload.log"
    status=${PIPESTATUS[0]}
    verdict=$(tail -1 "$dir/workload.log")
    grep -E '^frame [0-9]+: results|^FIGURE|ERROR|^BENCH' "$dir/workload.log" | sed "s/^/lanes $count:   /"
    echo "lanes $count: ran in $((SECONDS - start)) s, exit status $status"
    if [ "$status" -eq 124 ]; then
        verdict="timed out"
    elif [ "$status" -ne 0 ]; then
        verdict="exit status $status"
    elif [[ $verdict != "BENCH PASS" && $verdict != BENCH\ FAIL* ]]; then
        verdict="no verdict"
    fi

    # judge the figures
    track=$(sed -n 's/^FIGURE track_cycles \([0-9][0-9]*\.[0-9]\)$/\1/p' "$dir/workload.log")
    seen=$(sed -n 's/^FIGURE pixel_lanes \([0-9]\)$/\1/p' "$dir/workload.log")
    bound=$((1200 / count))
    if [ "$(wc -w <<< "$track")" -ne 1 ]; then
        echo "lanes $count: FIGURE track_cycles missing or unparsed"
        table+=("$count|-|$bound|$verdict|FAIL")
        failures=$((failures + 1))
        continue
    fi
    if [ "$seen" != "$count" ]; then
        echo "lanes $count: the bench measured ${seen:-no} lanes"
        table+=("$count|$track|$bound|$verdict|FAIL")
        failures=$((failures + 1))
        continue
    fi
    within=$(awk -v track="$track" -v count="$count" 'BEGIN { print (track * count <= 1200.0) ? 1 : 0 }')

    # The bench's own limit fails a miss, so a listed miss allows that error alone.
    errors=$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$/\1/p' "$dir/workload.log")
    limit_errors=$(grep -c 'ERROR track_cycles .* is above .*, the limit at' "$dir/workload.log")
    listed=0
    grep -qx "$count" <<< "$pending" && listed=1
    if [ "$within" -eq 1 ] && [ "$verdict" = "BENCH PASS" ]; then
        result=PASS
        if [ "$listed" -eq 1 ]; then
            echo "lanes $count: pending row lanes_track_cycles_$count: nothing fails under it, remove the row"
            result="FAIL (stale row)"
            failures=$((failures + 1))
        fi
    elif [ "$within" -eq 0 ] && [ "$listed" -eq 1 ] && [[ $verdict == BENCH\ FAIL* ]] \
            && [ "$errors" = 1 ] && [ "$limit_errors" -eq 1 ]; then
        result="OPEN (lanes_track_cycles_$count)"
        open_items=$((open_items + 1))
    else
        result=FAIL
        failures=$((failures + 1))
    fi
    table+=("$count|$track|$bound|$verdict|$result")
done

# figures against the bounds
echo
printf '%-6s %-13s %-6s %-22s %s\n' lanes track_cycles bound bench verdict
for row in "${table[@]}"; do
    IFS='|' read -r count track bound verdict result <<< "$row"
    printf '%-6s %-13s %-6s %-22s %s\n' "$count" "$track" "$bound" "$verdict" "$result"
done
if [ "$failures" -gt 0 ]; then
    echo "FAIL lanes: $failures of ${#lanes[@]} lane counts failed, $open_items open"
    exit 1
fi
echo "PASS lanes: ${#lanes[@]} lane counts run, $open_items open items listed in signoff/pending"
