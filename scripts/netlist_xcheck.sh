#!/usr/bin/env bash
# Four-state check of the netlist in Icarus
set -uo pipefail

folder=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cells=$folder/icarus_cells.v
log=$folder/xcheck.log

# Delay every flip-flop's outputs by 0.1 ns. With zero delay, a flop
# behind a clock buffer or gate takes its neighbour's new value in the
# same time step and the kit's models lose bits behind the clock tree.
awk '/^module /{flop = ($2 ~ /^sg13g2_s?df/)}
    flop && /^\tbuf \(Q(_N)?, int_fwire_IQN?\);/ {sub(/buf \(/, "buf #(0.1) ("); delayed++}
    {print}
    END {if (delayed == 0) exit 1}' "$kit/sg13g2_stdcell.v" > "$cells" || {
    echo "FAIL four-state check: no flip-flop output found in the kit's cell models"
    exit 1
}

echo "compiling $folder/fte_top.v with the kit's cell models"
if ! iverilog -g2012 -o "$folder/xcheck.vvp" tb/netlist_xcheck_tb.v "$folder/fte_top.v" "$cells" \
        "$kit/sg13g2_udp.v" "$folder/srams.v" > "$folder/xcheck_build.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/xcheck_build.log" | head -20
    echo "FAIL four-state check: Icarus could not compile the netlist"
    exit 1
fi

echo "running"
timeout 900 vvp -n "$folder/xcheck.vvp" 2>&1 | grep -v '\$finish called' | tee "$log"
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
if [ -z "$verdict" ]; then
    echo "FAIL four-state check: the simulation ended without a verdict"
    exit 1
fi
[[ $verdict == PASS* ]]
