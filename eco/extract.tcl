# Parasitics of the ECO layout, extracted from its DEF as the sign-off does

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "eco: parasitics of $::env(ECO_DEF) in $::env(ECO_SPEF)"
