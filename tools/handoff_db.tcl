source [file join [file dirname [info script]] .. checks handoff_common.tcl]
set db_file $level_dir/$level.odb

# DATABASE
# The layout tool's own database, read as an integrator would open it, and matched against the
# DEF written beside it.
set text [captured [list read_db $db_file]]
foreach line [message_lines $text {^\[(WARNING|ERROR|CRITICAL)}] {
  fail "database: $line"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in the database"
  finish "no layout"
}
if {[$block getName] ne $level} {
  fail "the database holds [$block getName]"
}

set declared {}
set in [open $level_dir/$level.def]
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS) (\d+) ;} $line -> section count]} {
    dict set declared $section $count
    if {$section eq "NETS"} {
      break
    }
  }
}
close $in
set regular [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]]
set read [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] NETS $regular]
foreach section {COMPONENTS PINS NETS} {
  if {![dict exists $declared $section] || [dict get $declared $section] != [dict get $read $section]} {
    fail "$section: [dict get $read $section] in the database, [expr {[dict exists $declared $section] ? [dict get $declared $section] : "none"}] in the DEF"
  }
}

finish [join [lmap section {COMPONENTS PINS NETS} {format "%d %s" [dict get $read $section] [string tolower $section]}] {, }]
