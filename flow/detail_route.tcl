# ============================================================================
# detail_route.tcl  Detailed route with the clock trunk, antenna rounds
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl
read_db $build_dir/5_1_global_route.odb

route_trunk_whole [ord::get_db_block] $build_dir/5_2_route $build_dir/5_route.odb 1
