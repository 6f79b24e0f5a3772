# Faulty copies of a placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "planting fault $fault"

# Turn a register file so its pins face east
if {$fault eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setPlacementStatus FIRM
      puts "turned [$inst getName] to MY"
      break
    }
  }
}

# Move a west stream pin to the north edge
if {$fault eq "pin"} {
  set bterm [$block findBTerm s_axis_tvalid]
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
  $bpin setPlacementStatus PLACED
  puts "moved s_axis_tvalid to the north edge"
}

# Add a buffer that no rail reaches
if {$fault eq "supply"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master stray_buffer]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      $inst setLocation [expr {[$box xMax] + 200}] [expr {[$box yMin] + 1000}]
      break
    }
  }
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  puts "added stray_buffer beside [$macro getName]"
}

# Widen the die and the core by one site at the east edge
if {$fault eq "outline"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set step [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set wider_die [odb::new_Rect]
  $wider_die init [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]
  $block setDieArea $wider_die
  set wider_core [odb::new_Rect]
  $wider_core init [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [$core yMax]
  $block setCoreArea $wider_core
  puts "widened the die and the core by one site"
}

# Put a spare register's scan enable on scan_en, the first group's where it has one
if {$fault eq "spare"} {
  set spare [$block findInst spare_g000_sdfh_0]
  if {$spare eq "NULL"} {
    foreach inst [$block getInsts] {
      if {[string match spare_g*_sdfh_* [$inst getName]]} {
        set spare $inst
        break
      }
    }
  }
  set scan_en [[$block findBTerm scan_en] getNet]
  set pin [$spare findITerm SE]
  $pin disconnect
  $pin connect $scan_en
  puts "put [$spare getName]/SE on [$scan_en getName]"
}

write_def $::env(SPOILED_DEF)
