source [file join [file dirname [info script]] handoff_common.tcl]
set spef_file $level_dir/$::env(SPEF)
set cells [load_netlist]

# PARASITICS
# Every net and pin that the SPEF names must be found in the netlist.
set text [captured [list read_spef $spef_file]]
set unmatched [message_lines $text {^(Warning|Error)}]
foreach line $unmatched {
  fail "parasitics: $line"
}

# ANNOTATION
# A driver without parasitics passes only when nothing loads its net, which is how the router
# leaves the spare outputs of adders and of the partitions, whose nets have no wire to extract.
set text [captured {report_parasitic_annotation -report_unannotated} 0]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation figures in the report"
  finish "annotation unread"
}
set dangling 0
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  # A port's net carries the port's name.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set ends 0
  if {$net ni {NULL ""}} {
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$ends > 1} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $loaded] != $unannotated} {
  fail "$unannotated unannotated drivers reported, [expr {$dangling + [llength $loaded]}] listed"
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers of loaded nets have no parasitics, such as [lrange $loaded 0 4]"
}
if {$partial} {
  fail "$partial drivers are partly annotated"
}

# SLACK
# The functional constraints at the slow corner, for the reader's comparison with the flow's
# report. The figure is not judged here.
captured [list read_sdc $level_dir/${level}_func.sdc]
set paths [find_timing_paths -path_delay max -group_path_count 1]
set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
note "func setup slack at the slow corner $slack ps"

finish "$cells cells, [llength $unmatched] unmatched, $unannotated unannotated drivers all on unloaded nets, func setup slack $slack ps"
