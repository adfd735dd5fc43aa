# ============================================================================
# picture.tcl  Outlines of the ECO's layout, new cells marked
# ============================================================================

# The release's outlines, then the cells that the change added, from the
# edit's list
source flow/picture.tcl

set block  [ord::get_db_block]
set handle [open $build_dir/picture.txt a]
set cells  [open $build_dir/eco_cells.txt]
while {[gets $cells line] >= 0} {
    # The names hold the database's escapes, which list parsing would drop.
    if {![regexp {^(\S+)\s+(\S+)} $line -> change name] || $change ne "added"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 100 "Added cell $name is not in the database."
    }
    put_box [expr {[$inst findITerm CLK] ne "NULL" || [string match clkbuf_* $name] ? "eco_register" : "eco_cell"}] [$inst getBBox]
}
close $cells
close $handle
