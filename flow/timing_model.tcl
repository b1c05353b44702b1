source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set corner $::env(CORNER)
read_db $results/6_place.odb
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
