# Clock arrival of the chip's port registers against the mean over all of the top's clk registers, as sign-off's
# clock check reads port skew, with each port register's clock path from the pad: buffers, clock gates and the
# arrival at each. Reads DATABASE, SPEF, CORNER, MODE and TILE_LIB_PATTERN like flow/chip_sta.tcl.
source flow/platform.tcl
source $::env(LEVEL_CFG)
set corner $::env(CORNER)
set mode $::env(MODE)
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $pad_libs $corner]
foreach name $sram_macros {
  read_liberty $sram_dir/lib/${name}_[dict get $sram_corners $corner].lib
}
read_liberty [string map [list CORNER $corner] $::env(TILE_LIB_PATTERN)]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_MODE) $mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Late rising arrival at every clk register's clock pin
set sum 0.0
set count 0
set ports {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  if {"clk" ni [lmap item [get_property $pin clocks] {get_full_name $item}]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set sum [expr {$sum + $arrival}]
  incr count
  if {[string match u_core.u_port_regs.* [get_full_name $pin]]} {
    lappend ports [list [get_full_name $pin] $arrival]
  }
}
set mean [expr {$sum / $count}]
puts [format "port_clock_trace: %s %s: %d clk register pins, mean arrival %.4f ns" $mode $corner $count $mean]

# The clock path of a pin, from the pad to the pin, as the cells that drive each net on the way
proc clock_path {pin} {
  set path {}
  set current [get_pins $pin]
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set arrival [get_property $driver arrival_max_rise]
    lappend path [format "%s (%s) %.4f" [get_full_name $cell] [get_property $cell ref_name] $arrival]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[get_property $input is_clock] || [llength $inputs] == 1} {
        set next $input
      }
    }
    if {$next eq "" || [string match *IOPad* [get_property $cell ref_name]]} break
    set current $next
  }
  return [lreverse $path]
}
foreach item [lsort -real -index 1 $ports] {
  lassign $item pin arrival
  puts [format "port_clock_trace: %-60s %.4f ns, %+.4f from the mean" $pin $arrival [expr {$arrival - $mean}]]
}
# The clock paths of the earliest and the latest port register, and of the latest clk register of all
set sorted [lsort -real -index 1 $ports]
set latest {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $arrival]
  }
}
foreach item [list [lindex $sorted 0] [lindex $sorted end] $latest] {
  lassign $item pin arrival
  puts "port_clock_trace: clock path of $pin"
  foreach step [clock_path $pin] {
    puts "port_clock_trace:   $step"
  }
}
