# Goppingen-AMC functional mode

# Clock
# The specification's 1.41 GHz. PERIOD=666 times the layout at the 666 ps grade of releases 1.3
# to 1.7, which the macros' corner views leave open (signoff/goppingen_amc_666.toml).
set period 709
if {[info exists ::PERIOD]} {
  set period $::PERIOD
}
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

# Scan enable
# Hold scan_en at 0, its functional value, so that shift paths through the scan flops and the
# clock gates' test enable are not timed at the functional period. The shift mode times them at 5 ns.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {m_axis_* scan_out*}]
set_load 10 [get_ports {retune_valid retune_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream
set west_stream [get_ports s_axis_*]
set_input_delay {*}$outside -max 320 $west_stream
set_input_delay {*}$outside -min 0 $west_stream

# Retune port
set_input_delay {*}$outside -max 355 [get_ports retune_ready]
set_input_delay {*}$outside -min 0 [get_ports retune_ready]
set retune_out [get_ports {retune_valid retune_data*}]
set_output_delay {*}$outside -max 355 $retune_out
set_output_delay {*}$outside -min 0 $retune_out

# East stream
set east_stream [get_ports m_axis_*]
set_output_delay {*}$outside -max 285 $east_stream
set_output_delay {*}$outside -min 0 $east_stream

# Reset and scan ports, half the period
set half [expr {0.5 * $period}]
set other_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $half $other_in
set_input_delay {*}$outside -min 0 $other_in
set other_out [get_ports scan_out*]
set_output_delay {*}$outside -max $half $other_out
set_output_delay {*}$outside -min 0 $other_out
