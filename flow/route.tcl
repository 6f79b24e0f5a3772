# Routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts.odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route globally, then repair on the global routes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
report_stage 5_1_global_route

# Hold is not repaired here but on the extracted wires by the ECO stage: on the global routes'
# estimates this repair padded 321 paths that the extracted wires showed to meet the margin
# (runs/functional_hold.rst)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_2_repaired
save_stage 5_1_global_route

# Route in detail and fill the rows
run_hook route
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 5_route
