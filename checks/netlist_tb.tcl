# PORTS OF A NETLIST
# Returns {name direction width} for each port of the module, read from its declarations.
proc netlist_ports {netlist module} {
  if {![file readable $netlist]} {
    error "no netlist $netlist"
  }
  set in [open $netlist]
  set ports {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module\\M" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $name $direction $width]
    } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $in
  if {![llength $ports]} {
    error "no ports of $module in $netlist"
  }
  return $ports
}

proc port_width {ports name} {
  foreach port $ports {
    if {[lindex $port 0] eq $name} {
      return [lindex $port 2]
    }
  }
  return 0
}

proc declare {width name} {
  if {$width == 1} {
    return "logic $name"
  }
  return "logic \[[expr {$width - 1}]:0\] $name"
}

# An instance name as a hierarchical reference; netlist names are escaped.
proc flop_path {prefix name} {
  return "$prefix\\$name ."
}
