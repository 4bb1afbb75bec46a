# Spare cell check of a placed or final level: every cluster whole, held in place and tied, none in a macro's
# keep-out, and every row site of the standard-cell area within the level's distance of a cluster. The floorplan
# check sources it; alone it reads DATABASE and exits 1 on a failure.
set standalone [expr {![llength [info procs fail]]}]
if {$standalone} {
  source flow/open.tcl
  read_db $::env(DATABASE)
  set failures 0
  proc fail {message} {
    global failures
    incr failures
    puts "check_spares: FAIL $message"
  }
  proc pass {message} {
    puts "check_spares: ok   $message"
  }
}
source flow/spare_lib.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clusters [spare_clusters]
set spare_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isBlock] || [string match sg13g2_fill_* [$master getName]]
      || [string match sg13g2_decap_* [$master getName]]} continue
  incr placed_cells
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
  }
}
if {![dict size $clusters]} {
  fail "the level has no spare cluster"
} else {
  pass [format "%d spare clusters, %d cells, %.2f%% of the %d placed standard cells" [dict size $clusters] \
    $spare_cells [expr {100.0 * $spare_cells / $placed_cells}] $placed_cells]
}
set problems [spare_problems]
foreach problem [lrange $problems 0 9] {
  fail "spare: $problem"
}
if {[llength $problems] > 10} {
  fail "spare: [expr {[llength $problems] - 10}] problems more"
} elseif {![llength $problems]} {
  pass "every spare is whole, held in place, and each unused one has its inputs on its cluster's ties"
}

# No cluster in a macro's keep-out
set inside {}
set centres {}
dict for {k cells} $clusters {
  lappend centres [spare_centre $cells]
  dict for {suffix inst} $cells {
    set box [$inst getBBox]
    foreach macro [spare_macro_boxes] {
      lassign $macro x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend inside [$inst getName]
      }
    }
  }
}
if {[llength $inside]} {
  fail "[llength $inside] spares stand in a macro's keep-out, such as [lindex $inside 0]"
} else {
  pass "no spare stands in a macro's keep-out"
}

# Distance from every row site of the standard-cell area to the nearest cluster's centre
if {[llength $centres]} {
  set site [[lindex [$block getRows] 0] getSpacing]
  set area [spare_area]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set sum 0.0
  foreach span $area {
    set sum [expr {$sum + double([lindex $span 2] - [lindex $span 1]) * $row_height}]
  }
  pass [format "standard-cell area %.3f mm2, %.0f um2 to a cluster" [expr {$sum / $micron / $micron / 1e6}] \
    [expr {$sum / $micron / $micron / [llength $centres]}]]
  lassign [spare_coverage $area $centres $site] worst x y
  set where [format "%.1f um, at %.1f %.1f (at most %.1f)" [expr {double($worst) / $micron}] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] $spare_target]
  if {$worst > $spare_target * $micron} {
    fail "a row site lies too far from the nearest spare cluster: $where"
  } else {
    pass "every row site of the standard-cell area lies near a spare cluster, the farthest at $where"
  }
}

if {$standalone} {
  if {$failures} {
    puts "check_spares: $failures failures"
    exit 1
  }
  puts "check_spares: all checks passed"
}
