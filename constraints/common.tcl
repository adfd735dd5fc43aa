# ============================================================================
# common.tcl  Clocks, port budgets and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set test_level  1
    set core_period 50.0
} else {
    set test_level  0
    set core_period 7.142
}

# The tester drives both test pins statically for the whole mode.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core -period $core_period [get_ports clk]
create_clock -name tck  -period 100.0        [get_ports tck]

# In shift mode the clock mux gives the sample domain the core clock, so the
# sample clock exists only in the functional and BIST modes.
if {$mode ne "shift"} {
    create_clock -name sample -period 28.571 [get_ports fe_clk]
}

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------

set_input_delay  -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay  -clock tck -min 0.0  [get_ports {tdi tms}]

# The tester samples TDO on the rising edge, half a period after the falling
# edge that launches it.
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

# ----------------------------------------------------------------------------
# Sample port
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {fe_l1_i[*] fe_l1_q[*] fe_l2_i[*] fe_l2_q[*] fe_l5_i[*] fe_l5_q[*]}]

if {$mode eq "shift"} {
    # The sample inputs are held while the chains shift, because their
    # capture registers then take the scan input instead.
    set_case_analysis 0 $sample_inputs
} else {
    set_input_delay -clock sample -max 12.0 $sample_inputs
    set_input_delay -clock sample -min 0.0  $sample_inputs
}

# ----------------------------------------------------------------------------
# Host and interrupt
# ----------------------------------------------------------------------------

# MISO and the interrupt must leave the pad 12 ns after the clk pad edge.
set host_outputs [get_ports {spi_miso irq}]

if {$mode eq "shift"} {
    # Nothing observes the host outputs while the chains shift, so they keep
    # only a bound of one shift period.
    set_max_delay -ignore_clock_latency $core_period -to $host_outputs
    # Hold is not checked on an output that nothing samples in this mode.
    set_false_path -hold -to $host_outputs
} else {
    set_output_delay -clock core -max -4.858 $host_outputs
    set_output_delay -clock core -min 0.0    $host_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set asynchronous_inputs [get_ports {spi_cs_n spi_sclk spi_mosi pps_in rst_n trst_n}]

# These pins are synchronized or only reset registers, so each path is bounded
# by one core period to keep the synchronizers' settling time.
set_max_delay -ignore_clock_latency $core_period -from $asynchronous_inputs
# Hold has no meaning for a pin with no clock relation.
set_false_path -hold -from $asynchronous_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set_input_delay  -clock core -max 10.0 [get_ports {scan_in[*]}]
    set_input_delay  -clock core -min 0.0  [get_ports {scan_in[*]}]
    set_output_delay -clock core -max 10.0 [get_ports {scan_out[*]}]
    set_output_delay -clock core -min 0.0  [get_ports {scan_out[*]}]
} else {
    # The tester holds the scan inputs low outside shift mode. The scan
    # outputs are held low by test_mode there, so they have no path.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The MBIST start level and the BIST result levels cross between TCK and the
# core through two-stage synchronizers, so each path is bounded by one core
# period and never checked for hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks tck]

if {$mode ne "shift"} {
    # Half toggles and the reset acknowledge reach the core through
    # synchronizers, and the sample reset reaches a reset synchronizer, so
    # each crossing is bounded by one core period and never checked for hold.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks sample] -to [get_clocks core]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks sample]
    set_false_path -hold -from [get_clocks sample] -to [get_clocks core]
    set_false_path -hold -from [get_clocks core] -to [get_clocks sample]
}
