# Hold endpoints of the routed design at the fast corner alone
#
# Lists each endpoint whose hold slack at the fast corner, on the extracted wires and with
# scan_en free, lies below ECO_HOLD_MARGIN, for the ECO stage to buffer. This session loads the
# fast corner alone, as the sign-off times each corner: the constraints' port budgets count from
# a reference register chosen nearest to the mean clock arrival of every corner loaded, and in a
# session with both corners that register was clocked 8.6 ps after the fast corner's mean, so
# the ECO stage's own session read the hold of paths from input ports 8.6 ps above the sign-off
# (runs/functional_hold.rst). The list is tab-separated: endpoint pin, hold slack in ps. The
# session first picks the clock tree stage's hold buffers that the extracted wires do not need,
# which the ECO stage removes, and lists the endpoints without them.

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

# Pick the clock tree stage's hold buffers that the extracted wires do not need
# A buffer goes where the worst hold path through it keeps the margin without the buffer's own
# delay. Buffers whose worst paths end at one endpoint share that endpoint's slack above the
# margin, so that two in a row are not both taken on the same slack.
set margin $::env(ECO_HOLD_MARGIN)
set candidates {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set input ""
  set delay ""
  foreach point [get_property $end points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y" && $input ne ""} {
      set delay [expr {[get_property $point arrival] - $input}]
    }
  }
  if {$delay ne "" && $slack - $delay >= $margin} {
    lappend candidates [list $name $slack $delay $endpoint]
  }
}
set removals {}
set budgets {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name slack delay endpoint
  if {![dict exists $budgets $endpoint]} {
    dict set budgets $endpoint [expr {$slack - $margin}]
  }
  if {$delay <= [dict get $budgets $endpoint]} {
    dict set budgets $endpoint [expr {[dict get $budgets $endpoint] - $delay}]
    lappend removals $name
  }
}
set out [open $results/5_hold_removals.txt.tmp w]
foreach name [lsort $removals] {
  puts $out $name
}
close $out
puts "hold endpoints: [llength $removals] of [llength [get_cells -quiet hold*]] clock tree stage hold buffers not needed"

# Take them out before the endpoints are listed
# Their merged nets carry no extracted wire, which reads hold early at their loads, so an
# endpoint that the removal takes below the margin is listed and padded again.
if {[llength $removals]} {
  remove_buffers {*}[get_cells $removals]
  set left [llength [get_cells -quiet $removals]]
  if {$left} {
    puts "hold endpoints: $left of the buffers picked were not removed"
    exit 1
  }
}

# List the endpoints some way above the margin as well, since the ECO stage's setup repair can
# take their hold below it
set out [open $results/5_hold_endpoints.txt.tmp w]
set count 0
foreach path [find_timing_paths -path_delay min -corner fast \
    -slack_max [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_LIST_EXTRA)}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
file rename -force $results/5_hold_removals.txt.tmp $results/5_hold_removals.txt
file rename -force $results/5_hold_endpoints.txt.tmp $results/5_hold_endpoints.txt
puts "hold endpoints: $count below $::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_LIST_EXTRA) ps at the fast corner alone"
