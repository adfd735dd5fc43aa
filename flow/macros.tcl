# ============================================================================
# macros.tcl  SRAM rows, east column and halos
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

# Each wrapper holds its kit macro as u_macro, so the flat name ends in
# <wrapper>.u_macro whatever the hierarchy above it.
set macro_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(?:^|[./])([A-Za-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
        utl::error FLW 10 "Macro [$inst getName] is no SRAM wrapper's u_macro."
    }
    if {[dict exists $macro_of $wrapper]} {
        utl::error FLW 11 "Wrapper $wrapper holds two macros."
    }
    dict set macro_of $wrapper $inst
}

set planned [concat {*}[lmap {edge row} $macro_rows {dict get $row macros}] \
    {*}[lmap shelf $macro_shelves {dict get $shelf macros}]]
foreach wrapper $planned {
    if {![dict exists $macro_of $wrapper]} {
        utl::error FLW 12 "No macro found for $wrapper."
    }
}
foreach wrapper [dict keys $macro_of] {
    if {$wrapper ni $planned} {
        utl::error FLW 13 "Macro of $wrapper has no place in the plan."
    }
}

proc size_of {wrapper} {
    set master [[dict get $::macro_of $wrapper] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc place_sram {wrapper x y orient} {
    set x [snap $x $::core_llx $::site_width]
    set y [snap $y $::core_lly $::row_height]
    place_macro -macro_name [[dict get $::macro_of $wrapper] getName] -location [list $x $y] -orientation $orient -exact
    dict set ::placed $wrapper [list $x $y $orient]
}

set placed {}

# ----------------------------------------------------------------------------
# Edge rows
# ----------------------------------------------------------------------------

# Rows start at the west edge, so the northeast corner stays free for the
# clock entry.
foreach {edge row} $macro_rows {
    set x $core_llx
    foreach wrapper [dict get $row macros] {
        lassign [size_of $wrapper] width height
        set y [expr {$edge eq "north" ? $core_ury - $height : $core_lly}]
        place_sram $wrapper $x $y [dict get $row orient]
        set x [expr {$x + $width + 2 * $macro_halo}]
    }
}

# ----------------------------------------------------------------------------
# East column
# ----------------------------------------------------------------------------

set shelf_widths {}
set shelf_heights {}
foreach shelf $macro_shelves {
    set wrappers [dict get $shelf macros]
    set width [expr {$shelf_spacing * ([llength $wrappers] - 1)}]
    set height 0.0
    foreach wrapper $wrappers {
        lassign [size_of $wrapper] macro_width macro_height
        set width [expr {$width + $macro_width}]
        set height [expr {max($height, $macro_height)}]
    }
    lappend shelf_widths $width
    lappend shelf_heights $height
}
set column_right [expr {$core_urx - $east_channel}]
set column_left [expr {$column_right - [tcl::mathfunc::max {*}$shelf_widths]}]

set column_top $core_ury
set column_bottom $core_lly
dict for {wrapper place} $placed {
    lassign $place x y orient
    lassign [size_of $wrapper] width height
    if {$x + $width > $column_left} {
        if {$y > $core_lly} {
            set column_top [expr {min($column_top, $y)}]
        } else {
            set column_bottom [expr {max($column_bottom, $y + $height)}]
        }
    }
}

# A gap that a pin edge faces is a channel, and the channels share the free
# height by their shares. Two shelves back to back keep only their halos.
set facing_south [list 1 {*}[lmap shelf $macro_shelves {expr {[dict get $shelf orient] eq "R0"}}]]
set facing_north [list {*}[lmap shelf $macro_shelves {expr {[dict get $shelf orient] eq "MX"}}] 1]
set is_channel [lmap above $facing_south below $facing_north {expr {$above || $below}}]
if {[llength [lsearch -all $is_channel 1]] != [llength $channel_shares]} {
    utl::error FLW 16 "The column has [llength [lsearch -all $is_channel 1]] channels but [llength $channel_shares] shares."
}
set back_gaps [llength [lsearch -all $is_channel 0]]
set free [expr {$column_top - $column_bottom - [tcl::mathop::+ {*}$shelf_heights] - 2 * $macro_halo * $back_gaps}]
set share_sum [tcl::mathop::+ {*}$channel_shares]

set gaps {}
set shares $channel_shares
foreach channel $is_channel {
    if {$channel} {
        set shares [lassign $shares share]
        set gap [expr {$free * $share / $share_sum}]
        if {$gap < $channel_depth} {
            utl::error FLW 14 "A channel of the east column is [format %.1f $gap] um, under $channel_depth um."
        }
    } else {
        set gap [expr {2 * $macro_halo}]
    }
    lappend gaps $gap
}

set y $column_top
set routing_gaps {}
foreach shelf $macro_shelves height $shelf_heights gap [lrange $gaps 0 end-1] {
    set y [expr {$y - $gap - $height}]
    set x $column_right
    foreach wrapper [lreverse [dict get $shelf macros]] {
        lassign [size_of $wrapper] width
        if {$x < $column_right} {
            lappend routing_gaps [list $x $y [expr {$x + $shelf_spacing}] [expr {$y + $height}]]
        }
        set x [expr {$x - $width}]
        place_sram $wrapper $x $y [dict get $shelf orient]
        set x [expr {$x - $shelf_spacing}]
    }
}
utl::info FLW 17 "East column gaps, top to bottom: [join [lmap gap $gaps {format %.1f $gap}] {, }] um."

foreach inst [dict values $macro_of] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Halos and the east routing channel
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
create_blockage -region [list $column_right $column_bottom $core_urx $column_top]
foreach box $routing_gaps {
    create_blockage -region $box
}

write_db $build_dir/2_2_macros.odb
