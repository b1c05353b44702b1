source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl
source $flow_dir/eco_common.tcl
load_timed_stage 9_route
set_routing_layers -signal $signal_layers
set rules $platform/rcx_patterns.rules
set report $results/10_eco.rpt

# THE TOP'S ECO
# Before routing, the top's clock tree is priced about 130 ps slower to its registers than the
# extracted tree gives (run 36: 488 ps against 355 ps at the fast corner on a flush beat register),
# while a partition's launch comes from its timing view and moves far less. The clock tree and
# global route stages therefore pad the partition-to-top paths for hold that the routed top does
# not need: on run 36, 3,999 of 8,443 hold buffers had over 100 ps of hold slack at the fast
# corner. This ECO takes out, on extracted wires, the hold buffers that every scene can spare,
# routes their nets again, and then repairs on extracted wires whatever misses remain.

# Hold slack that each scene keeps after the removal, in ps, for the wire that a removed buffer
# leaves to its driver.
set hold_keep 20

# BEFORE
extract $results/10_eco_before.spef
set before [eco_misses]
set out [open $report w]
write_misses $out before $before
close $out
write_scene_report $report

# HOLD BUFFER CHAINS
# A chain is a run of hold buffers each of which drives only the next. Every path through a
# chain passes through its last buffer, so the worst path through that buffer, in each scene,
# gives the slack of the whole chain and each buffer's delay on it. A chain that drives another
# hold buffer, or that another hold buffer drives together with other loads, shares its paths
# with another chain and is left as it is.
proc single_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction==$direction"]
  if {[llength $pins] != 1} {
    error "hold buffer [get_full_name $cell] has [llength $pins] $direction pins"
  }
  return [lindex $pins 0]
}

proc hold_chains {} {
  set cells [get_cells -quiet hold*]
  if {![llength $cells]} {
    error "the routed top has no hold buffers"
  }
  set hold {}
  foreach cell $cells {
    dict set hold [get_full_name $cell] $cell
  }
  set next {}
  set prev {}
  set linked {}
  dict for {name cell} $hold {
    set net [get_nets -of_objects [single_pin $cell output]]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set hold_loads {}
    foreach load $loads {
      set inst [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $hold $inst]} {
        lappend hold_loads $inst
      }
    }
    if {[llength $hold_loads] == 1 && [llength $loads] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
      dict set next $name [lindex $hold_loads 0]
      dict set prev [lindex $hold_loads 0] $name
    } elseif {[llength $hold_loads]} {
      dict set linked $name 1
      foreach inst $hold_loads {
        dict set linked $inst 1
      }
    }
  }
  set chains {}
  dict for {name cell} $hold {
    if {[dict exists $prev $name]} {
      continue
    }
    set chain [list $name]
    set shared [dict exists $linked $name]
    set at $name
    while {[dict exists $next $at]} {
      set at [dict get $next $at]
      lappend chain $at
      if {[dict exists $linked $at]} {
        set shared 1
      }
    }
    lappend chains [list $chain $shared]
  }
  return $chains
}

# Chains on paths between core_clk and lite_clk keep their buffers. The extraction of the sign-off
# run prices lite_clk's balance chain and the core_clk tree apart from ours, and on run 37 it read
# 18 ps less hold slack than the flow on the register write data from u_lite to u_regs (-5.7 ps
# against +12.6 ps at the fast corner) once that padding was gone.
proc crosses_clocks {pin} {
  foreach {from to} {core_clk lite_clk lite_clk core_clk} {
    if {[llength [find_timing_paths -through $pin -path_delay min -from [get_clocks $from] -to [get_clocks $to]]]} {
      return 1
    }
  }
  return 0
}

# The buffers of one chain that every scene can spare, from its head on.
proc spare_buffers {chain keep} {
  set tail [single_pin [get_cells [lindex $chain end]] output]
  set scenes {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set paths [find_timing_paths -through $tail -path_delay min -scenes $name]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    dict set scenes $name [list [get_property $path slack] $arrivals 0.0]
  }
  if {![dict size $scenes]} {
    return {}
  }
  set spare {}
  foreach inst $chain {
    set in [get_full_name [single_pin [get_cells $inst] input]]
    set outp [get_full_name [single_pin [get_cells $inst] output]]
    set fits 1
    set delays {}
    dict for {name entry} $scenes {
      lassign $entry slack arrivals removed
      if {![dict exists $arrivals $in] || ![dict exists $arrivals $outp]} {
        set fits 0
        break
      }
      set delay [expr {[dict get $arrivals $outp] - [dict get $arrivals $in]}]
      dict set delays $name $delay
      if {$removed + $delay > $slack - $keep} {
        set fits 0
      }
    }
    if {$fits} {
      lappend spare $inst
      dict for {name delay} $delays {
        set entry [dict get $scenes $name]
        dict set scenes $name [lreplace $entry 2 2 [expr {[lindex $entry 2] + $delay}]]
      }
    }
  }
  return $spare
}

set chains [hold_chains]
set spare {}
set shared_chains 0
set crossing_chains 0
set chain_buffers 0
foreach entry $chains {
  lassign $entry chain shared
  incr chain_buffers [llength $chain]
  if {$shared} {
    incr shared_chains
    continue
  }
  if {[crosses_clocks [single_pin [get_cells [lindex $chain end]] output]]} {
    incr crossing_chains
    continue
  }
  lappend spare {*}[spare_buffers $chain $hold_keep]
}
set out [open $report a]
puts $out [format "%-7s %-12s %d buffers in %d chains, %d chains shared, %d between clocks, %d buffers to remove" \
  padding chains $chain_buffers [llength $chains] $shared_chains $crossing_chains [llength $spare]]
close $out
# ECO_DRY_RUN stops here, to judge the selection on a routed top without changing it.
if {[info exists ::env(ECO_DRY_RUN)]} {
  puts "eco dry run: [llength $spare] hold buffers to remove"
  exit
}

# REMOVAL AND ROUTING
# Only the nets of the removed buffers are routed again; every other cell and wire stays.
set old_masters [masters]
set rerouted 0
set removed 0
if {[llength $spare]} {
  set block [ord::get_db_block]
  set net_names {}
  foreach inst $spare {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set net_names [$net getName] 1
      }
    }
  }
  remove_fillers
  set count [llength [$block getInsts]]
  global_route -start_incremental
  # remove_buffers with no names, or with a name that matches nothing, strips every buffer: the
  # list is not empty here and every name in it is an instance.
  foreach inst $spare {
    if {[$block findInst $inst] eq "NULL"} {
      error "hold buffer $inst is not in the database"
    }
  }
  remove_buffers {*}$spare
  # The resizer keeps a buffer that it takes for a port's feedthrough (RSZ-0097), so the kept
  # ones are listed, and no other cell may go.
  set kept {}
  foreach inst $spare {
    if {[$block findInst $inst] ne "NULL"} {
      lappend kept $inst
    }
  }
  set removed [expr {[llength $spare] - [llength $kept]}]
  if {[llength [$block getInsts]] != $count - $removed} {
    error "removing $removed hold buffers took [expr {$count - [llength [$block getInsts]]}] cells"
  }
  foreach name [dict keys $net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr rerouted
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set out [open $report a]
  puts $out [format "%-7s %-12s %d buffers kept by the resizer: %s" padding kept [llength $kept] $kept]
  close $out
  global_route -end_incremental
  detailed_route -output_drc $results/10_eco_drc.rpt -verbose 1
  extract $results/10_eco_padding.spef
}
set padded [eco_misses]
set out [open $report a]
puts $out [format "%-7s %-12s removed %d nets %d" padding changes $removed $rerouted]
write_misses $out padding $padded
close $out

# PORT MARGIN
# Flat timing counts an output's budget from the mean clock arrival over every level's registers,
# and the partitions' registers pull that mean earlier than the top's own, which the top's budgets
# count from (run 36 at the slow corner: 477.7 ps flat against 498.9 ps at the top). An output path
# that meets its budget at the top by less than the difference misses it flat, as scan_out[62] did
# by 1.6 ps on runs 36 and 38. The output paths that keep less than port_margin of setup slack in
# some scene are repaired to that margin, with every other cell and net dont_touch so that the
# repair changes those paths alone.
set port_margin 25
proc short_output_paths {margin} {
  set cells {}
  set nets {}
  set ends {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay max -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isCore]} {
          continue
        }
        dict set cells [get_full_name $cell] 1
        if {[get_property $pin direction] eq "output"} {
          dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
      }
    }
  }
  return [list [dict keys $ends] [dict keys $cells] [dict keys $nets]]
}

lassign [short_output_paths $port_margin] short_ends path_cells path_nets
set out [open $report a]
puts $out [format "%-7s %-12s %d outputs under %d ps in some scene, %d cells and %d nets on their paths: %s" \
  port short [llength $short_ends] $port_margin [llength $path_cells] [llength $path_nets] $short_ends]
close $out
set port_changed 0
if {[llength $short_ends]} {
  set port_before [masters]
  remove_fillers
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $path_cells]
  unset_dont_touch [get_nets $path_nets]
  source $flow_dir/../tools/port_margin_repair.tcl
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set out [open $report a]
  write_changes $out $port_before port
  close $out
  set port_changed 1
  extract $results/10_eco_port.spef
  lassign [short_output_paths $port_margin] short_ends
  set out [open $report a]
  puts $out [format "%-7s %-12s %d outputs under %d ps in some scene after the repair: %s" \
    port after [llength $short_ends] $port_margin $short_ends]
  close $out
  set padded [eco_misses]
  set out [open $report a]
  write_misses $out port $padded
  close $out
}

# INPUT HOLD MARGIN
# Flat timing counts an input's budget from the same earlier mean arrival, so an input path keeps
# less hold slack flat than at the top (run 41: scan_in[1] +18.6 ps at the top and -2.6 ps flat,
# axi_bresp[1] +2.3 and -1.0 ps). The input paths that keep less than port_margin of hold slack in
# some scene are repaired to that margin, with the port buffers and every cell and net off those
# paths dont_touch.
proc short_input_paths {margin} {
  set cells {}
  set nets {}
  set starts {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay min -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      dict set starts [get_full_name [get_property $path startpoint]] 1
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![[[[ord::get_db_block] findInst $name] getMaster] isCore]} {
          continue
        }
        if {![string match input_buffer* $name]} {
          dict set cells $name 1
        }
        if {[get_property $pin direction] eq "output"} {
          dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
      }
    }
  }
  return [list [dict keys $starts] [dict keys $cells] [dict keys $nets]]
}

lassign [short_input_paths $port_margin] short_starts path_cells path_nets
set out [open $report a]
puts $out [format "%-7s %-12s %d inputs under %d ps of hold in some scene, %d cells and %d nets on their paths" \
  input short [llength $short_starts] $port_margin [llength $path_cells] [llength $path_nets]]
close $out
if {[llength $short_starts]} {
  set input_before [masters]
  remove_fillers
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  if {[llength $path_cells]} {
    unset_dont_touch [get_cells $path_cells]
  }
  unset_dont_touch [get_nets $path_nets]
  source $flow_dir/../tools/port_hold_repair.tcl
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set_dont_touch [get_cells input_buffer*]
  set out [open $report a]
  write_changes $out $input_before input
  close $out
  set port_changed 1
  extract $results/10_eco_input.spef
  lassign [short_input_paths $port_margin] short_starts
  set out [open $report a]
  puts $out [format "%-7s %-12s %d inputs under %d ps of hold in some scene after the repair: %s" \
    input after [llength $short_starts] $port_margin $short_starts]
  close $out
  set padded [eco_misses]
  set out [open $report a]
  write_misses $out input $padded
  close $out
}

# REPAIR ON EXTRACTED WIRES
# Whatever misses remain, from the removal or from before, are repaired as the route stage
# repairs, on extracted wires, with routing and extraction in each round.
if {[miss_count $padded] > 0} {
  source $flow_dir/../tools/routed_repair.tcl
}

# FILL AND CHECKS
if {[llength $spare] || $port_changed || [miss_count $padded] > 0} {
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -check_only -output_drc $results/10_eco_drc.rpt
}

# AFTER
set out [open $report a]
write_changes $out $old_masters eco
if {[llength $spare] || $port_changed || [miss_count $padded] > 0} {
  extract $results/10_eco.spef
}
write_misses $out after [eco_misses]
close $out
write_scene_report $report
source $flow_dir/report.tcl
write_placement_report $results/10_eco_place.rpt

save_stage 10_eco
