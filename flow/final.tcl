# Final views

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_eco.odb 1

# Extract the routed wires and time them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
read_constraints
source $::env(FLOW_DIR)/report_timing.tcl
report_stage 6_final
report_clock_skew > $reports/6_final_skew.txt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/6_final_hold_$corner.txt
}

# Give M8 and M9 the resistance of the extraction rules, which setRC leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
run_hook final

write_verilog $results/6_final.v
write_db $results/6_final.odb
write_def $results/final.def
