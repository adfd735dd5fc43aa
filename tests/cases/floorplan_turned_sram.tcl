# ============================================================================
# floorplan_turned_sram.tcl  Placed database with a misplaced context SRAM
# ============================================================================

# The context SRAM is turned to R0, so its pins face the core's south edge,
# and bank 1 is moved into bank 0's pin channel. The floorplan check must
# fail on the result.

source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_ctx.u_macro [$inst getName]]} {
        set context $inst
    }
    if {[string match *u_acc0.u_macro [$inst getName]]} {
        set bank0 $inst
    }
    if {[string match *u_acc1.u_macro [$inst getName]]} {
        set bank1 $inst
    }
}

$context setPlacementStatus PLACED
$context setOrient R0
$context setPlacementStatus FIRM

lassign [$bank0 getLocation] x y
$bank1 setPlacementStatus PLACED
$bank1 setLocation $x [expr {$y - [[$bank1 getMaster] getHeight] - [ord::microns_to_dbu 40.0]}]
$bank1 setPlacementStatus FIRM

write_db $build_dir/floorplan_turned_sram.odb
