# Layout targets report

# Limits, which TARGET_LIMITS can change (name=value ...)
set limits [dict create utilization 0.75 slvt_share 0.32 clock_pin_slew_tt 60 port_register_offset 30 \
  spare_distance 22 spare_registers_per_unit 4]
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

# Read the spare cell record of the place stage
set record_file [require SPARE_RECORD]
set recorded [dict create]
set group_cells [dict create]
set unparsed 0
set record_found [file readable $record_file]
if {$record_found} {
  set handle [open $record_file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne "group\tinstance\tmaster\tx_um\ty_um"} {
    incr unparsed
    puts "  header not understood: [lindex $lines 0]"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields group name master x y
    if {[llength $fields] != 5 || ![string is integer -strict $group] || ![string is double -strict $x] ||
        ![string is double -strict $y] || [dict exists $recorded $name]} {
      incr unparsed
      if {$unparsed <= 5} {
        puts "  line not understood: $line"
      }
      continue
    }
    dict set recorded $name [list $group $master $x $y]
    dict lappend group_cells $group $name
  }
} else {
  puts "  no spare record at $record_file"
}
row "spare record" [format "%d cells in %d groups, %d lines unread" [dict size $recorded] \
  [dict size $group_cells] $unparsed] "all read" [expr {$record_found && $unparsed == 0 && [dict size $recorded] > 0}]

# Check that every recorded group is whole in the design
set expected [lsort [concat [require SPARE_TIES] [require SPARE_GROUP]]]
set complete {}
set missing 0
set broken 0
foreach group [lsort -integer [dict keys $group_cells]] {
  set masters {}
  set problems {}
  set gx0 Inf
  set gy0 Inf
  set gx1 -Inf
  set gy1 -Inf
  foreach name [dict get $group_cells $group] {
    set inst [$block findInst $name]
    set master [lindex [dict get $recorded $name] 1]
    if {$inst eq "NULL"} {
      incr missing
      lappend problems "$name missing"
      continue
    }
    set found [[$inst getMaster] getName]
    if {$found ne $master} {
      lappend problems "$name is $found, recorded $master"
    }
    lappend masters $found
    set box [$inst getBBox]
    set gx0 [expr {min($gx0, [$box xMin] / double($dbu))}]
    set gy0 [expr {min($gy0, [$box yMin] / double($dbu))}]
    set gx1 [expr {max($gx1, [$box xMax] / double($dbu))}]
    set gy1 [expr {max($gy1, [$box yMax] / double($dbu))}]
  }
  if {![llength $problems] && [lsort $masters] ne $expected} {
    lappend problems "masters differ from SPARE_TIES and SPARE_GROUP"
  }
  if {[llength $problems]} {
    incr broken
    if {$broken <= 5} {
      puts "  group $group: [join $problems {, }]"
    }
  } else {
    lappend complete [list $group [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]]
  }
}
set groups [dict size $group_cells]
row "spare groups complete" [format "%d of %d, %d cells missing" [llength $complete] $groups $missing] \
  "all" [expr {$groups > 0 && $broken == 0}]

# Read the spares that a metal-only change took, where SPARES_USED names its record
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  set used_unread 0
  if {[file readable $used_file]} {
    set handle [open $used_file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "name\tinstance\tmaster\tx_um\ty_um"} {
      incr used_unread
      puts "  header not understood: [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      lassign $fields change name master
      if {[llength $fields] != 5 || ![dict exists $recorded $name] || [dict exists $used $name] ||
          [lindex [dict get $recorded $name] 1] ne $master} {
        incr used_unread
        puts "  used spare not understood or not recorded: $line"
        continue
      }
      dict set used $name $change
    }
  } else {
    incr used_unread
    puts "  no record of used spares at $used_file"
  }
  row "spares used record" [format "%d spares, %d lines unread" [dict size $used] $used_unread] "all read" \
    [expr {$used_unread == 0 && [dict size $used] > 0}]
}

# Split the whole groups into those still free and those that a change drew on
set free_complete {}
foreach entry $complete {
  set whole 1
  foreach name [dict get $group_cells [lindex $entry 0]] {
    if {[dict exists $used $name]} {
      set whole 0
    }
  }
  if {$whole} {
    lappend free_complete $entry
  }
}
if {[dict size $used]} {
  row "spare groups free" [format "%d of %d whole and unused" [llength $free_complete] $groups] "reported"
}

# Count the spares in the design by master
set placed [dict create]
set listed [dict create]
foreach master [concat [require SPARE_TIES] [require SPARE_GROUP]] {
  dict set placed $master 0
  dict set listed $master 0
}
dict for {name entry} $recorded {
  dict incr listed [lindex $entry 1]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict incr placed [[$inst getMaster] getName]
  }
}
foreach master [dict keys [dict merge $listed $placed]] {
  set count [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
  set record_count [expr {[dict exists $listed $master] ? [dict get $listed $master] : 0}]
  row "spare cells by type" [format "%-22s %4d, %d recorded" $master $count $record_count] "reported"
}

# Sort the logic cells into units by name, the template RAM wrappers apart from the sequencer,
# each name taken without the core's instance (CORE_INSTANCE) where a wrapper holds the core
set core_prefix ""
if {[info exists ::env(CORE_INSTANCE)] && $::env(CORE_INSTANCE) ne ""} {
  set core_prefix "$::env(CORE_INSTANCE)."
}
set logic {}
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [dict exists $recorded $name] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clean [string map {\\ {}} $name]
  lappend logic [list $clean $x $y]
  set inner $clean
  if {$core_prefix ne "" && [string first $core_prefix $clean] == 0} {
    set inner [string range $clean [string length $core_prefix] end]
  }
  if {[regexp {^([^.]+\.g_template_ram\[[0-9]+\])\.} $inner -> unit] || [regexp {^([^.]+)\.} $inner -> unit]} {
    set ux0 [expr {[$box xMin] / double($dbu)}]
    set uy0 [expr {[$box yMin] / double($dbu)}]
    set ux1 [expr {[$box xMax] / double($dbu)}]
    set uy1 [expr {[$box yMax] / double($dbu)}]
    if {[dict exists $units $unit]} {
      lassign [dict get $units $unit] bx0 by0 bx1 by1
      dict set units $unit [list [expr {min($bx0, $ux0)}] [expr {min($by0, $uy0)}] [expr {max($bx1, $ux1)}] \
        [expr {max($by1, $uy1)}]]
    } else {
      dict set units $unit [list $ux0 $uy0 $ux1 $uy1]
    }
  }
}

# Count the spares by the floorplan's lane tiles, one column per lane in each half of the core,
# where north column N holds lane N and south column N lane N + per_row
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set lanes [llength [lsearch -all -regexp [dict keys $units] {^g_lane\[[0-9]+\]$}]]
set per_row [expr {($lanes + 1) / 2}]
if {$per_row == 0} {
  puts "targets: FAIL, no lane units found"
  exit 1
}
set tile_width [expr {[$core dx] / double($dbu) / $per_row}]
proc tile {x y} {
  global core_x0 core_middle tile_width per_row
  set column [expr {min($per_row - 1, max(0, int(floor(($x - $core_x0) / $tile_width))))}]
  return [expr {$y >= $core_middle ? "north $column" : "south $column"}]
}
set tile_groups [dict create]
set tile_cells [dict create]
set tile_registers [dict create]
foreach half {north south} {
  for {set column 0} {$column < $per_row} {incr column} {
    dict set tile_groups "$half $column" 0
    dict set tile_cells "$half $column" 0
    dict set tile_registers "$half $column" 0
  }
}
foreach entry $free_complete {
  lassign $entry group x y
  dict incr tile_groups [tile $x $y]
}
set registers {}
dict for {name entry} $recorded {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[dict exists $used $name]} {
    continue
  }
  dict incr tile_cells [tile $x $y]
  regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
  dict incr tile_kinds([tile $x $y]) [string tolower $kind]
  if {[[$inst getMaster] isSequential]} {
    dict incr tile_registers [tile $x $y]
    lappend registers [list $name $x $y]
  }
}
dict for {key groups} $tile_groups {
  lassign $key half column
  set lane [expr {$half eq "north" ? $column : $column + $per_row}]
  row "spares in tile $key (lane $lane)" [format "%d groups, %d cells, %d registers" $groups \
    [dict get $tile_cells $key] [dict get $tile_registers $key]] "reported"
}

# Give the free supply of each kind by tile where a change has drawn on the spares
if {[dict size $used]} {
  foreach key [lsort -dictionary [array names tile_kinds]] {
    set counts {}
    foreach kind [lsort [dict keys $tile_kinds($key)]] {
      lappend counts "$kind [dict get $tile_kinds($key) $kind]"
    }
    row "free spares in tile $key" [join $counts ", "] "reported"
  }
}

# Find the nearest whole group of every logic cell, the groups binned by 10 um
set limit [dict get $limits spare_distance]
set bin 10.0
set bins [dict create]
foreach entry $free_complete {
  lassign $entry group x y
  dict lappend bins [expr {int(floor(($x - $core_x0) / $bin))}],[expr {int(floor(($y - $core_y0) / $bin))}] $entry
}
set span [expr {int(ceil(max([$core dx], [$core dy]) / double($dbu) / $bin)) + 1}]
proc nearest_group {x y} {
  global bins bin core_x0 core_y0 span
  set i [expr {int(floor(($x - $core_x0) / $bin))}]
  set j [expr {int(floor(($y - $core_y0) / $bin))}]
  set best ""
  set best_distance Inf
  # A group in ring r lies more than r - 1 bins away, so stop once the best is that close
  for {set r 0} {$r <= $span && $best_distance > ($r - 1) * $bin} {incr r} {
    for {set di -$r} {$di <= $r} {incr di} {
      set step [expr {abs($di) == $r ? 1 : 2 * $r}]
      for {set dj -$r} {$dj <= $r} {incr dj $step} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach entry [dict get $bins $key] {
          set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $entry
          }
        }
      }
    }
  }
  return [list $best_distance {*}$best]
}
set worst 0.0
set worst_line ""
set over 0
if {[llength $free_complete]} {
  foreach cell $logic {
    lassign $cell name x y
    lassign [nearest_group $x $y] distance group gx gy
    if {$distance > $limit} {
      incr over
      if {$over <= 5} {
        puts [format "  %.1f um from %s (%.2f, %.2f) to group %d" $distance $name $x $y $group]
      }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_line [format "%s (%.2f, %.2f), group %d at (%.2f, %.2f)" $name $x $y $group $gx $gy]
    }
  }
} else {
  puts "  no whole spare group in the design"
}
row "spare distance (worst cell)" [format "%.1f um, %d of %d cells over" $worst $over [llength $logic]] \
  "<= $limit um" [expr {[llength $free_complete] > 0 && [llength $logic] > 0 && $over == 0}]
if {$worst_line ne ""} {
  puts "  worst at $worst_line"
}

# Where a change took spares, give the worst distance to a group that still has a free cell
# of each kind it took
set used_kinds {}
dict for {name change} $used {
  regexp {^([A-Z]+[0-9]*)} [lindex [dict get $recorded $name] 1] -> kind
  dict set used_kinds $kind 1
}
foreach kind [lsort [dict keys $used_kinds]] {
  set bins [dict create]
  set holders 0
  foreach entry $complete {
    foreach name [dict get $group_cells [lindex $entry 0]] {
      if {![dict exists $used $name] && [string match "${kind}*" [lindex [dict get $recorded $name] 1]]} {
        lassign $entry group x y
        dict lappend bins [expr {int(floor(($x - $core_x0) / $bin))}],[expr {int(floor(($y - $core_y0) / $bin))}] $entry
        incr holders
        break
      }
    }
  }
  set kind_worst 0.0
  set kind_line ""
  if {$holders} {
    foreach cell $logic {
      lassign $cell name x y
      lassign [nearest_group $x $y] distance group gx gy
      if {$distance > $kind_worst} {
        set kind_worst $distance
        set kind_line [format "%s (%.2f, %.2f), group %d" $name $x $y $group]
      }
    }
  }
  row "spare distance, free [string tolower $kind]" [format "%.1f um, %d groups hold one" $kind_worst $holders] "reported"
  if {$kind_line ne ""} {
    puts "  worst at $kind_line"
  }
}

# Count the spare registers near each unit's cell box
set needed [dict get $limits spare_registers_per_unit]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] bx0 by0 bx1 by1
  set near 0
  foreach entry $registers {
    lassign $entry name x y
    if {max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1) <= $limit} {
      incr near
    }
  }
  row "spare registers within $limit um" [format "%-30s %3d" $unit $near] ">= $needed" [expr {$near >= $needed}]
}

# Check each spare's place, status and pins against its group's tie net
set tie_nets [dict create]
foreach group [dict keys $group_cells] {
  dict set tie_nets $group NULL
  foreach name [dict get $group_cells $group] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE_TIELOW"} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          dict set tie_nets $group [$term getNet]
        }
      }
    }
  }
}
proc note {kind text} {
  global notes
  dict lappend notes $kind $text
}
proc spare_row {kind item figure limit checked} {
  global notes
  set found [dict get $notes $kind]
  foreach text [lrange $found 0 4] {
    puts "  $text"
  }
  row $item [format $figure [llength $found]] $limit [expr {$checked > 0 && [llength $found] == 0}]
}
set notes [dict create moved {} loose {} inputs {} outputs {} ties {} used {}]
set in_use [dict create]
set present 0
set input_pins 0
dict for {name entry} $recorded {
  lassign $entry group master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  incr present
  lassign [$inst getLocation] ix iy
  set ix [expr {$ix / double($dbu)}]
  set iy [expr {$iy / double($dbu)}]
  if {abs($ix - $x) > 0.0011 || abs($iy - $y) > 0.0011} {
    note moved [format "%s at (%.3f, %.3f), recorded (%.3f, %.3f)" $name $ix $iy $x $y]
  }
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM FIXED LOCKED}} {
    note loose "$name is $status"
  }
  set tie [dict get $tie_nets $group]
  set tielo [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
  set taken 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {([$term isInputSignal] && ($tie eq "NULL" || $net ne $tie)) ||
        ([$term isOutputSignal] && !$tielo && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      set taken 1
    }
  }
  if {$taken} {
    dict set in_use $name 1
  }
  if {[dict exists $used $name]} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isInputSignal]} {
      incr input_pins
      if {$tie eq "NULL" || $net ne $tie} {
        note inputs "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its group's tie net"
      }
    } elseif {[$term isOutputSignal] && !$tielo && $net ne "NULL" &&
              [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      note outputs "$name/$pin drives [$net getName] with [llength [$net getITerms]] pins"
    }
  }
}

# Check that each tie net holds its group's inputs and tie cell alone
dict for {group tie} $tie_nets {
  if {$tie eq "NULL"} {
    note ties "group $group has no tie net"
    continue
  }
  foreach port [$tie getBTerms] {
    note ties "[$tie getName] reaches port [$port getName]"
  }
  foreach term [$tie getITerms] {
    set inst [$term getInst]
    set name [$inst getName]
    set own [expr {[dict exists $recorded $name] && [lindex [dict get $recorded $name] 0] == $group}]
    set tielo [expr {[[$inst getMaster] getType] eq "CORE_TIELOW" && [$term isOutputSignal]}]
    if {!$own || !($tielo || [$term isInputSignal])} {
      note ties "[$tie getName] reaches $name/[[$term getMTerm] getName]"
    }
  }
}
set tie_count [dict size $tie_nets]

# Check that the spares in use are exactly those that the change took
dict for {name change} $used {
  if {![dict exists $in_use $name]} {
    note used "$name was taken as $change but is still free"
  }
}
dict for {name flag} $in_use {
  if {![dict exists $used $name]} {
    note used "$name is in use but no change took it"
  }
}
spare_row moved "spare places" "%d of $present moved" "within 1 nm" $present
spare_row loose "spare placement status" "%d of $present not fixed" "FIXED" $present
spare_row inputs "spare inputs" "%d of $input_pins pins off their tie net" "none" $input_pins
spare_row outputs "spare outputs" "%d of $present driving a net" "none" $present
spare_row ties "spare tie nets" "%d faults in $tie_count nets" "none" $tie_count
if {[dict size $used]} {
  spare_row used "spares used" "%d differ from the [dict size $used] taken" "the change's" [dict size $used]
  dict for {name change} $used {
    lassign [dict get $recorded $name] group master x y
    row "spare used by $change" [format "%s %s at (%.3f, %.3f)" $name $master $x $y] "reported"
  }
}

if {$failures} {
  puts "targets: FAIL, $failures of [llength $rows] items missed"
  exit 1
}
puts "targets: PASS, [llength $rows] items"
