# ============================================================================
# eco_report.tcl  Extracted timing after the ECO rounds
# ============================================================================

source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1

# The last round's database, without its extension, from the Makefile
set last $::env(ECO_LAST)

extract_routes $last.odb $last.spef
read_db $last.odb
load_scenes $last.spef
report_scenes
file copy -force $last.odb $build_dir/5_eco.odb
