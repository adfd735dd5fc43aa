# ============================================================================
# picture.tcl  Outlines of the final layout for the picture
# ============================================================================

source flow/settings.tcl
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build_dir/6_final.odb"}]
read_db $odb

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $build_dir/picture.txt w]

proc put_box {kind box {name ""}} {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / $::micron}]
    }]
    puts $::handle [string trim "$kind $corners $name"]
}

# ----------------------------------------------------------------------------
# Die, rows and instances
# ----------------------------------------------------------------------------

put_box die [$block getDieArea]

foreach row [$block getRows] {
    put_box row [$row getBBox]
}

# Fill and antenna cells are left out, so that the cells show where the
# logic is dense.
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getType] {
        CORE        { put_box cell [$inst getBBox] }
        BLOCK       { put_box macro [$inst getBBox] [$inst getName] }
        PAD*        { put_box pad [$inst getBBox] }
        COVER       { put_box bond [$inst getBBox] }
    }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Each group is marked by a square of at least 40 um round its cells, since
# its own outline is a few pixels wide at the picture's scale.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(tile_\d+_\d+|bank_[a-z]+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $spare_groups $group]} {
            lassign [dict get $spare_groups $group] x0 y0 x1 y1
            dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set half [expr {20.0 * $micron}]
dict for {group corners} $spare_groups {
    lassign $corners x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set kind [expr {[string match bank_* $group] ? "spare_bank" : "spare_cluster"}]
    puts $handle [format "%s %.3f %.3f %.3f %.3f %s" $kind \
        [expr {(min($x0, $x - $half)) / $micron}] [expr {(min($y0, $y - $half)) / $micron}] \
        [expr {(max($x1, $x + $half)) / $micron}] [expr {(max($y1, $y + $half)) / $micron}] $group]
}

# ----------------------------------------------------------------------------
# Supply ring and straps
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ni {RING STRIPE}} {
                continue
            }
            put_box [string tolower [$net getName]] $sbox [[$sbox getTechLayer] getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trunk and H-tree
# ----------------------------------------------------------------------------

# The trunk starts on the net that the clk pad drives into the core.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
        set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set clock_nets [list \
    trunk [$pad_net getName] \
    trunk clk_trunk \
    htree clk_htree \
    htree clk_hbar_w \
    htree clk_hbar_e]

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach {kind name} $clock_nets {
    set wire [[$block findNet $name] getWire]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![$segment isVia]} {
                put_box $kind $segment [[$segment getTechLayer] getName]
            }
        }
    }
}

close $handle
