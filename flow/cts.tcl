source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl
load_stage 6_place
set_routing_layers -signal $signal_layers
free_hold_cells

# CLOCK TREE
# LVT buffers like the flops. Skew is bounded because the port budgets allow 5% of the period
# between a port register and the mean arrival, and the typical clock-pin slew is held to 60 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 50

# SCAN REORDER
source $flow_dir/scan_reorder.tcl
reorder_chains $results/scan_chains.txt $results/scan_chains_cts.txt

# PORT BUFFERS
# An input that feeds logic directly gets a buffer, kept from later repair, so that every
# switching port has one known load. Clock inputs are left to the tree.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in {core_clk lite_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_buffer]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}

# An output whose net also feeds logic, as a chain's last flop may once the chain is reordered,
# or that a partition's pin drives straight through the top, gets a buffer of its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -buffer_name output_buffer]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}
detailed_placement

read_modes
estimate_parasitics -placement

# LITE CLOCK BALANCE
# The lite_clk tree (88 registers) comes out about 380 ps shorter than core_clk's, whose top
# registers wait for the partitions' own trees. Every crossing path would then need that much
# hold delay, sized at the fast corner and paid twice over at the slow one, so buffers at the
# lite root bring the lite registers level with the core registers at the slow corner.
if {$level eq "hanover_bin"} {
  set lite_net [get_full_name [get_nets -of_objects [get_ports lite_clk]]]
  set balance_buffers 0
  while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival lite_clk slow] > 12} {
    if {[incr balance_buffers] > 40} {
      error "lite_clk still [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival lite_clk slow]}] ps ahead of core_clk after 40 buffers"
    }
    insert_buffer -net $lite_net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name lite_balance
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts [format "clock balance %s: core_clk %.1f ps, lite_clk %.1f ps, %d buffers" $corner \
      [mean_clock_arrival core_clk $corner] [mean_clock_arrival lite_clk $corner] $balance_buffers]
  }
}

# TIMING REPAIR
repair_timing -setup -hold -setup_margin 0 -hold_margin 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/report.tcl
write_placement_report $results/7_cts.rpt
report_clock_skew > $results/7_cts_skew.rpt

save_stage 7_cts
