# Hold paths into chosen endpoints at the fast corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold pairs: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  format %.2f [expr {($early + $late) / 2}]
}

proc location {inst} {
  set location [[sta::sta_to_db_inst $inst] getLocation]
  format %.1f,%.1f [expr {[lindex $location 0] / $::dbu}] [expr {[lindex $location 1] / $::dbu}]
}

proc is_hold_buffer {name} { regexp {^(hold|eco_hold)\d} $name }

proc tree_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return $cells
}

# Keep the session's own files out of the build, since read_constraints writes a copy there
set work [need PAIRS_OUT]
file mkdir $work
set ::env(RESULTS_DIR) $work
set ::env(REPORTS_DIR) $work
source $::env(FLOW_DIR)/setup.tcl

# Read the fast libraries, the layout and its wires, then the constraints after the wires
foreach lib [need FAST_LIB_FILES] {
  read_liberty $lib
}
read_db [need PAIRS_ODB]
source $platform/setRC.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {[need PAIRS_SPEF] eq "placement"} {
  set_wire_rc -clock -layer [need CLOCK_WIRE_LAYER]
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -placement
} else {
  read_spef $::env(PAIRS_SPEF)
  read_constraints
}
set sdc [open [need SDC_FILE]]
if {![regexp {set_clock_uncertainty\s+-hold\s+([\d.]+)} [read $sdc] -> uncertainty]} {
  puts "hold pairs: no hold uncertainty in $::env(SDC_FILE)"
  exit 1
}
close $sdc
puts "hold pairs: worst hold [ps [sta::worst_slack_cmd min]] ps"

# Collect the endpoints
set ends {}
foreach pattern [need PAIRS_ENDS] {
  set pins [get_pins -quiet $pattern -filter "direction == input"]
  if {![llength $pins]} {
    puts "hold pairs: no input pin matches $pattern"
    exit 1
  }
  set ends [concat $ends $pins]
}
puts "hold pairs: [llength $ends] endpoints"

# Mean clock arrival over the register clock pins, macros and spare registers left out
set times {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set time [mid_arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# Write the worst hold path into each endpoint
set out [open $work/paths.tsv w]
puts $out [format "# registers %d mean %.2f min %.2f max %.2f" [llength $times] $mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts $out [join {end start slack arrival required library_hold launch_clock capture_clock crpr data_delay
  hold_buffers hold_delay launch_mid capture_mid launch_tree capture_tree launch_xy capture_xy} \t]
set unconstrained 0
foreach pin $ends {
  set name [get_full_name $pin]
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    incr unconstrained
    continue
  }

  # Copy the path out before any pin query
  set start [get_full_name [get_property $path startpoint]]
  set slack [$path slack]
  set arrival [$path data_arrival_time]
  set required [$path data_required_time]
  set hold [$path margin]
  set capture_clock [$path target_clk_delay]
  set points [lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}]
  set path_pins [[$path path] pins]
  set capture_pins [[$path target_clk_path] pins]

  # Add up the hold buffers on the data path (point arrivals are in ps, path figures in seconds)
  set buffers 0
  set delay 0.0
  set previous ""
  foreach point $points {
    lassign $point point_pin time
    if {$previous ne "" && [get_property $point_pin direction] eq "output"
        && [is_hold_buffer [get_full_name [$point_pin instance]]]} {
      incr buffers
      set delay [expr {$delay + $time - $previous}]
    }
    set previous $time
  }

  # Take the launch clock at the register's clock pin, next to the start pin in the reversed path
  lassign [lindex $points 0] first launch_clock
  set at [lsearch -exact [lmap item $path_pins {get_full_name $item}] [get_full_name $first]]
  set launch_pins [lrange $path_pins $at+1 end]
  set launch_mid ""
  set launch_xy ""
  if {[llength $launch_pins]} {
    set launch_clock [get_property [lindex $launch_pins 0] arrival_min_rise]
    set launch_mid [mid_arrival [lindex $launch_pins 0]]
    set launch_xy [location [[lindex $launch_pins 0] instance]]
  }
  set capture_mid ""
  set capture_xy ""
  if {[llength $capture_pins]} {
    set capture_mid [mid_arrival [lindex $capture_pins 0]]
    set capture_xy [location [[lindex $capture_pins 0] instance]]
  }
  set crpr [expr {$capture_clock + $uncertainty * 1e-12 + $hold - $required}]
  puts $out [join [list $name $start [ps $slack] [ps $arrival] [ps $required] [ps $hold] \
    [format %.2f $launch_clock] [ps $capture_clock] [ps $crpr] [format %.2f [expr {$arrival * 1e12 - $launch_clock}]] \
    $buffers [format %.2f $delay] $launch_mid $capture_mid [join [tree_cells $launch_pins] ,] \
    [join [tree_cells $capture_pins] ,] $launch_xy $capture_xy] \t]
}
close $out
puts "hold pairs: [expr {[llength $ends] - $unconstrained}] paths in $work/paths.tsv, $unconstrained endpoints unconstrained"

# Expand the clock paths of the pairs given as FROM>TO
if {[info exists ::env(PAIRS_EXPAND)] && $::env(PAIRS_EXPAND) ne ""} {
  set report [open $work/expanded.rpt w]
  close $report
  foreach pair $::env(PAIRS_EXPAND) {
    lassign [split $pair >] from to
    report_checks -path_delay min -from [get_cells $from] -to [get_pins $to] -format full_clock_expanded \
      -fields {fanout cap slew} -digits 2 >> $work/expanded.rpt
  }
  puts "hold pairs: [llength $::env(PAIRS_EXPAND)] pairs expanded in $work/expanded.rpt"
}
