# Goppingen-AMC scan shift mode

# Clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Macros
# Their slow and fast views are the typical one scaled by the kit's corner ratios, and this
# derate covers the error of that scaling.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {m_axis_* scan_out*}]
set_load 10 [get_ports {retune_valid retune_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports, 40% of the period
set scan_budget [expr {0.4 * $period}]
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set scan_out_ports [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports

# Functional ports, half the period
set half [expr {0.5 * $period}]
set other_in [get_ports {rst_n s_axis_* retune_ready}]
set_input_delay {*}$outside -max $half $other_in
set_input_delay {*}$outside -min 0 $other_in
set other_out [get_ports {m_axis_* retune_valid retune_data*}]
set_output_delay {*}$outside -max $half $other_out
set_output_delay {*}$outside -min 0 $other_out
