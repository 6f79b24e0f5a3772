# Sweep state ECO on the routed release layout

source $::env(FLOW_DIR)/setup.tcl
read_views
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_MAX)
set log [open $reports/eco_layout.txt w]

proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Note every cell's master, place and status before the change
set before {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] [list $master [$inst getLocation] [$inst getPlacementStatus]]
  if {[string match SDFH* $master]} {
    dict set flops [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

# Open the rows and the global routing to the change
remove_fillers
global_route -start_incremental

proc release_flop {name} {
  if {![dict exists $::flops $name]} {
    error "eco: no release flop $name"
  }
  dict get $::flops $name
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] drives nothing"
  }
  return $net
}

# Map the logic's inputs to the release flops' inverted outputs
set taps [dict create \
  reset_local_qn u_sequencer.reset_local_n \
  retune_valid_qn u_west_port.retune_valid \
  retune_accept_qn u_west_port.retune_accept \
  cfg_write_qn u_west_port.cfg_write \
  pending_qn u_sequencer.pending \
  dwell_open_qn u_sequencer.dwell_open]
for {set k 0} {$k < 3} {incr k} {
  dict set taps dwell_qn\[$k\] u_sequencer.dwell\[$k\]
}
for {set k 0} {$k < 16} {incr k} {
  dict set taps settle_qn\[$k\] u_sequencer.settle\[$k\]
}

# Read each flop through a buffer of its own beside it, so the release paths from that flop
# see one small pin and none of the new wiring
set port_nets {}
set tap_buffers {}
dict for {port flop} $taps {
  set inst [release_flop $flop]
  set name u_sequencer.status_state_tap_[string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [output_net $inst]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
  dict set port_nets $port $net
}

# Find each snapshot bit's hold gate: the release loads 0 into bits 3:1 at a packet start
set snap_flops {}
for {set k 1} {$k <= 3} {incr k} {
  set flop [release_flop u_sequencer.snap_word0\[$k\]]
  set hold [[$flop findITerm D] getNet]
  set gate ""
  foreach term [$hold getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "" || ![string match NOR2* [[$gate getMaster] getName]]} {
    error "eco: snapshot bit $k is not held by a NOR2"
  }
  set start ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne [output_net $flop]} {
      set start $net
    }
  }
  if {$start eq ""} {
    error "eco: snapshot bit $k's hold gate does not read the flop"
  }
  dict set port_nets snap_hold\[$k\] $hold
  dict set port_nets snap_start\[$k\] $start
  dict set snap_flops $k $flop
}

# Create the cells, with scan twins for the flops
set new_cells {}
set new_flops {}
set touched {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend new_cells $inst
  if {$twin ne ""} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "clk"} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[regexp {^snap_next\[([0-9])\]$} $net_name -> k]} {
      set net [$block findNet u_sequencer.status_state_next_$k]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block u_sequencer.status_state_next_$k]
      }
    } else {
      set net_name u_sequencer.status_state_[string trim $net_name _]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}

# Feed the snapshot flops from the new logic
dict for {k flop} $snap_flops {
  set d [$flop findITerm D]
  dict set touched [[$d getNet] getName] [$d getNet]
  $d disconnect
  $d connect [$block findNet u_sequencer.status_state_next_$k]
}
note "[llength $new_cells] cells created, [llength $new_flops] of them scan flops"

# Place each new cell at the mean of its new nets' pins and the release drivers it reads
proc new_net {net} {
  string match u_sequencer.status_state_* [$net getName]
}
set anchor {}
set start [centre [dict get $snap_flops 1]]
foreach inst $new_cells {
  dict set anchor [$inst getName] $start
}
foreach inst $tap_buffers {
  dict set anchor [$inst getName] [centre $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || !([new_net $net] || [$other isOutputSignal])} {
          continue
        }
        if {[dict exists $anchor [$peer getName]]} {
          lappend points [dict get $anchor [$peer getName]]
        } else {
          lappend points [centre $peer]
        }
      }
    }
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set anchor [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}

# Gather the logic into the free window nearest its mean place, since the rows there are full
# and a cell left to the legalizer lands wherever a site is free, which stretches the settle
# counter's carry chain over tens of microns; the snapshot gates stay by their flops
set core [$block getCoreArea]
set bin 1000
set columns [expr {[$core xMax] / $bin + 1}]
set rows [expr {[$core yMax] / $bin + 1}]
set used [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  set index [expr {$row * $columns + $column}]
  lset used $index [expr {[lindex $used $index] + double([$box getDX]) * [$box getDY] / ($bin * $bin)}]
}
set cluster {}
set need 0.0
set sum_x 0
set sum_y 0
foreach inst $new_cells {
  set point [dict get $anchor [$inst getName]]
  if {[regexp {AO21} [[$inst getMaster] getName]] && [string match *status_state_next_* [[[$inst findITerm Y] getNet] getName]]} {
    $inst setLocation {*}$point
    continue
  }
  lappend cluster $inst
  set box [$inst getBBox]
  set need [expr {$need + double([$box getDX]) * [$box getDY] / ($bin * $bin)}]
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set want_x [expr {$sum_x / [llength $cluster] / $bin}]
set want_y [expr {$sum_y / [llength $cluster] / $bin}]
set side 8
set best ""
for {set y [expr {$side / 2}]} {$y < $rows - $side / 2} {incr y} {
  for {set x [expr {$side / 2}]} {$x < $columns - $side / 2} {incr x} {
    set free 0.0
    for {set row [expr {$y - $side / 2}]} {$row < $y + $side / 2} {incr row} {
      for {set column [expr {$x - $side / 2}]} {$column < $x + $side / 2} {incr column} {
        set free [expr {$free + max(0.0, 1.0 - [lindex $used [expr {$row * $columns + $column}]])}]
      }
    }
    if {$free < 2.0 * $need} {
      continue
    }
    set d [expr {abs($x - $want_x) + abs($y - $want_y)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set window [list [expr {$x * $bin}] [expr {$y * $bin}]]
    }
  }
}
if {$best eq ""} {
  error "eco: no free window of $side um holds the logic"
}
note "logic of [format %.1f $need] um2 gathered at [lmap v $window {expr {$v / 1000.0}}] um, [expr {$best}] um from its mean place"
foreach inst $cluster {
  $inst setLocation {*}$window
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every release cell held in place
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize

dict for {port net} $port_nets {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      note "tap $port: [$net getName] driven by [[$term getInst] getName] at [centre [$term getInst]]"
    }
  }
}
foreach inst $new_cells {
  note "placed [$inst getName] at [centre $inst]"
}

# Clock each new flop from the leaf of the nearest release flop on the root clock's tree,
# and take that flop's scan enable
set leaf_flops {}
dict for {name inst} $flops {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match clknet_leaf_*_clk [$clock getName]]} {
    lappend leaf_flops [list $inst [centre $inst]]
  }
}
foreach inst $new_flops {
  set here [centre $inst]
  set best ""
  foreach entry $leaf_flops {
    set d [distance $here [lindex $entry 1]]
    if {$best eq "" || $d < $best_distance} {
      set best [lindex $entry 0]
      set best_distance $d
    }
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
  }
  note "[$inst getName]: clock [[[$inst findITerm CLK] getNet] getName] from [$best getName]"
}

# Trace the scan chains from their inputs, through buffers and inverters
proc scan_next {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found $term
      } elseif {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found $port
      }
    }
  }
  return $found
}
set chain_of {}
set chain_size {}
set successors {}
for {set c 0} {$c < $::env(SCAN_CHAINS)} {incr c} {
  set net [[$block findBTerm scan_in\[$c\]] getNet]
  set size 0
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "eco: chain $c splits or stops after $size flops"
    }
    set term [lindex $next 0]
    if {[string match scan_out* [$term getName]]} {
      break
    }
    set inst [$term getInst]
    dict set chain_of [$inst getName] $c
    incr size
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_size $c $size
}

# Stitch each new flop in after the nearest release flop of a chain with room, where that
# flop's output drives the next scan input directly
foreach inst $new_flops {
  set here [centre $inst]
  set best ""
  dict for {name c} $chain_of {
    if {[dict get $chain_size $c] >= $chain_limit || [string match *reset* $name]} {
      continue
    }
    set flop [$block findInst $name]
    set d [distance $here [centre $flop]]
    if {$best eq "" || $d < $best_distance} {
      set link [[$flop findITerm QN] getNet]
      set next [scan_next $link]
      set successor [lindex $next 0]
      if {[llength $next] != 1 || [$successor getTypeName] ne "dbITerm"
          || [[$successor getMTerm] getName] ne "SI" || [$successor getNet] ne $link} {
        continue
      }
      set best $flop
      set best_distance $d
      set best_next $successor
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for [$inst getName]"
  }
  set c [dict get $chain_of [$best getName]]
  set link [$best_next getNet]
  dict set touched [$link getName] $link
  lappend successors [[$best_next getInst] getName]/SI
  $best_next disconnect
  [$inst findITerm SI] connect $link
  set out [[$inst findITerm QN] getNet]
  $best_next connect $out
  dict set chain_of [$inst getName] $c
  dict incr chain_size $c
  note "[$inst getName]: chain $c after [$best getName], now [dict get $chain_size $c] flops"
}

# Record the chains as the stitch does, first and last flop of each
set record [open $reports/scan_chains.txt w]
for {set c 0} {$c < $::env(SCAN_CHAINS)} {incr c} {
  set net [[$block findBTerm scan_in\[$c\]] getNet]
  set members {}
  while 1 {
    set term [lindex [scan_next $net] 0]
    if {[$term getTypeName] ne "dbITerm"} {
      break
    }
    lappend members [[$term getInst] getName]
    set net [[[$term getInst] findITerm QN] getNet]
  }
  puts $record "chain $c: [llength $members] flops, [lindex $members 0] to [lindex $members end]"
}
close $record

# Hold the release cells to their places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      incr moved
      note "release cell $name changed"
    }
  }
}
if {$moved} {
  error "eco: $moved release cells changed"
}
global_connect

# Time the new and changed endpoints on placement wires, scan shift included
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [$inst getName]/D [$inst getName]/SI
}
dict for {k flop} $snap_flops {
  lappend endpoints [$flop getName]/D
}
set endpoints [concat $endpoints $successors]
proc slack_of {pin kind} {
  if {$kind eq "max"} {
    set paths [find_timing_paths -path_delay max -corner slow -to $pin]
  } else {
    set paths [find_timing_paths -path_delay min -corner fast -to $pin]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc endpoint_report {title pins} {
  note $title
  note [format "  %-60s %9s %9s" endpoint "setup ps" "hold ps"]
  foreach name $pins {
    set pin [get_pins $name]
    set setup [slack_of $pin max]
    set hold [slack_of $pin min]
    if {$setup eq "" || $hold eq ""} {
      error "eco: $name is not timed"
    }
    note [format "  %-60s %9.1f %9.1f" $name $setup $hold]
  }
}

# Pad new and changed endpoints below the hold margin with a buffer each round
set margin $::env(ECO_HOLD_MARGIN)
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach name $endpoints {
    set hold [slack_of [get_pins $name] min]
    if {$hold < $margin} {
      lappend short $name
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach name $short {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] \
      -buffer_name u_sequencer.status_state_hold -net_name u_sequencer.status_state_hold_net
    incr padded
  }
  legalize
  estimate_parasitics -placement
  note "hold round $round: [llength $short] endpoints padded"
}
endpoint_report "new and changed endpoints, placement wires, slow setup and fast hold" $endpoints
set_case_analysis 0 [get_ports scan_en]

# Check again that no release cell moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      error "eco: release cell $name changed"
    }
  }
}

# Take the wires off every net that gained or lost a pin, so only those are routed again
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "cells added $added, $padded of them hold buffers; nets routed again [dict size $touched]"

# Route the changed nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $log

write_db $results/7_1_eco.odb
write_def $results/7_1_eco.def
write_verilog $results/7_1_eco.v
