# Rebuffer chains left by setup repair

# Setup repair strings chains of rebuffer cells, each driving only the
# next, on side branches that later become critical: at the tree stage of
# a01b6ba, 312 such cells in chains of 3 to 31 held the worst path 0.98 ns
# short (-1.169 ns with them, -0.188 ns without). Remove every chain of
# three or more and return the count. The names are always listed, since
# remove_buffers with no name strips every buffer, the clock tree's too.
proc rebuffer_chain_members {{min_length 3}} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} {
            continue
        }
        lappend cells $inst
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
            dict set next [$inst getName] [lindex $loads 0]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set members {}
    foreach inst $cells {
        if {[dict exists $has_previous [$inst getName]]} {
            continue
        }
        set chain [list [$inst getName]]
        set current $inst
        while {[dict exists $next [$current getName]]} {
            set current [dict get $next [$current getName]]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $min_length} {
            lappend members {*}$chain
        }
    }
    return $members
}

proc is_rebuffer {inst} {
    expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc remove_rebuffer_chains {{min_length 3}} {
    set members [rebuffer_chain_members $min_length]
    if {[llength $members] > 0} {
        remove_buffers {*}$members
    }
    puts "removed [llength $members] rebuffer cells in chains of $min_length or more"
    return [llength $members]
}
