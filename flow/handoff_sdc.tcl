# Hand-off constraints

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_OUT)
puts "handoff: constraints of $mode_sdc at $corner"

# Read the routed layout at one corner
# at_mean_arrival picks its reference register per corner, so each session loads one.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/final.def
read_spef $::env(HANDOFF_SPEF)

# Read the committed constraints with at_mean_arrival, once the tree exists
set ::clock_tree_built 1
read_sdc $mode_sdc

# Name the source of this layout
set commit [exec git rev-parse --short=12 HEAD]
if {[exec git status --porcelain --untracked-files=no -- constraints flow] ne ""} {
  append commit " with uncommitted changes under constraints/ or flow/"
}
set digests {}
foreach file [list $results/final.def $::env(HANDOFF_SPEF) $::env(HANDOFF_STAMP)] {
  lappend digests "[file tail $file] [string range [lindex [exec sha256sum $file] 0] 0 15]"
}

# Replace each call of at_mean_arrival by the pin it picked
set in [open $mode_sdc]
set text [read $in]
close $in
set lines {}
set resolved 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+\S*/opt/signoff/} $line]} {
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
      puts "handoff: FAIL, at_mean_arrival $clock gave {$words}, not a clock and a reference pin"
      exit 1
    }
    set pin [get_full_name [lindex $words 3]]
    set escaped [string map {[ \\[ ] \\]} $pin]
    set mean [mean_clock_arrival $clock]
    lappend lines [format "%s# Register nearest the mean arrival of %s at %s (%.1f ps)" $indent $clock $corner $mean]
    lappend lines "${indent}set $name \[list -clock [lindex $words 1] -reference_pin \[get_pins {$escaped}\]\]"
    lappend lines "${indent}# Propagate the clock, as the sign-off times it"
    lappend lines "${indent}set_propagated_clock \[get_clocks [lindex $words 1]\]"
    puts [format "handoff: %s %s from %s, mean arrival %.1f ps" $corner $name $pin $mean]
    incr resolved
    continue
  }
  lappend lines $line
}
set body [join $lines \n]

# Refuse a file that still needs the sign-off command
if {!$resolved || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $body]} {
  puts "handoff: FAIL, $mode_sdc still needs the sign-off command after $resolved replacements"
  exit 1
}

set title [lindex [split $text \n] 0]
set file [open $out w]
puts $file "$title, hand-off at $corner"
puts $file "# Written by flow/handoff_sdc.tcl from $mode_sdc at commit $commit"
puts $file "# Layout read: [join $digests {, }] (sha256, first 16 digits)"
puts $file "# Port budgets count from a register clock pin of this layout. Read the file with the"
puts $file "# $corner libraries only, because the register nearest the mean differs between corners."
puts $file [join [lrange $lines 1 end] \n]
close $file
puts "handoff: constraints $out"
