# ============================================================================
# clock_shift.tcl  Arrival at every core clock tree cell, and the parasitics
# ============================================================================

# Writes, for one routed database at the slow corner, the arrival at the
# output of each buffer, inverter and clock gate of the core clock's tree,
# and the extracted parasitics, so that eco/clock_shift.py can tell where
# two databases' trees begin to differ and which neighbours changed the
# coupling of those nets. Run from the project root:
#   CHECK_DATABASE=FILE SHIFT_OUT=PREFIX openroad -exit -no_splash -threads 1 eco/clock_shift.tcl
# It writes PREFIX.tree.txt (depth, cell, master, output net, arrival in ns,
# the net's routed length in um) and PREFIX.spef.

source flow/settings.tcl
foreach name {CHECK_DATABASE SHIFT_OUT} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set prefix $::env(SHIFT_OUT)

read_db $::env(CHECK_DATABASE)
foreach file [dict get $corner_libs slow] {
    read_liberty $file
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $prefix.spef
read_spef $prefix.spef
# Times the design once, so that every pin has its arrival.
report_worst_slack -max

set block [ord::get_db_block]
set start ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set start [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$start eq ""} {
    puts "ERROR: no pad drives the core clock"
    exit 1
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return [expr {$length / 1000.0}]
}

# Breadth first from the pad: a buffer, an inverter or a clock gate entered
# at its clock or data input passes the clock on; registers and macros end it.
set handle [open $prefix.tree.txt w]
set queue [list [list $start 0]]
set seen [dict create]
set cells 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set passes [expr {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"
                          || [regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"}]
        if {!$passes} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set name [[$output getMTerm] getName]
            set arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
            puts $handle [format "%d %s %s %s %s %.1f" [expr {$depth + 1}] [$inst getName] $master \
                [[$output getNet] getName] $arrival [routed_length [$output getNet]]]
            incr cells
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
}
close $handle
puts "clock_shift: $cells tree cells written to $prefix.tree.txt"
if {$cells == 0} {
    puts "ERROR: no tree cell found below the clock pad"
    exit 1
}
