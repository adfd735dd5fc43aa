# ============================================================================
# routing.tcl  Trunk guides, clock net flags and detailed routing
# ============================================================================

# The global router takes no layer range for one net, and a clock range above
# the signal range stops it in updateDbCongestion. The trunk's guides are
# therefore drawn after the last global route of a stage: down from the clk
# pad on TopMetal1, then across to the branch buffer on Metal5. The guides at
# the far end cover every load pin, the branch buffer's and its diodes',
# because a diode placed 11 um west of the buffer lay outside them and the
# router left it unconnected (DRT-0206 in run M's second ECO round).
proc draw_trunk_guides {block} {
    set tech [[ord::get_db] getTech]
    set load [[$block findInst clk_htree_buf] findITerm A]
    set net  [$load getNet]
    set load_pin [$load getBBox]
    set low_x  [$load_pin xMin]
    set low_y  [$load_pin yMin]
    set high_x [$load_pin xMax]
    set high_y [$load_pin yMax]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$iterm isOutputSignal]} {
            set pad_pin $box
        } else {
            set low_x  [expr {min($low_x, [$box xMin])}]
            set low_y  [expr {min($low_y, [$box yMin])}]
            set high_x [expr {max($high_x, [$box xMax])}]
            set high_y [expr {max($high_y, [$box yMax])}]
        }
    }
    set pad_x    [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]
    set pad_y    [$pad_pin yMin]
    set load_y   [expr {([$load_pin yMin] + [$load_pin yMax]) / 2}]
    set reach    [expr {10 * [$block getDbUnitsPerMicron]}]

    set guides [list \
        {Metal2 Metal3 Metal4 Metal5 TopMetal1} \
        [list [expr {$pad_x - $reach}] [expr {$pad_y - 2 * $reach}] [expr {$pad_x + $reach}] [$pad_pin yMax]] \
        {TopMetal1} \
        [list [expr {$pad_x - $reach}] [expr {$load_y - $reach}] [expr {$pad_x + $reach}] $pad_y] \
        {Metal5} \
        [list [expr {min($pad_x, $low_x) - $reach}] [expr {min($load_y, $low_y) - $reach}] [expr {max($pad_x, $high_x) + $reach}] [expr {max($load_y, $high_y) + $reach}]] \
        {Metal1 Metal2 Metal3 Metal4} \
        [list [expr {$low_x - $reach}] [expr {$low_y - $reach}] [expr {$high_x + $reach}] [expr {$high_y + $reach}]]]

    # The four-number Rect constructor is not reachable from Tcl, so each box
    # is set with init.
    $net clearGuides
    foreach {layers box} $guides {
        set rect [odb::Rect]
        $rect init {*}$box
        foreach name $layers {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer $rect 0
        }
    }

    # TopMetal1 lane of the trunk, from its branch buffer up to the die edge
    return [list [expr {$pad_x - $reach}] [expr {$load_y - $reach}] [expr {$pad_x + $reach}] [[$block getDieArea] yMax]]
}

# The detailed router leaves a net's guides where it cannot mend a spacing
# fault, and signal nets then reached TopMetal1. For the first route,
# TopMetal1 is therefore blocked over the whole die but for the trunk's lane.
# The incremental routes of the diode rounds and the ECO are left without the
# blockage, because there the router's repairs ran nets that cross the data
# and instruction memory shelves across their Metal5 straps instead, and
# hundreds of shorts stayed.
proc block_top_metal {block lane} {
    set layer [[[ord::get_db] getTech] findLayer TopMetal1]
    set die [$block getDieArea]
    lassign $lane x0 y0 x1 y1
    set boxes [list \
        [list [$die xMin] [$die yMin] $x0 [$die yMax]] \
        [list $x1 [$die yMin] [$die xMax] [$die yMax]] \
        [list $x0 [$die yMin] $x1 $y0]]
    set blockages {}
    foreach box $boxes {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    }
    return $blockages
}

# Global route with the layers' adjustments and the pad ring taken out up to
# 15 um short of the pads' inner edge, where their pins lie, because core nets
# had detoured through the ring although the router's report gave its edges
# no resource. Clock nets take the signal range, because one above it stops
# the router and the placement stages had left TopMetal1 in the database's
# clock range; the trunk takes its layers from its own guides in the
# detailed route. The router goes on after 10 rounds with any overflow left,
# which it reports.
proc route_globally {block report} {
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set ring_depth [expr {$::io_offset + $::pad_length - 15.0}]
    set pad_bands [list \
        [list 0 0 $die $ring_depth] \
        [list 0 [expr {$die - $ring_depth}] $die $die] \
        [list 0 0 $ring_depth $die] \
        [list [expr {$die - $ring_depth}] 0 $die $die]]
    foreach band $pad_bands {
        foreach layer [dict keys $::layer_adjustments] {
            set_global_routing_region_adjustment $band -layer $layer -adjustment 1.0
        }
    }
    set range [join $::signal_layers -]
    set_routing_layers -signal $range -clock $range
    global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $report
}

# Clock nets stay as the tree left them. The flag is set in the database,
# because the tree's net names hold escaped brackets that get_nets misses.
proc hold_clock_nets {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
}

# Spare registers are held dont-touch from the clock tree on, so that no
# repair resizes or removes them. They stay free before it, because the tree
# builder stops on a dont-touch sink (ODB-0370).
proc spare_registers {block} {
    return [lmap inst [$block getInsts] {
        expr {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
    }]
}

proc hold_spare_registers {block held} {
    foreach inst [spare_registers $block] {
        $inst setDoNotTouch $held
    }
}

# Hold repair moves the pin of a failing endpoint onto a delay buffer, and
# stopped with RSZ-3009 where that pin was on a dont-touch register, so the
# spare registers are free while it runs. It adds buffers and sizes only
# those.
proc repair_hold {block args} {
    hold_spare_registers $block 0
    repair_timing -hold {*}$args
    hold_spare_registers $block 1
}

# SRAM inputs whose edge reads slower than a threshold get a buffer of their
# own in front of the pin, so that the long wire ends at a buffer's input,
# whose limit is the flow's 0.75 ns, instead of the SRAM's 0.595 ns.
# repair_design judges the buffering of a net on its Steiner tree, and the
# BIST address nets that fan out over several memory shelves are routed at
# twice that length round the shelves (run F: the net into u_dmem0
# A_BIST_ADDR[3], 2,090 um routed, 0.25 ns on the placement estimate and
# 0.65 ns extracted), so repair_design left them over the limit.
proc buffer_sram_inputs {block threshold tag} {
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {$::macro_halo + 4.0}]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::srams} {
            continue
        }
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $threshold} {
                continue
            }
            # Each SRAM's pins lie on one long edge, which faces its channel.
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
                set y [expr {[$macro yMin] / double($dbu) - $clearance}]
            } else {
                set y [expr {[$macro yMax] / double($dbu) + $clearance}]
            }
            # The buffer is made in the database, because insert_buffer stopped
            # with a floating point exception in the detailed placer's macro
            # test (Opendp::pointOffMacro) at global route. It is legalized
            # with the repairs' buffers.
            incr count
            set buffer [odb::dbInst_create $block $master sram_${tag}_buf_$count]
            set input [$iterm getNet]
            set output [odb::dbNet_create $block sram_${tag}_net_$count]
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            puts [format "SRAM input %s/%s at %.3f ns given a buffer" [$inst getName] [[$iterm getMTerm] getName] $slew]
        }
    }
    puts "SRAM inputs given a buffer: $count"
    return $count
}

# Diodes go on clock nets too, so their flag is lifted while diodes go in.
proc repair_antenna_diodes {block iterations} {
    set held [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $held {
        $net setDoNotTouch 0
    }
    repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 10
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# Fill cells without decap, whose Metal1 breaks the kit's spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed route, then rounds of diodes and rerouting while antenna
# violations remain, because rerouted long nets can break the rules again.
# The rounds run in a session of their own on the saved route, because the diode
# step once aborted the whole stage after a 30-minute route. If they fail,
# the route without them is kept and its antenna report stands.
proc route_in_detail {block prefix {block_top 0}} {
    set lane [draw_trunk_guides $block]
    set blockages [expr {$block_top ? [block_top_metal $block $lane] : {}}]
    set_routing_layers -signal [lindex $::signal_layers 0]-TopMetal1
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 30 -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

# The clock trunk is routed anew in every route, and the database that the
# route writes is extracted and checked for it (open_trunk_nets, scenes.tcl,
# which the caller sources). In run S's first ECO round the
# detailed router, mending faults among the round's new wires, moved a Metal5
# jog of the trunk that the database already held by 0.96 um and left 36 um
# of it out, with no error; the flow's timing then read the trunk 0.27 ns
# faster, and sign-off's routing, parasitics and LVS checks failed on that one
# net. On run S's detailed route, the same round with the trunk's wires taken
# off before the route left it open again after the diode round, whose route
# changed the trunk that the round's route had laid. A route of the trunk
# alone, with every other net routed, laid it whole, as the first route of
# each run had. The nets with a non-default rule therefore lose their wires
# before each route, and if the trunk is open after the diode rounds, it is
# routed once more alone on their database (trunk_route.tcl, in a session of
# its own); open again, the stage stops.
proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc unroute_trunk {block} {
    foreach net [trunk_nets $block] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The database's own parasitics are written here, and the next stage reads
# them again (routed_parasitics, scenes.tcl).
proc route_trunk_whole {block prefix output {block_top 0}} {
    unroute_trunk $block
    route_with_antenna_rounds $block $prefix $output $block_top
    set spef [file rootname $output].spef
    extract_routes $output $spef
    if {![llength [open_trunk_nets $block $spef]]} {
        return
    }
    utl::warn FLW 74 "The trunk is open in $output (FLW-0071 above), so it is routed once more alone."
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
    set ::env(TRUNK_ODB)    $output
    set ::env(TRUNK_PREFIX) ${prefix}_trunk
    exec openroad -exit -no_splash -no_init -threads $threads flow/trunk_route.tcl >@ stdout 2>@ stderr
    extract_routes $output $spef
    if {[llength [open_trunk_nets $block $spef]]} {
        utl::error FLW 75 "The trunk is still open in $output after it was routed alone."
    }
}

proc route_with_antenna_rounds {block prefix output {block_top 0}} {
    route_in_detail $block $prefix $block_top
    write_stage ${prefix}_routed.odb

    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
    set ::env(ANTENNA_PREFIX) $prefix
    if {[catch {exec openroad -exit -no_splash -threads $threads flow/antenna_rounds.tcl >@ stdout 2>@ stderr} message]} {
        utl::warn FLW 50 "Antenna rounds failed ($message), so the route without them is kept."
        file copy -force ${prefix}_routed.odb $output
    } else {
        file copy -force ${prefix}_antennas.odb $output
    }
}
