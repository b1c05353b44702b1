# SESSION
source [file join [file dirname [info script]] flat_load.tcl]
set scope $::env(SCOPE)
set corner $::env(CORNER)
set report $::env(REPORT)
set port_dir $::env(PORT_DIR)
set levels {hnb_split hnb_slice hanover_bin}

if {$scope ni [concat $levels flat]} {
  error "unknown scope $scope"
}
if {$corner ni {slow fast}} {
  error "unknown corner $corner"
}
# Port register lists
if {$scope eq "flat"} {
  foreach level $levels {
    if {![file exists $port_dir/$level.txt]} {
      error "no port register list $port_dir/$level.txt: run the $level session first"
    }
  }
}

# DESIGN
# One corner a session: the timer's pin arrivals take the worst over every corner it holds.
if {$scope eq "flat"} {
  read_flat_design $corner
} else {
  read_level_design $scope $corner
}

set ::clock_tree_built 1
set level_sdc [expr {$scope eq "flat" ? "hanover_bin" : $scope}]
read_sdc $constraints/${level_sdc}_func.sdc
set_propagated_clock [all_clocks]
# Derates are margins, not part of the tree, so they come off.
unset_timing_derate

if {$scope eq "flat"} {
  read_flat_parasitics
} else {
  read_spef $build/$scope/final.spef
}

# PINS
# At the top alone the partitions are cells of their timing views, which the timer lists among
# the registers; they are reported by their clock pins instead.
proc is_register {cell} {
  global macros
  return [expr {[get_property $cell ref_name] ni [concat $macros hnb_split hnb_slice]}]
}

# Partition copy of a pin
proc owner {name} {
  if {[regexp {^(u_split|u_slice[0-3])/} $name -> copy]} {
    return $copy
  }
  return top
}

# Clock pins by kind
# The timer lists only one clock pin of a two-clock macro among the registers, so the macros'
# clock pins come from their cells.
proc clock_sinks {clock} {
  global macros
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]]} {
      dict lappend sinks registers [list [get_full_name $pin] $pin]
    }
  }
  set cells {}
  foreach macro $macros {
    lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro"]
  }
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock==1"] {
    if {$clock in [lmap item [get_property $pin clocks] {get_full_name $item}]} {
      dict lappend sinks macros [list [get_full_name $pin] $pin]
    }
  }
  return $sinks
}

# Port registers, clock and scan ports aside
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [all_registers -cells] {
    if {[is_register $cell]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set flops {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set flops $name 1
    }
  }
  return [lsort [dict keys $flops]]
}

# FIGURES
set out [open $report w]
set figures 0

# One figure line
proc figure {clock group pins} {
  global out scope corner figures
  if {![llength $pins]} {
    error "$scope $corner $clock $group: no pins"
  }
  set values {}
  set unclocked 0
  foreach item $pins {
    set arrival [get_property [lindex $item 1] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    error "$scope $corner $clock $group: the clock reaches none of [llength $pins] pins"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "clock %-11s %-4s %-8s %-14s pins %6d unclocked %d min_ps %7.1f mean_ps %7.1f max_ps %7.1f skew_ps %6.1f" \
    $scope $corner $clock $group [llength $pins] $unclocked $low $mean $high [expr {$high - $low}]]
  incr figures
  return [list $low $mean $high]
}

# Port registers of this level
if {$scope ne "flat"} {
  set ports [port_registers]
  if {![llength $ports]} {
    error "$scope: no port registers found"
  }
  set file [open $port_dir/$scope.txt w]
  puts $file [join $ports \n]
  close $file
}

# Registers among named cells
proc among {sinks cells prefix} {
  set by_cell {}
  foreach item $sinks {
    dict set by_cell [file dirname [lindex $item 0]] $item
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $by_cell $prefix$cell]} {
      lappend found [dict get $by_cell $prefix$cell]
    }
  }
  return $found
}

set summary {}
if {$scope eq "flat"} {
  close [open $port_dir/arrivals_$corner.txt w]
}
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
  set sinks [clock_sinks $clock]
  if {![dict exists $sinks registers]} {
    error "$scope $corner $clock: no registers"
  }
  set registers [dict get $sinks registers]

  if {$scope ne "flat"} {
    figure $clock registers $registers
    set clocked [among $registers $ports ""]
    if {[llength $clocked]} {
      figure $clock port_registers $clocked
    }
    if {[dict exists $sinks macros]} {
      figure $clock macros [dict get $sinks macros]
    }
    # Partition clock pins
    if {$scope eq "hanover_bin"} {
      foreach copy {u_split u_slice0 u_slice1 u_slice2 u_slice3} {
        set pin [get_pins -quiet $copy/$clock]
        if {[llength $pin]} {
          figure $clock ${copy}_pin [list [list [get_full_name $pin] $pin]]
        }
      }
    }
    continue
  }

  # Flat groups
  set groups {}
  foreach kind {registers macros} {
    if {[dict exists $sinks $kind]} {
      foreach item [dict get $sinks $kind] {
        dict lappend groups [list [owner [lindex $item 0]] $kind] $item
      }
    }
  }
  dict set summary $clock [figure $clock all_registers $registers]
  # Arrivals for the hold pairs
  set file [open $port_dir/arrivals_$corner.txt a]
  foreach item $registers {
    puts $file [format "%s %s %.1f" [file dirname [lindex $item 0]] $clock [get_property [lindex $item 1] arrival_max_rise]]
  }
  close $file
  foreach copy {top u_split u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[dict exists $groups [list $copy registers]]} {
      figure $clock ${copy}_registers [dict get $groups [list $copy registers]]
    }
  }
  if {[dict exists $sinks macros]} {
    figure $clock all_macros [dict get $sinks macros]
    foreach copy {u_split u_slice0 u_slice1 u_slice2 u_slice3} {
      if {[dict exists $groups [list $copy macros]]} {
        figure $clock ${copy}_macros [dict get $groups [list $copy macros]]
      }
    }
  }
  foreach {copy level} {top hanover_bin u_split hnb_split u_slice0 hnb_slice u_slice1 hnb_slice
                        u_slice2 hnb_slice u_slice3 hnb_slice} {
    set file [open $port_dir/$level.txt]
    set cells [split [string trim [read $file]] \n]
    close $file
    set clocked [among $registers $cells [expr {$copy eq "top" ? "" : "$copy/"}]]
    if {[llength $clocked]} {
      figure $clock ${copy}_ports $clocked
    }
  }
}

if {$scope eq "flat"} {
  set line "summary $corner"
  dict for {clock values} $summary {
    lassign $values low mean high
    append line [format " %s min %.1f mean %.1f max %.1f skew %.1f ps," $clock $low $mean $high [expr {$high - $low}]]
  }
  puts $out [string trimright $line ,]
}
puts $out "checked $scope clock_report $corner: $figures figures"
close $out
puts "clock report: $scope $corner, $figures figures in $report"
