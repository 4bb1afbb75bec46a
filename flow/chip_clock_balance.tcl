# Chip clock tree balance and repair
source flow/open.tcl
set ::clock_tree_built 1
open_stage 7_tree
set_thread_count $place_threads
set_dont_use $dont_use
set reports $build/reports
source flow/chip_skew.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_placement_padding -global -left 1 -right 1

# Propagate the clocks on the built tree, with dac_clk generated at its pad and the port budgets following the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mend the registers whose clock pin sees more slew than the flow's limit at the slow corner. On a leaf net the
# driver takes the largest buffer, which keeps the registers' level. On a branch net, where the tree builder hung a
# register beside the next level's buffers, the register goes behind a buffer of its own. The tree's distance rule
# missed such a register 541 um from its driver, which saw 145.7 ps at sign-off against a limit of 150 ps, and the
# placement's estimate read about 15% under sign-off's.
set slow_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [centre_of [$iterm getInst]] x y
  dict lappend slow_pins [[$iterm getNet] getName] [list $x $y $iterm]
}
set widened 0
set separated 0
dict for {name loads} $slow_pins {
  set net [$block findNet $name]
  set branch 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isSequential]} {
      set branch 1
    }
  }
  if {!$branch && $driver ne "" && [[$driver getMaster] getName] in $cts_buffers} {
    $driver swapMaster [[ord::get_db] findMaster $clock_buffer]
    incr widened
  } else {
    hang_loads $net [[ord::get_db] findMaster [lindex $cts_buffers 0]] ${name}_slew $loads
    incr separated [llength $loads]
  }
}
utl::info FLW 123 "Over $clock_pin_slew ns of clock slew: widened $widened leaf drivers and put $separated registers on\
  branch nets behind buffers of their own."
global_connect
detailed_placement
estimate_parasitics -placement

# Balance the gated groups and the shift mode's clock, then report the arrivals at every register and tile before
# repair
source flow/chip_gates.tcl
source flow/chip_shift_clock.tcl
report_chip_clock $reports/cts_arrivals.txt
tee -quiet -file $reports/cts_latency.txt {report_clock_latency -include_internal_latency -scenes slow}
tee -quiet -append -file $reports/cts_latency.txt {report_clock_latency -include_internal_latency -scenes fast}
tee -quiet -file $reports/cts_before_repair.txt {report_worst_slack -max}
tee -quiet -append -file $reports/cts_before_repair.txt {report_tns -max}
tee -quiet -append -file $reports/cts_before_repair.txt {report_worst_slack -min}
tee -quiet -append -file $reports/cts_before_repair.txt {report_tns -min}

# Repair setup, then hold with a margin at both corners
# Leave the DAC outputs out of repair. With both corners loaded, dac_clk takes the fast corner's latency against the
# slow corner's data, and the repair upsized the DAC pads' drivers until they overflowed the port registers' fence.
set_false_path -to [get_ports dac_data*]
source flow/bus_guard.tcl
bus_guard_load
bus_guard_trace
bus_guard_hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
shift_case 1
repair_timing -hold -hold_margin $hold_margin
shift_case 0
bus_guard_release
bus_guard_check 7_cts

# Put a diode beside each tile input and each gate that a tile drives, ahead of global routing, because the
# tile's abstract carries no antenna figures
set diode [[ord::get_db] findMaster $antenna_diode]
set count 0
foreach name [instances_of tlt_channel] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lappend places [[$load getInst] getLocation]
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode "tile_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
utl::info FLW 98 "Placed $count diodes at the tiles' pins and the gates they drive."

# Put a diode beside each SRAM input as well, its clock and tied pins included. The SRAM's own Metal2 to the gate
# takes up to 41% of the technology LEF's cumulative ratio of 200 (81.5 on a replica bank's address pins, by the
# LEF's partial metal area and gate area), the chip's wire joins it at the pin, and the driver, a tie cell among
# them, may join that wire only through a higher metal. Each diode goes down at its pin, and the legalization
# moves it to the nearest free site outside the bank's halo.
set count 0
foreach master $sram_macros {
  foreach name [instances_of $master] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set inst [odb::dbInst_create $block $diode "sram_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
utl::info FLW 189 "Placed $count diodes at the SRAMs' inputs."
global_connect
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing, setup at the slow corner and hold at the fast one
report_chip_clock $reports/cts_arrivals_repaired.txt
tee -quiet -file $reports/cts_setup.txt {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -file $reports/cts_hold.txt {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}
tee -quiet -file $reports/cts_groups.txt {report_checks -path_delay max -scenes slow -group_path_count 1 -format end}
tee -file $reports/cts_summary.txt {report_clock_latency -include_internal_latency -scenes slow}
tee -append -file $reports/cts_summary.txt {report_worst_slack -max}
tee -append -file $reports/cts_summary.txt {report_tns -max}
tee -append -file $reports/cts_summary.txt {report_worst_slack -min}
tee -append -file $reports/cts_summary.txt {report_tns -min}
tee -append -file $reports/cts_summary.txt {report_design_area}
tee -append -file $reports/cts_summary.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Stop on a cell without supply, such as one held by dont_touch before global_connect reached it
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 132 "[$inst getName]/[[$iterm getMTerm] getName] has no supply."
    }
  }
}

save_stage 7_cts
