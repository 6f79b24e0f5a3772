# Macro clock insertion: the tree level that clocks each macro
#
# cts.tcl hangs each macro's clock buffer on the input net of the nearest leaf buffer of the
# register tree, and where the buffer stands beside that leaf, a second buffer at the macro
# drives its clock pins. A macro's inputs have a hold time of 122 ps in its fast view, so where the
# macro's clock arrives as late as the registers that drive it, hold repair pads each input with
# several buffers. This script tries each macro's clock buffer on the nets above that one, up to
# the clock gate or the root, and keeps for each macro the lowest level at which the hold slack
# of its inputs at the fast corner reaches HOLD_MARGIN, or else the level with the most hold
# slack, among the levels that keep the setup slack of its inputs at the slow corner at
# SETUP_MARGIN + MACRO_CLOCK_SETUP_RESERVE or more, the hold slack of its outputs at HOLD_MARGIN
# or more, and the slew at the slow corner on the loads of the net it hangs on at
# MACRO_CLOCK_SLEW_LIMIT or less, since the buffer's input wire loads that net. The level where
# the buffer hangs now is always allowed. Where the level so chosen leaves the setup slack of the
# macro's outputs below the same floor, the level with the best balance of input and output setup
# is taken instead. Where the buffer hangs right after a clock gate that
# drives macro clock buffers alone (the template RAMs), the gate's clock input moves instead,
# and the gate's enable counts with the macro's inputs.
#
# It expects the constraints read, the clocks propagated and the placement's parasitics
# estimated, and writes its table to REPORTS_DIR/4_cts_macro_clock.txt.

set block [ord::get_db_block]
set reserve $::env(MACRO_CLOCK_SETUP_RESERVE)
set levels $::env(MACRO_CLOCK_LEVELS)

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return ""
}

# The clock input of a cell: the pin on a clock net, or the first connected input
proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return [input_term $inst]
}

# The cell whose clock input moves for a macro: its clock buffer, or the clock gate that drives
# that buffer when the gate drives macro clock buffers alone (the template RAMs' gates)
proc mover {buffer} {
  set net [[input_term $buffer] getNet]
  set driver [driver_term $net]
  if {$driver eq "" || [is_buffer [$driver getInst]]} {
    return $buffer
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match macro_clock_buffer_* [[$term getInst] getName]]} {
      return $buffer
    }
  }
  return [$driver getInst]
}

# The nets above a cell's clock input, nearest first, through clock buffers only
proc nets_above {inst count} {
  set net [[clock_term $inst] getNet]
  set nets [list $net]
  while {[llength $nets] <= $count} {
    set driver [driver_term $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[input_term [$driver getInst]] getNet]
    lappend nets $net
  }
  return $nets
}

proc worst_slack {kind corner pins direction} {
  if {![llength $pins]} {
    return 1e9
  }
  set paths [find_timing_paths -path_delay $kind -corner $corner -$direction $pins -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Slacks of one macro's data pins: hold and setup of its inputs, setup and hold of its outputs
proc macro_slacks {macro mover} {
  set inputs {}
  set outputs {}
  # A moved clock gate's enable counts with the macro's inputs
  if {![string match macro_clock_buffer_* [$mover getName]]} {
    set names {}
    foreach term [$mover getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "CLOCK"} {
        lappend names [[$term getMTerm] getName]
      }
    }
    foreach pin [get_pins -of_objects [get_cells [$mover getName]]] {
      if {[get_property $pin lib_pin_name] in $names} {
        lappend inputs $pin
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set name [get_property $pin lib_pin_name]
    if {$name in $::env(MACRO_CLOCK_PINS)} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  return [list [worst_slack min fast $inputs to] [worst_slack max slow $inputs to] \
    [worst_slack max slow $outputs through] [worst_slack min fast $outputs through]]
}

proc output_net {inst} {
  return [[lindex [lmap t [$inst getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0] getNet]
}

# The macro that a clock cell drives, through the buffer at the macro where there is one
proc driven_macro {inst} {
  foreach term [[output_net $inst] getITerms] {
    set load [$term getInst]
    if {[[$load getMaster] isBlock]} {
      return [$load getName]
    }
    if {[$term isInputSignal] && [string match macro_clock_driver_* [$load getName]]} {
      return [driven_macro $load]
    }
  }
  return ""
}

# The macro clock buffers, their macros and the nets they may hang on. A buffer that feeds a
# buffer at its macro goes beside the tree cell below the net it taps at each level, so that
# the wire to the macro stays on its own net.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    set cell [mover $inst]
    set nets [nets_above $cell $levels]
    set places {}
    set loads [lmap term [[output_net $inst] getITerms] { [$term getInst] getName }]
    if {$cell eq $inst && [lsearch -glob $loads macro_clock_driver_*] >= 0} {
      set places [list [$inst getLocation]]
      foreach net [lrange $nets 0 end-1] {
        lappend places [[[driver_term $net] getInst] getLocation]
      }
    }
    dict set buffers [$inst getName] [list $cell [driven_macro $inst] $nets $places]
  }
}

# Time every buffer at each level, all buffers moved together, since their macros' paths are apart
proc hang {inst net place} {
  set term [clock_term $inst]
  if {[$term getNet] ne $net} {
    $term disconnect
    $term connect $net
  }
  if {$place ne ""} {
    $inst setLocation {*}$place
  }
}

# The worst slew at the slow corner, in ps, at the loads of the net that a cell hangs on
proc pin_slew {pin} {
  with_output_to_variable text {report_slews -scenes slow -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "macro clock: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

proc load_slew {inst} {
  set worst 0.0
  foreach load [[[clock_term $inst] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

set table {}
for {set level 0} {$level <= $levels} {incr level} {
  set moved 0
  dict for {name entry} $buffers {
    lassign $entry inst macro nets places
    if {$level < [llength $nets]} {
      hang $inst [lindex $nets $level] [lindex $places $level]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  dict for {name entry} $buffers {
    lassign $entry inst macro nets places
    if {$level < [llength $nets]} {
      dict set table $name $level [concat [macro_slacks $macro $inst] [load_slew $inst]]
    }
  }
}

# Choose each buffer's level and hang it there
set log [open $::env(REPORTS_DIR)/4_cts_macro_clock.txt w]
puts $log "Macro clock level: each level's slacks in ps (hold in at fast, setup in at slow,\
  setup out at slow, hold out at fast) and worst clock slew at slow; level 0 is the leaf\
  buffer's input net"
set hold_target $::env(HOLD_MARGIN)
set setup_floor [expr {$::env(SETUP_MARGIN) + $reserve}]
set slew_limit $::env(MACRO_CLOCK_SLEW_LIMIT)
set chosen {}
dict for {name entry} $buffers {
  lassign $entry inst macro nets places
  set best 0
  set best_hold [lindex [dict get $table $name 0] 0]
  if {$best_hold < $hold_target} {
    dict for {level slacks} [dict get $table $name] {
      lassign $slacks hold_in setup_in setup_out hold_out slew
      if {$level == 0 || $setup_in < $setup_floor || $hold_out < $hold_target || $slew > $slew_limit} {
        continue
      }
      if {$hold_in > $best_hold} {
        set best $level
        set best_hold $hold_in
      }
      if {$hold_in >= $hold_target} {
        break
      }
    }
  }

  # Where the level so chosen leaves the outputs' setup below the floor, take the level that
  # best balances the setup of inputs and outputs instead, since the macros' slow-view
  # clock-to-output can cost more setup than hold buffers cost
  set setup_out [lindex [dict get $table $name $best] 2]
  if {$setup_out < $setup_floor} {
    set best_balance -1e9
    dict for {level slacks} [dict get $table $name] {
      lassign $slacks hold_in setup_in setup_out hold_out slew
      if {$level > 0 && ($hold_out < $hold_target || $slew > $slew_limit)} {
        continue
      }
      set balance [expr {min($setup_in, $setup_out)}]
      if {$balance > $best_balance} {
        set best $level
        set best_balance $balance
      }
    }
  }
  hang $inst [lindex $nets $best] [lindex $places $best]
  dict set chosen $name $best
}

# Cells that chose one net load it together: step a cell down a level while the net it taps
# breaks the slew limit
while {1} {
  estimate_parasitics -placement
  set stepped 0
  dict for {name entry} $buffers {
    lassign $entry inst macro nets places
    set level [dict get $chosen $name]
    if {$level > 0 && [load_slew $inst] > $slew_limit} {
      incr level -1
      dict set chosen $name $level
      hang $inst [lindex $nets $level] [lindex $places $level]
      puts $log "$name steps down to level $level: [format %.1f [load_slew $inst]] ps of slew together"
      set stepped 1
      break
    }
  }
  if {!$stepped} {
    break
  }
}
# A tree net that the builder sized for registers alone can carry several macro clock cells,
# whose load slows every register below it. Resize its driver up the clock buffer list while
# the slew at its loads breaks the slew limit.
set strength $::env(CLOCK_BUFFERS)
set tapped {}
dict for {name entry} $buffers {
  lassign $entry inst macro nets places
  dict set tapped [[[clock_term $inst] getNet] getName] $inst
}
dict for {net_name inst} $tapped {
  set driver [driver_term [[clock_term $inst] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set tree_cell [$driver getInst]
  set before [[$tree_cell getMaster] getName]
  while {[load_slew $inst] > $slew_limit} {
    set index [lsearch -exact $strength [[$tree_cell getMaster] getName]]
    if {$index < 0 || $index == [llength $strength] - 1} {
      break
    }
    $tree_cell swapMaster [[ord::get_db] findMaster [lindex $strength [expr {$index + 1}]]]
    estimate_parasitics -placement
  }
  if {[[$tree_cell getMaster] getName] ne $before} {
    puts $log [format "%s resized from %s to %s for the macro clock cells on %s: slew %.1f ps" \
      [$tree_cell getName] $before [[$tree_cell getMaster] getName] $net_name [load_slew $inst]]
  }
}

dict for {name entry} $buffers {
  lassign $entry inst macro nets places
  puts $log [format "%-24s %-40s %s level %d of %d, slew %.1f ps" $name $macro [$inst getName] \
    [dict get $chosen $name] [expr {[llength $nets] - 1}] [load_slew $inst]]
  dict for {level slacks} [dict get $table $name] {
    puts $log [format "    level %d  %-44s %8.1f %8.1f %8.1f %8.1f %8.1f" $level \
      [[lindex $nets $level] getName] {*}$slacks]
  }
}
close $log
puts "clock: macro clock levels in $::env(REPORTS_DIR)/4_cts_macro_clock.txt"
