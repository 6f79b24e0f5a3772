# Endpoint slack lists

# Time SLACK_DB on SLACK_SPEF at one corner alone, as sign-off does, and list the SLACK_COUNT
# worst setup and hold endpoints in SLACK_OUT
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(SLACK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(SLACK_DB)
# The parasitics come before the constraints, which pick the port budgets' reference register
# by its clock arrival
read_spef -corner $corner $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(SLACK_OUT) w]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
      -group_path_count $::env(SLACK_COUNT) -endpoint_path_count 1] {
    puts $out [format "%s\t%s\t%s\t%.3f" $check [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $out
report_checks -path_delay max -corner $corner -group_path_count 5 -digits 2 -fields {cap slew} \
  > $::env(SLACK_OUT).setup_paths
report_checks -path_delay min -corner $corner -group_path_count 5 -digits 2 -fields {cap slew} \
  > $::env(SLACK_OUT).hold_paths
