# ============================================================================
# scan_chain_order.tcl  Scan chain order read from the final database
# ============================================================================

# Run from the project root:
#   [CHECK_DATABASE=FILE] [SCAN_ORDER=FILE] openroad -exit -no_splash scripts/scan_chain_order.tcl
# Each chain is traced from its scan_in pad through scan data inputs,
# buffers, inverters, lockup latches and the scan output gate to its
# scan_out pad. The order file holds one line per register, numbered from
# scan_in, with the inversion between scan_in and that register.

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/6_final.odb"}]
set output   [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "$build_dir/sim/capture/scan_order.txt"}]

read_db $database
set block [ord::get_db_block]

# The database escapes brackets, the netlist names do not
proc netlist_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc pad_core_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 80 "No port $port in $::database."
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    utl::error FLW 81 "No input pad on $port."
}

# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------

# Scan registers and scan output pads reached from a net, each with the
# inversion on the way. A load that leads to neither is functional logic.
proc successors {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 40} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list register $inst 0]
        } elseif {$pin eq "c2p" && [netlist_name [[$inst findITerm pad] getNet]] in $::scan_outputs} {
            lappend found [list output $inst 0]
        } elseif {$pin eq "A" && ([regexp {^sg13g2_(buf|dlygate)} $master] || [string match scan_out_gate_* [$inst getName]])} {
            lappend found {*}[successors [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } elseif {$pin eq "A" && [regexp {^sg13g2_inv} $master]} {
            foreach item [successors [[$inst findITerm Y] getNet] [expr {$depth + 1}]] {
                lset item 2 [expr {1 - [lindex $item 2]}]
                lappend found $item
            }
        } elseif {$pin eq "D" && [regexp {^sg13g2_dl[lh]} $master]} {
            lappend ::lockups [netlist_name $inst]
            lappend found {*}[successors [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_registers
    }
}

set scan_outputs [lmap ports $scan_chains {lindex $ports 1}]
set lockups {}
set lines [list "scan_registers $scan_registers"]
foreach ports $scan_chains {
    lassign $ports scan_in scan_out
    set chain [lsearch -exact $scan_chains $ports]
    set net [pad_core_net $scan_in]
    set parity 0
    set length 0
    set end open
    while {1} {
        set found [successors $net 0]
        if {[llength $found] != 1} {
            set end [expr {[llength $found] ? "fanout" : "open"}]
            break
        }
        lassign [lindex $found 0] kind inst inversion
        set parity [expr {$parity ^ $inversion}]
        if {$kind eq "output"} {
            set end [netlist_name [[$inst findITerm pad] getNet]]
            break
        }
        if {[info exists visited($inst)]} {
            set end loop
            break
        }
        set visited($inst) 1
        lappend lines "register $chain $length [netlist_name $inst] $parity"
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    lappend lines "chain $chain $scan_in $scan_out $end $length $parity"
    utl::info FLW 82 "Chain $scan_in ends at $end after $length registers."
}
foreach lockup [lsort -unique $lockups] {
    lappend lines "lockup $lockup"
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
utl::info FLW 83 "$scan_registers scan registers in the database, order written to $output."
