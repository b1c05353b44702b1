source [file join [file dirname [info script]] targets.tcl]

# SLVT SHARE OVER ALL LEVELS
# Each level's figures count once for every copy of it in the top.
set cells 0
set slvt 0
set seen {}
foreach file $argv {
  set in [open $file]
  lassign [gets $in] level level_cells level_slvt
  close $in
  if {![string is integer -strict $level_cells] || ![string is integer -strict $level_slvt]} {
    puts "FAIL all: unreadable figures in $file"
    exit 1
  }
  set count [dict get $copies $level]
  incr cells [expr {$count * $level_cells}]
  incr slvt [expr {$count * $level_slvt}]
  lappend seen $level
}
foreach level [dict keys $copies] {
  if {$level ni $seen} {
    puts "FAIL all: no figures for $level"
    exit 1
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_max_pct} {
  set listed 0
  if {[info exists ::env(PENDING)]} {
    set in [open $::env(PENDING)]
    set listed [regexp -line {^place-slvt-all\s} [read $in]]
    close $in
  }
  puts [format "%s all place-slvt-all: SLVT on %.2f%% of %d cells" [expr {$listed ? "pending" : "FAIL"}] $share $cells]
  exit [expr {!$listed}]
}
puts [format "pass all: SLVT on %.2f%% of %d cells" $share $cells]
