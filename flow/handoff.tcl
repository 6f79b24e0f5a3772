# Hand-off views

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_OUT)

# Write the abstract
# Every layer from M1 to M9 carries the block's own wires or straps, so the whole outline is
# blocked on each and the top routes around the block.
if {$::env(HANDOFF_VIEW) eq "lef"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out
  puts "handoff: abstract $out"
  exit
}

# Read one corner's libraries alone
set corner $::env(HANDOFF_CORNER)
puts "handoff: timing view at $corner"
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# Time the routed block with its tree and extracted wires
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${top}_$corner $out
puts "handoff: timing view $out"
