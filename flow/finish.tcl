# ============================================================================
# finish.tcl  Fill cells, seal ring, GDS stream and density fill
# ============================================================================

source flow/settings.tcl
read_db $build_dir/5_eco.odb

set block  [ord::get_db_block]
set kit    $::env(PDK_ROOT)/ihp-sg13g2
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# The rows were filled before detailed routing. This pass only closes gaps
# that the repairs left, with fill cells that hold no decap.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage   $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# KLayout technology with this run's LEF files
# ----------------------------------------------------------------------------

# LEF paths in a .lyt count from the DEF's folder, so they are written out
# in full. A DEF streamed with wrong paths loses its vias with a warning only.
set gds_files [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds]
foreach sram $srams {
    lappend gds_files $sram_dir/gds/$sram.gds
}

set handle [open $platform_dir/sg13g2.lyt]
set technology [read $handle]
close $handle
set lef_list [join [lmap lef $lef_files {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>\s*</lef-files>} $technology $lef_list technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform_dir/sg13g2.map</map-file>" technology
set handle [open $build_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $kit/libs.tech/klayout/tech/scripts/sealring.py \
    -rd width=[expr {[$die dx] / double($dbu)}] \
    -rd height=[expr {[$die dy] / double($dbu)}] \
    -rd output=$build_dir/6_sealring.gds \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------------

# Some bit-cell frames in the kit's SRAM layouts are empty cells.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_(1P|2P)_BITKIT_.*}
exec klayout -zz -r $flow_home/util/def2stream.py \
    -rd tech_file=$build_dir/6_final.lyt \
    -rd layer_map= \
    -rd in_def=$build_dir/6_final.def \
    -rd design_name=$design \
    -rd in_files=[join $gds_files] \
    -rd seal_file=$build_dir/6_sealring.gds \
    -rd out_file=$build_dir/6_unfilled.gds \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The kit's filler.py leaves Activ, GatPoly and Metal1 under their density
# limits on this die and puts fill inside the SRAMs and pads, so the fill is
# drawn by fill.py in tiles. Its Metal1 blocks sit between the row rails.
set row_y [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 1] / double($dbu)}]
exec klayout -zz -r flow/fill.py \
    -rd input_file=$build_dir/6_unfilled.gds \
    -rd output_file=$build_dir/6_final.gds \
    -rd row_y=$row_y \
    >@ stdout 2>@ stderr
