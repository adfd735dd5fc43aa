# ============================================================================
# repair.tcl  Electrical and setup repair after global placement
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/3_3_scan_chains.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# The scan enable is left free here, so that its 7,000 loads get a buffer
# tree and the shift paths are timed beside the functional ones.
unset_case_analysis [get_ports scan_en]

# The estimates of the worst nets read up to 1 ns better than their routes,
# so repairs here keep margins of slew, capacitance and setup.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_last_gasp

report_worst_slack -max
report_tns -max

write_stage $build_dir/3_4_repair.odb
