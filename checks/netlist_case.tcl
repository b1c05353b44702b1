lassign $argv source copy edit
set flops [lrange $argv 3 end]

set in [open $source]
set lines [split [read $in] \n]
close $in

# Line of each pin of the named flops
proc pin_line {lines flop pin} {
  set start [lsearch -regexp $lines "^\\s*\\w+\\s+\\\\[string map {\[ \\\[ \] \\\] . \\. $ \\$} $flop]\\s"]
  if {$start < 0} {
    error "no flop $flop"
  }
  for {set row $start} {$row < [llength $lines]} {incr row} {
    if {[regexp "\\.$pin\\((\[^)\]*)\\)" [lindex $lines $row] -> net]} {
      return [list $row $net]
    }
    if {[string match *)\; [string trim [lindex $lines $row]]]} {
      break
    }
  }
  error "flop $flop has no pin $pin"
}

proc set_pin {lines_name row pin net} {
  upvar $lines_name lines
  lset lines $row [regsub "\\.$pin\\(\[^)\]*\\)" [lindex $lines $row] ".$pin\($net\)"]
}

# FAULT
if {[catch {
  switch -- $edit {
    swap_si {
      lassign $flops first second
      lassign [pin_line $lines $first SI] first_row first_net
      lassign [pin_line $lines $second SI] second_row second_net
      set_pin lines $first_row SI $second_net
      set_pin lines $second_row SI $first_net
      puts "SI of $first: $first_net -> $second_net"
      puts "SI of $second: $second_net -> $first_net"
    }
    loop_d {
      # The flop then toggles from X and never takes its reset value
      lassign $flops flop
      lassign [pin_line $lines $flop D] d_row d_net
      lassign [pin_line $lines $flop QN] qn_row qn_net
      set_pin lines $d_row D $qn_net
      puts "D of $flop: $d_net -> $qn_net"
    }
    default {
      error "unknown edit $edit"
    }
  }
} message]} {
  puts stderr "netlist case: $message"
  exit 1
}

file mkdir [file dirname $copy]
set out [open $copy w]
puts -nonewline $out [join $lines \n]
close $out
