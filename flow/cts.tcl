# Clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the macros' clock pins off their nets, so the tree is built for the registers alone
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$term getNet] ne "NULL"} {
      dict lappend hung [[$term getNet] getName] $term
      $term disconnect
    }
  }
}

# Build the tree on M5 wire values
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
# The settings hook can add options of the layout tool's own in clock_tree_options
set clock_tree_options {}
run_hook cts_settings
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) {*}$clock_tree_options
repair_clock_nets

# Hang each macro on the register tree through a buffer beside the nearest leaf buffer of its
# clock, or right after the clock gate where no tree lies below it
# The buffer has one strong master, because a copy of the leaf's master (BUFx4 at some files)
# and the template RAMs' clock gate alone left up to 89 ps of clock pin slew at TT. Where it
# stands beside a leaf, a second buffer at the macro drives the clock pins, so the long wire
# to the macro loads neither the tree net nor the pins' edge.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}

proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![is_buffer [$term getInst]]} {
        continue
      }
      set inst [$term getInst]
      set out [lindex [lmap t [$inst getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
      set next [$out getNet]
      set leaf 0
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $inst
      }
      lappend frontier $next
    }
  }
  return $leaves
}

# Connect a buffer's input and output
proc connect_buffer {buffer output input} {
  foreach t [$buffer getITerms] {
    if {[$t isInputSignal]} {
      $t connect $input
    } elseif {[$t isOutputSignal]} {
      $t connect $output
    }
  }
}

set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set count 0
dict for {name terms} $hung {
  set net [$block findNet $name]
  set leaves [leaf_buffers $net]
  set groups {}
  foreach term $terms {
    dict lappend groups [[$term getInst] getName] $term
  }
  dict for {macro pins} $groups {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set parent $net
    set best ""
    foreach leaf $leaves {
      set location [$leaf getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      set parent [[lindex [lmap t [$best getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
    set leaf_net [odb::dbNet_create $block macro_clock_$count]
    $leaf_net setSigType CLOCK
    connect_buffer $buffer $leaf_net $parent
    set pin_net $leaf_net
    set location [list [expr {round($x)}] [expr {round($y)}]]
    if {$best ne ""} {
      set driver [odb::dbInst_create $block $macro_buffer macro_clock_driver_$count]
      set pin_net [odb::dbNet_create $block macro_clock_pins_$count]
      $pin_net setSigType CLOCK
      connect_buffer $driver $pin_net $leaf_net
      $driver setLocation {*}$location
      $driver setPlacementStatus PLACED
      set location [$best getLocation]
    }
    foreach term $pins {
      $term connect $pin_net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "clock: $count macros hung on the register tree"
global_connect
detailed_placement

# Time against the built tree, with the constraints read once its wires are estimated, as the
# sign-off reads them after the parasitics
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Clock each macro from the tree level that its input hold and setup call for
source $::env(FLOW_DIR)/macro_clock.tcl

# Give the snapshot registers clock leaves of their own where their hold calls for one
if {$::env(OWN_LEAF_REGISTERS) ne ""} {
  source $::env(FLOW_DIR)/own_leaf.tcl
}

# Slow the clock gates whose registers sit at the early end of the spread
source $::env(FLOW_DIR)/gate_trim.tcl

# Order the scan chains by clock leaf before hold repair, which then finds few shift paths to pad
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold with scan_en timed, so that the shift paths are padded too
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
set_case_analysis 0 [get_ports scan_en]

# Repair setup again where the hold padding took it, then the limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_design
detailed_placement
check_placement -verbose
run_hook cts

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
report_stage 4_cts
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
save_stage 4_cts
