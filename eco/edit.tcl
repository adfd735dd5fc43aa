# ============================================================================
# edit.tcl  Functional change on the release's final database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl
set ::clock_tree_built 1

set start  $::env(ECO_START)
set edit_database $build_dir/5_eco_edit.odb
source $build_dir/eco_cones.tcl

# ----------------------------------------------------------------------------
# Start database and its parasitics
# ----------------------------------------------------------------------------

extract_routes $start $build_dir/eco_start.spef
read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
check_trunk_parasitics $block $build_dir/eco_start.spef
load_scenes $build_dir/eco_start.spef

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set range [join $signal_layers -]
set_routing_layers -signal $range -clock $range
global_route -start_incremental

# Each net's pins and their places, so that the nets whose pins change lose
# their wires before the route
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set held_flags [dict create]
foreach net [$block getNets] {
    dict set held_flags net:[$net getName] [$net isDoNotTouch]
}
foreach inst [$block getInsts] {
    dict set held_flags inst:[$inst getName] [$inst isDoNotTouch]
}

# The database refuses connections to a dont-touch net, and the release
# holds its clock and pad nets so, so the flags are lifted during the edit
# and set back before the database is written.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set before [net_signatures $block]
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# New registers and cones
# ----------------------------------------------------------------------------

# Registers take the scan twin of the synthesized cell, as the flow's scan
# replacement gave the others.
proc scan_master {type} {
    set name [string map {sg13g2_df sg13g2_sdf} $type]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 81 "No scan cell for $type."
    }
    return $master
}

# The database escapes the brackets of the synthesized names.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 82 "$name is not in the start database."
    }
    return $inst
}

set new_nets {}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 83 "[$inst getName] has no pin $pin."
    }
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[llength $::new_nets]_[string map {. _ [ _ ] _ $ _ \\ {}} [$inst getName]]_$pin]
        lappend ::new_nets $net
        $iterm connect $net
    }
    return [$iterm getNet]
}

set cone_nets [dict create]
set added {}
set ties 0
proc resolve {reference} {
    lassign $reference kind first second
    switch -- $kind {
        net {
            if {![dict exists $::cone_nets $first]} {
                set net [odb::dbNet_create $::block eco_net_$first]
                lappend ::new_nets $net
                dict set ::cone_nets $first $net
            }
            return [dict get $::cone_nets $first]
        }
        leaf {
            return [pin_net [find_cell $first] $second]
        }
        const {
            set master [[ord::get_db] findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create $::block $master eco_tie_[incr ::ties]]
            lappend ::added $tie
            set net [odb::dbNet_create $::block eco_tie_net_$::ties]
            lappend ::new_nets $net
            [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    utl::error FLW 84 "Unknown reference $reference."
}

set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name type pins
    set inst [odb::dbInst_create $block [scan_master $type] [database_name $name]]
    lappend added $inst
    lappend new_registers $inst
}

set cone_count 0
foreach entry $eco_cone_cells {
    lassign $entry name type pins
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
        utl::error FLW 85 "No cell $type for $name."
    }
    set inst [odb::dbInst_create $block $master eco_cone_[incr cone_count]]
    lappend added $inst
    foreach pin $pins {
        lassign $pin pin_name reference
        [$inst findITerm $pin_name] connect [resolve $reference]
    }
}

# Data pins of the new registers; clock, reset and scan pins come below.
foreach entry $eco_new_registers register $new_registers {
    foreach pin [lindex $entry 2] {
        lassign $pin pin_name reference
        if {[lindex $reference 0] in {net leaf const}} {
            [$register findITerm $pin_name] connect [resolve $reference]
        }
    }
}

# Changed pins of start registers, and the nets that they leave
set left_nets {}
foreach entry $eco_changed_pins {
    lassign $entry name pin reference
    set iterm [[find_cell $name] findITerm $pin]
    lappend left_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $reference]
}
puts "new registers: [llength $new_registers], cone cells: $cone_count, ties: $ties, changed pins: [llength $eco_changed_pins]"

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

# Antenna diodes are no load, and go with the net that they guard.
proc is_diode {inst} {
    string match sg13g2_antennanp [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"
          && ![$master isFiller] && ![is_diode $inst]}
}

set removed {}
while {[llength $left_nets]} {
    set net [lindex $left_nets 0]
    set left_nets [lrange $left_nets 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    if {$loads || $driver eq "" || ![is_logic $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend left_nets [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "cells left without loads and removed: [llength $removed]"

# The diode step names a new diode ANTENNA_<diodes + 1>. The removed diodes
# leave gaps in the numbering, so that name is taken and the step stopped
# with a segmentation fault in RepairAntennas::setDiodeLoc (first ECO run).
# The highest-numbered diodes therefore take the freed names. Sign-off's
# frozen placement does not count diodes.
set gaps [lsort -integer [lmap name $removed {expr {[regexp {^ANTENNA_(\d+)$} $name -> number] ? $number : [continue]}}]]
set numbers [lsort -integer -decreasing [lmap inst [$block getInsts] {
    expr {[is_diode $inst] && [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number] ? $number : [continue]}
}]]
foreach gap $gaps highest $numbers {
    if {$gap eq "" || $highest eq "" || $highest < $gap} {
        break
    }
    [$block findInst ANTENNA_$highest] rename ANTENNA_$gap
    puts "diode ANTENNA_$highest renamed ANTENNA_$gap"
}
foreach name $removed {
    puts "  removed $name"
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

proc iterm_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each new cell starts at the mean of its placed neighbours' pins. The cones
# reach placed cells only through their leaves and loads, so the means are
# taken again until the new cells settle between them.
proc settle {cells} {
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    set point [iterm_point $other]
                    if {[llength $point]} {
                        lappend xs [lindex $point 0]
                        lappend ys [lindex $point 1]
                    }
                }
            }
            if {[llength $xs]} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            utl::error FLW 86 "[$inst getName] has no placed neighbour."
        }
    }
}
settle $added

proc centre {cells} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]
}

# ----------------------------------------------------------------------------
# Clock leaf of the new registers
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A leaf is a clock buffer that drives register clock pins. It is an
# ungated leaf of the core clock when buffers alone stand between it and the
# clk pad.
proc pad_core_net {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            set pin [expr {[$inst findITerm p2c] ne "NULL" ? "p2c" : "c2p"}]
            return [[$inst findITerm $pin] getNet]
        }
    }
    utl::error FLW 89 "No pad on $port."
}
set clock_pad [net_driver [pad_core_net clk]]

proc is_ungated_core_leaf {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set inst [net_driver [$input getNet]]
        if {$inst eq ""} {
            return 0
        }
        if {$inst eq $::clock_pad} {
            return 1
        }
    }
    return 0
}

# The nearest of the cells whose pin's net has room under the fanout limit
# of 8, which the kit's cells and sign-off hold every net to
proc nearest_with_room {cells pin x y} {
    set best ""
    set best_distance 0
    foreach inst $cells {
        set net [[$inst findITerm $pin] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
                incr loads
            }
        }
        if {$loads >= 8} {
            continue
        }
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The kit's fanout limit of 8 binds the clock tree too, so the new registers
# take one new leaf for each eight of them, split by height. They are first
# drawn together around their centre, so that the new leaves drive short
# nets and add no insertion beyond the release's (review row E3), and their
# cones settle again around them.
lassign [centre $new_registers] register_x register_y
foreach register $new_registers {
    lassign [$register getLocation] x y
    $register setLocation [expr {round($register_x + 0.4 * ($x - $register_x))}] [expr {round($register_y + 0.4 * ($y - $register_y))}]
}
settle [lmap inst $added {expr {$inst in $new_registers ? [continue] : $inst}}]

set candidates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks && [is_ungated_core_leaf $inst]} {
        lappend candidates $inst
    }
}
if {![llength $candidates]} {
    utl::error FLW 87 "No ungated clock leaf found."
}

# Each new leaf copies the nearest ungated leaf whose parent has room for
# one more load, and hangs on that parent.
set group_count [expr {([llength $new_registers] + 7) / 8}]
set group_size [expr {([llength $new_registers] + $group_count - 1) / $group_count}]
set by_height [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_registers]
set leaves {}
set leaf_nets {}
for {set index 0} {$index < $group_count} {incr index} {
    set group [lrange $by_height [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
    lassign [centre $group] group_x group_y
    set nearest [nearest_with_room $candidates A $group_x $group_y]
    if {$nearest eq ""} {
        utl::error FLW 94 "No ungated clock leaf has a parent with room for a new leaf."
    }
    set parent [[$nearest findITerm A] getNet]
    set leaf [odb::dbInst_create $block [$nearest getMaster] clkbuf_eco_leaf_$index]
    set leaf_net [odb::dbNet_create $block clknet_eco_leaf_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect $leaf_net
    foreach register $group {
        [$register findITerm CLK] connect $leaf_net
    }
    $leaf setLocation $group_x $group_y
    $leaf setPlacementStatus PLACED
    lappend added $leaf
    lappend leaves $leaf
    lappend leaf_nets $leaf_net
    lassign [$nearest getLocation] x y
    puts [format "new leaf %s on %s, copy of leaf %s (%.1f um away), %d registers" [$leaf getName] \
        [$parent getName] [$nearest getName] [expr {(abs($x - $group_x) + abs($y - $group_y)) / double($dbu)}] [llength $group]]
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Each new register joins the reset net of the nearest start register whose
# reset has the same function in the synthesized netlist.
foreach entry $eco_new_registers register $new_registers {
    lassign [$register getLocation] x y
    foreach pin [lindex $entry 2] {
        lassign $pin pin_name reference
        if {[lindex $reference 0] ne "sibling"} {
            continue
        }
        set sibling_pin [lindex $reference 1]
        set siblings {}
        foreach name [lrange $reference 2 end] {
            set sibling [$block findInst [database_name $name]]
            if {$sibling ne "NULL"} {
                lappend siblings $sibling
            }
        }
        set best [nearest_with_room $siblings $sibling_pin $x $y]
        if {$best eq ""} {
            utl::error FLW 88 "No start register shares the reset of [$register getName]."
        }
        [$register findITerm $pin_name] connect [[$best findITerm $sibling_pin] getNet]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan register or pad that feeds a scan data pin, through the hold
# buffers of the hop
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isPad] || [$driver findITerm SCD] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            utl::error FLW 90 "Scan hop into [[$iterm getInst] getName] passes [$driver getName]."
        }
        set net [$input getNet]
    }
}

# Chains in order, from the register after each scan input pad
set next [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst getName] in [lmap register $new_registers {$register getName}]} {
        continue
    }
    set source [scan_source $scan_data]
    dict set next [expr {[[$source getMaster] isPad] ? "pad:[$source getName]" : [$source getName]}] $inst
}
set chains {}
foreach ports $scan_chains {
    set pad [net_driver [pad_core_net [lindex $ports 0]]]
    set chain {}
    set key pad:[$pad getName]
    while {[dict exists $next $key]} {
        set inst [dict get $next $key]
        lappend chain $inst
        set key [$inst getName]
    }
    lappend chains $chain
    puts "chain [lindex $ports 0]: [llength $chain] registers"
}

# The new registers are split between the chains so that their lengths end
# within one register, each part in order along x, and each part goes in at
# the link of its chain nearest to it. No part goes after a chain's last
# register, so no chain's end changes.
set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_registers]
set total [expr {[llength [lindex $chains 0]] + [llength [lindex $chains 1]] + [llength $new_registers]}]
set first_share [expr {min([llength $new_registers], max(0, ($total + 1) / 2 - [llength [lindex $chains 0]]))}]
set parts [list [lrange $ordered 0 [expr {$first_share - 1}]] [lrange $ordered $first_share end]]
foreach chain $chains part $parts ports $scan_chains {
    if {![llength $part]} {
        continue
    }
    lassign [centre $part] part_x part_y
    set best ""
    set best_distance 0
    foreach inst [lrange $chain 1 end] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $part_x) + abs($y - $part_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set scan_data [$best findITerm SCD]
    set previous [$scan_data getNet]
    set scan_registers [lmap inst $chain {expr {[dict exists $start_cells [$inst getName]] ? $inst : [continue]}}]
    foreach register $part {
        lassign [$register getLocation] x y
        [$register findITerm SCE] connect [[[nearest_with_room $scan_registers SCE $x $y] findITerm SCE] getNet]
        [$register findITerm SCD] connect $previous
        set previous [pin_net $register Q]
    }
    $scan_data disconnect
    $scan_data connect $previous
    puts [format "chain %s: %d new registers in front of %s (%.1f um from their centre)" \
        [lindex $ports 0] [llength $part] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Fanout of the start nets
# ----------------------------------------------------------------------------

# Every start net stays out of the repairs below. Where the new loads would
# take a start net over the fanout limit of 8, they move to a buffer of
# their own on it, or, where the net has no room for that either, onto the
# output of one of its buffers, which carries the same signal.
proc load_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]}}
}

set split_count 0
proc split_new_loads {net new_pins} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $::block $master eco_split_[incr ::split_count]]
    lappend ::added $buffer
    set output [odb::dbNet_create $::block eco_split_net_$::split_count]
    lappend ::new_nets $output
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    settle [list $buffer]
}

set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [load_pins $net]
    set new_pins [lmap iterm $loads {expr {[dict exists $added_names [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    if {![llength $new_pins] || [llength $loads] <= 8} {
        continue
    }
    set old_count [expr {[llength $loads] - [llength $new_pins]}]
    if {$old_count < 8} {
        split_new_loads $net $new_pins
        continue
    }
    set target ""
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [dict exists $::start_cells [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {[llength [load_pins $output]] < 8} {
                set target $output
                break
            }
        }
    }
    if {$target eq ""} {
        utl::error FLW 93 "[$net getName] has no room for [llength $new_pins] new loads."
    }
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $target
    }
    if {[llength [load_pins $target]] > 8} {
        set moved [lmap iterm [load_pins $target] {expr {[dict exists $added_names [[$iterm getInst] getName]] ? $iterm : [continue]}}]
        split_new_loads $target $moved
    }
}
puts "start nets whose new loads took a buffer of their own: $split_count"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Start cells are locked, so the detailed placer moves only the new ones into
# the rows that the fill cells left free.
proc legalize {block start_cells} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
        }
    }
}
legalize $block $start_cells

# ----------------------------------------------------------------------------
# Repair of the new cells and changed nets
# ----------------------------------------------------------------------------

# Start nets and start cells are out of reach, so the repairs only buffer
# and size what the change added.
set changed_nets {}
# Start cells that load a new net stay free, because the repairs cannot
# buffer in front of a dont-touch load; the check below stops the stage if
# one of them was resized.
set open_cells [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    } else {
        lappend changed_nets $net
        foreach iterm [$net getITerms] {
            dict set open_cells [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $open_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach leaf $leaves {
    $leaf setDoNotTouch 1
}
puts "new nets open to repair: [llength $changed_nets]"

# The new nets have no extracted parasitics, and the repairs saw no wire
# on them in the first ECO run, which left a 317 fF net and 2.68 ns edges
# among the new cones. Every net is estimated from the placement instead.
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    set_max_transition $max_transition [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.15
legalize $block $start_cells

# The start's own flags come back; the new clock leaf's net is held as the
# tree's are.
foreach net [$block getNets] {
    set key net:[$net getName]
    $net setDoNotTouch [expr {[dict exists $held_flags $key] ? [dict get $held_flags $key] : 0}]
}
foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    $inst setDoNotTouch [expr {[dict exists $held_flags $key] ? [dict get $held_flags $key] : 0}]
}
foreach leaf_net $leaf_nets {
    $leaf_net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Check of the start cells
# ----------------------------------------------------------------------------

set moved {}
set gone {}
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone $name
    } elseif {([$inst getLocation] ne [lindex $state 0] || [[$inst getMaster] getName] ne [lindex $state 2])
              && ![is_diode $inst]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    utl::error FLW 91 "[llength $moved] start cells moved or changed, first [lindex $moved 0]."
}
if {[llength $gone] != [llength $removed]} {
    utl::error FLW 92 "[llength $gone] start cells are gone, against [llength $removed] removed as dead."
}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : [$inst getName]}}]
# The list of changed cells goes beside the database for the picture and
# the records.
puts "cells added: [llength $new_cells], removed: [llength $removed], moved: 0"
set handle [open $build_dir/eco_cells.txt w]
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set line [format "added %-40s %-20s %9.2f %9.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "  $line"
    puts $handle $line
}
foreach name $removed {
    puts $handle "removed $name"
}
close $handle

# ----------------------------------------------------------------------------
# Guides and fill
# ----------------------------------------------------------------------------

set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "nets to route: $touched"
global_route -end_incremental -congestion_report_file $build_dir/5_eco_edit_congestion.rpt
puts "incremental global route done"

filler_placement $fill_cells
global_connect
check_placement

write_stage $edit_database
