# ============================================================================
# eco_lift.tcl  Last routing step: nets off TopMetal1 under a blockage
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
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
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$net in $trunk || [$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    set on_top 0
    $paths begin $wire
    while {!$on_top && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                set on_top 1
                break
            }
        }
    }
    if {$on_top} {
        lappend lifted [$net getName]
        odb::dbWire_destroy $wire
    }
}
puts "nets taken off TopMetal1: [llength $lifted] ([join $lifted {, }])"

# Guides from a whole global route, as in the ECO's first round, whose
# detailed route kept the other nets' wires.
route_globally $block ${prefix}_congestion.rpt
route_with_antenna_rounds $block $prefix $prefix.odb 1
