# Excess hold buffers

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# add up the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && ![$cell isFiller]} {
        set cell_area [expr {$cell_area + [$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
    }
}

# add delay cells worth an eighth of it, named as hold repair names them
set each [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
set count [expr {int(ceil($cell_area / 8.0 / $each))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_excess_$index
}
puts "added $count delay cells"
