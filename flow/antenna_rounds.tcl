# ============================================================================
# antenna_rounds.tcl  Diodes and rerouting on a routed database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
set prefix $::env(ANTENNA_PREFIX)
read_db ${prefix}_routed.odb
set block [ord::get_db_block]

# The diode step updates the global router's usage from the routed wires,
# and with every range ending at Metal5 it aborted on the trunk's TopMetal1
# wire, so the clock range reaches TopMetal1 here. Signals stay under it.
set signal_range [join $signal_layers -]
set clock_range  [lindex $signal_layers 0]-TopMetal1

set rounds 0
while {[check_antennas -report_file ${prefix}_antenna.rpt] > 0 && $rounds < 4} {
    remove_fillers
    set_routing_layers -signal $signal_range -clock $clock_range
    repair_antenna_diodes $block 1
    filler_placement $fill_cells
    global_connect
    route_in_detail $block $prefix
    incr rounds
}
puts "antenna rounds: $rounds"

write_stage ${prefix}_antennas.odb
