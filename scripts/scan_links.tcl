# Scan links and clock leaves

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan links: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the fast corner, the layout and its parasitics in shift mode
foreach lib [require FF_LIB_FILES] {
  read_liberty $lib
}
read_db [require LINKS_DESIGN]
set ::clock_tree_built 1
read_sdc [require LINKS_SDC]
set_propagated_clock [all_clocks]
read_spef [require LINKS_SPEF]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a scan input back through buffers and inverters to the flop or port that drives it,
# counting the hold buffers on the way
proc source_of {term} {
  set buffers 0
  set net [$term getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list none $buffers]
    }
    foreach bterm [$net getBTerms] {
      return [list port:[$bterm getName] $buffers]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return [list none $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
        incr buffers
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [$inst getName] $buffers]
  }
}

# Name the net that drives a clock leaf's buffer
proc parent_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  return none
}

# Write one row for each scan flop
file mkdir [file dirname [require LINKS_OUT]]
set out [open [require LINKS_OUT] w]
puts $out "flop\tx_um\ty_um\tleaf\tparent\tclock_min_ps\tclock_max_ps\tsi_slack_ps\tsource\thold_buffers"
set count 0
set parents [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [$leaf_net getName]
  if {![dict exists $parents $leaf]} {
    dict set parents $leaf [parent_of $leaf_net]
  }
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set si_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == SI"]
  lassign [source_of [$inst findITerm SI]] source buffers
  puts $out [format "%s\t%.3f\t%.3f\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%d" $name $x $y $leaf [dict get $parents $leaf] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [get_property $si_pin slack_min] $source $buffers]
  incr count
}
close $out
puts "scan links: $count scan flops written to [require LINKS_OUT]"
if {$count == 0} {
  puts "scan links: FAIL, no scan flop"
  exit 1
}
