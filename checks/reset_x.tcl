source [file join [file dirname [info script]] netlist_tb.tcl]

lassign $argv testbench level netlist
if {[llength $argv] != 3} {
  puts stderr "reset x: bad arguments: $argv"
  exit 2
}
if {[catch {netlist_ports $netlist $level} ports]} {
  puts stderr "reset x: $ports"
  exit 1
}

# CONTROL OUTPUTS
# Handshakes, credits and status. Addresses, data, strobes and burst fields are only read
# beside their valid, so they may stay unknown.
set controls {}
set others {}
foreach port $ports {
  lassign $port name direction width
  if {$direction ne "output"} {
    continue
  }
  if {[regexp {(valid|ready|credit)$|^stat_|^bist_fail$} $name]} {
    lappend controls [list $name $width]
  } else {
    lappend others $name
  }
}
if {![llength $controls]} {
  puts stderr "reset x: $level has no control outputs"
  exit 1
}
puts "$level: [llength $controls] control outputs: [join [lmap control $controls {lindex $control 0}] {, }]"
puts "$level: not checked: [join $others {, }]"

# TESTBENCH
# Inputs other than clocks and resets rest at 0, scan_en and mbist_mode included.
set out [open $testbench w]
puts $out "`timescale 1ns/1ps"
puts $out "module reset_x_tb;"
puts $out "  localparam int CONTROLS = [llength $controls];"
puts $out "  localparam string NAME \[CONTROLS\] = '{[join [lmap control $controls {format {"%s"} [lindex $control 0]}] {, }]};"
puts $out ""
puts $out "  logic core_clock = 1'b0;"
puts $out "  logic lite_clock = 1'b0;"
set connections {}
set resets {}
foreach port $ports {
  lassign $port name direction width
  if {$direction eq "output"} {
    puts $out "  wire [string range [declare $width $name] 6 end];"
  } elseif {$name in {core_clk lite_clk}} {
    puts $out "  wire $name = [string map {_clk _clock} $name];"
  } elseif {[string match *_rst_n $name]} {
    puts $out "  [declare $width $name] = '0;"
    lappend resets $name
  } elseif {[string match *_clk $name]} {
    puts stderr "reset x: unknown clock $name"
    exit 1
  } else {
    puts $out "  [declare $width $name] = '0;"
  }
  lappend connections ".$name\($name\)"
}
puts $out ""
puts $out "  $level dut ([join $connections {, }]);"
puts $out ""
puts $out "  task automatic release_resets();"
foreach name $resets {
  puts $out "    $name = '1;"
}
puts $out "  endtask"
puts $out ""
puts $out "  function automatic logic \[255:0\] control_value(int k);"
puts $out "    case (k)"
set k 0
foreach control $controls {
  puts $out "      $k: return [lindex $control 0];"
  incr k
}
puts $out "      default: return 'x;"
puts $out "    endcase"
puts $out "  endfunction"
puts $out ""
puts $out "  `include \"reset_x.svh\""
puts $out "endmodule"
close $out
