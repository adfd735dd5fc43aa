# ============================================================================
# grid.tcl  Core ring, top straps, rails and SRAM straps
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/2_3_scan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# The ring meets the pad ring's rails in front of every pad, which the twelve
# core supply pads feed.
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring

# VDD and VSS straps alternate at half the pitch of each net. The core
# clock trunk runs down from the clk pad on TopMetal1 in a lane 20 um wide
# (routing.tcl), so the vertical straps are set off to centre a gap between
# two of them on the pad's core-side pin. The offset is the first strap's
# centre from the core's edge.
set dbu      [$block getDbUnitsPerMicron]
set clk_pin  [[$block findInst u_pad_clk] findITerm p2c]
set trunk_x  [expr {([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2.0 / $dbu}]
set core_x   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set half     [expr {$strap_pitch / 2}]
set offset   [expr {fmod($trunk_x - $half / 2 - $core_x, $half)}]
set offset   [expr {round(($offset < $half / 4 ? $offset + $half : $offset) * 200) / 200.0}]
puts "TopMetal1 straps from [format %.3f $offset] um, trunk at [format %.3f $trunk_x] um"
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
    -spacing [expr {$half - $strap_width}] -pitch $strap_pitch \
    -offset $offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, which the core grid never
# reaches, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Connection check
# ----------------------------------------------------------------------------

# Cells are not placed yet, so only the grid and the macros are checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage $build_dir/2_4_grid.odb
