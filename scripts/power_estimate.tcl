# ============================================================================
# power_estimate.tcl  Workload power of a database, per instance
# ============================================================================

# Run by scripts/power_by_unit.py, which sets POWER_STEP (netlist or power)
# and the POWER_* files.
foreach name {POWER_STEP POWER_ODB POWER_OUT POWER_SDC POWER_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set odb $::env(POWER_ODB)
set out $::env(POWER_OUT)
foreach file [list $odb {*}$::env(POWER_SDC) {*}$::env(POWER_LIBS)] {
    if {![file isfile $file]} {
        puts "Error: no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$::env(POWER_STEP) eq "netlist"} {
    read_db $odb
    write_verilog $out/netlist.v
    puts "NETLIST $out/netlist.v [llength [[ord::get_db_block] getInsts]] instances"
    exit 0
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set saif $::env(POWER_SAIF)
if {![file isfile $saif] || [file size $saif] == 0} {
    puts "Error: no activity file $saif"
    exit 1
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $odb

set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Typical corner, so the platform's nominal wire values apply unscaled.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS extracted, $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope TOP/eolienne_tb/dut $saif

# Every signal pin of a cell with a Liberty view must carry the simulated
# activity, clock pins included, or the figure is mostly the tool's defaults.
set pins 0
set annotated 0
set origins {}
set missing [open $out/unannotated.txt w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin in {user saif vcd}} {
            incr annotated
        } else {
            puts $missing [get_full_name $pin]
        }
    }
}
close $missing
set fraction [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "ANNOTATED %d of %d pins, %.4f (origins %s)" $annotated $pins $fraction $origins]
if {$fraction < $::env(POWER_ANNOTATED_MIN)} {
    puts "Error: the activity annotates [format %.1f [expr {100 * $fraction}]]% of the pins, under\
          [expr {100 * $::env(POWER_ANNOTATED_MIN)}]%, see $out/unannotated.txt"
    exit 1
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power > $out/report_power.txt
report_power -digits 4
set scene [sta::cmd_scene]
set power {}
set total 0.0
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst $scene]
    dict set power [get_full_name $inst] [list [get_property $inst ref_name] {*}$figures]
    set total [expr {$total + [lindex $figures 3]}]
}
puts [format "TOTAL %.3f mW" [expr {1e3 * $total}]]

# A flip-flop's clock pin power is its internal power with every other pin
# held at its simulated state and no transition. The states are read before
# any is set, because each change makes the next read propagate again.
set registers [all_registers -cells -edge_triggered]
set held {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -activity 0 -duty $duty
}
set clock_pin {}
foreach inst $registers {
    dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}
puts "CLOCK PINS [dict size $clock_pin] flip-flops"

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name figures} $power {
    set pin [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : "-"}]
    puts $table [join [list [string map {\\ {}} $name] {*}$figures $pin] \t]
}
close $table
puts "INSTANCES $out/instances.tsv"
