# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.15 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
# The memories' supply pins are M4 bars across the macro; the core's M5 straps pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# M6 STRAPS AND PINS
# The M6 straps are one track wide, on kept tracks only (track 1 mod 3 from the origin), so the
# reserved tracks stay open. pdngen has no via that fits a one-track strap (the generated M5-M6 via
# wants 0.011 um of M6 enclosure across it), so the straps and the default VIA56 cuts are drawn
# here. Each strap is a supply pin for the top's M7 straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set strap_pitch 45                     ;# tracks, 2.88 um
set strap_tracks {VDD 1 VSS 22}        ;# track within a pitch; both 1 mod 3
set core [$block getCoreArea]
set half [expr {[$m6 getWidth] / 2}]
set track0 [expr {round($m6_offset * $dbu)}]
set track_pitch [expr {round($m6_pitch * $dbu)}]
set last_track [expr {([$core yMax] - $track0) / $track_pitch}]

foreach {net_name first} $strap_tracks {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  set m5_x {}
  foreach old [$net getSWires] {
    foreach box [$old getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend m5_x [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]
      }
    }
  }

  for {set track $first} {$track <= $last_track} {incr track $strap_pitch} {
    set y [expr {$track0 + $track * $track_pitch}]
    if {$y - $half < [$core yMin]} {
      continue
    }
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    foreach {x y_low y_high} $m5_x {
      if {$y > $y_low && $y < $y_high} {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
      }
    }
  }
}
