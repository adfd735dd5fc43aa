# ============================================================================
# spares_off_tree.tcl  Placed database with a spare register on a gate
# ============================================================================

# A spare register of the CSR bank takes its clock from the first clock
# gate, so scripts/check_spares.tcl must fail on
# build/eolienne/spares_off_tree.odb.
source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}

set clock [[$block findInst spare_bank_csr_flop_0] findITerm CLK]
$clock disconnect
$clock connect $gated

write_db $build_dir/spares_off_tree.odb
