source [file join [file dirname [info script]] handoff_common.tcl]
set chain_file $level_dir/${level}_scan_chains.txt
set expected [dict get {hanover_bin 8 hnb_split 8 hnb_slice 12} $level]
set longest_allowed 1600
set cells [load_netlist]

# CHAIN LIST
# Each line gives a chain's number, ports, length, inversion, and first and last flop.
set chains {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] != 7 || ![string is integer -strict [lindex $words 0]]
      || ![string is integer -strict [lindex $words 3]] || [lindex $words 4] ni {yes no}} {
    fail "unread line: $line"
    continue
  }
  lappend chains $words
}
close $in

set numbers [lsort -integer [lmap chain $chains {lindex $chain 0}]]
set wanted {}
for {set k 0} {$k < $expected} {incr k} {
  lappend wanted $k
}
if {$numbers ne $wanted} {
  fail "chains {$numbers}, expected 0 to [expr {$expected - 1}]"
}

# PORTS AND FLOPS
set flops 0
set longest 0
foreach chain $chains {
  lassign $chain k scan_in scan_out length inverts first last
  foreach {port direction} [list $scan_in input $scan_out output] {
    set object [get_ports -quiet $port]
    if {$object eq ""} {
      fail "chain $k: no port $port"
    } elseif {[get_property $object direction] ne $direction} {
      fail "chain $k: port $port is not an $direction"
    }
  }
  foreach flop [list $first $last] {
    set cell [get_cells -quiet $flop]
    if {$cell eq ""} {
      fail "chain $k: no instance $flop"
    } elseif {![string match SDF* [get_property $cell ref_name]]} {
      fail "chain $k: $flop is a [get_property $cell ref_name], not a scan flop"
    }
  }
  if {$length > $longest_allowed} {
    fail "chain $k: $length flops, more than $longest_allowed"
  }
  incr flops $length
  set longest [expr {max($longest, $length)}]
}

finish "[llength $chains] chains, $flops flops, longest $longest"
