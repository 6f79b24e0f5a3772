# Timing views in the static timer

set top $::env(DESIGN_TOP)
set corners $::env(HANDOFF_CORNERS)
set scratch $::env(HANDOFF_SCRATCH)
set period $::env(HANDOFF_PERIOD)
set failures 0

proc fail {text} {
  global failures
  puts "timing views: FAIL, $text"
  incr failures
}

# Read each corner's view into a corner of its own
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_DIR)/${top}_$corner.lib
}

# Compare the ports of each view with the abstract's signal pins
set in [open $::env(HANDOFF_PINS)]
set expected [lsort [split [string trim [read $in]] \n]]
close $in
set ports {}
foreach corner $corners {
  set library ${top}_$corner
  set names {}
  foreach port [get_lib_pins $library/$top/*] {
    if {![$port is_bus]} {
      lappend names [get_name $port]
      dict set ports [get_name $port] [get_property $port direction]
    }
  }
  set names [lsort $names]
  if {$names ne $expected} {
    set missing [lmap name $expected {if {$name in $names} continue; set name}]
    set extra [lmap name $names {if {$name in $expected} continue; set name}]
    fail "$library ports differ from the abstract's, missing {$missing}, extra {$extra}"
  }

  # Find the ports that no arc starts or ends at
  set touched {}
  foreach arcs [[get_lib_cells $library/$top] timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
      if {$end ne "NULL"} {
        dict set touched [get_name $end] 1
      }
    }
  }
  set bare [lmap name $names {if {[dict exists $touched $name]} continue; set name}]
  if {$bare ne $::env(HANDOFF_NO_ARCS)} {
    fail "$library has ports without arcs {$bare}, expected {$::env(HANDOFF_NO_ARCS)}"
  }
  puts [format "timing views: %s, %d ports, %d arc sets, ports without arcs {%s}" $library \
    [llength $names] [llength [[get_lib_cells $library/$top] timing_arc_sets]] $bare]
  if {$names eq $expected && $bare eq $::env(HANDOFF_NO_ARCS)} {
    puts "timing views: PASS, $library carries the abstract's pins, each with arcs but {$bare}"
  }
}

# Place the block alone in a wrapper with the same ports
set buses {}
set scalars {}
foreach name [dict keys $ports] {
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    lappend scalars $name
  }
}
set declarations {}
set connections {}
foreach name $scalars {
  lappend declarations "  [dict get $ports $name] $name"
  lappend connections "    .$name\($name\)"
}
dict for {base bits} $buses {
  set bits [lsort -integer $bits]
  set direction [dict get $ports $base\[[lindex $bits 0]\]]
  lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base"
  lappend connections "    .$base\($base\)"
}
set wrapper $scratch/${top}_wrapper.v
set out [open $wrapper w]
puts $out "module ${top}_wrapper (\n  [join [concat $scalars [dict keys $buses]] {, }]\n);"
puts $out "[join $declarations ";\n"];"
puts $out "  $top block (\n[join $connections ",\n"]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design ${top}_wrapper

# Time one port each way from a clock edge at the block's pin
# Propagate the clock, because the timer takes the block's insertion delay out of its arcs
# under an ideal clock.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition 20 [all_inputs]
set_load 5 [get_ports {m_axis_* scan_out*}]
set_load 10 [get_ports {retune_valid retune_data*}]
set_input_delay 0 -clock clk [get_ports {s_axis_tvalid retune_ready}]
set_output_delay 0 -clock clk [get_ports {m_axis_tvalid retune_valid}]

proc find_path {corner side args} {
  set path [find_timing_paths -corner $corner -path_delay $side {*}$args]
  if {![llength $path]} {
    puts "timing views: FAIL, no $side path $args at $corner"
    exit 1
  }
  return $path
}

# Read the output's arrival, and the input's setup and hold from the slack of a zero input delay
puts "timing views: clock-to-output of m_axis_tvalid (late, early), setup and hold of s_axis_tvalid, in ps"
puts "timing views: 20 ps slews, 5 fF load, clock edge at the block's pin"
set late {}
foreach corner $corners {
  set figures {}
  foreach side {max min} {
    set path [find_path $corner $side -to [get_ports m_axis_tvalid]]
    lappend figures [get_property [lindex [get_property $path points] end] arrival]
  }
  set path [find_path $corner max -from [get_ports s_axis_tvalid]]
  lappend figures [expr {$period - [get_property $path slack]}]
  set path [find_path $corner min -from [get_ports s_axis_tvalid]]
  lappend figures [expr {-[get_property $path slack]}]
  dict set late $corner [lindex $figures 0]
  puts [format "timing views: %s  clock-to-output %6.1f %6.1f  setup %6.1f  hold %6.1f" $corner {*}$figures]
}

# Compare the west, east and retune ports with the flat timing of the committed constraints
# The flat session drives the ports through BUFx4 where this one ramps them in 20 ps, and it
# derates the clock-to-output, which it takes out again. 4 ps covers that drive and the
# model's table interpolation, and stays far below a corner's step (over 60 ps) or the
# clock port driver that a view must not hold (about 25 ps).
set tolerance 4.0
puts "timing views: against the flat timing of the committed constraints, tolerance $tolerance ps"
puts "timing views: at [join [lsearch -all -inline -not $corners $::env(HANDOFF_TYPICAL_CORNER)] { and }],\
  figures through the register files and template RAMs rest on their views scaled from typical and are estimates"
foreach corner $corners {
  set flat_file $::env(HANDOFF_FLAT)_$corner.txt
  set flat {}
  if {[file readable $flat_file]} {
    set in [open $flat_file]
    foreach line [split [string trim [read $in]] \n] {
      if {[regexp {^(setup|clock_to_output) (\S+)( estimate)? (-?[0-9.]+)$} $line -> kind port estimate value]} {
        dict set flat "$kind $port" [list $value [expr {$estimate ne ""}]]
      }
    }
    close $in
  }
  foreach {kind port} {setup s_axis_tvalid clock_to_output m_axis_tvalid setup retune_ready clock_to_output retune_valid} {
    if {![dict exists $flat "$kind $port"]} {
      fail "no flat $kind of $port at $corner in $flat_file"
      continue
    }
    lassign [dict get $flat "$kind $port"] expected estimate
    if {$kind eq "setup"} {
      set view [expr {$period - [get_property [find_path $corner max -from [get_ports $port]] slack]}]
    } else {
      set path [find_path $corner max -to [get_ports $port]]
      set view [get_property [lindex [get_property $path points] end] arrival]
    }
    set gap [expr {abs($view - $expected)}]
    set verdict [expr {$gap <= $tolerance ? "PASS" : "FAIL"}]
    puts [format "timing views: %s, %s %s of %s %.1f ps, flat %.1f, %.1f apart%s" $verdict $corner \
      [string map {_ -} $kind] $port $view $expected $gap [expr {$estimate ? ", estimate" : ""}]]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

# Check that the corners were kept apart
set slow [lindex $corners 0]
set fast [lindex $corners end]
if {!([dict get $late $fast] < [dict get $late $slow])} {
  fail "clock-to-output at $fast is not below that at $slow"
} else {
  puts "timing views: PASS, clock-to-output at $fast below that at $slow"
}

if {$failures} {
  puts "timing views: FAIL ($failures)"
  exit 1
}
puts "timing views: PASS"
