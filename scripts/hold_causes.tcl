# Hold buffer paths at the fast corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold causes: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # Registers on a tied clock, such as the spare cells, have no finite arrival
  if {$early eq "" || $late eq "" || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  format %.3f [expr {($early + $late) / 2}]
}

# Name the clock cells of a path from the register up to the clock port, leaf first
proc tree_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return $cells
}

proc location {inst} {
  set location [[sta::sta_to_db_inst $inst] getLocation]
  format %.2f,%.2f [expr {[lindex $location 0] / $::dbu}] [expr {[lindex $location 1] / $::dbu}]
}

proc is_hold_buffer {name} { regexp {^(hold|eco_hold)\d} $name }

# Read the layout, the fast libraries and the parasitics
set started [clock seconds]
foreach lef [need HOLD_LEFS] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [need HOLD_LIBS] {
  read_liberty $lib
}
read_def [need HOLD_DEF]
puts "hold causes: layout read in [expr {[clock seconds] - $started}] s"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Time the functional mode on the built tree, with the extracted wires read first as sign-off
# does, or with wires estimated from the placement after the constraints as the clock tree stage did
set ::clock_tree_built 1
if {[need HOLD_STAGE] ne "cts"} {
  read_spef [need HOLD_SPEF]
  read_sdc [need HOLD_SDC]
  set_propagated_clock [all_clocks]
} else {
  read_sdc [need HOLD_SDC]
  set_propagated_clock [all_clocks]
  source [need HOLD_RC]
  set_wire_rc -clock -layer [need HOLD_CLOCK_LAYER]
  estimate_parasitics -placement
}
puts "hold causes: parasitics ready after [expr {[clock seconds] - $started}] s"
puts "hold causes: worst hold [ps [sta::worst_slack_cmd min]] ps after [expr {[clock seconds] - $started}] s"

# Stop where the timing is not sign-off's, since every figure below would be off too
if {[info exists ::env(HOLD_EXPECT_PS)] && $::env(HOLD_EXPECT_PS) ne ""} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {abs($worst - $::env(HOLD_EXPECT_PS)) > 0.5} {
    puts "hold causes: worst hold [format %.2f $worst] ps is not the sign-off report's $::env(HOLD_EXPECT_PS) ps"
    exit 1
  }
}

# Take the delay out of sets of buffers at once and time what is left, to check the estimates
if {[need HOLD_STAGE] eq "check"} {
  set sets {}
  set list [open [need HOLD_ZERO]]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] set name
    dict lappend sets $set $name
  }
  close $list
  set margin [expr {[need HOLD_MARGIN_PS] * 1e-12}]
  set out [open [need HOLD_CHECK] w]
  puts $out [join {set buffers mode worst under_margin under_zero start end} \t]
  dict for {set names} [dict merge {none {}} $sets] {
    foreach name $names {
      set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
    }
    foreach mode {func scan_en} {
      if {$mode eq "scan_en"} {
        unset_case_analysis [get_ports scan_en]
      }
      set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
      set worst_end [get_full_name [get_property $worst endpoint]]
      set worst_start [get_full_name [get_property $worst startpoint]]
      set under [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1]]
      set failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]]
      puts $out [join [list $set [llength $names] $mode [ps [sta::worst_slack_cmd min]] $under $failing \
        $worst_start $worst_end] \t]
      puts "hold causes: $set without [llength $names] buffers, $mode: worst hold [ps [sta::worst_slack_cmd min]] ps, $under endpoints under the margin"
      if {$mode eq "scan_en"} {
        set_case_analysis 0 [get_ports scan_en]
      }
    }
    sta::remove_delay_slew_annotations
  }
  close $out
  exit
}

# Write one line on the worst hold path through a buffer
proc trace_buffer {out name mode} {
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  set end [lindex $ends 0]

  # Copy the path out first, because pin arrival queries can free the path objects
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  set capture_pin [get_property $end endpoint_clock_pin]
  set slack [$end slack]
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  set margin [$end margin]
  set capture_late [$end target_clk_delay]
  set points [lmap point [get_property $end points] {list [get_property $point pin] [get_property $point arrival]}]
  set path_pins [[$end path] pins]
  set capture_clock [[$end target_clk_path] pins]

  # Add up the hold buffers' own delays along the data path
  set count 0
  set delay 0.0
  set own 0.0
  set on_path {}
  set previous ""
  foreach point $points {
    lassign $point pin time
    set cell [get_full_name [$pin instance]]
    if {$previous ne "" && [is_hold_buffer $cell] && [get_property $pin direction] eq "output"} {
      set step [expr {$time - $previous}]
      incr count
      set delay [expr {$delay + $step}]
      lappend on_path $cell:[format %.3f $step]
      if {$cell eq $name} {
        set own $step
      }
    }
    set previous $time
  }

  # Take the launch clock from the register's clock pin, or the port's own arrival
  lassign [lindex $points 0] first launch_early
  set at [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] [get_full_name $first]]
  set launch_clock [lrange $path_pins $at+1 end]
  set launch_mid ""
  set launch_xy ""
  if {[llength $launch_clock]} {
    set launch_pin [lindex $launch_clock 0]
    set launch_early [get_property $launch_pin arrival_min_rise]
    set launch_mid [mid_arrival $launch_pin]
    set launch_xy [location [$launch_pin instance]]
  }
  set leaf_mids {}
  foreach clock_pins [list $launch_clock $capture_clock] {
    set at [lsearch -exact [lmap pin $clock_pins {get_property $pin direction}] output]
    lappend leaf_mids [expr {$at < 0 ? "" : [mid_arrival [lindex $clock_pins $at]]}]
  }
  set capture_name ""
  set capture_mid ""
  set capture_xy ""
  if {$capture_pin ni {NULL {}}} {
    set capture_name [get_full_name $capture_pin]
    set capture_mid [mid_arrival $capture_pin]
    set capture_xy [location [$capture_pin instance]]
  }
  set crpr [expr {$capture_late + $::uncertainty * 1e-12 + $margin - $required}]
  puts $out [join [list $name $mode $start_name $end_name \
    $capture_name [ps $slack] [ps $arrival] [ps $required] [ps $margin] [ps $capture_late] \
    [ps $crpr] [format %.3f $launch_early] $launch_mid $capture_mid {*}$leaf_mids $count [format %.3f $delay] \
    [format %.3f $own] [join [tree_cells $launch_clock] ,] [join [tree_cells $capture_clock] ,] $launch_xy $capture_xy \
    [join $on_path ,]] \t]
  return 1
}

# Find the worst hold path through each buffer, in the functional mode and again with scan_en
# free as the flow's hold repair timed it
set ::uncertainty [need HOLD_UNCERTAINTY]
set buffers {}
set list [open [need HOLD_BUFFERS]]
while {[gets $list line] >= 0} {
  lappend buffers [lindex [split $line \t] 0]
}
close $list
set out [open [need HOLD_PATHS] w]
puts $out [join {buffer mode start end capture_pin slack arrival required library_hold capture_late crpr
  launch_early launch_mid capture_mid launch_leaf_mid capture_leaf_mid buffers buffer_delay own_delay
  launch_tree capture_tree launch_xy capture_xy path_buffers} \t]
set unconstrained 0
foreach mode {func scan_en} {
  if {$mode eq "scan_en"} {
    unset_case_analysis [get_ports scan_en]
  }
  set done 0
  foreach name $buffers {
    incr done
    if {$done % 200 == 0} {
      puts "hold causes: $done of [llength $buffers] buffers traced, $mode"
    }
    if {![trace_buffer $out $name $mode]} {
      incr unconstrained
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
close $out
puts "hold causes: $unconstrained traces with no path after [expr {[clock seconds] - $started}] s"

if {[need HOLD_STAGE] ne "final"} {
  exit
}

# Compare each macro clock pin with the registers that drive the macro's inputs
# A register file's read pins (r*) go with rclk and its write pins (w*) with wclk.
set out [open [need HOLD_MACROS] w]
puts $out [join {macro master clock_pin early late mid driver drivers driver_mean driver_min driver_max} \t]
set macros {}
foreach master [need HOLD_MACRO_MASTERS] {
  set macros [concat $macros [get_cells -filter "ref_name == $master"]]
}
foreach macro $macros {
  set master [get_property $macro ref_name]
  set clock_pins [get_pins -of_objects $macro -filter "is_clock == 1"]
  foreach clock_pin $clock_pins {
    set clock_name [get_property $clock_pin lib_pin_name]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[llength $clock_pins] == 1 || [string index $pin_name 0] eq [string index $clock_name 0]} {
        lappend inputs $pin
      }
    }
    set times {}
    if {[llength $inputs]} {
      foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_port]} {
          continue
        }
        set time [mid_arrival $start]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    set summary [list 0 "" "" ""]
    if {[llength $times]} {
      set summary [list [llength $times] [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $out [join [concat [list [get_full_name $macro] $master $clock_name \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
      [mid_arrival $clock_pin] [get_full_name [$driver instance]]] $summary] \t]
  }
}

# Add the mean over every register clock pin, macros left out
set times {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $::env(HOLD_MACRO_MASTERS)} {
    continue
  }
  set time [mid_arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
if {![llength $times]} {
  error "hold causes: no register clock pin has an arrival"
}
puts $out [join [list registers "" "" "" "" "" "" [llength $times] \
  [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] \t]
close $out
puts "hold causes: macros measured after [expr {[clock seconds] - $started}] s"
