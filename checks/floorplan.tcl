set check floorplan
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] targets.tcl]

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# OUTLINE
if {$level eq "hanover_bin"} {
  set ratio [expr {$width / $height}]
  if {abs($ratio - 1.4) > 0.01} {
    fail outline [format "die %.3f x %.3f is %.3f:1, not 1.4:1" $width $height $ratio]
  } else {
    pass [format "die %.3f x %.3f, %.3f:1" $width $height $ratio]
  }
} else {
  if {![on_grid $height $row_grid] || ![on_grid $width $width_grid]} {
    fail outline [format "outline %.3f x %.3f off the %.2f um grid in y or the %.3f um grid in x" $width $height $row_grid $width_grid]
  } else {
    pass [format "outline %.3f x %.3f on grid" $width $height]
  }
}

# MACRO LEGALITY
set placed [macros]
set legal 1
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] && $level ne "hanover_bin" || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "[$inst getName] lies outside the die or core"
    set legal 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    set legal 0
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  set a [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
      set legal 0
    }
  }
}
if {$legal} {
  pass "[llength $placed] macros fixed, inside and apart"
}

# MACRO ORIENTATION AND SITE
proc lane_of {inst} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    return -1
  }
  return $lane
}

set orientation_ok 1
switch $level {
  hnb_slice {
    if {[llength $placed] != 16} {
      fail orientation "[llength $placed] macros, 16 expected"
      set orientation_ok 0
    }
    set columns {}
    foreach inst $placed {
      set box [$inst getBBox]
      set lane [lane_of $inst]
      if {$lane < 0} {
        fail orientation "[$inst getName] belongs to no lane"
        set orientation_ok 0
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        fail orientation "[$inst getName] is [$inst getOrient]; its pins must face west (R0)"
        set orientation_ok 0
      }
      dict lappend columns $lane $box
      if {$lane < 4 && [um [expr {[$core yMax] - [$box yMax]}]] > 1.0 && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        fail orientation "[$inst getName] of north lane $lane is not at the north edge"
        set orientation_ok 0
      }
      if {$lane >= 4 && [um [expr {[$box yMin] - [$core yMin]}]] > 1.0 && [[$inst getMaster] getName] eq "fakeram7_256x32"} {
        fail orientation "[$inst getName] of south lane $lane is not at the south edge"
        set orientation_ok 0
      }
    }
    dict for {lane boxes} $columns {
      set xs [lsort -unique [lmap box $boxes {$box xMin}]]
      if {[llength $xs] != 1} {
        fail orientation "lane $lane macros are not in one column"
        set orientation_ok 0
      }
    }
    foreach north {0 1 2 3} {
      foreach south {4 5 6 7} {
        if {![dict exists $columns $north] || ![dict exists $columns $south]} {
          continue
        }
        set a [lindex [dict get $columns $north] 0]
        set b [lindex [dict get $columns $south] 0]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
          fail orientation "north column of lane $north and south column of lane $south share x"
          set orientation_ok 0
        }
      }
    }
  }
  hnb_split {
    foreach inst $placed {
      set box [$inst getBBox]
      set master [[$inst getMaster] getName]
      if {$master eq "fakeram7_64x256"} {
        if {[$inst getOrient] ne "R0" || [um [expr {[$core xMax] - [$box xMax]}]] > 1.0} {
          fail orientation "[$inst getName] must stand at the east side, pins facing west (R0)"
          set orientation_ok 0
        }
      } elseif {$master eq "fakeregfile_128x64"} {
        set mid [expr {([$die yMin] + [$die yMax]) / 2}]
        if {[$inst getOrient] ne "MY" || abs(([$box yMin] + [$box yMax]) / 2 - $mid) > [expr {60 * $dbu}]} {
          fail orientation "[$inst getName] must face the descriptor output (MY) within 60 um of the east middle"
          set orientation_ok 0
        }
      }
    }
  }
  hanover_bin {
    foreach inst $placed {
      if {[$inst getOrient] ne "R0"} {
        fail orientation "[$inst getName] is [$inst getOrient], not R0"
        set orientation_ok 0
      }
      if {![on_grid [um [[$inst getBBox] yMin]] $row_grid]} {
        fail orientation "[$inst getName] origin y [um [[$inst getBBox] yMin]] is off the $row_grid um grid"
        set orientation_ok 0
      }
    }
  }
}
if {$orientation_ok} {
  pass "macro orientation and positions"
}

# KEEP-OUTS
set margin [expr {round($keepout * $dbu) - 1}]
set intruders 0
set boxes [lmap inst $placed {$inst getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$cell xMax]
        && [$cell yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$cell yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "[$inst getName] lies within $keepout um of a macro"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $keepout um of a macro"
}

# CHANNELS
if {$level eq "hanover_bin"} {
  set widest 0.0
  foreach inst $placed {
    set a [$inst getBBox]
    set gaps [list \
      west [expr {[$a xMin] - [$die xMin]}] east [expr {[$die xMax] - [$a xMax]}] \
      south [expr {[$a yMin] - [$die yMin]}] north [expr {[$die yMax] - [$a yMax]}]]
    foreach other $placed {
      if {$other eq $inst} {
        continue
      }
      set b [$other getBBox]
      if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        if {[$b xMin] >= [$a xMax]} {
          dict set gaps east [expr {min([dict get $gaps east], [$b xMin] - [$a xMax])}]
        }
        if {[$b xMax] <= [$a xMin]} {
          dict set gaps west [expr {min([dict get $gaps west], [$a xMin] - [$b xMax])}]
        }
      }
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        if {[$b yMin] >= [$a yMax]} {
          dict set gaps north [expr {min([dict get $gaps north], [$b yMin] - [$a yMax])}]
        }
        if {[$b yMax] <= [$a yMin]} {
          dict set gaps south [expr {min([dict get $gaps south], [$a yMin] - [$b yMax])}]
        }
      }
    }
    dict for {side gap} $gaps {
      set gap [um $gap]
      set limit $channel_max
      # The east strip holds the top's own logic; the channel beside it is what is limited.
      if {$side eq "east" && abs([um [expr {[$die xMax] - [$a xMax]}]] - $gap) < 1e-6} {
        set gap [expr {$gap - $strip_width}]
      }
      if {$gap > $limit + 1e-6} {
        fail channel [format "channel %s of %s is %.3f um" $side [$inst getName] $gap]
      }
      set widest [expr {max($widest, $gap)}]
    }
  }
  if {$widest <= $channel_max + 1e-6} {
    pass [format "widest channel %.3f um" $widest]
  }
}

# PIN SIDES
set sides [dict get {
  hnb_slice {{desc_* cfg_* alloc_*} west 20 {flush_*} east 25 {bist_* stat_* scan_*} east 0
             {core_clk core_rst_n slice_phase*} west 0}
  hnb_split {{patch_*} west 0 {desc_*} east 15 {cfg_* stat_* bist_* scan_* core_clk core_rst_n} east 0}
  hanover_bin {{patch_*} west 0 {axi_* lite_*} east 0 {stat_* scan_* mbist_mode core_clk core_rst_n} south 0}
} $level]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {patterns side window} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $window]
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    continue
  }
  incr counted
  lassign $rule side window
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set at [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set ok [expr {[dict get $at $side] < 1.0 * $dbu}]
  if {$ok && $window > 0} {
    set along [expr {$side in {west east} ? $y - ([$die yMin] + [$die yMax]) / 2 : $x - ([$die xMin] + [$die xMax]) / 2}]
    set ok [expr {abs($along) <= $window * $dbu}]
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      fail pins "$name is not on the $side edge[expr {$window > 0 ? " within $window um of its middle" : ""}]"
    }
  }
}
if {$misplaced == 0} {
  pass "$counted pins on their interface's edge"
}

# ROUTING LAYERS
set settings [file join [file dirname $def_file] settings.txt]
if {![file exists $settings]} {
  fail layers "no settings record $settings"
} else {
  set record [open $settings]
  set layers ""
  while {[gets $record line] >= 0} {
    if {[lindex $line 0] eq "signal_layers"} {
      set layers [lindex $line 1]
    }
  }
  close $record
  set top [lindex [split $layers -] end]
  if {$top ne [dict get $signal_top_layer $level]} {
    fail layers "signals route up to '$top', [dict get $signal_top_layer $level] expected"
  } else {
    pass "signals route up to $top"
  }
}
set supply_seen {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_seen [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest [lindex [lsort -dictionary [dict keys $supply_seen]] end]
foreach layer [dict get $supply_layers $level] {
  if {![dict exists $supply_seen $layer]} {
    fail supply "no supply straps on $layer"
  }
}
if {$highest ne [lindex [dict get $supply_layers $level] end]} {
  fail supply "supply reaches $highest, [lindex [dict get $supply_layers $level] end] expected"
} else {
  pass "supply straps on [dict get $supply_layers $level]"
}

# RESERVED M6 TRACKS
if {$level eq "hnb_slice"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set half [expr {[$m6 getWidth] / 2}]
  set spacing [$m6 getSpacing]
  set first [expr {round($m6_offset * $dbu)}]
  set step [expr {round($m6_reserve_every * $m6_pitch * $dbu)}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
  }
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set tracks 0
  set open 0
  set intruded 0
  for {set y $first} {$y + $half <= [$die yMax]} {incr y $step} {
    incr tracks
    if {[dict exists $covered $y]} {
      incr open
    }
    foreach strap $straps {
      lassign $strap low high
      if {$low < $y + $half + $spacing && $high > $y - $half - $spacing} {
        incr intruded
      }
    }
  }
  if {$open != $tracks || $intruded} {
    fail reserved "$open of $tracks reserved M6 tracks blocked for the partition, $intruded supply wires on them"
  } else {
    pass "$tracks reserved M6 tracks blocked here and free of supply wires"
  }
}

# RESERVED M6 TRACKS IN THE ABSTRACT
if {$level eq "hnb_slice" && [info exists ::env(ABSTRACT)]} {
  if {![file exists $::env(ABSTRACT)]} {
    fail abstract "no abstract $::env(ABSTRACT)"
  } else {
    set in [open $::env(ABSTRACT)]
    set layer ""
    set shapes 0
    set blocked 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
      }
      if {$layer ne "M6" || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        continue
      }
      incr shapes
      set low [expr {round($y1 * $dbu)}]
      set high [expr {round($y2 * $dbu)}]
      set first_track [expr {int(ceil(($low - $spacing - $half - $first) / double($step)))}]
      for {set t [expr {max($first_track, 0)}]} {$first + $t * $step - $half - $spacing < $high} {incr t} {
        if {$low < $first + $t * $step + $half + $spacing} {
          incr blocked
        }
      }
    }
    close $in
    if {$shapes == 0 || $blocked} {
      fail abstract "abstract has $shapes M6 shapes, $blocked of them on or beside a reserved track"
    } else {
      pass "abstract leaves every reserved M6 track open ($shapes M6 shapes)"
    }
  }
}

finish
