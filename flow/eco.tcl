# ============================================================================
# eco.tcl  One round of timing repairs on the routed database
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
source flow/scenes.tcl
source flow/eco_edits.tcl
set ::clock_tree_built 1

# Three rounds, because each round's repairs are timed without wires on the
# nets they change, which read 0.4 ns better than once routed in the first
# round and left 0.02 ns of the 0.1 ns margin after the second (run F). The
# rounds after the first only resize, inside an incremental global route
# (below).
set round  $::env(ECO_ROUND)
# The third round starts from the lift step after the second (eco_lift.tcl),
# so that it repairs the tree as the tree is finally routed.
set input  [dict get [dict create 1 $build_dir/5_route 2 $build_dir/5_eco_1 3 $build_dir/5_eco_2_lift] $round]
set prefix $build_dir/5_eco_$round

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

routed_parasitics $input.odb $input.spef
read_db $input.odb
check_trunk_parasitics [ord::get_db_block] $input.spef
load_scenes $input.spef
set block [ord::get_db_block]

# From the second round on, repair_timing stopped on its first move with a
# segmentation fault in the global router's net state (run G: in
# GlobalRouter::addDirtyNet under a pin swap and a resize, and in
# getPinGridPositions under rebuffering, also with the guides cleared; run
# F's third round likewise). Started as an incremental route, the router
# keeps that state whole, and on run G's first round's database the resizing
# ran through; rebuffering there stopped with RSZ-0074, so those rounds only
# resize, and their guides come from the incremental route's end.
set incremental [expr {$round >= 2}]
if {$incremental} {
    # The layers and adjustments of route_globally (routing.tcl), which the
    # incremental route's end takes for the nets that it routes again
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set range [join $::signal_layers -]
    set_routing_layers -signal $range -clock $range
    global_route -start_incremental
}
report_scenes

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Each net's pins and their places, to find the nets that the repairs touch
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures $block]

# The second round balances the routed core and sample clock trees
# (eco_edits.tcl), within a window of 0.25 ns of the 0.6 ns allowed at the
# slow corner: on run P's first round, windows of 0.4 and 0.3 ns planned
# 0.430 and 0.357 ns and read 0.599 and 0.603 ns once routed, since the
# plan times a branch cell with the wire that its output no longer drives.
# It also gives branches that capture paths under 0.2 ns of setup slack
# more delay where the paths that they launch have room. It balances on the
# first round's routes, since that round routes the H-tree's nets again: on
# run P, whose first round balanced on the detailed route, its east branches
# came 0.2 ns earlier than planned, and the core clock spread 0.637 ns.
set balance [expr {$round == 2}]
if {$balance} {
    set ::clock_window 0.25
    set ::setup_goal 0.2
    apply_clock_balance $block [plan_clock_balance $input.odb ${input}_slow.spef ${prefix}_clock_balance.txt]
}

# Chains of rebuffer cells that repair_timing strung before the routes come
# out: in run G, 19 single-load buf_2 in a row cost 2.3 ns on the worst path
# (u_core.u_cpu.mem_result[8] at -0.12 ns after the first round), and 87 such
# cells stood in chains. Setup and hold repair below mend what they held.
# Runs of fewer than four are kept: they isolate the side loads of a
# critical net, and removing the pairs on the divider's subtraction put a
# sg13g2_buf_8 and two gates back on its nets, which cost that path 0.3 ns
# once routed (run P's first round). Run P's routed database held one run
# of 43 and one of 28, eleven pairs and one of three.
proc rebuffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driven_by_rebuffer 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                set driven_by_rebuffer 1
            }
        }
        if {$driven_by_rebuffer} {
            continue
        }
        # A run from its first cell, through cells whose only load is the next
        set run [list $inst]
        while {1} {
            set loads {}
            foreach iterm [[[[lindex $run end] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
                break
            }
            lappend run [lindex $loads 0]
        }
        if {[llength $run] >= 4} {
            lappend chained {*}[lmap cell $run {$cell getName}]
        }
    }
    return $chained
}
set chained [rebuffer_chains $block]
puts "rebuffer cells in chains removed: [llength $chained]"
# remove_buffers without names would strip every buffer, the clock tree too.
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# The last round gives the capture registers of paths under 0.15 ns a clock
# buffer of their own where the paths that they launch have room, on the
# tree as finally routed, and then takes out the hold delay cells that the
# final tree no longer needs, keeping 0.08 ns of hold in every scene: the
# hold repair below keeps 0.05 ns (eco_edits.tcl).
if {$round >= 3} {
    source flow/eco_last.tcl
    apply_register_delays $block [plan_register_delays $input.odb ${input}_slow.spef \
                                      ${prefix}_register_delays.txt 0.15]
    remove_spare_hold_delay $block 0.08
}

# Setup is mended by sizing, pin swaps and buffers, hold by buffers. A net
# that a repair changes loses its extracted parasitics and is timed without
# wire, so the repairs keep a margin. Every net whose pins changed or moved
# in legalization loses its wires and is routed again.
hold_clock_nets $block
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Signal nets from the pads to the bond pads take no buffer. The supply nets
# have ports too, but global_connect skips a net marked dont-touch.
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
    }
}

foreach mode {func shift} {
    set_mode $mode
    set_max_transition $max_transition [current_design]
}

# The test mode pad drives every clock and reset mux, and the repairs skip
# a net that case analysis holds constant, so its pad output had a 1.27 ns
# edge. The case is lifted for the electrical repair only.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin 10 -cap_margin 10
foreach mode {func shift} {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
}
# Later rounds only resize: run G's second round stopped in the global
# router's net state on its first move, in GlobalRouter::addDirtyNet under a
# pin swap and, with pin swaps left out, in getPinGridPositions under
# rebuffering, with the guides kept or set aside.
# The first round keeps a margin of 0.3 ns: with 0.1 ns its repairs read
# met and the routes then read -0.14 ns (run G).
if {$incremental} {
    repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
        -skip_pin_swap -skip_buffering
} else {
    repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -skip_buffer_removal -repair_tns 100
}
repair_hold $block -hold_margin 0.05

# SRAM inputs still over 0.536 ns, their limit less this round's 10% slew
# margin, get a buffer in front of the pin (routing.tcl), after the repairs,
# which stop on the parasitics of nets that they did not make (EST-0104).
buffer_sram_inputs $block 0.536 eco$round

# The third round also buffers weak drivers (eco_edits.tcl). After the first
# round at 0.3 ns margin, run G's routes read -0.11 ns, and resizing in the
# second round found nothing: the slowest stages of those paths are gates of
# the smallest and only size (sg13g2_o21ai_1, sg13g2_nand3_1) driving
# 0.04 pF with edges of 0.56 to 0.64 ns. The spare registers are free while
# it runs, because a weak driver's loads move onto its buffer and a
# dont-touch register among them would refuse the move (ODB-0370).
if {$round >= 3} {
    hold_spare_registers $block 0
    buffer_weak_drivers $block 0.3 0.1
    hold_spare_registers $block 1
}
set held_cells {}
if {$balance} {
    set held_cells [hold_clock_cells $block]
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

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
puts "nets touched by the repairs: $touched"

# Signal nets that the detailed router or the diode rounds put on TopMetal1
# are routed again under Metal5, since TopMetal1 carries only supplies and
# the clock trunk.
set lifted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] && [on_top_metal $net]} {
        odb::dbWire_destroy [$net getWire]
        incr lifted
    }
}
puts "signal nets taken off TopMetal1: $lifted"

# In the first round, guides for the touched nets come from a whole global
# route, because setup repair with rebuffering inside incremental routing
# had stopped the router (GRT-0228).
if {$incremental} {
    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
} else {
    route_globally $block ${prefix}_congestion.rpt
}

# ----------------------------------------------------------------------------
# Fill cells and detailed route
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

route_trunk_whole $block $prefix $prefix.odb
