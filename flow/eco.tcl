# Engineering change on the routed design
#
# Times the routed wires as extracted and repairs them: setup to SETUP_MARGIN by the timing
# repair, and hold to ECO_HOLD_MARGIN by one buffer (ECO_HOLD_BUFFER) in front of each endpoint
# below it at the fast corner, with scan_en free so that shift paths count. The endpoints come
# from a session with the fast corner alone (flow/hold_endpoints.tcl). ECO_HOLD_MARGIN adds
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
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  # Hold endpoints as the fast corner alone times them (flow/hold_endpoints.tcl), with scan_en
  # free, so that the shift paths are padded too
  unset_case_analysis [get_ports scan_en]
  set margin $::env(ECO_HOLD_MARGIN)
  set fixes {}
  set list [open $results/5_hold_endpoints.txt]
  foreach line [split [string trimright [read $list] "\n"] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] name hold
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    lappend fixes [list $name $hold $setup]
  }
  close $list
  set_case_analysis 0 [get_ports scan_en]
  set log [open $reports/5_eco_hold.txt w]
  puts $log [format "%-64s %10s %10s  %s" endpoint "hold (ps)" "setup (ps)" action]
  set covered {}
  foreach fix $fixes {
    lassign $fix name hold setup
    set loads [get_pins $name]
    # Where ECO_HOLD_SIBLINGS is set, one buffer takes the endpoint's neighbours on its net that
    # enter the same cell, since a buffer in front of some of them speeds the driver for the rest
    if {$::env(ECO_HOLD_SIBLINGS)} {
      set cell [get_full_name [get_cells -of_objects $loads]]
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $load]] eq $cell} {
          lappend loads $load
        }
      }
    }
    if {$name in $covered} {
      set action "buffered with a neighbour"
    } elseif {$setup < $::env(SETUP_MARGIN) + 30} {
      set action "left: too little setup slack for a buffer"
    } else {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $loads \
        -buffer_name eco_hold -net_name eco_hold_net
      foreach load $loads {
        lappend covered [get_full_name $load]
      }
      set action [expr {[llength $loads] > 1 ? "buffered with [expr {[llength $loads] - 1}] neighbours" : "buffered"}]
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

# Route the changes and fill the rows
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
run_hook eco
save_stage 5_eco
