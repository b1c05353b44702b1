# FLAT TIMING ACROSS THE LEVELS
# Every level's routed netlist, the top linked over the partitions, each copy of a partition
# annotated with its own SPEF. Partition timing views are not read.
source [file join [file dirname [info script]] flat_load.tcl]
set report $::env(REPORT)

read_flat_design {slow fast}

# MODES
set ::clock_tree_built 1
foreach mode {func mbist shift} {
  read_sdc -mode $mode $constraints/hanover_bin_$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode ne "func"} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_files $corner]
    }
  }
}
set_mode func

read_flat_parasitics

# SLACK BY SCENE
set out [open $report w]
set worst_setup 1e9
set worst_hold 1e9
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $out "scene $name $check: no path"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] / 1000.0}]
    set ends [find_timing_paths -scenes $name -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts $out [format "scene %-12s %-5s wns_ns %.4f violations %d from %s to %s" $name $check $slack \
      [llength $ends] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

# WORST PATHS
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
puts "flat timing: [exec grep -c ^scene $report] scenes written to $report"
