# ============================================================================
# eco_drivers.tcl  Last ECO round: buffers behind weak drivers of the worst paths
# ============================================================================

# The rounds after the first may only resize (eco.tcl), and on run G's worst
# paths resizing found nothing: their slowest stages are gates of the
# smallest and only size (sg13g2_o21ai_1, sg13g2_nand3_1) driving 0.04 pF,
# with edges of 0.56 to 0.64 ns. This round runs eco.tcl's third round and,
# before its legalization, gives each such driver on a path under the
# margin a sg13g2_buf_8 beside it, which takes over the driver's loads. The
# buffers are made in the database, as rebuffering inside the incremental
# route stopped with RSZ-0074.

set weak_driver_slew 0.3
set weak_driver_margin 0.1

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

# eco.tcl legalizes once, after its repairs; the buffers go in just before.
rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
    buffer_weak_drivers [ord::get_db_block] $::weak_driver_slew $::weak_driver_margin
    rename detailed_placement {}
    rename eco_detailed_placement detailed_placement
    detailed_placement {*}$args
}

source flow/eco.tcl
