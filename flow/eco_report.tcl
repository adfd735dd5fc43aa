# ============================================================================
# eco_report.tcl  Extracted timing after the ECO rounds
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl
set ::clock_tree_built 1

# The last round's database, without its extension, from the Makefile
set last $::env(ECO_LAST)

routed_parasitics $last.odb $last.spef
read_db $last.odb
check_trunk_parasitics [ord::get_db_block] $last.spef
load_scenes $last.spef
report_scenes
file copy -force $last.odb $build_dir/5_eco.odb
