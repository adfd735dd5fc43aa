# ============================================================================
# eco_report.tcl  Extracted timing after the ECO rounds
# ============================================================================

source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1

set rounds 2
set last $build_dir/5_eco_$rounds

extract_routes $last.odb $last.spef
read_db $last.odb
load_scenes $last.spef
report_scenes
file copy -force $last.odb $build_dir/5_eco.odb
