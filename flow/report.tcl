# ============================================================================
# report.tcl  Slow-corner timing and utilization after placement
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/3_5_detail_place.odb slow

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set report $build_dir/3_6_report.txt
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer calls an endpoint unconstrained when no clock times it, even
# where a set_max_delay bounds it, so only endpoints with no bound at all
# stop the stage.
set setup_log $build_dir/3_6_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_log
set unbounded {}
set file [open $setup_log]
foreach line [split [read $file] "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
        lappend unbounded $name
    }
}
close $file
if {[llength $unbounded]} {
    utl::error FLW 30 "[llength $unbounded] endpoints have no bound, first [lindex $unbounded 0]."
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file [format "%-24s %12d" "placed cells" $cell_count]
puts $file [format "%-24s %12.0f um2" "cell area" $cell_area]
puts $file [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $file [format "%-24s %12.0f um2" "core area" $core_area]
puts $file [format "%-24s %12.1f %%" "utilization" $utilization]
close $file

report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
