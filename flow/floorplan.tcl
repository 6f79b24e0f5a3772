# Floorplan

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_views
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# Sum the cell area with scan flops in place of plain ones
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline fixed at RTL freeze, which must hold whole rows and sites
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) x0 y0 x1 y1
if {$die_x0 != 0 || $die_y0 != 0} {
  error "DIE_AREA must start at the origin: $::env(DIE_AREA)"
}
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "CORE_AREA is not a whole number of rows and sites: $::env(CORE_AREA)"
}
if {$x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} {
  error "CORE_AREA lies outside DIE_AREA"
}

set summary [open $reports/floorplan.txt w]
puts $summary [format "flops swapped to scan  %d" $flop_count]
puts $summary [format "cell area (scan)       %.1f um2" $cell_area]
puts $summary [format "macro area             %.1f um2" $macro_area]
puts $summary [format "core                   %.3f x %.3f um (%d rows)" $core_width $core_height $rows]
puts $summary [format "die                    %.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization            %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary
puts [exec cat $reports/floorplan.txt]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and lane index
set register_files {}
set template_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> lane]} {
      error "register file [$inst getName] has no lane index"
    }
    lappend register_files [list $lane [$inst getName]]
  } elseif {$master eq "fakeram_256x64"} {
    lappend template_rams [$inst getName]
  }
}
set register_files [lsort -integer -index 0 $register_files]
set template_rams [lsort -dictionary $template_rams]
set lane_count [llength $register_files]
set per_row [expr {($lane_count + 1) / 2}]
set tile_width [expr {$core_width / $per_row}]

set halo $::env(MACRO_HALO)
set file_master [[$block findInst [lindex $register_files 0 1]] getMaster]
set file_width [expr {[$file_master getWidth] / double($dbu)}]
set file_height [expr {[$file_master getHeight] / double($dbu)}]
set gaps {}
# Place the register files at the east end of each lane tile, pins facing west
foreach entry $register_files {
  lassign $entry lane name
  set column [expr {$lane % $per_row}]
  set x [expr {$x0 + ($column + 1) * $tile_width - $file_width - $halo}]
  # Put the pin column 42 nm east of an M5 track, a site step of 8 k + 7: a column on the track
  # left the router some 370 spacing faults at each such register file, this offset none.
  # Keep the north files inside the core with their pins on the 48 nm M4 tracks.
  set site [expr {int(floor($x / $site_width))}]
  set x [expr {($site - ($site - 7) % 8) * $site_width}]
  if {$lane < $per_row} {
    set y [expr {floor(($y1 - $file_height) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    lappend gaps [list [expr {$x0 + $column * $tile_width + $halo}] [expr {$x - $halo}]]
  } else {
    place_macro -macro_name $name -location [list $x $y0] -orientation MX
  }
}

# Place the template RAMs either side of the sequencer, pins facing it
set ram_master [[$block findInst [lindex $template_rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set channel $::env(SEQUENCER_CHANNEL)
set middle [expr {$x0 + $core_width * $::env(SEQUENCER_X)}]
set ram_y [expr {$y0 + round(($core_height - $ram_height) / 2 / $row_height) * $row_height}]
set west_x [expr {round(($middle - $channel / 2 - $ram_width) / $site_width) * $site_width}]
set east_x [expr {round(($middle + $channel / 2) / $site_width) * $site_width}]
place_macro -macro_name [lindex $template_rams 0] -location [list $west_x $ram_y] -orientation MY
place_macro -macro_name [lindex $template_rams 1] -location [list $east_x $ram_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Fence each lane's logic west of its register file's pins, and each template
# RAM's wrapper logic in front of its pins, sized by their cell area
proc fence {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set owners {}
foreach entry $register_files {
  lassign $entry lane name
  regexp {^((?:[^.\[]+\.)*[^.\[]+\[[0-9]+\]\.[^.]+\.)} [string map {\\ {}} $name] -> prefix
  dict set owners $prefix [list lane_$lane $name]
}
foreach name $template_rams {
  set clean [string map {\\ {}} $name]
  dict set owners [string range $clean 0 [string last . $clean]] [list ram_[lsearch -exact $template_rams $name] $name]
}
# Fence the rest of the sequencer between the template RAMs' fences where a density is given
if {$::env(SEQUENCER_FENCE_DENSITY) ne ""} {
  regexp {^((?:[^.\[]+\.)*)[^.\[]+\[} [string map {\\ {}} [lindex $template_rams 0]] -> sequencer
  dict set owners $sequencer [list sequencer {}]
}
set members {}
set areas {}
foreach prefix [dict keys $owners] {
  dict set members $prefix {}
  dict set areas $prefix 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {prefix owner} $owners {
    if {[string first $prefix $name] == 0} {
      set twin [scan_twin [$master getName]]
      set sized [expr {$twin eq "" ? $master : [$db findMaster $twin]}]
      dict lappend members $prefix $inst
      dict set areas $prefix [expr {[dict get $areas $prefix] + [$sized getWidth] * [$sized getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}

set density $::env(FENCE_DENSITY)
set ram_fences {}
dict for {prefix owner} $owners {
  lassign $owner fence_name macro_name
  if {$fence_name eq "sequencer"} {
    lassign [dict get $ram_fences ram_0] - bottom left top
    lassign [dict get $ram_fences ram_1] right
    set width [expr {$right - $left}]
    set height [expr {[dict get $areas $prefix] / $::env(SEQUENCER_FENCE_DENSITY) / $width}]
    set middle_y [expr {($bottom + $top) / 2}]
    set fence_box [list $left [expr {$middle_y - $height / 2}] $right [expr {$middle_y + $height / 2}]]
    fence $fence_name $fence_box [dict get $members $prefix]
    puts [format "fence %-8s %5d cells, %6.1f um2 of cells in %5.1f x %5.1f um" $fence_name \
      [llength [dict get $members $prefix]] [dict get $areas $prefix] $width $height]
    continue
  }
  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set area [expr {[dict get $areas $prefix] / $density}]
  if {[string match lane_* $fence_name]} {
    set lane [string range $fence_name 5 end]
    set tile_left [expr {$x0 + ($lane % $per_row) * $tile_width}]
    set height [expr {$top - $bottom + $halo}]
    set width [expr {min($area / $height, $left - $halo - $tile_left)}]
    set height [expr {max($height, $area / $width)}]
    set fence_right [expr {$left - $halo}]
    if {$lane < $per_row} {
      set fence_box [list [expr {$fence_right - $width}] [expr {$y1 - $height}] $fence_right $y1]
    } else {
      set fence_box [list [expr {$fence_right - $width}] $y0 $fence_right [expr {$y0 + $height}]]
    }
  } else {
    set width [expr {max(3.0, $area / ($top - $bottom))}]
    if {[$macro getOrient] eq "MY"} {
      set fence_box [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $width}] $top]
    } else {
      set fence_box [list [expr {$left - $halo - $width}] $bottom [expr {$left - $halo}] $top]
    }
    dict set ram_fences $fence_name $fence_box
  }
  fence $fence_name $fence_box [dict get $members $prefix]
  puts [format "fence %-8s %5d cells, %6.1f um2 of cells in %5.1f x %5.1f um" $fence_name \
    [llength [dict get $members $prefix]] [dict get $areas $prefix] \
    [expr {[lindex $fence_box 2] - [lindex $fence_box 0]}] [expr {[lindex $fence_box 3] - [lindex $fence_box 1]}]]
}

# Cut rows at the macros and place taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Read the signal pins of a DEF: name, layer, shape and place, with the die's size
proc read_pins {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} {
    error "floorplan: $file has no outline at the origin"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: $file has no pins"
  }
  set pins {}
  foreach record [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $record -> name] || [string match "*SPECIAL*" $record]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer x1 y1 x2 y2] ||
        ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $record -> x y]} {
      error "floorplan: pin $name of $file is not one shape placed north"
    }
    lappend pins [list $name $layer $x1 $y1 $x2 $y2 $x $y]
  }
  return [list $width $height $pins]
}

# Give a port one pin shape, and check at the end that every port has one
proc make_pin {name layer x1 y1 x2 y2 x y} {
  set tech [[ord::get_db] getTech]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the design has no port $name"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus PLACED
}
proc check_pins {placed source} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![[$bterm getNet] isSpecial] && [$bterm getName] ni $placed} {
      error "floorplan: $source lacks port [$bterm getName]"
    }
  }
}

if {$::env(PIN_FILE) ne ""} {
  # Pin the stream ports to the middle third of the west and east edges
  set west_pins [concat clk rst_n s_axis_tvalid s_axis_tuser s_axis_tdata* retune_*]
  set east_pins m_axis_*
  set low [expr {$die_height / 3}]
  set high [expr {2 * $die_height / 3}]
  set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$low-$high

  # Spread the scan pins over the gaps between the north register files
  set chains $::env(SCAN_CHAINS)
  set per_gap [expr {int(ceil(double($chains) / [llength $gaps]))}]
  for {set g 0} {$g < [llength $gaps]} {incr g} {
    set names {}
    for {set c [expr {$g * $per_gap}]} {$c < min($chains, ($g + 1) * $per_gap)} {incr c} {
      lappend names scan_in\[$c\] scan_out\[$c\]
    }
    if {$g == [llength $gaps] / 2} {
      lappend names scan_en
    }
    lassign [lindex $gaps $g] left right
    set_io_pin_constraint -pin_names [get_ports $names] -region top:$left-$right
  }
  place_pins -hor_layers $::env(IO_LAYER_H) -ver_layers $::env(IO_LAYER_V)

  # Move the signal pins to where the pin file puts them, which keeps an earlier release's abstract
  lassign [read_pins $::env(PIN_FILE)] - - pins
  set moved {}
  foreach pin $pins {
    make_pin {*}$pin
    lappend moved [lindex $pin 0]
  }
  check_pins $moved $::env(PIN_FILE)
  puts "floorplan: [llength $moved] pins placed from $::env(PIN_FILE)"
} else {
  # Keep the sides and order of PIN_ORDER's pins: the stream and retune pins spread over the
  # middle third of the west and east edges on M4 tracks, the scan pins over the gaps between
  # the north register files on M5 tracks
  lassign [read_pins $::env(PIN_ORDER)] order_width order_height pins
  set die_x [expr {round($die_width * $dbu)}]
  set die_y [expr {round($die_height * $dbu)}]
  set west {}
  set east {}
  set north {}
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2 x y
    if {$x + $x1 <= 0} {
      lappend west [list $y $pin]
    } elseif {$x + $x2 >= $order_width} {
      lappend east [list $y $pin]
    } elseif {$y + $y2 >= $order_height} {
      lappend north [list $x $pin]
    } else {
      error "floorplan: pin $name of $::env(PIN_ORDER) is on no west, east or north edge"
    }
  }
  set tech [[ord::get_db] getTech]
  set m4 [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set m5 [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set placed {}
  foreach side {west east} {
    set list [lsort -integer -index 0 [set $side]]
    set count [llength $list]
    set low [expr {$die_y / 3.0}]
    set step [expr {$die_y / 3.0 / $count}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i 1] name layer x1 y1 x2 y2 x y
      set want [expr {$low + ($i + 0.5) * $step}]
      set track [expr {round(($want - [lindex $m4 0]) / 48.0)}]
      set y [expr {[lindex $m4 0] + 48 * $track}]
      if {$side eq "east"} {
        set x [expr {$x - $order_width + $die_x}]
      }
      make_pin $name $layer $x1 $y1 $x2 $y2 $x $y
      lappend placed $name
    }
  }
  set list [lsort -integer -index 0 $north]
  set count [llength $list]
  set total 0.0
  foreach gap $gaps {
    set total [expr {$total + [lindex $gap 1] - [lindex $gap 0]}]
  }
  set step [expr {$total / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {($i + 0.5) * $step}]
    foreach gap $gaps {
      lassign $gap left right
      if {$along <= $right - $left} {
        break
      }
      set along [expr {$along - ($right - $left)}]
    }
    lassign [lindex $list $i 1] name layer x1 y1 x2 y2 x y
    set track [expr {round((($left + $along) * $dbu - [lindex $m5 0]) / 48.0)}]
    set x [expr {[lindex $m5 0] + 48 * $track}]
    set y [expr {$y - $order_height + $die_y}]
    make_pin $name $layer $x1 $y1 $x2 $y2 $x $y
    lappend placed $name
  }
  check_pins $placed $::env(PIN_ORDER)
  puts "floorplan: [llength $west] west, [llength $east] east and [llength $north] north pins placed in the order of $::env(PIN_ORDER)"
}

run_hook floorplan
report_design_area
save_stage 2_1_floorplan
