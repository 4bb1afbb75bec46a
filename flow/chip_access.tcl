# Tile access points
# Drop the access points left on the tiles' pins. Those found while the tile was typed as a core cell for global
# routing crashed the detailed router when it wrote its own (signal 11 in odb::dbITerm::setAccessPoint), and those
# that repair left stopped it (DRT-1011 on a tile's scan_out).
proc clear_tile_access {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set count [llength [$mpin getPinAccess]]
      for {set index 0} {$index < $count} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
  }
}

# Metal5 over the tiles
# The global router sees a tile as a core cell, so it counts every Metal5 track over it, but the tile's grid vias
# stand on 19 columns across it and take about one track in six at each column. Fuller than that, the detailed
# router was left with 650 shorts and spacing faults on Metal5, with 695 mm of global routes over the tiles where
# an earlier chip had 294 mm and none. Less capacity is offered over each tile.
set tile_metal5_adjustment 0.30
proc reduce_tile_metal5 {master adjustment} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $micron}] \
      [expr {double([$box yMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
      [expr {double([$box yMax]) / $micron}]] -layer Metal5 -adjustment $adjustment
  }
}
