# Chip clock arrivals

# Internal clock latency of a block's clock pin at a corner, from the block's timing view
proc internal_latency {corner pin kind} {
  set file [open [string map [list CORNER $corner] $::env(TILE_LIB_PATTERN)]]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\)\s*\{.*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $pin $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 96 "The $corner timing view gives no $kind clock tree path at $pin."
  }
  return $value
}

# Report the clock arrival at every register of both levels, the late arrival at the slow corner and the early one
# at the fast corner, with the tiles' registers at their pin's arrival plus the view's internal latency
proc report_chip_clock {file} {
  set tile_early [internal_latency fast clk min]
  set tile_late [internal_latency slow clk max]
  set tile_late_early [internal_latency slow clk min]
  set tile_early_late [internal_latency fast clk max]
  set lines {}
  foreach clock {clk adc_clk spi_sclk} {
    set late {}
    set early {}
    set port_late {}
    set port_early {}
    set tiles 0
    set srams 0
    set named {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set slow_arrival [get_property $pin arrival_max_rise]
      set fast_arrival [get_property $pin arrival_min_rise]
      if {$slow_arrival eq "" || $fast_arrival eq ""} {
        utl::error FLW 97 "No clock arrival at [get_full_name $pin]."
      }
      if {$master eq "tlt_channel"} {
        lappend late [expr {$slow_arrival + $tile_late}] [expr {$slow_arrival + $tile_late_early}]
        lappend early [expr {$fast_arrival + $tile_early}] [expr {$fast_arrival + $tile_early_late}]
        lappend lines [format "%-9s tile pin %s at %.3f slow, %.3f fast" $clock [get_full_name $pin] $slow_arrival \
          $fast_arrival]
        incr tiles
        continue
      }
      if {[string match RM_IHPSG13* $master]} {
        incr srams
        continue
      }
      lappend late $slow_arrival
      lappend early $fast_arrival
      lappend named [list $slow_arrival [get_full_name $pin]]
      if {[string match u_core.u_port_regs.* [get_full_name $pin]]} {
        lappend port_late $slow_arrival
        lappend port_early $fast_arrival
      }
    }
    if {![llength $late]} continue
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend lines [format "%-9s registers %5d tiles %d SRAM pins %d" $clock [llength $late] $tiles $srams]
    lappend lines [format "%-9s slow late arrival  min %.3f max %.3f spread %.3f ns" $clock \
      [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
    set named [lsort -real -index 0 $named]
    lappend lines [format "%-9s earliest register %s at %.3f, latest %s at %.3f" $clock [lindex $named 0 1] \
      [lindex $named 0 0] [lindex $named end 1] [lindex $named end 0]]
    lappend lines [format "%-9s fast early arrival min %.3f max %.3f spread %.3f ns" $clock \
      [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
    foreach corner {slow fast} values [list $port_late $port_early] {
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      foreach value $values {
        set worst [expr {max($worst, abs($value - $mean))}]
      }
      lappend lines [format "%-9s port registers %d at %s: mean %.3f, furthest %.3f ns from it" $clock \
        [llength $values] $corner $mean $worst]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# The clock group of a net: the clock gate above it, the ungated tap, or nothing
proc clock_group_of {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq "clk_centre_regs"} {
      return ungated
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Earliest and latest late arrival at the slow corner of each group's registers
proc gate_group_arrivals {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "tlt_channel" || [$master isBlock]} continue
    set group [clock_group_of [$iterm getNet]]
    if {$group eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      utl::error FLW 150 "No clock arrival at [get_full_name $pin]."
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list $arrival $arrival]
    }
    lassign [dict get $groups $group] early late
    dict set groups $group [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  return $groups
}

# The latest arrival over the groups whose name starts with a prefix
proc latest_of {groups prefix} {
  set latest 0.0
  dict for {group span} $groups {
    if {[string match $prefix* $group]} {
      set latest [expr {max($latest, [lindex $span 1])}]
    }
  }
  return $latest
}

# The clock input of a group's root: the gate's clock pin, or the ungated tap buffer's input
proc group_root_pin {group} {
  global block
  if {$group eq "ungated"} {
    return [[$block findInst clk_centre_regs_buffer] findITerm A]
  }
  return [[$block findInst $group] findITerm CLK]
}

# Put one buffer ahead of a pin, beside its instance, so that the long wire stays with the stronger driver upstream
proc delay_ahead {iterm prefix} {
  global block gate_delay_buffer
  set index 0
  while {[$block findNet ${prefix}_delay_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_buffer] ${prefix}_delay_${index}_buffer]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_delay_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  [$inst findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
}

# Centre of an instance in microns
proc centre_of {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# Hang a group of loads, each {x y iterm}, on a new clock net behind a buffer at their centre
proc hang_loads {net master name group} {
  global block micron
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach load $group {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
}

# Take out the delay buffer nearest a pin, if the pin's net is driven by one, and hang the pin on the buffer's input
proc delay_remove {iterm} {
  global block
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match *_clock_delay_*_buffer [$driver getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      $other disconnect
      $other connect $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# Move a gate's clock pin from its feed buffer's net to the net that feeds that buffer, one level nearer the tap
proc lift_gate {iterm} {
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match clk_gates_* [$driver getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  return 1
}
