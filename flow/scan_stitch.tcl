source [file join [file dirname [info script]] setup.tcl]
load_stage 4_gpl

set block [ord::get_db_block]

# CLOCK OF A FLOP
# Walks back from the clock pin through clock gates and buffers to the clock port.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# CHAIN PLAN
# Chains by clock: the top's lite_clk flops take the last chain alone.
set chain_count [dict get {hnb_split 8 hnb_slice 12 hanover_bin 8} $level]
set flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq "lite_clk"} {
    lappend lite_flops $inst
  } elseif {$root eq "core_clk"} {
    lappend flops $inst
  } else {
    error "scan flop [$inst getName] has no clock from a port"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into vertical strips of equal count; each strip is walked up its west half
# and down its east half, in bands, so that a chain starts and ends near the south edge.
proc order_strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $keyed $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set chain {}
    foreach item [concat $west $east] {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

if {[llength $lite_flops]} {
  set chains [order_strips $flops [expr {$chain_count - 1}]]
  lappend chains [lindex [order_strips $lite_flops 1] 0]
} else {
  set chains [order_strips $flops $chain_count]
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set record [open $results/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inverts first_flop last_flop"
set longest 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net $block "scan_in\[$k\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low; the tie cell goes once the port is moved to the chain.
  set out [$block findBTerm "scan_out\[$k\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out connect $previous

  set length [llength $chain]
  set longest [expr {max($longest, $length)}]
  set inverts [expr {$length % 2 ? "yes" : "no"}]
  puts $record [format "%d scan_in\[%d\] scan_out\[%d\] %d %s %s %s" $k $k $k $length $inverts \
    [string map {\\ ""} [[lindex $chain 0] getName]] [string map {\\ ""} [[lindex $chain end] getName]]]
}
close $record
puts "scan stitch: $chain_count chains, longest $longest flops"

save_stage 5_stitch
