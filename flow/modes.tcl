# TIMING AFTER THE CLOCK TREE
# Every mode of the level is timed at once, each in its own scenes, so that repair sees the
# scan shift paths too. The port budgets count from the mean clock arrival once the tree is built.
proc level_modes {} {
  global level
  if {$level eq "hanover_bin"} {
    return {func mbist shift}
  }
  return {func shift}
}

proc read_modes {} {
  global platform level flow_dir
  set ::clock_tree_built 1
  set constraints [file dirname $::env(SDC)]
  foreach mode [level_modes] {
    read_sdc -mode $mode $constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
    if {$mode ne "func"} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }

  set_mode func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The macros' inputs and the scan inputs need hold delay, which the delay cells give in one
# cell where buffers take several.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
}

proc load_timed_stage {stage} {
  global results dont_use
  read_db $results/$stage.odb
  read_libraries
  read_modes
  set_dont_use $dont_use
  free_hold_cells
}

# FILL CELLS
# Each threshold voltage has its own implant, so each gets fillers of its own.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# SLACK BY SCENE
proc write_scene_report {file} {
  set out [open $file a]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -scenes $name -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] / 1000.0 : "none"}]
      puts $out [format "scene %-12s %-5s wns_ns %s violations %d" $name $check $slack [llength $ends]]
    }
  }
  close $out
}
