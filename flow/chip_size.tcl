# Chip outline, fixed at RTL freeze

# Add up the top's cells and every macro's outline
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Square core of the fixed side, with pads and the core ring around it
set core_side $core_size
set core_margin_x [expr {$io_offset + $pad_height + $ring_space}]
set core_margin_y $core_margin_x
set die_width [expr {$core_side + 2 * $core_margin_x}]
set die_height $die_width
set utilization [expr {($cell_area * $cell_growth + $macro_area) / ($core_side * $core_side)}]
utl::info FLW 50 [format "Top cells %.0f um2, macros %.0f um2: core %.2f um, die %.2f um, %.1f%% expected utilization." \
  $cell_area $macro_area $core_side $die_width [expr {100 * $utilization}]]

# Stop on a netlist that no longer fits the outline at the utilization target
if {$utilization > $core_utilization + 0.02} {
  utl::error FLW 51 [format "The netlist needs %.1f%% of the fixed core, over the %.0f%% target." \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
