source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl
load_timed_stage 10_eco

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# REPORTS
source $flow_dir/report.tcl
write_placement_report $results/final.rpt
write_scene_report $results/final.rpt
report_clock_skew > $results/final_skew.rpt
detailed_route -check_only -output_drc $results/final_drc.rpt

# VIEWS
save_stage 11_final
write_def $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/final.v
foreach mode [level_modes] {
  write_sdc -mode $mode $results/final_$mode.sdc
}

# CHAIN LIST
source $flow_dir/scan_reorder.tcl
write_chain_list $results/scan_chains_cts.txt $results/scan_chains_final.txt

# CONSTRAINT CHECK
# Each mode's constraints are read again into a spare mode that is never timed, so that whatever
# they fail to find is reported; a clean mode leaves its setup section empty.
proc check_constraints {mode file} {
  puts "mode $mode constraints"
  read_sdc -mode check_$mode $file
}

proc check_mode {mode} {
  set_mode $mode
  puts "mode $mode setup"
  check_setup -verbose
}

set check_file $results/final_check_setup.rpt
file delete $check_file
foreach mode [level_modes] {
  tee -quiet -append -file $check_file [list check_constraints $mode [file dirname $::env(SDC)]/${level}_$mode.sdc]
  tee -quiet -append -file $check_file [list check_mode $mode]
}
