# Placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set density $::env(PLACE_DENSITY)

# Place once for the flop locations, then stitch the chains
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl

# Put a buffer on every port, the scan ports included now that they are stitched
buffer_ports -inputs -outputs
save_stage 3_1_stitched

# Place again with timing, chains included
global_placement -timing_driven -routability_driven -density $density
save_stage 3_2_global

# Buffer and size for limits, the scan enable tree included
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
report_stage 3_3_resized

# Repair setup on the placed wires, which the limits alone leave slow
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Place the spare groups, held from here on
source $::env(FLOW_DIR)/spare_cells.tcl
check_placement -verbose
run_hook place

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
