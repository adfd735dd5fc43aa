# ============================================================================
# check_clock.tcl  Clock insertion, skew, trunk width and spacing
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

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

set trunk_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach net $trunk {
    set rule [$net getNonDefaultRule]
    foreach name $trunk_layers {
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

# ----------------------------------------------------------------------------
# Trunk metal
# ----------------------------------------------------------------------------

set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}
proc point {x y} {
    return "([um $x], [um $y])"
}

# Metal pads of a via by routing layer, cached by via name
proc via_pads {via x y} {
    set name [$via getName]
    if {![info exists ::via_pads($name)]} {
        set ::via_pads($name) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend ::via_pads($name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lmap pad $::via_pads($name) {
        lassign $pad layer x0 y0 x1 y1
        list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }]
}

proc wire_via {shape} {
    set via [$shape getTechVia]
    return [expr {$via eq "NULL" ? [$shape getVia] : $via}]
}

# Patches that the router adds for minimum area, as {layer x0 y0 x1 y1}
# The decoder hands a patch's corners only to C++ references, so they are
# read from the wire's raw data, where a patch is opcode 14 with its four
# offsets from the last point. The decoder gives that point and the layer.
proc wire_patches {wire} {
    set offsets {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} {
            lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
        }
    }
    if {![llength $offsets]} {
        return {}
    }
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [lindex $offsets [llength $patches]] x0 y0 x1 y1
            lappend patches [list [[$decoder getLayer] getName] \
                [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    if {[llength $patches] != [llength $offsets]} {
        error "[[$wire getNet] getName]: [llength $offsets] patches in the raw data, [llength $patches] decoded"
    }
    return $patches
}

# Every wire segment of the trunk is measured for width across its
# direction and for length between its end points, and every trunk shape for
# spacing below. Vias and patches are not held to the width: a via's pads
# are sized by its definition and a patch by the layer's minimum area, and
# both lie on the wires that they join or on a pin.
set trunk_metal {}
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set start [$path cget -point]
        set x0 [$start getX]
        set y0 [$start getY]
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set end [$piece cget -point]
            set x1 [$end getX]
            set y1 [$end getY]
            if {[$shape isVia]} {
                foreach pad [via_pads [wire_via $shape] $x1 $y1] {
                    lappend trunk_metal [list via $net {*}$pad]
                }
            } else {
                set dx [$shape getDX]
                set dy [$shape getDY]
                set width [expr {$y0 == $y1 && $x0 != $x1 ? $dy : ($x0 == $x1 && $y0 != $y1 ? $dx : min($dx, $dy))}]
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                lappend trunk_metal [list wire $net [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $width $length $x0 $y0 $x1 $y1]
            }
            set x0 $x1
            set y0 $y1
        }
    }
    foreach patch [wire_patches $wire] {
        lappend trunk_metal [list patch $net {*}$patch]
    }
}

# Pin of a trunk net under a shape, in plan view
proc pin_under {net x0 y0 x1 y1} {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
            return [$iterm getName]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Trunk length and width by layer
# ----------------------------------------------------------------------------

# Narrow segments of a net that touch in plan view form a chain. A chain
# that reaches a pin of its net and is no longer than a cell row in all is
# that pin's access stub, which the router tapers to the default width. Its
# segments are listed as such and fail all the same.
set stub_length [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_lengths [dict create]
set narrow {}
set index 0
foreach metal $trunk_metal {
    lassign $metal kind net name x0 y0 x1 y1 width length
    if {$kind eq "wire"} {
        dict incr trunk_lengths $name $length
        if {$width < 2 * [[$tech findLayer $name] getWidth]} {
            lappend narrow $index
        }
    }
    incr index
}

set count [llength $narrow]
set chain {}
for {set i 0} {$i < $count} {incr i} {
    lappend chain $i
}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $trunk_metal [lindex $narrow $i]] kind net name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $trunk_metal [lindex $narrow $j]] kind other name a b c d
        set from [lindex $chain $j]
        set to [lindex $chain $i]
        if {$net eq $other && $x0 <= $c && $a <= $x1 && $y0 <= $d && $b <= $y1 && $from != $to} {
            set chain [lmap link $chain {expr {$link == $from ? $to : $link}}]
        }
    }
}
set stubs [dict create]
foreach link [lsort -unique $chain] {
    set pin ""
    set length 0
    set members [lmap i [lsearch -all -exact $chain $link] {lindex $narrow $i}]
    foreach index $members {
        lassign [lindex $trunk_metal $index] kind net name x0 y0 x1 y1 width segment
        incr length $segment
        if {$pin eq ""} {
            set pin [pin_under $net $x0 $y0 $x1 $y1]
        }
    }
    if {$pin ne "" && $length <= $stub_length} {
        foreach index $members {
            dict set stubs $index $pin
        }
    }
}

foreach index $narrow {
    lassign [lindex $trunk_metal $index] kind net name x0 y0 x1 y1 width length from_x from_y to_x to_y
    set wide [expr {2 * [[$tech findLayer $name] getWidth]}]
    if {[dict exists $stubs $index]} {
        set pin [dict get $stubs $index]
        puts "FAIL: pin access stub of [$net getName] at $pin on $name from [point $from_x $from_y] to [point $to_x $to_y],\
              [um $length] um long, [um $width] um wide against [um $wide] um"
    } else {
        puts "FAIL: narrow trunk wire of [$net getName] on $name from [point $from_x $from_y] to [point $to_x $to_y],\
              [um $length] um long, [um $width] um wide against [um $wide] um"
    }
}

set total 0
set upper 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set length [expr {[dict exists $trunk_lengths $name] ? [dict get $trunk_lengths $name] : 0}]
    puts [format "trunk length on %-9s %9.3f um" $name [expr {$length / $micron}]]
    incr total $length
    if {$name in {Metal5 TopMetal1}} {
        incr upper $length
    }
}
puts [format "trunk length in total    %9.3f um, %.3f um on Metal5 and TopMetal1" [expr {$total / $micron}] [expr {$upper / $micron}]]

# A placed database has no trunk wires to measure, which fails the check.
if {$total == 0} {
    puts "FAIL: trunk not routed, so its layers, widths and spacings cannot be checked"
    set failed 1
} else {
    if {$upper < 0.9 * $total} {
        puts "FAIL: less than 90% of the trunk lies on Metal5 and TopMetal1"
        set failed 1
    }
    puts "trunk wire segments narrower than twice the minimum width: [llength $narrow]"
    if {[llength $narrow]} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Trunk spacing
# ----------------------------------------------------------------------------

# Each trunk shape is held to twice its layer's minimum spacing from the
# metal of every other net on that layer: signal wires, vias and patches,
# supply wires and vias, pins of instances and of the block, and the
# obstructions of instances. The distance is taken corner to corner where
# the shapes do not face each other. Shapes are found through bins of
# bin_size, each listing the trunk shapes whose clearance reaches into it.
set bin_size [expr {round(10 * $micron)}]
set clearance_box {0 0 -1 -1}
set index 0
foreach metal $trunk_metal {
    lassign $metal kind net name x0 y0 x1 y1
    set clearance($name) [expr {2 * [[$tech findLayer $name] getSpacing]}]
    set box [list [expr {$x0 - $clearance($name)}] [expr {$y0 - $clearance($name)}] \
                  [expr {$x1 + $clearance($name)}] [expr {$y1 + $clearance($name)}]]
    lassign $box a b c d
    for {set i [expr {$a / $bin_size}]} {$i <= $c / $bin_size} {incr i} {
        for {set j [expr {$b / $bin_size}]} {$j <= $d / $bin_size} {incr j} {
            lappend bins($name,$i,$j) $index
            set bins($i,$j) 1
        }
    }
    if {$index == 0} {
        set clearance_box $box
    } else {
        lassign $clearance_box e f g h
        set clearance_box [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
    incr index
}

# Whether a box, grown by margin, reaches the clearance of any trunk shape
proc near_trunk {x0 y0 x1 y1 {margin 0}} {
    lassign $::clearance_box a b c d
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x1 < $a || $x0 > $c || $y1 < $b || $y0 > $d} {
        return 0
    }
    for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
        for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
            if {[info exists ::bins($i,$j)]} {
                return 1
            }
        }
    }
    return 0
}

# A shape of another owner against the trunk shapes on its layer. For each
# trunk shape the closest shape of each owner is kept.
proc crowding {net name x0 y0 x1 y1 owner} {
    if {![info exists ::clearance($name)]} {
        return
    }
    set seen {}
    for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
        for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
            if {![info exists ::bins($name,$i,$j)]} {
                continue
            }
            foreach index $::bins($name,$i,$j) {
                if {$index in $seen} {
                    continue
                }
                lappend seen $index
                lassign [lindex $::trunk_metal $index] kind trunk_net layer a b c d
                if {$trunk_net eq $net} {
                    continue
                }
                set gap [expr {hypot(max(0, $a - $x1, $x0 - $c), max(0, $b - $y1, $y0 - $d))}]
                if {$gap >= $::clearance($name)} {
                    continue
                }
                set key [list $index $owner]
                if {![dict exists $::crowded $key] || $gap < [lindex [dict get $::crowded $key] 0]} {
                    dict set ::crowded $key [list $gap $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}

set crowded [dict create]
set started [clock milliseconds]

# Signal wires, vias and patches
# A patch reaches at most a few microns from the point it is drawn at, so
# the patches of a net are read when one of its shapes comes within 5 um.
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set patch_margin [expr {round(5 * $micron)}]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set owner "net [$net getName]"
    set patched 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {![near_trunk $x0 $y0 $x1 $y1 $patch_margin]} {
                continue
            }
            set patched 1
            if {![near_trunk $x0 $y0 $x1 $y1]} {
                continue
            }
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                foreach pad [via_pads [wire_via $shape] $x $y] {
                    crowding $net {*}$pad "$owner via"
                }
            } else {
                crowding $net [[$shape getTechLayer] getName] $x0 $y0 $x1 $y1 "$owner wire"
            }
        }
    }
    if {$patched} {
        foreach patch [wire_patches $wire] {
            crowding $net {*}$patch "$owner patch"
        }
    }
}

# Supply wires and vias
foreach net [$block getNets] {
    set owner "net [$net getName]"
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {![near_trunk $x0 $y0 $x1 $y1]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach pad [via_pads $via $x $y] {
                    crowding $net {*}$pad "$owner special via"
                }
            } elseif {[$box getTechLayer] ne "NULL"} {
                crowding $net [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 "$owner special wire"
            }
        }
    }
}

# Pins and obstructions of instances
# The transform's own apply is not reachable from Tcl with a box, so an
# obstruction is placed here from the instance's origin and orientation.
proc placed_box {inst x0 y0 x1 y1} {
    lassign [$inst getOrigin] x y
    switch [$inst getOrient] {
        R0    {set corners [list $x0 $y0 $x1 $y1]}
        R90   {set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1]}
        R180  {set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]]}
        R270  {set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]]}
        MY    {set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1]}
        MYR90 {set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]]}
        MX    {set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]]}
        MXR90 {set corners [list $y0 $x0 $y1 $x1]}
    }
    lassign $corners a b c d
    return [list [expr {$x + min($a, $c)}] [expr {$y + min($b, $d)}] [expr {$x + max($a, $c)}] [expr {$y + max($b, $d)}]]
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![near_trunk [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] eq "ROUTING"} {
                crowding $net [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "pin [$iterm getName]"
            }
        }
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            crowding NULL [$layer getName] {*}[placed_box $inst [$obstruction xMin] [$obstruction yMin] \
                [$obstruction xMax] [$obstruction yMax]] "obstruction of [$inst getName]"
        }
    }
}

# Pins of the block
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                crowding [$bterm getNet] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    "block pin [$bterm getName]"
            }
        }
    }
}

dict for {key value} $crowded {
    lassign $key index owner
    lassign $value gap x0 y0 x1 y1
    lassign [lindex $trunk_metal $index] kind net name a b c d
    set place ""
    if {[set pin [pin_under $net $a $b $c $d]] ne ""} {
        set place " on pin $pin"
    } elseif {[dict exists $stubs $index]} {
        set place " on the access stub of [dict get $stubs $index]"
    }
    puts "FAIL: trunk $kind of [$net getName] on $name at [point $a $b] to [point $c $d]$place\
          is [um [expr {round($gap)}]] um from $owner at [point $x0 $y0] to [point $x1 $y1], against [um $clearance($name)] um"
}
puts [format "trunk shapes closer than twice the minimum spacing to other metal: %d, measured in %.1f s" \
    [dict size $crowded] [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[dict size $crowded]} {
    set failed 1
}

# ----------------------------------------------------------------------------
# TopMetal1 use
# ----------------------------------------------------------------------------

# Whether a net has a wire, not a via, on a layer
proc wired_on {net layer} {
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
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                return 1
            }
        }
    }
    return 0
}

# TopMetal1 carries supplies and the trunk alone.
if {$total > 0} {
    foreach net [$block getNets] {
        if {$net in $trunk || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[wired_on $net TopMetal1]} {
            puts "FAIL: net [$net getName] is routed on TopMetal1"
            set failed 1
        }
    }
}

puts [expr {$failed ? "CHECK CLOCK FAIL" : "CHECK CLOCK PASS"}]
exit $failed
