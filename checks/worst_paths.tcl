# WORST PATHS OF A ROUTED LEVEL
# The final database with its own SPEF, every scene of the flow, five worst ends each way.
source flow/setup.tcl
source $flow_dir/modes.tcl
load_timed_stage 11_final
read_spef $results/final.spef

set out [open $::env(REPORT) w]
foreach {check delay} {setup max hold min} {
  set ends {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path [find_timing_paths -scenes $name -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
      lappend ends [list [expr {[get_property $path slack] / 1000.0}] $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set count 0
  set seen {}
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack scene from to
    if {$to in $seen} {
      continue
    }
    lappend seen $to
    puts $out [format "%s %-11s %8.4f %s -> %s" $level $check $slack $scene [string map {\\ ""} "$from -> $to"]]
    if {[incr count] == 5} {
      break
    }
  }
}
close $out
puts "checked $level worst paths: $::env(REPORT)"
