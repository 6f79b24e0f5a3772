# Setup of a routed layout at another clock period, at the slow corner
#
# Reads the layout (EST_DEF), the sign-off's slow-corner parasitics (EST_SPEF) and a copy of the
# functional constraints with its period changed (EST_SDC), and writes to EST_OUT:
#   summary   worst slack, total negative slack, failing endpoints, cells by threshold voltage
#   unit      failing endpoints by start and end unit: count, worst, total
#   path      the EST_PATHS worst endpoints: slack, logic depth, data path delay split into cell
#             arcs and wires, the start pin's arrival (launch clock and clock to output), the
#             capture clock's arrival, the hold buffers on the path, the units, the start and end
#             pins, and the data path's cells with their threshold voltage
# Times are in ps.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "period estimate: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# The unit of a flattened instance name: a lane's unit with its index, or the top's unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([A-Za-z_]\w*\[[0-9]+\])\.(\w+)} $name -> lane unit]} {
    return [regsub {\[[0-9]+\]} $lane {[*]}].$unit
  }
  if {[regexp {^(\w+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavor]} {
    return $flavor
  }
  return macro
}

set started [clock seconds]
set_thread_count [need EST_THREADS]
foreach lef [need EST_LEFS] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [need EST_LIBS] {
  read_liberty $lib
}
read_def [need EST_DEF]
# The parasitics come before the constraints, which pick the port budgets' reference register
read_spef [need EST_SPEF]
set ::clock_tree_built 1
read_sdc [need EST_SDC]
set_propagated_clock [all_clocks]
puts "period estimate: read in [expr {[clock seconds] - $started}] s"

set out [open [need EST_OUT] w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]

# Cells by threshold voltage, taps, fillers and macros left out
set flavors {}
set cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [flavor $master] eq "macro"} {
    continue
  }
  incr cells
  dict incr flavors [flavor $master]
}
puts $out [join [list summary wns [ps $wns] tns [ps $tns] failing [llength $failing] cells $cells \
  {*}[dict get $flavors]] \t]

set groups {}
foreach path $failing {
  set key [unit_of [get_full_name [get_property $path startpoint]]]\t[unit_of [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0.0]
  }
  lassign [dict get $groups $key] count worst total
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
dict for {key value} $groups {
  lassign $value count worst total
  puts $out [join [list unit $key $count [format %.2f $worst] [format %.2f $total]] \t]
}

# The worst paths, one an endpoint: walk the data path's points and split its delay into cell
# arcs (to an output pin) and wires (to an input pin)
foreach end [find_timing_paths -path_delay max -group_path_count [need EST_PATHS] -endpoint_path_count 1] {
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set capture [$end target_clk_delay]
  set points [lmap point [get_property $end points] {list [get_property $point pin] [get_property $point arrival]}]
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  set holds 0
  set cells {}
  set previous ""
  foreach point $points {
    lassign $point pin time
    if {$previous ne ""} {
      set step [expr {$time - $previous}]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        set cell_delay [expr {$cell_delay + $step}]
        incr depth
        set master [get_property [$pin instance] ref_name]
        lappend cells [regsub {_ASAP7_75t_\w+$} $master {}]:[flavor $master]
        if {[regexp {^(hold|eco_hold)\d} [get_full_name [$pin instance]]]} {
          incr holds
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $time
  }
  set first [lindex $points 0 1]
  set data [expr {$previous - $first}]
  puts $out [join [list path [format %.2f $slack] $depth [format %.2f $data] [format %.2f $cell_delay] \
    [format %.2f $wire_delay] [format %.2f $first] [ps $capture] $holds [unit_of $start_name] [unit_of $end_name] \
    $start_name $end_name [join $cells ,]] \t]
}
close $out
puts "period estimate: worst setup [ps $wns] ps, total [ps $tns] ps, [llength $failing] failing endpoints"
exit
