source [file join [file dirname [info script]] netlist_tb.tcl]

lassign $argv testbench level netlist
if {[llength $argv] != 3} {
  puts stderr "chip mbist: bad arguments: $argv"
  exit 2
}
if {[catch {netlist_ports $netlist $level} ports]} {
  puts stderr "chip mbist: $ports"
  exit 1
}

# PORTS THE PROCEDURE NEEDS
set needed {
  core_clk input 1 lite_clk input 1 core_rst_n input 1 lite_rst_n input 1 mbist_mode input 1 scan_en input 1
  lite_awvalid input 1 lite_awready output 1 lite_awaddr input 12 lite_wvalid input 1 lite_wready output 1
  lite_wdata input 32 lite_wstrb input 4 lite_bvalid output 1 lite_bready input 1 lite_bresp output 2
  lite_arvalid input 1 lite_arready output 1 lite_araddr input 12 lite_rvalid output 1 lite_rready input 1
  lite_rdata output 32 lite_rresp output 2 stat_busy output 1 stat_mbist_done output 1 stat_mbist_fail output 1
}
set missing {}
foreach {name direction width} $needed {
  if {[list $name $direction $width] ni $ports} {
    lappend missing "$direction $name ($width)"
  }
}
if {[llength $missing]} {
  puts stderr "chip mbist: $level lacks [join $missing {, }]"
  exit 1
}
puts "$level: [llength $ports] ports, the AXI4-Lite slave, both clocks and the BIST pins found"

# TESTBENCH
# The bench drives the clocks, resets, mode pins and the AXI4-Lite master. Every other input
# rests at 0, scan_en included.
set out [open $testbench w]
puts $out "`timescale 1ns/1ps"
puts $out "module chip_mbist_tb;"
puts $out "  logic core_clock = 1'b0;"
puts $out "  logic lite_clock = 1'b0;"
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$direction eq "output"} {
    puts $out "  wire [string range [declare $width $name] 6 end];"
  } elseif {$name in {core_clk lite_clk}} {
    puts $out "  wire $name = [string map {_clk _clock} $name];"
  } elseif {[string match *_clk $name]} {
    puts stderr "chip mbist: unknown clock $name"
    exit 1
  } else {
    puts $out "  [declare $width $name] = '0;"
  }
  lappend connections ".$name\($name\)"
}
puts $out ""
puts $out "  $level dut ([join $connections {, }]);"
puts $out ""
puts $out "  `include \"chip_mbist.svh\""
puts $out "endmodule"
close $out
