# ============================================================================
# scan_chains.tcl  Two scan chains stitched in placement order
# ============================================================================

source flow/settings.tcl
open_stage $build_dir/3_2_spares.odb

set block [ord::get_db_block]

proc pad_net {port} {
    set bterm [$::block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            set core_pin [expr {[$inst findITerm p2c] ne "NULL" ? "p2c" : "c2p"}]
            return [[$inst findITerm $core_pin] getNet]
        }
    }
    utl::error FLW 40 "No pad found on $port."
}

proc output_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block [[$iterm getInst] getName]_scan]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Scan registers in placement order
# ----------------------------------------------------------------------------

# Bands of 30 um are walked west to east and back, so each link is short.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / $scan_band)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend registers [list $band $key $inst]
    }
}
# The outer sort sets the order and the stable inner one breaks its ties.
set registers [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $registers]] {lindex $entry 2}]

# A chain may not end on a synchronizer's first stage, so the split point
# moves past one.
set chain_count [llength $scan_chains]
set length [expr {([llength $registers] + $chain_count - 1) / $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {min($start + $length, [llength $registers]) - 1}]
    while {[regexp $synchronizer_first_stage [[lindex $registers $end] getName]]} {
        incr end -1
    }
    lappend chains [lrange $registers $start $end]
    set start [expr {$end + 1}]
}
if {$start != [llength $registers]} {
    utl::error FLW 41 "The last chain would end on a synchronizer's first stage."
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set enable [pad_net scan_en]
set test_mode [pad_net test_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
foreach chain $chains ports $scan_chains {
    lassign $ports scan_in scan_out
    set previous [pad_net $scan_in]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net [$inst findITerm Q]]
    }

    # The last register would otherwise drive the board's 8 pF at every
    # functional edge, so the output is held low unless test_mode is high.
    # The gate stands at the core's edge in front of its pad, because its
    # output is constant in the functional mode, where repair_design leaves
    # it alone, and a long wire there broke the pad input's slew limit.
    set index [string map {scan_out "" \[ "" \] ""} $scan_out]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    set out_net [pad_net $scan_out]
    foreach iterm [$out_net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pin_box [$iterm getBBox]
        }
    }
    set core [$block getCoreArea]
    set inset [expr {10 * [$block getDbUnitsPerMicron]}]
    set gate_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set gate_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm X] connect $gated

    # The core ties each scan output low, and the gate replaces the tie.
    foreach iterm [$out_net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            $iterm disconnect
            $iterm connect $gated
        }
    }
    if {[llength [$out_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$out_net getITerms] 0] getInst]
        odb::dbNet_destroy $out_net
    }
    utl::info FLW 42 "Chain $scan_in to $scan_out holds [llength $chain] registers."
}

write_stage $build_dir/3_3_scan_chains.odb
