# Timing of the ECO layout on the sign-off's extraction, with hold repair

source $::env(FLOW_DIR)/setup.tcl
read_views
read_db $results/$::env(ECO_STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set out $::env(ECO_STAGE_OUT)
set log [open $reports/${out}.txt w]

proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

# Report the worst paths of both modes' timing: setup at the slow corner, hold at the fast one
proc summary {title} {
  note $title
  note [format "  setup, slow, scan enable 0:    %8.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  note [format "  hold, fast, scan enable 0:     %8.2f ps" [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]]
  unset_case_analysis [get_ports scan_en]
  note [format "  hold, fast, scan enable free:  %8.2f ps" [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]]
  set_case_analysis 0 [get_ports scan_en]
}
summary "before repair"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 2 > $reports/${out}_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 2 > $reports/${out}_hold_before.txt

# Only report where the stage checks the final layout
if {$::env(ECO_REPAIR) == 0} {
  foreach corner {slow fast} path_delay {max min} {
    report_checks -path_delay $path_delay -corner $corner -group_path_count 5 -digits 2 \
      > $reports/${out}_${path_delay}_$corner.txt
  }
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 2 > $reports/${out}_min_fast_shift.txt
  close $log
  exit 0
}

# Note every cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Pad each endpoint below the hold margin with a buffer, shift paths included
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set margin $::env(HOLD_MARGIN)
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  lappend short [list [get_full_name $pin] [get_property $path slack] $setup]
}
set_case_analysis 0 [get_ports scan_en]
foreach entry $short {
  lassign $entry name hold setup
  if {$setup < $::env(SETUP_MARGIN) + 30} {
    note [format "  %-60s hold %7.2f ps, left: setup %7.2f ps too thin for a buffer" $name $hold $setup]
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] \
    -buffer_name u_sequencer.status_state_repair -net_name u_sequencer.status_state_repair_net
  note [format "  %-60s hold %7.2f ps, buffered" $name $hold]
}
note "[llength $short] endpoints below $margin ps of hold"

# Legalize the buffers with every other cell held, and route what changed
set touched {}
if {[llength $short]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        error "eco: cell $name moved in the repair"
      }
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
if {[llength $short]} {
  detailed_route -output_drc $reports/${out}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
filler_placement $::env(FILL_CELLS)
global_connect
note "nets routed again [dict size $touched]"
close $log

write_db $results/$out.odb
write_def $results/$out.def
write_verilog $results/$out.v
