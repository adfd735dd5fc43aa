# ============================================================================
# digest_moved_filler.tcl  Bad base-layer input with one filler moved
# ============================================================================

# Writes build/eolienne/digest_moved_filler.odb (or CHECK_OUTPUT) from
# 6_final.odb (or CHECK_SOURCE): the first fill cell by name moves one site
# to the east and nothing else changes. scripts/base_digest.tcl must fail on
# it against the digest of the source.
set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "build/eolienne/6_final.odb"}]
set output [expr {[info exists ::env(CHECK_OUTPUT)] ? $::env(CHECK_OUTPUT) : "build/eolienne/digest_moved_filler.odb"}]
read_db $source
set block [ord::get_db_block]

set fillers [lsort [lmap inst [$block getInsts] {
    expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $fillers]} {
    error "$source holds no fill cell"
}
set filler [$block findInst [lindex $fillers 0]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + $site}] $y
puts [format "fill cell %s moved from x = %.3f to %.3f um" [$filler getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {($x + $site) / double([$block getDbUnitsPerMicron])}]]

write_db $output
