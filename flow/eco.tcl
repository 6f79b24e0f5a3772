# Engineering change on the routed design

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final.odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time on the extracted wires
read_spef $results/6_final.spef

# Note every cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Apply the edits, or repair timing where none are given
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement

# Take the wires off every net whose cells changed or moved, so they are routed again
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

# Route the changes and fill the rows
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
run_hook eco
save_stage 6_eco
