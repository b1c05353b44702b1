source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] targets.tcl]

# UTILIZATION
# Standard cells and taps plus macros over the core, without fill or decap.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  if {abs($utilization - $target) > $utilization_band} {
    fail [format "utilization %.2f%%, target %.0f%% within %.0f points" $utilization $target $utilization_band]
  } else {
    pass [format "utilization %.2f%% (target %.0f%%)" $utilization $target]
  }
}

# SLVT SHARE
if {$cells == 0} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $slvt_max_pct} {
    fail [format "SLVT on %.2f%% of %d cells" $share $cells]
  } else {
    pass [format "SLVT on %.2f%% of %d cells" $share $cells]
  }
}

# Figures for the share over all levels.
if {[info exists ::env(FIGURES)]} {
  set out [open $::env(FIGURES) w]
  puts $out "$level $cells $slvt"
  close $out
}

finish
