# ============================================================================
# spares_driving_output.tcl  Placed database with a spare output in use
# ============================================================================

# A spare inverter of the host bank drives the test mode input of the first
# scan output gate, so scripts/check_spares.tcl must fail on
# build/eolienne/spares_driving_output.odb.
source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb
set block [ord::get_db_block]

set inverter [$block findInst spare_bank_host_inv_0]
set load [[$block findInst scan_out_gate_0] findITerm B]
set net [odb::dbNet_create $block spare_bank_host_inv_0_used]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $net
$inverter setDoNotTouch 1
$load disconnect
$load connect $net

write_db $build_dir/spares_driving_output.odb
