# Group gates that ignore the shift phase

set block [ord::get_db_block]

# tie every group gate's enable high, so that all groups shift on every edge
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] unstaggered_tie]
set high [odb::dbNet_create $block unstaggered_high]
[$tie findITerm L_HI] connect $high
foreach gate {u_group0_gate u_group1_gate u_group2_gate u_group3_gate u_bus_gate} {
    set enable [[$block findInst u_clock_ctrl.$gate.u_cell] findITerm GATE]
    $enable disconnect
    $enable connect $high
}
