# ============================================================================
# floorplan.tcl  Die, core rows, tracks and pad ring
# ============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design eolienne
read_constraints constraints/func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set core_end [expr {$core_origin + $core_side}]
initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_origin $core_origin $core_end $core_end] \
    -site      CoreSite

# The platform's tracks miss the cell grid, so Metal1 to Metal5 get the
# cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $io_offset

# A signal pad is the pad cell on its port's net. A supply pad is taken from
# the unplaced pads of its master, preferring one whose name ends in the
# edge's initial and a number (u_pad_vdd_w0).
set placed_pads {}
foreach {edge entries} $pad_order {
    set row_pads {}
    set initial [string index $edge 0]
    foreach entry $entries {
        if {[dict exists $supply_pad_masters $entry]} {
            set master [dict get $supply_pad_masters $entry]
            set free {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $placed_pads} {
                    lappend free [$inst getName]
                }
            }
            set free [lsort -dictionary $free]
            set own [lsearch -inline -regexp $free "_${initial}\[0-9\]+$"]
            set pad [expr {$own ne "" ? $own : [lindex $free 0]}]
        } else {
            set pad ""
            set bterm [$block findBTerm $entry]
            if {$bterm ne "NULL"} {
                foreach iterm [[$bterm getNet] getITerms] {
                    if {[[[$iterm getInst] getMaster] isPad]} {
                        set pad [[$iterm getInst] getName]
                    }
                }
            }
        }
        if {$pad eq ""} {
            utl::error FLW 1 "No pad found for $entry on the $edge edge."
        }
        lappend row_pads $pad
        lappend placed_pads $pad
    }
    place_pads -row IO_[string toupper $edge] $row_pads
}

place_corners sg13g2_Corner

# place_pads spreads the pads along each edge and fillers close the gaps,
# so no supply pad abuts another pad.
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# The bond pads carry the ports' pins. A second pin on the pad cell, as
# place_io_terminals draws it, stops the detailed router (DRT-0302).
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $placed_pads
remove_io_rows

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# ABC's buffers go, because the placer's repair sizes the nets better.
remove_buffers

repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

write_db $build_dir/2_1_floorplan.odb
