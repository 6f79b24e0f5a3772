# Abstract read-back

set top $::env(DESIGN_TOP)
set failures 0

proc fail {text} {
  global failures
  puts "abstract: FAIL, $text"
  incr failures
}

proc passed {since text} {
  global failures
  if {$failures == $since} {
    puts "abstract: PASS, $text"
  }
}

# Read the abstract behind the technology alone
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "abstract: FAIL, no macro $top in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# Read the die and the signal pins of the final DEF
set def $::env(HANDOFF_DEF)
puts "abstract: comparing with $def"
set in [open $def]
set units ""
set die {}
set def_pins {}
set def_shapes {}
set def_places {}
set in_pins 0
set name ""
while {[gets $in line] >= 0} {
  if {!$in_pins} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if {[regexp {^DIEAREA \( ([0-9-]+) ([0-9-]+) \) \( ([0-9-]+) ([0-9-]+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    dict set def_pins $name [expr {[regexp {USE (POWER|GROUND)} $line] ? "supply" : "signal"}]
  }
  if {[regexp {LAYER (\S+) \( ([0-9-]+) ([0-9-]+) \) \( ([0-9-]+) ([0-9-]+) \)} $line -> layer x0 y0 x1 y1]} {
    dict lappend def_shapes $name [list $layer $x0 $y0 $x1 $y1]
  }
  if {[regexp {PLACED \( ([0-9-]+) ([0-9-]+) \) (\S+)} $line -> x y orient]} {
    dict set def_places $name [list $x $y $orient]
  }
}
close $in
if {$units eq "" || [llength $die] != 4 || ![dict size $def_pins]} {
  puts "abstract: FAIL, no units, die area or pins read from $def"
  exit 1
}

# Check the size against the frozen outline and the DEF's die
set since $failures
lassign $::env(DIE_AREA) - - die_width die_height
set def_width [expr {double([lindex $die 2] - [lindex $die 0]) / $units}]
set def_height [expr {double([lindex $die 3] - [lindex $die 1]) / $units}]
foreach {what w h} [list "the outline" $die_width $die_height "the DEF's die" $def_width $def_height] {
  if {abs($width - $w) > 0.0005 || abs($height - $h) > 0.0005} {
    fail [format "size %.3f x %.3f um, not %s of %.3f x %.3f um" $width $height $what $w $h]
  }
}
passed $since [format "size %.3f x %.3f um, equal to the outline and to the DEF's die" $width $height]

# Sort the pins by use and collect their layers
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    fail "pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getName] [list [$term getSigType] $layers]
  } else {
    lappend signals [$term getName]
  }
}

# Hold each signal pin to its DEF shape, on the west and east edges in M4, the north edge in M5
# Every pin of this floorplan is placed unrotated, so a rotated one stops the check.
set since $failures
set sides {west 0 east 0 north 0}
foreach name $signals {
  set term [$master findMTerm $name]
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![dict exists $def_places $name] || [dict get $def_pins $name] ne "signal"} {
    fail "signal pin $name is not a placed signal pin of the DEF"
    continue
  }
  lassign [dict get $def_places $name] x y orient
  if {$orient ne "N" || [llength [dict get $def_shapes $name]] != 1 || [llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, the DEF's orientation $orient, not one unrotated shape"
    continue
  }
  lassign [lindex [dict get $def_shapes $name] 0] layer x0 y0 x1 y1
  set expected [list $layer [expr {double($x + $x0) / $units}] [expr {double($y + $y0) / $units}] \
    [expr {double($x + $x1) / $units}] [expr {double($y + $y1) / $units}]]
  lassign [lindex $boxes 0] got_layer xl yl xh yh
  set apart 0
  foreach a [lrange $expected 1 end] b [list $xl $yl $xh $yh] {
    set apart [expr {max($apart, abs($a - $b))}]
  }
  if {$got_layer ne $layer || $apart > 0.0005} {
    fail [format "pin %s is %s %.3f %.3f %.3f %.3f, the DEF has %s %.3f %.3f %.3f %.3f" $name {*}[lindex $boxes 0] {*}$expected]
    continue
  }
  if {$xl < 0.0005} {
    set side west
  } elseif {abs($xh - $width) < 0.0005} {
    set side east
  } elseif {abs($yh - $height) < 0.0005} {
    set side north
  } else {
    fail "pin $name touches no west, east or north edge"
    continue
  }
  set layer_wanted [expr {$side eq "north" ? "M5" : "M4"}]
  if {$got_layer ne $layer_wanted} {
    fail "pin $name on the $side edge is on $got_layer, not $layer_wanted"
  }
  dict incr sides $side
}
dict for {name use} $def_pins {
  if {$use eq "signal" && $name ni $signals} {
    fail "DEF signal pin $name is missing from the abstract"
  }
}
passed $since [format "%d signal pins as the DEF places them, %d west and %d east on M4, %d north on M5" \
  [llength $signals] [dict get $sides west] [dict get $sides east] [dict get $sides north]]

# Check the supply pins on the top straps
set since $failures
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] type layers
  if {$type ne $use || $layers ne {M8 M9}} {
    fail "supply pin $name is $type on $layers, not $use on M8 M9"
  }
}

passed $since "supply pins VDD and VSS on M8 and M9"

# List the layers blocked over the whole outline
set since $failures
set blocked {}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend blocked $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
set blocked [lsort -unique $blocked]

# Find the metals that the block's wires use, besides the cells' own M1
set used [exec sh -c "LC_ALL=C grep -o -E ' (NEW|ROUTED|FIXED|SHIELD) M\[0-9\]+' $def | sort -u"]
set metals {M1}
foreach {- layer} $used {
  lappend metals $layer
}
set metals [lsort -unique [concat $metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}]]
foreach layer $metals {
  if {$layer ni $covered} {
    fail "$layer, which the block uses, is not blocked over the whole outline"
  }
}
passed $since "every metal that the block uses ([join $metals { }]) blocked over the whole outline"

# Write the signal pins for the timing views' check
set out [open $::env(HANDOFF_PINS) w]
puts $out [join [lsort $signals] \n]
close $out

puts [format "abstract: %s, %.3f x %.3f um, area %.1f um2" $top $width $height [expr {$width * $height}]]
set listed {}
dict for {name value} $supplies {
  lappend listed "$name on [lindex $value 1]"
}
puts [format "abstract: %d signal pins, supply pins %s" [llength $signals] [join $listed ", "]]
puts "abstract: blocked over the outline on [join [lsort -unique $covered] { }]"
if {$failures} {
  puts "abstract: FAIL ($failures)"
  exit 1
}
puts "abstract: PASS"
