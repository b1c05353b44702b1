source [file join [file dirname [info script]] handoff_common.tcl]
set def_file $level_dir/$level.def
set messages {^\[(WARNING|ERROR|CRITICAL)}
set top_layer [expr {$level eq "hanover_bin" ? "M9" : "M6"}]

proc read_view {command} {
  global messages
  foreach line [message_lines [captured $command] $messages] {
    fail "[file tail [lindex $command end]]: $line"
  }
}

# ABSTRACTS
# The kit's technology and cells, the memories as the router saw them, at the top the
# partitions' abstracts, and last the level's own abstract.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_view [list read_lef $handoff/memories/$macro.lef]
}
if {$level eq "hanover_bin"} {
  foreach partition $partitions {
    read_view [list read_lef $handoff/$partition/$partition.lef]
  }
}
read_view [list read_lef $level_dir/$level.lef]

# LAYOUT
read_view [list read_def $def_file]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design read from the DEF"
  finish "no layout"
}

# The section counts in the DEF's head must match what was created from it.
set declared {}
set in [open $def_file]
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;} $line -> section count]} {
    dict set declared $section $count
    if {$section eq "NETS"} {
      break
    }
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_declared [list $x0 $y0 $x1 $y1]
  }
}
close $in
set special 0
set regular 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } else {
    incr regular
  }
}
set created [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
  SPECIALNETS $special NETS $regular]
foreach section {COMPONENTS PINS SPECIALNETS NETS} {
  if {![dict exists $declared $section]} {
    fail "the DEF declares no $section"
  } elseif {[dict get $declared $section] != [dict get $created $section]} {
    fail "$section: [dict get $declared $section] declared, [dict get $created $section] read"
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {![info exists die_declared] || $die_declared ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die area differs from the DEF's head"
}

# LEVEL ABSTRACT AGAINST THE LAYOUT
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the abstract defines no macro $level"
  finish "no abstract"
}
if {[$master getType] ne "BLOCK"} {
  fail "the abstract's class is [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail [format "abstract %.3f x %.3f um, die %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

set layout_pins {}
foreach bterm [$block getBTerms] {
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
}
set missing [lmap pin [dict keys $layout_pins] {expr {[dict exists $abstract_pins $pin] ? [continue] : $pin}}]
set extra [lmap pin [dict keys $abstract_pins] {expr {[dict exists $layout_pins $pin] ? [continue] : $pin}}]
if {[llength $missing]} {
  fail "[llength $missing] pins of the layout missing from the abstract, such as [lrange $missing 0 4]"
}
if {[llength $extra]} {
  fail "[llength $extra] pins of the abstract not in the layout, such as [lrange $extra 0 4]"
}
set differ 0
dict for {pin kind} $abstract_pins {
  if {[dict exists $layout_pins $pin] && [dict get $layout_pins $pin] ne $kind} {
    incr differ
  }
}
if {$differ} {
  fail "$differ pins differ in use or direction between the abstract and the layout"
}

# OBSTRUCTIONS
# Every routing layer that the level uses is obstructed in its abstract.
set obstructed {}
set m6_boxes {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  dict incr obstructed [$layer getName]
  if {[$layer getName] eq "M6"} {
    lappend m6_boxes [list [$box yMin] [$box yMax]]
  }
}
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set number [$layer getRoutingLevel]
  if {$number >= 1 && $number <= $top_number && ![dict exists $obstructed [$layer getName]]} {
    fail "no obstruction on [$layer getName]"
  }
}

# KEPT M6 TRACKS
# Over a slice every third M6 track, counted from the first, stays open for the top's buses.
# The split keeps none, and the top blocks every layer.
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set open {}
set tracks 0
if {$grid ne "NULL"} {
  set boxes [lsort -integer -index 0 $m6_boxes]
  set k 0
  set index 0
  foreach y [lsort -integer -unique [$grid getGridY]] {
    while {$k < [llength $boxes] && [lindex $boxes $k 1] <= $y} {
      incr k
    }
    set covered 0
    for {set j $k} {$j < [llength $boxes] && [lindex $boxes $j 0] < $y} {incr j} {
      if {[lindex $boxes $j 1] > $y} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open $index
    }
    incr index
  }
  set tracks $index
}
set kept {}
if {$level eq "hnb_slice"} {
  for {set index 0} {$index < $tracks} {incr index 3} {
    lappend kept $index
  }
}
if {$tracks == 0} {
  fail "no M6 track grid in the layout"
} elseif {$open ne $kept} {
  fail "[llength $open] M6 tracks open of $tracks, [llength $kept] expected (every third over a slice, none elsewhere)"
}

set counts [join [lmap section {COMPONENTS PINS NETS} {format "%d %s" [dict get $created $section] [string tolower $section]}] {, }]
finish [format "%s, die %.3f x %.3f um, %d abstract pins, M6 tracks open %d of %d" $counts \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [dict size $abstract_pins] [llength $open] $tracks]
