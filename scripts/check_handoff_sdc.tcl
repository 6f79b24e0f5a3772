# Hand-off constraints read-back

set role $::env(HANDOFF_CHECK_ROLE)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set figures $::env(HANDOFF_FIGURES)
regexp {_([a-z]+)\.sdc$} $mode_sdc -> mode
set label "$mode $corner"
set ports {s_axis_tvalid input m_axis_tvalid output retune_ready input retune_valid output}
set tolerance 1.0
set failures 0

proc fail {text} {
  global failures label
  puts "handoff sdc: FAIL, $label, $text"
  incr failures
}

proc finish {} {
  global failures label
  if {$failures} {
    puts "handoff sdc: FAIL, $label ($failures)"
    exit 1
  }
  puts "handoff sdc: PASS, $label"
  exit 0
}

# Check the hand-off text before any timing
if {$role eq "handoff"} {
  set sdc $::env(HANDOFF_SDC)
  puts "handoff sdc: $label, reading $sdc back without the sign-off command"
  if {![file readable $sdc]} {
    fail "no file $sdc"
    finish
  }
  if {![file readable $figures]} {
    fail "no figures of the committed constraints in $figures"
    finish
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  set leaks [regexp -all -inline {/opt/signoff\S*|at_mean_arrival|mean_clock_arrival} $text]
  if {[llength $leaks]} {
    fail "the text names the sign-off command: [lsort -unique $leaks]"
    finish
  }
  puts "handoff sdc: PASS, $label, text names no sign-off command or procedure"

  # Refuse the sign-off command's procedures, should a file reach them by another name
  rename source ::handoff_source
  proc source {args} {
    if {[string match */opt/signoff/* [lindex $args end]]} {
      error "refused to source [lindex $args end]"
    }
    uplevel 1 [list ::handoff_source {*}$args]
  }

  # Record every search that finds nothing
  # openroad stops printing warnings after many from the libraries, so a warning alone can go unseen.
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ::handoff_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::handoff_COMMAND {*}$args]]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
}

# Read the routed layout at one corner
set_thread_count $::env(THREADS)
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def
read_spef $::env(HANDOFF_SPEF)

# Read the constraints, the committed ones with at_mean_arrival once the tree exists
if {$role eq "committed"} {
  set ::clock_tree_built 1
  read_sdc $mode_sdc
} else {
  sta::redirect_string_begin
  set stopped [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  if {$stopped} {
    puts $messages
    fail "read_sdc stopped: $error"
    finish
  }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
  foreach line $warnings {
    puts "handoff sdc: $line"
  }
  foreach search $unmatched {
    puts "handoff sdc: nothing matches $search"
  }
  if {[llength $warnings]} {
    fail "warnings while reading $sdc: [llength $warnings]"
  }
  if {[llength $unmatched]} {
    fail "unmatched objects in $sdc: [llength $unmatched]"
  }
  if {![llength $warnings] && ![llength $unmatched]} {
    puts "handoff sdc: PASS, $label, read with no warning and no unmatched object"
  }
  if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
    fail "the sign-off command's procedures were loaded"
  }
}
# Propagate the clock, as the sign-off times it
set_propagated_clock [all_clocks]

# Report the worst path of a port
proc port_path {port direction side} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  catch {report_checks -path_delay $side $end [get_ports $port] -format full_clock_expanded -digits 3}
  return [sta::redirect_string_end]
}

proc slack_of {text} {
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return ""
  }
  return $slack
}

# Collect the slack of each port path, setup and hold
set found {}
foreach {port direction} $ports {
  foreach side {max min} {
    set slack [slack_of [port_path $port $direction $side]]
    if {$slack eq ""} {
      fail "no $side path at $port"
      continue
    }
    dict set found "slack $side $port" $slack
  }
}

# Write the committed figures, with the block's own setup and clock-to-output for the views
if {$role eq "committed"} {
  set in [open $mode_sdc]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> late_derate]} {
    fail "no late derate in $mode_sdc"
    finish
  }
  set row {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)}
  set macros [join $::env(HANDOFF_MACROS) |]
  foreach {port direction} $ports {
    set text [port_path $port $direction max]
    set clock_times {}
    set port_time ""
    foreach line [split $text \n] {
      if {[regexp $row $line -> delay time name]} {
        if {$name eq "clk"} {
          lappend clock_times $time
        } elseif {$name eq $port} {
          set port_time $time
        }
      }
    }
    set slack [slack_of $text]
    set uncertainty ""
    regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $text -> uncertainty
    if {![llength $clock_times] || $port_time eq "" || $slack eq "" || $uncertainty eq ""} {
      fail "unparsed setup report of $port"
      continue
    }

    # Measure from the clock edge at the block's pin, past the clock port's driver
    # The views' clock-to-output carries no derate, so take the late derate out of it.
    if {$direction eq "output"} {
      set name "clock_to_output $port"
      set value [expr {([lindex $clock_times 0] - $port_time) / -$late_derate}]
    } else {
      set name "setup $port"
      set value [expr {[lindex $clock_times end] - $port_time - $slack + $uncertainty}]
    }
    if {$corner ne $::env(HANDOFF_TYPICAL_CORNER) && [regexp "\\(($macros)\\)" $text]} {
      append name " estimate"
    }
    dict set found $name [format %.3f $value]
  }

  set out [open $figures w]
  dict for {name value} $found {
    puts $out "$name $value"
    puts "handoff sdc: $label, $name $value"
  }
  close $out
  puts "handoff sdc: $label, figures in $figures"
  if {$failures} {
    finish
  }
  exit 0
}

# Compare each slack with that of the committed constraints
set in [open $figures]
set reference {}
foreach line [split [string trim [read $in]] \n] {
  if {[regexp {^(slack (?:max|min) \S+) (-?[0-9.]+)$} $line -> name value]} {
    dict set reference $name $value
  }
}
close $in
dict for {name value} $found {
  lassign $name - side port
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![dict exists $reference $name]} {
    fail "no $check slack of $port in $figures"
    continue
  }
  set committed [dict get $reference $name]
  set gap [expr {abs($value - $committed)}]
  set verdict [expr {$gap <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "handoff sdc: %s, %s, %s slack of %s %.2f ps, %.2f committed, %.2f apart" \
    $verdict $label $check $port $value $committed $gap]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
finish
