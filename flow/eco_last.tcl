# ============================================================================
# eco_last.tcl  Edits of the last ECO round: register clock delays and the
#               hold delay cells that the final tree no longer needs
# ============================================================================

# Sourced by eco.tcl in the third round only, after eco_edits.tcl, whose
# clock_sink_pins and sink_latency it uses.

# ----------------------------------------------------------------------------
# Register clock delay for setup (useful skew)
# ----------------------------------------------------------------------------

# The last round resizes only, and on run Y its resizing left the
# processor's mem_result registers at +0.02 ns (RSZ-0062): their worst path
# came from a register of the south-west quadrant, clocked 0.31 ns later
# than they were at the slow corner (3.172 ns against 2.865 ns with the
# early derate), while the paths that the mem_result registers launch had
# 0.55 ns to spare. A capture register whose paths end under the goal gets
# a clock buffer of its own in front of its clock pin, where the paths that
# it launches have room for the step (below) and its clock stays within the
# clock's range: no later than 0.05 ns after the clock's latest sink, as
# the branch balance allows, and within the window from the earliest.
# Run in a session that times the slow corner of the functional mode alone,
# as the branch balance is. Returns the registers' names.
proc plan_register_delay {block clock goal step window} {
    set latencies [lmap pin [clock_sink_pins $clock] {sink_latency $pin}]
    if {![llength $latencies]} {
        utl::error FLW 78 "Clock $clock has no sink."
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set ceiling [expr {min($high + 0.05, $low + $window)}]
    set chosen {}
    # In passes, each on the timing after the buffers of the passes before
    # it, which this session puts in as the round will: a register whose
    # launched paths end at registers delayed in one pass has more room in
    # the next (on run Y's lift database, mem_result[19]'s launched paths
    # had 0.057 ns before the first pass).
    for {set pass 1} {$pass <= 3} {incr pass} {
        # The path ends are read first: a pin's slack query below recomputes
        # the timing, after which the ends that find_timing_paths returned
        # are stale and reading them stopped the session (signal 11).
        set ends {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $goal -sort_by_slack] {
            lappend ends [get_property $end endpoint] [get_property $end slack]
        }
        set added {}
        foreach {endpoint slack} $ends {
            set cell [get_cells -quiet -of_objects $endpoint]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            set ref  [get_property $cell ref_name]
            # The database's name, whose brackets are escaped
            set db_name [[sta::sta_to_db_inst $cell] getName]
            if {![string match sg13g2_*df* $ref] || [string match spare_* $name]
                || $db_name in $chosen || $db_name in $added} {
                continue
            }
            set clock_pin [get_pins -quiet $name/CLK]
            if {$clock_pin eq "" || $clock ni [lmap on_pin [get_property $clock_pin clocks] {get_full_name $on_pin}]} {
                continue
            }
            set latency [sink_latency $clock_pin]
            set launched 1e30
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set slack_out [get_property $output slack_max]
                if {[string is double -strict $slack_out]} {
                    set launched [expr {min($launched, $slack_out)}]
                }
            }
            # The launched paths must keep the goal after the step, or at
            # least 0.05 ns more than the capture's slack before it, so that
            # the worse of the two rises by 0.05 ns or more.
            if {$latency + $step > $ceiling || $launched - $step < min($goal, $slack + 0.05)} {
                puts [format "  pass %d %-56s setup %.3f ns, clock %.3f ns, launched %.3f ns: no room" \
                    $pass $name $slack $latency $launched]
                continue
            }
            puts [format "  pass %d %-56s setup %.3f ns, clock %.3f ns, launched %.3f ns: one buffer" \
                $pass $name $slack $latency $launched]
            lappend added $db_name
        }
        if {![llength $added]} {
            break
        }
        apply_register_delays $block $added
        lappend chosen {*}$added
    }
    puts [format "clock %s: %d registers take a clock buffer, %.3f to %.3f ns, ceiling %.3f ns" \
        $clock [llength $chosen] $low $high $ceiling]
    return $chosen
}

proc plan_register_delays {odb spef plan goal} {
    return [plan_in_slow_session $odb $spef $plan {flow/eco_edits.tcl flow/eco_last.tcl} [list \
        "set result \[plan_register_delay \[ord::get_db_block\] core $goal 0.1 0.55\]"]]
}

# A sg13g2_buf_2 between the register's clock pin and its leaf, beside the
# register, as the tree's delay chains are built (0.10 ns a cell at the slow
# corner with one sink). The leaf net is held dont-touch, which forbids the
# reconnection, so the hold is lifted for it.
proc apply_register_delays {block names} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set index 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 79 "Register $name of the clock delay plan is not in the database."
        }
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        while {[$block findNet clk_skew_$index] ne "NULL" || [$block findInst clk_skew_${index}_buf] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master clk_skew_${index}_buf]
        set output [odb::dbNet_create $block clk_skew_$index]
        $output setSigType CLOCK
        $pin disconnect
        $pin connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch $held
        $output setDoNotTouch $held
        incr index
    }
    puts "register clock delays: [llength $names] buffers"
}

# ----------------------------------------------------------------------------
# Hold buffers that the final tree no longer needs
# ----------------------------------------------------------------------------

# Hold repair runs at the clock tree stage on placement estimates and in
# every round, and the second round's balance then moves branches by up to
# 0.5 ns, so the last round meets hold delays that the final tree no longer
# needs: on run Y's lift database, where the tree is as finally routed, 358
# of its 1,412 delay cells (sg13g2_dlygate4sd3_1, 16.3 um2) each had more
# hold slack than their own delay plus 0.05 ns in every scene (303 with
# 0.08 ns), such as the three in front of u_sb_l2's A_DIN[21], whose path
# held 0.35 ns over the SRAM's 0.36 ns hold time at the fast corner. Judged
# one at a time as below, 214 of them came out (3,494.5 um2), and the
# round's hold repair then put in 71 cells where run Y's had put in 70. A delay cell is taken out
# when, in every scene, the worst hold path through its output keeps the
# margin after its own delay is taken off; its loads move onto the net that
# drives it. Cells are judged one at a time on the timing after the removals
# before them, so that the cells of one chain are not all taken out on the
# same slack. The round's hold repair follows, on the nets' estimates without
# wire, which read hold no better than the routes will.
proc remove_spare_hold_delay {block margin} {
    set scenes {func_fast shift_fast func_slow shift_slow}
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]
            && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend candidates [$inst getName]
        }
    }
    set removed 0
    set area 0.0
    foreach name [lsort -dictionary $candidates] {
        set inst [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]
            || [$input isDoNotTouch] || [$output isDoNotTouch]} {
            continue
        }
        # The cheapest test first: the worst hold slack over every scene at
        # its output against its own delay at the fast corner.
        set x [sta::find_pin $name/X]
        set a [sta::find_pin $name/A]
        set slack [get_property $x slack_min]
        set early [expr {min([get_property $x arrival_min_rise], [get_property $x arrival_min_fall])
                         - min([get_property $a arrival_min_rise], [get_property $a arrival_min_fall])}]
        if {![string is double -strict $slack] || $slack - $early < $margin} {
            continue
        }
        set keep 0
        foreach scene $scenes {
            set ends [find_timing_paths -scenes $scene -path_delay min -through $x -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set path_slack [get_property $end slack]
            set at_x ""
            set at_a ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set pin_name [get_full_name $pin]
                if {$pin_name eq "$name/X"} {
                    set at_x [get_property $point arrival]
                } elseif {$pin_name eq "$name/A"} {
                    set at_a [get_property $point arrival]
                }
            }
            if {$at_x eq "" || $at_a eq "" || $path_slack - ($at_x - $at_a) < $margin} {
                set keep 1
                break
            }
        }
        if {$keep} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts [format "hold delay cells taken out: %d of %d, %.1f um2" $removed [llength $candidates] $area]
}
