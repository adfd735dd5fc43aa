# ============================================================================
# eco_lift.tcl  Last routing step: nets off TopMetal1 under a blockage
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/eco_edits.tcl
set ::clock_tree_built 1

# Each ECO round routes again the signal nets that earlier routes had put on
# TopMetal1, but its own detailed route, which runs without the TopMetal1
# blockage (routing.tcl), puts a few there again: 8, 5 and 6 in run G's
# rounds, and 7 nets, one of them an H-tree net, in its final database.
# This step takes the wires of every net but the trunk off TopMetal1 and
# routes those nets again with TopMetal1 blocked outside the trunk's lane.
# No cell moves, so the fill cells stay.
set input  $build_dir/5_eco_3
set prefix $build_dir/5_eco_lift
read_db $input.odb
set block [ord::get_db_block]

# The trunk: the clk pad's core net and the trunk buffer's output
set trunk_buffer [$block findInst clk_trunk_buf]
set trunk [list [[$trunk_buffer findITerm A] getNet] [[$trunk_buffer findITerm X] getNet]]

set lifted {}
foreach net [$block getNets] {
    if {$net ni $trunk && [$net getSigType] ni {POWER GROUND} && [on_top_metal $net]} {
        lappend lifted [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets taken off TopMetal1: [llength $lifted] ([join $lifted {, }])"

# Guides from a whole global route, as in the ECO's first round, whose
# detailed route kept the other nets' wires.
route_globally $block ${prefix}_congestion.rpt
route_with_antenna_rounds $block $prefix $prefix.odb 1
