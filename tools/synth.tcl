# Synthesis script

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out/reports

# Read the libraries, the first sets the units
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Keep every register and its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart in names only
set_keep_hierarchy -all -across

# Read the design
set parameters {}
foreach setting $::env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, not from the clock root
set_layout_estimate -figures {latency 0}

# Build and report
# The stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_cell_usage > $out/reports/cells_by_unit.txt
report_cell_usage -flat > $out/reports/cells.txt
write_register_record $out/reports/registers.tsv

write_netlist -flat -paths $out/1_synth.v
