# ============================================================================
# settings.tcl  Views and targets shared by the layout stages
# ============================================================================

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eolienne"}]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set srams {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach sram $srams {
    lappend lef_files $sram_dir/lef/$sram.lef
}

# The kit's SRAM views stop at -55 C, the cells' at -40 C.
set corner_libs [dict create \
    slow [list \
        $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
    fast [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach sram $srams {
    dict lappend corner_libs slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

proc read_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# A pattern in the constraints that matches nothing stops the stage, where
# the timer would only warn.
proc read_constraints {file} {
    set finders {get_ports get_pins get_cells get_nets get_clocks}
    foreach finder $finders {
        rename ::$finder ::loose_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set found [uplevel 1 [list ::loose_FINDER {*}$args]]
            if {![llength $found]} {
                utl::error FLW 2 "FINDER $args matches nothing."
            }
            return $found
        }]
    }
    read_sdc $file
    foreach finder $finders {
        rename ::$finder {}
        rename ::loose_$finder ::$finder
    }
}

# Pads, clock gates and the kit's other special cells stay out of repair.
# A fanout tree of the smallest buffer lost 0.9 ns between nominal and
# sign-off capacitance, so repairs take the larger ones.
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_buf_1
}

# Sign-off's slow and fast parasitics scale the extracted capacitance by 1.12
# and 0.88 from nominal, so the estimates of every stage do the same.
set capacitance_scale {slow 1.12 fast 0.88}

proc set_corner_rc {corners} {
    source $::platform_dir/setRC.tcl
    set handle [open $::platform_dir/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach corner $corners {
        set scale [dict get $::capacitance_scale $corner]
        foreach line $lines {
            if {[regexp {^(set_layer_rc|set_wire_rc) (.*) -capacitance (\S+)$} $line -> command options capacitance]} {
                $command -corner $corner {*}$options -capacitance [expr {$capacitance * $scale}]
            }
        }
    }
}

# Slow edges from weak drivers grew into slew misses at the SRAM pins two or
# three cells downstream, so repairs hold every pin to 0.75 ns, well inside
# the cells' own limit of 2.5 ns.
set max_transition 0.75

proc open_stage {odb {corners {slow fast}}} {
    read_db $odb
    read_libraries $corners
    read_constraints constraints/func.sdc
    set_max_transition $::max_transition [current_design]
    set_corner_rc $corners
    set_dont_use $::dont_use_cells
}

# Every supply pin must be on a net before a database is written, because a
# supply net marked dont-touch is skipped by global_connect with a warning
# only.
proc write_stage {odb} {
    global_connect
    set block [ord::get_db_block]
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $unconnected]} {
        utl::error FLW 20 "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]."
    }
    write_db $odb
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Pad row from the die edge: 70 um seal ring offset and 70 um bond pad,
# then 180 um pads and a 60 um margin that holds the core ring.
set core_side    1915.0
set io_offset    140.0
set pad_length   180.0
set pad_width    80.0
set core_margin  60.0
set core_origin  [expr {$io_offset + $pad_length + $core_margin}]
set die_side     [expr {$core_side + 2 * $core_origin}]

# Cells without fill or decap, plus macros, over the core on the final layout
set utilization_target 53.0

# Pad order per edge, north and south from west to east, east and west from
# south to north
set pad_order {
    west {
        IOVSS fe_l5_i[0] fe_l5_i[1] fe_l5_q[0] fe_l5_q[1] VDD fe_clk VSS
        fe_l2_i[0] fe_l2_i[1] fe_l2_q[0] fe_l2_q[1] fe_l1_i[0] IOVDD
    }
    north {
        fe_l1_i[1] fe_l1_q[0] fe_l1_q[1] IOVDD VDD VSS IOVSS IOVDD VDD VSS
        IOVSS clk
    }
    east {
        IOVSS spi_cs_n spi_sclk spi_mosi spi_miso IOVDD VSS VDD IOVSS pps_in
        irq rst_n IOVDD
    }
    south {
        IOVSS tck tms tdi tdo trst_n VDD VSS scan_en test_mode scan_in[0]
        scan_in[1] VDD VSS scan_out[0] scan_out[1] IOVDD
    }
}

set supply_pad_masters {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every signal pin of the kit's SRAMs is on the bottom edge, so R0 faces the
# pins south and MX faces them north.
set macro_rows {
    north {orient R0 macros {u_sb_l1 u_sb_l2}}
    south {orient MX macros {u_sb_l5 u_ctx}}
}
# The column's shelves, top to bottom. Shelves face each other in pairs, so
# that the banks' logic and the processor each sit in one channel instead of
# spreading over several, which vertical routes cannot cross over the macros.
set macro_shelves {
    {orient R0 macros {u_acc0}}
    {orient MX macros {u_acc1}}
    {orient R0 macros {u_imem0 u_imem1}}
    {orient MX macros {u_imem2 u_imem3}}
    {orient R0 macros {u_dmem0 u_dmem1}}
}

# Depth shares of the column's channels, top to bottom: under the north row,
# banks, processor, over the south row. The processor's channel takes most,
# because with less the processor spilled into the banks' channel and its
# nets crossed the shelves between.
set channel_shares {1 1.2 5 1.8}

# Macros of one shelf stand apart by this much, which leaves a vertical
# routing gap between them.
set shelf_spacing 40.0

set macro_halo    20.0
set channel_depth 100.0

# The east column stands off the core's east edge, so that nets between its
# channels pass east of the shelves instead of around their west ends. The
# channel holds no cells, because at 60 um with cells in it the processor's
# nets between channels spilled into the pad ring.
set east_channel  120.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by input and output port
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
}
set scan_band 30.0

# First stages of sync_2ff (meta) and reset_sync (stage1)
set synchronizer_first_stage {\.(meta|stage1)\$}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Contents of a group by kind: master and count. The master "scan" stands
# for the scan flip-flop that scan replacement gave the core's reset
# flip-flops.
set spare_cluster {
    nand2  sg13g2_nand2_1        2
    nor2   sg13g2_nor2_1         2
    a21oi  sg13g2_a21oi_1        1
    o21ai  sg13g2_o21ai_1        1
    mux2   sg13g2_mux2_1         1
    inv    sg13g2_inv_1          2
    buf4   sg13g2_buf_4          1
    delay  sg13g2_dlygate4sd3_1  1
    tielo  sg13g2_tielo          1
    tiehi  sg13g2_tiehi          1
}
set spare_bank {
    nand2  sg13g2_nand2_1        2
    nor2   sg13g2_nor2_1         2
    a21oi  sg13g2_a21oi_1        1
    o21ai  sg13g2_o21ai_1        1
    mux2   sg13g2_mux2_1         2
    xor2   sg13g2_xor2_1         2
    inv    sg13g2_inv_1          2
    buf4   sg13g2_buf_4          1
    delay  sg13g2_dlygate4sd3_1  2
    flop   scan                  4
    tielo  sg13g2_tielo          1
    tiehi  sg13g2_tiehi          1
}

# Logic clusters on a grid of tiles over the core
set spare_tiles 5

# Register banks by the flip-flops of the units that they serve
set spare_banks {
    host      {u_core.u_regs.*}
    sequencer {u_core.u_sequencer.* u_core.u_monitor.*}
    bist      {u_core.u_mbist.* u_core.u_tap.*}
    csr       {u_core.u_cpu.u_csr.*}
}

# Width of the rows that a group is laid out in
set spare_width 30.0

# Inputs that sit at the level which passes the gate's other inputs (high on
# NAND and AND terms, low elsewhere), so that a change which uses one input
# of a gate can leave the rest on their tie.
set spare_high_pins {
    sg13g2_nand2_1 {A B}
    sg13g2_a21oi_1 {A1 A2}
    sg13g2_o21ai_1 {B1}
}

# Scan flip-flop master that scan replacement gave the reset flip-flops
proc scan_flop_master {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm RESET_B] ne "NULL"} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    if {![dict size $counts]} {
        utl::error FLW 90 "No scan flip-flop with a reset in the design."
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ring_width        20.0
set ring_spacing      5.0
set ring_offset       5.0
# TopMetal1 straps feed the Metal1 follow-pins through via stacks, so their
# pitch sets the length of rail that carries a cell's current. At 6 um every
# 90 um, a VSS rail beside an engine clock leaf buffer (sg13g2_buf_16) read
# 0.66 of its derated limit on the rail and 1.06 on the narrower pin shapes
# that the drop tool's current path takes across the cells' own rail (run F).
# Straps of 4 um every 60 um keep the same share of TopMetal1 and of the
# tracks that the via stacks take on Metal2 to Metal5, and feed each rail
# every 30 um instead of 45 um.
set strap_width       4.0
set strap_pitch       60.0
set top_strap_width   6.0
set top_strap_pitch   90.0
set rail_width        0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# At 0.50 the processor spread through the column's shelves into the
# channel under the data memories, and its nets there missed setup by
# 1.05 ns on the routes; at 0.60 it stays in its own channel. (The band
# that had once made 0.60 unroutable came from the scan chains' order.)
set place_density 0.60
set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 TopMetal1}

# Vertical tracks are the scarce ones, because the SRAMs block Metal2 to
# Metal4 and only Metal5 passes over them. The adjustments keep a little of
# Metal2 and Metal3 for pin access and leave the rest to the router, as the
# platform's own 0.05 does.
set layer_adjustments {
    Metal2 0.15
    Metal3 0.15
    Metal4 0.05
    Metal5 0.05
}
