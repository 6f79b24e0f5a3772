# Clock sinks and tree paths

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock sinks: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "clock sinks: FAIL, $message"
  exit 1
}

# Read the slow corner, the layout, its parasitics and the functional constraints
set started [clock seconds]
foreach lib [require SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db [require SINKS_DESIGN]
# SINKS_SPEF=placement times a stage before the route on the placement's wire estimates
if {[require SINKS_SPEF] eq "placement"} {
  source [require PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SINKS_SPEF)
}
set ::clock_tree_built 1
read_sdc [require SINKS_SDC]
set_propagated_clock [all_clocks]

# Resize tree cells in place first, for a what-if without legalization, routing or extraction
# (SINKS_RESIZE: a file of instance and master pairs, one a line, # for comments)
if {[info exists ::env(SINKS_RESIZE)] && $::env(SINKS_RESIZE) ne ""} {
  set resize_file [open $::env(SINKS_RESIZE)]
  set resized 0
  foreach line [split [read $resize_file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      fail "resize line '$line' is not an instance and a master"
    }
    lassign $line name master
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [llength [get_lib_cells -quiet */$master]] == 0} {
      fail "resize line '$line' names no instance or no master"
    }
    replace_cell $cell $master
    incr resized
  }
  close $resize_file
  puts "clock sinks: $resized tree cells resized in place from $::env(SINKS_RESIZE)"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir [require SINKS_OUT]
file mkdir $out_dir
puts "clock sinks: read in [expr {[clock seconds] - $started}] s"

# Name the unit of a flattened instance name, with a lane's index
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([A-Za-z_]\w*\[[0-9]+\])\.(\w+)} $name -> lane unit]} {
    return $lane.$unit
  }
  if {[regexp {^(\w+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Time a pin as the sign-off does: midway between its early and late rise arrival, in ps
proc pin_of {term} {
  set pin [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "lib_pin_name == [[$term getMTerm] getName]"]
  if {[llength $pin] != 1} {
    fail "no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return $pin
}

proc arrival {term} {
  set pin [pin_of $term]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# Walk the tree down from the clock port. Buffers and clock gates are nodes, each with its parent
# and level (the root buffer is level 1); every other load of a tree net is a sink.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  fail "no clk port"
}
set nodes [dict create]
set sinks {}
set frontier [list [list [$port getNet] "" 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net parent level
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      lappend sinks [list $term macro $parent]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      fail "[$inst getName] inverts the clock, which this walk does not follow"
    } elseif {[regexp {^(BUF|HB)} $master_name] || ([string match ICG* $master_name] && [[$term getMTerm] getName] eq "CLK")} {
      set kind [expr {[string match ICG* $master_name] ? "gate" : "buffer"}]
      dict set nodes [$inst getName] [list $inst $term $kind $parent [expr {$level + 1}]]
      lappend frontier [list [[output_term $inst] getNet] [$inst getName] [expr {$level + 1}]]
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      lappend sinks [list $term register $parent]
    } else {
      lappend sinks [list $term other $parent]
    }
  }
}
puts "clock sinks: tree of [dict size $nodes] buffers and gates, [llength $sinks] sinks"

# Check that the parasitics cover every net of the tree, since a SPEF of another layout reads
# with warnings alone
if {$::env(SINKS_SPEF) ne "placement"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare [dict create]
  foreach line [split $text \n] {
    if {[string match " *" $line]} {
      dict set bare [string trim $line] 1
    }
  }
  set drivers [list clk]
  dict for {name entry} $nodes {
    lappend drivers [get_full_name [pin_of [output_term [lindex $entry 0]]]]
  }
  set missing [lmap pin $drivers { expr {[dict exists $bare $pin] ? $pin : [continue]} }]
  if {[llength $missing]} {
    fail "[llength $missing] tree nets without parasitics in $::env(SINKS_SPEF), such as [lindex $missing 0]"
  }
}

# Time each tree cell's clock input and output
set node_times [dict create]
dict for {name entry} $nodes {
  lassign $entry inst term kind parent level
  set input [lindex [arrival $term] 0]
  set output [lindex [arrival [output_term $inst]] 0]
  set fanout [expr {[llength [[[output_term $inst] getNet] getITerms]] - 1}]
  dict set node_times $name [list $input $output $fanout]
}

# List the tree cells from the root down to a parent
proc chain {parent} {
  set cells {}
  while {$parent ne ""} {
    set cells [linsert $cells 0 $parent]
    set parent [lindex [dict get $::nodes $parent] 3]
  }
  return $cells
}

# Name the tree cell at a level above a sink, or none
proc cell_at {row level} {
  set cell [lindex [dict get $row tree] [expr {$level - 1}]]
  return [expr {$cell eq "" ? "none" : $cell}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Write one row for each sink
set rows {}
set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file "pin\tkind\tmaster\tunit\tx_um\ty_um\tleaf\tbranch\tgate\tdepth\tearly_ps\tlate_ps\tarrival_ps\ttree"
foreach sink $sinks {
  lassign $sink term kind parent
  set inst [$term getInst]
  set name [$inst getName]/[[$term getMTerm] getName]
  set cells [chain $parent]
  set gate none
  foreach cell $cells {
    if {[lindex [dict get $nodes $cell] 2] eq "gate"} {
      set gate $cell
    }
  }
  lassign [arrival $term] time early late
  set row [dict create pin $name kind $kind master [[$inst getMaster] getName] unit [unit_of $name] \
    leaf $parent gate $gate depth [llength $cells] arrival $time tree $cells]
  lappend rows $row
  puts $sink_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%s" $name $kind \
    [dict get $row master] [dict get $row unit] {*}[center $inst] $parent [cell_at $row 2] $gate [llength $cells] \
    $early $late $time [join $cells " > "]]
}
close $sink_file

# Sum the registers, the sign-off's sinks, and the other kinds
proc of_kind {rows kind} {
  set keyed {}
  foreach row $rows {
    if {[dict get $row kind] eq $kind} {
      lappend keyed [list [dict get $row arrival] $row]
    }
  }
  return [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
}

proc spread_of {rows} {
  set times [lmap row $rows { dict get $row arrival }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

set registers [of_kind $rows register]
if {![llength $registers]} {
  fail "no register on the clock tree"
}
foreach kind {register macro other} {
  set chosen [of_kind $rows $kind]
  if {[llength $chosen]} {
    puts [format "clock sinks: %-8s %6d pins, earliest %.2f ps, mean %.2f ps, latest %.2f ps, spread %.2f ps" \
      $kind {*}[spread_of $chosen]]
  }
}
set gate_inputs {}
dict for {name entry} $nodes {
  if {[lindex $entry 2] eq "gate"} {
    lappend gate_inputs [lindex [dict get $node_times $name] 0]
  }
}
if {[llength $gate_inputs]} {
  puts [format "clock sinks: gate     %6d pins, earliest %.2f ps, latest %.2f ps" [llength $gate_inputs] \
    [tcl::mathfunc::min {*}$gate_inputs] [tcl::mathfunc::max {*}$gate_inputs]]
}

# Write the tree path of the earliest and latest register and macro pin
set path_file [open $out_dir/paths.tsv w]
puts $path_file "which\tsink\tlevel\tcell\tkind\tmaster\tfanout\tinput_ps\tcell_ps\twire_ps\toutput_ps"
proc write_path {which row} {
  set previous 0.0
  set level 0
  foreach cell [dict get $row tree] {
    lassign [dict get $::nodes $cell] inst term cell_kind cell_parent level
    lassign [dict get $::node_times $cell] input output fanout
    puts $::path_file [format "%s\t%s\t%d\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $which [dict get $row pin] $level \
      $cell $cell_kind [[$inst getMaster] getName] $fanout $input [expr {$output - $input}] [expr {$input - $previous}] $output]
    set previous $output
  }
  set time [dict get $row arrival]
  puts $::path_file [format "%s\t%s\t%d\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $which [dict get $row pin] \
    [expr {$level + 1}] [dict get $row pin] [dict get $row kind] [dict get $row master] 0 $time 0.0 \
    [expr {$time - $previous}] $time]
  puts [format "clock sinks: %s %s at %.2f ps through %s" $which [dict get $row pin] $time \
    [join [dict get $row tree] " > "]]
}
write_path earliest_register [lindex $registers 0]
write_path latest_register [lindex $registers end]
set macros [of_kind $rows macro]
if {[llength $macros]} {
  write_path earliest_macro [lindex $macros 0]
  write_path latest_macro [lindex $macros end]
}
close $path_file

# Group the registers by the tree cell above them at each level, then by clock gate, unit,
# leaf and depth
set group_file [open $out_dir/groups.tsv w]
puts $group_file "grouping\tgroup\tregisters\tearliest_ps\tmean_ps\tlatest_ps\tspread_ps\tearliest_pin\tlatest_pin"
set deepest [tcl::mathfunc::max {*}[lmap row $registers { dict get $row depth }]]
set groupings {}
for {set level 2} {$level <= $deepest} {incr level} {
  lappend groupings level$level
}
foreach grouping [concat $groupings gate unit leaf depth] {
  set groups [dict create]
  foreach row $registers {
    if {[string match level* $grouping]} {
      set group [cell_at $row [string range $grouping 5 end]]
    } else {
      set group [dict get $row $grouping]
    }
    dict lappend groups $group $row
  }
  set widest ""
  dict for {group members} $groups {
    set figures [spread_of $members]
    puts $group_file [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" $grouping $group {*}$figures \
      [dict get [lindex $members 0] pin] [dict get [lindex $members end] pin]]
    if {$widest eq "" || [lindex $figures 4] > [lindex $widest 1 4]} {
      set widest [list $group $figures]
    }
  }
  puts [format "clock sinks: %3d groups by %-7s widest %s with %d registers from %.2f to %.2f ps" [dict size $groups] \
    $grouping [lindex $widest 0] [lindex $widest 1 0] [lindex $widest 1 1] [lindex $widest 1 3]]
}
close $group_file

# Write each tree cell with its parent and times
set tree_file [open $out_dir/tree.tsv w]
puts $tree_file "cell\tkind\tmaster\tlevel\tparent\tfanout\tx_um\ty_um\tinput_ps\tcell_ps\toutput_ps"
dict for {name entry} $nodes {
  lassign $entry inst term kind parent level
  lassign [dict get $node_times $name] input output fanout
  puts $tree_file [format "%s\t%s\t%s\t%d\t%s\t%d\t%.3f\t%.3f\t%.2f\t%.2f\t%.2f" $name $kind [[$inst getMaster] getName] \
    $level [expr {$parent eq "" ? "clk" : $parent}] $fanout {*}[center $inst] $input [expr {$output - $input}] $output]
}
close $tree_file
puts "clock sinks: sinks.tsv, paths.tsv, groups.tsv and tree.tsv written to $out_dir in [expr {[clock seconds] - $started}] s"
