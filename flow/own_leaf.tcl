# Own clock leaves
#
# The registers of OWN_LEAF_REGISTERS capture from registers below a clock gate, one gate
# stage from their D pins, so their hold rests on the few picoseconds between two branches of
# the tree. This script times each leaf's share of them on its old leaf, then on a buffer of
# their own (a copy of the leaf's) hung on the leaf's input net (level 0) and on each net above
# it. A share whose hold slack into it at the fast corner reaches HOLD_MARGIN +
# OWN_LEAF_HOLD_RESERVE and whose functional hold slack out of it reaches HOLD_MARGIN keeps its
# old leaf. Any other share takes the lowest level that meets both, or else the clock with the
# least shortfall of the two, among the levels that keep the setup slack into and out of it at
# SETUP_MARGIN + OWN_LEAF_SETUP_RESERVE and the clock slew within MACRO_CLOCK_SLEW_LIMIT, and
# that clock it no more than OWN_LEAF_ADVANCE ahead of its old leaf, since a whole level
# ahead widens the register spread at sign-off. Scan paths out of a share do not count, since
# the scan ordering that follows chains its registers together.
#
# It runs after macro_clock.tcl, whose procs it uses, with the constraints read and the
# placement's parasitics estimated, and writes its table to REPORTS_DIR/4_cts_own_leaf.txt.

set block [ord::get_db_block]

# Registers on the tree, by the leaf buffer that clocks them; clock gates, whose output is a
# clock, are no registers here
proc register_clock {inst} {
  set clock ""
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$term isOutputSignal]} {
      return ""
    }
    if {[$term isInputSignal]} {
      set clock $term
    }
  }
  return $clock
}

set groups {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [register_clock $inst]
  if {$clock eq ""} {
    continue
  }
  set name [$inst getName]
  set own 0
  foreach pattern $::env(OWN_LEAF_REGISTERS) {
    if {[string match $pattern $name]} {
      set own 1
    }
  }
  if {!$own} {
    lappend others $clock
    continue
  }
  set driver [driver_term [$clock getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  dict lappend groups [[$driver getInst] getName] $clock
}
if {![dict size $groups]} {
  error "own leaf: no register of $::env(OWN_LEAF_REGISTERS) hangs on a leaf buffer"
}

# Clock arrival of a register's clock pin, midway between early and late, in ps
proc clock_pin {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# The late arrival, which the slow corner sets
proc clock_arrival {term} {
  return [get_property [clock_pin $term] arrival_max_rise]
}

# Worst hold slack of the functional paths out of a group, since the scan ordering that follows
# puts each group's registers next to each other on the chains
proc functional_hold {pins} {
  foreach path [find_timing_paths -path_delay min -corner fast -through $pins -group_path_count 1000 \
    -endpoint_path_count 1] {
    if {[catch {get_property [get_property $path endpoint] lib_pin_name} name]} {
      set name ""
    }
    if {$name ni {SI SE}} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

# Slacks and earliest clock arrival of a group of registers
proc own_slacks {clocks d_pins q_pins} {
  set arrival 1e9
  foreach term $clocks {
    set arrival [expr {min($arrival, [clock_arrival $term])}]
  }
  return [list [worst_slack min fast $d_pins to] [worst_slack max slow $d_pins to] \
    [worst_slack max slow $q_pins through] [functional_hold $q_pins] $arrival]
}

# Time each share on its old leaf, then give it a buffer of the leaf's master and a net of
# its own, beside its registers
set entries {}
set count 0
dict for {leaf clocks} $groups {
  set leaf_inst [$block findInst $leaf]
  set d_pins {}
  set q_pins {}
  foreach term $clocks {
    foreach pin [get_pins -of_objects [get_cells [[$term getInst] getName]]] {
      set lib_name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$lib_name eq "D"} {
        lappend d_pins $pin
      } elseif {$direction eq "output"} {
        lappend q_pins $pin
      }
    }
  }
  set before [own_slacks $clocks $d_pins $q_pins]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] own_leaf_buffer_$count]
  set net [odb::dbNet_create $block own_leaf_$count]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach term $clocks {
    $term disconnect
    $term connect $net
    lassign [[$term getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set nets [nets_above $leaf_inst $::env(OWN_LEAF_LEVELS)]
  connect_buffer $buffer $net [lindex $nets 0]
  $buffer setLocation [expr {round($x / [llength $clocks])}] [expr {round($y / [llength $clocks])}]
  $buffer setPlacementStatus PLACED
  dict set entries own_leaf_buffer_$count [list $buffer $leaf $nets $clocks $d_pins $q_pins $before]
  incr count
}
puts "clock: $count own leaves for [llength [concat {*}[dict values $groups]]] registers"

set table {}
for {set level 0} {$level <= $::env(OWN_LEAF_LEVELS)} {incr level} {
  set moved 0
  dict for {name entry} $entries {
    lassign $entry buffer leaf nets clocks d_pins q_pins before
    if {$level < [llength $nets]} {
      hang $buffer [lindex $nets $level] ""
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  dict for {name entry} $entries {
    lassign $entry buffer leaf nets clocks d_pins q_pins before
    if {$level < [llength $nets]} {
      dict set table $name $level [concat [own_slacks $clocks $d_pins $q_pins] [load_slew $buffer]]
    }
  }
}

# Choose each group's clock: its old leaf, or its own buffer at a level, and undo the buffers
# of the groups that keep their old leaf
set hold_target [expr {$::env(HOLD_MARGIN) + $::env(OWN_LEAF_HOLD_RESERVE)}]
set setup_floor [expr {$::env(SETUP_MARGIN) + $::env(OWN_LEAF_SETUP_RESERVE)}]
set slew_limit $::env(MACRO_CLOCK_SLEW_LIMIT)
set log [open $::env(REPORTS_DIR)/4_cts_own_leaf.txt w]
puts $log "Own clock leaves: the slacks in ps on the old leaf and at each level (hold in at fast,\
  setup in at slow, setup out at slow, functional hold out at fast), the earliest late clock\
  arrival of the registers and the clock slew at slow; level 0 is the old leaf's input net"
proc score {slacks} {
  lassign $slacks hold_in setup_in setup_out hold_out
  return [expr {min($hold_in - $::hold_target, $hold_out - $::env(HOLD_MARGIN))}]
}
set chosen {}
dict for {name entry} $entries {
  lassign $entry buffer leaf nets clocks d_pins q_pins before
  set best old
  set best_score [score $before]
  set old_arrival [lindex $before 4]
  if {$best_score < 0} {
    dict for {level slacks} [dict get $table $name] {
      lassign $slacks hold_in setup_in setup_out hold_out arrival slew
      if {$setup_in < $setup_floor || $setup_out < $setup_floor || $slew > $slew_limit \
        || $arrival < $old_arrival - $::env(OWN_LEAF_ADVANCE)} {
        continue
      }
      if {[score $slacks] > $best_score} {
        set best $level
        set best_score [score $slacks]
      }
      if {$best_score >= 0} {
        break
      }
    }
  }
  dict set chosen $name $best
}

set kept 0
dict for {name entry} $entries {
  lassign $entry buffer leaf nets clocks d_pins q_pins before
  set level [dict get $chosen $name]
  if {$level eq "old"} {
    set old_net [output_net [$block findInst $leaf]]
    set own_net [output_net $buffer]
    foreach term $clocks {
      $term disconnect
      $term connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
    incr kept
  } else {
    hang $buffer [lindex $nets $level] ""
  }
}
estimate_parasitics -placement
puts "clock: [expr {[dict size $entries] - $kept}] own leaves kept, $kept groups back on their old leaf"

dict for {name entry} $entries {
  lassign $entry buffer leaf nets clocks d_pins q_pins before
  set level [dict get $chosen $name]
  puts $log [format "%-20s %3d registers of %-22s (%s) %s" $name [llength $clocks] $leaf \
    [[[$block findInst $leaf] getMaster] getName] [expr {$level eq "old" ? "old leaf kept" : "level $level"}]]
  puts $log [format "    old leaf %-28s %8.1f %8.1f %8.1f %8.1f %8.1f" [[output_net [$block findInst $leaf]] getName] \
    {*}$before]
  dict for {level slacks} [dict get $table $name] {
    puts $log [format "    level %d  %-28s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level \
      [[lindex $nets $level] getName] {*}$slacks]
  }
}
close $log
puts "clock: own leaf levels in $::env(REPORTS_DIR)/4_cts_own_leaf.txt"
