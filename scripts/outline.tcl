# Outline from the first synthesis

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_views
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set utilization 0.63
set aspect 1.6
set margin_rows 4

# Sum the cell area with scan flops in place of plain ones
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Round the core up to whole sites and rows, long side west to east
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil(sqrt($core_area * $aspect) / $site_width - 1e-9))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_width / $aspect / $row_height - 1e-9))}]
set core_height [expr {$rows * $row_height}]
set margin [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cells with scan flops %.1f um2, %d macros %.1f um2" $cell_area $macros $macro_area]
puts [format "outline: core area %.1f um2 at %.2f, %d sites by %d rows, %.3f x %.3f um, %.3f:1" \
  $core_area $utilization $sites $rows $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "outline: die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
