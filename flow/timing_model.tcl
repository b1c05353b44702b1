source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
# The view is written from the routed partition with its tree and extracted wires.
set corner $::env(CORNER)
read_db $results/11_final.odb
foreach file [corner_libraries $corner] {
  read_liberty $file
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
