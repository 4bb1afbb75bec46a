# Steering loop out of the spine
# Timing-driven placement pulls the prompt multiplexers' gates to the tiles' pins in the spine, where their
# chains and select wires took the vertical tracks that the plan leaves to the sample, configuration and dump
# buses, and the global router sent about 800 nets round the east tile column on Metal5. The gates move back
# into the steering band at the height they stand, keeping their order across the spine, and repair then
# buffers each prompt on Metal5 over the east column, as the bus plan has it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the spine and the band from the tile columns
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spine_left 0
set spine_right 1e12
set tile_right 0
foreach inst [$block getInsts] {
  if {![string match u_core.g_channel* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set tile_right [expr {max($tile_right, [$box xMax])}]
}
set halo [expr {round($macro_halo * $micron)}]
set band_left [expr {$tile_right + $halo}]

# Move the loop's cells found in the spine
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_core.u_steering.* $name] && ![string match {u_core.u_regs.*_select*} $name]} continue
  lassign [$inst getLocation] x y
  if {$x < $spine_left - $halo || $x > $spine_right + $halo} continue
  $inst setLocation [expr {$band_left + ($x - $spine_left + $halo)}] $y
  incr moved
}
utl::info FLW 96 "Moved $moved steering cells from the spine into the band from [expr {$band_left / $micron}] um."
