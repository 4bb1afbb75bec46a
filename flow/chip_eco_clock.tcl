# Chip ECO: clock extremes
# The skew over both levels is set by a few pins at either end, which the balance on global routes does not see as
# they are extracted: an SRAM whose own clock buffer hangs on a late leaf (3.260 ns against the latest register's
# 3.171 ns at the slow corner), and three registers that the tree builder left on a mid-level net (2.570 ns against
# the next register's 2.646 ns). An SRAM later than the latest register by more than eco_clock_step takes its buffer's
# input from one level nearer the tap, and registers earlier than the latest register by more than eco_clock_skew
# take one buffer ahead of their clock pins. Each changed net is noted in clock_nets, for the ECO to route again.
source flow/chip_skew.tcl
set micron [$block getDbUnitsPerMicron]

# The net that drives the buffer on a clock net
proc upper_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}
set tile_min [internal_latency slow clk min]
set tile_max [internal_latency slow clk max]
set clock_nets {}
set clock_edits 0

# Note the late arrival at the slow corner of every clk pin: registers, SRAMs, and the tiles' registers at their pin's
# arrival plus the timing view's internal latency
set registers {}
set sram_arrival [dict create]
set tile_arrivals {}
set other_clocks [dict create]
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set other_clocks [get_full_name $pin] 1
  }
}
foreach pin [all_registers -clock clk -clock_pins] {
  # Leave out the ADC and SPI trees, which the core clock reaches only through their test multiplexers
  if {[dict exists $other_clocks [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 165 "No clock arrival at [get_full_name $pin]."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "tlt_channel"} {
    lappend tile_arrivals [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}]
  } elseif {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set latest [expr {[dict exists $sram_arrival $name] ? max([dict get $sram_arrival $name], $arrival) : $arrival}]
    dict set sram_arrival $name $latest
  } else {
    lappend registers [list $arrival $iterm]
  }
}
set register_latest [tcl::mathfunc::max {*}[lmap item $registers {lindex $item 0}] {*}$tile_arrivals]
set all_arrivals [concat [lmap item $registers {lindex $item 0}] $tile_arrivals [dict values $sram_arrival]]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
utl::info FLW 166 [format "Clock at the slow corner before trimming: %.3f to %.3f ns, skew %.3f ns, latest register %.3f ns." \
  $earliest $latest [expr {$latest - $earliest}] $register_latest]

# Take each late SRAM's clock from one level nearer the tap, while that net has room under the fanout limit
dict for {name arrival} $sram_arrival {
  if {$arrival <= $register_latest + $eco_clock_step} continue
  set buffer [$block findInst ${name}_clock_buffer]
  if {$buffer eq "NULL"} {
    utl::warn FLW 167 [format "%s is clocked at %.3f ns, but has no clock buffer of its own to move." $name $arrival]
    continue
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set upper [upper_net $feed]
  if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK" || [llength [$upper getITerms]] > $clock_fanout} {
    utl::warn FLW 168 [format "%s is clocked at %.3f ns, and the net above its feed %s has no room." $name $arrival \
      [$feed getName]]
    continue
  }
  lappend clock_nets $feed $upper
  $input disconnect
  $input connect $upper
  incr clock_edits
  utl::info FLW 169 [format "%s, clocked at %.3f ns, moved from %s to %s." $name $arrival [$feed getName] [$upper getName]]
}

# Put one buffer ahead of the early registers of each clock net, at their centre
set threshold [expr {$register_latest - $eco_clock_skew}]
set early [dict create]
foreach item $registers {
  lassign $item arrival iterm
  if {$arrival >= $threshold} continue
  dict lappend early [[$iterm getNet] getName] [list {*}[centre_of [$iterm getInst]] $iterm]
  utl::info FLW 170 [format "%s is clocked at %.3f ns, before %.3f ns." [[$iterm getInst] getName] $arrival $threshold]
}
set index 0
dict for {name loads} $early {
  set net [$block findNet $name]
  lappend clock_nets $net
  hang_loads $net [[ord::get_db] findMaster $gate_delay_buffer] clk_trim_$::env(ECO_OUTPUT)_$index $loads
  incr index
  incr clock_edits
}
# In the shift mode the core clock reaches the ADC and SPI trees through their test multiplexers. The clock stage
# balanced each tree's middle arrival with the core tree's on estimates, and the trim above leaves these trees out,
# since the functional mode clocks them apart; but on the extracted wires the core tree's latest register can end
# further than eco_clock_skew past a multiplexed tree's earliest register (3.262 ns against the ADC tree's 2.615 ns
# at the slow corner, 0.647 ns of shift-mode skew). Put one more buffer ahead of such a multiplexer's clk input, which
# the functional mode never uses.
shift_case 1
set muxed_earliest [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set tree [feeding_tree [$iterm getNet]]
  if {$tree eq "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 175 "No shift-mode clock arrival at [get_full_name $pin]."
  }
  if {![dict exists $muxed_earliest $tree] || $arrival < [dict get $muxed_earliest $tree]} {
    dict set muxed_earliest $tree $arrival
  }
}
shift_case 0
foreach port {adc_clk spi_sclk} {
  if {![dict exists $muxed_earliest $port]} {
    utl::error FLW 176 "No register of the $port tree is clocked in the shift mode."
  }
  set arrival [dict get $muxed_earliest $port]
  if {$arrival >= $threshold} {
    utl::info FLW 177 [format "The %s tree's earliest register is clocked at %.3f ns in the shift mode." $port $arrival]
    continue
  }
  set mux NULL
  foreach iterm [[core_net $port] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "NULL"} {
    utl::error FLW 179 "The $port test multiplexer is not found."
  }
  set input [$mux findITerm A1]
  set feed [$input getNet]
  delay_ahead $input ${port}_shift_$::env(ECO_OUTPUT)
  lappend clock_nets $feed [$input getNet]
  incr clock_edits
  utl::info FLW 178 [format "The %s tree's earliest register is clocked at %.3f ns in the shift mode, before %.3f ns:\
    one buffer put ahead of %s/A1." $port $arrival $threshold [$mux getName]]
}
utl::info FLW 171 "Trimmed the clock with $clock_edits edits."
