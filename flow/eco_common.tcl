# ECO PROCEDURES
# Shared by the top's ECO (eco_top.tcl). The partitions' ECO (eco.tcl) holds the same procedures
# inline, so that the stage sums of the signed-off partitions stay as they are; it is to source
# this file when the partitions are next laid out.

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

proc miss_count {misses} {
  expr {[dict get $misses setup_ends] + [dict get $misses hold_ends] + [dict get $misses slew] \
    + [dict get $misses capacitance] + [dict get $misses fanout]}
}

# Cells added, resized and removed against an earlier list of masters, each written to the report.
proc write_changes {out old_masters label} {
  set added 0
  set resized 0
  set removed 0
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
  dict for {name master} $old_masters {
    if {![string match FILLER* $name] && ![dict exists $new_masters $name]} {
      incr removed
      puts $out "removed $name $master"
    }
  }
  puts $out [format "%-7s %-12s added %d resized %d removed %d" $label changes $added $resized $removed]
}
