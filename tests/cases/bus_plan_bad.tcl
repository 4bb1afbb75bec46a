# Chip with one ADC wire dropped to Metal3 over a replica bank and one DAC wire detoured
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the replica banks
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $banks] == 0} {
  puts "bus_plan_bad: no replica bank"
  exit 1
}

proc crosses {x1 y1 x2 y2} {
  foreach bank $::banks {
    lassign $bank xl yl xh yh
    if {$y1 == $y2 && $y1 > $yl && $y1 < $yh && max($x1, $x2) > $xl && min($x1, $x2) < $xh} {
      return 1
    }
  }
  return 0
}

# Read a wire back as a list of steps that the encoder can replay
proc steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while 1 {
    set op [$decoder next]
    switch $op {
      12 { break }
      0 - 1 - 2 - 3 { lappend steps [list path [[$decoder getLayer] getName]] }
      4 - 5 { lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]] }
      6 { lappend steps [list via [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getTechVia]] }
    }
  }
  return $steps
}

# Take the first ADC pad net, from the north, with a Metal5 run across a bank
set target ""
foreach position {16 15 14 13 12 11 10 09 08 07 06 05 04 03 02} {
  set pad [$block findInst u_pad_w$position.u_cell]
  if {$pad eq "NULL"} continue
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set layer ""
  set previous ""
  foreach step [steps [$net getWire]] {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set previous ""
      }
      point {
        set point [lrange $step 1 2]
        if {$previous ne "" && $layer eq "Metal5" && [crosses {*}$previous {*}$point]} {
          set target $net
          break
        }
        set previous $point
      }
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  puts "bus_plan_bad: no ADC wire crosses a replica bank on Metal5"
  exit 1
}

# Replay the wire with that run on Metal3
set steps [steps [$target getWire]]
set encoder [odb::dbWireEncoder]
$encoder begin [$target getWire]
set layer ""
set previous ""
set moved 0
foreach step $steps {
  switch [lindex $step 0] {
    path {
      set layer [lindex $step 1]
      set previous ""
      $encoder newPath [$tech findLayer $layer] ROUTED
    }
    point {
      set point [lrange $step 1 2]
      if {!$moved && $previous ne "" && $layer eq "Metal5" && [crosses {*}$previous {*}$point]} {
        $encoder newPath [$tech findLayer Metal3] ROUTED
        $encoder addPoint {*}$previous
        $encoder addPoint {*}$point
        $encoder newPath [$tech findLayer Metal5] ROUTED
        puts "bus_plan_bad: [$target getName] from $previous to $point moved to Metal3"
        set moved 1
      }
      $encoder addPoint {*}$point
      set previous $point
    }
    via { $encoder addVia [lindex $step 1] }
    tech_via { $encoder addTechVia [lindex $step 1] }
  }
}
$encoder end

# Take the first DAC pad net with a straight run of 10 um or more
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set detour [expr {1000 * [$block getDbUnitsPerMicron]}]
set straight [expr {10 * [$block getDbUnitsPerMicron]}]
set target ""
foreach position {03 04 05 06 07 09 11 12 13 14 15} {
  set pad [$block findInst u_pad_e$position.g_strong.u_cell]
  if {$pad eq "NULL"} continue
  set net [[$pad findITerm c2p] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set previous ""
  foreach step [steps [$net getWire]] {
    switch [lindex $step 0] {
      path { set previous "" }
      point {
        set point [lrange $step 1 2]
        if {$previous ne "" && abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) >= $straight} {
          set target $net
          break
        }
        set previous $point
      }
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  puts "bus_plan_bad: no DAC wire has a straight run"
  exit 1
}

# Replay that wire with a U of 1000 um towards the die's middle on its first straight run
set steps [steps [$target getWire]]
set encoder [odb::dbWireEncoder]
$encoder begin [$target getWire]
set previous ""
set moved 0
foreach step $steps {
  switch [lindex $step 0] {
    path {
      set previous ""
      $encoder newPath [$tech findLayer [lindex $step 1]] ROUTED
    }
    point {
      set point [lrange $step 1 2]
      lassign $previous x1 y1
      lassign $point x2 y2
      if {!$moved && $previous ne "" && abs($x2 - $x1) + abs($y2 - $y1) >= $straight} {
        if {$y1 == $y2} {
          set offset [expr {$y1 < $middle_y ? $detour : -$detour}]
          $encoder addPoint $x1 [expr {$y1 + $offset}]
          $encoder addPoint $x2 [expr {$y2 + $offset}]
        } else {
          set offset [expr {$x1 < $middle_x ? $detour : -$detour}]
          $encoder addPoint [expr {$x1 + $offset}] $y1
          $encoder addPoint [expr {$x2 + $offset}] $y2
        }
        puts "bus_plan_bad: [$target getName] from $previous to $point detoured by 2 x 1000 um"
        set moved 1
      }
      $encoder addPoint {*}$point
      set previous $point
    }
    via { $encoder addVia [lindex $step 1] }
    tech_via { $encoder addTechVia [lindex $step 1] }
  }
}
$encoder end
write_db $::env(BAD_DATABASE)
puts "bus_plan_bad: written $::env(BAD_DATABASE)"
