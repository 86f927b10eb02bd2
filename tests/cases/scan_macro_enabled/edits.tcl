# Keypoint position memory enabled in scan mode

set block [ord::get_db_block]

# drive the macro's enable from scan_mode, as if the wrapper had no scan hold
set enable [[$block findInst u_kpos.u_macro] findITerm A_MEN]
$enable disconnect
$enable connect [[$block findBTerm scan_mode] getNet]
