# ============================================================================
# trunk_route.tcl  The clock trunk routed again, alone, on a routed database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl

# Started by route_trunk_whole (routing.tcl) when the trunk of a routed
# database is open. Every other net keeps its wires, so the detailed route
# lays only the trunk, from its own guides, as the first route of each run
# did. The diodes that the antenna rounds put on the trunk stay.
set odb    $::env(TRUNK_ODB)
set prefix $::env(TRUNK_PREFIX)
read_db $odb
set block [ord::get_db_block]

unroute_trunk $block
route_in_detail $block $prefix

# No diode round follows this route, so a violation stops the stage here.
set violations [check_antennas -report_file ${prefix}_antenna.rpt]
puts "antenna violations after the trunk route: $violations"
if {$violations > 0} {
    utl::error FLW 77 "The trunk's route alone left $violations antenna violations (${prefix}_antenna.rpt)."
}
write_stage $odb
