source [file join [file dirname [info script]] netlist_tb.tcl]

# Arguments: testbench to write, level, its netlist and chain list, then for each partition
# linked into the top its instance, the top's index of its chain 0, its netlist and chain list.
lassign $argv testbench level netlist chain_list
set partitions [lrange $argv 4 end]
if {[llength $argv] < 4 || [llength $partitions] % 4} {
  puts stderr "scan shift: bad arguments: $argv"
  exit 2
}

# CHAIN LIST
proc read_chains {file} {
  if {![file readable $file]} {
    error "no chain list $file"
  }
  set in [open $file]
  set chains {}
  set row 0
  while {[gets $in line] >= 0} {
    incr row
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields index scan_in scan_out length inverts first last
    if {[llength $fields] != 7 || ![string is integer -strict $index] || ![string is integer -strict $length]
        || $inverts ni {yes no} || $scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      error "$file row $row is not a chain: $line"
    }
    if {[dict exists $chains $index]} {
      error "$file lists chain $index twice"
    }
    dict set chains $index [list $length [expr {$inverts eq "yes"}] $first $last]
  }
  close $in
  return $chains
}

proc scan_flops {netlist} {
  set in [open $netlist]
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s} $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# Chains are numbered from 0 without a gap, and every scan flop of the netlist must stand
# on one of them. A partition has one chain for each scan input.
proc level_chains {netlist module chain_list {own_chains 0}} {
  set chains [read_chains $chain_list]
  set width [expr {$own_chains ? $own_chains : [port_width [netlist_ports $netlist $module] scan_in]}]
  set listed [lsort -integer [dict keys $chains]]
  set wanted {}
  for {set k 0} {$k < $width} {incr k} {
    lappend wanted $k
  }
  if {$listed ne $wanted} {
    error "$chain_list lists chains {$listed}, but $module has $width chains of its own"
  }
  set total 0
  dict for {index chain} $chains {
    incr total [lindex $chain 0]
  }
  set flops [scan_flops $netlist]
  if {$total != $flops} {
    error "$chain_list holds $total flops, but $netlist has $flops scan flops"
  }
  puts "$module: $width chains, $flops scan flops, all listed"
  return $chains
}

# Each entry: scan port index, label, length, inverts, first flop path, last flop path.
set plan {}
if {[catch {
  set own_chains [expr {[llength $partitions] ? [lindex $partitions 1] : 0}]
  foreach {index chain} [level_chains $netlist $level $chain_list $own_chains] {
    lassign $chain length inverts first last
    lappend plan [list $index "chain $index" $length $inverts [flop_path dut. $first] [flop_path dut. $last]]
  }
  foreach {instance offset part_netlist part_list} $partitions {
    set module [lindex [regexp -inline "^\\s*(\\w+)\\s+$instance\\s" [exec grep -m 1 -E "^\\s*\\w+ $instance " $netlist]] 1]
    foreach {index chain} [level_chains $part_netlist $module $part_list] {
      lassign $chain length inverts first last
      lappend plan [list [expr {$offset + $index}] "$instance chain $index" $length $inverts \
        [flop_path dut.$instance. $first] [flop_path dut.$instance. $last]]
    }
  }
} message]} {
  puts stderr "scan shift: $message"
  exit 1
}
set plan [lsort -integer -index 0 $plan]
set ports [netlist_ports $netlist $level]
set indices [lmap entry $plan {lindex $entry 0}]
if {[llength $plan] != [port_width $ports scan_in] || [lindex $indices end] != [llength $plan] - 1
    || [llength [lsort -unique $indices]] != [llength $plan]} {
  puts stderr "scan shift: chains {$indices} planned for [port_width $ports scan_in] scan inputs of $level"
  exit 1
}

set longest 0
foreach entry $plan {
  set longest [expr {max($longest, [lindex $entry 2])}]
}

# TESTBENCH
# Every clock port runs the shift clock. Inputs outside scan are held at rest.
proc rest_value {name} {
  switch -glob -- $name {
    scan_en {return "'1"}
    *_rst_n {return "'1"}
    default {return "'0"}
  }
}

set out [open $testbench w]
puts $out "`timescale 1ns/1ps"
puts $out "module scan_shift_tb;"
puts $out "  localparam int CHAINS = [llength $plan];"
puts $out "  localparam int CYCLES = [expr {$longest + 128}];"
puts $out "  localparam int LENGTH \[CHAINS\] = '{[join [lmap entry $plan {lindex $entry 2}] {, }]};"
puts $out "  localparam bit INVERTS \[CHAINS\] = '{[join [lmap entry $plan {lindex $entry 3}] {, }]};"
puts $out "  localparam string LABEL \[CHAINS\] = '{[join [lmap entry $plan {format {"%s"} [lindex $entry 1]}] {, }]};"
puts $out ""
puts $out "  logic shift_clk = 1'b0;"
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$direction eq "output"} {
    puts $out "  wire [string range [declare $width $name] 6 end];"
  } elseif {[string match *_clk $name]} {
    puts $out "  wire $name = shift_clk;"
  } else {
    puts $out "  [declare $width $name] = [rest_value $name];"
  }
  lappend connections ".$name\($name\)"
}
puts $out ""
puts $out "  $level dut ([join $connections {, }]);"
puts $out ""

puts $out "  // CHAIN ENDS"
puts $out "  function automatic logic first_flop(int k);"
puts $out "    case (k)"
foreach entry $plan {
  puts $out "      [lindex $entry 0]: return [lindex $entry 4]QN;"
}
puts $out "      default: return 1'bz;"
puts $out "    endcase"
puts $out "  endfunction"
puts $out ""
puts $out "  function automatic logic last_flop(int k);"
puts $out "    case (k)"
foreach entry $plan {
  puts $out "      [lindex $entry 0]: return [lindex $entry 5]QN;"
}
puts $out "      default: return 1'bz;"
puts $out "    endcase"
puts $out "  endfunction"
puts $out ""
puts $out "  `include \"scan_shift.svh\""
puts $out "endmodule"
close $out
