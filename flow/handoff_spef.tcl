# Hand-off parasitics

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_OUT)
puts "handoff: parasitics of $results/final.def"

# Read the routed layout from its DEF, as the sign-off does
# The cells' libraries give the units that the platform's via resistances are written in.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/final.def
source $platform/setRC.tcl

# Extract with the kit's rules, one process corner for SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out
puts "handoff: parasitics $out"
