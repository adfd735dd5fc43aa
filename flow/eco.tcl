# ============================================================================
# eco.tcl  Last timing repairs on the routed database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the routed database is extracted
# in a session of its own.
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set spef      $build_dir/5_route.spef
set extract   $build_dir/5_route_extract.tcl
set handle [open $extract w]
puts $handle "read_db $build_dir/5_route.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $rcx_rules"
puts $handle "write_spef $spef"
close $handle
exec openroad -exit -no_splash -threads 4 $extract >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Each net's pins and their places, to find the nets that the repairs touch
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures $block]

# Setup is mended by sizing, pin swaps and buffers, hold by buffers. The
# scan enable is free, so that shift paths get hold repair too. Every net
# whose pins changed or moved in legalization loses its wires and is routed
# again.
unset_case_analysis [get_ports scan_en]
hold_clock_nets $block

repair_design
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "nets touched by the repairs: $touched"

# Guides for the touched nets come from a whole global route, because setup
# repair inside incremental routing had stopped the router (GRT-0228).
route_globally $block $build_dir/5_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Fill cells and detailed route
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The timing of the result is read at sign-off and in the views stage, which
# extract it.
route_with_antenna_rounds $block $build_dir/5_eco $build_dir/5_eco.odb
