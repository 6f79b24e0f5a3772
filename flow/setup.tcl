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

# Open the database of an earlier stage with its constraints
proc load_stage {odb {tree 0}} {
  read_views
  read_db $::env(RESULTS_DIR)/$odb
  set ::clock_tree_built $tree
  read_sdc $::env(SDC_FILE)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write the database and a DEF of a stage
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
