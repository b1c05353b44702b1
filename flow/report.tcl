# WORST PATHS BY HIERARCHY
proc hierarchy_of {name} {
  set name [string map {\\ ""} $name]
  set parts [split $name .]
  if {[llength $parts] > 1} {
    return [join [lrange $parts 0 end-1] .]
  }
  return "(level)"
}

proc write_placement_report {file} {
  set block [ord::get_db_block]
  set out [open $file w]

  # SLACK
  set wns [sta::worst_slack_cmd max]
  puts $out [format "setup_wns_ns %.4f" [expr {[sta::time_sta_ui $wns] / 1000.0}]]
  puts $out [format "setup_tns_ns %.4f" [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
  puts $out [format "hold_wns_ns %.4f" [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]
  puts $out [format "setup_violations %d" [sta::endpoint_violation_count max]]

  # AREA AND CELLS
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set taps 0
  set slvt 0
  set flops 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set std_area [expr {$std_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name]} {
      incr flops
    }
  }
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "std_cell_area_um2 %.1f" $std_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  puts $out "cells $cells"
  puts $out "taps $taps"
  puts $out "scan_flops $flops"
  puts $out [format "slvt_pct %.2f" [expr {100.0 * $slvt / max($cells, 1)}]]

  # WORST PATHS
  puts $out "worst_paths"
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[get_property $path slack] / 1000.0}]
    if {[llength $seen] >= 20} {
      break
    }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set key "[hierarchy_of $from] -> [hierarchy_of $to]"
    lappend seen $key
    puts $out [format "  %.4f %s -> %s  (%s)" $slack [string map {\\ ""} $from] [string map {\\ ""} $to] $key]
  }
  close $out
}
