# Clock group balance on the global routes
# The top's tree and the three tile rows reach their registers at different times, since the tiles' own trees sit
# below their clock pins. Each tile row is delayed at its root until its earliest register is clocked with the
# top's earliest, since buffers can only add delay. The tiles count with the internal latency of their timing view.
source flow/chip_skew.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tile_min [internal_latency slow clk min]
set tile_max [internal_latency slow clk max]

# Earliest and latest late arrival at the slow corner of each group, by the group's root buffer
proc group_arrivals {} {
  global tile_min tile_max
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {[regexp {^(clk_tiles_[0-9]+)$} $net -> root]} {
      set low [expr {$arrival + $tile_min}]
      set high [expr {$arrival + $tile_max}]
    } elseif {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        && [clock_group_of [[sta::sta_to_db_pin $pin] getNet]] ne ""} {
      set root clk_centre
      set low $arrival
      set high $arrival
    } else {
      continue
    }
    if {![dict exists $groups $root]} {
      dict set groups $root [list $low $high]
    }
    lassign [dict get $groups $root] early late
    dict set groups $root [list [expr {min($early, $low)}] [expr {max($late, $high)}]]
  }
  return $groups
}

# Put one delay buffer ahead of a group's root buffer. The buffer and its net must not share a name, which a
# Verilog netlist can't hold.
proc delay_group {root} {
  global block micron balance_buffer
  set root_buffer [$block findInst ${root}_buffer]
  set input [$root_buffer findITerm A]
  set index 0
  while {[$block findNet ${root}_delay_${index}] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] ${root}_delay_${index}_buffer]
  lassign [$root_buffer getLocation] x y
  $inst setLocation [expr {$x - round(($index + 1) * 4 * $micron)}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${root}_delay_${index}]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$input getNet]
  [$inst findITerm X] connect $output
  $input disconnect
  $input connect $output
}

# Balance the gates against the ungated registers again on the global routes, where the gates' feed and their own
# trees read later than on the placement's estimate. A gate whose registers come more than a buffer before the
# ungated registers' latest takes delay buffers at its clock pin, and one whose registers come more than half a
# buffer after it gives back the delay buffers that the clock stage put there, or with none left, takes its clock
# from one level nearer the gates' tap.
for {set round 0} {$round < 3} {incr round} {
  set groups [gate_group_arrivals]
  set target [latest_of $groups ungated]
  set edits {}
  dict for {group span} $groups {
    if {![string match u_* $group]} continue
    set gap [expr {$target - [lindex $span 1]}]
    if {$gap >= $gate_delay_step} {
      lappend edits [list $group [expr {int(floor($gap / $gate_delay_step))}]]
    } elseif {$gap < -$gate_delay_step / 2} {
      lappend edits [list $group [expr {-int(round(-$gap / $gate_delay_step))}]]
    }
  }
  utl::info FLW 133 [format "Round %d: %d gates move toward the ungated registers' latest, %.3f ns." $round \
    [llength $edits] $target]
  if {![llength $edits]} break
  global_route -start_incremental
  foreach item $edits {
    lassign $item group count
    set pin [group_root_pin $group]
    set prefix [string map {. _ \\ {} [ _ ] _} [[$pin getInst] getName]]_clock
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead $pin $prefix
    }
    for {set index 0} {$index < -$count} {incr index} {
      if {![delay_remove $pin]} {
        lift_gate $pin
        break
      }
    }
  }
  global_connect
  detailed_placement
  $tile_master setType CORE
  global_route -end_incremental
  $tile_master setType BLOCK
  estimate_parasitics -global_routing
}
set spans [dict values [gate_group_arrivals]]
utl::info FLW 134 [format "Balanced: the top's groups clock their registers from %.3f to %.3f ns." \
  [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]

# Delay each tile row by one buffer a round while its earliest register is clocked more than half a buffer ahead
# of the top's earliest, each round routed and timed again. The top's tree is never delayed, since its latest
# register sets the insertion delay, and a buffer's delay was seen to range from 0.13 to 0.26 ns with its wire.
set balance_buffer sg13g2_buf_4
set buffer_delay 0.13
for {set round 0} {$round < 6} {incr round} {
  set groups [group_arrivals]
  set target [lindex [dict get $groups clk_centre] 0]
  dict for {root span} $groups {
    utl::info FLW 130 [format "Round %d: %s clocks its registers from %.3f to %.3f ns." $round $root {*}$span]
  }
  set late {}
  dict for {root span} $groups {
    if {$root ne "clk_centre" && $target - [lindex $span 0] > $buffer_delay / 2} {
      lappend late $root
    }
  }
  if {![llength $late]} break
  utl::info FLW 131 "Round $round: a delay buffer ahead of $late"
  global_route -start_incremental
  foreach root $late {
    delay_group $root
  }
  global_connect
  detailed_placement
  $tile_master setType CORE
  global_route -end_incremental
  $tile_master setType BLOCK
  estimate_parasitics -global_routing
}
dict for {root span} [group_arrivals] {
  utl::info FLW 132 [format "Balanced: %s clocks its registers from %.3f to %.3f ns." $root {*}$span]
}

# Estimate every net once on the placement, which clears the nets that the edits marked, since the repairs stop
# on marked nets (EST-0104) and the estimate on the global routes leaves the marks
estimate_parasitics -placement
estimate_parasitics -global_routing
