source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# The kit's scan flops have no twin with Q, so DFFHQN becomes SDFH (QN = !D with SE low).
# A master swap needs equal pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# CLOCK GATE TEST ENABLE
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en} {
    if {[$se getNet] ne "NULL"} {
      $se disconnect
    }
    $se connect $scan_en
    incr rewired
  }
}

# LEFTOVER SEQUENTIAL CELLS
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] $master_name"
  }
}

global_connect
set report [open $results/scan_swap.rpt w]
puts $report "swapped_flops $swapped"
puts $report "clock_gates $gates"
puts $report "clock_gates_rewired $rewired"
puts $report "non_scan_sequential [llength $plain]"
foreach line $plain {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, $gates clock gates ($rewired rewired), [llength $plain] left without scan"

save_stage 3_scan
