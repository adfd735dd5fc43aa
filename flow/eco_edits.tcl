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

# ----------------------------------------------------------------------------
# Clock branch balance on the routed tree
# ----------------------------------------------------------------------------

# The clock-tree stage balances the medians of its branches on placement
# parasitics, which put the branches of one routed tree up to 0.27 ns out
# of place against one another: run M's tree spread 1.43 ns in that
# estimate and 0.97 ns over every sink of the core clock once routed,
# against 0.6 ns allowed. Routed, the gate copies of one to three registers
# came up to 0.5 ns ahead of their quadrant, since they have no tree levels
# of their own, and the gate copies far from the east feed buffers came
# last.
#
# A branch is the cell that a group of sinks hangs from: a clock gate copy,
# a quadrant root or an SRAM branch buffer, named by its input pin. Every
# branch whose earliest sink is more than the window ahead of the latest
# sink of the clock gets a buffer behind its cell, one per pass, as long as
# its latest sink stays within 0.05 ns of the latest of the clock with room
# for one step; each buffer added 0.09 ns at the slow corner once routed
# (run P's first round, by hand).

# Branch pin above a sink, as an instance and pin name, or an empty list
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set name   [$driver getName]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return [list $driver CLK]
        }
        if {[string match clk_quad_*_buf $name] || [string match clk_sram_*_buf $name]} {
            return [list $driver A]
        }
        if {![string match sg13g2_buf_* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Sinks of a clock, as check_clock.tcl counts them: register and SRAM clock
# pins that the clock reaches, clock gates left out
proc clock_sink_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set clocks [lmap on_pin [get_property $pin clocks] {get_full_name $on_pin}]
        if {$clock in $clocks && ![string match sg13g2_*lgcp_* $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sink_latency {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Earliest and latest sink of each branch, and the clock's range
proc branch_ranges {branches} {
    set ranges [dict create]
    set all {}
    dict for {key pins} $branches {
        set latencies [lmap pin $pins {sink_latency $pin}]
        dict set ranges $key [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
        lappend all {*}$latencies
    }
    return [list $ranges [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# One buffer behind a branch cell, which takes over the cell's loads.
# The buffer goes on the cell's output, so that the net into the cell, a
# long branch of the H-tree or of a gate feed, keeps its route: on run P's
# first round, the H-tree's nets that the balance had touched were routed
# again, and the east branches then came 0.2 ns earlier than planned. The
# tree's nets are held dont-touch, which forbids the reconnection, so the
# hold is lifted for it.
proc insert_clock_delay {block key index} {
    lassign $key inst_name
    set inst [$block findInst $inst_name]
    # The buffer drives what the cell drove: a gate copy's tree root, a
    # region root's first level or an SRAM pin. A sg13g2_buf_2 behind the
    # region root of e1 drove its 0.25 pF with a 0.79 ns edge. So a buffer
    # cell is repeated as it is, and a gate copy gets a sg13g2_buf_8.
    set gate [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
    set output_pin [expr {$gate ? "GCLK" : "X"}]
    set master [expr {$gate ? [[ord::get_db] findMaster sg13g2_buf_8] : [$inst getMaster]}]
    set net [[$inst findITerm $output_pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    # Names already taken, as by an earlier balance, are skipped.
    while {[$block findNet clk_balance_$index] ne "NULL" || [$block findInst clk_balance_${index}_buf] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $master clk_balance_${index}_buf]
    set output [odb::dbNet_create $block clk_balance_$index]
    $output setSigType CLOCK
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch $held
    $output setDoNotTouch $held
}

# Cells of the clock network, the balance's buffers left out, are held FIRM
# while detailed placement legalizes the round's new cells, so that no net
# of the tree moves. Returns the cells that were PLACED, to be set back.
proc hold_clock_cells {block} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![string match clk_balance_* [$inst getName]]
                && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    return $held
}

# Run in a session that times the slow corner of the functional mode alone,
# as check_clock.tcl does, since with both modes loaded a pin's clocks and
# arrivals are those of either mode. Returns the branches and the count of
# buffers that each takes.
proc balance_clock_branches {block clock window step} {
    set branches [dict create]
    set unbranched 0
    foreach pin [clock_sink_pins $clock] {
        set branch [clock_branch [sta::sta_to_db_pin $pin]]
        # Sinks on no branch, such as the sample clock's registers below its
        # mux, count towards the clock's range but take no delay.
        if {![llength $branch]} {
            incr unbranched
            dict lappend branches {{} {}} $pin
            continue
        }
        lassign $branch inst pin_name
        dict lappend branches [list [$inst getName] $pin_name] $pin
    }
    if {[dict size $branches] - ($unbranched > 0) == 0} {
        utl::error FLW 70 "Clock $clock has no branch to balance."
    }
    lassign [branch_ranges $branches] ranges low high
    puts [format "clock %s: %d branches, %d sinks on no branch, %.3f to %.3f ns (%.3f ns) before balance" \
        $clock [dict size $branches] $unbranched $low $high [expr {$high - $low}]]

    # A branch may end up to 0.05 ns after the clock's latest sink, so that
    # a branch whose own sinks spread wide can still be lifted: with no such
    # room, a window of 0.3 ns planned 0.417 ns on run P's first round.
    set floor [expr {$high - $window}]
    set ceiling [expr {$high + 0.05}]
    # An SRAM's branch buffer can hang below a region root or a gate copy
    # that is a branch too. A branch is left for the next pass while its
    # parent takes a buffer in this one, since each pass judges on the
    # timing before it: on run P's first round the SRAM u_acc0 took two
    # buffers in the pass in which its region root took one, and came
    # 0.13 ns after the clock's latest planned sink.
    set parents [dict create]
    dict for {key range} $ranges {
        if {[lindex $key 0] ne ""} {
            lassign $key inst_name pin_name
            set parent [clock_branch [[$block findInst $inst_name] findITerm $pin_name]]
            if {[llength $parent]} {
                dict set parents $key [list [[lindex $parent 0] getName] [lindex $parent 1]]
            }
        }
    }
    set added [dict create]
    set index 0
    for {set round 0} {$round < 10} {incr round} {
        set chosen {}
        dict for {key range} $ranges {
            lassign $range early late
            if {[lindex $key 0] eq "" || $early >= $floor - 0.03 || $late + $step > $ceiling} {
                continue
            }
            lappend chosen $key
        }
        set inserted 0
        foreach key $chosen {
            if {[dict exists $parents $key] && [dict get $parents $key] in $chosen} {
                continue
            }
            insert_clock_delay $block $key $index
            dict incr added $key
            incr index
            incr inserted
        }
        if {!$inserted} {
            break
        }
        lassign [branch_ranges $branches] ranges
    }
    dict for {key count} $added {
        lassign [dict get $ranges $key] early late
        puts [format "  %-64s %d buffers, %.3f to %.3f ns" [join $key /] $count $early $late]
    }
    lassign [branch_ranges $branches] ranges low
    puts [format "clock %s: %d buffers on %d branches, %.3f to %.3f ns (%.3f ns) after balance" \
        $clock $index [dict size $added] $low $high [expr {$high - $low}]]

    # A branch that captures a path under the setup goal takes more delay
    # while its latest sink stays within the clock's latest and every path
    # that its sinks launch keeps the goal. In run M's ECO the divider's
    # result bits ended 0.16 ns short, behind one gate copy, while the paths
    # that they launch had 0.9 ns to spare.
    set owner [dict create]
    dict for {key pins} $branches {
        foreach pin $pins {
            dict set owner [get_full_name [get_cells -of_objects $pin]] $key
        }
    }
    set skewed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set short [dict create]
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $::setup_goal -sort_by_slack] {
            set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
            if {[dict exists $owner $cell]} {
                set key [dict get $owner $cell]
                if {![dict exists $short $key]} {
                    dict set short $key [get_property $end slack]
                }
            }
        }
        set inserted 0
        dict for {key slack} $short {
            lassign [dict get $ranges $key] early late
            if {[lindex $key 0] eq "" || $late + $step > $ceiling} {
                continue
            }
            set launched 1e30
            foreach pin [dict get $branches $key] {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                    set slack_out [get_property $output slack_max]
                    if {[string is double -strict $slack_out]} {
                        set launched [expr {min($launched, $slack_out)}]
                    }
                }
            }
            if {$launched - $step < $::setup_goal} {
                continue
            }
            insert_clock_delay $block $key $index
            dict incr added $key
            dict incr skewed $key
            incr index
            incr inserted
            puts [format "  %-64s setup %.3f ns, launched paths %.3f ns: one more buffer" [join $key /] $slack $launched]
        }
        if {!$inserted} {
            break
        }
        lassign [branch_ranges $branches] ranges
    }
    lassign [branch_ranges $branches] ranges low high
    set total 0
    dict for {key count} $skewed {
        incr total $count
    }
    puts [format "clock %s: %d buffers for setup on %d branches, %.3f to %.3f ns (%.3f ns)" \
        $clock $total [dict size $skewed] $low $high [expr {$high - $low}]]
    report_worst_slack -max
    return $added
}

# The balance is found in a session of its own on the extracted routes and
# applied here with the same buffers.
proc plan_clock_balance {odb spef plan} {
    return [plan_in_slow_session $odb $spef $plan {flow/eco_edits.tcl} [list \
        "set ::setup_goal $::setup_goal" \
        "set result \[balance_clock_branches \[ord::get_db_block\] core $::clock_window 0.1\]" \
        "set result \[dict merge \$result \[balance_clock_branches \[ord::get_db_block\] sample $::clock_window 0.1\]\]"]]
}

# A plan made in an OpenROAD session of its own, which times the slow corner
# of the functional mode alone on a database's extracted routes, as
# check_clock.tcl does. The lines given, run after the scripts given, leave
# the plan in the variable result, which is written to the plan file and
# returned.
proc plan_in_slow_session {odb spef plan sources lines} {
    set script [file rootname $plan].tcl
    set handle [open $script w]
    puts $handle "source flow/settings.tcl"
    foreach file $sources {
        puts $handle "source $file"
    }
    puts $handle "read_db $odb"
    puts $handle "foreach file \[dict get \$::corner_libs slow\] { read_liberty \$file }"
    puts $handle "set ::clock_tree_built 1"
    puts $handle "read_constraints constraints/func.sdc"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "read_spef $spef"
    foreach line $lines {
        puts $handle $line
    }
    puts $handle "set handle \[open $plan w\]"
    puts $handle "puts \$handle \$result"
    puts $handle "close \$handle"
    close $handle
    exec openroad -exit -no_splash -threads 4 $script >@ stdout 2>@ stderr
    set handle [open $plan]
    set result [read $handle]
    close $handle
    return $result
}

proc apply_clock_balance {block added} {
    set index 0
    dict for {key count} $added {
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_clock_delay $block $key $index
            incr index
        }
    }
    puts "clock balance: $index buffers on [dict size $added] branches"
}
