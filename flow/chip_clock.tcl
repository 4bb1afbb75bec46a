# Chip clock tree
source flow/open.tcl
open_stage 6_place
set_thread_count $place_threads
set_dont_use $dont_use
set reports $build/reports
source flow/chip_skew.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $micron}]
set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $micron}]

# Keep the dac_clk delay line as synthesized
set_dont_touch [get_cells u_core.u_port_regs.u_dac_clk_delay*]

# Clone clock inverters next to their registers
repair_clock_inverters

# Place one tree buffer near x, y on the site grid, driving a new net. The buffer and its net must not share a
# name, which a Verilog netlist can't hold.
proc tree_buffer {name x y input} {
  global block micron core_x core_y clock_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_buffer]
  set x [expr {$core_x + round(($x - $core_x) / 0.48) * 0.48}]
  set y [expr {$core_y + round(($y - $core_y) / 3.78) * 3.78}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Sort the clk loads: tiles, SRAM clock pins and the top's registers
set root [core_net clk]
set tile_pins {}
set sram_pins {}
set top_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isPad]} continue
  if {$master eq "tlt_channel"} {
    lappend tile_pins $iterm
  } elseif {$master in $sram_macros} {
    lappend sram_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
utl::info FLW 90 "clk drives [llength $tile_pins] tiles and [llength $sram_pins] SRAM clock pins."

# Route the trunk from the pad along the band between the south result bank and the first tile row, then up the
# spine, with a buffer at every trunk step
set pad_pin {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_pin $iterm
  }
}
lassign [centre_of [$pad_pin getInst]] pad_x pad_y
set tile_bottom 1e9
set tile_top 0
foreach name [instances_of tlt_channel] {
  set box [[$block findInst $name] getBBox]
  set tile_bottom [expr {min($tile_bottom, double([$box yMin]) / $micron)}]
  set tile_top [expr {max($tile_top, double([$box yMax]) / $micron)}]
}
set bank_top 0
foreach name [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < [$core yMin] + 1000} {
    set bank_top [expr {double([$box yMax]) / $micron}]
  }
}
set band_y [expr {($bank_top + $tile_bottom) / 2}]
set trunk_end [expr {$centre_y - $clock_trunk_end}]
set corners [list [list $pad_x [expr {$core_y + 5.0}]] [list $pad_x $band_y] [list $centre_x $band_y] \
  [list $centre_x $trunk_end]]
set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set steps [expr {int(ceil($length / $clock_trunk_step))}]
set net $root
set trunk_nets {}
for {set step 0} {$step <= $steps} {incr step} {
  # Walk the path to this step's distance
  set distance [expr {$length * $step / $steps}]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $leg || $to eq [lindex $corners end]} {
      set fraction [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
      set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
      break
    }
    set distance [expr {$distance - $leg}]
  }
  set net [tree_buffer clk_trunk_$step $x $y $net]
  lappend trunk_nets $net
}
utl::info FLW 91 [format "Trunk of %d buffers over %.0f um, ending at %.1f %.1f." [expr {$steps + 1}] $length $x $y]

# Hang each row of tiles on a buffer in the spine, fed through one buffer at the middle row from the trunk beside
# the centre tap, because the tiles' own trees take about 1.1 ns and the top's registers sit further down the tree
set rows [dict create]
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}
set heights [lsort -integer [dict keys $rows]]
set middle [expr {double([lindex $heights [expr {[llength $heights] / 2}]]) / $micron}]
set feed [tree_buffer clk_tiles $centre_x $middle [lindex $trunk_nets end-$clock_tile_feed]]
foreach row $heights {
  set output [tree_buffer clk_tiles_[expr {round($row / $micron)}] $centre_x [expr {double($row) / $micron}] $feed]
  foreach iterm [dict get $rows $row] {
    $iterm disconnect
    $iterm connect $output
  }
}

# Hang the clock gates on one tap at the centre and the ungated registers on a second, below which the tree builder
# balances each set. With an H-tree to four quadrant taps it built each quadrant apart, one level deeper in the west,
# and the quadrants spread over 1.0 ns at the slow corner, where one tree spread 0.36 ns. The ungated registers
# don't wait behind a gate, so their tap is delayed later to meet the gated registers.
set last [lindex $trunk_nets end]
set centre [tree_buffer clk_centre $centre_x $centre_y $last]
set centre_regs [tree_buffer clk_centre_regs $centre_x [expr {$centre_y + 3.78}] $last]
set tap_nets [list [$centre getName] [$centre_regs getName]]
set gate_pins 0
foreach iterm $top_pins {
  $iterm disconnect
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $centre
    incr gate_pins
  } else {
    $iterm connect $centre_regs
  }
}
utl::info FLW 92 "The centre taps drive $gate_pins clock gates and [expr {[llength $top_pins] - $gate_pins}] clk pins."

# Free the SRAM clock pins, which go on the register tree's leaves once it is built, because the tree builder would
# clock them apart from the registers on a macro tree of their own
foreach iterm $sram_pins {
  $iterm disconnect
}

# Legalize the trunk, centre and tile buffers, and hold them where they stand
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Gated clocks and the ADC and SPI clocks behind their test multiplexers need nets of their own in the list. A gated
# net's hierarchical name holds escaped brackets, which the tree builder's net list loses, so each takes a plain name.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename [string map {\\ {} [ _ ] _ . _} [$net getName]]
    lappend gated_nets $net
  }
}
foreach port {adc_clk spi_sclk} {
  foreach iterm [[core_net $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} continue
    lappend gated_nets [[[$iterm getInst] findITerm X] getNet]
  }
}
set gated_nets [lmap net $gated_nets {$net getName}]
utl::info FLW 93 "Building below [llength $tap_nets] taps and [llength $gated_nets] gated or multiplexed clocks."

# Build the tree below the register tap, behind the gates and behind the test multiplexers. The gates' tap is fed by
# hand below.
clock_tree_synthesis -clk_nets [concat [lrange $tap_nets 1 end] $gated_nets] -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load

# Give the tree's widest nets the largest buffer. Branch points that fall on a tile are moved to its edge, and one
# such net spread 1,258 um of wire with 204 ps of slew at the typical corner, against sign-off's 150 ps. Sizing
# keeps the tree's levels, where repeaters on those nets made the registers spread 0.26 ns further.
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) < $clock_wire_length * $micron} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $cts_buffers} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $clock_buffer]
      incr widened
    }
  }
}
utl::info FLW 88 "Gave $widened tree nets of $clock_wire_length um or more the $clock_buffer."

# Groups by place of at most size loads, each {x y iterm}: stripes across the x axis, each cut along y
proc place_groups {loads size} {
  set groups [expr {int(ceil(double([llength $loads]) / $size))}]
  set stripes [expr {int(ceil(sqrt($groups)))}]
  set stripe_size [expr {int(ceil(double([llength $loads]) / $stripes))}]
  set loads [lsort -real -index 0 $loads]
  set result {}
  for {set first 0} {$first < [llength $loads]} {incr first $stripe_size} {
    set stripe [lsort -real -index 1 [lrange $loads $first [expr {$first + $stripe_size - 1}]]]
    set part [expr {int(ceil(double([llength $stripe]) / ceil(double([llength $stripe]) / $size)))}]
    for {set start 0} {$start < [llength $stripe]} {incr start $part} {
      lappend result [lrange $stripe $start [expr {$start + $part - 1}]]
    }
  }
  return $result
}

# Split any tree net over the fanout limit into groups by place, each behind a buffer of the driver's kind, because
# at the taps' buffer spacing the small ADC tree's root drove all its branches directly
proc split_fanout {net} {
  global block micron clock_fanout
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [centre_of [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $clock_fanout} {
    return 0
  }
  set index 0
  foreach group [place_groups $loads $clock_fanout] {
    hang_loads $net [[$driver getInst] getMaster] [$net getName]_split_$index $group
    incr index
  }
  utl::info FLW 99 "Split [$net getName] over $index buffers."
  split_fanout $net
  return $index
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]]} {
    split_fanout $net
  }
}

# Feed the clock gates from their tap by hand, a level at a time, in groups by place behind buffers of the tap's
# kind. The tree builder's H-tree to the gates, few and spread over the whole core, took six levels of buffers spaced
# for wire length, and the registers behind the gates then came about 0.5 ns after the ungated ones.
set gate_tap [$block findNet clk_centre]
set gate_master [[ord::get_db] findMaster $clock_buffer]
for {set level 0} {[llength [$gate_tap getITerms]] - 1 > $gate_feed_fanout} {incr level} {
  set loads {}
  foreach iterm [$gate_tap getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre_of [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
  }
  set index 0
  foreach group [place_groups $loads $gate_feed_fanout] {
    hang_loads $gate_tap $gate_master clk_gates_${level}_$index $group
    incr index
  }
  utl::info FLW 124 "Fed the clock gates at level $level through $index buffers."
}

# Put the registers that a tree net reaches over the long-net length from its driver behind a buffer beside them. The
# tree builder hangs a few registers straight on a branch net, and three such on one net saw 158.5 ps of slew at the
# typical corner, against sign-off's 150 ps, and arrived a buffer earlier than their neighbours.
set separated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [centre_of [$driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [centre_of [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_wire_length} {
      lappend far [list $x $y $iterm]
    }
  }
  if {![llength $far]} continue
  hang_loads $net [[ord::get_db] findMaster [lindex $cts_buffers 0]] [$net getName]_far $far
  incr separated [llength $far]
}
utl::info FLW 117 "Put $separated registers far from their tree net's driver behind buffers of their own."
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# The register that drives an SRAM port's first address bit, through any buffers
proc address_register {iterm} {
  set port [string index [[$iterm getMTerm] getName] 0]
  set pin [[$iterm getInst] findITerm ${port}_ADDR\[0\]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return $clock
    }
    set pin {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      return {}
    }
  }
  return {}
}

# The net that drives a tree buffer's input
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# Give each SRAM a clock buffer of its own beside its clock pins, fed from the ungated net one level above the leaf
# of its address registers, so that the SRAM is clocked with its registers and never behind a gate. A bank across the centre line had its SRAM on
# one tap and its address registers on the other, and missed hold by 0.46 ns at the slow corner. An SRAM whose
# registers aren't found, or whose nets are full or far, takes the nearest leaf with room.
set sram_feed_reach 400.0
set placed_pins {}
foreach name [concat {*}[lmap master $sram_macros {instances_of $master}]] {
  set pins [lmap iterm $sram_pins {if {[[$iterm getInst] getName] ne $name} continue; set iterm}]
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + double([$box xMin] + [$box xMax]) / 2 / $micron / [llength $pins]}]
    set y [expr {$y + double([$box yMin] + [$box yMax]) / 2 / $micron / [llength $pins]}]
  }
  set feed NULL
  foreach iterm $pins {
    set register [address_register $iterm]
    if {$register eq ""} continue
    set leaf [$register getNet]
    foreach net [list [parent_net $leaf] $leaf] {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $clock_fanout} continue
      if {[clock_group_of $net] ne "ungated"} continue
      set driver [lindex [lmap other [$net getITerms] {if {![$other isOutputSignal]} continue; set other}] 0]
      lassign [centre_of [$driver getInst]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_feed_reach} continue
      set feed $net
      break
    }
    if {$feed ne "NULL"} break
  }
  if {$feed eq "NULL"} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] ${name}_clock_buffer]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    $iterm connect $output
    lappend placed_pins $iterm
  }
  utl::info FLW 97 "$name clocked by its own buffer from [$feed getName]."
}

# Hang each other SRAM clock pin on the nearest leaf of the ungated tree with room under the fanout limit
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_group_of $net] ne "ungated"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[centre_of [$iterm getInst]]]
    }
  }
}
foreach iterm $sram_pins {
  if {$iterm in $placed_pins} continue
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
  set best {}
  set nearest 1e9
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[llength [$net getITerms]] > $clock_fanout} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 94 "No clock leaf has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
  utl::info FLW 95 [format "%s/%s on %s, %.0f um away." [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] $nearest]
}

global_connect
detailed_placement

# Stop on a tree buffer over the kit's fanout limit
estimate_parasitics -placement
tee -variable fanout {report_check_types -max_fanout -violators}
if {[string match *VIOLATED* $fanout]} {
  utl::error FLW 50 "The clock tree breaks the fanout limit."
}

# Time the tree in a session of its own. After the tree builder, this session read the clock nets 0.3 to 0.9 ns
# slower than a fresh session of the same database did, and than the global routes later did.
save_stage 7_tree
