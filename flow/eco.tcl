source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl
load_timed_stage 9_route
set_routing_layers -signal $signal_layers
set rules $platform/rcx_patterns.rules
set report $results/10_eco.rpt

# MARGINS
# Flat timing read hold inside a partition a few ps worse than the partition alone, so the ECO
# keeps the route stage's 5 ps of hold in hand.
set setup_margin 0
set hold_margin 5

# MISSES
# Every scene of every mode counts.
proc eco_misses {} {
  set misses [dict create setup_wns_ns 1e9 hold_wns_ns 1e9 setup_ends 0 hold_ends 0 slew 0 capacitance 0 fanout 0]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -scenes $name -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      dict incr misses ${kind}_ends [llength $ends]
      set worst [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1]
      if {[llength $worst]} {
        set slack [expr {[get_property [lindex $worst 0] slack] / 1000.0}]
        dict set misses ${kind}_wns_ns [expr {min([dict get $misses ${kind}_wns_ns], $slack)}]
      }
    }
  }
  foreach mode [level_modes] {
    set_mode $mode
    dict incr misses slew [sta::max_slew_violation_count]
    dict incr misses capacitance [sta::max_capacitance_violation_count]
    dict incr misses fanout [sta::max_fanout_violation_count]
  }
  set_mode func
  return $misses
}

proc write_misses {out label misses} {
  dict for {key value} $misses {
    puts $out [format "%-7s %-12s %s" $label $key $value]
  }
}

proc masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc extract {file} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $file
  read_spef $file
}

# BEFORE
extract $results/10_eco_before.spef
set before [eco_misses]
set out [open $report w]
write_misses $out before $before
close $out
write_scene_report $report
set out [open $report a]
set needed [expr {[dict get $before setup_ends] + [dict get $before hold_ends] + [dict get $before slew] \
  + [dict get $before capacitance] + [dict get $before fanout]}]

# An ECO with nothing to mend leaves the routed database as it is.
if {$needed == 0} {
  puts $out "eco     changes      none"
  close $out
  save_stage 10_eco
} else {
  # REPAIR
  # Only new and resized cells may move, and only their nets are routed again.
  set old_masters [masters]
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
  }
  if {[dict get $before setup_ends] > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $before hold_ends] > 0} {
    repair_timing -hold -hold_margin $hold_margin
  }

  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/10_eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -check_only -output_drc $results/10_eco_drc.rpt

  # CHANGES
  set added 0
  set resized 0
  set new_masters [masters]
  dict for {name master} $new_masters {
    if {[string match FILLER* $name]} {
      continue
    }
    if {![dict exists $old_masters $name]} {
      incr added
      puts $out "added   $name $master"
    } elseif {[dict get $old_masters $name] ne $master} {
      incr resized
      puts $out "resized $name [dict get $old_masters $name] $master"
    }
  }
  set removed 0
  dict for {name master} $old_masters {
    if {![string match FILLER* $name] && ![dict exists $new_masters $name]} {
      incr removed
    }
  }
  puts $out "eco     changes      added $added resized $resized removed $removed nets [dict size $nets]"

  # AFTER
  extract $results/10_eco.spef
  write_misses $out after [eco_misses]
  close $out
  write_scene_report $report
  source $flow_dir/report.tcl
  write_placement_report $results/10_eco_place.rpt

  save_stage 10_eco
}
