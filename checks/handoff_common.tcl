set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set level_dir $handoff/$level
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}
set partitions {hnb_split hnb_slice}
set failures 0

# RESULT LINES
# Every session ends with one "loaded" line, which the make recipe looks for, so a crash or a
# time-out leaves the view failed.
proc fail {message} {
  global failures level view
  incr failures
  if {$failures <= 20} {
    puts "FAIL $level $view: $message"
  } elseif {$failures == 21} {
    puts "FAIL $level $view: further failures not shown"
  }
}

proc note {message} {
  global level view
  puts "note $level $view: $message"
}

proc finish {summary} {
  global failures level view
  if {$failures} {
    puts "loaded $level $view: FAIL, $failures failed; $summary"
    exit 1
  }
  puts "loaded $level $view: pass; $summary"
  exit 0
}

# The kit's libraries and abstracts warn about their own content, so only the messages of the
# command that reads a hand-off view are counted.
proc captured {command {echo 1}} {
  set layout [llength [info commands ::utl::redirectStringBegin]]
  if {$layout} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set code [catch {uplevel 1 $command} result]
  set text [expr {$layout ? [utl::redirectStringEnd] : [sta::redirect_string_end]}]
  if {$echo} {
    puts -nonewline $text
  }
  if {$code} {
    fail "[lindex $command 0] stopped: $result"
  }
  return $text
}

proc message_lines {text pattern} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      lappend found $line
    }
  }
  return $found
}

# The abstract's signal pins and their directions, for comparison with each timing view.
proc lef_pins {file} {
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set direction ""
        set use SIGNAL
      }
      DIRECTION {
        set direction [string tolower [lindex $words 1]]
      }
      USE {
        set use [lindex $words 1]
      }
      END {
        if {[info exists pin] && [lindex $words 1] eq $pin} {
          if {$use ni {POWER GROUND}} {
            dict set pins $pin $direction
          }
          unset pin
        }
      }
    }
  }
  close $in
  return $pins
}

# LIBRARIES
# The kit's cells at one corner, the memories' typical views, and at the top the partitions'
# timing views from the hand-off itself.
proc corner_files {corner} {
  global platform macros level partitions handoff
  set tag [dict get {slow SS typical TT fast FF} $corner]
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
  if {$level eq "hanover_bin"} {
    foreach partition $partitions {
      lappend files $handoff/$partition/${partition}_$corner.lib
    }
  }
  return $files
}

# NETLIST
# The hand-off SDC names the slow buffer as its driving cell, so the netlist is linked at the
# slow corner.
proc load_netlist {} {
  global level level_dir
  foreach file [corner_files slow] {
    if {![file exists $file]} {
      fail "missing library $file"
      finish "no netlist loaded"
    }
    read_liberty $file
  }
  set text [captured [list read_verilog $level_dir/$level.v]]
  append text [captured [list link_design $level]]
  foreach line [message_lines $text {^(Warning|Error)}] {
    fail "netlist: $line"
  }
  if {[catch {get_cells *} cells] || [llength $cells] == 0} {
    fail "the netlist has no cells at its top"
    finish "no netlist loaded"
  }

  # A cell that no library defines is linked as an empty box, with only a warning.
  set boxes {}
  foreach cell $cells {
    if {[get_property $cell liberty_cell] in {NULL ""}} {
      lappend boxes [get_property $cell ref_name]
    }
  }
  if {[llength $boxes]} {
    fail "[llength $boxes] instances have no library cell ([lrange [lsort -unique $boxes] 0 4])"
  }
  return [llength $cells]
}
