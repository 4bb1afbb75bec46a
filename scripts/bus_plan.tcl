# Long buses of the routed chip
source $::env(BUS_PLAN_BUSES)
source [file join [file dirname [info script]] bus_ways.tcl]

# Report and stop on a failure
proc fail {message} {
  puts "bus_plan: $message"
  puts "bus_plan: FAIL"
  exit 1
}

set database $::env(DATABASE)
if {![file isfile $database]} {
  fail "missing database $database"
}
set report [open $::env(BUS_PLAN_REPORT) w]
proc record {args} {
  puts $::report [join $args " "]
}

puts "bus_plan: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}
set micron [$block getDbUnitsPerMicron]
record database $database block [$block getName] units $micron

proc um {value} {
  format %.2f [expr {double($value) / $::micron}]
}

# Find the macros and the spine between the tile columns
set macros {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind tile
    lappend tiles $inst
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list $kind [plain [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  record macro $kind [plain [$inst getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
if {[llength $tiles] == 0} {
  fail "no tile in $database"
}
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge -inf
set east_edge +inf
set south_edge +inf
set north_edge -inf
foreach tile $tiles {
  set box [$tile getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $centre} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
if {$west_edge == -inf || $east_edge == +inf || $east_edge <= $west_edge} {
  fail "no spine between two tile columns"
}
set spine [list $west_edge $south_edge $east_edge $north_edge]
record spine [um $west_edge] [um $south_edge] [um $east_edge] [um $north_edge]

# Pin boxes of each macro, by net, for the wires that reach a pin through the outline
set pin_boxes [dict create]
foreach macro $macros {
  set inst [lindex $macro 6]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    dict lappend pin_boxes "[lindex $macro 1] [$net getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Number the nets on the ways, so that the wires are written once
set wanted [dict create]
proc net_id {net} {
  if {![dict exists $::wanted $net]} {
    dict set ::wanted $net [dict size $::wanted]
  }
  return [dict get $::wanted $net]
}

# Trace every bus of the plan and write each way from a source pin to an end, one net after another with the pin
# that drives it, the pin it feeds, the kind of cell there and the register stage
proc bus_note {args} {
  record {*}$args
}
proc bus_way {bus root elements} {
  set ids {}
  foreach element [lreverse $elements] {
    lappend ids [net_id [lindex $element 0]]
  }
  set fields {}
  foreach element $elements id [lreverse $ids] {
    lappend fields [join [list $id {*}[lrange $element 1 end]] ,]
  }
  record way $bus $root {*}$fields
}
foreach bus [dict keys $buses] {
  trace_bus $bus [dict get $buses $bus]
}

# Decode a routed wire into segments, vias and patches, each on its layer
set decoder [odb::dbWireDecoder]
proc decode {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set items {}
  set layer ""
  set previous ""
  while 1 {
    set op [$decoder next]
    if {$op == 12} break
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          lappend items [list seg $layer {*}$previous {*}$point]
        }
        set previous $point
      }
      6 - 7 {
        set lower $layer
        set layer [[$decoder getLayer] getName]
        if {$previous ne ""} {
          lappend items [list via $lower $layer {*}$previous]
        }
      }
      8 {
        if {$previous ne ""} {
          lappend items [list patch $layer {*}$previous]
        }
      }
      9 - 10 - 11 {}
      default {
        fail "unknown wire opcode $op"
      }
    }
  }
  return $items
}

# Shapes for the layer rules: segments, and a point on each layer that a via or patch touches
proc shapes_of {items} {
  set shapes {}
  foreach item $items {
    switch [lindex $item 0] {
      seg { lappend shapes [lrange $item 1 end] }
      via {
        lassign $item type lower upper x y
        lappend shapes [list $lower $x $y $x $y] [list $upper $x $y $x $y]
      }
      patch {
        lassign $item type layer x y
        lappend shapes [list $layer $x $y $x $y]
      }
    }
  }
  return $shapes
}

# Part of a shape inside a box, or nothing
proc clip {shape box} {
  lassign $shape layer x1 y1 x2 y2
  lassign $box xl yl xh yh
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  if {$right < $xl || $left > $xh || $top < $yl || $bottom > $yh} {
    return ""
  }
  if {$left == $right && ($left <= $xl || $left >= $xh)} {
    return ""
  }
  if {$bottom == $top && ($bottom <= $yl || $bottom >= $yh)} {
    return ""
  }
  set clipped [list [expr {max($left, $xl)}] [expr {max($bottom, $yl)}] [expr {min($right, $xh)}] [expr {min($top, $yh)}]]
  lassign $clipped cl cb cr ct
  if {$cl == $cr && $cb == $ct && ($cl == $xl || $cl == $xh || $cb == $yl || $cb == $yh)} {
    return ""
  }
  return $clipped
}

# Deepest that a clipped shape reaches inside a box
proc depth {part box} {
  lassign $part cl cb cr ct
  lassign $box xl yl xh yh
  set reach {}
  foreach {low high lower upper} [list $cl $cr $xl $xh $cb $ct $yl $yh] {
    set middle [expr {($lower + $upper) / 2.0}]
    set nearest [expr {$middle < $low ? $low : ($middle > $high ? $high : $middle)}]
    lappend reach [expr {min($nearest - $lower, $upper - $nearest)}]
  }
  return [tcl::mathfunc::min {*}$reach]
}

# Check every signal wire: layers, and only Metal5 over the macros apart from the macros' own pins. A tile's
# abstract leaves a strip about 1 um wide open along its edges, which the router uses, so shapes within it are
# counted apart.
set margin [expr {2 * $micron}]
set edge [expr {1 * $micron}]
set edge_shapes 0
set edge_shown 0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_nets 0
set routed_nets 0
set unrouted_nets 0
set pin_access 0
set violations [dict create sram 0 tile 0 top_metal 0]
set shown 0
set lengths ""
if {[info exists ::env(BUS_PLAN_LENGTHS)]} {
  set lengths [open $::env(BUS_PLAN_LENGTHS) w]
}
puts "bus_plan: decoding the signal wires"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted_nets
    }
    if {[dict exists $wanted $net]} {
      record unrouted [dict get $wanted $net] [plain $name]
    }
    continue
  }
  incr routed_nets
  set items [decode $wire]
  set shapes [shapes_of $items]
  set keep [dict exists $wanted $net]

  # Write the routed length on each layer and the vias of every net, for fitting the extracted parasitics
  if {$lengths ne ""} {
    set runs [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0]
    set vias 0
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        incr vias
      } elseif {[lindex $item 0] eq "seg" && [dict exists $runs [lindex $item 1]]} {
        lassign $item type layer x1 y1 x2 y2
        dict incr runs $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
    }
    puts $lengths "[plain $name] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $vias [join [lmap {layer run} $runs {um $run}]]"
  }

  # Write the wire and pins of a net on a way
  if {$keep} {
    set id [dict get $wanted $net]
    record net $id [plain $name]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      record pin $id [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      record pin $id port/[$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach item $items {
      if {[lindex $item 0] ne "patch"} {
        record wire $id {*}$item
      }
    }
  }
  set length 0
  set layers [dict create]
  set over [dict create]
  set spine_good 0
  set spine_other 0

  # Keep only the macros that the wire's extent touches
  set left +inf
  set bottom +inf
  set right -inf
  set top -inf
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set left [expr {min($left, $x1, $x2)}]
    set right [expr {max($right, $x1, $x2)}]
    set bottom [expr {min($bottom, $y1, $y2)}]
    set top [expr {max($top, $y1, $y2)}]
  }
  set near {}
  foreach macro $macros {
    lassign $macro kind macro_name xl yl xh yh
    if {$right <= $xl || $left >= $xh || $top <= $yl || $bottom >= $yh} continue
    lappend near $macro
  }

  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set run [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    incr length $run
    dict set layers $layer 1
    if {$layer ni $signal_layers} {
      dict incr violations top_metal
      if {[incr shown] <= 20} {
        record violation [plain $name] $layer none [um $x1] [um $y1]
      }
    }
    foreach macro $near {
      lassign $macro kind macro_name xl yl xh yh
      set part [clip $shape [list $xl $yl $xh $yh]]
      if {$part eq ""} continue
      if {$layer eq "Metal5"} {
        lassign $part cl cb cr ct
        dict incr over $macro_name [expr {$cr - $cl + $ct - $cb}]
        continue
      }
      set exempt 0
      if {[dict exists $pin_boxes "$macro_name $name"]} {
        lassign $part cl cb cr ct
        foreach box [dict get $pin_boxes "$macro_name $name"] {
          lassign $box bl bb br bt
          if {$cl >= $bl - $margin && $cr <= $br + $margin && $cb >= $bb - $margin && $ct <= $bt + $margin} {
            set exempt 1
            break
          }
        }
      }
      if {$exempt} {
        incr pin_access
        continue
      }
      if {$kind eq "tile" && [depth $part [list $xl $yl $xh $yh]] <= $edge} {
        incr edge_shapes
        if {[incr edge_shown] <= 5} {
          record edge [plain $name] $layer $macro_name [um $x1] [um $y1]
        }
        continue
      }
      dict incr violations $kind
      if {[incr shown] <= 20} {
        record violation [plain $name] $layer $macro_name [um $x1] [um $y1]
      }
    }
    if {$keep && $x1 == $x2 && $y1 != $y2} {
      set part [clip $shape $spine]
      if {$part ne "" && [lindex $part 0] > [lindex $spine 0] && [lindex $part 0] < [lindex $spine 2]} {
        set inside [expr {[lindex $part 3] - [lindex $part 1]}]
        if {$layer in {Metal2 Metal4}} {
          incr spine_good $inside
        } elseif {$inside > 10 * $micron} {
          incr spine_other $inside
        }
      }
    }
  }
  if {$keep} {
    record figures [dict get $wanted $net] [um $length] [join [lsort [dict keys $layers]] ,] [um $spine_good] \
      [um $spine_other] {*}[concat {*}[lmap {macro run} $over {list $macro [um $run]}]]
  }
}
record chip signal_nets $signal_nets routed $routed_nets unrouted $unrouted_nets pin_access $pin_access \
  tile_edge $edge_shapes
record chip over_sram_off_metal5 [dict get $violations sram] over_tile_off_metal5 [dict get $violations tile] \
  above_metal5 [dict get $violations top_metal]

if {$lengths ne ""} {
  close $lengths
}
record done
close $report
puts "bus_plan: measured [dict size $buses] buses, [dict size $wanted] of their nets and $signal_nets signal nets"
