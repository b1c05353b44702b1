lassign $argv top out macros threads
set sources [lrange $argv 4 end]
set nldm $::env(ASAP7_PLATFORM)/lib/NLDM

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  read_liberty {*}[lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# REGISTERS
# Registers stay as written, as in the levels' synthesis, so that none that powers up unset and
# then only takes a constant is taken away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# MEMORIES
# A unit may model a macro as an array, which becomes registers.
set_memory_limit 65536

# SYNTHESIS
read_rtl -top $top {*}$sources
set_thread_count $threads
synthesize -stages $out/stages
write_netlist $out/netlist.v
