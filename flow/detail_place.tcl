# ============================================================================
# detail_place.tcl  Legal placement and placed-supply check
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/3_4_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they are from here on, because a metal-only change
# needs them where the base layers put them.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr spares
    }
}
puts "spare cells locked: $spares"

# Every placed cell now sits on a rail of both supplies.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage $build_dir/3_5_detail_place.odb
