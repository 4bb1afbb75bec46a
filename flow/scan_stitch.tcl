# Scan chains stitched by location

# Order registers along a serpentine of horizontal bands, each synchronizer's second stage right after its first
proc serpentine {insts band} {
  set keyed {}
  set second {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *stage2* $name]} {
      dict set second $name $inst
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / ($band * 1000))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    set name [$inst getName]
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $second $partner]} {
        utl::error FLW 20 "Synchronizer stage $name has no second stage $partner."
      }
      lappend ordered [dict get $second $partner]
      dict unset second $partner
    }
  }
  if {[dict size $second]} {
    utl::error FLW 21 "Second stages without a first: [dict keys $second]"
  }
  return $ordered
}

# The net on a register's Q, made if the output is open
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch one chain from a head net to the loads that a tail net feeds now
proc stitch_chain {name insts head tail} {
  set loads {}
  foreach iterm [$tail getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$tail getBTerms] {
    lappend loads $bterm
  }
  set previous $head
  foreach inst $insts {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      [$inst findITerm SCD] connect $previous
    } else {
      [$inst findITerm D] connect $previous
    }
    set previous [output_net $inst]
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  set last [lindex $insts end]
  set latches [llength [lsearch -all -glob [lmap inst $insts {$inst getName}] scan_lockup_*]]
  utl::info FLW 22 "Chain $name: [expr {[llength $insts] - $latches}] registers and $latches lockup latches, from\
    [$head getName] to [$last getName]."
}

# Remove tie cells left without a load
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}

# Scan registers of this level
proc scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Lockup latch after a register, open while that register's clock is low, so that the next register on the chain,
# clocked from another tree, takes the data half a shift period after its launch
proc lockup_latch {name register} {
  global tie_high
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm GATE_N] connect [[$register findITerm CLK] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm [lindex $tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  return $latch
}
