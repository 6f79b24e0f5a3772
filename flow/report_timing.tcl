# Stage reports

# Name the unit of a pin from its flattened instance name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set core $::env(CORE_INSTANCE)
  if {$core ne "" && [string first $core. $name] == 0} {
    set name [string range $name [string length $core.] end]
  }
  if {[regexp {^([A-Za-z_]\w*\[[0-9]+\])\.(\w+)} $name -> lane unit]} {
    return $lane.$unit
  }
  if {[regexp {^(\w+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.txt
  set out [open $file w]
  set wns [sta::worst_slack_cmd max]
  puts $out [format "setup WNS %.1f ps" [expr {min(0.0, [sta::time_sta_ui $wns])}]]
  puts $out [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "setup worst slack %.1f ps" [sta::time_sta_ui $wns]]

  # Count cells, area and thresholds
  set cells 0
  set area 0.0
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $out [format "cells %d, area %.1f um2 (taps and macros left out)" $cells [expr {$area / $dbu / $dbu}]]
  dict for {flavor count} $flavors {
    puts $out [format "  threshold %-4s %6d  %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }

  # Sum the failing endpoints by start and end unit
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 0.0]
    }
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  puts $out "\nfailing endpoints by unit (count, worst ps, total ps)"
  foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
    puts $out [format "  %-48s %6d %8.1f %10.1f" $key {*}$value]
  }
  close $out

  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/${stage}_limits.txt
  puts [exec cat $file]
}
