# Floorplan, scan and spare cell check
source flow/open.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Report a finding, failed or passed
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Edge of a box that a point is nearest to
proc nearest_edge {box x y} {
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Side that a macro's signal pins face, from their mean position
proc pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [nearest_edge [$inst getBBox] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Routing layers
set top [dict get {tile Metal4 chip Metal5} $level]
set highest [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[lindex $signal_layers end] ne $top || $highest ne $top} {
  fail "signal layers end at [lindex $signal_layers end] in the settings and $highest in the database, not $top"
} else {
  pass "signal routing ends at $top"
}

# Utilization: cells, and at the chip every macro's outline, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_window low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
} else {
  pass [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
}

# Spare cells
source scripts/check_spares.tcl

# Scan chains: follow each from its head through scan inputs to the end; spare flip-flops stay off them
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match ${spare_prefix}* [$inst getName]]} {
    dict set registers [$inst getName] 0
  }
}
# Loads reached from a net through buffers alone, which repair and hold fixing add
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Follow a chain from a net through scan inputs and lockup latches; give its registers and latches and the loads
# after the last
set lockup_master sg13g2_dllrq_1
proc follow {net} {
  global registers lockup_master
  set path {}
  while {1} {
    set loads [reached $net]
    set next ""
    set latch ""
    foreach load $loads {
      lassign $load kind term
      if {$kind ne "pin"} continue
      if {[[$term getMTerm] getName] eq "SCD"} {
        set next [$term getInst]
      } elseif {[[$term getMTerm] getName] eq "D" && [[[$term getInst] getMaster] getName] eq $lockup_master} {
        set latch [$term getInst]
      }
    }
    if {$next eq "" && $latch ne ""} {
      lappend path $latch
      set net [[$latch findITerm Q] getNet]
      continue
    }
    if {$next eq ""} {
      return [list $path $loads]
    }
    set name [$next getName]
    if {![dict exists $registers $name] || [dict get $registers $name]} {
      return [list $path $loads]
    }
    dict set registers $name 1
    lappend path $next
    set net [[$next findITerm Q] getNet]
  }
}

# Chip chain c: from adc_i[c] through tiles c, c + 4 and so on, then the top's registers, to the multiplexer before
# dac_data[c]
proc chain_tiles {chain} {
  global scan_chains
  set tiles [instances_of tlt_channel]
  set found {}
  for {set index $chain} {$index < [llength $tiles]} {incr index $scan_chains} {
    lappend found [[ord::get_db_block] findInst [lindex $tiles $index]]
  }
  return $found
}
proc check_chip_chain {chain head loads} {
  set tiles [chain_tiles $chain]
  set net [core_net "adc_i\[$chain\]"]
  foreach tile $tiles {
    set pin [$tile findITerm scan_in]
    if {[lsearch -exact [lmap load [reached $net] {lindex $load 1}] $pin] < 0} {
      fail "chain $chain: [$net getName] does not reach [$tile getName]/scan_in"
    }
    set net [[$tile findITerm scan_out] getNet]
  }
  set port_net [[[ord::get_db_block] findBTerm "dac_data\[$chain\]"] getNet]
  set found 0
  foreach load $loads {
    lassign $load kind term
    if {$kind ne "pin"} continue
    foreach output [[$term getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [reached [$output getNet]] {
        lassign $next kind other
        if {$kind eq "pin" && [[$other getMTerm] getName] eq "c2p"
            && [[[$other getInst] findITerm pad] getNet] eq $port_net} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "chain $chain does not end at the multiplexer before dac_data\[$chain\]"
  } else {
    pass "chain $chain runs from adc_i\[$chain\] through [llength $tiles] tiles to dac_data\[$chain\]"
  }
}

if {$level eq "chip"} {
  set file [open $::env(TILE_SCAN)]
  set tile_registers [string trim [read $file]]
  close $file
}
if {$level eq "tile"} {
  set heads [list [[$block findBTerm scan_in] getNet]]
} else {
  set heads {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [[[lindex [chain_tiles $chain] end] findITerm scan_out] getNet]
  }
}
set lengths {}
set crossings {}
set tree_runs [dict create]
foreach head $heads {
  lassign [follow $head] path loads

  # Note where the chain leaves a test-multiplexed clock tree, and whether a lockup latch on that tree's clock
  # closes the run there
  if {$level eq "chip"} {
    set previous clk
    set latched 0
    foreach inst $path {
      if {[[$inst getMaster] getName] eq $lockup_master} {
        if {[feeding_tree [[$inst findITerm GATE_N] getNet]] ne $previous} {
          fail "lockup latch [$inst getName] is not clocked from the $previous tree that launches its data"
        }
        set latched 1
        continue
      }
      set tree [feeding_tree [[$inst findITerm CLK] getNet]]
      if {$tree ne $previous} {
        if {$tree ne "clk"} {
          dict incr tree_runs $tree
        }
        if {$previous ne "clk" && !$latched} {
          fail "the chain passes from the $previous tree into the $tree tree at [$inst getName] without a lockup latch"
        }
        lappend crossings [list $previous $tree $latched]
      }
      set previous $tree
      set latched 0
    }
  }
  set elements $path
  set path {}
  foreach inst $elements {
    if {[[$inst getMaster] getName] ne $lockup_master} {
      lappend path $inst
    }
  }
  set last [lindex $path end]
  if {![llength $path]} {
    fail "no chain starts at [$head getName]"
    continue
  }
  if {[string match *stage1* [$last getName]]} {
    fail "the chain from [$head getName] ends on synchronizer stage [$last getName]"
  }
  foreach inst $path index [lrange [concat [lrange $path 1 end] {{}}] 0 end] {
    if {[string match *stage1* [$inst getName]] && ($index eq "" || [$index getName] ne [string map {stage1 stage2} [$inst getName]])} {
      fail "synchronizer stage [$inst getName] is not followed by its second stage"
    }
  }
  set ends [lmap load $loads {
    lassign $load kind term
    if {$kind eq "port"} {
      $term getName
    } else {
      string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }
  }]
  if {$level eq "tile" && "scan_out" ni $ends} {
    fail "the chain ends at $ends, not scan_out"
  }
  if {$level eq "chip"} {
    check_chip_chain [llength $lengths] $head $loads
  }
  if {$level eq "chip"} {
    lappend lengths [expr {[llength $path] + $tile_registers * [llength [chain_tiles [llength $lengths]]]}]
  } else {
    lappend lengths [llength $path]
  }
  puts "check_floorplan: chain from [$head getName]: [llength $path] registers, ending at $ends"
}
set loose [dict keys [dict filter $registers value 0]]
if {[llength $loose]} {
  fail "[llength $loose] scan registers are on no chain, such as [lindex $loose 0]"
} elseif {[llength $lengths] != [dict get {tile 1 chip 4} $level]} {
  fail "[llength $lengths] chains, not [dict get {tile 1 chip 4} $level]"
} elseif {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 2} {
  fail "chain lengths $lengths differ by more than 5%"
} else {
  pass "chains of $lengths registers, tiles included, hold every scan register"
}
if {$level eq "chip"} {
  set split [dict filter $tree_runs value {[2-9]*}]
  if {[dict size $split]} {
    fail "test-multiplexed trees lie in several runs on the chains: $split"
  } elseif {[dict size $tree_runs] != 2} {
    fail "the chains hold runs of [dict size $tree_runs] test-multiplexed trees, not 2"
  } else {
    set latched [llength [lsearch -all -index 2 $crossings 1]]
    pass "each test-multiplexed tree lies in one run, and [llength $crossings] tree crossings on the chains,\
      $latched through lockup latches, leave no run without one"
  }
}

# Tile: every pin on the spine edge, on its layer, in the planned order from south to north
if {$level eq "tile"} {
  set wrong {}
  set previous -1
  foreach name $pin_order {
    set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {[$bterm getName] ne $name && ![string match "$name\\\[*" [$bterm getName]]} continue
      $bterm getName
    }]]
    foreach bit $bits {
      set bterm [$block findBTerm $bit]
      lassign [$bterm getFirstPinLocation] found x y
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {[nearest_edge $die $x $y] ne $pin_side || [[$box getTechLayer] getName] ne $pin_layer || $y <= $previous} {
        lappend wrong $bit
      }
      set previous $y
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] pins are off the $pin_side edge, off $pin_layer or out of order, such as [lindex $wrong 0]"
  } else {
    pass "every pin is on the $pin_side edge on $pin_layer, in order"
  }
}

# Chip: macros by their planned edges and pin sides, the keep-out, and the pad order
if {$level eq "chip"} {
  set expected {
    RM_IHPSG13_2P_256x32_c2_bm_bist {{west east} {west east} {east west} {east west}}
    RM_IHPSG13_1P_256x64_c2_bm_bist {{north south} {south north}}
  }
  dict for {master sides} $expected {
    foreach name [instances_of $master] wanted $sides {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set edge [nearest_edge $core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [pin_side $inst]
      if {[list $edge $side] ne $wanted} {
        fail "$name stands at the $edge edge with pins $side, not [join $wanted { with pins }]"
      } else {
        pass "$name at the $edge edge, pins facing $side"
      }
    }
  }
  set tiles [instances_of tlt_channel]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach name $tiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set column [expr {[$box xMax] <= $centre ? "west" : "east"}]
    set toward [expr {$column eq "west" ? "east" : "west"}]
    set gap [expr {$column eq "west" ? $centre - [$box xMax] : [$box xMin] - $centre}]
    if {[pin_side $inst] ne $toward || abs($gap - $spine_width * $micron / 2) > 0.5 * $micron} {
      fail "tile $name in the $column column faces [pin_side $inst], [expr {$gap / double($micron)}] um from the spine's centre"
    }
  }
  pass "[llength $tiles] tiles face the spine"
  set x1 [expr {[$core xMin] + round([lindex $keep_out 0] * $micron)}]
  set y1 [expr {[$core yMin] + round([lindex $keep_out 1] * $micron)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $x1 && [$box yMin] < $y1} {
      fail "macro [$inst getName] enters the keep-out at the clock entry"
    }
  }
  pass "no macro in the keep-out"
  foreach {side list} $pads {
    set signals [lmap {signal cell} $list {set signal}]
    set placed {}
    foreach inst [$block getInsts] {
      if {![string match "u_pad_$side*" [$inst getName]] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set along [expr {$side in {s n} ? [$box xMin] : [$box yMin]}]
      lappend placed [list $along [$inst getName]]
      if {[nearest_edge $die [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne [dict get {s south n north w west e east} $side]} {
        fail "pad [$inst getName] is not on side $side"
      }
    }
    set order [lmap item [lsort -integer -index 0 $placed] {scan [lindex $item 1] "u_pad_$side%d"}]
    if {$order ne [lmap index [lsort -integer $order] {set index}] || [llength $order] != [llength $signals]} {
      fail "pads on side $side stand in the order $order"
    } else {
      pass "side $side holds pads 1 to [llength $order] in order"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
