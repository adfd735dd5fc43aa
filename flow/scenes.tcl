# ============================================================================
# scenes.tcl  Extracted timing of a routed database in two modes
# ============================================================================

# Nominal extraction in a session of its own, because extraction drops the
# router's patches from the database that it reads.
proc extract_routes {odb spef} {
    set script [file rootname $spef]_extract.tcl
    set handle [open $script w]
    puts $handle "read_db $odb"
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules"
    puts $handle "write_spef $spef"
    close $handle
    exec openroad -exit -no_splash -threads 4 $script >@ stdout 2>@ stderr

    set nominal [open $spef]
    set text [read $nominal]
    close $nominal
    dict for {corner scale} $::capacitance_scale {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            utl::error FLW 60 "$spef has no capacitance unit of 1 pF to scale."
        }
        set handle [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

# The functional and shift modes at both corners. The BIST mode's
# constraints equal the functional ones. Shift mode times the scan inputs
# and the sample reset synchronizer against the core clock, which the
# functional mode leaves to the crossing bounds.
proc load_scenes {spef} {
    dict for {corner files} $::corner_libs {
        foreach file $files {
            read_liberty $file
        }
    }
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach corner {slow fast} {
        read_spef -name $corner [file rootname $spef]_$corner.spef
    }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner] -spef $corner
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc gate_enable_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            lappend pins [sta::find_pin [$inst getName]/GATE]
        }
    }
    if {![llength $pins]} {
        utl::error FLW 62 "No clock gate enable to time."
    }
    return $pins
}

proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts "scene $scene"
        report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1
    }
    set gates [gate_enable_pins]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts "clock gate enables, [llength $gates] gates, scene $scene"
        report_checks -scenes $scene -to $gates -path_delay min_max -format end -group_path_count 1
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
