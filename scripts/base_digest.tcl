# ============================================================================
# base_digest.tcl  Base-layer digest of a database
# ============================================================================

# Run from the project root:
#   [DIGEST_DATABASE=FILE] [DIGEST_REFERENCE=FILE [DIGEST_REFERENCE_LIST=FILE]]
#       openroad -exit -no_splash -no_init scripts/base_digest.tcl
# Writes base_layers.txt, base_masters.txt and base_layers.sha256 into the
# build folder, and compares the digest with DIGEST_REFERENCE where given.

source flow/settings.tcl
set database [expr {[info exists ::env(DIGEST_DATABASE)] ? $::env(DIGEST_DATABASE) : "$build_dir/6_final.odb"}]
set list_file    $build_dir/base_layers.txt
set masters_file $build_dir/base_masters.txt
set digest_file  $build_dir/base_layers.sha256
file mkdir $build_dir

proc fail {message} {
    puts "FAIL: $message"
    puts "CHECK DIGEST FAIL"
    exit 1
}

if {[catch {read_db $database} message]} {
    fail "cannot read $database ($message)"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Instance list
# ----------------------------------------------------------------------------

# Every instance counts, fill, decap, taps and diodes included, with its
# origin in um and its orientation. Names are never parsed as Tcl lists,
# because they hold escaped brackets.
set records {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend records [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
}
set records [lsort -index 0 $records]
set lines [lmap record $records {join $record " "}]
if {![llength $lines]} {
    fail "$database holds no instance"
}
set handle [open $list_file w]
puts $handle [join $lines \n]
close $handle
set digest [lindex [exec sha256sum $list_file] 0]

set masters [dict create]
foreach record $records {
    dict incr masters [lindex $record 1]
}
set handle [open $masters_file w]
foreach master [lsort [dict keys $masters]] {
    puts $handle [format "%-36s %8d" $master [dict get $masters $master]]
}
close $handle

# A checksum for each row of origins tells where two lists part. The
# instances of a row are taken in the order of x.
set rows [dict create]
foreach record $records {
    dict lappend rows [lindex $record 3] $record
}
set row_sums [dict create]
foreach y [lsort -real [dict keys $rows]] {
    set row [lsort -real -index 2 [dict get $rows $y]]
    dict set row_sums $y [list [llength $row] [format %08x [zlib crc32 [join [lmap record $row {join $record " "}] \n]]]]
}

# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------

set handle [open $digest_file w]
puts $handle "# Base-layer digest of [file tail $database], written by scripts/base_digest.tcl."
puts $handle "# The digest is the SHA-256 of base_layers.txt: one line per instance"
puts $handle "# (name, master, x and y in um, orientation), sorted by name."
puts $handle [format "%-8s %s %d" digest $digest [llength $lines]]
foreach master [lsort [dict keys $masters]] {
    puts $handle [format "%-8s %-36s %8d" master $master [dict get $masters $master]]
}
dict for {y sum} $row_sums {
    puts $handle [format "%-8s %10.3f %6d %s" row $y {*}$sum]
}
close $handle
puts [format "base layers: %d instances, %d masters, %d rows, digest %s" \
    [llength $lines] [dict size $masters] [dict size $row_sums] $digest]

if {![info exists ::env(DIGEST_REFERENCE)]} {
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison with the committed digest
# ----------------------------------------------------------------------------

set reference $::env(DIGEST_REFERENCE)
if {[catch {open $reference} handle]} {
    fail "no committed digest to compare with ($reference)"
}
set committed ""
set committed_masters [dict create]
set committed_rows [dict create]
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        digest { set committed [lindex $line 1] }
        master { dict set committed_masters [lindex $line 1] [lindex $line 2] }
        row    { dict set committed_rows [format %.3f [lindex $line 1]] [lrange $line 2 3] }
    }
}
close $handle
if {$committed eq ""} {
    fail "$reference holds no digest line"
}

if {$digest eq $committed} {
    puts "base layers equal to $reference"
    puts "CHECK DIGEST PASS"
    exit 0
}

puts "FAIL: digest $digest of $database differs from $committed in $reference"
foreach master [lsort -unique [concat [dict keys $masters] [dict keys $committed_masters]]] {
    set here  [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    set there [expr {[dict exists $committed_masters $master] ? [dict get $committed_masters $master] : 0}]
    if {$here != $there} {
        puts "FAIL: $master count $here, committed $there"
    }
}
set parted {}
foreach y [lsort -real -unique [concat [dict keys $row_sums] [dict keys $committed_rows]]] {
    set here  [expr {[dict exists $row_sums $y] ? [dict get $row_sums $y] : {0 -}}]
    set there [expr {[dict exists $committed_rows $y] ? [dict get $committed_rows $y] : {0 -}}]
    if {$here ne $there} {
        lappend parted $y
        if {[llength $parted] <= 5} {
            puts [format "FAIL: row at y = %s um differs, %d instances, committed %d" $y [lindex $here 0] [lindex $there 0]]
        }
    }
}
puts "rows that differ: [llength $parted]"

# The committed file holds checksums only. With the list of the database
# that it was written from, the differing instances are named.
if {[info exists ::env(DIGEST_REFERENCE_LIST)]} {
    set handle [open $::env(DIGEST_REFERENCE_LIST)]
    set listed [split [string trimright [read $handle] \n] \n]
    close $handle
    # Both lists are sorted by name, so one pass pairs them.
    set here_only {}
    set there_only {}
    set index 0
    foreach line $lines {
        set name [lindex [split $line " "] 0]
        set there_line [lindex $listed $index]
        while {$there_line ne "" && [string compare [lindex [split $there_line " "] 0] $name] < 0} {
            lappend there_only $there_line
            set there_line [lindex $listed [incr index]]
        }
        if {$there_line eq $line} {
            incr index
        } elseif {[lindex [split $there_line " "] 0] eq $name} {
            lappend here_only $line
            lappend there_only $there_line
            incr index
        } else {
            lappend here_only $line
        }
    }
    lappend there_only {*}[lrange $listed $index end]
    puts "FAIL: first differing instances here: [join [lrange $here_only 0 4] {; }]"
    puts "FAIL: first differing instances committed: [join [lrange $there_only 0 4] {; }]"
    puts "instances that differ: [llength $here_only] here, [llength $there_only] committed"
} elseif {[llength $parted]} {
    set y [lindex $parted 0]
    set row [lsort -real -index 2 [dict get $rows $y]]
    puts "FAIL: first differing row holds [llength $row] instances here, from [lindex $row 0 0] to [lindex $row end 0]; give DIGEST_REFERENCE_LIST to name the instances"
}
puts "CHECK DIGEST FAIL"
exit 1
