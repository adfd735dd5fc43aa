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
    set handle [open [file rootname $spef].source w]
    puts $handle [lindex [exec sha256sum $odb] 0]
    close $handle
}

# A routed database is extracted once. The stage that routes it writes its
# parasitics, and the stage after it reads them again only while the
# database's hash equals the one recorded beside them.
proc routed_parasitics {odb spef} {
    set source [file rootname $spef].source
    set files [list $spef $source {*}[lmap corner [dict keys $::capacitance_scale] {
        expr {"[file rootname $spef]_$corner.spef"}
    }]]
    if {[llength [lmap file $files {expr {[file exists $file] ? [continue] : $file}}]] == 0} {
        set handle [open $source]
        set recorded [string trim [read $handle]]
        close $handle
        if {$recorded eq [lindex [exec sha256sum $odb] 0]} {
            puts "parasitics of $odb taken from $spef"
            return
        }
    }
    extract_routes $odb $spef
}

# The parasitics of one database copied beside another, equal one
proc copy_parasitics {from to} {
    foreach suffix [list .spef .source {*}[lmap corner [dict keys $::capacitance_scale] {expr {"_$corner.spef"}}]] {
        if {[file exists [file rootname $from]$suffix]} {
            file copy -force [file rootname $from]$suffix [file rootname $to]$suffix
        }
    }
}

# Every net with a non-default rule, the clock trunk, must reach all its
# pins in the extracted parasitics. Run S's first ECO round left 36 um of
# the trunk's Metal5 out between its buffer and the H-tree's, and neither
# the router nor the flow's timing noticed: the trunk merely read 0.27 ns
# faster, until sign-off's routing and parasitics checks failed on it.
# The open nets are returned with their unreached pins, and any other fault
# of the file stops the stage.
proc open_trunk_nets {block spef} {
    set names [dict create]
    foreach net [trunk_nets $block] {
        dict set names [$net getName] 1
    }
    if {![dict size $names]} {
        utl::error FLW 72 "No net with a non-default rule to check in $spef."
    }
    set handle [open $spef]
    set indices [dict create]
    set section ""
    set current ""
    set checked 0
    set open_nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $names $name]} {
                dict set indices $index $name
            }
            continue
        }
        if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
            set current [expr {[dict exists $indices $index] ? $index : ""}]
            set pins {}
            set driver ""
            set edges {}
            continue
        }
        if {$current eq ""} {
            continue
        }
        switch -glob -- $line {
            "\*CONN*" { set section conn; continue }
            "\*CAP*"  { set section cap; continue }
            "\*RES*"  { set section res; continue }
            "\*END*" {
                set reached [dict create $driver 1]
                set grown 1
                while {$grown} {
                    set grown 0
                    foreach {a b} $edges {
                        if {[dict exists $reached $a] != [dict exists $reached $b]} {
                            dict set reached $a 1
                            dict set reached $b 1
                            set grown 1
                        }
                    }
                }
                set unreached [lmap pin $pins {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
                set name [dict get $indices $current]
                if {$driver eq "" || [llength $unreached]} {
                    utl::warn FLW 71 "$name is open in $spef: [join $unreached {, }] not reached from its driver."
                    lappend open_nets $name
                }
                incr checked
                set current ""
                continue
            }
        }
        set fields [regexp -all -inline {\S+} $line]
        if {$section eq "conn" && [lindex $fields 0] eq "*I"} {
            lappend pins [lindex $fields 1]
            if {[lindex $fields 2] eq "O"} {
                set driver [lindex $fields 1]
            }
        } elseif {$section eq "res" && [llength $fields] >= 4} {
            lappend edges [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $handle
    if {$checked != [dict size $names]} {
        utl::error FLW 73 "$spef holds $checked of the [dict size $names] nets with a non-default rule."
    }
    if {![llength $open_nets]} {
        puts "trunk parasitics: $checked nets with a non-default rule reach all their pins"
    }
    return $open_nets
}

proc check_trunk_parasitics {block spef} {
    if {[llength [open_trunk_nets $block $spef]]} {
        utl::error FLW 76 "The trunk is open in $spef."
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
