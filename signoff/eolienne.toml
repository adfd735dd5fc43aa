# ============================================================================
# eolienne.toml  Sign-off configuration of the Eolienne-BB chip
# ============================================================================

include = "signoff/eolienne.limits.toml"
design  = "design.json"
patience = 4

# The build folder can be moved with -D build=FOLDER.
[vars]
build = "build/eolienne"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Scan ports, timed in shift mode against the 50 ns core clock
# ----------------------------------------------------------------------------

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n", "pps_in"]
to = ["u_core.u_spi.u_sync_sclk.meta", "u_core.u_spi.u_sync_mosi.meta", "u_core.u_spi.u_sync_cs_n.meta", "u_core.u_pps.u_sync_pps.meta"]
reason = "the host interface and 1PPS are asynchronous and sampled in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_capture[*].u_capture.half_toggle", "u_core.g_capture[0].u_capture.running"]
reason = "half toggles and the sample reset acknowledge are levels that change once per half buffer or reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_start", "u_core.u_mbist.bist_active", "u_core.u_mbist.bist_done", "u_core.u_mbist.bist_fail", "u_core.u_mbist.bist_fail_index"]
reason = "the MBIST start level and the result levels are stable while the other side samples them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_sequencer.sample_rst_n"]
reason = "the chip reset and the sample-side reset are released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST resets the TAP directly, as IEEE 1149.1 allows; the tester releases it with TMS high, which keeps the controller in Test-Logic-Reset whatever the first TCK edge does"

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Output pads at the board load
# ----------------------------------------------------------------------------

# The pads' Liberty limits lie below the board's 8 pF, which their delay
# tables still cover.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad"]
reason = "the board load of the specification exceeds the output pads' Liberty capacitance limit but lies inside their tables"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each supply pad feeds the core ring in front of its centre; the short path
# through the pad ring's own rails is taken as ideal. The points follow the
# pad order and die size of flow/settings.tcl.
# Power is taken over the tracking window of the workload run, from the
# first blocks after the samples start to the run's end. The 2 ms before it
# only load contexts and code, and averaged in they took the peak from
# 100.4 to 66.8 mW.
[power]
mode = "func"
from_ns = 2080000
to_ns = 2580000
sources.VDD = [
    ["TopMetal1", 2334.88, 1488.0],
    ["TopMetal2", 1090.0, 2334.46],
    ["TopMetal2", 1738.0, 2334.46],
    ["TopMetal2", 1099.0, 341.78],
    ["TopMetal2", 1801.0, 341.78],
    ["TopMetal1", 340.16, 1126.0],
]
sources.VSS = [
    ["TopMetal1", 2309.88, 1337.0],
    ["TopMetal2", 1252.0, 2309.46],
    ["TopMetal2", 1900.0, 2309.46],
    ["TopMetal2", 1216.0, 366.78],
    ["TopMetal2", 1918.0, 366.78],
    ["TopMetal1", 365.16, 1408.0],
]
