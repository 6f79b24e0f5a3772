# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set pitch $::env(SPARE_PITCH)
set clearance $::env(SPARE_CLEARANCE)
set halo $::env(MACRO_HALO)

# Sum the width of one group, laid out in two rows
set masters {}
set sites 0
foreach name [concat $::env(SPARE_TIES) $::env(SPARE_GROUP)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend masters $master
  incr sites [expr {round([$master getWidth] / ($site_width * $dbu))}]
}
set group_width [expr {ceil($sites / 2.0 + 4) * $site_width}]
set group_height [expr {2 * $row_height}]

# Keep the groups off the macros, their halos and pin faces, and the block's edge
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$halo + $clearance}]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}

proc free_spot {x y} {
  upvar group_width width group_height height keepouts keepouts clearance clearance x0 x0 y0 y0 x1 x1 y1 y1
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $height / 2}]
  set right [expr {$x + $width / 2}]
  set top [expr {$y + $height / 2}]
  if {$left < $x0 + $clearance || $right > $x1 - $clearance || $bottom < $y0 + $clearance || $top > $y1 - $clearance} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} {
      return 0
    }
  }
  return 1
}

# Lay a grid of groups over the core, moving each centre that falls in a keep-out to the
# nearest free spot within half a pitch
set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
set step_x [expr {($x1 - $x0) / $columns}]
set step_y [expr {($y1 - $y0) / $rows}]
set centres {}
set dropped 0
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x0 + ($i + 0.5) * $step_x}]
    set y [expr {$y0 + ($j + 0.5) * $step_y}]
    set best ""
    set reach [expr {min($step_x, $step_y) / 2}]
    for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
      for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + 0.5}]} {
        set distance [expr {abs($dx) + abs($dy)}]
        if {($best eq "" || $distance < [lindex $best 0]) && [free_spot [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    if {$best eq ""} {
      incr dropped
    } else {
      lappend centres [lrange $best 1 2]
    }
  }
}

# Create each group in two rows at its centre, inputs on a tie cell of its own
set kinds [dict create]
set group 0
set spares {}
foreach centre $centres {
  lassign $centre x y
  set prefix [format "spare_g%03d" $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set left [expr {$x - $group_width / 2}]
  set row [expr {round(($y - $row_height - $y0) / $row_height)}]
  set cursor(0) $left
  set cursor(1) $left
  set count [dict create]
  set line 0
  foreach master $masters {
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
    set kind [string tolower $kind]
    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$index + 1}]
    set name [expr {[string match tie* $kind] ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low
      } elseif {[$term isOutputSignal] && $kind eq "tielo"} {
        $term connect $low
      }
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set site [expr {round($cursor($line) / $site_width)}]
    $inst setLocation [expr {round($site * $site_width * $dbu)}] \
      [expr {round(($y0 + ($row + $line) * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor($line) [expr {$cursor($line) + $width}]
    set line [expr {$cursor(0) <= $cursor(1) ? 0 : 1}]
    lappend spares [list $group $inst]
    dict incr kinds [$master getName]
  }
  $low setDoNotTouch 1

  # Where SPARE_JOIN_FENCES is set, a group that stands in a fence joins it, since the placer
  # keeps other cells out of a fence and would push the group away from the logic it serves
  if {$::env(SPARE_JOIN_FENCES)} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          foreach fence [$region getGroups] {
            foreach entry [lrange $spares end-[expr {[llength $masters] - 1}] end] {
              $fence addInst [lindex $entry 1]
            }
          }
        }
      }
    }
  }
  incr group
}
global_connect

# Legalize the groups with the rest, then hold them where they landed
detailed_placement
set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $record "group\tinstance\tmaster\tx_um\ty_um"
foreach entry $spares {
  lassign $entry group inst
  set master [$inst getMaster]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set location [$inst getLocation]
  puts $record [format "%d\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [$master getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
close $record
puts [format "spare cells: %d groups of %d cells at a pitch of %.1f x %.1f um, %d grid points in keep-outs" \
  [llength $centres] [llength $masters] $step_x $step_y $dropped]
dict for {name number} $kinds {
  puts [format "  %-24s %d" $name $number]
}
