# Scan links between clock trees in the shift mode

# Find the test multiplexer behind each clock port that has one, and the clock pins that its output reaches
set trees [dict create]
foreach port {adc_clk spi_sclk} {
  if {[get_ports -quiet $port] eq ""} continue
  set muxes {}
  foreach cell [get_fanout -from [get_ports $port] -flat -only_cells -levels 3] {
    if {[string match sg13g2_mux2* [get_property $cell ref_name]]} {
      lappend muxes [get_full_name $cell]
    }
  }
  if {[llength $muxes] != 1} {
    puts "clock_skew: $port reaches [llength $muxes] test multiplexers, where exactly one was expected"
    exit 1
  }
  set count 0
  foreach pin [get_fanout -from [get_pins [lindex $muxes 0]/X] -flat -endpoints_only] {
    if {![get_property $pin is_clock]} continue
    dict set trees [get_full_name [get_cells -of_objects $pin]] $port
    incr count
  }
  if {$count == 0} {
    puts "clock_skew: the $port test multiplexer [lindex $muxes 0] reaches no clock pin"
    exit 1
  }
  puts [format "FIGURE %s tree_pins %d %s" $port $count [lindex $muxes 0]]
}

# Name the element that launches a path, and the clock tree of an element
proc element {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}
proc tree {name} {
  if {[dict exists $::trees $name]} {
    return [dict get $::trees $name]
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return clk
}

# Report the earliest and latest arrival of each tree's registers
set ranges [dict create]
foreach item [clock_arrivals clk] {
  lassign $item pin arrival
  set name [tree [file dirname $pin]]
  if {![dict exists $ranges $name]} {
    dict set ranges $name [list $arrival $arrival]
  }
  lassign [dict get $ranges $name] early late
  dict set ranges $name [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
}
dict for {name range} $ranges {
  puts [format "FIGURE %s tree_earliest_ns %.4f" $name [lindex $range 0]]
  puts [format "FIGURE %s tree_latest_ns %.4f" $name [lindex $range 1]]
}

# Time the hold of each pin's worst path, as a dict from the capturing element to its launching element and slack
proc link_holds {pins} {
  set holds [dict create]
  if {[llength $pins] == 0} {
    return $holds
  }
  foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set capture [element [get_property $path endpoint]]
    dict set holds $capture [list [element [get_property $path startpoint]] [get_property $path slack]]
  }
  return $holds
}

# Time every scan input, then the D pin of each latch that launches into one. The spare flip-flops of either level
# are on no chain: their scan inputs are tied, and they are left out.
set scan_pins {}
set spares 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"] {
  if {[regexp {(^|[./])spare_\d+_flop_0/SCD$} [get_full_name $pin]]} {
    incr spares
  } else {
    lappend scan_pins $pin
  }
}
puts "clock_skew: $spares spare flip-flops left out of the chains"
set holds [link_holds $scan_pins]
set latches {}
foreach latch [all_registers -level_sensitive] {
  set name [get_full_name $latch]
  dict for {capture link} $holds {
    if {[lindex $link 0] eq $name} {
      lappend latches $latch
      break
    }
  }
}
set latch_pins [get_pins -of_objects $latches -filter "lib_pin_name == D"]
set latch_holds [link_holds $latch_pins]
set pin_count [expr {[llength $scan_pins] + [llength $latch_pins]}]
set timed [expr {[dict size $holds] + [dict size $latch_holds]}]
puts [format "FIGURE chain pins %d scan inputs %d, lockup latch inputs %d" $pin_count [llength $scan_pins] \
  [llength $latch_pins]]
puts [format "FIGURE chain timed_pins %d" $timed]
if {$timed != $pin_count} {
  puts "clock_skew: [expr {$pin_count - $timed}] chain pins have no timed path"
}

# List each link that a lockup latch launches, and each other link from one tree into another
set latch_names [lmap latch $latches {get_full_name $latch}]
set links 0
dict for {capture link} $holds {
  lassign $link launch slack
  if {$launch in $latch_names} {
    lassign [dict get $latch_holds $launch] source into
    puts "LINK $source $capture $launch $slack $into [tree $source] [tree $capture]"
  } elseif {[tree $launch] ne "port" && [tree $launch] ne [tree $capture]} {
    puts "LINK $launch $capture - $slack - [tree $launch] [tree $capture]"
  } else {
    continue
  }
  incr links
}
puts [format "FIGURE chain listed_links %d" $links]

# Find the worst hold of every chain link
proc worst_hold {figure} {
  set worst ""
  foreach holds [list $::holds $::latch_holds] {
    dict for {capture link} $holds {
      lassign $link launch slack
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $launch $capture]
      }
    }
  }
  puts [format "FIGURE chain %s %.4f %s to %s" $figure {*}$worst]
}
worst_hold worst_hold_ns

# Time the chain links again at the fast corner with a 10% derate in place of the constraints' 5%
if {$corner eq "fast"} {
  set_timing_derate -early 0.90 -cell_delay
  set_timing_derate -late 1.10 -cell_delay
  set_timing_derate -early 0.90 -net_delay
  set_timing_derate -late 1.10 -net_delay
  set holds [link_holds $scan_pins]
  set latch_holds [link_holds $latch_pins]
  worst_hold derated_worst_hold_ns
  # List the links short of hold there, worst first
  set short {}
  foreach holds [list $holds $latch_holds] {
    dict for {capture link} $holds {
      lassign $link launch slack
      if {$slack < 0} {
        lappend short [list $slack $launch $capture]
      }
    }
  }
  puts "clock_skew: [llength $short] chain links short of hold with a 10% derate"
  foreach item [lrange [lsort -real -index 0 $short] 0 19] {
    puts [format "clock_skew: derated short link %+.4f ns %s to %s" {*}$item]
  }
}
