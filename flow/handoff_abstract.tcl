# Hand-off abstract and netlists
source flow/open.tcl
set out $::env(HANDOFF_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

# Write the netlists without the filler cells, as the final netlist is written
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$design.pg.v

# Block the tile as the chip saw it: Metal1 to Metal4 and TopMetal1 closed, Metal5 open between the grid's vias
# and the supply pins on TopMetal1 reached from TopMetal2. The chip's die is closed on every layer it uses.
if {$level eq "tile"} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set clearance [expr {round($pin_clearance * [$block getDbUnitsPerMicron])}]
  foreach name $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {[$die xMin] + $clearance}] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 0 $out/$design.lef
} else {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "handoff: wrote $out/$design.lef, $design.v and $design.pg.v"
