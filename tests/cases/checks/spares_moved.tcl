# ============================================================================
# spares_moved.tcl  Placed database with one spare shifted along its row
# ============================================================================

# The strong buffer of the cluster of tile 4 4 moves ten sites east, so
# scripts/check_spares.tcl, against the detailed placement, must fail on
# build/eolienne/spares_moved.odb.
source flow/settings.tcl
read_db $build_dir/3_5_detail_place.odb
set block [ord::get_db_block]

set buffer [$block findInst spare_tile_4_4_buf4_0]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 10 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$buffer setPlacementStatus LOCKED

write_db $build_dir/spares_moved.odb
