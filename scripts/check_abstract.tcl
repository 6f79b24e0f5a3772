# Abstract read-back

set top $::env(DESIGN_TOP)
set failures 0

proc fail {text} {
  global failures
  puts "abstract: FAIL, $text"
  incr failures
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

# Check the supply pins on the top straps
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

# List the obstructed layers
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}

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
puts "abstract: obstructions on [join $blocked { }]"
if {$failures} {
  puts "abstract: FAIL ($failures)"
  exit 1
}
puts "abstract: PASS"
