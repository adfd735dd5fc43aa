# ============================================================================
# spares_untied_input.tcl  Placed database with a spare input off its tie
# ============================================================================

# Input A of a NAND gate in the cluster of tile 0 0 moves from its tie to the
# test mode net, so scripts/check_spares.tcl must fail on
# build/eolienne/spares_untied_input.odb.
source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb
set block [ord::get_db_block]

foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set test_mode [[[$iterm getInst] findITerm p2c] getNet]
    }
}

set gate [$block findInst spare_tile_0_0_nand2_0]
set pin  [$gate findITerm A]
set tie  [$pin getNet]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $test_mode
$gate setDoNotTouch 1
$tie setDoNotTouch 1

write_db $build_dir/spares_untied_input.odb
