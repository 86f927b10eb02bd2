# Shift phase counter without its clear

set block [ord::get_db_block]

# tie the counter's clear inactive, so that its state is never defined
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] phase_unreset_tie]
set high [odb::dbNet_create $block phase_unreset_high]
[$tie findITerm L_HI] connect $high
foreach flop [$block getInsts] {
    if {[string match {u_clock_ctrl.phase_q*} [$flop getName]]} {
        set clear [$flop findITerm RESET_B]
        $clear disconnect
        $clear connect $high
    }
}
