# Clock gate trim
#
# A clock gate that drives its registers directly, with no tree below it, clocks them one
# buffer stage sooner than the leaves around it, and such groups set the early end of the
# register spread at sign-off. Each gate whose registers' late clock arrival lies more than
# CLOCK_GATE_TRIM ahead of the median of all registers steps down the gate sizes of
# CLOCK_GATE_SIZES (strongest first) while its registers stay ahead of the median and the slew
# at them stays within MACRO_CLOCK_SLEW_LIMIT.
#
# It runs after macro_clock.tcl, whose procs it uses, with the constraints read and the
# placement's parasitics estimated, and writes its table to REPORTS_DIR/4_cts_gate_trim.txt.

set block [ord::get_db_block]
set sizes $::env(CLOCK_GATE_SIZES)

proc late_arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

# Register clock pins, and the gates that drive registers directly
set arrivals {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock ""
  set gate 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$term isOutputSignal]} {
      set gate 1
    } elseif {[$term isInputSignal]} {
      set clock $term
    }
  }
  if {$gate || $clock eq ""} {
    continue
  }
  lappend arrivals [late_arrival $clock]
  set driver [driver_term [$clock getNet]]
  if {$driver ne "" && [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]] >= 0} {
    dict lappend gates [[$driver getInst] getName] $clock
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

proc group_arrival {clocks} {
  set sum 0.0
  foreach term $clocks {
    set sum [expr {$sum + [late_arrival $term]}]
  }
  return [expr {$sum / [llength $clocks]}]
}

proc output_slew {inst} {
  set worst 0.0
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

# Step each early gate down while it stays ahead of the median
set log [open $::env(REPORTS_DIR)/4_cts_gate_trim.txt w]
puts $log [format "Clock gate trim: late clock arrival of the registers at slow, median %.1f ps" $median]
set trimmed 0
dict for {name clocks} $gates {
  set gate [$block findInst $name]
  set first [[$gate getMaster] getName]
  set arrival [group_arrival $clocks]
  set line [format "%-44s %3d registers, %s at %.1f ps" $name [llength $clocks] $first $arrival]
  while {$arrival < $median - $::env(CLOCK_GATE_TRIM)} {
    set index [lsearch -exact $sizes [[$gate getMaster] getName]]
    if {$index == [llength $sizes] - 1} {
      break
    }
    set previous [$gate getMaster]
    $gate swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    estimate_parasitics -placement
    set next [group_arrival $clocks]
    if {$next > $median || [output_slew $gate] > $::env(MACRO_CLOCK_SLEW_LIMIT)} {
      $gate swapMaster $previous
      estimate_parasitics -placement
      break
    }
    set arrival $next
  }
  if {[[$gate getMaster] getName] ne $first} {
    append line [format ", now %s at %.1f ps, slew %.1f ps" [[$gate getMaster] getName] $arrival [output_slew $gate]]
    incr trimmed
  }
  puts $log $line
}
close $log
puts "clock: $trimmed of [dict size $gates] clock gates trimmed, table in $::env(REPORTS_DIR)/4_cts_gate_trim.txt"
