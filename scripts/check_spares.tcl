# ============================================================================
# check_spares.tcl  Spare groups, their ties, clock, chains and places
# ============================================================================

# Run from the project root:
#   [CHECK_DATABASE=FILE] [CHECK_PLACED=FILE] openroad -exit -no_splash scripts/check_spares.tcl
# CHECK_PLACED is the detailed placement, where every spare is locked.

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/6_final.odb"}]
set placed   [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build_dir/3_5_detail_place.odb"}]

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# ----------------------------------------------------------------------------
# Places at detailed placement
# ----------------------------------------------------------------------------

set reference [odb::dbDatabase_create]
odb::read_db $reference $placed
set placed_spares [dict create]
foreach inst [[[$reference getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set placed_spares [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
odb::dbDatabase_destroy $reference

read_db $database
set block [ord::get_db_block]
set flop_master [scan_flop_master $block]

# ----------------------------------------------------------------------------
# Groups and their contents
# ----------------------------------------------------------------------------

set expected [dict create]
for {set column 0} {$column < $spare_tiles} {incr column} {
    for {set row 0} {$row < $spare_tiles} {incr row} {
        dict set expected spare_tile_${column}_${row}_ $spare_cluster
    }
}
foreach unit [dict keys $spare_banks] {
    dict set expected spare_bank_${unit}_ $spare_bank
}

set found [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_(?:tile_[0-9]+_[0-9]+|bank_[a-z]+)_)[a-z0-9]+_[0-9]+$} $name -> group]
        && [dict exists $expected $group]} {
        dict lappend found $group $inst
    } elseif {[string match spare_* $name]} {
        fail "$name belongs to no spare group"
    }
}

# Kind and group of each spare instance by name, for the checks below
set kinds [dict create]
set group_of [dict create]
set groups_listed {}
dict for {group table} $expected {
    if {![dict exists $found $group]} {
        fail "group [string trimright $group _] is missing"
        continue
    }
    set missing {}
    foreach {kind master count} $table {
        if {$master eq "scan"} {
            set master $flop_master
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [$block findInst $group${kind}_$index]
            if {$inst eq "NULL"} {
                lappend missing ${kind}_$index
                continue
            }
            dict set kinds [$inst getName] $kind
            dict set group_of [$inst getName] $group
            if {[[$inst getMaster] getName] ne $master} {
                fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
            }
        }
    }
    if {[llength $missing]} {
        fail "group [string trimright $group _] is incomplete, without [join $missing {, }]"
    }
    lappend groups_listed $group
}

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts [format "%-24s %9s %9s %6s %9s" group x_um y_um cells area_um2]
set total_area 0.0
set total_cells 0
set by_kind [dict create]
foreach group $groups_listed {
    set insts [dict get $found $group]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [area_of $inst]}]
        if {[dict exists $kinds [$inst getName]]} {
            set key [list [dict get $kinds [$inst getName]] [[$inst getMaster] getName]]
            dict incr by_kind $key
        }
    }
    puts [format "%-24s %9s %9s %6d %9.1f" [string trimright $group _] [microns [tcl::mathfunc::min {*}$xs]] \
        [microns [tcl::mathfunc::min {*}$ys]] [llength $insts] $area]
    set total_area [expr {$total_area + $area}]
    incr total_cells [llength $insts]
}
puts ""
puts [format "%-8s %-22s %6s" kind master cells]
foreach {kind master count} [concat $spare_cluster $spare_bank] {
    if {$master eq "scan"} {
        set master $flop_master
    }
    set key [list $kind $master]
    if {[dict exists $by_kind $key]} {
        puts [format "%-8s %-22s %6d" $kind $master [dict get $by_kind $key]]
        dict unset by_kind $key
    }
}
puts [format "spare groups %d, cells %d, area %.1f um2" [llength $groups_listed] $total_cells $total_area]
puts ""

# ----------------------------------------------------------------------------
# Ties and outputs
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Tie cell of the group that drives a net, or an empty string
proc tie_on {net group} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]
            && [string match $group* [$inst getName]]} {
            return [[$inst getMaster] getName]
        }
    }
    return ""
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

dict for {name kind} $kinds {
    set inst  [$block findInst $name]
    set group [dict get $group_of $name]
    if {$kind in {tielo tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "flop"} {
            if {$pin eq "D" && [tie_on $net $group] eq ""} {
                fail "[pin_name $iterm] is not on a tie of its group ([net_name $net])"
            }
            if {$pin eq "RESET_B" && [tie_on $net $group] ne "sg13g2_tiehi"} {
                fail "[pin_name $iterm] is not held inactive by the group's tiehi ([net_name $net])"
            }
            continue
        }
        if {[$iterm isInputSignal] && [tie_on $net $group] eq ""} {
            fail "[pin_name $iterm] is not on a tie of its group ([net_name $net])"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : [pin_name $load]}}]
            lappend loads {*}[lmap bterm [$net getBTerms] {$bterm getName}]
            if {[llength $loads]} {
                set more [expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more" : ""}]
                fail "[pin_name $iterm] drives net [$net getName], to [lindex $loads 0]$more"
            }
        }
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        fail "$name is not dont-touch"
    }
}

# ----------------------------------------------------------------------------
# Clock and scan chains of the flip-flops
# ----------------------------------------------------------------------------

# Pad whose core-side pin drives a net, and the port on its pad pin
proc pad_port {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$inst getMaster] isPad]} {
            set pad_net [[$inst findITerm pad] getNet]
            if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]]} {
                return [[lindex [$pad_net getBTerms] 0] getName]
            }
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks from a pin back through cells whose masters match the pattern, and
# returns the pin's source: a port, a chain register or the cell where the
# walk stops.
proc trace_back {iterm pattern} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return [list open ""]
        }
        set port [pad_port $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list undriven [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            return [list chain [$inst getName]]
        }
        if {![regexp $pattern $master]} {
            return [list cell "[$inst getName] ($master)"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list deep [$net getName]]
}

set repeaters {^sg13g2_(buf|inv)_[0-9]+$}
set delays    {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$}
dict for {name kind} $kinds {
    if {$kind ne "flop"} {
        continue
    }
    set inst [$block findInst $name]

    lassign [trace_back [$inst findITerm CLK] $repeaters] source detail
    if {$source ne "port" || $detail ne "clk"} {
        fail [string trim "$name/CLK is off the ungated core tree: $source $detail"]
    }

    lassign [trace_back [$inst findITerm SCD] $delays] source detail
    if {!($source eq "chain" || ($source eq "port" && [string match scan_in* $detail]))} {
        fail [string trim "$name/SCD is off the scan chains: $source $detail"]
    }

    lassign [trace_back [$inst findITerm SCE] {^sg13g2_buf_[0-9]+$}] source detail
    if {$source ne "port" || $detail ne "scan_en"} {
        fail [string trim "$name/SCE is off the scan enable: $source $detail"]
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

dict for {name kind} $kinds {
    set inst [$block findInst $name]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_spares $name]} {
        fail "$name has no place in $placed"
    } elseif {[dict get $placed_spares $name] ne $place} {
        lassign [dict get $placed_spares $name] x y orient
        fail "$name moved from ([microns $x], [microns $y]) $orient to ([microns [lindex $place 0]], [microns [lindex $place 1]]) [lindex $place 2]"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is [$inst getPlacementStatus], not LOCKED"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [expr {$failures ? "CHECK SPARES FAIL" : "CHECK SPARES PASS"}]
exit [expr {$failures > 0}]
