# Session setup

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# Run a tool hook of the stage if one is given
proc run_hook {name} {
  set variable HOOK_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

# Name the scan twin of a flop master, or nothing
proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Read the libraries of each corner, the slow one alone before the tree
proc read_views {} {
  set corners $::env(CORNERS)
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Open the database of an earlier stage. Before the tree its constraints come with it; once the
# tree is built the stage reads them itself with read_constraints, after its parasitics.
proc load_stage {odb {tree 0}} {
  read_views
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {!$tree} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FILE)
  }
}

# The port budgets' reference register at one corner: the register clock pin nearest the mean
# clock arrival of that corner's registers, the choice that the constraints' at_mean_arrival
# makes in a session with that corner alone, as the sign-off times each corner. Its list of
# arrivals is kept for the other corner's call.
proc port_reference {clock corner} {
  if {![info exists ::port_arrivals($clock)]} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
      error "port_reference: the constraints' clock arrival procedures are not loaded"
    }
    set ::port_arrivals($clock) [::clock_arrival::sinks $clock]
  }
  set found $::port_arrivals($clock)
  if {![dict size $found]} {
    return [list -clock $clock]
  }
  if {![dict exists $found $corner]} {
    if {[dict size $found] != 1} {
      error "port_reference: no corner $corner among [dict keys $found]"
    }
    set corner [lindex [dict keys $found] 0]
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "constraints: port reference at the %s corner %s, %.2f ps from the mean of %.2f ps" \
    $corner [lindex $best 1] [lindex $best 0] $mean]
  return [list -clock $clock -reference_pin [lindex $best 2]]
}

# Read the functional constraints once the tree and its parasitics are in. The constraints'
# at_mean_arrival picks one reference register for every corner loaded, the one nearest all
# their means at once, where the sign-off, one corner a session, picks each corner's own. In a
# session with both corners that pick stood up to 9 ps from the sign-off's at the fast corner.
# A copy of the constraints therefore counts the -max budgets, which setup at the slow corner
# reads, from the slow corner's own register, and the -min budgets, which hold at the fast
# corner reads, from the fast corner's own register. Hold at the slow corner and setup at the
# fast corner then count from the other corner's register, and neither binds.
proc read_constraints {} {
  set ::clock_tree_built 1
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set line {set outside [at_mean_arrival clk]}
  if {[string first $line $text] < 0} {
    error "read_constraints: no '$line' in $::env(SDC_FILE)"
  }
  set replaced [string map [list $line "set late \[port_reference clk slow\]\nset early \[port_reference clk fast\]" \
    "{*}\$outside -max" "{*}\$late -max" "{*}\$outside -min" "{*}\$early -min"] $text]
  if {[string first {$outside} $replaced] >= 0} {
    error "read_constraints: $::env(SDC_FILE) uses \$outside other than with -max or -min"
  }
  array unset ::port_arrivals
  set copy $::env(RESULTS_DIR)/constraints_[pid].sdc
  set out [open $copy w]
  puts -nonewline $out $replaced
  close $out
  read_sdc $copy
  file delete $copy
  set_propagated_clock [all_clocks]
}

# Write the database and a DEF of a stage
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
