# Layout targets report

# Limits, which TARGET_LIMITS can change (name=value ...)
set limits [dict create utilization 0.75 slvt_share 0.32 clock_pin_slew_tt 60 port_register_offset 30]
if {[info exists ::env(TARGET_LIMITS)]} {
  foreach entry $::env(TARGET_LIMITS) {
    lassign [split $entry =] name value
    if {![dict exists $limits $name]} {
      puts "targets: FAIL, unknown limit $name"
      exit 1
    }
    dict set limits $name $value
    puts "limit $name set to $value"
  }
}

set failures 0
set rows {}

proc row {item figure limit {ok ""}} {
  global failures rows
  if {$ok eq ""} {
    set verdict "reported"
  } elseif {$ok} {
    set verdict "PASS"
  } else {
    set verdict "FAIL"
    incr failures
  }
  lappend rows [list $item $figure $limit $verdict]
  puts [format "%-34s %-42s %-12s %s" $item $figure $limit $verdict]
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "targets: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the libraries of both corners
set corners {ss tt}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [require [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
}

# Read the routed design and its parasitics
set design [require CHECK_DESIGN]
puts "reading $design"
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef [require TECH_LEF]
  foreach lef [concat [require SC_LEFS] [require MACRO_LEFS]] {
    read_lef $lef
  }
  read_def $design
}
set ::clock_tree_built 1
read_sdc [require SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [require CHECK_SPEF]

# Sort the instances
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# Report the utilization and the SLVT share
puts [format "%-34s %-42s %-12s %s" item figure limit verdict]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set limit [dict get $limits utilization]
row utilization [format "%.1f%% (%.0f + %.0f of %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area \
  $core_area] [format "<= %.0f%%" [expr {100 * $limit}]] [expr {$utilization <= $limit}]
set share [expr {$cells ? double($slvt_cells) / $cells : 1.0}]
set limit [dict get $limits slvt_share]
row "SLVT share of cells" [format "%.1f%% (%d of %d)" [expr {100 * $share}] $slvt_cells $cells] \
  [format "<= %.0f%%" [expr {100 * $limit}]] [expr {$cells > 0 && $share <= $limit}]

# Find the clock tree sinks: edge-triggered registers, without macros and clock gates
set sinks {}
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  if {![get_property $inst is_macro] && ![get_property $inst is_memory] && ![get_property $inst is_clock_gate]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  puts "targets: FAIL, no clock sinks found"
  exit 1
}

# Report the clock arrival at the sinks, midway between early and late, in each corner
set arrival {}
foreach corner $corners {
  set times {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "targets: FAIL, no arrival at [get_full_name $pin] in $corner"
      exit 1
    }
    set time [expr {($early + $late) / 2}]
    dict set arrival $corner [get_full_name $pin] $time
    lappend times $time
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set arrival $corner mean $mean
  row "clock latency $corner (min/mean/max)" [format "%.1f / %.1f / %.1f ps" [lindex $times 0] $mean \
    [lindex $times end]] "reported"
  row "clock skew $corner" [format "%.1f ps over %d registers" [expr {[lindex $times end] - [lindex $times 0]}] \
    [llength $times]] "reported"
}

# Report the slew at every clock pin of a register, macro or clock gate at TT
dict set clock_pins registers $sinks
dict set clock_pins macros {}
dict set clock_pins "clock gates" {}
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
  if {$pin ni $sinks} {
    dict lappend clock_pins macros $pin
  }
}
foreach inst [get_cells *] {
  if {[get_property $inst is_clock_gate]} {
    dict lappend clock_pins "clock gates" [get_pins [get_full_name $inst]/CLK]
  }
}
set limit [dict get $limits clock_pin_slew_tt]
dict for {kind pins} $clock_pins {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    with_output_to_variable text {report_slews -scenes tt -digits 3 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      puts "targets: FAIL, no slew at [get_full_name $pin]"
      exit 1
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $limit} {
      incr over
      puts [format "  %.1f ps at %s" $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  row "clock pin slew tt, $kind" [format "%.1f ps, %d of %d over" $worst $over [llength $pins]] \
    "<= $limit ps" [expr {[llength $pins] > 0 && $over == 0}]
  puts "  worst at $worst_pin"
}

# Find the registers on port paths, scan ports aside, which the shift mode times at 5 ns
set inputs [get_ports -filter "direction == input" {s_axis_* retune_ready rst_n}]
set outputs [get_ports -filter "direction == output" {m_axis_* retune_valid retune_data*}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
}

# Report how far their clock arrives from the mean
set limit [dict get $limits port_register_offset]
foreach corner $corners {
  set mean [dict get $arrival $corner mean]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrival $corner $name] - $mean}]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
  }
  row "port registers $corner (worst)" [format "%+.1f ps from the mean, %d of %d over" $worst $over $count] \
    "+-$limit ps" [expr {$count > 0 && $over == 0}]
  puts "  worst at $worst_pin"
}

if {$failures} {
  puts "targets: FAIL, $failures of [llength $rows] items missed"
  exit 1
}
puts "targets: PASS, [llength $rows] items"
