# ============================================================================
# check_floorplan.tcl  Placed database against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_5_detail_place.odb"}]
read_db $database

set block    [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Core and utilization
# ----------------------------------------------------------------------------

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
verdict "core square" [expr {abs($core_width - $core_height) < 0.01 * $core_width}] \
    [format "%.1f x %.1f um" $core_width $core_height]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![regexp {fill|decap} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The clock tree and hold repair still add cells after placement, so the
# placed figure may not reach the final target, nor lie far below it.
verdict "utilization" \
    [expr {$utilization <= $utilization_target && $utilization >= $utilization_target - 10.0}] \
    [format "%.1f %% placed, final target %.1f %%" $utilization $utilization_target]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set planned {}
foreach {edge row} $macro_rows {
    foreach wrapper [dict get $row macros] {
        dict set planned $wrapper [dict get $row orient]
    }
}
foreach shelf $macro_shelves {
    foreach wrapper [dict get $shelf macros] {
        dict set planned $wrapper [dict get $shelf orient]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {(?:^|[./])([A-Za-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
            dict set macros $wrapper $inst
        } else {
            verdict "macro name" 0 "[$inst getName] is no wrapper's u_macro"
        }
    }
}
verdict "macro count" [expr {[dict size $macros] == [dict size $planned]}] \
    "[dict size $macros] found, [dict size $planned] planned"

set boxes {}
dict for {wrapper inst} $macros {
    dict set boxes $wrapper [box_of $inst]
}

dict for {wrapper orient} $planned {
    if {![dict exists $macros $wrapper]} {
        verdict "macro $wrapper" 0 "missing"
        continue
    }
    set inst [dict get $macros $wrapper]
    set box  [dict get $boxes $wrapper]
    lassign $box x0 y0 x1 y1

    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    set actual [$inst getOrient]
    verdict "$wrapper place" [expr {$placed && $inside && $actual eq $orient}] \
        "[$inst getPlacementStatus] $actual at ([format %.2f $x0], [format %.2f $y0]), planned $orient"

    # Every signal pin must sit on one edge, which faces the core's interior.
    set south 0
    set north 0
    set other 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [box_of $iterm] px0 py0 px1 py1
        if {$py0 - $y0 < 1.0} {
            incr south
        } elseif {$y1 - $py1 < 1.0} {
            incr north
        } else {
            incr other
        }
    }
    set facing [expr {$south && !$north && !$other ? "south" : ($north && !$south && !$other ? "north" : "mixed")}]
    set wanted [expr {$orient eq "MX" ? "north" : "south"}]
    verdict "$wrapper pins" [expr {$facing eq $wanted}] "pin edge faces $facing"

    # The channel in front of the pin edge, as wide as the macro
    if {$facing eq "north"} {
        set channel [list $x0 $y1 $x1 [expr {$y1 + $channel_depth}]]
    } else {
        set channel [list $x0 [expr {$y0 - $channel_depth}] $x1 $y0]
    }
    lassign $channel cx0 cy0 cx1 cy1
    set clear [expr {$cy0 >= $core_y0 && $cy1 <= $core_y1}]
    set intruders {}
    dict for {other_wrapper other_box} $boxes {
        if {$other_wrapper ne $wrapper && [overlaps $channel $other_box]} {
            lappend intruders $other_wrapper
        }
    }
    verdict "$wrapper channel" [expr {$clear && ![llength $intruders]}] \
        [expr {[llength $intruders] ? "blocked by $intruders" : ($clear ? "$channel_depth um clear" : "leaves the core")}]
}

set overlapping {}
foreach a [dict keys $boxes] {
    foreach b [dict keys $boxes] {
        if {[string compare $a $b] < 0 && [overlaps [dict get $boxes $a] [dict get $boxes $b]]} {
            lappend overlapping "$a/$b"
        }
    }
}
verdict "macro overlap" [expr {![llength $overlapping]}] [join $overlapping]

# ----------------------------------------------------------------------------
# Pad ring and pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [list \
        west  $x \
        east  [expr {$::die_x1 - $x}] \
        south $y \
        north [expr {$::die_y1 - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return [list $nearest [expr {$nearest in {west east} ? $y : $x}]]
}

set found_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isPad] || ![string match sg13g2_IOPad* $master]} {
        continue
    }
    lassign [edge_of [box_of $inst]] edge position
    set entry $master
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set entry [$bterm getName]
            }
        }
    }
    dict lappend found_pads $edge [list $position $entry]
}

foreach {edge entries} $pad_order {
    set wanted [lmap entry $entries {
        expr {[dict exists $supply_pad_masters $entry] ? [dict get $supply_pad_masters $entry] : $entry}
    }]
    if {![dict exists $found_pads $edge]} {
        dict set found_pads $edge {}
    }
    set actual [lmap pad [lsort -real -index 0 [dict get $found_pads $edge]] {lindex $pad 1}]
    verdict "pads $edge" [expr {$actual eq $wanted}] "[llength $actual] pads in plan order"

    # Some supply pads break the kit's rules where they abut another pad.
    set positions [lsort -real [lmap pad [dict get $found_pads $edge] {lindex $pad 0}]]
    set narrowest inf
    foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
        set narrowest [expr {min($narrowest, $right - $left - $pad_width)}]
    }
    verdict "pad gaps $edge" [expr {$narrowest >= 1.0}] [format "narrowest gap %.1f um" $narrowest]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {edge entries} $pad_order {
        if {$name in $entries} {
            set wanted $edge
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [edge_of [box_of [lindex $pins 0]]] edge
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge"
    }
}
verdict "pin sides" [expr {![llength $misplaced]}] [join [lrange $misplaced 0 4] ", "]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}
lassign $signal_layers signal_bottom signal_top
lassign $clock_layers clock_bottom clock_top
verdict "signal layers" \
    [expr {[layer_number $signal_bottom] >= [layer_number Metal1] && [layer_number $signal_top] <= [layer_number Metal5]}] \
    "$signal_bottom to $signal_top"
verdict "clock layers" [expr {[layer_number $clock_top] <= [layer_number TopMetal1]}] \
    "$clock_bottom to $clock_top"

# Signal nets end on Metal5, and only clock nets may climb to TopMetal1.
set high_wires {}
foreach net [$block getNets] {
    set type [$net getSigType]
    set wire [$net getWire]
    if {$wire eq "NULL" || $type ni {SIGNAL CLOCK}} {
        continue
    }
    set ceiling [layer_number [expr {$type eq "CLOCK" ? "TopMetal1" : "Metal5"}]]
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $ceiling} {
            lappend high_wires [$net getName]
            break
        }
    }
}
verdict "routed layers" [expr {![llength $high_wires]}] "[llength $high_wires] nets above their top layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc pad_core_net {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            foreach pin {p2c c2p} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    return [[$inst findITerm $pin] getNet]
                }
            }
        }
    }
    return NULL
}

# Repair may buffer a link, so the walk passes through buffers and
# inverters to the next scan input or the scan output's net.
proc follow_link {net end_net} {
    set nets [list $net]
    for {set step 0} {$step < 8 && [llength $nets]} {incr step} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list $inst [[$inst findITerm Q] getNet]]
                }
                set passes [expr {[regexp {_(buf|inv)_} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}]
                if {[$iterm isInputSignal] && $passes} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            if {[$output getNet] eq $end_net} {
                                return [list "" $end_net]
                            }
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return NULL
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_registers
    }
}

set lengths {}
set on_chains 0
foreach ports $scan_chains {
    lassign $ports scan_in scan_out
    set net [pad_core_net $scan_in]
    set end_net [pad_core_net $scan_out]
    set length 0
    set last ""
    while {$net ne "NULL" && $net ne $end_net && $length <= $scan_registers} {
        set next [follow_link $net $end_net]
        if {$next eq "NULL"} {
            break
        }
        lassign $next inst net
        if {$inst ne ""} {
            set last $inst
            incr length
        }
    }
    set ends_on_pad [expr {$net ne "NULL" && $net eq $end_net}]
    set bad_end [expr {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]}]
    verdict "chain $scan_in" [expr {$ends_on_pad && !$bad_end && $length > 0}] \
        "$length registers to $scan_out[expr {$bad_end ? ", ends on a synchronizer's first stage" : ""}]"
    lappend lengths $length
    incr on_chains $length
}
verdict "chain balance" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "lengths [join $lengths {, }]"
verdict "chain coverage" [expr {$on_chains == $scan_registers}] "$on_chains of $scan_registers scan registers"

set tap_on_chain {}
foreach inst [$block getInsts] {
    if {[string match u_core.u_tap.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        lappend tap_on_chain [$inst getName]
    }
}
verdict "TAP off chains" [expr {![llength $tap_on_chain]}] "[llength $tap_on_chain] TAP registers are scan cells"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    utl::error FLW 50 "$failures floorplan checks failed on $database."
}
puts "All floorplan checks passed on $database."
