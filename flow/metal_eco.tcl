# Metal-only change on spare cells

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report_timing.tcl
load_stage 6_start.odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master, place and orientation
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places $block]

proc distance {a b} {
  set one [$a getBBox]
  set other [$b getBBox]
  set dx [expr {([$one xMin] + [$one xMax] - [$other xMin] - [$other xMax]) / 2.0}]
  set dy [expr {([$one yMin] + [$one yMax] - [$other yMin] - [$other yMax]) / 2.0}]
  expr {(abs($dx) + abs($dy)) / $::dbu}
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  format "%.3f %.3f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Name a pin or net as the timer does, without the database's escapes
proc plain {name} {
  string map {\\ {}} $name
}

proc pin_name {term} {
  plain [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Name the kind of a spare as its instance name does (xor2, sdfh), or nothing for other cells
proc spare_kind {inst} {
  if {![regexp {^spare_g[0-9]+_} [$inst getName]]} {
    return ""
  }
  regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
  return [string tolower $kind]
}

# A spare is free while every input is on its group's tie net and its output is open
proc is_free {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
      return 0
    }
    if {[$term isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {[spare_kind $inst] ne $kind || [dict exists $::taken [$inst getName]] || ![is_free $inst]} {
      continue
    }
    set away [distance $inst $near]
    if {$best eq "" || $away < [lindex $best 0]} {
      set best [list $away $inst]
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare of kind $kind is left"
  }
  return $best
}

proc find_inst {name} {
  if {[dict exists $::names $name]} {
    return [dict get $::names $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance or change-list name $name"
  }
  return $inst
}

# Find INSTANCE/PIN or NAME/PIN, or nothing where the text names no such pin
proc find_pin {text} {
  if {![regexp {^(.+)/([^/]+)$} $text -> owner pin]} {
    return ""
  }
  if {[dict exists $::names $owner]} {
    set inst [dict get $::names $owner]
  } else {
    set inst [$::block findInst $owner]
    if {$inst eq "NULL"} {
      return ""
    }
  }
  set term [$inst findITerm $pin]
  return [expr {$term eq "NULL" ? "" : $term}]
}

# Read the change list. One change a line, and # starts a comment:
#   gate NAME KIND NEAR    takes the free spare of KIND (inv, buf, nand2, nor2, aoi21, oai21,
#                          aoi22, oai22, ao22, xor2, xnor2, tiehi) nearest to instance NEAR,
#                          and calls it NAME in the lines below
#   register NAME NEAR     takes the free spare register nearest to NEAR and puts its clock on
#                          the leaf net of NEAR, or of the functional register nearest to NEAR
#   connect PIN TARGET     moves the input PIN (NAME/PIN or INSTANCE/PIN) off its net onto the
#                          net TARGET, or onto the net of the pin TARGET, where the open output
#                          of a spare NAME gets a new net, eco_NAME
#   reroute NET            routes NET again as well, for a neighbour that the router stops on
# The lines are applied in order, so a pin's old net can be taken before the pin is moved.
set counts {gate 4 register 3 connect 3 reroute 2}
set changes {}
set declared {}
set list [open $::env(ECO_CHANGES)]
set number 0
while {[gets $list line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists $counts $verb] || [llength $words] != [dict get $counts $verb]} {
    error "metal eco: $::env(ECO_CHANGES) line $number is no change: $line"
  }
  if {$verb in {gate register}} {
    set name [lindex $words 1]
    if {$name in $declared || [$block findInst $name] ne "NULL"} {
      error "metal eco: line $number names $name twice or after an instance"
    }
    lappend declared $name
  }
  lappend changes $words
}
close $list
if {![llength $changes]} {
  error "metal eco: $::env(ECO_CHANGES) holds no change"
}

# Take the nearest free spares
set names {}
set taken {}
set used {}
foreach change $changes {
  switch [lindex $change 0] {
    gate {
      lassign $change verb name kind near
    }
    register {
      lassign $change verb name near
      set kind sdfh
    }
    default {
      continue
    }
  }
  set near [find_inst $near]
  lassign [nearest_spare $kind $near] away spare
  dict set names $name $spare
  dict set taken [$spare getName] $name
  lappend used [list $name [$spare getName] [[$spare getMaster] getName] [place_of $spare] $away]
  puts [format "metal eco: %s is %s at %s um, %.2f um from %s" $name [$spare getName] [place_of $spare] \
    $away [plain [$near getName]]]
}

# Clock pins of the functional registers, for the spare registers' leaf nets
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [$block findITerm [get_full_name $pin]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock] && [spare_kind $inst] eq ""} {
    dict set clock_pins [$inst getName] $term
  }
}

# Move a pin onto a net. The spares and their tie nets are do-not-touch, and the database
# refuses to rewire under that flag, so it is lifted for the move and set again.
proc move_pin {term net} {
  set old [$term getNet]
  set held {}
  foreach object [list [$term getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
    dict set ::touched [$old getName] $old
  }
  $term connect $net
  dict set ::touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::moved $term
}

# Apply the changes in one incremental routing session
set touched {}
set moved {}
global_route -start_incremental
foreach change $changes {
  switch [lindex $change 0] {
    register {
      lassign $change verb name near
      set spare [dict get $names $name]
      set near [find_inst $near]
      if {[dict exists $clock_pins [$near getName]]} {
        set leaf [dict get $clock_pins [$near getName]]
      } else {
        set leaf ""
        dict for {other term} $clock_pins {
          set away [distance [$term getInst] $near]
          if {$leaf eq "" || $away < $closest} {
            set leaf $term
            set closest $away
          }
        }
        if {$leaf eq ""} {
          error "metal eco: no functional register to take a clock from"
        }
      }
      foreach term [$spare getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
          move_pin $term [$leaf getNet]
          puts "metal eco: [pin_name $term] on [plain [[$leaf getNet] getName]], the clock of [pin_name $leaf]"
        }
      }
    }
    connect {
      lassign $change verb pin target
      set term [find_pin $pin]
      if {$term eq ""} {
        error "metal eco: no pin $pin"
      }
      set inst [$term getInst]
      if {![$term isInputSignal]} {
        error "metal eco: $pin is no input"
      }
      if {[spare_kind $inst] ne "" && ![dict exists $taken [$inst getName]]} {
        error "metal eco: $pin belongs to a spare that the list has not taken"
      }
      set source [find_pin $target]
      if {$source ne ""} {
        set net [$source getNet]
        if {$net eq "NULL"} {
          set owner [$source getInst]
          if {![$source isOutputSignal] || ![dict exists $taken [$owner getName]]} {
            error "metal eco: $target is open and no output of a spare in the list"
          }
          set net [odb::dbNet_create $block eco_[dict get $taken [$owner getName]]]
          move_pin $source $net
        }
      } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
          error "metal eco: no net or pin $target"
        }
      }
      move_pin $term $net
      puts "metal eco: [pin_name $term] on [plain [$net getName]]"
    }
    reroute {
      set net [$block findNet [lindex $change 1]]
      if {$net eq "NULL"} {
        error "metal eco: no net [lindex $change 1] to route again"
      }
      dict set touched [$net getName] $net
    }
  }
}

# Take the wires off every touched net, so that only those are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $moved] pins moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Count the router's violations
set report [open $reports/metal_eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "metal eco: $reports/metal_eco_drc.rpt is not empty but shows no violation type"
}

# Check that every touched net with two pins or more has its wire again
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal eco: nets without wires after routing: [join $unrouted {, }]"
}

# Run a tool hook, then check that no cell was placed, moved, resized or removed
run_hook metal_eco
set after [cell_places $block]
set differences {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $after $name] ne $place} {
    lappend differences "$name was {$place}, is {[dict get $after $name]}"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend differences "$name added as {$place}"
  }
}
if {[llength $differences]} {
  puts [join [lrange $differences 0 19] "\n"]
  error "metal eco: [llength $differences] cells placed, moved, resized or removed"
}
puts "metal eco: all [dict size $after] cells keep their master, place and orientation"

# Extract the routed wires and time them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
read_constraints
report_stage 6_final
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/6_final_hold_$corner.txt
}

# Time the paths through each moved pin, or from it for a register's clock
set paths $reports/metal_eco_paths.txt
file delete $paths
set slacks {}
foreach term $moved {
  set name [pin_name $term]
  set pin [sta::find_pin $name]
  set way [expr {[get_property $pin is_register_clock] ? "-from" : "-through"}]
  set setup [find_timing_paths -path_delay max -corner slow $way $pin]
  set hold [find_timing_paths -path_delay min -corner fast $way $pin]
  set setup [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "none"}]
  set hold [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "none"}]
  dict set slacks $name [list $setup $hold]
  report_checks -path_delay max -corner slow $way $pin -fields {fanout cap slew} -digits 1 >> $paths
  report_checks -path_delay min -corner fast $way $pin -fields {fanout cap slew} -digits 1 >> $paths
}

# Summarize the change
set summary [open $reports/metal_eco.txt w]
puts $summary "changes of [file tail $::env(ECO_CHANGES)], in order"
foreach change $changes {
  puts $summary "  [join $change { }]"
}
puts $summary "\nspares used"
puts $summary [format "  %-12s %-26s %-22s %-18s %s" name instance master "place (um)" "from near (um)"]
foreach entry $used {
  lassign $entry name instance master place away
  puts $summary [format "  %-12s %-26s %-22s %-18s %.2f" $name $instance $master $place $away]
}
puts $summary "\nnets routed again ([dict size $touched])"
foreach name [lsort [lmap name [dict keys $touched] {plain $name}]] {
  puts $summary "  $name"
}
puts $summary "\nrouter DRC violations $violations"
puts $summary "cells placed, moved, resized or removed 0 of [dict size $after]"
puts $summary "\nslack of the paths through each moved pin (ps)"
puts $summary [format "  %-64s %12s %12s" pin "setup slow" "hold fast"]
dict for {name pair} $slacks {
  puts $summary [format "  %-64s %12s %12s" $name {*}[lmap slack $pair {
    expr {$slack eq "none" ? "no path" : [format %.1f $slack]}
  }]]
}
puts $summary [format "\nworst setup slack at slow %.1f ps, worst hold slack at fast %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $summary
puts [exec cat $reports/metal_eco.txt]

# Record the spares that the change took, for the targets check
set record [open $results/spares_used.txt w]
puts $record "name\tinstance\tmaster\tx_um\ty_um"
foreach entry $used {
  lassign $entry name instance master place away
  puts $record [join [list $name $instance $master {*}$place] \t]
}
close $record

# Give M8 and M9 the resistance of the extraction rules, which setRC leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_verilog $results/6_final.v
write_db $results/6_final.odb
write_def $results/final.def
