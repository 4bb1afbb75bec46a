# Spare cells: the cluster's make-up and the procedures that the flow, the floorplan check, the spare map and the
# nearest-spare search share. A level's settings give spare_flop, spare_target and the rest.

set spare_prefix spare_

# The cluster's cells by row, from south to north and west to east: a name within the cluster and a master. Four
# rows of at most 16.8 um keep a cluster narrow enough for the spine's 19.68 um rows between the tile columns.
proc spare_rows {} {
  global spare_flop
  return [list \
    [list flop_0 $spare_flop] \
    [list mux2_0 sg13g2_mux2_1 xor2_0 sg13g2_xor2_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1] \
    [list nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 buf_0 sg13g2_buf_2 \
      aoi21_0 sg13g2_a21oi_1] \
    [list tiehi_0 sg13g2_tiehi tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo]]
}

# Sites left between a cluster's cells, so that the placement padding of one site each side holds among them
set spare_gap_sites 2

# Width of a row of the cluster, its gaps included, in database units
proc spare_row_width {cells site} {
  global spare_gap_sites
  set width 0
  foreach {suffix master} $cells {
    set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth] + $spare_gap_sites * $site}]
  }
  return [expr {$width - $spare_gap_sites * $site}]
}

# Each tie cell, its output pin and the inputs that it holds: the flip-flop's reset high, its clock, data, scan
# data and scan enable low, and no tie with more than the kit's fanout of 8
proc spare_ties {} {
  return {
    tiehi_0 L_HI {flop_0/RESET_B nand2_0/A nand2_0/B nand2_1/A nand2_1/B aoi21_0/A1 aoi21_0/A2 aoi21_0/B1}
    tielo_0 L_LO {nor2_0/A nor2_0/B nor2_1/A nor2_1/B inv_0/A inv_1/A buf_0/A xor2_0/A}
    tielo_1 L_LO {xor2_0/B mux2_0/A0 mux2_0/A1 mux2_0/S flop_0/D flop_0/SCD flop_0/SCE flop_0/CLK}
  }
}

# Each spare's function as the nearest-spare search names it, and its output pin
proc spare_functions {} {
  return {
    nand2 {nand2_0 Y nand2_1 Y} nor2 {nor2_0 Y nor2_1 Y} inv {inv_0 Y inv_1 Y} buf {buf_0 X} aoi21 {aoi21_0 Y}
    mux2 {mux2_0 X} xor2 {xor2_0 X} flop {flop_0 Q}
  }
}

# Whether a cell belongs to a bus plan station, by the settings' patterns
proc spare_is_station {name} {
  global spare_stations
  foreach pattern $spare_stations {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Macros' outlines with their halos, in database units
proc spare_macro_boxes {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {[info exists macro_halo] ? round($macro_halo * [$block getDbUnitsPerMicron]) : 0}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# The standard-cell area: each row's spans outside the macros and their halos, as {y_centre x_start x_end site}
proc spare_area {} {
  set boxes [spare_macro_boxes]
  set area {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach macro $boxes {
      lassign $macro mx1 my1 mx2 my2
      if {[$box yMax] <= $my1 || [$box yMin] >= $my2} continue
      set cut {}
      foreach span $spans {
        lassign $span x1 x2
        if {$x2 <= $mx1 || $x1 >= $mx2} {
          lappend cut $span
          continue
        }
        if {$x1 < $mx1} {
          lappend cut [list $x1 $mx1]
        }
        if {$x2 > $mx2} {
          lappend cut [list $mx2 $x2]
        }
      }
      set spans $cut
    }
    set site [$row getSpacing]
    foreach span $spans {
      lassign $span x1 x2
      # Keep whole sites only
      set x1 [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site}]
      if {$x2 - $x1 >= $site} {
        lappend area [list [expr {([$box yMin] + [$box yMax]) / 2}] $x1 $x2 $site]
      }
    }
  }
  return $area
}

# The farthest point of the standard-cell area from its nearest cluster centre, by Manhattan distance, sampled
# along each row span from its first site's centre to its last's at most a step apart (a step of one site samples
# every row site). Along a
# row the distance is the lower envelope of lines of slope one, so a forward and a backward pass give it exactly at
# every sample. Returns {distance x y}.
proc spare_coverage {area centres step} {
  set worst -1
  set where {0 0}
  foreach span $area {
    lassign $span y x1 x2 site
    # Samples from the first site's centre to the last's, evenly, no further apart than the step
    set first [expr {$x1 + $site / 2.0}]
    set last [expr {$x2 - $site / 2.0}]
    set count [expr {max(1, int(ceil(($last - $first) / double(max($step, $site)))) + 1)}]
    set width [expr {$count > 1 ? ($last - $first) / ($count - 1) : double($site)}]
    set distances [lrepeat $count 1e18]
    foreach centre $centres {
      lassign $centre cx cy
      set dy [expr {abs($y - $cy)}]
      set position [expr {($cx - $first) / $width}]
      set low [expr {max(0, min($count - 1, int(floor($position))))}]
      set high [expr {max(0, min($count - 1, int(ceil($position))))}]
      foreach index [list $low $high] {
        set value [expr {$dy + abs($first + $index * $width - $cx)}]
        if {$value < [lindex $distances $index]} {
          lset distances $index $value
        }
      }
    }
    for {set index 1} {$index < $count} {incr index} {
      set value [expr {[lindex $distances [expr {$index - 1}]] + $width}]
      if {$value < [lindex $distances $index]} {
        lset distances $index $value
      }
    }
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
      set value [expr {[lindex $distances [expr {$index + 1}]] + $width}]
      if {$value < [lindex $distances $index]} {
        lset distances $index $value
      }
      if {[lindex $distances $index] > $worst} {
        set worst [lindex $distances $index]
        set where [list [expr {$first + $index * $width}] $y]
      }
    }
    if {[lindex $distances end] > $worst} {
      set worst [lindex $distances end]
      set where [list [expr {$first + ($count - 1) * $width}] $y]
    }
  }
  return [list $worst {*}$where]
}

# Build cluster k with its cells' lower-left corner at x on the row at y: each cell on its row's orientation, held
# firm, its inputs on the cluster's ties and its output open. The gates and ties are marked do-not-touch; the
# flip-flop is not, since the clock tree builder stops on a do-not-touch register (ODB-0370), and firm placement
# with its tied clock keeps it out of the tree.
proc spare_build_cluster {k x y} {
  global spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set index 0
  foreach cells [spare_rows] {
    set row_y [expr {$y + $index * $row_height}]
    set cell_x $x
    foreach {suffix master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $spare_prefix${k}_$suffix]
      $inst setOrient [dict get $orients $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth] + $::spare_gap_sites * [[lindex [$block getRows] 0] getSpacing]}]
    }
    incr index
  }
  foreach {tie pin loads} [spare_ties] {
    set net [odb::dbNet_create $block $spare_prefix${k}_${tie}_out]
    $net setSigType SIGNAL
    [[$block findInst $spare_prefix${k}_$tie] findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] cell input
      [[$block findInst $spare_prefix${k}_$cell] findITerm $input] connect $net
    }
    $net setDoNotTouch 1
  }
  # Supplies first, since a do-not-touch cell takes no new connection
  foreach cells [spare_rows] {
    foreach {suffix master_name} $cells {
      set inst [$block findInst $spare_prefix${k}_$suffix]
      foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
          POWER { $iterm connect [$block findNet VDD] }
          GROUND { $iterm connect [$block findNet VSS] }
        }
      }
      if {$master_name ne $::spare_flop} {
        $inst setDoNotTouch 1
      }
    }
  }
}

# The clusters found in a database, by number: each cluster's cells as a dict of name within the cluster to
# instance
proc spare_clusters {} {
  global spare_prefix
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> k suffix]} continue
    dict set clusters $k $suffix $inst
  }
  return $clusters
}

# A cluster's centre from its cells' outlines, in database units
proc spare_centre {cells} {
  set x1 1e18
  set y1 1e18
  set x2 -1e18
  set y2 -1e18
  dict for {suffix inst} $cells {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Whether a spare's output is open, so that an ECO may still take it
proc spare_unused {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
}

# Problems with a database's clusters: a cell missing, changed or no longer held in place, or an unused spare's
# input off its cluster's tie
proc spare_problems {} {
  global spare_prefix
  set problems {}
  set clusters [spare_clusters]
  set expected [dict create]
  foreach cells [spare_rows] {
    foreach {suffix master} $cells {
      dict set expected $suffix $master
    }
  }
  dict for {k cells} $clusters {
    dict for {suffix master} $expected {
      if {![dict exists $cells $suffix]} {
        lappend problems "cluster $k has no $suffix"
        continue
      }
      set inst [dict get $cells $suffix]
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a $master"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not held in place"
      }
    }
    # A spare whose output drives a load has been taken by a fix, and its inputs are the fix's
    set taken {}
    dict for {function spares} [spare_functions] {
      foreach {suffix pin} $spares {
        if {[dict exists $cells $suffix] && ![spare_unused [dict get $cells $suffix] $pin]} {
          lappend taken $suffix
        }
      }
    }
    foreach {tie pin loads} [spare_ties] {
      if {![dict exists $cells $tie]} continue
      set net [[[dict get $cells $tie] findITerm $pin] getNet]
      foreach load $loads {
        lassign [split $load /] cell input
        if {![dict exists $cells $cell] || $cell in $taken} continue
        set iterm [[dict get $cells $cell] findITerm $input]
        if {$net eq "NULL" || [$iterm getNet] ne $net} {
          lappend problems "${spare_prefix}${k}_$load is not on its cluster's $tie"
        }
      }
    }
  }
  return $problems
}
