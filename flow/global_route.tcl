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

route_globally [ord::get_db_block] $build_dir/5_1_congestion.rpt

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
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -repair_tns 100 -max_utilization 70
repair_hold [ord::get_db_block] -hold_margin 0.05 -max_utilization 70

# SRAM inputs still over 0.45 ns on the global routes, three quarters of
# their limit, get a buffer in front of the pin (routing.tcl). This comes
# after the repairs, because the buffers are made in the database and the
# repairs stop on the estimates of nets that they did not make (EST-0104).
buffer_sram_inputs [ord::get_db_block] 0.45 route
detailed_placement
route_globally [ord::get_db_block] $build_dir/5_1_congestion.rpt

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

write_stage $build_dir/5_1_global_route.odb
