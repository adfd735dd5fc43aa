# ============================================================================
# cts.tcl  Core clock trunk, H-tree and leaf trees
# ============================================================================

source flow/settings.tcl
source flow/routing.tcl
open_stage $build_dir/3_5_detail_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Net that an input pad drives into the core
proc pad_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "port $port has no input pad"
}

# Buffer at a point, driving a new net of the given name
proc clock_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block $master ${name}_buf]
    set half [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {$x - $half}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Nets below a clock net that carry the clock on, through clock gates,
# muxes and buffers, so that each gets its own leaf tree
proc clock_nets_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_macro $inst]} {
            continue
        }
        if {[[$inst getMaster] isSequential] && ![string match sg13g2_*lgcp_* $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
                lappend found {*}[clock_nets_below [$output getNet]]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Trunk from the clk pad to the core centre
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step_x   [expr {[$core dx] / 4}]
set step_y   [expr {[$core dy] / 4}]

set buffer_master [$db findMaster sg13g2_buf_16]
set trunk_net     [pad_net $block clk]
set sinks {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# The pad drives only a short net to a buffer at the core's edge, because the
# pad's own output gave the long trunk a 0.8 ns edge and the branch buffer at
# its end 1 ns of delay.
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [iterm_centre $iterm] pad_x pad_y
    }
}
set edge_inset [expr {20 * [$block getDbUnitsPerMicron]}]
set trunk_x [expr {min(max($pad_x, [$core xMin] + $edge_inset), [$core xMax] - $edge_inset)}]
set trunk_y [expr {min(max($pad_y, [$core yMin] + $edge_inset), [$core yMax] - $edge_inset)}]
set trunk_drive [clock_buffer $block $buffer_master clk_trunk $trunk_x $trunk_y $trunk_net]
set htree_net [clock_buffer $block $buffer_master clk_htree $centre_x $centre_y $trunk_drive]

# Twice the minimum width and spacing on every layer that the trunk's guides
# (draw_trunk_guides, routing.tcl) let it take, from the pad pin to the
# H-tree's buffer
set tech [$db getTech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set trunk_widths {}
set trunk_spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    lappend trunk_widths   $name [expr {2 * [$layer getWidth] / $micron}]
    lappend trunk_spacings $name [expr {2 * [$layer getSpacing] / $micron}]
}
create_ndr -name clk_trunk -width $trunk_widths -spacing $trunk_spacings
assign_ndr -ndr clk_trunk -net [$trunk_net getName]
assign_ndr -ndr clk_trunk -net [$trunk_drive getName]

# ----------------------------------------------------------------------------
# H-tree to the region roots
# ----------------------------------------------------------------------------

set bar_w [clock_buffer $block $buffer_master clk_hbar_w [expr {$centre_x - $step_x}] $centre_y $htree_net]
set bar_e [clock_buffer $block $buffer_master clk_hbar_e [expr {$centre_x + $step_x}] $centre_y $htree_net]

# The west half has two quadrant roots. The east half holds the SRAM column,
# whose shelves cut it into channels, and a quadrant tree there had joined
# leaves in one channel to branch points in the next, over 1 mm of wire. Each
# of its channels therefore gets a root of its own, split at the middle of
# each group of back-to-back shelves.
set column_boxes {}
foreach shelf $macro_shelves {
    foreach wrapper [dict get $shelf macros] {
        foreach inst [$block getInsts] {
            if {[is_macro $inst] && [string match *$wrapper.u_macro [$inst getName]]} {
                set box [$inst getBBox]
                lappend column_boxes [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set halo [expr {round(2 * $macro_halo * [$block getDbUnitsPerMicron]) + 1}]
set groups {}
foreach box [lsort -integer -index 0 $column_boxes] {
    lassign $box low high
    if {[llength $groups] && $low <= [lindex $groups end 1] + $halo} {
        lset groups end 1 [expr {max($high, [lindex $groups end 1])}]
    } else {
        lappend groups [list $low $high]
    }
}
set east_splits [lmap group $groups {expr {([lindex $group 0] + [lindex $group 1]) / 2}}]

proc side_of {x y} {
    if {$x < $::centre_x} {
        return [expr {$y >= $::centre_y ? "nw" : "sw"}]
    }
    set index 0
    foreach split $::east_splits {
        if {$y >= $split} {
            incr index
        }
    }
    return e$index
}

# East roots stand at the centre of their sinks.
set end_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend end_pins $load
            }
        }
    } else {
        lappend end_pins $iterm
    }
}
set east_sums [dict create]
foreach iterm $end_pins {
    lassign [iterm_centre $iterm] x y
    set side [side_of $x $y]
    if {[string index $side 0] eq "e"} {
        lassign [expr {[dict exists $east_sums $side] ? [dict get $east_sums $side] : {0 0 0}}] sum_x sum_y count
        dict set east_sums $side [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
}

set quadrant(nw) [clock_buffer $block $buffer_master clk_quad_nw [expr {$centre_x - $step_x}] [expr {$centre_y + $step_y}] $bar_w]
set quadrant(sw) [clock_buffer $block $buffer_master clk_quad_sw [expr {$centre_x - $step_x}] [expr {$centre_y - $step_y}] $bar_w]
set bar(nw) $bar_w
set bar(sw) $bar_w
dict for {side sum} $east_sums {
    lassign $sum sum_x sum_y count
    set quadrant($side) [clock_buffer $block $buffer_master clk_quad_$side \
        [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}] $bar_e]
    set bar($side) $bar_e
}
set sides [lsort [array names quadrant]]
puts "clock regions: [join $sides], east splits at [join [lmap split $east_splits {format %.1f [expr {$split / double([$block getDbUnitsPerMicron])}]}] {, }] um"

detailed_placement
foreach name [list clk_trunk_buf clk_htree_buf clk_hbar_w_buf clk_hbar_e_buf {*}[lmap side $sides {string cat clk_quad_ $side _buf}]] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Sinks to their regions
# ----------------------------------------------------------------------------

# SRAM clock pins and clock gates stay off the leaf trees. An SRAM joins its
# region root through a buffer of its own, so that its read access can start
# early within the skew window.
set sram_pins {}
set gate_pins {}
foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    set side [side_of $x $y]
    $iterm disconnect
    if {[is_macro [$iterm getInst]]} {
        lappend sram_pins [list $iterm $quadrant($side)]
    } elseif {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        $iterm connect $quadrant($side)
    }
}

# ----------------------------------------------------------------------------
# Clock gates per quadrant
# ----------------------------------------------------------------------------

# A gate whose registers spread over the core would need a tree far deeper
# than the quadrant trees beside it. Each gate is therefore copied into every
# quadrant that holds its registers and placed at the centre of them there. A
# large copy takes the clock from the H-tree bar of its quadrant, one level
# above the quadrant root, because the gate's own delay is about that of the
# root buffer. The small copies of a quadrant share a feed buffer on the bar,
# whose tree keeps the bar within the fanout limit and stands in for the
# levels that their shallow leaf trees lack. A small copy is split further
# into groups of at most 64 registers, because a group of 250 came 0.3 ns
# after the rest of its quadrant on its deeper tree.
set large_gate 512
set small_group 64

proc split_loads {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [iterm_centre $pin] 0}]
    set ys [lmap pin $pins {lindex [iterm_centre $pin] 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lsort -integer -index 1 [lmap pin $pins x $xs y $ys {list $pin [expr {$wide ? $x : $y}]}]]
    set half [expr {[llength $keyed] / 2}]
    return [concat \
        [split_loads [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}] $limit] \
        [split_loads [lmap entry [lrange $keyed $half end] {lindex $entry 0}] $limit]]
}

set gated_roots {}
set gate_copies {}
set small_copies {}
foreach iterm $gate_pins {
    set gate   [$iterm getInst]
    set master [$gate getMaster]
    set gated  [[$gate findITerm GCLK] getNet]
    set loads  [dict create]
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            lassign [iterm_centre $load] x y
            dict lappend loads [side_of $x $y] $load
        }
    }
    dict for {side pins} $loads {
        set large [expr {[llength $pins] > $large_gate}]
        set groups [expr {$large ? [list $pins] : [split_loads $pins $small_group]}]
        set index 0
        foreach group $groups {
            set suffix [expr {[llength $groups] > 1 ? "${side}_$index" : $side}]
            incr index
            set copy [odb::dbInst_create $block $master [$gate getName]_$suffix]
            foreach pin {GATE SCE} {
                if {[$gate findITerm $pin] ne "NULL" && [[$gate findITerm $pin] getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
            }
            set net [odb::dbNet_create $block [$gated getName]_$suffix]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            lassign [pins_centre $group] x y
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            if {$large} {
                [$copy findITerm CLK] connect $bar($side)
                dict lappend gate_copies $side [$copy getName]
            } else {
                dict lappend small_copies $side $copy
            }
            dict lappend gated_roots $side $net
        }
    }
    odb::dbInst_destroy $gate
}

set gate_feeds {}
dict for {side copies} $small_copies {
    lassign [[$block findInst clk_quad_${side}_buf] getLocation] x y
    set feed [clock_buffer $block $buffer_master clk_gates_$side $x $y $bar($side)]
    foreach copy $copies {
        [$copy findITerm CLK] connect $feed
    }
    dict set gate_feeds $side $feed
    puts [format "quadrant %s: %d small gate copies on clk_gates_%s" $side [llength $copies] $side]
}

# Loads of a net beyond the fanout limit go to buffers of nearby groups of
# at most 8 loads, level by level.
proc buffer_groups {block net master prefix} {
    set level 0
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    while {[llength $loads] > 8} {
        set inputs {}
        set index 0
        foreach group [split_loads $loads 8] {
            lassign [pins_centre $group] x y
            set name ${prefix}_${level}_$index
            set inst [odb::dbInst_create $block $master ${name}_buf]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block $name]
            $output setSigType [$net getSigType]
            [$inst findITerm X] connect $output
            foreach load $group {
                $load disconnect
                $load connect $output
            }
            [$inst findITerm A] connect $net
            lappend inputs [$inst findITerm A]
            incr index
        }
        puts "[$net getName] level $level: $index buffers"
        set loads $inputs
        incr level
    }
}

# The gate copies put over a hundred loads on test_mode, and repair_design
# leaves a net under case analysis alone.
set group_master [$db findMaster sg13g2_buf_8]
buffer_groups $block [pad_net $block test_mode] $group_master test_mode_tree
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

set tree_nets {}
foreach side $sides {
    lappend tree_nets $quadrant($side) {*}[clock_nets_below $quadrant($side)]
}
dict for {side feed} $gate_feeds {
    lappend tree_nets $feed
}
dict for {side nets} $gated_roots {
    foreach net $nets {
        lappend tree_nets $net {*}[clock_nets_below $net]
    }
}
foreach port {fe_clk tck} {
    set net [pad_net $block $port]
    lappend tree_nets $net {*}[clock_nets_below $net]
}

# A clock mux drives its tree through a root buffer. The tree builder had
# split the sample mux's loads onto a copy of the mux and left the copy's 79
# loads without a tree.
set buffered_nets {}
foreach net $tree_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_mux* [[$driver getMaster] getName]]} {
        lappend buffered_nets $net
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$driver getLocation] x y
    set root [clock_buffer $block $buffer_master clk_mux_root_[llength $buffered_nets] $x $y $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    lappend buffered_nets $root
}
set tree_nets $buffered_nets
detailed_placement
set tree_names [lsort -unique [lmap net $tree_nets {$net getName}]]

# SRAMs below a clock gate or on the sample tree are taken off as well, and
# join their net in the same way. Left on a tree root, the sample SRAMs made
# the tree builder copy the root's driver and leave the copy's loads without
# a tree.
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_macro [$iterm getInst]]} {
            $iterm disconnect
            lappend sram_pins [list $iterm $net]
        }
    }
}

puts "leaf tree roots: [join $tree_names]"

set copies_before [lmap inst [$block getInsts] {
    expr {[string match clone* [$inst getName]] ? [$inst getName] : [continue]}
}]

# The tree builder copies a root's driver or a clock gate whose loads lie in
# groups far apart, and the copy's net then gets no tree, as the sample
# mux's root buffer did once its loads spread over the west edge. It leaves
# a fixed driver alone, so the roots' drivers and the clock gates are held
# FIRM while it runs.
set held_drivers {}
foreach name $tree_names {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend held_drivers [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend held_drivers $inst
    }
}
set held_drivers [lmap inst [lsort -unique $held_drivers] {
    expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}
}]
foreach inst $held_drivers {
    $inst setPlacementStatus FIRM
}

# The built trees use sg13g2_buf_8 above the leaves. With the tree builder's
# own choice of sg13g2_buf_16 the gated tree took 2,016 of them (91,000 um2),
# and the core reached 55.45% after detailed routing, over the 55% limit.
# A leaf drives at most eight sinks within 60 um: on run Y's final routes a
# sg13g2_buf_8 leaf drove 0.037 pF with a 0.05 ns edge at the slow corner,
# a load that a sg13g2_buf_4 drives well inside the 0.75 ns limit. Run Y's
# 798 leaves took 18,800 um2 as sg13g2_buf_8 and take 11,600 um2 as
# sg13g2_buf_4, 0.20 points of utilization.
# The kit's fanout limit of 8 binds clock nets too. The builder's obstruction
# mode moved branch buffers off the column's shelves and the east channel to
# points up to 1 mm from their leaves, so it is off, and detailed placement
# legalizes the few that land on a macro.
clock_tree_synthesis \
    -clk_nets [join $tree_names] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -dont_use_dummy_load \
    -no_obstruction_aware \
    -apply_ndr none

foreach inst $held_drivers {
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[string match clone* [$inst getName]] && [$inst getName] ni $copies_before} {
        utl::error FLW 30 "The tree builder copied [$inst getName] onto a net without a tree."
    }
}

# ----------------------------------------------------------------------------
# Branches from the roots
# ----------------------------------------------------------------------------

# One buffer for the pins that an SRAM takes from one root
set sram_buffer [$db findMaster sg13g2_buf_8]
set sram_branches {}
foreach entry $sram_pins {
    lassign $entry iterm root
    set key [[$iterm getInst] getName]@[$root getName]
    if {![dict exists $sram_branches $key]} {
        lassign [iterm_centre $iterm] x y
        set name clk_sram_[dict size $sram_branches]
        dict set sram_branches $key [clock_buffer $block $sram_buffer $name $x $y $root]
    }
    $iterm connect [dict get $sram_branches $key]
}

detailed_placement
check_placement

# The tree builder left some roots with 16 branches (the TCK tree and the
# dump writer's gate copies), over the kit's fanout limit of 8.
set built_nets [list [pad_net $block clk] {*}[clock_nets_below [pad_net $block clk]]]
foreach port {fe_clk tck} {
    lappend built_nets [pad_net $block $port] {*}[clock_nets_below [pad_net $block $port]]
}

# The nets are taken in name order. Sorted as handles, they came in heap
# address order, which moves from run to run, and the fanout buffers of two
# builds of one commit took each other's names.
set index 0
foreach name [lsort -unique [lmap net $built_nets {$net getName}]] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8} {
        buffer_groups $block $net $group_master clk_fanout_$index
        incr index
    }
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers below a clock net, through the tree's buffers
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[registers_below [[$inst findITerm X] getNet]]
        } elseif {[[$inst getMaster] isSequential] && ![is_macro $inst]} {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

proc latencies {pins} {
    return [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc median {values} {
    return [lindex $values [expr {[llength $values] / 2}]]
}

set quadrant_registers {}
foreach side $sides {
    lappend quadrant_registers {*}[registers_below $quadrant($side)]
}
set register_latency [latencies $quadrant_registers]
set latest [lindex $register_latency end]
set typical [median $register_latency]
puts [format "quadrant registers %d, latency %.3f to %.3f ns, median %.3f ns" \
    [llength $register_latency] [lindex $register_latency 0] $latest $typical]

# Delay in front of branch pins until they reach their target arrival at the
# slow corner. Each round adds one buffer per 0.1 ns still missing.
proc delay_branch {load_pins measure target name} {
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set missing [expr {$target - [uplevel 1 $measure]}]
        if {$missing < 0.05} {
            break
        }
        for {set count 0} {$count < max(1, int($missing / 0.1))} {incr count} {
            # Without -net the buffer takes every load of the net. The net's
            # name differs from the buffer's, because Yosys stops on a wire
            # and an instance of one name in the final netlist.
            foreach pin $load_pins {
                set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
                insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [list $pin] \
                    -buffer_name ${name}_delay -net_name ${name}_delayed
            }
            incr added
        }
        estimate_parasitics -placement
    }
    return $added
}

proc registers_below_nets {nets} {
    set found {}
    foreach net $nets {
        lappend found {*}[registers_below $net]
    }
    return $found
}

proc gated_nets {copies} {
    return [lmap copy $copies {[[$::block findInst $copy] findITerm GCLK] getNet}]
}

# In each quadrant the registers of the large gate copies and the free ones
# are brought to the same median: the later group sets the target, and delay
# goes in front of the quadrant root or of the gate copies.
dict for {side copies} $gate_copies {
    set gated [registers_below_nets [gated_nets $copies]]
    set free [registers_below $quadrant($side)]
    set gated_median [median [latencies $gated]]
    set free_median [median [latencies $free]]
    if {$gated_median > $free_median} {
        set added [delay_branch clk_quad_${side}_buf/A {median [latencies $free]} $gated_median clk_quad_$side]
        set place "quadrant root"
    } else {
        set gates [lmap name $copies {string cat $name /CLK}]
        set added [delay_branch $gates {median [latencies $gated]} $free_median clk_gate_$side]
        set place "clock gates"
    }
    puts [format "quadrant %s: %2d delay buffers before the %s, medians %.3f ns gated and %.3f ns free" \
        $side $added $place [median [latencies $gated]] [median [latencies $free]]]
}

# The small copies follow with delay in front of their feed buffer. Their
# own trees differ by a level at most, so one delay serves them all.
dict for {side copies} $small_copies {
    set small [registers_below_nets [lmap copy $copies {[$copy findITerm GCLK] getNet}]]
    set free [registers_below $quadrant($side)]
    set free_median [median [latencies $free]]
    set added [delay_branch clk_gates_${side}_buf/A {median [latencies $small]} $free_median clk_gates_$side]
    set small_latency [latencies $small]
    puts [format "quadrant %s: %2d delay buffers before the gate feed, small gated %.3f to %.3f ns, median %.3f ns, free median %.3f ns" \
        $side $added [lindex $small_latency 0] [lindex $small_latency end] [median $small_latency] $free_median]
}

# The quadrants are then brought to the latest of their medians, with the
# same delay in front of a quadrant root, its gate copies and its gate feed.
set quadrant_pins [dict create]
set quadrant_registers [dict create]
foreach side $sides {
    set pins [list clk_quad_${side}_buf/A]
    set registers [registers_below $quadrant($side)]
    if {[dict exists $gate_copies $side]} {
        lappend pins {*}[lmap name [dict get $gate_copies $side] {string cat $name /CLK}]
    }
    if {[dict exists $gate_feeds $side]} {
        lappend pins clk_gates_${side}_buf/A
    }
    if {[dict exists $gated_roots $side]} {
        lappend registers {*}[registers_below_nets [dict get $gated_roots $side]]
    }
    dict set quadrant_pins $side $pins
    dict set quadrant_registers $side $registers
}
set slowest 0.0
dict for {side registers} $quadrant_registers {
    set slowest [expr {max($slowest, [median [latencies $registers]])}]
}
dict for {side registers} $quadrant_registers {
    set added [delay_branch [dict get $quadrant_pins $side] {median [latencies $registers]} $slowest clk_align_$side]
    puts [format "quadrant %s: %2d delay buffers to align, median %.3f ns" $side $added [median [latencies $registers]]]
}

# Median register of each clock, SRAMs and clock gates left out
proc register_median {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match RM_IHPSG13_* $cell] && ![string match sg13g2_*lgcp_* $cell]} {
            lappend pins $pin
        }
    }
    return [median [latencies $pins]]
}

# An SRAM runs 0.1 ns ahead of the median register of its clock, which widens
# its read paths a little. The quadrant trees alone spread by about 0.45 ns at
# the slow corner, so an earlier SRAM would leave the 0.6 ns window.
set medians [dict create]
dict for {key net} $sram_branches {
    set buffer [$net getName]_buf
    set clock [get_full_name [lindex [get_property [get_pins $buffer/X] clocks] 0]]
    if {![dict exists $medians $clock]} {
        dict set medians $clock [register_median $clock]
    }
    set target [expr {[dict get $medians $clock] - 0.1}]
    set added [delay_branch $buffer/A {get_property [get_pins $buffer/X] arrival_max_rise} $target [$net getName]]
    puts [format "%-40s %-6s %2d delay buffers, clock at %.3f ns" $key $clock $added [get_property [get_pins $buffer/X] arrival_max_rise]]
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Repairs leave every clock net as the tree left it. Gate cloning is off,
# because on the first tree it copied the sample clock mux and gave the copy
# 156 registers without a buffer.
set clock_network [list $trunk_net {*}[clock_nets_below $trunk_net]]
foreach port {fe_clk tck} {
    set net [pad_net $block $port]
    lappend clock_network $net {*}[clock_nets_below $net]
}
foreach net $clock_network {
    $net setSigType CLOCK
}
puts "clock network: [llength [lsort -unique $clock_network]] nets"
hold_clock_nets $block
hold_spare_registers $block 1
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70 -skip_gate_cloning
repair_hold $block -hold_margin 0.05 -max_utilization 70
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set register_latency [latencies [all_registers -clock core -clock_pins]]
puts [format "core registers %d, latency %.3f to %.3f ns at the slow corner" \
    [llength $register_latency] [lindex $register_latency 0] [lindex $register_latency end]]
set spare_latency [latencies [lmap inst [spare_registers $block] {get_pins [$inst getName]/CLK}]]
puts [format "spare registers %d, latency %.3f to %.3f ns at the slow corner" \
    [llength $spare_latency] [lindex $spare_latency 0] [lindex $spare_latency end]]
report_worst_slack -max
report_worst_slack -min
report_tns

set gate_enables [lmap inst [$block getInsts] {
    expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? [sta::find_pin [$inst getName]/GATE] : [continue]}
}]
puts "clock gate copies: [llength $gate_enables]"
report_checks -to $gate_enables -path_delay max -format end -group_path_count 1

write_stage $build_dir/4_cts.odb
