lassign $argv level out slvt_cap parameters
set sources [lrange $argv 4 end]
set platform $::env(ASAP7_PLATFORM)
set nldm $platform/lib/NLDM
file mkdir $out

# LIBRARIES
# LVT comes first, so its units and its flops and buffers lead; the macros come last.
foreach vt {LVT RVT SLVT} {
  read_liberty {*}[lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
set macros {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl
# SLVT twins count 15% larger, which keeps the split loop near 15% SLVT,
# well under the cap, where the default took 28 to 30%.
set_layout_estimate -figures {leak_price 0.15}

# CELLS
# The placement flow bars the smallest drives, so synthesis does too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Only rising flops with a scan twin: DFFHQN becomes SDFH after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
# Flops and clock gates stay LVT.
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# REGISTERS
# Registers keep their names, values and polarity, so that the RTL check can
# pair every one of them with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Banks that the RTL did not gate through its own wrapper get the kit's ICG.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -not_behind_gates

# DESIGN
set options [list -top $level]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
if {$level eq "hanover_bin"} {
  lappend options -blackbox hnb_split -blackbox hnb_slice
}
read_rtl {*}$options $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# Port budgets count from the mean clock arrival at the registers, which
# synthesis takes as the ideal edge by giving the clocks no latency.
set_clock_latency 0 [all_clocks]
# Synthesis aims 5% beyond the sign-off derate, to leave room for placement.
set_timing_derate -late 1.10
# The functional constraints leave the mode pins free, so the top is built for both functional
# and BIST paths at the core clock, which the sign-off modes time apart.

# SYNTHESIS
set_thread_count 4
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

# CELL COUNT
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0]
set gates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {hnb_split hnb_slice}} {
    dict incr counts blocks
    continue
  }
  if {[get_property $cell is_macro] || $master in $macros} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
  }
  switch -glob $master {
    DFF* { dict incr counts flops }
    ICG* {
      dict incr counts clock_gates
      lappend gates $cell
    }
  }
}

# Every clock gate's test enable must be scan_en, or tied low so that the
# flow can rewire it to scan_en.
set tied 0
set unready {}
foreach gate $gates {
  set net [get_nets -of_objects [get_pins [get_full_name $gate]/SE]]
  if {[get_full_name $net] eq "scan_en"} continue
  set drivers [get_pins -of_objects $net -filter {direction == output}]
  set masters [lmap pin $drivers {get_property [$pin instance] ref_name}]
  if {[llength $masters] == 1 && [string match TIELO* [lindex $masters 0]]} {
    incr tied
  } else {
    lappend unready "[get_full_name $gate] [get_full_name $net] $masters"
  }
}

set cells [dict get $counts cells]
set share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
set report [open $out/cells.txt w]
puts $report "level $level"
puts $report "parameters [join $parameters { }]"
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report [format "slvt_share_pct %.1f" $share]
puts $report "clock_gates_tied_low $tied"
puts $report "clock_gates_unready [llength $unready]"
foreach line $unready {
  puts $report "unready $line"
}
close $report

if {$share > $slvt_cap} {
  puts stderr [format "SLVT takes %.1f%% of the cells, over the cap of %s%%" $share $slvt_cap]
  exit 1
}
if {[llength $unready]} {
  puts stderr "[llength $unready] clock gates have a test enable that is neither scan_en nor a constant"
  exit 1
}
