# Loader flop clocked by group 1

set block [ord::get_db_block]

# move a loader flop, stitched into a group 0 chain, onto the group 1 clock
set group1 [[[$block findInst u_clock_ctrl.u_group1_gate.u_cell] findITerm GCLK] getNet]
set clock [[$block findInst {u_loader.frame_id_q\[0\]_reg}] findITerm CLK]
$clock disconnect
$clock connect $group1
