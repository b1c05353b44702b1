# SETTINGS
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set constraints constraints
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}
set copies {u_split hnb_split u_slice0 hnb_slice u_slice1 hnb_slice u_slice2 hnb_slice u_slice3 hnb_slice}

proc corner_files {corner} {
  global platform macros
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]] 0]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# LIBRARIES AND NETLISTS
# The top is linked over the partitions' netlists, so no partition timing view is read.
proc read_flat_design {corners} {
  global build
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  foreach level {hnb_split hnb_slice hanover_bin} {
    read_verilog $build/$level/final.v
  }
  link_design hanover_bin
}

# PARASITICS
proc read_flat_parasitics {} {
  global build copies
  read_spef $build/hanover_bin/final.spef
  dict for {instance level} $copies {
    read_spef -path $instance $build/$level/final.spef
  }
}

# ONE LEVEL ALONE
proc read_level_design {level corner} {
  global build
  define_corners $corner
  set files [corner_files $corner]
  if {$level eq "hanover_bin"} {
    foreach partition {hnb_split hnb_slice} {
      lappend files $build/$partition/${partition}_$corner.lib
    }
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  read_verilog $build/$level/final.v
  link_design $level
}
