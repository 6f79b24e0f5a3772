# Floorplan and scan check

# Targets of the physical plan
# The outline of each block (um): die and core boxes, lower left and upper right, fixed at RTL
# freeze for the base block and before the first judged layout for the eight-lane derivative
set frozen_outlines {
  goppingen_amc {{0 0 216.972 136.620} {1.08 1.08 215.892 135.540}}
  goppingen_amc8 {{0 0 186.408 117.450} {1.080 1.080 185.328 116.370}}
}
set target_utilization 0.63
set utilization_ceiling 0.75
set target_chains 32
set target_chain_length 500
set lowest_signal_layer 2
set highest_signal_layer 7
set template_ram_count 2
set west_ports {clk rst_n s_axis_tvalid s_axis_tuser s_axis_tdata* retune_valid retune_data* retune_ready}
set east_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser*}
set north_ports {scan_en scan_in* scan_out*}
set west_count 86
set east_count 50
set north_count 65

set failures 0
set passes 0

proc verdict {ok name text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS  $name  $text"
  } else {
    incr failures
    puts "FAIL  $name  $text"
  }
}

proc clean {name} {
  string map {\\ {}} $name
}

# Give an instance's name within the core, without the wrapper's instance
proc core_name {name} {
  global core_prefix
  set name [clean $name]
  if {$core_prefix ne "" && [string first $core_prefix $name] == 0} {
    return [string range $name [string length $core_prefix] end]
  }
  return $name
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read settings files in turn, a later one overriding an earlier one as in the Makefile
set settings [dict create]
proc read_settings {path} {
  global settings
  if {[catch {open $path} settings_file]} {
    puts "FAIL  input  no settings file at $path"
    exit 1
  }
  foreach line [split [read $settings_file] \n] {
    if {[regexp {^\s*([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $settings_file
}

proc setting {key} {
  global settings
  if {[dict exists $settings $key]} {
    return [dict get $settings $key]
  }
  return ""
}

# Read the layout
if {![info exists ::env(CHECK_DEF)]} {
  puts "FAIL  input  CHECK_DEF names no DEF"
  exit 1
}
set def_path $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "reading $def_path"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Read the common flow settings, then the block's own, which the design's name finds by default
set design [$block getName]
set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set block_path [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/$design.mk"}]
read_settings $config_path
read_settings $block_path
set core_prefix [expr {[setting CORE_INSTANCE] eq "" ? "" : "[setting CORE_INSTANCE]."}]

# Take the plan's outline for this design
if {[dict exists $frozen_outlines $design]} {
  lassign [dict get $frozen_outlines $design] frozen_die frozen_core
} else {
  set frozen_die {}
  set frozen_core {}
}

# Check the flow settings against the plan
puts "checking the flow settings in $config_path and $block_path"
# Two boxes are the same where every corner agrees to the nanometre
proc same_box {box frozen} {
  if {[llength $box] != 4 || [llength $frozen] != 4} {
    return 0
  }
  foreach value $box want $frozen {
    if {![string is double -strict $value] || abs($value - $want) > 0.0005} {
      return 0
    }
  }
  return 1
}
foreach {key frozen} [list DIE_AREA $frozen_die CORE_AREA $frozen_core] {
  set value [setting $key]
  verdict [same_box $value $frozen] settings/[string tolower $key] \
    "$key = $value (frozen [expr {[llength $frozen] ? $frozen : "outline unknown for $design"}])"
}
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
verdict [expr {$low eq "M$lowest_signal_layer" && $high eq "M$highest_signal_layer"}] settings/layers \
  "signal routing $low to $high (plan M$lowest_signal_layer to M$highest_signal_layer)"
set value [setting SCAN_CHAINS]
verdict [expr {$value eq $target_chains}] settings/scan_chains "SCAN_CHAINS = $value (plan $target_chains)"
set value [setting SCAN_CHAIN_MAX]
verdict [expr {$value ne "" && $value <= $target_chain_length}] settings/scan_chain_length \
  "SCAN_CHAIN_MAX = $value (plan at most $target_chain_length)"
set halo [setting MACRO_HALO]
verdict [expr {$halo ne "" && $halo > 0}] settings/halo "MACRO_HALO = $halo um"
if {$halo eq ""} {
  set halo 0
}

# Check the outline
puts "checking the outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }]
  verdict [same_box $corners $frozen] outline/$name \
    [format "%s, %.3f x %.3f um (frozen %s)" $corners [um [$box dx]] [um [$box dy]] \
       [expr {[llength $frozen] ? $frozen : "outline unknown for $design"}]]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced {}
set lane_indices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    lappend unplaced [clean [$inst getName]]
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^g_lane\[([0-9]+)\]\.} [core_name [$inst getName]] -> lane]} {
      dict set lane_indices $lane 1
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] placement/placed \
  "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# Count the lanes by their logic, one register file each
set register_file_count [dict size $lane_indices]
set per_row [expr {($register_file_count + 1) / 2}]
puts "design $design: $register_file_count lanes"

# Report the utilization
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" $cell_area $macro_area $tap_area $core_area]
verdict [expr {$utilization <= $utilization_ceiling}] utilization \
  [format "%.1f%% cells and macros over the core (plan %.0f%% at the first scan netlist, at most %.0f%% placed)" \
     [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_ceiling}]]

# Sort the macros
set register_files {}
set template_rams {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    lappend register_files $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend template_rams $inst
  }
}
verdict [expr {$register_file_count > 0 && [llength $register_files] == $register_file_count \
                 && [llength $template_rams] == $template_ram_count \
                 && [llength $macros] == $register_file_count + $template_ram_count}] macros/count \
  "[llength $register_files] register files, [llength $template_rams] template RAMs, [llength $macros] macros"

# Find the side that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

# Name the unit that owns a macro's wrapper
proc owner_of {inst} {
  set parts [split [clean [$inst getName]] ./]
  join [lrange $parts 0 end-2] .
}

# Find the centre of each macro owner's cells
set owners {}
foreach inst $macros {
  dict set owners [owner_of $inst] {0.0 0.0 0}
}
set cell_boxes {}
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  lappend cell_boxes [list $x0 $y0 $x1 $y1]
  set parts [split [clean [$inst getName]] ./]
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    set unit [join [lrange $parts 0 $depth-1] .]
    if {[dict exists $owners $unit]} {
      lassign [dict get $owners $unit] sum_x sum_y count
      dict set owners $unit [list [expr {$sum_x + ($x0 + $x1) / 2.0}] [expr {$sum_y + ($y0 + $y1) / 2.0}] [incr count]]
    }
  }
}
proc unit_centre {unit} {
  global owners
  lassign [dict get $owners $unit] sum_x sum_y count
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Check each macro's place, grid and overlaps
puts "checking the macros"
set grid [expr {int(round(0.001 * $dbu))}]
set macro_faults {}
foreach inst $macros {
  set name [clean [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [clean [$other getName]]"
    }
  }
}
verdict [expr {[llength $macro_faults] == 0}] macros/legal \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 5] "; "] : "inside the die, on the grid, fixed, apart"}]

# Check the halos
set margin [expr {int(round($halo * $dbu))}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set inside 0
  foreach near $cell_boxes {
    lassign $near left bottom right top
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      incr inside
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < $x1 && $x0 < [$near xMax] && [$near yMin] < $y1 && $y0 < [$near yMax]} {
      incr inside
    }
  }
  if {$inside} {
    lappend crowded "[clean [$inst getName]] ($inside)"
  }
}
verdict [expr {[llength $crowded] == 0}] macros/halo \
  [expr {[llength $crowded] ? "instances within $halo um of [join [lrange $crowded 0 5] {, }]" : "no instance within $halo um of a macro"}]

# Check that each fence holds its members, the lane flops too where the scan swap keeps them
set fenced 0
set outside {}
set flops_out 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    incr fenced
    set box [$inst getBBox]
    set held 0
    foreach fence $boxes {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set held 1
        break
      }
    }
    if {!$held} {
      lappend outside "[clean [$inst getName]] ([$group getName])"
    }
  }
}
set lane_flops 0
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {[regexp {(^|\.)g_lane\[[0-9]+\]\.} $name] && [string match SDF* [[$inst getMaster] getName]]} {
    incr lane_flops
    if {[$inst getGroup] eq "NULL"} {
      incr flops_out
    }
  }
}
verdict [expr {$fenced > 0 && [llength $outside] == 0}] fences/members \
  [expr {[llength $outside] ? "[llength $outside] of $fenced fenced cells outside their fence: [join [lrange $outside 0 3] {, }]" : "all $fenced fenced cells inside their fence"}]
if {[setting FENCE_SCAN_FLOPS] eq "1"} {
  verdict [expr {$lane_flops > 0 && $flops_out == 0}] fences/lane_flops "$flops_out of $lane_flops lane flops in no fence"
} else {
  puts "note  fences/lane_flops  $flops_out of $lane_flops lane flops in no fence, which FENCE_SCAN_FLOPS = [setting FENCE_SCAN_FLOPS] allows"
}

# Check the lane rows and the register files' orientation
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set rows {north {} south {}}
set lane_faults {}
foreach inst $register_files {
  set name [core_name [$inst getName]]
  if {![regexp {\[([0-9]+)\]} $name -> lane]} {
    lappend lane_faults "$name has no lane index"
    continue
  }
  set box [$inst getBBox]
  set row [expr {$lane < $per_row ? "north" : "south"}]
  dict lappend rows $row [list $lane [$box xMin]]
  set wanted [expr {$row eq "north" ? "R0" : "MX"}]
  if {$row eq "north" && [$box yMin] < $core_middle || $row eq "south" && [$box yMax] > $core_middle} {
    lappend lane_faults "lane $lane is not in the $row row"
  }
  if {[$inst getOrient] ne $wanted} {
    lappend lane_faults "lane $lane is [$inst getOrient], not $wanted"
  }
  set side [pin_side $inst]
  if {$side ne "west"} {
    lappend lane_faults "lane $lane has its pins facing $side"
  }
  set centre [unit_centre [owner_of $inst]]
  if {![llength $centre]} {
    lappend lane_faults "lane $lane: no cells of [owner_of $inst] found"
  } elseif {[lindex $centre 0] >= [$box xMin]} {
    lappend lane_faults [format "lane %d: its logic centre lies %.1f um east of its pins" $lane [um [expr {[lindex $centre 0] - [$box xMin]}]]]
  }
}
foreach row {north south} {
  set order [lsort -integer -index 1 [dict get $rows $row]]
  set lanes [lmap entry $order {lindex $entry 0}]
  if {$lanes ne [lsort -integer $lanes]} {
    lappend lane_faults "$row row runs $lanes from west to east"
  }
}
set rows_text "lanes 0-[expr {$per_row - 1}] north, $per_row-[expr {$register_file_count - 1}] south (mirrored)"
verdict [expr {[llength $lane_faults] == 0}] macros/register_files \
  [expr {[llength $lane_faults] ? [join [lrange $lane_faults 0 5] "; "] : "$rows_text, west to east, pins facing west into their lanes"}]

# Check that the template RAMs face the sequencer
set ram_faults {}
foreach inst $template_rams {
  set name [clean [$inst getName]]
  set box [$inst getBBox]
  set side [pin_side $inst]
  set centre [unit_centre [owner_of $inst]]
  if {![llength $centre]} {
    lappend ram_faults "$name: no cells of [owner_of $inst] found"
    continue
  }
  lassign $centre x y
  set facing [expr {$side eq "west" && $x < [$box xMin] || $side eq "east" && $x > [$box xMax] \
                      || $side eq "south" && $y < [$box yMin] || $side eq "north" && $y > [$box yMax]}]
  if {!$facing} {
    lappend ram_faults "$name has its pins facing $side, away from [owner_of $inst]"
  }
}
verdict [expr {[llength $ram_faults] == 0}] macros/template_rams \
  [expr {[llength $ram_faults] ? [join $ram_faults "; "] : "pins facing the sequencer's logic"}]

# Check the pin sides
puts "checking the pins"
set third [expr {[$die dy] / 3.0}]
set counts {west 0 east 0 north 0}
set pin_faults {}
set north_files {}
foreach inst $register_files {
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    lappend north_files [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
foreach bterm [$block getBTerms] {
  set name [clean [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted [expr {[matches_any $west_ports $name] ? "west" : [matches_any $east_ports $name] ? "east" : [matches_any $north_ports $name] ? "north" : "none"}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_faults "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M([0-9]+)$} $layer -> level] || $level < $lowest_signal_layer || $level > $highest_signal_layer} {
        lappend pin_faults "$name is on $layer"
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $wanted} {
        lappend pin_faults "$name is on the $side edge, not $wanted"
        continue
      }
      dict incr counts $side
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      if {$side in {west east} && ($middle < $third || $middle > 2 * $third)} {
        lappend pin_faults "$name is outside the middle third of the $side edge"
      }
      if {$side eq "north"} {
        foreach span $north_files {
          if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
            lappend pin_faults "$name lies over a register file"
          }
        }
      }
    }
  }
}
verdict [expr {[llength $pin_faults] == 0}] pins/sides \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 5] {; }]" : "west, east and north sets in place"}]
set found "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north"
verdict [expr {[dict get $counts west] == $west_count && [dict get $counts east] == $east_count && [dict get $counts north] == $north_count}] \
  pins/counts "$found (plan $west_count, $east_count, $north_count)"

# Check the signal routing layers
puts "checking the routing layers"
set def_file [open $def_path]
set in_nets 0
set routed 0
set high_wires {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M[0-9]+)} $line] {
      incr routed
      regexp {M([0-9]+)} $layer -> level
      if {$level > $highest_signal_layer} {
        lappend high_wires $layer
      }
    }
  }
}
close $def_file
if {$routed} {
  verdict [expr {[llength $high_wires] == 0}] routing/layers \
    "$routed signal wire segments, [llength $high_wires] above M$highest_signal_layer"
} else {
  puts "note  routing/layers  no signal wires yet; the settings and pins were checked instead"
}

# Check the supply connections
puts "checking the supplies"
set loose {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[clean [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] supply/pins \
  [expr {[llength $loose] ? "[llength $loose] supply pins on no supply net: [lrange $loose 0 4]" : "every supply pin on a supply net"}]
foreach net $supply_nets {
  set name [$net getName]
  set ok [expr {![catch {check_power_grid -net $name} message]}]
  verdict $ok supply/grid/$name [expr {$ok ? "one piece, reaching every instance" : "shapes or instances left unconnected ($message)"}]
}
verdict [expr {[llength $supply_nets] >= 2}] supply/nets "[llength $supply_nets] supply nets"

# Follow a net through buffers and inverters to the pins it drives
proc loads_of {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Check the scan chains
puts "checking the scan chains"
set scan_flops {}
set spare_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_g* [clean [$inst getName]]]} {
    lappend spare_flops $inst
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend plain_flops [clean [$inst getName]]
  }
}
verdict [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] scan/flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4], [llength $spare_flops] spare registers"

# Find the first reset stage
set reset_first {}
set rst [$block findBTerm rst_n]
if {$rst ne "NULL"} {
  foreach load [loads_of [$rst getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D"} {
      lappend reset_first [$load getInst]
    }
  }
}
verdict [expr {[llength $reset_first] == 1}] scan/reset_stage \
  "rst_n reaches the D pin of [llength $reset_first] flops [lmap inst $reset_first {clean [$inst getName]}]"

# Check that scan_en reaches every scan enable
set enabled {}
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL"} {
  foreach load [loads_of [$scan_en getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
      dict set enabled [[$load getInst] getId] 1
    }
  }
}
set missing 0
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getId]]} {
    incr missing
  }
}
verdict [expr {$missing == 0}] scan/enable "$missing scan flops whose SE scan_en does not reach"

# Trace each chain from scan_in to scan_out
set on_chain {}
set chain_faults {}
set lengths {}
set limit [expr {min($target_chain_length, [setting SCAN_CHAIN_MAX] ne "" ? [setting SCAN_CHAIN_MAX] : $target_chain_length)}]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$head getNet]
  set length 0
  set last {}
  while 1 {
    set next {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load] && [string match scan_out* [clean [$load getName]]] \
            || [string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain branches or stops after $length flops ([llength $next] scan loads)"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm* $load]} {
      if {[clean [$load getName]] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [clean [$load getName]]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getId]]} {
      lappend chain_faults "chain $chain loops back to [clean [$inst getName]]"
      break
    }
    dict set on_chain [$inst getId] $chain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $limit} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {$length == 0} {
    lappend chain_faults "chain $chain holds no flop"
  }
  if {$last ne "" && $last in $reset_first} {
    lappend chain_faults "chain $chain ends on the first reset stage"
  }
}
set stray [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$stray} {
  lappend chain_faults "$stray scan flops are on no chain"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict [expr {[llength $chain_faults] == 0}] scan/chains \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 5] {; }]" : "$target_chains chains, longest $longest flops (at most $limit)"}]

# Hold the spare registers out of the chains and off scan_en, as the plan keeps them
set spare_faults {}
foreach inst $spare_flops {
  if {[dict exists $on_chain [$inst getId]] || [dict exists $enabled [$inst getId]]} {
    lappend spare_faults [clean [$inst getName]]
  }
}
verdict [expr {[llength $spare_faults] == 0}] scan/spares \
  "[llength $spare_flops] spare registers, [llength $spare_faults] on a chain or on scan_en [lrange $spare_faults 0 4]"

# Sum up
puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
