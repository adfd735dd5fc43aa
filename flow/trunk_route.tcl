# ============================================================================
# trunk_route.tcl  The clock trunk routed again, alone, on a routed database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl

# Started by route_trunk_whole (routing.tcl) when the trunk of a routed
# database is open. Every other net keeps its wires, so the detailed route
# lays only the trunk, from its own guides, as the first route of each run
# did. The diodes that the antenna rounds put on the trunk stay, and the
# antenna report is written again for the database this step leaves.
set odb    $::env(TRUNK_ODB)
set prefix $::env(TRUNK_PREFIX)
read_db $odb
set block [ord::get_db_block]

foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
route_in_detail $block $prefix
puts "antenna violations after the trunk route: [check_antennas -report_file ${prefix}_antenna.rpt]"
write_stage $odb
