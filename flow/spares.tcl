# Spare cells for metal-only fixes
# Clusters of spare gates and one spare flip-flop, each with its own tie cells, placed over the standard-cell area
# after global placement and held firm, so that the clock tree, repair and the timing ECO build around them. The
# lattice, the places and the distance rule are derived on the Floorplan page (Spare cells).
source flow/spare_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Row pitch and site width of the standard-cell rows
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]

# The cluster's cells in its rows, from west to east with gaps for the padding, and its footprint with a site of
# clearance each side
set rows_of_cluster [spare_rows]
set cluster_width 0
foreach cells $rows_of_cluster {
  set cluster_width [expr {max($cluster_width, [spare_row_width $cells $site_width])}]
}
set cluster_width [expr {int(ceil(double($cluster_width) / $site_width)) * $site_width}]
set clearance $site_width
set footprint_width [expr {$cluster_width + 2 * $clearance}]
set footprint_height [expr {[llength $rows_of_cluster] * $row_height}]

# Places that a cluster may not take: the macros with their halos, and, with a margin, the cells already held in
# place (the port box and the replica banks' registers) and the bus plan's stations
set margin [expr {round($spare_margin * $micron)}]
set blocked [spare_macro_boxes]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$master isCore]} continue
  set held [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
  if {!$held && ![spare_is_station [$inst getName]]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# The port box as a whole, since its cells stand apart with gaps between them
set port_box {}
foreach inst [$block getInsts] {
  if {![string match u_core.u_port_regs.* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  if {$port_box eq ""} {
    set port_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $port_box x1 y1 x2 y2
    set port_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$port_box ne ""} {
  lassign $port_box x1 y1 x2 y2
  lappend blocked [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Rows by their lower edge, for the footprint's test
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Start places of a footprint on the rows from y up: the site-grid x of its first cell at which every row of the
# cluster holds the footprint and no blocked box or placed cluster meets it, as intervals of the footprint's west
# edge
proc spare_intervals {y boxes} {
  global rows_at footprint_width footprint_height row_height rows_of_cluster
  set allowed {}
  for {set index 0} {$index < [llength $rows_of_cluster]} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $rows_at $row_y]} {
      return {}
    }
    set spans {}
    foreach span [dict get $rows_at $row_y] {
      lassign $span left right
      if {$right - $left >= $footprint_width} {
        lappend spans [list $left [expr {$right - $footprint_width}]]
      }
    }
    if {$index == 0} {
      set allowed $spans
      continue
    }
    set next {}
    foreach a $allowed {
      foreach b $spans {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$low <= $high} {
          lappend next [list $low $high]
        }
      }
    }
    set allowed $next
  }
  set y2 [expr {$y + $footprint_height}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$y >= $by2 || $y2 <= $by1} continue
    set next {}
    foreach a $allowed {
      lassign $a low high
      # The footprint meets the box for a west edge strictly between bx1 - width and bx2
      set cut_low [expr {$bx1 - $footprint_width}]
      if {$high <= $cut_low || $low >= $bx2} {
        lappend next $a
        continue
      }
      if {$low <= $cut_low} {
        lappend next [list $low $cut_low]
      }
      if {$high >= $bx2} {
        lappend next [list $bx2 $high]
      }
    }
    set allowed $next
  }
  return $allowed
}

# The free footprint whose centre is nearest to a point by Manhattan distance, within the search radius; returns
# the lower-left corner of its first cell, or nothing
proc spare_spot {tx ty} {
  global block site_width row_height footprint_width footprint_height clearance cluster_width micron spare_search
  global blocked placed_boxes
  set core [$block getCoreArea]
  set grid [$core xMin]
  set radius [expr {round($spare_search * $micron)}]
  set boxes {}
  foreach box [concat $blocked $placed_boxes] {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 < $tx - $radius - $footprint_width || $bx1 > $tx + $radius + $footprint_width
        || $by2 < $ty - $radius - $footprint_height || $by1 > $ty + $radius + $footprint_height} continue
    lappend boxes $box
  }
  set best {}
  set best_distance 1e18
  set row0 [expr {[$core yMin] + int(round(double($ty - [$core yMin] - $footprint_height / 2) / $row_height)) * $row_height}]
  for {set dy 0} {$dy * $row_height <= $radius + $row_height} {incr dy} {
    foreach y [lsort -unique [list [expr {$row0 - $dy * $row_height}] [expr {$row0 + $dy * $row_height}]]] {
      set cy [expr {$y + $footprint_height / 2}]
      if {abs($cy - $ty) >= $best_distance || abs($cy - $ty) > $radius} continue
      foreach interval [spare_intervals $y $boxes] {
        lassign $interval low high
        # West edge on the site grid nearest the one that centres the footprint on the target, inside the interval
        set want [expr {$tx - $footprint_width / 2}]
        set low [expr {$grid + int(ceil(double($low - $grid) / $site_width)) * $site_width}]
        set high [expr {$grid + int(floor(double($high - $grid) / $site_width)) * $site_width}]
        if {$low > $high} continue
        set x1 [expr {$grid + int(round(double($want - $grid) / $site_width)) * $site_width}]
        set x1 [expr {min($high, max($low, $x1))}]
        set cx [expr {$x1 + $footprint_width / 2}]
        set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
        if {$distance < $best_distance && abs($cx - $tx) <= $radius} {
          set best_distance $distance
          set best [list [expr {$x1 + $clearance}] $y]
        }
      }
    }
  }
  return $best
}

# Lattice points over the core: a square grid, or the grid's alternate points (a quincunx), whose Manhattan
# covering radius equals its pitch
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $micron)}]
set offset [expr {round($spare_offset * $micron)}]
set targets {}
for {set j 0} {[$core yMin] + $offset + $j * $pitch < [$core yMax]} {incr j} {
  for {set i 0} {[$core xMin] + $offset + $i * $pitch < [$core xMax]} {incr i} {
    if {$spare_lattice eq "quincunx" && ($i + $j) % 2} continue
    set tx [expr {[$core xMin] + $offset + $i * $pitch}]
    set ty [expr {[$core yMin] + $offset + $j * $pitch}]
    lappend targets [list $tx $ty]
  }
}

# Place a cluster on each lattice point's nearest free footprint, then one at the worst-served site while any site
# of the standard-cell area lies beyond the target distance
set placed_boxes {}
set centres {}
set count 0
proc spare_place {tx ty {spaced 1}} {
  global count placed_boxes centres clearance footprint_width footprint_height cluster_width micron spare_spacing
  set spot [spare_spot $tx $ty]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot x y
  set cx [expr {$x + $cluster_width / 2}]
  set cy [expr {$y + $footprint_height / 2}]
  foreach centre $centres {
    lassign $centre ox oy
    if {$spaced && abs($ox - $cx) + abs($oy - $cy) < $spare_spacing * $micron} {
      return 0
    }
  }
  spare_build_cluster $count $x $y
  lappend placed_boxes [list [expr {$x - $clearance}] $y [expr {$x - $clearance + $footprint_width}] \
    [expr {$y + $footprint_height}]]
  lappend centres [list $cx $cy]
  incr count
  return 1
}
foreach target $targets {
  spare_place {*}$target
}
utl::info FLW 183 "Placed $count spare clusters on [llength $targets] lattice points."
set area [spare_area]
set goal [expr {round($spare_target * $micron)}]
# Steps of ten sites read each distance within half a step, so the search asks for a step's margin
set step [expr {10 * $site_width}]
for {set round 0} {$round < 50} {incr round} {
  lassign [spare_coverage $area $centres $step] worst wx wy
  if {$worst <= $goal - $step} break
  if {![spare_place $wx $wy 0]} {
    utl::error FLW 180 [format "No spare cluster fits near %.1f %.1f, %.1f um from the nearest." \
      [expr {double($wx) / $micron}] [expr {double($wy) / $micron}] [expr {double($worst) / $micron}]]
  }
}
lassign [spare_coverage $area $centres $site_width] worst wx wy
utl::info FLW 181 [format "Placed %d spare clusters of %d cells; every row site lies within %.1f um of one (at most %.1f)." \
  $count [expr {[llength [concat {*}$rows_of_cluster]] / 2}] [expr {double($worst) / $micron}] $spare_target]
if {$worst > $goal} {
  utl::error FLW 182 [format "The site at %.1f %.1f lies %.1f um from the nearest spare cluster." \
    [expr {double($wx) / $micron}] [expr {double($wy) / $micron}] [expr {double($worst) / $micron}]]
}
