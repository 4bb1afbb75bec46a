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
