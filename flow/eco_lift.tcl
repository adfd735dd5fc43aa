# ============================================================================
# eco_lift.tcl  Last routing step: nets off TopMetal1 under a blockage
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl
source flow/eco_edits.tcl
set ::clock_tree_built 1

# Each ECO round routes again the signal nets that earlier routes had put on
# TopMetal1, but its own detailed route, which runs without the TopMetal1
# blockage (routing.tcl), puts a few there again: 8, 5 and 6 in run G's
# rounds, and 7 nets, one of them an H-tree net, in its final database.
# This step takes the wires of every net but the trunk off TopMetal1 and
# routes those nets again with TopMetal1 blocked outside the trunk's lane.
# No cell moves, so the fill cells stay.
#
# The diode rounds after that route run without the blockage, and on run G's
# database the one diode that they placed went on the H-tree net clk_hbar_e,
# whose reroute took TopMetal1 again. The step is therefore run in passes, each
# in a session of its own on the database of the pass before it: a pass that
# finds no net to lift ends the step, and its input is the step's database.
# The second pass routes the net again with its diode in place.
#
# The step runs twice (Makefile): after the second ECO round, so that the
# third round times and repairs the H-tree as it is finally routed, and after
# the third, for the signal nets that its route put on TopMetal1. On run H's
# lift database, clk_hbar_e on Metal5 instead of TopMetal1 made the east
# half of the tree later, and hold at u_ctx A_DIN[63] read -0.05 ns at the
# fast corner where it had read +0.04 ns.
set passes 3
set pass   [expr {[info exists ::env(LIFT_PASS)] ? $::env(LIFT_PASS) : 1}]
set target $::env(LIFT_TO)
set input  [expr {$pass == 1 ? "$::env(LIFT_FROM).odb" : $::env(LIFT_INPUT)}]
set output $target.odb
set prefix [expr {$pass == 1 ? $target : "${target}_$pass"}]
read_db $input
set block [ord::get_db_block]

set trunk [trunk_nets $block]

set lifted {}
foreach net [$block getNets] {
    if {$net ni $trunk && [$net getSigType] ni {POWER GROUND} && [on_top_metal $net]} {
        lappend lifted $net
    }
}
puts "lift pass $pass: nets on TopMetal1: [llength $lifted] ([join [lmap net $lifted {$net getName}] {, }])"

if {[llength $lifted] == 0 || $pass > $passes} {
    if {[llength $lifted]} {
        # The own clock check (scripts/check_clock.tcl) fails on these nets.
        utl::warn FLW 60 "[llength $lifted] nets are still on TopMetal1 after $passes lift passes."
    }
    if {$input ne $output} {
        file copy -force $input $output
        copy_parasitics $input $output
    }
    puts "lift passes: [expr {$pass - 1}]"
} else {
    foreach net $lifted {
        odb::dbWire_destroy [$net getWire]
    }

    # Guides from a whole global route, as in the ECO's first round, whose
    # detailed route kept the other nets' wires.
    route_globally $block ${prefix}_congestion.rpt
    route_trunk_whole $block $prefix ${prefix}.odb 1

    # The next pass reads this pass's database in a session of its own.
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
    set ::env(LIFT_PASS)  [expr {$pass + 1}]
    set ::env(LIFT_INPUT) ${prefix}.odb
    exec openroad -exit -no_splash -no_init -threads $threads flow/eco_lift.tcl >@ stdout 2>@ stderr
}
