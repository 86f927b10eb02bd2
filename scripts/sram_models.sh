#!/usr/bin/env bash
# SRAM models for the netlist simulations
set -euo pipefail

netlist=$1
output=$2
stuck=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# copy the kit's models of the macros that the netlist uses
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
if [ -z "$macros" ]; then
    echo "no SRAM macro in $netlist"
    exit 1
fi
{
    echo '`define FUNCTIONAL'
    for macro in $macros; do
        cat "$kit/$macro.v"
    done
} > "$output.new"

# Without a stuck-cell list the core is copied as it is. With one, each
# listed cell is forced on the read path, which is what a cell stuck at
# that value shows at A_DOUT.
if [ -z "$stuck" ]; then
    cat "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$output.new"
    mv "$output.new" "$output"
    echo "wrote $output: $(echo $macros | wc -w) macros"
    exit 0
fi

awk -v list="$stuck" '
    BEGIN {
        count = 0
        while ((getline line < list) > 0) {
            if (line ~ /^[ \t]*(#|$)/) {
                continue
            }
            split(line, field, " ")
            instance[count] = field[1]
            word[count] = field[2]
            bit[count] = field[3]
            value[count] = field[4]
            count++
        }
        if (count == 0) {
            print "no stuck cell in " list > "/dev/stderr"
            exit 1
        }
    }
    /^assign A_DOUT= *dr_r;/ {
        print "// stuck cells from " list
        print "reg [P_DATA_WIDTH-1:0] stuck_dout;"
        for (i = 0; i < count; i++) {
            path = "fte_netlist_tb.dut." instance[i] ".i_SRAM_1P_behavioral_bm_bist"
            print "bit stuck_here_" i ";"
            print "reg stuck_read_" i " = 1\x27b0;"
            print "initial stuck_here_" i " = ($sformatf(\"%m\") == \"" path "\");"
            print "always @(posedge CLK_MUX)"
            print "    if (MEN_MUX && REN_MUX && !WEN_MUX) stuck_read_" i " <= stuck_here_" i " && (ADDR_MUX == " word[i] ");"
        }
        print "always @* begin"
        print "    stuck_dout = dr_r;"
        for (i = 0; i < count; i++) {
            print "    if (stuck_read_" i ") stuck_dout[" bit[i] "] = 1\x27b" value[i] ";"
        }
        print "end"
        print "assign A_DOUT = stuck_dout;"
        patched++
        next
    }
    { print }
    END {
        if (patched != 1) {
            print "read path of the core model not found" > "/dev/stderr"
            exit 1
        }
    }
' "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$output.new"
mv "$output.new" "$output"
echo "wrote $output: $(echo $macros | wc -w) macros, stuck cells from $stuck"
