# Engineering change on the routed design
#
# Times the routed wires as extracted and repairs them: setup to SETUP_MARGIN by the timing
# repair, and hold to ECO_HOLD_MARGIN (ECO_HOLD_MACRO_MARGIN at macro inputs) by one buffer
# (ECO_HOLD_BUFFER, or ECO_HOLD_LONG_BUFFER where far short) in front of each endpoint below it
# at the fast corner, with scan_en free so that shift paths count. The endpoints come from a
# session with the fast corner alone (flow/hold_endpoints.tcl), and a second pass pads what the
# routed changes still leave short. ECO_HOLD_MARGIN adds
# to the flow's hold margin the largest amount by which the flow's extraction read an endpoint's
# hold slack above sign-off's (runs/hold_correlation.rst). The timing repair's own hold mode was
# not used here: on this design it inserted 746 buffers for 15 endpoints. Edits given in
# ECO_EDITS replace the repair. Only new and changed cells move; the nets of every changed or
# moved cell are routed again, and the rest of the wiring stays.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report_timing.tcl
load_stage 5_route.odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $results/5_eco_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_eco_input.spef
}
read_constraints
report_stage 5_eco_before
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/5_eco_before_hold_$corner.txt
}

# Note every cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Apply the edits, or repair timing where none are given
set removals {}
set removed_nets {}
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  # Remove the clock tree stage's hold buffers that the fast corner alone finds not needed
  set removals [split [string trim [exec cat $results/5_hold_removals.txt]] "\n"]
  foreach name $removals {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      error "eco: no hold buffer $name to remove"
    }
    foreach term [$cell getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend removed_nets [[$term getNet] getName]
      }
    }
  }
  if {[llength $removals]} {
    remove_buffers {*}[get_cells $removals]
    if {[llength [get_cells -quiet $removals]]} {
      error "eco: [llength [get_cells -quiet $removals]] hold buffers were not removed"
    }
  }
  puts "eco: [llength $removals] hold buffers removed"

  # Hold endpoints as the fast corner alone times them (flow/hold_endpoints.tcl), with scan_en
  # free, so that the shift paths are padded too. The setup repair below can speed their paths,
  # so each one's hold moves by the change that this session reads across the repair.
  set listed {}
  set list [open $results/5_hold_endpoints.txt]
  foreach line [split [string trimright [read $list] "\n"] "\n"] {
    if {$line ne ""} {
      lappend listed [split $line "\t"]
    }
  }
  close $list
  proc endpoint {name} {
    set pin [get_pins -quiet $name]
    return [expr {[llength $pin] ? $pin : [get_ports $name]}]
  }
  proc fast_hold {pin} {
    return [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
  }
  unset_case_analysis [get_ports scan_en]
  set before {}
  foreach entry $listed {
    dict set before [lindex $entry 0] [fast_hold [endpoint [lindex $entry 0]]]
  }
  set_case_analysis 0 [get_ports scan_en]

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

  unset_case_analysis [get_ports scan_en]
  set margin $::env(ECO_HOLD_MARGIN)
  set fixes {}
  set shortfall {}
  set moved 0
  foreach entry $listed {
    lassign $entry name hold
    set pin [endpoint $name]
    set change [expr {[fast_hold $pin] - [dict get $before $name]}]
    if {abs($change) > 0.05} {
      incr moved
    }
    set hold [expr {$hold + $change}]
    set macro 0
    if {[llength [get_pins -quiet $name]]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set macro [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
    }
    set short [expr {($macro ? $::env(ECO_HOLD_MACRO_MARGIN) : $margin) - $hold}]
    if {$short <= 0} {
      continue
    }
    dict set shortfall $name $short
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    lappend fixes [list $name $hold $setup]
  }
  puts "eco: [llength $fixes] of [llength $listed] listed endpoints below the margin, $moved moved by the setup repair"
  set_case_analysis 0 [get_ports scan_en]
  set log [open $reports/5_eco_hold.txt w]
  puts $log [format "%-64s %10s %10s  %s" endpoint "hold (ps)" "setup (ps)" action]
  set covered {}
  foreach fix $fixes {
    lassign $fix name hold setup
    if {![llength [get_pins -quiet $name]]} {
      puts $log [format "%-64s %10.2f %10.2f  %s" $name $hold $setup "left: a port"]
      continue
    }
    set loads [get_pins $name]
    # Where ECO_HOLD_SIBLINGS is set, the endpoint's neighbours on its net that enter the same
    # cell get a buffer each as well, since a buffer in front of some of them speeds the driver
    # for the rest. One buffer for the group slowed four register file pins by 82 ps at SS
    # (BUFx2) or gave them too little hold (BUFx4). A group larger than that many pins is left
    # to its own endpoints.
    if {$::env(ECO_HOLD_SIBLINGS) > 0} {
      set cell [get_full_name [get_cells -of_objects $loads]]
      set siblings {}
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $load]] eq $cell} {
          lappend siblings $load
        }
      }
      if {[llength $siblings] <= $::env(ECO_HOLD_SIBLINGS)} {
        set loads $siblings
      }
    }
    # A pin short by more than a BUFx2 gives at FF takes a hold cell, where setup allows it
    set long_setup [expr {$setup >= $::env(SETUP_MARGIN) + $::env(ECO_HOLD_LONG_SETUP)}]
    if {$name in $covered} {
      set action "buffered as a neighbour"
    } elseif {$setup < $::env(SETUP_MARGIN) + 30} {
      set action "left: too little setup slack for a buffer"
    } else {
      set count 0
      set cells 0
      foreach load $loads {
        set load_name [get_full_name $load]
        if {$load_name in $covered} {
          continue
        }
        set short [expr {[dict exists $shortfall $load_name] ? [dict get $shortfall $load_name] : [dict get $shortfall $name]}]
        set buffer $::env(ECO_HOLD_BUFFER)
        if {$long_setup && $short > $::env(ECO_HOLD_LONG_FROM)} {
          set buffer $::env(ECO_HOLD_LONG_BUFFER)
          incr cells
        }
        insert_buffer -buffer_cell $buffer -load_pins $load -buffer_name eco_hold -net_name eco_hold_net
        lappend covered $load_name
        incr count
      }
      set action [expr {$count > 1 ? "buffered with [expr {$count - 1}] neighbours" : "buffered"}]
      if {$cells} {
        append action ", $cells by hold cells"
      }
    }
    puts $log [format "%-64s %10.2f %10.2f  %s" $name $hold $setup $action]
  }
  close $log
  puts "eco: [llength $fixes] endpoints below $margin ps of hold at the fast corner"
}

# Legalize with the unchanged cells held, so that only new and changed cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose cells changed or moved, so they are routed again
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Route the nets that the removed buffers joined again too
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [open $reports/5_eco.txt w]
puts $summary "cells added $added, changed or moved $changed, removed [llength $removals], nets routed again [dict size $touched]"
close $summary
puts [exec cat $reports/5_eco.txt]

# Route the changes
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Check hold again on the routed changes and pad the register endpoints still short
# The first pass works from the route stage's wires, and the removals and new wires moved some
# endpoints by up to 38 ps (the register files' mask pins). This pass times the routed result in
# this session, where the budgets of paths from input ports count from another reference
# register than in a session with the fast corner alone (up to 9 ps apart), so those paths are
# padded to ECO_HOLD_PORT_EXTRA above the margin.
if {$::env(ECO_HOLD_SECOND_PASS) && !([info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "")} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
  write_spef $results/5_eco_second.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_eco_second.spef
  }
  file delete $results/5_eco_second.spef
  unset_case_analysis [get_ports scan_en]
  set second {}
  set port_margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_PORT_EXTRA)}]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $port_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set from_port [get_property [get_property $path startpoint] is_port]
    if {!$from_port && [get_property $path slack] >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set name [get_full_name $end]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
    lappend second [list $name [get_property $path slack] $setup $from_port]
  }
  set_case_analysis 0 [get_ports scan_en]
  set log [open $reports/5_eco_hold_second.txt w]
  puts $log [format "%-64s %10s %10s  %s" endpoint "hold (ps)" "setup (ps)" action]
  set padded {}
  foreach fix $second {
    lassign $fix name hold setup from_port
    set short [expr {($from_port ? $port_margin : $::env(ECO_HOLD_MARGIN)) - $hold}]
    if {$setup < $::env(SETUP_MARGIN) + 30} {
      set action "left: too little setup slack for a buffer"
    } else {
      set buffer $::env(ECO_HOLD_BUFFER)
      if {$short > $::env(ECO_HOLD_LONG_FROM) && $setup >= $::env(SETUP_MARGIN) + $::env(ECO_HOLD_LONG_SETUP)} {
        set buffer $::env(ECO_HOLD_LONG_BUFFER)
      }
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -buffer_name eco_hold_second \
        -net_name eco_hold_second_net
      lappend padded $name
      set action "buffered ($buffer)"
    }
    puts $log [format "%-64s %10.2f %10.2f  %s" $name $hold $setup $action]
  }
  close $log
  puts "eco: second pass, [llength $padded] of [llength $second] endpoints below\
    $::env(ECO_HOLD_MARGIN) ps of hold at the fast corner ($port_margin ps from ports) padded"

  # Place the second pass's buffers with every other cell held, and route their nets again
  if {[llength $padded]} {
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_second* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
      if {![string match eco_hold_second* [$inst getName]]} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc_second.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  }
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
run_hook eco
save_stage 5_eco
