# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/2_4_grid.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The pads and ports are fixed, so IOs stay in the wirelength. With -skip_io
# the placer had silently run neither timing- nor routability-driven.
global_placement -timing_driven -routability_driven -density $place_density

write_stage $build_dir/3_1_global_place.odb
