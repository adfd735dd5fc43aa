# ============================================================================
# check_clock.tcl  Clock insertion delay, skew and trunk rule
# ============================================================================

# Run from the project root:
#   [CHECK_DATABASE=FILE] openroad -exit -no_splash scripts/check_clock.tcl
# Each corner is timed in a session of its own, as at sign-off.

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/6_final.odb"}]
set insertion_limit 3.5
set skew_limit      0.6

# ----------------------------------------------------------------------------
# One session for each corner
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_CLOCK_CORNER)]} {
    set failed 0
    foreach corner {slow typ fast} {
        set ::env(CHECK_CLOCK_CORNER) $corner
        if {[catch {exec openroad -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    read_db $database
    set block [ord::get_db_block]
} else {
    set failed -1
}

# ----------------------------------------------------------------------------
# Timing of one corner
# ----------------------------------------------------------------------------

if {$failed < 0} {
    set corner $::env(CHECK_CLOCK_CORNER)
    dict set corner_libs typ [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    foreach sram $srams {
        dict lappend corner_libs typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
    }
    read_db $database
    foreach file [dict get $corner_libs $corner] {
        read_liberty $file
    }
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Routed databases are extracted, placed ones estimated.
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set spef [file rootname $database].clock_$corner.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }

    set failed 0
    puts [format "%-8s %-6s %8s %8s %8s %8s  %s" corner clock sinks min_ns max_ns skew_ns "earliest and latest sink"]
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        # A macro is listed with all its clock pins when one of them has the
        # clock, so each pin is held to the clocks that reach it. Clock gates
        # are held by their gating checks, not by the skew.
        set pins [dict create]
        foreach pin [all_registers -clock $name -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set clocks [lmap clock_on_pin [get_property $pin clocks] {get_full_name $clock_on_pin}]
            if {$name in $clocks && ![string match sg13g2_*lgcp_* $cell]} {
                dict set pins [get_full_name $pin] $pin
            }
        }

        # A sink behind an inverter takes its active edge from the other
        # source edge, so the earlier of its two arrivals is its latency.
        set latencies {}
        set earliest {}
        set latest {}
        foreach {pin_name pin} $pins {
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            set latency [expr {min($rise, $fall)}]
            if {$earliest eq "" || $latency < [lindex $earliest 1]} {
                set earliest [list $pin_name $latency]
            }
            if {$latest eq "" || $latency > [lindex $latest 1]} {
                set latest [list $pin_name $latency]
            }
            lappend latencies $latency
        }
        if {[llength $latencies] == 0} {
            puts "FAIL: clock $name has no sinks"
            set failed 1
            continue
        }
        set low  [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set skew [expr {$high - $low}]
        puts [format "%-8s %-6s %8d %8.3f %8.3f %8.3f  %s  %s" $corner $name [llength $latencies] $low $high $skew \
            [lindex $earliest 0] [lindex $latest 0]]
        if {$skew >= $skew_limit} {
            puts "FAIL: clock $name skew [format %.3f $skew] ns at $corner, limit $skew_limit"
            set failed 1
        }
        if {$name eq "core" && $corner eq "slow" && $high >= $insertion_limit} {
            puts "FAIL: clock core insertion [format %.3f $high] ns, limit $insertion_limit"
            set failed 1
        }
    }
    exit $failed
}

# ----------------------------------------------------------------------------
# Trunk from the clk pad to the first branch point
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm p2c] getNet]
    }
}

# The trunk runs through single-load buffers until a net branches. Antenna
# diodes are no loads.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set trunk {}
while {[llength [set loads [input_loads $net]]] == 1} {
    lappend trunk $net
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
    }
    set net [[$inst findITerm X] getNet]
}
set branch [$net getName]
puts "trunk nets: [join [lmap trunk_net $trunk {$trunk_net getName}]], first branch on $branch"
if {[llength $trunk] == 0} {
    puts "FAIL: the clk pad's net branches at once"
    set failed 1
}

foreach net $trunk {
    set rule [$net getNonDefaultRule]
    foreach name {Metal5 TopMetal1} {
        set layer [$tech findLayer $name]
        set wide  [expr {2 * [$layer getWidth]}]
        set apart [expr {2 * [$layer getSpacing]}]
        if {$rule eq "NULL" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
            puts "FAIL: trunk net [$net getName] has no non-default rule on $name"
            set failed 1
            continue
        }
        puts [format "trunk rule of %-10s on %-9s width %6.3f um spacing %6.3f um" [$net getName] $name \
            [expr {[$layer_rule getWidth] / 1000.0}] [expr {[$layer_rule getSpacing] / 1000.0}]]
        if {[$layer_rule getWidth] < $wide || [$layer_rule getSpacing] < $apart} {
            puts "FAIL: trunk rule on $name is below twice the minimum width and spacing"
            set failed 1
        }
    }
}

# Wire length by layer, from the routed shapes of a net
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
            set width  [expr {min([$shape getDX], [$shape getDY])}]
            dict incr lengths $layer [expr {round($length)}]
            dict lappend lengths $layer:width $width
        }
    }
    return $lengths
}

set trunk_lengths [dict create]
foreach net $trunk {
    dict for {key value} [wire_lengths $net] {
        if {[string match *:width $key]} {
            dict lappend trunk_lengths $key {*}$value
        } else {
            dict incr trunk_lengths $key $value
        }
    }
}
set total 0
set upper 0
dict for {key value} $trunk_lengths {
    if {[string match *:width $key]} {
        continue
    }
    incr total $value
    if {$key in {Metal5 TopMetal1}} {
        incr upper $value
    }
}

# A placed database has no trunk wires to measure, which fails the check.
if {$total == 0} {
    puts "FAIL: trunk not routed, so its layers and widths cannot be checked"
    set failed 1
} else {
    puts "trunk wire: $total um, $upper um on Metal5 and TopMetal1"
    if {$upper < 0.9 * $total} {
        puts "FAIL: less than 90% of the trunk lies on Metal5 and TopMetal1"
        set failed 1
    }
    foreach name {Metal5 TopMetal1} {
        if {![dict exists $trunk_lengths $name:width]} {
            continue
        }
        set narrowest [tcl::mathfunc::min {*}[dict get $trunk_lengths $name:width]]
        if {$narrowest < 2 * [[$tech findLayer $name] getWidth]} {
            puts "FAIL: a trunk wire on $name is [expr {$narrowest / 1000.0}] um wide"
            set failed 1
        }
    }

    # TopMetal1 carries supplies and the trunk alone.
    foreach net [$block getNets] {
        if {$net in $trunk || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists [wire_lengths $net] TopMetal1]} {
            puts "FAIL: net [$net getName] is routed on TopMetal1"
            set failed 1
        }
    }
}

puts [expr {$failed ? "CHECK CLOCK FAIL" : "CHECK CLOCK PASS"}]
exit $failed
