# ============================================================================
# clock_narrow_trunk.tcl  Routed database with one trunk segment narrowed
# ============================================================================

# Writes build/eolienne/clock_narrow_trunk.odb (or CHECK_OUTPUT) from
# 6_final.odb (or CHECK_SOURCE): the longest segment of the net into
# clk_htree_buf is encoded again at its layer's default width, and nothing
# else changes. scripts/check_clock.tcl must fail on it, naming that segment.
set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "build/eolienne/6_final.odb"}]
set output [expr {[info exists ::env(CHECK_OUTPUT)] ? $::env(CHECK_OUTPUT) : "build/eolienne/clock_narrow_trunk.odb"}]
read_db $source
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set net [[[$block findInst clk_htree_buf] findITerm A] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
    error "$source holds no route of [$net getName]"
}

# Patch offsets from the raw data
# The decoder hands a patch's corners only to C++ references. In the raw
# data a patch is opcode 14 with its four offsets.
set patches {}
for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
        lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
}

# Opcodes of the wire
# The router writes every segment, via and patch as a path of its own, so a
# junction is not expected and stops the copy.
set decoder [odb::dbWireDecoder]
set opcodes {}
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
        $odb::dbWireDecoder_PATH {
            lappend opcodes [list path [$decoder getLayer] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_RULE {
            lappend opcodes [list rule [$decoder getRule]]
        } \
        $odb::dbWireDecoder_POINT {
            lappend opcodes [list point {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
            lappend opcodes [list point {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
            lappend opcodes [list tech_via [$decoder getTechVia]]
        } \
        $odb::dbWireDecoder_VIA {
            lappend opcodes [list via [$decoder getVia]]
        } \
        $odb::dbWireDecoder_RECT {
            lappend opcodes [list rect {*}[lindex $patches 0]]
            set patches [lrange $patches 1 end]
        } \
        $odb::dbWireDecoder_ITERM {
            lappend opcodes [list iterm [$decoder getITerm]]
        } \
        $odb::dbWireDecoder_BTERM {
            lappend opcodes [list bterm [$decoder getBTerm]]
        } \
        default {
            error "opcode $opcode in the wire of [$net getName] is not copied"
        }
}
lappend opcodes end

# Longest path of one ruled segment
set longest 0
for {set i 0} {$i < [llength $opcodes] - 4} {incr i} {
    lassign [lmap k {0 1 2 3 4} {lindex $opcodes [expr {$i + $k}] 0}] path rule first second next
    if {$path ne "path" || $rule ne "rule" || $first ne "point" || $second ne "point" || $next ni {path end}} {
        continue
    }
    lassign [lindex $opcodes [expr {$i + 2}]] kind from_x from_y
    lassign [lindex $opcodes [expr {$i + 3}]] kind to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$length > $longest} {
        set longest $length
        set narrowed $i
        set segment [list [[lindex $opcodes $i 1] getName] $from_x $from_y $to_x $to_y]
    }
}
if {$longest == 0} {
    error "the wire of [$net getName] holds no path of one ruled segment"
}

# Wire encoded again
# The narrowed path loses its rule and its end extensions, so it takes the
# layer's default width and half of it at each end.
odb::dbWire_destroy $wire
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
for {set i 0} {$i < [llength $opcodes]} {incr i} {
    set operands [lassign [lindex $opcodes $i] kind]
    switch -- $kind {
        path {
            if {$i == $narrowed} {
                $encoder newPath {*}$operands
                incr i
                $encoder addPoint {*}[lrange [lindex $opcodes [incr i]] 1 2]
                $encoder addPoint {*}[lrange [lindex $opcodes [incr i]] 1 2]
            } elseif {[lindex $opcodes [expr {$i + 1}] 0] eq "rule"} {
                $encoder newPath {*}$operands [lindex $opcodes [incr i] 1]
            } else {
                $encoder newPath {*}$operands
            }
        }
        point {
            $encoder addPoint {*}$operands
        }
        tech_via {
            $encoder addTechVia {*}$operands
        }
        via {
            $encoder addVia {*}$operands
        }
        rect {
            $encoder addRect {*}$operands
        }
        iterm {
            $encoder addITerm {*}$operands
        }
        bterm {
            $encoder addBTerm {*}$operands
        }
    }
}
$encoder end

lassign $segment layer from_x from_y to_x to_y
puts [format "trunk segment of %s on %s from (%.3f, %.3f) to (%.3f, %.3f), %.3f um long, narrowed to the default width" \
    [$net getName] $layer [expr {$from_x / $micron}] [expr {$from_y / $micron}] [expr {$to_x / $micron}] \
    [expr {$to_y / $micron}] [expr {$longest / $micron}]]

write_db $output
