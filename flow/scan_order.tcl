# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc driver_input {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

# Find the input of the first cell on the path to a chain's output port that drives nothing
# else. Cells before it can carry functional loads, and rewiring one of them would move those
# loads to another flop.
proc output_head {c} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_out\[$c\]] getNet]
  set head ""
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set loads [llength [$net getITerms]]
    if {$head ne "" && ($loads != 2 || [llength [$net getBTerms]] > 0)} {
      break
    }
    set head [$inst findITerm A]
    set net [$head getNet]
  }
  if {$head eq ""} {
    error "scan order: no buffer drives scan_out\[$c\]"
  }
  return $head
}

# Index a point on a Hilbert curve over an n by n grid
proc hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Mark the first reset stages, which no chain may end on
set reset_first {}
set frontier [list [[$block findBTerm rst_n] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend reset_first [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
}

# Read each scan flop's place, clock leaf and clock arrival at the fast corner
set die [$block getDieArea]
set span [expr {double(max([$die dx], [$die dy]))}]
set grid 1024
set flops {}
set flop_place [dict create]
set leaf_flops [dict create]
set leaf_parent [dict create]
set arrival_sum [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [$leaf_net getName]
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  set arrival [get_property $clock_pin arrival_min_rise]
  dict set flop_place $inst [list $x $y]
  dict lappend leaf_flops $leaf $inst
  set sum [expr {[dict exists $arrival_sum $leaf] ? [dict get $arrival_sum $leaf] : 0.0}]
  dict set arrival_sum $leaf [expr {$sum + $arrival}]
  if {![dict exists $leaf_parent $leaf]} {
    set parent [driver_input $leaf_net]
    dict set leaf_parent $leaf [expr {$parent eq "NULL" ? $leaf : [$parent getName]}]
  }
  lappend flops $inst
}
set total [llength $flops]
if {$total > $chain_count * $chain_limit} {
  error "scan order: $total flops exceed $chain_count chains of $chain_limit"
}

# Give each leaf and each parent its mean arrival and centre
set leaf_arrival [dict create]
set parent_leaves [dict create]
set parent_sum [dict create]
dict for {leaf members} $leaf_flops {
  set mean [expr {[dict get $arrival_sum $leaf] / [llength $members]}]
  dict set leaf_arrival $leaf $mean
  set sx 0
  set sy 0
  foreach inst $members {
    lassign [dict get $flop_place $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set leaf_centre $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  set parent [dict get $leaf_parent $leaf]
  dict lappend parent_leaves $parent $leaf
}
proc curve_key {point} {
  global grid span
  lassign $point x y
  return [hilbert $grid [expr {min($grid - 1, int($x / $span * $grid))}] \
    [expr {min($grid - 1, int($y / $span * $grid))}]]
}
set parents {}
dict for {parent leaves} $parent_leaves {
  set sx 0
  set sy 0
  foreach leaf $leaves {
    lassign [dict get $leaf_centre $leaf] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set centre [list [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]]
  lappend parents [list $parent [curve_key $centre]]
}
puts "scan order: $total flops on [dict size $leaf_flops] leaves under [llength $parents] parents"

# Lay the parents along the curve, their leaves after them, and cut the row into chains
set row {}
foreach entry [lsort -integer -index 1 $parents] {
  set parent [lindex $entry 0]
  set keyed {}
  foreach leaf [dict get $parent_leaves $parent] {
    lappend keyed [list $leaf [curve_key [dict get $leaf_centre $leaf]]]
  }
  foreach leaf_entry [lsort -integer -index 1 $keyed] {
    set leaf [lindex $leaf_entry 0]
    foreach inst [dict get $leaf_flops $leaf] {
      lappend row [list $inst $parent $leaf]
    }
  }
}
set per_chain [expr {int(ceil(double($total) / $chain_count))}]

# Order a leaf's flops by nearest neighbour from a starting point
proc walk {members start} {
  global flop_place
  set path {}
  lassign $start px py
  while {[llength $members]} {
    set best -1
    set best_distance 0
    set k 0
    foreach inst $members {
      lassign [dict get $flop_place $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend path $inst
    lassign [dict get $flop_place $inst] px py
  }
  return $path
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set crossings 0
set parent_crossings 0
set detail {}
for {set c 0} {$c < $chain_count} {incr c} {
  set part [lrange $row [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]

  # Step from the latest parent to the earliest, and from the latest leaf to the earliest
  # within a parent, so that no link joins a later capture clock to an earlier launch
  set groups [dict create]
  foreach entry $part {
    lassign $entry inst parent leaf
    dict lappend groups $parent $leaf
  }
  set keyed_parents {}
  dict for {parent leaves} $groups {
    set leaves [lsort -unique $leaves]
    dict set groups $parent $leaves
    set mean 0.0
    foreach leaf $leaves {
      set mean [expr {$mean + [dict get $leaf_arrival $leaf]}]
    }
    lappend keyed_parents [list $parent [expr {$mean / [llength $leaves]}]]
  }
  set members [dict create]
  foreach entry $part {
    lassign $entry inst parent leaf
    dict lappend members $leaf $inst
  }
  set chain {}
  set point [dict get $flop_place [lindex $part 0 0]]
  set previous_parent ""
  set previous_leaf ""
  foreach parent_entry [lsort -real -decreasing -index 1 $keyed_parents] {
    set parent [lindex $parent_entry 0]
    set keyed_leaves [lmap leaf [dict get $groups $parent] { list $leaf [dict get $leaf_arrival $leaf] }]
    foreach leaf_entry [lsort -real -decreasing -index 1 $keyed_leaves] {
      set leaf [lindex $leaf_entry 0]
      set path [walk [dict get $members $leaf] $point]
      set chain [concat $chain $path]
      set point [dict get $flop_place [lindex $path end]]
      if {$previous_leaf ne ""} {
        incr crossings
        if {$parent ne $previous_parent} {
          incr parent_crossings
        }
      }
      set previous_leaf $leaf
      set previous_parent $parent
    }
  }

  # Keep first reset stages off both ends of the chain
  foreach end {0 end} inward {1 end-1} {
    if {[llength $chain] > 2 && [[lindex $chain $end] getName] in $reset_first} {
      set outer [lindex $chain $end]
      lset chain $end [lindex $chain $inward]
      lset chain $inward $outer
    }
  }

  # Drive the chain from its port through each flop to its output buffer
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  set previous [net_of [$block findBTerm scan_in\[$c\]] scan_in\[$c\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_scan_q]
  }
  set head [output_head $c]
  $head disconnect
  $head connect $previous
  set buffer [$head getInst]
  set last [lindex $chain end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts $report "chain $c: [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
  lappend detail $c $chain
}
puts $report "first reset stages kept inside chains: $reset_first"

# List every chain in shift order, scan input first
foreach {c chain} $detail {
  set position 0
  foreach inst $chain {
    puts $report "  $c $position [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
    incr position
  }
}
close $report

# Remove buffers and inverters left driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && \
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan order: $total flops in $chain_count chains of at most $per_chain, $crossings links between\
  leaves, $parent_crossings of them between parents, $removed unloaded buffers removed"
