# Chip scan chains

# Chain c enters at adc_i[c] and passes tiles c, c + 4 and so on in the RTL. The top's registers go between its
# last tile and the DAC pin's test multiplexer, in height bands sized so that the chains come out equally long.
set tiles [instances_of tlt_channel]
set block [ord::get_db_block]
set file [open $::env(TILE_SCAN)]
set tile_registers [string trim [read $file]]
close $file

# Gather the output port registers and the delay line, without the logic between them, in a box beside the dac_clk pad, west of the east replica
# column, so that one clock leaf group serves them all. They are put on the rows there after global placement and
# held firm, because a fence during global placement cost the rest of the core a fifth of its wire length, and a
# fence made afterwards crashed the legalizer.
set micron [$block getDbUnitsPerMicron]
set pad_box {}
foreach iterm [[core_net dac_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_box [[$iterm getInst] getBBox]
  }
}
set bank_left 1e12
foreach name [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] > [$pad_box xMin] / 2} {
    set bank_left [expr {min($bank_left, [$box xMin])}]
  }
}
lassign $port_fence fence_width fence_height
set fence_right [expr {$bank_left - round($macro_halo * $micron)}]
set fence_left [expr {$fence_right - round($fence_width * $micron)}]
set fence_bottom [expr {([$pad_box yMin] + [$pad_box yMax]) / 2 - round($fence_height * $micron / 2)}]
set port_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_port_regs.* [$inst getName]] && ![string match u_core.u_port_regs.cell_* [$inst getName]]} {
    lappend port_cells $inst
  }
}

# Hold the buffers that drive the DAC pads in the box too. Global placement leaves them where the registers first
# stood, beside the registers' own load logic 350 um south, so the pad wires ran back past the registers.
foreach bterm [$block getBTerms] {
  if {![string match dac_data* [$bterm getName]]} continue
  set net [core_net [$bterm getName]]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    # The test multiplexer of a DAC bit that carries scan data joins the box too, and ends the walk. Left out, one
    # stood 330 um from its register beside another load, and its pad way ran 1,778 um against the plan's 1,570 um.
    if {[string match u_core.u_port_regs.cell_* [$driver getName]]} {
      lappend port_cells $driver
      break
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    lappend port_cells $driver
    set net [[$driver findITerm A] getNet]
  }
}
set fence_top [expr {$fence_bottom + round($fence_height * $micron)}]
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_cells]
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box yMin] < $fence_bottom || [$box yMax] > $fence_top || [$box xMax] <= $fence_left || [$box xMin] >= $fence_right} {
    continue
  }
  # Leave a gap between cells for the placement padding and for resizing
  set site [$row getSpacing]
  set gap [expr {int(ceil($port_gap * $micron / $site)) * $site}]
  set x [expr {[$box xMin] + int(ceil(double(max(0, $fence_left + $gap / 2 - [$box xMin])) / $site)) * $site}]
  set end [expr {min($fence_right, [$box xMax]) - $gap / 2}]
  while {[llength $cells] && $x + [[[lindex $cells 0] getMaster] getWidth] <= $end} {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + int(ceil(double([[$inst getMaster] getWidth]) / $site)) * $site + $gap}]
  }
}
if {[llength $cells]} {
  utl::error FLW 64 "[llength $cells] port cells do not fit in the box beside the dac_clk pad."
}
utl::info FLW 62 [format "Placed %d port cells in %.2f %.2f %.2f %.2f and held them there." [llength $port_cells] \
  [expr {double($fence_left) / $micron}] [expr {double($fence_bottom) / $micron}] \
  [expr {double($fence_right) / $micron}] [expr {double($fence_top) / $micron}]]

# Sort the top's core tree registers by height, each synchronizer's second stage at its first stage's height, and
# gather each multiplexed tree's registers as one run
set keyed {}
set runs [dict create]
foreach inst [scan_registers] {
  set tree [feeding_tree [[$inst findITerm CLK] getNet]]
  if {$tree ne "clk"} {
    dict lappend runs $tree $inst
    continue
  }
  set name [$inst getName]
  if {[string match *stage2* $name]} {
    set partner [$block findInst [string map {stage2 stage1} $name]]
    set y [[$partner getBBox] yMin]
  } else {
    set y [[$inst getBBox] yMin]
  }
  lappend keyed [list $y $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set count [expr {[llength $keyed] + [tcl::mathop::+ 0 {*}[lmap {tree insts} $runs {llength $insts}]]}]

# Give each run to the chain whose band of heights holds its registers' mean height
set inside {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend inside [expr {$tile_registers * (([llength $tiles] - 1 - $chain) / $scan_chains + 1)}]
}
set length [expr {double($count + [tcl::mathop::+ {*}$inside]) / $scan_chains}]
set heights [lmap item $keyed {lindex $item 0}]
set chain_runs [lrepeat $scan_chains {}]
foreach {tree insts} $runs {
  set mean [expr {[tcl::mathop::+ {*}[lmap inst $insts {[$inst getBBox] yMin}]] / double([llength $insts])}]
  set below 0
  foreach height $heights {
    incr below [expr {$height < $mean}]
  }
  set chain 0
  set filled 0.0
  while {$chain < $scan_chains - 1 && $filled + $length - [lindex $inside $chain] <= $below} {
    set filled [expr {$filled + $length - [lindex $inside $chain]}]
    incr chain
  }
  lset chain_runs $chain [concat [lindex $chain_runs $chain] [list $tree $insts]]
  lset inside $chain [expr {[lindex $inside $chain] + [llength $insts]}]
  utl::info FLW 23 "The $tree tree's [llength $insts] registers go on chain $chain."
}

# Share the core tree's registers out so that every chain adds up to the same length
set first 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set keyed_count [llength $keyed]
  if {$chain == $scan_chains - 1} {
    set last [expr {$keyed_count - 1}]
  } else {
    set last [expr {$first + round($length - [lindex $inside $chain]) - 1}]
  }
  # Move the cut above a first stage so that its second stage stays in the same chain
  while {$last < $keyed_count - 1 && [string match *stage1* [[lindex $keyed $last 1] getName]]} {
    incr last
  }
  set order [serpentine [lmap item [lrange $keyed $first $last] {lindex $item 1}] $scan_band]
  set core_names [lmap inst $order {$inst getName}]
  set first [expr {$last + 1}]

  # Splice each run in after the core register nearest its start, and close it with a lockup latch unless it ends
  # the chain
  foreach {tree insts} [lindex $chain_runs $chain] {
    set run [serpentine $insts $scan_band]
    lassign [[lindex $run 0] getLocation] run_x run_y
    set nearest 0
    set best 1e18
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {[string match *stage1* [$inst getName]] || [$inst getName] ni $core_names} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
      if {$distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    if {$nearest < [llength $order] - 1} {
      lappend run [lockup_latch scan_lockup_[string map {_clk "" _sclk ""} $tree] [lindex $run end]]
      incr latches
    }
    set order [concat [lrange $order 0 $nearest] $run [lrange $order [expr {$nearest + 1}] end]]
    utl::info FLW 24 [format "Chain %d takes the %s run after %s, %.0f um from its start." $chain $tree \
      [[lindex $order $nearest] getName] [expr {$best / 1000.0}]]
  }

  # Stitch the chain's top part after its last tile
  set tail_tile [lindex $tiles [expr {$chain + $scan_chains * (([llength $tiles] - 1 - $chain) / $scan_chains)}]]
  set tail [[[$block findInst $tail_tile] findITerm scan_out] getNet]
  stitch_chain $chain $order $tail $tail
}
utl::info FLW 25 "Added $latches lockup latches."
