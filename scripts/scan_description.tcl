# Scan description from the database

source flow/load.tcl
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$build/final.odb"}]
set output [expr {[info exists ::env(SCAN_DESCRIPTION)] ? $::env(SCAN_DESCRIPTION) : "build/netcheck/scan_chains.txt"}]
puts "reading $database"
read_views
read_db $database
if {[info exists ::env(DB_EDITS)]} {
    puts "applying $::env(DB_EDITS)"
    source $::env(DB_EDITS)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "  $message"
    incr failures
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Group and clock tree of a register, from its clock pin back to a group
# gate through buffers, inverters and functional clock gates.
set group_gates {}
for {set group 0} {$group < $scan_groups} {incr group} {
    dict set group_gates u_clock_ctrl.u_group${group}_gate.u_cell [list $group core]
}
dict set group_gates u_clock_ctrl.u_bus_gate.u_cell {3 bus}
set net_group {}

proc clock_group {inst} {
    global group_gates net_group
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set group {none none}
    while {$net ne "NULL"} {
        if {[dict exists $net_group $net]} {
            set group [dict get $net_group $net]
            break
        }
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $path] > 64} {
            break
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {[dict exists $group_gates $name]} {
            set group [dict get $group_gates $name]
            break
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach step $path {
        dict set net_group $step $group
    }
    return $group
}

# Scan loads of a net: scan inputs, lockup latch inputs and scan outputs,
# found through buffers, delay cells and inverters. Each load carries its
# polarity against the net.
proc scan_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [plain_name [$bterm getName]] -> index]} {
                lappend loads [list port $index $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend loads [list flop $inst $parity]
            } elseif {$pin eq "D" && [regexp {^sg13g2_dl[lh]} $master]} {
                lappend loads [list latch $inst $parity]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $parity]
            } elseif {$pin eq "A" && [regexp {^sg13g2_inv} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            }
        }
    }
    return $loads
}

# collect the chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
puts "tracing $chain_count chains"
if {$chain_count != $scan_chains} {
    fail "$chain_count scan inputs, $scan_chains expected"
}
set chains_per_group [expr {$scan_chains / $scan_groups}]

# trace every chain from its scan input
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_group [expr {$chain / $chains_per_group}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops {}
    set lockups 0
    set strays 0
    set end "open"
    set cells {}
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} {
            set end [expr {[llength $loads] == 0 ? "broken" : "forked"}]
            fail "chain $chain is [expr {[llength $loads] == 0 ? {broken} : {forked}}] after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind object step
        set parity [expr {$parity ^ $step}]
        if {$kind eq "port"} {
            set end $object
            if {$object != $chain} {
                fail "chain $chain ends at scan_out\[$object\]"
            }
            break
        }
        if {$kind eq "latch"} {
            incr lockups
            lappend cells [list lockup [plain_name [$object getName]] [[$object getMaster] getName] $parity]
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [plain_name [$object getName]]
        if {[dict exists $on_chain $name]} {
            fail "chain $chain runs into $name a second time"
            break
        }
        lassign [clock_group $object] group tree
        if {$group ne $expected_group} {
            incr strays
        }
        dict set on_chain $name $chain
        lappend flops [list $name $parity $group]
        lappend cells [list flop $name [[$object getMaster] getName] $parity $tree]
        set net [[$object findITerm Q] getNet]
    }
    if {$strays > 0} {
        fail "chain $chain has $strays flops outside group $expected_group"
    }
    dict set chains $chain [dict create group $expected_group flops $flops cells $cells lockups $lockups \
        inverted [expr {$end eq $chain ? $parity : 0}]]
}

# every scan flop on a chain, the others listed
set unscanned {}
set missing 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set name [plain_name [$inst getName]]
    if {![is_scan_flop $inst]} {
        lappend unscanned [list $name [[$inst getMaster] getName] {*}[clock_group $inst]]
    } elseif {![dict exists $on_chain $name]} {
        incr missing
    }
}
if {$missing > 0} {
    fail "$missing scan flops on no chain"
}

# place of the BIST fail register
set fail_memories {u_win0 u_win1 u_win2 u_win3 u_kdesc0 u_kdesc1 u_kdesc2 u_kdesc3
    u_tdesc0 u_tdesc1 u_tdesc2 u_tdesc3 u_kpos u_ttab}
set fail_bits {}
set bit 0
foreach memory $fail_memories {
    set name "u_bist.fail_q\[$bit\]_reg"
    set place "not in the netlist"
    if {[dict exists $on_chain $name]} {
        set chain [dict get $on_chain $name]
        set flops [dict get $chains $chain flops]
        set position [lsearch -exact -index 0 $flops $name]
        set inverted [expr {[dict get $chains $chain inverted] ^ [lindex $flops $position 1]}]
        set place "chain $chain position $position inverted $inverted"
    }
    lappend fail_bits [list $bit $memory $place]
    incr bit
}

# write the description
set lengths [lmap {chain fields} $chains {llength [dict get $fields flops]}]
set shortest [expr {[llength $lengths] > 0 ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "# Scan chains of [$block getName], generated by scripts/scan_description.tcl (make scan-description) from $database"
puts $stream "#"
puts $stream [format "# %d chains, %d scan flops, %d to %d flops a chain. Loading or unloading every chain takes %d test_clk" \
    $chain_count [dict size $on_chain] $shortest $longest [expr {$scan_groups * $longest}]]
puts $stream "# cycles with scan_en high, because each group shifts on every ${scan_groups}th edge."
puts $stream "#"
puts $stream "# Position 0 is the flop next to scan_in. Group g shifts on the (g+1)th test_clk edge after scan_en"
puts $stream "# rises and on every fourth edge after that, so the flop at position p of a chain of length L"
puts $stream "# reaches scan_out before the (L-p)th shift of its group. Each flop line gives its position, instance,"
puts $stream "# cell and clock tree (core or bus). A flop marked inverted holds the inverse of the bit that entered"
puts $stream "# at scan_in. A lockup latch has no position, because it adds no shift: it stands between the bus"
puts $stream "# flop before it and the core flop after it, and passes the bit on while the test clock is low."
puts $stream ""
dict for {chain fields} $chains {
    set group [dict get $fields group]
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] group %d phase %d length %d lockups %d inverted %d" \
        $chain $chain $chain $group $group [llength [dict get $fields flops]] [dict get $fields lockups] \
        [dict get $fields inverted]]
    set position 0
    foreach cell [dict get $fields cells] {
        lassign $cell kind name master parity tree
        set flag [expr {$parity ? { inverted} : {}}]
        if {$kind eq "lockup"} {
            puts $stream "  - $name $master lockup$flag"
        } else {
            puts $stream "  $position $name $master $tree$flag"
            incr position
        }
    }
}
puts $stream ""
puts $stream "# BIST fail register, one bit a memory. Inverted 1 means that scan_out shows the bit inverted."
foreach row $fail_bits {
    puts $stream "fail_bit [lindex $row 0] [lindex $row 1] [lindex $row 2]"
}
puts $stream ""
puts $stream "# Flops outside the chains, with the group and tree whose clock they take. The phase counter is"
puts $stream "# clocked ahead of the group gates. The spare flops (spare_flop_<n>) are in no group's count."
foreach row $unscanned {
    lassign $row name master group tree
    puts $stream "unscanned $name $master group $group $tree"
}
close $stream
puts "wrote $output"

# summary
set lockups [::tcl::mathop::+ 0 {*}[lmap {chain fields} $chains {dict get $fields lockups}]]
set found [llength [lsearch -all -not -glob -index 2 $fail_bits "not*"]]
set spares [llength [lsearch -all -index 0 -glob $unscanned spare_flop_*]]
puts [format "chains %d, scan flops %d, lengths %d to %d, lockup latches %d, unscanned flops %d (%d spares), fail register bits %d of %d" \
    $chain_count [dict size $on_chain] $shortest $longest \
    $lockups [llength $unscanned] $spares $found [llength $fail_bits]]
if {$failures == 0} {
    puts "PASS scan description: $chain_count chains traced, [dict size $on_chain] scan flops, every chain in its group"
} else {
    puts "FAIL scan description: $failures faults in the chains"
    exit 1
}
