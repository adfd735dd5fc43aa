# ============================================================================
# eco_edits.tcl  Netlist and wire edits of the ECO rounds and the lift step
# ============================================================================

# Whether a net has a wire (not a via) on TopMetal1, which carries only the
# supplies and the clock trunk
proc on_top_metal {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                return 1
            }
        }
    }
    return 0
}

# Each gate of the smallest size (sg13g2_*_1) on a path within the margin
# whose output edge is slower than the limit gets a sg13g2_buf_8 beside it,
# which takes over the gate's loads. The buffers are made in the database,
# as rebuffering inside the incremental route stopped with RSZ-0074.
proc buffer_weak_drivers {block slew_limit margin} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set done [dict create]
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $margin -sort_by_slack] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $slew <= $slew_limit} {
                continue
            }
            set inst [$iterm getInst]
            set net [$iterm getNet]
            if {![string match sg13g2_*_1 [[$inst getMaster] getName]] || $net eq "NULL"
                || [dict exists $done [$net getName]] || [$net isDoNotTouch]
                || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                continue
            }
            dict set done [$net getName] 1
            incr count
            set buffer [odb::dbInst_create $block $master weak_driver_buf_$count]
            set output [odb::dbNet_create $block weak_driver_net_$count]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $output
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set location [$inst getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            puts [format "weak driver %s (%s) at %.3f ns given a buffer" [$inst getName] \
                [[$inst getMaster] getName] $slew]
        }
    }
    puts "weak drivers given a buffer: $count"
}
