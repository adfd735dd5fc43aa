# ============================================================================
# check_new_branch.tcl  New registers' clock arrival against the release's
# ============================================================================

# The new leaves must not set the core clock's insertion: at the slow corner
# the latest new register must arrive no later than the latest register of
# the release in the same database. Reads the extracted clock parasitics
# that scripts/check_clock.tcl writes beside the database.
source flow/settings.tcl
set database $build_dir/6_final.odb
read_db $database
foreach file [dict get $corner_libs slow] {
    read_liberty $file
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $database].clock_slow.spef

set new_registers {}
set handle [open $build_dir/eco_cells.txt]
while {[gets $handle line] >= 0} {
    lassign $line change name master
    if {$change eq "added" && [string match sg13g2_sdf* $master]} {
        lappend new_registers [string map {\\ {}} $name]/CLK
    }
}
close $handle
if {![llength $new_registers]} {
    utl::error FLW 95 "No new register in $build_dir/eco_cells.txt."
}

proc latency {pin} {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# The release's registers come first, because listing them builds the
# timing graph that the arrivals need.
set new_names [dict create]
foreach name $new_registers {
    dict set new_names [get_full_name [get_pins $name]] 1
}
set start_latest 0.0
set start_latest_pin ""
foreach pin [all_registers -clock core -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $new_names $name] || [string match sg13g2_*lgcp_* $cell]} {
        continue
    }
    set value [latency $pin]
    if {$value > $start_latest} {
        set start_latest $value
        set start_latest_pin $name
    }
}
set new_latest 0.0
set new_latest_pin ""
foreach name $new_registers {
    set value [latency [get_pins $name]]
    if {$value > $new_latest} {
        set new_latest $value
        set new_latest_pin $name
    }
}
puts [format "new registers: %d, latest %.3f ns at %s" [llength $new_registers] $new_latest $new_latest_pin]
puts [format "release registers: latest %.3f ns at %s" $start_latest $start_latest_pin]
if {$new_latest > $start_latest} {
    puts "CHECK NEW BRANCH FAIL: the new leaves set the core clock's insertion"
    exit 1
}
puts "CHECK NEW BRANCH PASS"
