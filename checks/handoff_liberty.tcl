source [file join [file dirname [info script]] handoff_common.tcl]
set corners {slow typical fast}

# TIMING VIEWS
define_corners {*}$corners
foreach corner $corners {
  set file $level_dir/${level}_$corner.lib
  if {![file exists $file]} {
    fail "missing $file"
    continue
  }
  set text [captured [list read_liberty -corner $corner $file]]
  foreach line [message_lines $text {^(Warning|Error)}] {
    fail "$corner: $line"
  }
}

set abstract [lef_pins $level_dir/$level.lef]
if {[dict size $abstract] == 0} {
  fail "no signal pins in the abstract"
}
set figures {}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "$corner: no cell $level in library ${level}_$corner"
    continue
  }

  # Bus pins are listed beside their bits, so only names that are not a bus are compared.
  set pins {}
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      dict set pins $name [get_property $pin direction]
    }
  }
  set missing [lmap pin [dict keys $abstract] {expr {[dict exists $pins $pin] ? [continue] : $pin}}]
  set extra [lmap pin [dict keys $pins] {expr {[dict exists $abstract $pin] ? [continue] : $pin}}]
  if {[llength $missing]} {
    fail "$corner: [llength $missing] pins of the abstract missing, such as [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "$corner: [llength $extra] pins not in the abstract, such as [lrange $extra 0 4]"
  }
  set turned 0
  dict for {pin direction} $pins {
    if {[dict exists $abstract $pin] && [dict get $abstract $pin] ne $direction} {
      incr turned
    }
  }
  if {$turned} {
    fail "$corner: $turned pins with another direction than in the abstract"
  }

  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  if {$arcs == 0} {
    fail "$corner: the cell has no timing arcs"
  }
  lappend figures "$corner [dict size $pins] pins $arcs arc sets"
}

finish [join $figures {, }]
