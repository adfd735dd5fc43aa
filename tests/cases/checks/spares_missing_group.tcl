# ============================================================================
# spares_missing_group.tcl  Placed database without the centre cluster
# ============================================================================

# The logic cluster of tile 2 2 and its tie nets are taken out, so
# scripts/check_spares.tcl must fail on build/eolienne/spares_missing_group.odb.
source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb
set block [ord::get_db_block]

set nets [lmap net [$block getNets] {expr {[string match spare_tile_2_2_* [$net getName]] ? $net : [continue]}}]
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[string match spare_tile_2_2_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}

write_db $build_dir/spares_missing_group.odb
