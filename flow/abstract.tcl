source [file join [file dirname [info script]] setup.tcl]
read_db $results/2_pdn.odb

# The abstract blocks M1 to M5 over the whole partition. On M6 it blocks each track that the
# partition may use, one track wide, and leaves open the tracks reserved for the top over a
# slice. The M6 supply straps are the supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set reserve [expr {$level eq "hnb_slice"}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set lef [open $results/$level.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $level"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $level 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $lef "  SYMMETRY X Y ;"

# PINS
set strap_tracks {}
set track0 [expr {round($m6_offset * $dbu)}]
set track_pitch [expr {round($m6_pitch * $dbu)}]
foreach bterm [$block getBTerms] {
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
      if {[$layer getName] eq "M6"} {
        set track [expr {(([$box yMin] + [$box yMax]) / 2 - $track0) / $track_pitch}]
        dict set strap_tracks $track [list [$box xMin] [$box xMax]]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# OBSTRUCTIONS
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
}
puts $lef "    LAYER M6 ;"
set half [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
set reserved 0
for {set track 0} {$track0 + $track * $track_pitch + $half <= [$die yMax]} {incr track} {
  set y [expr {$track0 + $track * $track_pitch}]
  if {$reserve && $track % $m6_reserve_every == 0} {
    incr reserved
    continue
  }
  set low [um [expr {$y - $half}]]
  set high [um [expr {$y + $half}]]
  if {[dict exists $strap_tracks $track]} {
    lassign [dict get $strap_tracks $track] x_low x_high
    puts $lef "      RECT 0.000 $low [um $x_low] $high ;"
    puts $lef "      RECT [um $x_high] $low [format %.3f $width] $high ;"
  } else {
    puts $lef "      RECT 0.000 $low [format %.3f $width] $high ;"
  }
}
puts $lef "  END"
puts $lef "END $level"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: $level [format %.3f $width] x [format %.3f $height], $reserved M6 tracks left open"
