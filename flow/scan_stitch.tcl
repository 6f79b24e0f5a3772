# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Mark the first reset stages, which no chain may end on
set reset_first {}
set frontier [list [[$block findBTerm rst_n] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend reset_first [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total > $chain_count * $chain_limit} {
  error "scan: $total flops exceed $chain_count chains of $chain_limit"
}

# Cut the die into strips west to east, one chain each, down one half and up the other
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double($total) / $chain_count))}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lrange $flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set chain [lmap entry [concat $down $up] { lindex $entry 0 }]

  # Keep first reset stages off both ends of the chain
  foreach end {0 end} inward {1 end-1} {
    if {[llength $chain] > 2 && [[lindex $chain $end] getName] in $reset_first} {
      set outer [lindex $chain $end]
      lset chain $end [lindex $chain $inward]
      lset chain $inward $outer
    }
  }

  # Drive the first scan input from the chain's port
  set previous [net_of [$block findBTerm scan_in\[$c\]] scan_in\[$c\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_scan_q]
  }

  # Replace the constant driver of the chain's output port by a buffer
  set port [$block findBTerm scan_out\[$c\]]
  set out_net [$port getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    $port disconnect
    set out_net [odb::dbNet_create $block scan_out_$c]
    $port connect $out_net
  }
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      set loaded 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$c]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $chain end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts $report "chain $c: [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
}

# Remove tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect
puts $report "first reset stages kept inside chains: $reset_first"
close $report
puts "scan: $total flops in $chain_count chains of at most $per_chain"
