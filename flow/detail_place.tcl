# ============================================================================
# detail_place.tcl  Legal placement and placed-supply check
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Every placed cell now sits on a rail of both supplies.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage $build_dir/3_4_detail_place.odb
