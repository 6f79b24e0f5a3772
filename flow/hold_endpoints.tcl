# Hold endpoints of the routed design at the fast corner alone
#
# Lists each endpoint whose hold slack at the fast corner, on the extracted wires and with
# scan_en free, lies below ECO_HOLD_MARGIN, for the ECO stage to buffer. This session loads the
# fast corner alone, as the sign-off times each corner: the constraints' port budgets count from
# a reference register chosen nearest to the mean clock arrival of every corner loaded, and in a
# session with both corners that register was clocked 8.6 ps after the fast corner's mean, so
# the ECO stage's own session read the hold of paths from input ports 8.6 ps above the sign-off
# (runs/functional_hold.rst). The list is tab-separated: endpoint pin, hold slack in ps.

source $::env(FLOW_DIR)/setup.tcl
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract before the constraints are read, since they pick the budgets' reference register by
# its clock arrival: read before the parasitics, they picked a register 9 ps later than the
# sign-off's pick at FF, and read the hold of paths from input ports that much too high
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $results/5_hold_endpoints.spef
read_spef -corner fast $results/5_hold_endpoints.spef
file delete $results/5_hold_endpoints.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

unset_case_analysis [get_ports scan_en]
set out [open $results/5_hold_endpoints.txt.tmp w]
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
file rename -force $results/5_hold_endpoints.txt.tmp $results/5_hold_endpoints.txt
puts "hold endpoints: $count below $::env(ECO_HOLD_MARGIN) ps at the fast corner alone"
