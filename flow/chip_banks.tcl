# SRAM read registers beside their pins
# Global placement left the replica banks' read registers up to 1,096 um from the B_DOUT pins that feed them,
# where the SRAM's 5.4 ns read at the slow corner leaves wire for about 250 um. Each register whose D comes
# straight from a replica bank's data output is put on the row nearest its pin, just outside the macro's halo, and
# held firm, as the port registers are.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + 1.0) * $micron)}]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set taken [dict create]

# The row that holds a point, and the first free place on it from x toward the given direction
proc row_at {x y} {
  global rows
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return {}
}
proc free_x {row x width step} {
  global taken
  set site [$row getSpacing]
  set box [$row getBBox]
  set x [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site)) * $site}]
  set key [$row getName]
  for {set tries 0} {$tries < 200} {incr tries} {
    set clear 1
    foreach span [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}] {
      lassign $span low high
      if {$x - 2 * $site < $high && $x + $width + 2 * $site > $low} {
        set clear 0
        break
      }
    }
    if {$clear && $x >= [$box xMin] + $site && $x + $width + $site <= [$box xMax]} {
      dict lappend taken $key [list [expr {$x - 2 * $site}] [expr {$x + $width + 2 * $site}]]
      return $x
    }
    set x [expr {$x + $step * $site}]
  }
  return {}
}

# Keep clear of the cells already held in place, taps and port registers, by the port registers' gap, which
# leaves them room to be resized by repair
set clearance [expr {round($port_gap * $micron)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
  lassign [$inst getLocation] x y
  set row [row_at $x $y]
  if {$row eq ""} continue
  dict lappend taken [$row getName] [list [expr {$x - $clearance}] [expr {$x + [[$inst getMaster] getWidth] + $clearance}]]
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm D] eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $master
        && [[[$iterm getInst] getMaster] getName] eq [lindex $sram_macros 0]} {
      set source $iterm
    }
  }
  if {$source eq ""} continue

  # Step out of the macro's nearest edge to the pin
  set pin [$source getBBox]
  set macro [[$source getInst] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [list \
    [list [expr {$pin_x - [$macro xMin]}] west] [list [expr {[$macro xMax] - $pin_x}] east] \
    [list [expr {$pin_y - [$macro yMin]}] south] [list [expr {[$macro yMax] - $pin_y}] north]]
  set side [lindex [lsort -integer -index 0 $edges] 0 1]
  switch $side {
    west  { set x [expr {[$macro xMin] - $halo - $width}]; set y $pin_y; set step -1 }
    east  { set x [expr {[$macro xMax] + $halo}]; set y $pin_y; set step 1 }
    south { set x $pin_x; set y [expr {[$macro yMin] - $halo - $height}]; set step 1 }
    north { set x $pin_x; set y [expr {[$macro yMax] + $halo}]; set step 1 }
  }
  set row [row_at $x $y]
  if {$row eq ""} {
    utl::error FLW 140 "No row beside [[$source getInst] getName]/[[$source getMTerm] getName] for [$inst getName]."
  }
  set x [free_x $row $x $width $step]
  if {$x eq ""} {
    utl::error FLW 141 "No free site beside [[$source getInst] getName] for [$inst getName]."
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr placed
}
utl::info FLW 142 "Placed $placed replica bank read registers beside their data pins and held them there."
