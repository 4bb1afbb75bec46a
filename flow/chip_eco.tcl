# Chip ECO on the routed database
source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_INPUT) {slow typ fast}
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set_dont_use $dont_use
set reports $build/reports
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster tlt_channel]
source flow/chip_access.tcl
source flow/bus_guard.tcl
bus_guard_load
bus_guard_trace

# Read the routed wires' parasitics for every corner, since the SRAMs' slew limits are tighter at the typical one
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF_PATTERN)]
}

# Note every cell's master and place, and the net on each of its pins, to find the nets that the repair touches.
# The two are kept apart: a cell whose master and place stay is held in place, and of its nets only those whose pins
# changed count as touched. Counting every net of a cell whose one pin was rewired took all of an SRAM's nets into
# the reroute, 1,019 nets for 14 cell edits in release 1.5's second round, and the reroute beside them cost a steering
# path 0.39 ns.
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc cell_nets {inst} {
  return [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
}
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_place $inst]
  dict set before_nets [$inst getName] [cell_nets $inst]
}

# Note the SRAM inputs over their slew limit, and those short of hold, on the extracted wires
tee -quiet -variable limits {report_check_types -max_slew -violators}
set sram_pins {}
set slew_drivers {}
foreach line [split $limits "\n"] {
  if {[regexp {^(\S+\.u_macro/\S+)\s.*VIOLATED} $line -> pin]} {
    lappend sram_pins $pin
  } elseif {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match u_pad_* $pin]} {
    set load [get_pins -quiet $pin]
    if {$load eq ""} {
      utl::error FLW 122 "The pin $pin over its slew limit is not found."
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
      lappend slew_drivers [get_full_name $driver]
    }
  }
}
# Note the output pins over their capacitance limit: a register's output gets a buffer beside it, like a slow driver,
# and an SRAM output gets one outside the bank's halo, since a replica bank's write data register reached 324 fF and
# a collector bank's data output 67.5 fF against their 300 and 64 fF limits on the routed wires
tee -quiet -variable limits {report_check_types -max_capacitance -violators}
set sram_outputs {}
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin] || [string match u_pad_* $pin]} continue
  if {[get_pins -quiet $pin] eq ""} {
    utl::error FLW 163 "The pin $pin over its capacitance limit is not found."
  }
  if {[string match *.u_macro/* $pin]} {
    lappend sram_outputs $pin
  } else {
    lappend slew_drivers $pin
  }
}
# Note too the SRAM inputs within eco_sram_slew of their limit at the slow corner. A collector bank's data pins
# hang on wires of 1.4 to 1.8 mm, and each round's reroute beside the new buffers pushed other pins of the same bank
# over the limit (0.47 to 1.17 ns at A_DIN[53]), so that two rounds left two pins over it.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string match *_CLK [get_name $pin]] && $slew ne "" && $slew > $eco_sram_slew} {
    lappend sram_pins [get_full_name $pin]
  }
}
set hold_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {[get_property $pin slack_min] < 0} {
    lappend hold_pins [get_full_name $pin]
  }
}

# Start the route, then size up the cells of the failing setup paths while every net still has its extracted wire.
# Sizing comes first and without buffering, because the resizer times each net that it changes on global-route
# estimates, and after a slew repair's buffers it read -1.54 ns where the extracted chip had -0.31 ns.
remove_fillers
$tile_master setType CORE
global_route -start_incremental
$tile_master setType BLOCK
set_false_path -to [get_ports dac_data*]
set_case_analysis 0 [get_ports test_mode]

# Note hold in each mode before repair. The functional setting alone hid the shift mode's links out of the test
# multiplexers' trees, which it times against adc_clk and spi_sclk, where hold is waived.
proc note_hold {name} {
  set worst 1.0
  foreach mode {func shift} {
    shift_case [expr {$mode eq "shift"}]
    set worst [expr {min($worst, [sta::worst_slack_cmd min] * 1e9)}]
    tee -quiet -file $::reports/$::env(ECO_OUTPUT)_hold_${mode}_$name.txt \
      {report_checks -path_delay min -group_path_count 20 -format end}
    shift_case 0
  }
  return $worst
}
set hold_misses [expr {[note_hold before] < $hold_margin}]
source flow/chip_eco_clock.tcl
if {$clock_edits} {
  set hold_misses 1
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -skip_size_down

# Put a buffer beside each gate that still drives the wire of a path within eco_driver_margin of a miss with a slow
# edge, since the multiplexer's sg13g2_a221oi_1, sg13g2_o21ai_1 and sg13g2_nand3_1 have no larger size, nor has the
# CORDIC's sg13g2_xnor2_1. Its new net is routed, not estimated.
# Buffer the drivers of pins over their slew limit too: a steering gate's routed wire, with an antenna diode on it,
# reached 2.59 ns against 2.507 ns at the slow corner, which no repair after detailed routing had looked at.
# An output over its capacitance limit, noted above, is buffered in the same way.
# A new buffer is one more repeater on every planned way through the net, which the bus plan bounds (Bus plan page,
# Holding the plan in the flow). Where a way stage through the net has no room left, a driver that is itself a
# buffer takes a larger size instead, and a gate whose one load is a buffer takes that buffer beside it, a size
# larger, so that the gate drives a short wire and the way keeps its count.
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $eco_driver_buffer]
set driver_size [regsub {^sg13g2_buf_} $eco_driver_buffer {}]
proc larger_buffer {inst} {
  set size [regsub {^sg13g2_buf_} [[$inst getMaster] getName] {}]
  foreach larger {2 4 8} {
    if {$larger > $size && $larger >= $::driver_size} {
      return [[ord::get_db] findMaster sg13g2_buf_$larger]
    }
  }
  return NULL
}
set drivers 0
set upsized 0
set moved 0
set left {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set over_slew [expr {[get_full_name $pin] in $slew_drivers}]
  if {!$over_slew && ([get_property $pin slack_max] >= $eco_driver_margin
                      || [get_property $pin slew_max] < $eco_driver_slew)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[[$inst getMaster] getType] ne "CORE" || (!$over_slew && [string match sg13g2_buf_* [[$inst getMaster] getName]])} {
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  if {[bus_guard_room [$net getName]] < 1} {
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $antenna_diode} {
        lappend loads [$load getInst]
      }
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [larger_buffer $inst] ne "NULL"} {
      $inst swapMaster [larger_buffer $inst]
      incr upsized
    } elseif {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]
              && [larger_buffer [lindex $loads 0]] ne "NULL"} {
      set load [lindex $loads 0]
      $load swapMaster [larger_buffer $load]
      $load setLocation {*}[$inst getLocation]
      $load setPlacementStatus PLACED
      incr moved
    } else {
      lappend left [get_full_name $pin]
    }
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master driver_buffer_$::env(ECO_OUTPUT)_$drivers]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block driver_net_$::env(ECO_OUTPUT)_$drivers]
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  bus_guard_add [$net getName]
  incr drivers
}
utl::info FLW 118 "Buffered $drivers gates that drive a failing path with a slow edge or a pin over its slew limit."
utl::info FLW 196 "On planned ways at their repeater bound: upsized $upsized buffers, moved $moved buffers beside\
  their driving gates, and left [llength $left] drivers as they were[expr {[llength $left] ? " ([join $left {, }])" : ""}]."

# Put a buffer on an SRAM pin's net beside the pin, outside the bank's halo: ahead of an input, or behind an output
proc buffer_sram_pin {pin master name} {
  global block macro_halo
  set micron [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[bus_guard_room [[$iterm getNet] getName]] < 1} {
    utl::error FLW 197 "The SRAM pin $pin needs a buffer, and a planned way through it is at its repeater bound."
  }
  bus_guard_add [[$iterm getNet] getName]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [expr {round(($macro_halo + 5.0) * $micron)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_cell]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  if {[$iterm getIoType] eq "OUTPUT"} {
    # An output drives the buffer alone, and the buffer drives the pin's former loads
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
}

# Buffer the SRAM inputs over their slew limit. A slew repair judges these wires on global-route estimates, which
# fall short of the routed length, and left them over the limit.
set index 0
foreach pin [lsort -unique $sram_pins] {
  buffer_sram_pin $pin $sram_pin_buffer sram_pin_$::env(ECO_OUTPUT)_$index
  incr index
}
utl::info FLW 116 "Buffered $index SRAM inputs over their slew limit or near it."

# Buffer the SRAM outputs over their capacitance limit
set index 0
foreach pin [lsort -unique $sram_outputs] {
  buffer_sram_pin $pin $sram_pin_buffer sram_output_$::env(ECO_OUTPUT)_$index
  incr index
}
utl::info FLW 164 "Buffered $index SRAM outputs over their capacitance limit."

# Put a buffer before each SRAM input short of hold, which the hold repair left at -3 ps on a replica bank's address
set index 0
foreach pin [lsort -unique $hold_pins] {
  buffer_sram_pin $pin $sram_hold_cell sram_hold_$::env(ECO_OUTPUT)_$index
  incr index
}
utl::info FLW 120 "Delayed $index SRAM inputs short of hold."

# Repair hold only where the extracted wires show a miss. The slew repair is left out: it builds its buffer trees
# from global routes, which the sized cells' nets no longer reach (RSZ-0074).
if {$hold_misses} {
  bus_guard_hold
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
  shift_case 1
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
  shift_case 0
  bus_guard_release
}
utl::info FLW 121 [format "Worst hold after repair, as the repair reads it: %.4f ns." [note_hold after]]

# Delay each chain link that a 10% derate, in place of the constraints' 5%, leaves within chain_link_margin of a
# hold miss in the shift mode. A link's launch and capture registers can hang on distant leaves of the tree, whose
# clock paths share little, so the wider on-chip variation takes more than the hold repair's margin: release 1.3's
# worst link held by +0.051 ns and by -0.040 ns with the wider derate. The delay cell goes before the scan input or
# the lockup latch's data input, where the shift mode's setup has nanoseconds to spare. The global derates return
# to the constraints' 5% after.
set_timing_derate -early 0.90 -cell_delay
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.90 -net_delay
set_timing_derate -late 1.10 -net_delay
shift_case 1
set link_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"] {
  if {![regexp {^spare_\d+_flop_0/} [get_full_name $pin]]} {
    lappend link_pins $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_dllrq_1"] -filter "lib_pin_name == D"] {
  lappend link_pins $pin
}
set short_links {}
foreach pin $link_pins {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $chain_link_margin} {
    lappend short_links [list $pin $slack]
  }
}
shift_case 0
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set index 0
set delay_master [[ord::get_db] findMaster $chain_link_cell]
foreach item [lsort -real -index 1 $short_links] {
  lassign $item pin slack
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master chain_delay_$::env(ECO_OUTPUT)_$index]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block chain_delay_net_$::env(ECO_OUTPUT)_$index]
  $iterm disconnect
  $iterm connect $new_net
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new_net
  utl::info FLW 173 [format "Delayed chain link %s, %.4f ns with a 10%% derate." $name $slack]
  incr index
}
utl::info FLW 174 "Delayed $index chain links short of hold with a 10% derate."
bus_guard_check $::env(ECO_OUTPUT)

# Legalize the new and resized cells only, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_place $inst]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}

# Take the wires off every net of each cell that was added, moved or resized, and off each net that a pin left or
# joined on a cell that stayed
set touched [dict create]
proc touch {name} {
  global block touched
  if {$name eq ""} return
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched $name $net
  }
}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set nets [cell_nets $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_place $inst]} {
    foreach net $nets {
      touch $net
    }
    continue
  }
  foreach old [dict get $before_nets $name] new $nets {
    if {$old ne $new} {
      touch $old
      touch $new
    }
  }
}
dict for {name nets} $before_nets {
  if {![dict exists $present $name]} {
    foreach net $nets {
      touch $net
    }
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 110 "The ECO touched [dict size $touched] nets."
$tile_master setType CORE
global_route -end_incremental
$tile_master setType BLOCK
clear_tile_access $tile_master

# Route the touched nets, repair their antennas, and fill again
filler_placement $fill_cells
global_connect
set_routing_layers -signal [join $signal_layers -]
set options [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$options
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$options
  set violations [check_antennas]
}
if {![design_is_routed -verbose]} {
  utl::error FLW 111 "The ECO left unrouted nets."
}

# Count the router's remaining violations
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set summary $reports/$::env(ECO_OUTPUT)_route.txt
tee -file $summary [list puts "router violations $markers"]
tee -append -file $summary [list puts "antenna violations $violations"]
tee -append -file $summary {report_design_area}

save_stage $::env(ECO_OUTPUT)
