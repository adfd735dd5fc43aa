# ============================================================================
# views.tcl  Hand-off views of the final layout
# ============================================================================

source flow/settings.tcl
set views $build_dir/views

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_db $build_dir/6_final.odb
    read_libraries slow
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/eolienne_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    dict set corner_libs typ [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    foreach sram $srams {
        dict lappend corner_libs typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
    }

    read_db $build_dir/6_final.odb
    foreach file [dict get $corner_libs $corner] {
        read_liberty $file
    }

    # The board's driving cell is left out while the constraints are read.
    # The timer prefers a driving cell to any input transition, and the view
    # would carry its delay into every arc, which the integrator's own driver
    # then adds again.
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_constraints constraints/func.sdc
    rename set_driving_cell {}
    rename board_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    read_spef $views/eolienne_$corner.spef
    write_timing_model -library_name eolienne_$corner $views/eolienne_$corner.lib
    exit
}

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------

file delete -force $views
file mkdir $views

exec cp $build_dir/6_final.gds $views/eolienne.gds

read_db $build_dir/6_final.odb

# The obstruction that write_abstract_lef draws over each occupied layer
# reaches the die's outer bond-pad edge and so covers the pins. On TopMetal2,
# which carries the pins, it is cut back to the pad row to leave the bond
# pads open.
write_abstract_lef -bloat_occupied_layers $views/eolienne.lef
set far_edge [expr {$die_side - $io_offset}]
set handle [open $views/eolienne.lef]
set lef [read $handle]
close $handle
set cuts [regsub {(LAYER TopMetal2 ;\s+RECT)[^;]*(;\s+END\s+END eolienne)} $lef \
    "\\1  $io_offset $io_offset $far_edge $far_edge \\2" lef]
if {$cuts != 1} {
    utl::error FLW 70 "No TopMetal2 obstruction found in the abstract LEF."
}
set handle [open $views/eolienne.lef w]
puts -nonewline $handle $lef
close $handle

# Fill and decap cells connect to nothing but the supplies, so they appear
# only in the netlist with supplies.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $views/eolienne.v
write_verilog -include_pwr_gnd $views/eolienne_power.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/eolienne_typ.spef

# The kit's extraction rules are nominal only. The slow and fast files scale
# every capacitance through the file's unit, by the factors that sign-off
# applies at those corners.
set handle [open $views/eolienne_typ.spef]
set nominal [read $handle]
close $handle
dict for {corner scale} $capacitance_scale {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
        utl::error FLW 71 "The extracted SPEF has no capacitance unit of 1 pF to scale."
    }
    set handle [open $views/eolienne_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
unset nominal scaled

# ----------------------------------------------------------------------------
# Constraints and timing views
# ----------------------------------------------------------------------------

# Each mode and each corner gets a session of its own, because constraints
# read into one session add up, and with several corners loaded the fast view
# takes the slow corner's clock-to-output. The slow view comes last, because
# make takes it as the sign that every view is done.
set threads [thread_count]
foreach mode {func shift mbist} {
    set ::env(VIEW_MODE) $mode
    exec openroad -no_init -no_splash -exit -threads $threads \
        -log $build_dir/views_$mode.log [info script] >@ stdout 2>@ stderr
}
unset ::env(VIEW_MODE)

foreach corner {typ fast slow} {
    set ::env(VIEW_CORNER) $corner
    exec openroad -no_init -no_splash -exit -threads $threads \
        -log $build_dir/views_$corner.log [info script] >@ stdout 2>@ stderr
}
