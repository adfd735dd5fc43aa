# ============================================================================
# route.tcl  Detailed route of the nets that the change touched
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl

# The edit took the wires off every net whose pins changed and left their
# guides from an incremental global route. The release's trunk step routes
# them, runs the diode rounds, checks the trunk in the extracted
# parasitics and routes it alone if the router left it open.
read_db $build_dir/5_eco_edit.odb
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
    }
}
puts "nets without wires before the route: $unrouted"

route_trunk_whole $block $build_dir/5_eco_route $build_dir/5_eco_route.odb
