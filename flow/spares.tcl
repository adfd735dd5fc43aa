# ============================================================================
# spares.tcl  Spare logic clusters and register banks
# ============================================================================

source flow/settings.tcl
read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Masters and the core clock
# ----------------------------------------------------------------------------

set flop_master [scan_flop_master $block]
foreach table [list $spare_cluster $spare_bank] {
    foreach {kind master count} $table {
        if {$master ne "scan" && [$db findMaster $master] eq "NULL"} {
            utl::error FLW 91 "Spare master $master is not in the library."
        }
    }
}

# The spare flip-flops join the net that the clk pad drives into the core,
# where the ungated registers, the synchronizers among them, wait for the
# tree builder.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set clock_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set synchronizers 0
foreach iterm [$clock_net getITerms] {
    if {[regexp $synchronizer_first_stage [[$iterm getInst] getName]]} {
        incr synchronizers
    }
}
if {!$synchronizers} {
    utl::error FLW 92 "No synchronizer is clocked from [$clock_net getName], so it is not the ungated core clock."
}
puts "core clock before the tree: [$clock_net getName], $synchronizers synchronizer first stages"

# ----------------------------------------------------------------------------
# Free row area
# ----------------------------------------------------------------------------

# Rows are cut around the macros and their halos, so a place is free where
# rows cover the group's whole footprint and no placement blockage meets it.
set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set grid_x [[$block getCoreArea] xMin]
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc is_free {x y width rows} {
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y + $row * $::row_height}]
        if {![dict exists $::row_spans $row_y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $::row_spans $row_y] {
            lassign $span x0 x1
            if {$x0 <= $x && $x + $width <= $x1} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    set top [expr {$y + $rows * $::row_height}]
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $top} {
            return 0
        }
    }
    return 1
}

# Free place for a footprint nearest a point, inside a search box
proc nearest_free {centre_x centre_y width rows area} {
    lassign $area x0 y0 x1 y1
    set height [expr {$rows * $::row_height}]
    set step [expr {10 * $::site_width}]
    set candidates {}
    foreach y [dict keys $::row_spans] {
        if {$y < $y0 || $y + $height > $y1} {
            continue
        }
        set first_x [expr {$x0 + ($::site_width - ($x0 - $::grid_x) % $::site_width) % $::site_width}]
        for {set x $first_x} {$x + $width <= $x1} {incr x $step} {
            set distance [expr {hypot($x + $width / 2 - $centre_x, $y + $height / 2 - $centre_y)}]
            lappend candidates [list $distance $x $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[is_free $x $y $width $rows]} {
            return [list $x $y]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

# Cells in table order, left to right in rows of the group's width
proc group_cells {table} {
    set cells {}
    foreach {kind master count} $table {
        if {$master eq "scan"} {
            set master $::flop_master
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index [$::db findMaster $master]]
        }
    }
    return $cells
}

proc group_layout {cells} {
    set limit [expr {round($::spare_width * $::dbu)}]
    set offsets {}
    set x 0
    set row 0
    foreach cell $cells {
        set width [[lindex $cell 1] getWidth]
        if {$x > 0 && $x + $width > $limit} {
            set x 0
            incr row
        }
        lappend offsets [list $x $row]
        incr x $width
    }
    return [list $offsets [expr {$row + 1}]]
}

proc make_group {prefix table place} {
    lassign $place origin_x origin_y
    set cells [group_cells $table]
    lassign [group_layout $cells] offsets
    set low  [odb::dbNet_create $::block ${prefix}lo]
    set high [odb::dbNet_create $::block ${prefix}hi]
    set insts {}
    foreach cell $cells offset $offsets {
        lassign $cell name master
        lassign $offset x row
        set y [expr {$origin_y + $row * $::row_height}]
        set inst [odb::dbInst_create $::block $master $prefix$name]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation [expr {$origin_x + $x}] $y
        $inst setPlacementStatus PLACED
        lappend insts $inst
    }

    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set high_pins [expr {[dict exists $::spare_high_pins $master] ? [dict get $::spare_high_pins $master] : {}}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$master eq "sg13g2_tielo" && $pin eq "L_LO"} {
                $iterm connect $low
            } elseif {$master eq "sg13g2_tiehi" && $pin eq "L_HI"} {
                $iterm connect $high
            } elseif {$master eq $::flop_master} {
                switch -- $pin {
                    D       {$iterm connect $low}
                    RESET_B {$iterm connect $high}
                    CLK     {$iterm connect $::clock_net}
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$pin in $high_pins ? $high : $low}]
            }
        }
    }

    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

set cluster_rows [lindex [group_layout [group_cells $spare_cluster]] 1]
set bank_rows    [lindex [group_layout [group_cells $spare_bank]] 1]
set footprint [expr {round($spare_width * $dbu)}]
set footprint [expr {($footprint + $site_width - 1) / $site_width * $site_width}]

set core [$block getCoreArea]
set spare_area 0.0
set groups {}

# ----------------------------------------------------------------------------
# Logic clusters, one near the centre of each tile
# ----------------------------------------------------------------------------

# Tiles are numbered by column from the west, then by row from the south.
set tile_width  [expr {[$core dx] / double($spare_tiles)}]
set tile_height [expr {[$core dy] / double($spare_tiles)}]
for {set column 0} {$column < $spare_tiles} {incr column} {
    for {set row 0} {$row < $spare_tiles} {incr row} {
        set x0 [expr {round([$core xMin] + $column * $tile_width)}]
        set y0 [expr {round([$core yMin] + $row * $tile_height)}]
        set x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
        set y1 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set place [nearest_free $centre_x $centre_y $footprint $cluster_rows [list $x0 $y0 $x1 $y1]]
        if {![llength $place]} {
            utl::error FLW 93 "Tile $column $row has no free row area for a logic cluster."
        }
        set prefix spare_tile_${column}_${row}_
        set area [make_group $prefix $spare_cluster $place]
        set spare_area [expr {$spare_area + $area}]
        lassign $place x y
        lappend groups [format "%-24s %9.1f %9.1f %8.1f %8s %7.1f" [string trimright $prefix _] [microns $x] [microns $y] \
            [microns [expr {hypot($x + $footprint / 2 - $centre_x, $y + $cluster_rows * $row_height / 2 - $centre_y)}]] - $area]
    }
}

# ----------------------------------------------------------------------------
# Register banks at the centre of their units' flip-flops
# ----------------------------------------------------------------------------

dict for {unit patterns} $spare_banks {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x + [$master getWidth] / 2}]
                set sum_y [expr {$sum_y + $y + [$master getHeight] / 2}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 94 "No flip-flop matches [join $patterns {, }] for the $unit bank."
    }
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    set reach [expr {round(400 * $dbu)}]
    set search [list [expr {max([$core xMin], $centre_x - $reach)}] [expr {max([$core yMin], $centre_y - $reach)}] \
        [expr {min([$core xMax], $centre_x + $reach)}] [expr {min([$core yMax], $centre_y + $reach)}]]
    set place [nearest_free $centre_x $centre_y $footprint $bank_rows $search]
    if {![llength $place]} {
        utl::error FLW 95 "No free row area for the $unit bank."
    }
    set prefix spare_bank_${unit}_
    set area [make_group $prefix $spare_bank $place]
    set spare_area [expr {$spare_area + $area}]
    lassign $place x y
    lappend groups [format "%-24s %9.1f %9.1f %8.1f %8d %7.1f" [string trimright $prefix _] [microns $x] [microns $y] \
        [microns [expr {hypot($x + $footprint / 2 - $centre_x, $y + $bank_rows * $row_height / 2 - $centre_y)}]] $count $area]
}

# ----------------------------------------------------------------------------
# Supplies and dont-touch
# ----------------------------------------------------------------------------

# Gates, ties and their nets are kept from repair and removal. The
# flip-flops are held only after the tree is built, because the tree
# builder stops on a dont-touch sink. global_connect skips a dont-touch
# instance, so the supplies are joined first.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $flop_master} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-24s %9s %9s %8s %8s %7s" group x_um y_um off_um flops area]
foreach line $groups {
    puts $line
}
puts [format "spare groups %d, spare area %.1f um2" [llength $groups] $spare_area]

write_stage $build_dir/3_2_spares.odb
