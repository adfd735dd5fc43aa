# ============================================================================
# global_route.tcl  Global route, repair on routes, antennas and fill
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Core nets detoured through the pad ring, although the router's report gave
# its edges no resource. The ring's layers are therefore taken out for the
# router up to 15 um short of the pads' inner edge, where their pins lie.
set die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set ring_depth [expr {$io_offset + $pad_length - 15.0}]
set pad_bands [list \
    [list 0 0 $die $ring_depth] \
    [list 0 [expr {$die - $ring_depth}] $die $die] \
    [list 0 0 $ring_depth $die] \
    [list [expr {$die - $ring_depth}] 0 $die $die]]
foreach band $pad_bands {
    foreach layer [dict keys $layer_adjustments] {
        set_global_routing_region_adjustment $band -layer $layer -adjustment 1.0
    }
}

# Clock nets take the signal range, because one above it stops the router
# and the placement stages had left TopMetal1 in the database's clock range.
# The trunk takes its layers from its own guides in the detailed route. The
# stage goes on after 10 rounds with any overflow left, which it reports, so
# that the detailed router can show where it stays. Each round took 1.5 to
# 3 minutes in the trials of runs/route_second.rst.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Shift paths get hold repair too, so the scan enable stays free. The routes
# put weak drivers on wires of 0.1 pF that the placement's estimate had kept
# shorter, so setup is repaired here as well as slew and hold.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The repairs run on the first routes, and the design is routed again after
# them, because setup repair inside incremental global routing stopped the
# router on an edge count of 65,535 (GRT-0228).
repair_design
repair_timing -setup -skip_gate_cloning -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $build_dir/5_1_paths.txt

# ----------------------------------------------------------------------------
# Antennas and fill cells
# ----------------------------------------------------------------------------

repair_antenna_diodes [ord::get_db_block] 5

# Fill cells go in before detailed routing, where they stay clean. Decap
# cells are left out because they break Metal1 spacing in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/5_1_global_route.odb
