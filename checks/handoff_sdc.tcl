source [file join [file dirname [info script]] handoff_common.tcl]
set mode $::env(MODE)
set sdc_file $level_dir/${level}_$mode.sdc
set cells [load_netlist]

# PORTS
# The netlist's ports are read once a level, in its functional session, against the abstract.
if {$mode eq "func"} {
  set abstract [lef_pins $level_dir/$level.lef]
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_name $port] [get_property $port direction]
  }
  set missing [lmap pin [dict keys $abstract] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
  set extra [lmap pin [dict keys $ports] {expr {[dict exists $abstract $pin] ? [continue] : $pin}}]
  if {[llength $missing]} {
    fail "[llength $missing] pins of the abstract are not ports of the netlist, such as [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "[llength $extra] ports of the netlist are not in the abstract, such as [lrange $extra 0 4]"
  }
  set turned [llength [lmap pin [dict keys $ports] {expr {[dict exists $abstract $pin] && [dict get $abstract $pin] ne [dict get $ports $pin] ? $pin : [continue]}}]]
  if {$turned} {
    fail "$turned ports with another direction than in the abstract"
  }
}

# CONSTRAINTS
# An object that the SDC names and the netlist lacks is only a warning to the reader.
set text [captured [list read_sdc $sdc_file]]
foreach line [message_lines $text {^(Warning|Error)}] {
  fail "constraints: $line"
}

set expected [expr {$level eq "hanover_bin" ? {core_clk lite_clk} : {core_clk}}]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.0f ps" [get_name $clock] [get_property $clock period]]
}
set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$names ne [lsort $expected]} {
  fail "clocks {$names}, expected {$expected}"
}

# SETUP CHECK
# A clean set of constraints leaves every section of the check empty.
proc setup_lines {} {
  return [message_lines [captured {check_setup -verbose} 0] {\S}]
}
set lines [setup_lines]

# With scan_en held at 1 this timer turns off the clock gates' CLK to GCLK arc, so every flop
# behind a gate loses its rising clock edge and shows as unconstrained. The count is kept as a
# note, and the check is made again with the constant on the scan flops' enables alone.
if {$mode eq "shift" && [regexp {There are (\d+) unconstrained endpoints} [join $lines \n] -> behind]} {
  note "$behind endpoints unconstrained with scan_en held at 1 on the clock gates"
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set lines [setup_lines]
}
foreach line $lines {
  fail "check_setup: $line"
}

finish "$cells cells, [llength [get_ports *]] ports, mode $mode, clocks [join $clocks {, }]"
