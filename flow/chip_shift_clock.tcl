# Shift-mode clock balance

# Clock arrivals in the shift mode by tree: the late one at the slow corner and the early one at the fast corner, with
# the tiles' registers at their pin's arrival plus the view's internal latency
proc shift_arrivals {} {
  set tile_late [list [internal_latency slow clk max] [internal_latency slow clk min]]
  set tile_early [list [internal_latency fast clk min] [internal_latency fast clk max]]
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq ""} {
      utl::error FLW 130 "No shift-mode clock arrival at [get_full_name $pin]."
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "tlt_channel"} {
      foreach late $tile_late early $tile_early {
        dict lappend arrivals clk [list [expr {$slow + $late}] [expr {$fast + $early}]]
      }
      continue
    }
    dict lappend arrivals [feeding_tree [$iterm getNet]] [list $slow $fast]
  }
  return $arrivals
}

# Least, greatest and middle arrival of a tree at a corner, 0 for slow and 1 for fast
proc arrival_range {values corner} {
  set sorted [lsort -real [lmap value $values {lindex $value $corner}]]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low $high [expr {($low + $high) / 2}]]
}

# Delay each test multiplexer's clk input by buffers beside it until its tree's middle arrival at the slow corner
# reaches the core tree's. The tree builder hangs the multiplexers two levels below the centre tap, where the core's
# registers sit about twelve below, and the functional mode never uses this input.
set_case_analysis 1 [get_ports test_mode]
set delay_master [[ord::get_db] findMaster $shift_delay_buffer]
set added 0
foreach port {adc_clk spi_sclk} {
  set mux {}
  foreach iterm [[core_net $port] getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} {
      set mux [$iterm getInst]
    }
  }
  set step 0.0
  for {set count 0} {$count <= $shift_delay_limit} {incr count} {
    set arrivals [shift_arrivals]
    set core [lindex [arrival_range [dict get $arrivals clk] 0] 2]
    set tree [lindex [arrival_range [dict get $arrivals $port] 0] 2]
    if {$core - $tree <= $step / 2 || $count == $shift_delay_limit} break
    set input [$mux findITerm A1]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master ${port}_shift_delay_$count]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${port}_shift_clock_$count]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    set after [lindex [arrival_range [dict get [shift_arrivals] $port] 0] 2]
    set step [expr {$after - $tree}]
    incr added
  }
  utl::info FLW 131 [format "Delayed the %s multiplexer's clk input by %d buffers: its tree's middle arrival %.3f ns,\
    the core tree's %.3f ns at the slow corner." $port $count $tree $core]
}

# Report the shift-mode arrivals of each tree and their spread at both corners
set lines {}
set arrivals [shift_arrivals]
foreach corner {slow fast} index {0 1} {
  set all {}
  foreach tree [dict keys $arrivals] {
    lassign [arrival_range [dict get $arrivals $tree] $index] low high middle
    lappend lines [format "shift %-4s %-8s pins %5d  min %.3f max %.3f middle %.3f ns" $corner $tree \
      [llength [dict get $arrivals $tree]] $low $high $middle]
    lappend all {*}[dict get $arrivals $tree]
  }
  lassign [arrival_range $all $index] low high
  lappend lines [format "shift %-4s spread %.3f ns over %d pins" $corner [expr {$high - $low}] [llength $all]]
}
set handle [open $reports/cts_shift_arrivals.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
